#include <algorithm>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <memory>
#include <random>
#include <string>
#include <tuple>
#include <vector>

#include "Vnorm_dev.h"
#include "Vnorm_dev___024root.h"
#include "frb/front.h"
#include "verilated.h"

namespace {

int errors = 0;

void fail(const std::string& what) {
    if (errors < 25) std::printf("%s\n", what.c_str());
    ++errors;
}

struct Output {
    uint32_t j;
    int k;
    uint8_t x;
    bool degraded, warm;
};

// validity of integrated sample j in the scenario, and the gain of each polarization
void scenario(uint32_t j, bool* va, bool* vb, double* gain_a, double* gain_b) {
    *va = *vb = true;
    *gain_a = *gain_b = 1.0;
    if (j >= 20 && j < 40) *va = false;             // A lost, frozen
    if (j >= 40 && j < 45) *va = *vb = false;       // nothing valid
    if (j >= 45) *gain_a = 1.2;                     // A returns with more gain
    if (j >= 75 && j < 85) *vb = false;             // B lost
    if (j >= 85) *gain_b = 0.7;
    if (j == 92) *vb = false;                       // B drops out while measured
    if (j >= 130 && j < 133) *va = false;
    // after the sys reset: A alone first, then B joins with n = 0 while A is still cold
    if (j >= 148 && j < 170) *vb = false;
    if (j >= 200 && j < 230) *va = false;
    if (j >= 230) *gain_a = 3.0;                    // clamps the rescale factor high
    if (j >= 250 && j < 260) *vb = false;
    if (j >= 260) *gain_b = 0.2;                    // and low
}

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    auto top = std::make_unique<Vnorm_dev>();
    std::mt19937_64 rng(4242);
    std::normal_distribution<double> noise(0.0, 1.0);

    // the full build has one root unit and is offered every sample as soon as it is taken,
    // with the reduced time constant so that the scenario stays short
#ifdef NORM_DEV_FULL
    const double kSampleCycles = 26214.4;
    const uint64_t kOffer = 0;
#else
    const double kSampleCycles = 819.2;
    const uint64_t kOffer = 819;
#endif
    int shift = int(frb::kReduced.norm_shift);
    frb::Normalizer model(shift);
    std::deque<Output> expected;
    std::deque<std::pair<int, uint32_t>> expected_gain;
    // sample, mode code and the last rescale factor when the sample starts
    std::deque<std::tuple<uint32_t, int, unsigned>> expected_mode, rtl_mode;

    // channel levels from a few hundred to three billion, a few of them constant
    double level[256], spread[256];
    for (int k = 0; k < 256; ++k) {
        level[k] = 300.0 + double(k) * double(k) * 48000.0;
        spread[k] = (k % 37 == 3) ? 0.0 : level[k] / (k % 5 == 0 ? 3.0 : 12.0);
    }

    const uint32_t kSamples = 290;
    uint32_t j = 0;
    int record = -1;
    frb::IntegratedSpectrum spectrum;
    uint64_t cycle = 0, next_start = 20, reset_at = 0;
    uint64_t outputs = 0, gains = 0, modes = 0, rescales = 0;
    uint64_t burst_start = 0, burst_end = 0;
    uint32_t burst_first = 0;
    unsigned last_factor = 0;

