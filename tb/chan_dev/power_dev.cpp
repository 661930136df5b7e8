#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <deque>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vpower_dev.h"
#include "frb/front.h"
#include "verilated.h"

namespace {

int errors = 0;

void fail(const std::string& what) {
    if (errors < 20) std::printf("%s\n", what.c_str());
    ++errors;
}

struct Beat {
    bool valid = false;
    frb::BinPair pair;
};

uint64_t pack(frb::Cplx x) {
    return (uint64_t(uint32_t(x.im) & 0x3ffff) << 18) | (uint32_t(x.re) & 0x3ffff);
}

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    auto top = std::make_unique<Vpower_dev>();
    std::mt19937_64 rng(777);
    const frb::Config config = frb::kReduced;

    frb::Integrator integ[2] = {frb::Integrator(config), frb::Integrator(config)};
    std::deque<frb::IntegratedSpectrum> expected, expected_old;
    std::deque<Beat> beats[2];
    std::vector<int> last_order[2];
    uint64_t frame = 0;

    // two free clocks; sys drifts by up to 0.3 %
    double chan_time = 0.0, sys_time = 3.1;
    const double chan_period = 9.333;
    uint64_t chan_cycle = 0, sys_cycle = 0;

    std::vector<uint32_t> ia(256), ib(256);
    int record_k = -1;
    uint32_t record_j = 0;
    bool record_va = false, record_vb = false;
    unsigned last_dropped = 0;
    uint64_t dropped_total = 0, skipped = 0, skipped_reset = 0, delivered = 0, partial = 0;
    uint64_t reset_window_until = 0;
    uint64_t invalid = 0, saturated = 0;
    uint64_t sys_reset_at = 0, since_reset = 0;
    bool sys_reset_before = true;

