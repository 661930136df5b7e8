#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <map>
#include <memory>
#include <random>
#include <set>
#include <string>
#include <vector>

#include "Vfft_real512.h"
#include "frb/front.h"
#include "verilated.h"

using namespace frb;

namespace {

constexpr double kPi = 3.14159265358979323846;
constexpr uint64_t kLatencyLimit = 2000;
// rst is the domain reset, and the unit leaves reset this many clocks after it falls
constexpr int kResetCopy = 2;

enum Kind { noise, full_scale, impulse, tone, tone_between, dc, nyquist, zeros, small, kinds };
const char* kKindName[kinds] = {"noise", "full-scale", "impulse", "tone", "tone between bins", "dc", "nyquist",
                                "zeros", "small"};

struct Frame {
    std::vector<int16_t> y = std::vector<int16_t>(kBranches, 0);
    std::set<int> branches;       // branches driven since the last reset
    bool ok = true;
    bool complete = false;        // every branch driven since the last reset
    bool before_reset = false;    // complete but not yet out when a reset came
    int kind = noise;
    uint64_t done_cycle = 0;
    std::array<Cplx, kBins> bins;
    std::set<int> seen;
};

struct Bench {
    std::unique_ptr<VerilatedContext> context = std::make_unique<VerilatedContext>();
    std::unique_ptr<Vfft_real512> dut;
    std::mt19937_64 random;
    std::map<uint64_t, Frame> frames;
    uint64_t cycle = 0;
    uint64_t epoch_first_frame = 0;   // frames below this belong to an earlier reset epoch
    bool rst_now = false, rst_before = false;
    int errors = 0;
    long pairs = 0;
    long saturated = 0;
    uint64_t worst_latency = 0;

    explicit Bench(uint64_t seed) : random(seed) {
        const std::string arg = "+verilator+seed+" + std::to_string(seed % 1000000 + 1);
        const char* argv[] = {"tb_fft", "+verilator+rand+reset+2", arg.c_str()};
        context->commandArgs(3, argv);
        dut = std::make_unique<Vfft_real512>(context.get());
        dut->clk = 0;
        dut->rst = 1;
        dut->fir_valid = 0;
        dut->eval();
    }

    void error(const char* what, uint64_t frame, int k) {
        if (++errors <= 30) std::printf("cycle %llu: %s (frame %llu, bin %d)\n", (unsigned long long)cycle, what,
                                        (unsigned long long)frame, k);
    }

    static int32_t low18(uint64_t v) { return int32_t(int64_t(v << 46) >> 46); }

    void check_bin(Frame& f, uint64_t tag, int k, uint64_t packed) {
        const Cplx got{low18(packed), low18(packed >> 18)};
        if (!f.seen.insert(k).second) error("bin delivered twice", tag, k);
        if (f.complete && (std::abs(got.re) >= 131071 || std::abs(got.im) >= 131071)) ++saturated;
        if (f.complete && !(got == f.bins[k])) {
            if (errors < 30)
                std::printf("    %s frame: got (%d, %d), model (%d, %d)\n", kKindName[f.kind], got.re, got.im,
                            f.bins[k].re, f.bins[k].im);
            error("bin differs from the model", tag, k);
        }
    }

    // outputs after a rising edge
    void sample_outputs() {
        if (rst_now && rst_before && dut->out_valid) error("out_valid during reset", 0, -1);
        if (!dut->out_valid || rst_now) return;
        ++pairs;
        const uint64_t tag = dut->out_frame;
        const int k0 = dut->out_k0, k1 = dut->out_k1;
        auto it = frames.find(tag);
        if (it == frames.end()) {
            error("pair of a frame never driven", tag, k0);
            return;
        }
        Frame& f = it->second;
        if (tag < epoch_first_frame) error("pair of a frame from before the last reset", tag, k0);
        const bool paired = (k0 == 0 && k1 == 128) || (k0 == 128 && k1 == 0) ||
                            (k0 != 0 && k0 != 128 && k1 == 256 - k0);
        if (!paired) error("bins are not a pair", tag, k0);
        if (!f.complete) {
            if (dut->out_ok) error("frame with missing outputs marked ok", tag, k0);
        } else if (bool(dut->out_ok) != f.ok) {
            error("out_ok differs from the fir_ok of the frame", tag, k0);
        }
        check_bin(f, tag, k0, dut->out_x0);
        check_bin(f, tag, k1, dut->out_x1);
        if (f.complete && f.seen.size() == kBins) worst_latency = std::max(worst_latency, cycle - f.done_cycle);
    }

