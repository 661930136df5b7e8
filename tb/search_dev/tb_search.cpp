#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vsearch_dev_top.h"
#include "frb/back.h"
#include "verilated.h"

using namespace frb;

namespace {

const Config& config = kReduced;

struct Options {
    uint64_t seed = 1;
    int blocks = 12;
    uint32_t start = 1000;
    int group_gap = 0;        // extra idle clocks between groups, -1 for random
    int ready_percent = 100;  // cand_ready probability
    bool time_invalid = false;
    bool reset = false;       // a reset in the middle of one block
    bool corrupt = false;     // one sum differs between the model and the rtl
    bool noise_only = false;  // no swept bursts
    bool cluster = false;     // one block holds a bright burst across every trial
    int cluster_block = 0;
    bool flat = false;        // threshold 8 and nominal K_w in every block
    bool expect_stall = false;  // the group credits must run out at least once
    bool expect_lost = false;   // at least one release must find no credit
    bool expect_budget = false; // at least one block must find the bucket empty
    bool expect_burst = false;  // at least one block must sift more raw candidates than its budget
    int64_t model_budget = config.raw_budget;
    int64_t model_burst = config.raw_burst;
    int gap = 8;
};

struct Group {
    uint16_t sum[4];
    uint32_t t;
    int d;
    uint32_t dmax;
    uint32_t t0;
    bool first, last, block_last;
    int block;
};

struct Report {
    uint32_t j;
    bool flag;
    int block;   // delivered before this block's first group
    bool early;  // may go while the block before is still searched
};

struct Released {
    Cluster cluster;
    uint8_t flags;
    int block;
};

struct RawSeen {
    RawCandidate candidate;
    int block;
};

struct BlockPlan {
    uint32_t t0;
    uint32_t valid_from;
    int32_t threshold;
    std::array<int32_t, kWidthCodes> k;
};

struct Bench {
    Options options;
    std::mt19937_64 random;
    std::unique_ptr<VerilatedContext> context = std::make_unique<VerilatedContext>();
    std::unique_ptr<Vsearch_dev_top> dut;

    std::vector<BlockPlan> plans;
    std::deque<Group> groups;
    std::deque<Report> reports;
    std::vector<RawSeen> expected_raw;
    std::vector<Released> expected_released;
    uint64_t expected_dropped = 0;
    int reset_block = -1;
    size_t reset_group = 0;

    size_t raw_index = 0, released_index = 0;
    std::deque<bool> decisions;  // release decisions not yet seen at the sink, true when lost
    uint64_t lost = 0;
    uint64_t budget_blocks = 0, burst_blocks = 0;
    uint64_t credit_stalls = 0;
    int errors = 0;
    uint64_t cycle = 0;
    int current_block = 0;

    explicit Bench(const Options& o) : options(o), random(o.seed) {
        const std::string arg = "+verilator+seed+" + std::to_string(o.seed % 1000000 + 1);
        const char* argv[] = {"tb_search", "+verilator+rand+reset+2", arg.c_str()};
        context->commandArgs(3, argv);
        dut = std::make_unique<Vsearch_dev_top>(context.get());
    }

    void error(const char* format, const char* what, long a, long b) {
        if (++errors <= 25) {
            std::printf("cycle %llu: ", (unsigned long long)cycle);
            std::printf(format, what, a, b);
            std::printf("\n");
        }
    }

    // trial sums: noise of one sigma = 256 around the mean, bursts swept over nearby trials
    void make_sums(int block, int trial, std::vector<uint16_t>* sums) {
        const int span = static_cast<int>(config.warm + config.tblock);
        std::normal_distribution<double> noise(0.0, 256.0);
        sums->assign(span, 0);
        uint64_t mix = options.seed * 1000003u + static_cast<uint64_t>(block) * 7919u;
        std::mt19937_64 local(mix + static_cast<uint64_t>(trial) * 104729u);
        int centre_trial = static_cast<int>(mix % static_cast<uint64_t>(config.ntrial));
        int centre_time = static_cast<int>((mix >> 8) % static_cast<uint64_t>(span));
        int width = 1 << static_cast<int>((mix >> 16) % 7);
        double peak = 200.0 + static_cast<double>((mix >> 24) % 1600);
        for (int i = 0; i < span; ++i) {
            double value = 16384.0 + noise(local);
            int offset = i - centre_time;
            int spread = std::abs(trial - centre_trial);
            if (!options.noise_only && offset >= 0 && offset < width + spread) value += peak / (1.0 + 0.3 * spread);
            if (block % 5 == 3 && local() % 61 == 0) value = local() % 2 ? 65535.0 : 0.0;
            // a burst of 12 samples at 4 sigma per sample in every trial of one block, which
            // forms one cluster of about a thousand members
            if (options.cluster && block == options.cluster_block && i >= 80 && i < 92) value += 1024.0;
            (*sums)[i] = static_cast<uint16_t>(std::clamp(value, 0.0, 65535.0));
        }
    }