    const uint64_t kChanCycles = 90000;
    while (chan_cycle < kChanCycles) {
        const bool chan_edge = chan_time <= sys_time;
        if (chan_edge) {
            const bool chan_reset = chan_cycle < 10 || (chan_cycle >= 40000 && chan_cycle < 40010);
            if (chan_cycle == 40000) {
                // the chan reset restarts the sample count, so frames start again at 0
                for (auto& b : beats) b.clear();
                frame = 0;
                for (auto& i : integ) i.reset();
                for (auto& e : expected) expected_old.push_back(e);
                expected.clear();
                reset_window_until = chan_cycle + 3000;
            }

            // one frame of both polarizations, about 176 cycles, pairs in any order
            if (!chan_reset && beats[0].size() < 200) {
                frb::Cplx bins[2][256];
                const bool loud = frame % 40 >= 20 && frame % 40 < 28;
                const int scale = loud ? (1 << 17) : (1 << 11);
                bool ok[2] = {true, true};
                if (frame % 23 == 9) ok[0] = false;
                if (frame % 29 == 14) ok[1] = false;
                for (int p = 0; p < 2; ++p) {
                    for (auto& x : bins[p]) {
                        x.re = int32_t(rng() % (2 * scale)) - scale;
                        x.im = int32_t(rng() % (2 * scale)) - scale;
                    }
                    frb::FrameSpectrum spectrum;
                    spectrum.frame = frame;
                    spectrum.ok = ok[p];
                    std::copy(bins[p], bins[p] + 256, spectrum.bins.begin());
                    const bool done = integ[p].add(spectrum);
                    if (p == 1 && done) {
                        frb::IntegratedSpectrum s;
                        s.j = integ[0].j();
                        s.valid_a = integ[0].valid();
                        s.valid_b = integ[1].valid();
                        s.ia = integ[0].sums();
                        s.ib = integ[1].sums();
                        expected.push_back(s);
                    }
                    auto pairs = frb::bin_pairs(bins[p], frame, ok[p]);
                    std::shuffle(pairs.begin(), pairs.end(), rng);
                    // every fifth frame repeats the last pairs of the one before, in reverse,
                    // right behind it, so that the accumulator forwarding is used
                    if (frame % 5 == 1) {
                        std::vector<frb::BinPair> reordered;
                        for (auto it = last_order[p].rbegin(); it != last_order[p].rend(); ++it)
                            for (auto& pair : pairs)
                                if (std::min(pair.k0, pair.k1) == *it) reordered.push_back(pair);
                        pairs = reordered;
                    }
                    last_order[p].clear();
                    for (auto& pair : pairs) last_order[p].push_back(std::min(pair.k0, pair.k1));
                    for (auto& pair : pairs)
                        if (rng() & 1) {
                            std::swap(pair.k0, pair.k1);
                            std::swap(pair.x0, pair.x1);
                        }
                    std::vector<Beat> slots(176);
                    std::vector<int> index(176);
                    for (int i = 0; i < 176; ++i) index[i] = i;
                    std::shuffle(index.begin(), index.end(), rng);
                    if (frame % 5 == 0)
                        for (int i = 0; i < 176; ++i) index[i] = 48 + i;
                    if (frame % 5 == 1)
                        for (int i = 0; i < 176; ++i) index[i] = int((frame / 5) % 3) + i;
                    std::sort(index.begin(), index.begin() + 128);
                    for (int i = 0; i < 128; ++i) slots[index[i]] = {true, pairs[i]};
                    // polarization B trails by a few cycles, and from frame 150 to 170 by 603,
                    // so that it finishes each integration after A has claimed the next one
                    if (p == 1 && frame == 0)
                        for (int i = 0; i < 3; ++i) beats[1].push_back({});
                    if ((p == 1 && frame == 150) || (p == 0 && frame == 170))
                        for (int i = 0; i < 600; ++i) beats[p].push_back({});
                    for (auto& s : slots) beats[p].push_back(s);
                }
                ++frame;
            }

            Beat now[2];
            for (int p = 0; p < 2; ++p)
                if (!chan_reset && !beats[p].empty()) {
                    now[p] = beats[p].front();
                    beats[p].pop_front();
                }
            top->chan_rst = chan_reset;
            top->a_out_valid = now[0].valid;
            top->a_out_k0 = now[0].pair.k0;
            top->a_out_k1 = now[0].pair.k1;
            top->a_out_x0 = pack(now[0].pair.x0);
            top->a_out_x1 = pack(now[0].pair.x1);
            top->a_out_frame = now[0].pair.frame;
            top->a_out_ok = now[0].pair.ok;
            top->b_out_valid = now[1].valid;
            top->b_out_k0 = now[1].pair.k0;
            top->b_out_k1 = now[1].pair.k1;
            top->b_out_x0 = pack(now[1].pair.x0);
            top->b_out_x1 = pack(now[1].pair.x1);
            top->b_out_frame = now[1].pair.frame;
            top->b_out_ok = now[1].pair.ok;
            top->chan_clk = 1;
            top->eval();
            top->chan_clk = 0;
            top->eval();

            const unsigned dropped = top->status_dropped;
            if (chan_reset) {
                last_dropped = 0;
            } else if (dropped != last_dropped) {
                dropped_total += uint16_t(dropped - last_dropped);
                last_dropped = dropped;
            }
            ++chan_cycle;
            chan_time += chan_period;
        } else {
            // the second sys reset falls in the middle of a spectrum
            if (sys_reset_at == 0 && sys_cycle >= 62000 && record_k == 100) {
                sys_reset_at = sys_cycle;
                reset_window_until = chan_cycle + 3000;
            }
            // and six more short ones at scattered phases of the integration
            bool late_reset = false;
            for (uint64_t i = 0; i < 6; ++i)
                if (sys_cycle >= 70000 + 3517 * i && sys_cycle < 70000 + 3517 * i + 12) late_reset = true;
            if (late_reset) reset_window_until = chan_cycle + 3000;
            const bool sys_reset = sys_cycle < 12 || (sys_reset_at && sys_cycle < sys_reset_at + 12) || late_reset;
            if (sys_reset) since_reset = 0;
            else ++since_reset;
            // the outputs seen here are those before this cycle's reset input took effect
            if (!sys_reset && since_reset <= 4 && top->spec_valid)
                fail("spec_valid right after a sys reset at sys cycle " + std::to_string(sys_cycle));
            // long stall to overrun the crossing, otherwise ready about 70 % of cycles
            const bool stall = sys_cycle >= 20000 && sys_cycle < 26000;
            // ready in the first cycle after a reset, otherwise about 70 % of cycles
            const bool ready = since_reset == 1 || (!stall && (rng() % 10) < 7);

            if (sys_reset && sys_reset_before && top->spec_valid)
                fail("spec_valid during sys reset at sys cycle " + std::to_string(sys_cycle));
            if (!sys_reset && top->spec_valid && ready) {
                const int k = top->spec_k;
                if (k == 0) {
                    if (record_k != -1) ++partial;
                    record_k = 0;
                    record_j = top->spec_j;
                    record_va = top->spec_valid_a;
                    record_vb = top->spec_valid_b;
                } else if (k != record_k + 1 || top->spec_j != record_j) {
                    fail("record out of order at sys cycle " + std::to_string(sys_cycle));
                    record_k = -2;
                } else {
                    record_k = k;
                }
                if (record_k >= 0) {
                    ia[k] = top->spec_ia;
                    ib[k] = top->spec_ib;
                }
                if (record_k == 255) {
                    record_k = -1;
                    ++delivered;
                    // find it among the model's spectra, older ones first
                    bool found = false;
                    for (auto* queue : {&expected_old, &expected}) {
                        while (!queue->empty() && !found) {
                            const auto& e = queue->front();
                            if (e.j == record_j) {
                                found = true;
                                bool same = e.valid_a == record_va && e.valid_b == record_vb;
                                for (int c = 0; c < 256; ++c)
                                    same = same && e.ia[c] == ia[c] && e.ib[c] == ib[c];
                                if (!same) fail("spectrum " + std::to_string(record_j) + " differs from the model");
                            } else if (chan_cycle < reset_window_until) {
                                ++skipped_reset;
                            } else {
                                ++skipped;
                            }
                            queue->pop_front();
                        }
                        if (found) break;
                    }
                    if (found) {
                        invalid += !record_va + !record_vb;
                        for (int c = 0; c < 256; ++c) saturated += (ia[c] == 0xffffffffu) + (ib[c] == 0xffffffffu);
                    }
                    if (!found) fail("spectrum " + std::to_string(record_j) + " not formed by the model");
                }
            }
            if (sys_reset && record_k >= 0) {
                ++partial;
                record_k = -1;
            }

            top->sys_rst = sys_reset;
            sys_reset_before = sys_reset;
            top->spec_ready = ready;
            top->sys_clk = 1;
            top->eval();
            top->sys_clk = 0;
            top->eval();
            ++sys_cycle;
            sys_time += 8.0 * (1.0 + 0.003 * std::sin(double(sys_cycle) * 1e-4));
        }
    }

    std::printf("spectra formed %llu, delivered %llu, dropped by the crossing %llu, skipped %llu "
                "(%llu around resets), partial %llu\n",
                (unsigned long long)(delivered + skipped + skipped_reset + expected.size()),
                (unsigned long long)delivered, (unsigned long long)dropped_total,
                (unsigned long long)skipped, (unsigned long long)skipped_reset, (unsigned long long)partial);
    std::printf("invalid integrations %llu, saturated sums %llu\n", (unsigned long long)invalid,
                (unsigned long long)saturated);
    if (invalid == 0 || saturated == 0) fail("validity or saturation not exercised");
    if (skipped > dropped_total) fail("spectra were lost without being counted");
    if (dropped_total == 0) fail("the stall did not overrun the crossing");
    if (delivered < 100) fail("too few spectra delivered");
    if (partial < 1) fail("no sys reset cut a spectrum");
    std::printf("%s: %d errors\n", errors ? "FAIL" : "PASS", errors);
    return errors ? 1 : 0;
}
