#include <cstdio>
#include <cstdlib>
#include <deque>
#include <memory>
#include <random>
#include <vector>

#include "Vdedisp_engine.h"
#include "frb/back.h"
#include "verilated.h"

using namespace frb;

namespace {

const Config& config = kFull;

struct Read {
    uint32_t address;
    long due;
};

}  // namespace

// one full-size block, starting near the end of the ring so that it crosses the end
int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    uint32_t t0 = argc > 1 ? static_cast<uint32_t>(std::strtoul(argv[1], nullptr, 0)) : 32700;
    int trials = argc > 2 ? std::atoi(argv[2]) : static_cast<int>(config.ntrial);
    std::mt19937_64 random(t0);

    Ring ring(config);
    ring.fill_random(t0 * 31 + 7);
    std::vector<uint8_t> spectrum(config.nchan);
    for (uint32_t sample = t0; sample != t0 + config.tblock; ++sample) {
        for (auto& byte : spectrum) byte = static_cast<uint8_t>(random());
        ring.write(sample, spectrum.data(), false, true);
        if (sample % 97 == 0) ring.inject_parity_error(1, sram_address(config, 5, sample), sample & 3);
    }
    BlockData block = load_block(ring, t0);

    auto dut = std::make_unique<Vdedisp_engine>();
    dut->rst = 1;
    dut->enable = 1;
    dut->ring_any = 1;
    dut->ring_written = ring.written();
    dut->valid_from = ring.valid_from();

    std::deque<Read> reads[2];
    std::vector<uint16_t> sums(block.span);
    int checked_trial = -1, group = 0, errors = 0;
    const int groups = static_cast<int>((config.tblock + config.warm) / 4);
    long groups_seen = 0;
    long first_trial_cycle = -1, last_trial_cycle = -1, last_trial = -1;

    // the boxcar unit's credit queue: an input register, 16 entries, one credit per pop
    const int queue_depth = 16;
    int level = 0;
    bool arriving = false, credit = false;
    dut->g_credit = 0;

    for (long cycle = 0; cycle < 20000000L; ++cycle) {
        if (cycle == 10) dut->rst = 0;
        dut->clk = 0;
        dut->eval();

        bool req[2] = {static_cast<bool>(dut->top_req), static_cast<bool>(dut->bot_req)};
        uint32_t addr[2] = {dut->top_addr, dut->bot_addr};
        bool rvalid[2] = {false, false};
        uint32_t rdata[2] = {0, 0}, rperr[2] = {0, 0};
        for (int device = 0; device < 2; ++device) {
            if (!reads[device].empty() && reads[device].front().due <= cycle) {
                uint64_t word = ring.word(device, reads[device].front().address);
                reads[device].pop_front();
                rvalid[device] = true;
                for (int lane = 0; lane < 4; ++lane) {
                    bool bad = false;
                    rdata[device] |= static_cast<uint32_t>(sram_lane(word, lane, &bad)) << (8 * lane);
                    rperr[device] |= (bad ? 1u : 0u) << lane;
                }
            }
        }
        dut->top_gnt = req[0];
        dut->bot_gnt = req[1];
        dut->top_rvalid = rvalid[0];
        dut->bot_rvalid = rvalid[1];
        dut->top_rdata = rdata[0];
        dut->bot_rdata = rdata[1];
        dut->top_rperr = rperr[0];
        dut->bot_rperr = rperr[1];
        dut->g_credit = credit;
        dut->eval();

        bool pop = level > 0 && (random() % 8) != 0;
        level += (arriving ? 1 : 0) - (pop ? 1 : 0);
        if (level > queue_depth && ++errors <= 20) std::printf("group sent without a credit\n");
        arriving = dut->g_valid;
        credit = pop;

        if (dut->g_valid) {
            int d = dut->g_d;
            if (d != checked_trial) {
                if (d == 1) first_trial_cycle = cycle;
                last_trial_cycle = cycle;
                last_trial = d;
                trial_sums(block, d, sums.data());
                checked_trial = d;
                group = 0;
            }
            uint64_t value = dut->g_sum;
            for (int i = 0; i < 4; ++i) {
                uint32_t got = static_cast<uint32_t>(value >> (16 * i)) & 0xffff;
                if (got != sums[4 * group + i] && ++errors <= 20)
                    std::printf("S(%d, %u) = %u, expected %u\n", d, dut->g_t + i, got, sums[4 * group + i]);
            }
            if (dut->g_t0 != t0 || dut->g_t != t0 - config.warm + 4u * group || dut->g_dmax != channel_delay(255, d))
                if (++errors <= 20) std::printf("tags wrong at d %d group %d\n", d, group);
            ++group;
            ++groups_seen;
            if (dut->g_last && d + 1 == trials) break;
        }

        dut->clk = 1;
        dut->eval();
        for (int device = 0; device < 2; ++device)
            if (req[device]) reads[device].push_back({addr[device], cycle + 4});
    }

    std::printf("%ld groups, parity %u, stall %u, hold %u\n", groups_seen, dut->parity_count, dut->stall_count,
                dut->hold_count);
    bool done = groups_seen == static_cast<long>(trials) * groups;

    // trials start 483 clocks apart at full size. the sink's pace moves a single group by a
    // few clocks, but not the average
    const long trial_clocks = 3L * (groups + 1);
    if (last_trial > 1) {
        long span = last_trial_cycle - first_trial_cycle;
        long expected = trial_clocks * (last_trial - 1);
        std::printf("trials 1 to %ld: %ld clocks, %.3f per trial\n", last_trial, span,
                    static_cast<double>(span) / static_cast<double>(last_trial - 1));
        if (span < expected - 16 || span > expected + 16) {
            std::printf("trial period differs from %ld clocks\n", trial_clocks);
            ++errors;
        }
    }
    std::printf("%s: t0 %u, %d trials, %d errors\n", errors || !done ? "FAIL" : "PASS", t0, trials, errors);
    return errors || !done ? 1 : 0;
}