    void plan() {
        Sifter sifter(static_cast<int>(config.ncluster), options.gap, options.model_budget, options.model_burst);
        auto ring = std::make_unique<Ring>(config);
        std::vector<uint8_t> spectrum(config.nchan, kMu0);
        const int span = static_cast<int>(config.warm + config.tblock);
        uint32_t next_sample = options.start - 200;
        bool open = false;
        std::vector<uint16_t> sums;

        if (options.reset) {
            reset_block = options.blocks / 2;
        }

        for (int block = 0; block < options.blocks; ++block) {
            BlockPlan plan;
            plan.t0 = options.start + static_cast<uint32_t>(block * config.tblock);
            plan.valid_from = block % 4 == 2 ? plan.t0 - 20 : options.start - 500;
            const int32_t thresholds[] = {8 * 256, 5 * 256, 3 * 256, 6 * 256};
            plan.threshold = options.flat ? thresholds[0] : thresholds[block % 4];
            SearchSettings settings = SearchSettings::nominal(config);
            settings.gap = options.gap;
            if (block % 3 == 1 && !options.flat)
                for (auto& k : settings.k) k = k * 3 / 2;
            settings.threshold = plan.threshold;
            plan.k = settings.k;
            plans.push_back(plan);

            if (block == reset_block + 1) {
                sifter.reset();
                ring = std::make_unique<Ring>(config);
            }

            // degraded reports up to the last sample of the block, then some early ones
            uint32_t horizon = plan.t0 + static_cast<uint32_t>(config.tblock) - 1;
            auto report = [&](uint32_t j, int before, bool early) {
                // no runs in the first third, then runs that stay apart, then bursts of short
                // runs that make the oldest ones merge
                bool flag = false;
                if (block >= options.blocks / 2 && block % 2 == 0 && early)
                    flag = j % 3 == 0;
                else if (block >= options.blocks / 3)
                    flag = open ? random() % 3 != 0 : random() % 50 == 0;
                open = flag;
                reports.push_back({j, flag, before, early});
                ring->write(j, spectrum.data(), flag, true);
            };
            while (index_diff(horizon, next_sample) >= 0) report(next_sample++, block, false);

            sifter.start_block();
            int64_t formed = 0, sifted = 0;
            for (int trial = 0; trial < config.ntrial; ++trial) {
                make_sums(block, trial, &sums);
                std::vector<RawCandidate> raw;
                find_candidates(sums.data(), plan.t0, trial, config, settings, plan.valid_from, &raw);
                for (const auto& candidate : raw) {
                    ++formed;
                    if (!sifter.admit()) continue;
                    ++sifted;
                    expected_raw.push_back({candidate, block});
                    sifter.add(candidate);
                }
                std::vector<Cluster> out;
                sifter.release(trial, trial == config.ntrial - 1, plan.t0, static_cast<int>(config.tblock), &out);
                for (const auto& cluster : out) {
                    const RawCandidate& best = cluster.best;
                    uint32_t first = best.t - (1u << best.width_code) + 1 - channel_delay(255, best.trial);
                    uint8_t flags = ring->degraded_overlap(first, best.t) ? kFlagDegraded : 0;
                    if (options.time_invalid) flags |= kFlagTimeInvalid;
                    expected_released.push_back({cluster, flags, block});
                }

                uint32_t dmax = channel_delay(255, trial);
                for (int g = 0; g < span / 4; ++g) {
                    Group group;
                    for (int i = 0; i < 4; ++i) group.sum[i] = sums[4 * g + i];
                    group.t = plan.t0 - static_cast<uint32_t>(config.warm) + static_cast<uint32_t>(4 * g);
                    group.d = trial;
                    group.dmax = dmax;
                    group.t0 = plan.t0;
                    group.first = g == 0;
                    group.last = g == span / 4 - 1;
                    group.block_last = trial == config.ntrial - 1;
                    group.block = block;
                    groups.push_back(group);
                }
            }

            budget_blocks += sifted < formed;
            burst_blocks += sifted > options.model_budget;
            if (sifted < formed || sifted > options.model_budget)
                std::printf("block %d: %lld raw candidates, %lld sifted\n", block, (long long)formed,
                            (long long)sifted);

            // reports that arrive while the block is being searched
            for (int i = 0; i < 12; ++i) report(next_sample++, block + 1, true);
        }
        expected_dropped = sifter.dropped();

        if (reset_block >= 0) {
            size_t count = 0;
            for (const auto& group : groups) count += group.block == reset_block;
            size_t index = 0;
            while (groups[index].block != reset_block) ++index;
            reset_group = index + count / 3;
        }
        if (options.corrupt) {
            size_t index = groups.size() / 2;
            while (groups[index].block % 4 == 2 || index_diff(groups[index].t, groups[index].t0) < 8) ++index;
            groups[index].sum[1] = static_cast<uint16_t>(std::min(groups[index].sum[1] + 20000, 65535));
        }
    }

