#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vdedisp_engine.h"
#include "frb/back.h"
#include "verilated.h"

using namespace frb;

namespace {

#ifdef ENGINE_FULL
const Config& config = kFull;
#else
const Config& config = kReduced;
#endif
const uint32_t kRing = 1u << config.ring_log2;
const uint32_t kReach = static_cast<uint32_t>(config.warm) + channel_delay(255, static_cast<int>(config.ntrial - 1)) + 3;
const uint32_t kTblock = static_cast<uint32_t>(config.tblock);
const uint32_t kWarm = static_cast<uint32_t>(config.warm);
const int kGroups = static_cast<int>((config.warm + config.tblock) / 4);

struct Options {
    uint64_t seed = 1;
    int grant_delay = 0;        // cycles a request waits, -1 for random
    int latency = 3;            // read latency, -1 for random in order
    int ready_percent = 100;
    int blocks = 4;
    int write_interval = 40;    // cycles between ring samples
    double parity_rate = 2e-3;  // bad bytes per written byte
    bool jump = true;
    long max_cycles = 0;
};

struct Read {
    uint32_t address;
    long due;
};

// a group on the g stream, as the boxcar unit's credit queue holds it
struct Group {
    uint64_t sum;
    uint32_t t, d, dmax, t0;
    bool first, last, block_last;
    bool ring_ready;
    long sent;
};

// depth of the boxcar unit's queue, and the engine's credits
const size_t kQueue = 16;

// client port 1 of one SRAM controller
struct Port {
    int device = 0;
    int waited = 0;
    int delay = 0;
    std::deque<Read> reads;
    long last_due = 0;
    std::deque<long> grants;
    long grant_count = 0;
    int worst_window = 0;
};

int errors = 0;

void fail(long cycle, const char* format, ...) __attribute__((format(printf, 2, 3)));
void fail(long cycle, const char* format, ...) {
    ++errors;
    if (errors > 30) return;
    std::printf("cycle %ld: ", cycle);
    va_list args;
    va_start(args, format);
    std::vprintf(format, args);
    va_end(args);
    std::printf("\n");
}

Options parse(int argc, char** argv) {
    Options options;
    for (int i = 1; i < argc; ++i) {
        std::string arg = argv[i];
        auto value = [&](const char* name) -> const char* {
            size_t length = std::strlen(name);
            return arg.compare(0, length, name) == 0 ? arg.c_str() + length : nullptr;
        };
        if (const char* v = value("--seed=")) options.seed = std::strtoull(v, nullptr, 0);
        else if (const char* v = value("--grant-delay=")) options.grant_delay = std::atoi(v);
        else if (const char* v = value("--latency=")) options.latency = std::atoi(v);
        else if (const char* v = value("--ready=")) options.ready_percent = std::atoi(v);
        else if (const char* v = value("--blocks=")) options.blocks = std::atoi(v);
        else if (const char* v = value("--write-interval=")) options.write_interval = std::atoi(v);
        else if (const char* v = value("--parity-rate=")) options.parity_rate = std::atof(v);
        else if (arg == "--no-jump") options.jump = false;
        else if (arg[0] == '+') continue;
        else {
            std::fprintf(stderr, "unknown option %s\n", argv[i]);
            std::exit(2);
        }
    }
    if (options.max_cycles == 0) options.max_cycles = (options.blocks + 1) * (config.ntrial * 600 + 100000);
    return options;
}

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    Options options = parse(argc, argv);
    std::mt19937_64 random(options.seed);
    auto chance = [&](double p) { return std::uniform_real_distribution<double>(0, 1)(random) < p; };

    auto dut = std::make_unique<Vdedisp_engine>();
    Ring ring(config);
    ring.fill_random(options.seed * 7919 + 1);

    Port ports[2];
    ports[1].device = 1;

    // ring writer state
    uint32_t next_sample = 301 + static_cast<uint32_t>(options.seed % 40);
    uint32_t expected_t0 = 0;
    bool expected_set = false;
    int blocks_done = 0;
    const uint32_t first_t0 = (next_sample + 3) & ~3u;
    bool jumped = !options.jump;
    long next_write = 200;
    long idle_since = 0;
    std::vector<uint8_t> spectrum(config.nchan);

    // expected sums of the block in progress
    std::vector<std::vector<uint16_t>> sums;
    uint32_t block_t0 = 0;
    bool in_block = false;
    int trial = 0, group = 0;
    long block_first_cycle = 0, block_groups = 0, last_group_cycle = 0, worst_trial_cycles = 0,
         trial_first_cycle = 0;
    bool stall_free = options.ready_percent == 100;

    // sink of the g stream: an input register, a queue, and one registered credit per pop
    bool sink_valid = false, sink_credit = false;
    Group sink_group{};
    std::deque<Group> queue;