    while (j < kSamples || !expected.empty()) {
        if (cycle > 8000000) {
            fail("time-out");
            break;
        }
        // samples 100 to 119 come back to back to measure the throughput; the
        // time constant register changes at sample 140; sys reset in the middle of 147
        const bool burst = j >= 100 && j < 120;
        if (j == 140 && record == -1) shift = 5;
        bool reset = cycle < 10;
        if (reset_at == 0 && j == 147 && record == 130) reset_at = cycle;
        if (reset_at && cycle < reset_at + 10) reset = true;

        if (record == -1 && j < kSamples && (cycle >= next_start || burst) && !reset) {
            bool va, vb;
            double ga, gb;
            scenario(j, &va, &vb, &ga, &gb);
            spectrum.j = j;
            spectrum.valid_a = va;
            spectrum.valid_b = vb;
            for (int k = 0; k < 256; ++k) {
                const double a = ga * (level[k] + spread[k] * noise(rng));
                const double b = gb * (level[k] + spread[k] * noise(rng));
                spectrum.ia[k] = uint32_t(std::clamp(a, 0.0, 4294967295.0));
                spectrum.ib[k] = uint32_t(std::clamp(b, 0.0, 4294967295.0));
            }
            if (j % 11 == 4) spectrum.ia[77] = 0xffffffffu;
            record = 0;
            next_start = cycle + kOffer;
            if (j == 100) burst_start = cycle, burst_first = j;
        }

        top->rst = reset;
        top->norm_shift = shift;
        top->spec_valid = record >= 0 && !reset;
        top->spec_k = record >= 0 ? record : 0;
        top->spec_ia = record >= 0 ? spectrum.ia[record] : 0;
        top->spec_ib = record >= 0 ? spectrum.ib[record] : 0;
        top->spec_j = spectrum.j;
        top->spec_valid_a = spectrum.valid_a;
        top->spec_valid_b = spectrum.valid_b;
        // the ring writer stops for 400 cycles at a time during samples 60 to 65, long
        // enough to fill the output fifo
        const bool stalled = j >= 60 && j < 66 && (cycle / 400) % 2 == 0;
        const bool ready = burst || j >= kSamples || (!stalled && (rng() % 10) < 8);
        top->norm_ready = ready;
        top->clk = 0;
        top->eval();

        // transfers at this edge
        const bool taken = top->spec_valid && top->spec_ready;
        const bool out = top->norm_valid && ready;
        if (reset) {
            if (record > 0) record = -1, ++j;
            expected.clear();
            expected_gain.clear();
            expected_mode.clear();
            rtl_mode.clear();
            model.reset();
            model.set_shift(shift);
        }
        if (!reset && out) {
            ++outputs;
            if (expected.empty()) {
                fail("output without a model sample");
            } else {
                const Output e = expected.front();
                expected.pop_front();
                if (top->norm_k != e.k || top->norm_j != e.j || top->norm_x != e.x ||
                    bool(top->norm_degraded) != e.degraded || bool(top->norm_warm) != e.warm) {
                    char text[200];
                    std::snprintf(text, sizeof text,
                                  "j %u k %d: x %d degraded %d warm %d, model j %u k %d x %d degraded %d warm %d",
                                  unsigned(top->norm_j), int(top->norm_k), int(top->norm_x),
                                  int(top->norm_degraded), int(top->norm_warm), e.j, e.k, e.x, e.degraded, e.warm);
                    fail(text);
                }
            }
        }
        if (!reset && top->gain_valid) {
            ++gains;
            if (expected_gain.empty()) {
                fail("gain without a model sample");
            } else {
                if (top->gain != expected_gain.front().second || top->gain_k != expected_gain.front().first)
                    fail("k " + std::to_string(top->gain_k) + ": gain " + std::to_string(top->gain) +
                         ", model " + std::to_string(expected_gain.front().second));
                expected_gain.pop_front();
            }
        }
        if (!reset && top->mode_valid) {
            rtl_mode.push_back({top->mode_j, int(top->mode), unsigned(top->status_factor)});
            if (std::getenv("NORM_DEV_TRACE"))
                std::printf("cycle %llu: sample %u mode %d\n", (unsigned long long)cycle,
                            unsigned(top->mode_j), int(top->mode));
        }
        while (!rtl_mode.empty() && !expected_mode.empty()) {
            ++modes;
            if (rtl_mode.front() != expected_mode.front())
                fail("sample " + std::to_string(std::get<0>(rtl_mode.front())) + ": mode " +
                     std::to_string(std::get<1>(rtl_mode.front())) + " factor " +
                     std::to_string(std::get<2>(rtl_mode.front())) + ", model " +
                     std::to_string(std::get<1>(expected_mode.front())) + " factor " +
                     std::to_string(std::get<2>(expected_mode.front())));
            rtl_mode.pop_front();
            expected_mode.pop_front();
        }

        if (taken && !reset) {
            if (record == 0) {
                // the model takes the whole sample at once; keep the variances it will use
                model.set_shift(shift);
                const frb::PolarizationStats before[2] = {model.stats(0), model.stats(1)};
                const unsigned factor_before = model.last_rescale();
                frb::NormalizedSample sample;
                const bool produced = model.process(spectrum, &sample);
                int code = 0;
                if (produced) {
                    code = sample.mode == frb::Mode::dual ? 1 : (sample.mode == frb::Mode::single_a ? 2 : 3);
                    for (int k = 0; k < 256; ++k) {
                        expected.push_back({sample.j, k, sample.x[k], sample.degraded, sample.warm});
                        const uint64_t v = sample.mode == frb::Mode::dual
                                               ? before[0].variance[k] + before[1].variance[k]
                                               : before[sample.mode == frb::Mode::single_a ? 0 : 1].variance[k];
                        expected_gain.push_back({k, frb::norm_gain(v)});
                    }
                }
                expected_mode.push_back({spectrum.j, code, factor_before});
                if (model.last_rescale() != last_factor) {
                    last_factor = model.last_rescale();
                    ++rescales;
                }
            }
            if (++record == 256) {
                record = -1;
                if (j == 119) burst_end = cycle;
                ++j;
            }
        }

        top->clk = 1;
        top->eval();
        ++cycle;
    }