    void set_settings(const BlockPlan& plan) {
        dut->valid_from = plan.valid_from;
        dut->threshold = static_cast<uint16_t>(plan.threshold);
        for (int w = 0; w < 4; ++w) dut->k_width[w] = 0;
        for (int code = 0; code < kWidthCodes; ++code) {
            uint32_t value = static_cast<uint32_t>(plan.k[code]) & 0x3ffff;
            for (int bit = 0; bit < 18; ++bit) {
                int at = 18 * code + bit;
                if (value >> bit & 1) dut->k_width[at / 32] |= 1u << (at % 32);
            }
        }
        dut->gap = static_cast<uint8_t>(options.gap);
    }

    void check_raw() {
        if (!dut->raw_valid) return;
        for (int lane = 0; lane < 4; ++lane) {
            if (!(dut->raw_hit >> lane & 1)) continue;
            RawCandidate got;
            got.trial = dut->raw_d;
            got.t = dut->raw_t + static_cast<uint32_t>(lane);
            got.width_code = dut->raw_wcode >> (3 * lane) & 7;
            got.snr = static_cast<int16_t>(dut->raw_snr >> (16 * lane) & 0xffff);
            if (raw_index >= expected_raw.size()) {
                error("%s: trial %ld time %ld", "raw candidate beyond the model's", got.trial, got.t);
                continue;
            }
            const RawCandidate& want = expected_raw[raw_index].candidate;
            if (got.trial != want.trial || got.t != want.t || got.width_code != want.width_code ||
                got.snr != want.snr) {
                error("%s: trial %ld time %ld", "raw candidate differs", got.trial, got.t);
                if (errors <= 25)
                    std::printf("    got d %d t %u code %d snr %d, model d %d t %u code %d snr %d\n", got.trial,
                                got.t, got.width_code, got.snr, want.trial, want.t, want.width_code, want.snr);
            }
            ++raw_index;
        }
    }

    // a release lost for want of a credit is still in the model's list, in its place
    void skip_lost() {
        while (!decisions.empty() && decisions.front()) {
            decisions.pop_front();
            if (released_index < expected_released.size()) ++released_index;
            else error("%s: %ld of %ld", "lost release beyond the model's", long(released_index), 0);
        }
    }

    void check_released() {
        if (dut->release_decided) {
            decisions.push_back(dut->release_lost);
            lost += dut->release_lost;
        }
        skip_lost();
        if (!(dut->cand_valid && dut->cand_ready)) return;
        if (!decisions.empty()) decisions.pop_front();
        if (released_index >= expected_released.size()) {
            error("%s: trial %ld time %ld", "released candidate beyond the model's", dut->cand_d, dut->cand_t);
            return;
        }
        const Released& want = expected_released[released_index];
        const Cluster& c = want.cluster;
        bool same = dut->cand_d == uint32_t(c.best.trial) && dut->cand_dlo == uint32_t(c.d_lo) &&
                    dut->cand_dhi == uint32_t(c.d_hi) && dut->cand_t == c.best.t && dut->cand_tlo == c.t_lo &&
                    dut->cand_thi == c.t_hi && dut->cand_wcode == uint32_t(c.best.width_code) &&
                    int16_t(dut->cand_snr) == c.best.snr && dut->cand_count == c.count &&
                    dut->cand_flags == want.flags;
        if (!same) {
            error("%s: trial %ld time %ld", "released candidate differs", dut->cand_d, dut->cand_t);
            if (errors <= 25)
                std::printf("    got d %u [%u, %u] t %u [%u, %u] code %u snr %d count %u flags %u\n"
                            "    model d %d [%d, %d] t %u [%u, %u] code %d snr %d count %u flags %u\n",
                            dut->cand_d, dut->cand_dlo, dut->cand_dhi, dut->cand_t, dut->cand_tlo, dut->cand_thi,
                            dut->cand_wcode, int16_t(dut->cand_snr), dut->cand_count, dut->cand_flags,
                            c.best.trial, c.d_lo, c.d_hi, c.best.t, c.t_lo, c.t_hi, c.best.width_code, c.best.snr,
                            c.count, want.flags);
        }
        ++released_index;
    }