    dut->clk = 0;
    dut->rst = 1;
    dut->enable = 1;
    dut->g_credit = 0;
    dut->ring_any = 0;
    dut->ring_written = 0;
    dut->valid_from = 0;
    dut->top_gnt = dut->bot_gnt = 0;
    dut->top_rvalid = dut->bot_rvalid = 0;

    long cycle = 0;
    for (; cycle < options.max_cycles && blocks_done < options.blocks; ++cycle) {
        if (cycle == 10) dut->rst = 0;
        dut->clk = 0;
        dut->eval();

        // ring writer, kept far enough ahead of the engine that no window it reads is overwritten
        uint32_t engine_floor = expected_set ? expected_t0 : next_sample;
        bool room = index_diff(next_sample, engine_floor) < static_cast<int32_t>(kRing - kReach - 100);

        // a jump of the written index, made while the engine waits for its third block
        if (!jumped) {
            room = room && index_before(next_sample, first_t0 + 3 * kTblock - 1);
            if (blocks_done == 2 && !in_block && cycle - idle_since > 300) {
                next_sample += 37;
                jumped = true;
            }
        }
        if (cycle >= next_write && room && !dut->rst) {
            for (auto& byte : spectrum) byte = static_cast<uint8_t>(random());
            ring.write(next_sample, spectrum.data(), false, true);
            for (int channel = 0; channel < config.nchan; ++channel)
                if (chance(options.parity_rate))
                    ring.inject_parity_error(sram_device(channel), sram_address(config, channel, next_sample),
                                             next_sample & 3);
            ++next_sample;
            next_write = cycle + options.write_interval;
        }
        dut->ring_any = ring.any();
        dut->ring_written = ring.written();
        dut->valid_from = ring.valid_from();

        // the block the engine must run next
        if (!in_block && ring.any()) {
            uint32_t floor = (ring.valid_from() + 3) & ~3u;
            if (!expected_set || index_before(expected_t0, floor)) expected_t0 = floor;
            expected_set = true;
        }

        // client port 1 of both controllers
        bool top_req = dut->top_req, bot_req = dut->bot_req;
        uint32_t top_addr = dut->top_addr, bot_addr = dut->bot_addr;
        bool top_we = dut->top_we, bot_we = dut->bot_we;
        bool requests[2] = {top_req, bot_req};
        uint32_t addresses[2] = {top_addr, bot_addr};
        bool writes[2] = {top_we, bot_we};
        bool grants[2];
        bool rvalid[2] = {false, false};
        uint32_t rdata[2] = {0, 0};
        uint32_t rperr[2] = {0, 0};
        for (int device = 0; device < 2; ++device) {
            Port& port = ports[device];
            if (requests[device] && port.waited == 0)
                port.delay = options.grant_delay >= 0 ? options.grant_delay : static_cast<int>(random() % 5);
            grants[device] = requests[device] && port.waited >= port.delay;
            port.waited = requests[device] && !grants[device] ? port.waited + 1 : 0;

            if (!port.reads.empty() && port.reads.front().due <= cycle) {
                Read read = port.reads.front();
                port.reads.pop_front();
                rvalid[device] = true;
                uint64_t word = ring.word(device, read.address);
                for (int lane = 0; lane < 4; ++lane) {
                    bool bad = false;
                    rdata[device] |= static_cast<uint32_t>(sram_lane(word, lane, &bad)) << (8 * lane);
                    rperr[device] |= (bad ? 1u : 0u) << lane;
                }
            }
        }
        dut->top_gnt = grants[0];
        dut->bot_gnt = grants[1];
        dut->top_rvalid = rvalid[0];
        dut->bot_rvalid = rvalid[1];
        dut->top_rdata = rdata[0];
        dut->bot_rdata = rdata[1];
        dut->top_rperr = rperr[0];
        dut->bot_rperr = rperr[1];

        dut->g_credit = sink_credit;
        dut->eval();

        // the group on the wire enters the sink's input register at this edge
        Group sent{};
        bool sending = dut->g_valid;
        if (sending) {
            if (dut->rst) fail(cycle, "group sent during reset");
            sent.sum = dut->g_sum;
            sent.t = dut->g_t, sent.d = dut->g_d, sent.dmax = dut->g_dmax, sent.t0 = dut->g_t0;
            sent.first = dut->g_first, sent.last = dut->g_last, sent.block_last = dut->g_block_last;
            sent.ring_ready = ring.any() && !index_before(ring.written(), sent.t0 + kTblock - 1);
            sent.sent = cycle;
        }

        bool pop = !queue.empty() && chance(options.ready_percent / 100.0);
        Group taken{};
        if (pop) {
            taken = queue.front();
            queue.pop_front();
        }
        if (sink_valid) {
            if (queue.size() == kQueue) fail(cycle, "group sent without a credit");
            queue.push_back(sink_group);
        }
        sink_valid = sending && !dut->rst;
        sink_group = sent;
        sink_credit = pop;

        if (pop) {
            uint32_t t0 = taken.t0, t = taken.t, d = taken.d;
            if (!in_block) {
                if (!taken.ring_ready)
                    fail(cycle, "block %u started before ring_written reached its end", t0);
                if (!expected_set || t0 != expected_t0)
                    fail(cycle, "block starts at %u, expected %u", t0, expected_t0);
                block_t0 = t0;
                BlockData block = load_block(ring, t0);
                sums.assign(config.ntrial, std::vector<uint16_t>(block.span));
                for (int k = 0; k < config.ntrial; ++k) trial_sums(block, k, sums[k].data());
                in_block = true;
                trial = group = 0;
                block_first_cycle = taken.sent;
                block_groups = 0;
            }

            uint32_t want_t = block_t0 - kWarm + 4u * static_cast<uint32_t>(group);
            if (t0 != block_t0 || static_cast<int>(d) != trial || t != want_t)
                fail(cycle, "group d %u t %u t0 %u, expected d %d t %u t0 %u", d, t, t0, trial, want_t, block_t0);
            if (taken.first != (group == 0) || taken.last != (group == kGroups - 1) ||
                taken.block_last != (group == kGroups - 1 && trial == config.ntrial - 1))
                fail(cycle, "group markers first %d last %d block_last %d at d %d group %d", taken.first,
                     taken.last, taken.block_last, trial, group);
            if (taken.dmax != channel_delay(255, trial))
                fail(cycle, "g_dmax %u at d %d, expected %u", taken.dmax, trial, channel_delay(255, trial));

            uint64_t value = taken.sum;
            for (int i = 0; i < 4; ++i) {
                uint32_t got = static_cast<uint32_t>(value >> (16 * i)) & 0xffff;
                uint32_t want = sums[trial][4 * group + i];
                if (got != want)
                    fail(cycle, "S(%d, %u) = %u, expected %u", trial, want_t + i, got, want);
            }

            ++block_groups;
            if (group == 0) trial_first_cycle = taken.sent;
            if (stall_free && group > 0 && taken.sent - last_group_cycle > 3)
                fail(cycle, "gap of %ld cycles inside trial %d", taken.sent - last_group_cycle, trial);
            last_group_cycle = taken.sent;
            if (++group == kGroups) {
                group = 0;
                worst_trial_cycles = std::max(worst_trial_cycles, taken.sent - trial_first_cycle + 1);
                if (++trial == config.ntrial) {
                    long span = taken.sent - block_first_cycle + 1;
                    std::printf("block %u: %ld groups in %ld cycles, a trial's groups within %ld cycles\n",
                                block_t0, block_groups, span, worst_trial_cycles);
                    // 161 words of three clocks per trial in the full configuration
                    if (stall_free && 3 * (kGroups + 1) >= 256 && span > (3 * (kGroups + 1)) * config.ntrial)
                        fail(cycle, "block %u took %ld cycles, more than %d per trial", block_t0, span,
                             3 * (kGroups + 1));
                    in_block = false;
                    idle_since = cycle;
                    ++blocks_done;
                    expected_t0 = block_t0 + kTblock;
                }
            }
        }

        // rising edge
        dut->clk = 1;
        dut->eval();

        for (int device = 0; device < 2; ++device) {
            Port& port = ports[device];
            if (!requests[device] || !grants[device]) continue;
            if (writes[device]) fail(cycle, "engine wrote to device %d", device);
            if (addresses[device] >= ring.words_per_device())
                fail(cycle, "device %d address %x outside the ring", device, addresses[device]);
            long due = cycle + (options.latency >= 0 ? options.latency : 2 + static_cast<int>(random() % 5));
            due = std::max(due, port.last_due + 1);
            port.last_due = due;
            port.reads.push_back({addresses[device] % ring.words_per_device(), due});

            // pacing: at most 700 grants in any 1,000 cycles
            port.grants.push_back(cycle);
            while (port.grants.front() <= cycle - 1000) port.grants.pop_front();
            port.worst_window = std::max<int>(port.worst_window, static_cast<int>(port.grants.size()));
            ++port.grant_count;
        }
    }

    for (const Port& port : ports) {
        std::printf("device %d: %ld reads, at most %d in 1,000 cycles\n", port.device, port.grant_count,
                    port.worst_window);
        if (port.worst_window > 700) fail(cycle, "device %d loader used %d of 1,000 cycles", port.device,
                                          port.worst_window);
    }
    if (blocks_done < options.blocks)
        fail(cycle, "only %d of %d blocks finished in %ld cycles", blocks_done, options.blocks, cycle);
    dut->final();
    std::printf("%s: %d blocks, %ld cycles, %d errors\n", errors ? "FAIL" : "PASS", blocks_done, cycle, errors);
    return errors ? 1 : 0;
}