    // Directed gains: variances on the boundaries of the root are written into the
    // statistics RAM and the model alike, then one dual sample is normalized.
    std::vector<uint64_t> targets = {0, 1, 2, 3, 4, 65535, 65536, 65537, 262143, 262144, 262145,
                                     (1ull << 48) - 1, (1ull << 49) - 2, (1ull << 49) - 3, 1ull << 40};
    while (targets.size() < 8 * 256) {
        const uint64_t g = 1 + rng() % ((1u << 18) - 1);
        const uint64_t v = (1ull << 52) / (g * g);
        for (int64_t d = -1; d <= 1; ++d)
            if (int64_t(v) + d >= 0 && uint64_t(int64_t(v) + d) <= (1ull << 49) - 2)
                targets.push_back(uint64_t(int64_t(v) + d));
    }
    targets.resize(8 * 256);
    auto* root = top->rootp;
    uint64_t directed = 0;
    for (int cycle_reset = 0; cycle_reset < 10; ++cycle_reset) {
        top->rst = 1;
        top->clk = 0;
        top->eval();
        top->clk = 1;
        top->eval();
    }
    // the unit's own reset copies hold it two cycles longer
    top->rst = 0;
    for (int cycle_release = 0; cycle_release < 2; ++cycle_release) {
        top->spec_valid = 0;
        top->clk = 0;
        top->eval();
        top->clk = 1;
        top->eval();
    }
    model.reset();
    model.set_shift(shift);
    expected_gain.clear();
    for (int d = 0; d < 8; ++d) {
        spectrum.j = 5000 + d;
        spectrum.valid_a = spectrum.valid_b = true;
        root->norm_dev__DOT__dut__DOT__count_a = 100;
        root->norm_dev__DOT__dut__DOT__count_b = 100;
        for (int p = 0; p < 2; ++p) model.stats(p).count = 100;
        for (int k = 0; k < 256; ++k) {
            const uint64_t t = targets[256 * d + k];
            const uint64_t v[2] = {std::min<uint64_t>(t, (1ull << 48) - 1), t - std::min<uint64_t>(t, (1ull << 48) - 1)};
            const uint64_t mean = uint64_t(level[k]) << 8;
            spectrum.ia[k] = spectrum.ib[k] = uint32_t(level[k]);
            for (int p = 0; p < 2; ++p) {
                model.stats(p).mean[k] = mean;
                model.stats(p).variance[k] = v[p];
                auto& word = root->norm_dev__DOT__dut__DOT__stats_ram[2 * k + p];
                const uint64_t low = mean | (v[p] << 40);
                word[0] = uint32_t(low);
                word[1] = uint32_t(low >> 32);
                word[2] = uint32_t(v[p] >> 24);
            }
            expected_gain.push_back({k, frb::norm_gain(t)});
        }
        frb::NormalizedSample sample;
        model.process(spectrum, &sample);
        // the unit derives its pass settings from the counts two cycles later
        for (int idle = 0; idle < 3; ++idle) {
            top->spec_valid = 0;
            top->clk = 0;
            top->eval();
            top->clk = 1;
            top->eval();
        }
        int k_in = 0;
        for (int c = 0; c < int(kSampleCycles) + 8000 && !expected_gain.empty(); ++c) {
            top->spec_valid = k_in < 256;
            top->spec_k = k_in & 255;
            top->spec_ia = spectrum.ia[k_in & 255];
            top->spec_ib = spectrum.ib[k_in & 255];
            top->spec_j = spectrum.j;
            top->spec_valid_a = top->spec_valid_b = 1;
            top->norm_ready = 1;
            top->clk = 0;
            top->eval();
            if (top->spec_valid && top->spec_ready) ++k_in;
            if (top->gain_valid) {
                ++directed;
                if (top->gain != expected_gain.front().second)
                    fail("directed k " + std::to_string(top->gain_k) + ": gain " + std::to_string(top->gain) +
                         ", model " + std::to_string(expected_gain.front().second));
                expected_gain.pop_front();
            }
            top->clk = 1;
            top->eval();
        }
        if (!expected_gain.empty()) fail("directed sample did not finish");
    }
    std::printf("directed gains %llu\n", (unsigned long long)directed);

    const double period = double(burst_end - burst_start) / double(120 - burst_first);
    std::printf("outputs %llu, gains %llu, modes %llu, rescales %llu, back-to-back period %.1f cycles "
                "(limit %.1f)\n",
                (unsigned long long)outputs, (unsigned long long)gains, (unsigned long long)modes,
                (unsigned long long)rescales, period, kSampleCycles);
    if (period > kSampleCycles) fail("normalization does not keep up with the sample rate");
    if (rescales < 5 || outputs < 200 * 256) fail("scenario did not run through");
    std::printf("%s: %d errors\n", errors ? "FAIL" : "PASS", errors);
    return errors ? 1 : 0;
}