    void tick(bool rst, bool valid, uint64_t n, const int16_t* y, bool ok) {
        dut->rst = rst;
        dut->fir_valid = valid;
        dut->fir_branch = uint32_t(n & 511);
        dut->fir_frame = n >> 9;
        dut->fir_ok = ok;
        dut->fir_y = uint64_t(uint16_t(y[0])) | uint64_t(uint16_t(y[1])) << 16 | uint64_t(uint16_t(y[2])) << 32;
        dut->eval();
        dut->clk = 1;
        dut->eval();
        rst_before = rst_now;
        rst_now = rst;
        ++cycle;
        sample_outputs();
        dut->clk = 0;
        dut->eval();
    }

    void idle(int cycles, bool rst = false) {
        const int16_t none[3] = {0, 0, 0};
        for (int i = 0; i < cycles; ++i) tick(rst, false, 0, none, false);
    }

    // a frame still in flight when reset comes may be lost, but one that was complete long
    // before it must have come out.
    void reset(int cycles, uint64_t junk_frame = 0) {
        for (auto& [tag, f] : frames) {
            if (tag < epoch_first_frame || !f.complete || f.seen.size() == kBins) continue;
            if (cycle - f.done_cycle > kLatencyLimit) error("frame not delivered long before the reset", tag, -1);
            f.before_reset = true;
        }
        if (!junk_frame) {
            idle(cycles, true);
            idle(kResetCopy);
            return;
        }
        // words offered during reset belong to a frame that is never driven again, also in
        // the clocks in which only the unit's own reset copies still hold it
        for (int i = 0; i < cycles + kResetCopy; ++i) {
            const uint64_t n = (junk_frame << 9) + uint64_t(3 * i) % 512;
            const int16_t y[3] = {int16_t(random()), int16_t(random()), int16_t(random())};
            tick(i < cycles, true, n, y, true);
        }
    }

    void fill_frame(Frame& f, int kind) {
        f.kind = kind;
        std::normal_distribution<double> normal(0, 800);
        const double amplitude = 8000 + double(random() % 22000);
        const double phase = 2 * kPi * double(random() % 1000) / 1000;
        double bin = double(random() % 256);
        if (kind == tone_between) bin += 0.1 + 0.8 * double(random() % 1000) / 1000;
        const int at = int(random() % kBranches);
        for (int n = 0; n < kBranches; ++n) {
            double v = 0;
            switch (kind) {
                case noise: v = normal(random); break;
                case full_scale: v = double(int(random() % 65536) - 32768); break;
                case impulse: v = n == at ? (random() & 1 ? 32767 : -32768) : 0; break;
                case tone:
                case tone_between: v = amplitude * std::cos(2 * kPi * bin * n / kBranches + phase); break;
                case dc: v = 32767; break;
                case nyquist: v = n & 1 ? -32768 : 32767; break;
                case zeros: v = 0; break;
                case small: v = double(int(random() % 7) - 3); break;
            }
            f.y[n] = int16_t(std::lround(std::max(-32768.0, std::min(32767.0, v))));
        }
    }

    Frame& frame(uint64_t m) {
        auto it = frames.find(m);
        if (it != frames.end()) return it->second;
        Frame& f = frames[m];
        fill_frame(f, m % 5 == 0 ? noise : int(random() % kinds));
        return f;
    }