    void tick() {
        dut->clk = 1;
        dut->eval();
        ++cycle;
        dut->clk = 0;
        dut->eval();
    }

    // a reset drops what the model still expects from the block it hit
    void skip_reset_block() {
        while (raw_index < expected_raw.size() && expected_raw[raw_index].block <= reset_block) ++raw_index;
        while (released_index < expected_released.size() && expected_released[released_index].block <= reset_block)
            ++released_index;
        while (!groups.empty() && groups.front().block == reset_block) groups.pop_front();
        decisions.clear();
        while (!reports.empty() && (reports.front().block <= reset_block ||
                                    (reports.front().early && reports.front().block == reset_block + 1)))
            reports.pop_front();
    }

    int run() {
        plan();
        dut->clk = 0;
        dut->rst = 1;
        dut->g_valid = 0;
        dut->deg_valid = 0;
        dut->cand_ready = 0;
        dut->time_invalid = options.time_invalid;
        set_settings(plans[0]);
        dut->eval();
        for (int i = 0; i < 5; ++i) tick();
        dut->rst = 0;

        size_t sent = 0;
        int idle = 0;
        uint64_t last_progress = 0;
        uint64_t last_report = 0;
        size_t last_seen = 0;
        int reset_left = -1;
        uint64_t quiet_until = cycle + 4;
        const uint64_t limit = 4000000;
        while (cycle < limit) {
            // drive inputs for this cycle
            bool in_reset = reset_left >= 0;
            dut->rst = in_reset;
            dut->deg_valid = 0;
            int front = groups.empty() ? options.blocks + 1 : groups.front().block;
            bool deliverable = !reports.empty() &&
                               (reports.front().block <= front || (reports.front().early && reports.front().block == front + 1));
            // reports come at most one per eight clocks, the normalizer gives one per 256
            if (!in_reset && deliverable && cycle >= last_report + 8 && random() % 3 == 0) {
                last_report = cycle;
                dut->deg_valid = 1;
                dut->deg_j = reports.front().j;
                dut->deg_flag = reports.front().flag;
            }
            bool hold = !reports.empty() && !groups.empty() && reports.front().block <= front &&
                        groups.front().first && groups.front().d == 0;
            if (idle > 0) --idle;
            dut->g_valid = 0;
            if (!in_reset && !groups.empty() && idle == 0 && !hold) {
                const Group& group = groups.front();
                if (group.first && group.d == 0) set_settings(plans[group.block]);
                dut->g_valid = 1;
                dut->g_sum = 0;
                for (int i = 0; i < 4; ++i) dut->g_sum |= uint64_t(group.sum[i]) << (16 * i);
                dut->g_t = group.t;
                dut->g_d = group.d;
                dut->g_dmax = group.dmax;
                dut->g_t0 = group.t0;
                dut->g_first = group.first;
                dut->g_last = group.last;
                dut->g_block_last = group.block_last;
            }
            // the cutout reader drains its queue once the last group is sent
            dut->cand_ready = groups.empty() || int(random() % 100) < options.ready_percent;
            dut->eval();

            // observe the transfers of this cycle
            bool took_group = dut->g_valid && dut->g_ready;
            if (!in_reset && cycle > quiet_until && dut->g_valid && !dut->g_ready) ++credit_stalls;
            bool took_report = dut->deg_valid;
            if (!in_reset) {
                check_raw();
                check_released();
            }
            tick();

            if (in_reset) {
                if (--reset_left < 0) skip_reset_block();
                quiet_until = cycle + 4;
                continue;
            }
            if (took_report) reports.pop_front();
            if (took_group) {
                groups.pop_front();
                ++sent;
                idle = options.group_gap >= 0 ? options.group_gap : int(random() % 4);
                if (reset_block >= 0 && sent == reset_group) reset_left = 3;
            }
            if (groups.empty() && reports.empty() && raw_index >= expected_raw.size() &&
                released_index >= expected_released.size())
                break;
            if (raw_index + released_index + sent != last_seen) {
                last_seen = raw_index + released_index + sent;
                last_progress = cycle;
            } else if (cycle - last_progress > 20000) {
                error("%s after %ld groups, %ld left", "no progress", long(sent), long(groups.size()));
                break;
            }
        }
        dut->g_valid = 0;
        dut->deg_valid = 0;
        for (int i = 0; i < 200; ++i) {
            dut->cand_ready = 1;
            dut->eval();
            check_raw();
            check_released();
            tick();
        }

        if (raw_index != expected_raw.size())
            error("%s: %ld of %ld", "raw candidates seen", long(raw_index), long(expected_raw.size()));
        if (released_index != expected_released.size())
            error("%s: %ld of %ld", "released candidates seen", long(released_index), long(expected_released.size()));
        skip_lost();
        if (dut->dropped != expected_dropped + lost)
            error("%s: %ld, model %ld", "dropped count", long(dut->dropped), long(expected_dropped + lost));
        if (options.expect_lost && lost == 0)
            error("%s", "no release found the credits taken", 0, 0);
        if (options.expect_budget && budget_blocks == 0)
            error("%s", "no block found the bucket empty", 0, 0);
        if (options.expect_burst && burst_blocks == 0)
            error("%s", "no block sifted more raw candidates than its budget", 0, 0);
        if (options.expect_stall && credit_stalls == 0)
            error("%s", "the group credits never ran out", 0, 0);

        size_t largest = 0;
        for (const auto& r : expected_released) largest = std::max<size_t>(largest, r.cluster.count);

        long flagged = 0;
        for (const auto& r : expected_released) flagged += r.flags & kFlagDegraded;
        std::printf("seed %llu: %zu raw and %zu released candidates (%ld degraded), %llu dropped, %llu cycles\n",
                    (unsigned long long)options.seed, expected_raw.size(), expected_released.size(), flagged,
                    (unsigned long long)expected_dropped, (unsigned long long)cycle);
        std::printf("largest cluster %zu members, %llu cycles without a group credit, %llu releases lost\n",
                    largest, (unsigned long long)credit_stalls, (unsigned long long)lost);
        std::printf("%s: %d errors\n", errors ? "FAIL" : "PASS", errors);
        return errors ? 1 : 0;
    }
};

}  // namespace

int main(int argc, char** argv) {
    Options options;
    for (int i = 1; i < argc; ++i) {
        std::string arg = argv[i];
        auto value = [&](const char* name) -> const char* {
            size_t n = std::strlen(name);
            return arg.compare(0, n, name) == 0 ? arg.c_str() + n : nullptr;
        };
        if (const char* v = value("--seed=")) options.seed = std::strtoull(v, nullptr, 10);
        else if (const char* v = value("--blocks=")) options.blocks = std::atoi(v);
        else if (const char* v = value("--start=")) options.start = static_cast<uint32_t>(std::strtoull(v, nullptr, 0));
        else if (const char* v = value("--group-gap=")) options.group_gap = std::atoi(v);
        else if (const char* v = value("--ready=")) options.ready_percent = std::atoi(v);
        else if (const char* v = value("--gap=")) options.gap = std::atoi(v);
        else if (arg == "--time-invalid") options.time_invalid = true;
        else if (arg == "--reset") options.reset = true;
        else if (arg == "--corrupt") options.corrupt = true;
        else if (arg == "--noise-only") options.noise_only = true;
        else if (arg == "--cluster") options.cluster = true;
        else if (const char* v = value("--cluster-block=")) options.cluster_block = std::atoi(v);
        else if (arg == "--flat") options.flat = true;
        else if (arg == "--expect-stall") options.expect_stall = true;
        else if (arg == "--expect-lost") options.expect_lost = true;
        else if (arg == "--expect-budget") options.expect_budget = true;
        else if (arg == "--expect-burst") options.expect_burst = true;
        else if (const char* v = value("--model-budget=")) options.model_budget = std::atoll(v);
        else if (const char* v = value("--model-burst=")) options.model_burst = std::atoll(v);
        else {
            std::printf("unknown option %s\n", arg.c_str());
            return 2;
        }
    }
    Bench bench(options);
    return bench.run();
}