    // drives words from sample n0 for the given number of samples; gap is the chance of an
    // idle cycle between words, bad_ok the chance of a word with fir_ok low
    uint64_t drive(uint64_t n0, uint64_t samples, double gap, double bad_ok) {
        std::uniform_real_distribution<double> chance(0, 1);
        uint64_t n = n0;
        for (; n < n0 + samples; n += 3) {
            while (gap > 0 && chance(random) < gap) idle(1);
            const bool ok = chance(random) >= bad_ok;
            int16_t y[3];
            for (int i = 0; i < 3; ++i) {
                Frame& f = frame((n + i) >> 9);
                const int b = int((n + i) & 511);
                y[i] = f.y[b];
                f.branches.insert(b);
                f.ok = f.ok && ok;
                if (f.branches.size() == kBranches && !f.complete) {
                    f.complete = true;
                    f.done_cycle = cycle;
                    fft_real512(f.y.data(), f.bins.data());
                }
            }
            tick(false, true, n, y, ok);
        }
        return n;
    }

    // after a reset the next frame tags start above every earlier one
    uint64_t new_epoch(uint64_t n, uint64_t offset) {
        const uint64_t m = (n >> 9) + 4;
        epoch_first_frame = m;
        return (m << 9) + offset;
    }

    int finish() {
        long checked = 0, lost = 0, partial = 0;
        for (auto& [tag, f] : frames) {
            if (!f.complete) {
                partial += !f.seen.empty();
                continue;
            }
            if (f.seen.size() == kBins) {
                ++checked;
                continue;
            }
            if (f.before_reset)
                ++lost;
            else
                error("frame not delivered in full", tag, int(f.seen.size()));
        }
        std::printf("%ld frames checked bit for bit, %ld lost to a reset in flight, %ld partial frames emitted, "
                    "%ld pairs, worst latency %llu cycles\n",
                    checked, lost, partial, pairs, (unsigned long long)worst_latency);
        if (saturated == 0) error("no bin reached the 18-bit limits, saturation went untested", 0, -1);
        std::printf("%ld bins at the 18-bit limits\n", saturated);
        std::printf("%s: %d errors\n", errors ? "FAIL" : "PASS", errors);
        return errors ? 1 : 0;
    }
};

}  // namespace

int main(int argc, char** argv) {
    const uint64_t seed = argc > 1 ? std::strtoull(argv[1], nullptr, 0) : 1;
    const int rounds = argc > 2 ? std::atoi(argv[2]) : 4;
    Bench bench(seed);

    // reset, then the first word in the first cycle after it
    bench.reset(8);
    uint64_t n = bench.new_epoch(0, 0);
    for (int round = 0; round < rounds; ++round) {
        // back-to-back at the full rate, every kind of frame
        n = bench.drive(n, 40 * 512, 0, 0);
        // about the real word strobe, some words without fir_ok
        n = bench.drive(n, 30 * 512, 0.03, 0.002);
        // long gaps
        n = bench.drive(n, 6 * 512, 0.5, 0);
        bench.idle(400);
        n = bench.drive(n, 10 * 512, 0, 0);

        // reset in mid-frame at full rate, a new frame in the first cycle after it
        n = bench.drive(n, 5 * 512 + 3 * (bench.random() % 150), 0, 0);
        bench.reset(1 + int(bench.random() % 4));
        n = bench.new_epoch(n, 0);
        n = bench.drive(n, 12 * 512, 0, 0);

        // reset right after a frame ends, restart in mid-frame
        n = bench.drive(n, (512 - n % 512) % 512 + 512, 0, 0);
        bench.reset(200, (n >> 9) + 2);
        n = bench.new_epoch(n, 3 * (1 + bench.random() % 160));
        n = bench.drive(n, 12 * 512, 0.01, 0);
    }
    n = bench.drive(n, 512 - n % 512, 0, 0);
    bench.idle(3000);
    return bench.finish();
}
