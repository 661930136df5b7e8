#pragma once
#include <array>
#include <cstdint>
#include <deque>
#include <functional>
#include <vector>

#include "frb_config.h"

namespace frb {

constexpr int kBranches = 512;
constexpr int kTaps = 8;
constexpr int kBins = 256;
constexpr int kMu0Code = 64;
constexpr int kRescaleSamples = 16;

// integer rules
inline int64_t rnd(int64_t v, int s) { return (v + (int64_t(1) << (s - 1))) >> s; }
inline int64_t sat(int64_t v, int bits) {
    const int64_t high = (int64_t(1) << (bits - 1)) - 1;
    return v > high ? high : (v < -high - 1 ? -high - 1 : v);
}

struct Cplx {
    int32_t re = 0;
    int32_t im = 0;
};
inline bool operator==(Cplx a, Cplx b) { return a.re == b.re && a.im == b.im; }

// stage functions, each usable alone

// FIR output of branch b, taps[j] being the sample j frames older than the newest
int16_t fir_output(const int8_t* taps, int branch);
// fir_output for every branch of a frame, with window holding frames m-7 .. m, oldest first
void fir_frame(const int8_t* window, int16_t* y);

Cplx cmul(Cplx a, int32_t w_re, int32_t w_im);
// 256-point DIF FFT in place, leaving z in bit-reversed order
void fft256_stages(Cplx* z);
// Y(k) in natural order from the 512 real FIR outputs of one frame
void fft256_packed(const int16_t* y, Cplx* spectrum);
// bins k and q = (256 - k) mod 256 from Y(k) and Y(q)
void unpack_pair(Cplx yk, Cplx yq, int k, Cplx* xk, Cplx* xq);
void unpack(const Cplx* spectrum, Cplx* bins);
void fft_real512(const int16_t* y, Cplx* bins);

inline uint64_t power(Cplx x) {
    return uint64_t(int64_t(x.re) * x.re) + uint64_t(int64_t(x.im) * x.im);
}
inline uint32_t integrate(uint32_t sum, uint64_t p) {
    const uint64_t total = uint64_t(sum) + (p >> 4);
    return total > 0xffffffffull ? 0xffffffffu : uint32_t(total);
}

// largest g with g^2 max(V,1) <= 2^52, capped at 2^18 - 1
uint32_t norm_gain(uint64_t variance);
// deviation is d after sat24
uint8_t norm_output(int64_t deviation, uint32_t gain);
inline int bitlength(uint64_t v) { return v ? 64 - __builtin_clzll(v) : 0; }

// streams

// one word of the joined stream: three samples of each polarization, sample [0] oldest
struct JoinedWord {
    uint64_t n = 0;
    int8_t a[3] = {0, 0, 0};
    int8_t b[3] = {0, 0, 0};
    bool present_a = false;
    bool present_b = false;
};

struct BinPair {
    uint64_t frame = 0;
    int k0 = 0;
    int k1 = 0;
    Cplx x0;
    Cplx x1;
    bool ok = false;
};
// the 128 pairs of one frame in the order k0 = 0, 1 .. 127, with {0, 128} first
std::vector<BinPair> bin_pairs(const Cplx* bins, uint64_t frame, bool ok);

struct FrameSpectrum {
    uint64_t frame = 0;
    bool ok = false;
    std::array<Cplx, kBins> bins;
};

// FIR and FFT of one polarization. History from before the first sample (or before reset())
// is zero and not present. The count must not move back. A forward jump is a gap, after which
// the older history counts as absent, as after the gap word of the joined stream.
class Channelizer {
public:
    Channelizer();
    void reset();
    // returns true when the sample completed a frame whose 512 outputs were all formed
    bool push(uint64_t n, int8_t sample, bool present);
    const FrameSpectrum& frame() const { return frame_; }
    const std::array<int16_t, kBranches>& fir_outputs() const { return y_; }
    const std::array<uint8_t, kBranches>& fir_ok() const { return ok_; }

private:
    std::array<int8_t, kTaps * kBranches> history_{};
    std::array<uint8_t, kTaps * kBranches> present_{};
    std::array<int16_t, kBranches> y_{};
    std::array<uint8_t, kBranches> ok_{};
    FrameSpectrum frame_;
    uint64_t next_n_ = 0;
    bool started_ = false;
    int formed_ = 0;
};

// integrated spectra of both polarizations, as they cross to sys
struct IntegratedSpectrum {
    uint32_t j = 0;
    bool valid_a = false;
    bool valid_b = false;
    std::array<uint32_t, kBins> ia{};
    std::array<uint32_t, kBins> ib{};
};

// frame sums of one polarization. The record of sample j is emitted when frame
// INT_FRAMES (j + 1) - 1 is added, and it is valid when every frame of the integration was
// formed with its ok bit set.
class Integrator {
public:
    explicit Integrator(const Config& config) : frames_(config.int_frames) {}
    void reset() { active_ = false; }
    bool add(const FrameSpectrum& spectrum);
    uint32_t j() const { return j_; }
    bool valid() const { return valid_; }
    const std::array<uint32_t, kBins>& sums() const { return out_; }

private:
    int64_t frames_;
    bool active_ = false;
    uint64_t expect_ = 0;
    bool good_ = false;
    std::array<uint32_t, kBins> acc_{};
    std::array<uint32_t, kBins> out_{};
    uint32_t j_ = 0;
    bool valid_ = false;
};

enum class Mode : uint8_t { dual, single_a, single_b };

struct NormalizedSample {
    uint32_t j = 0;
    std::array<uint8_t, kBins> x{};
    bool degraded = false;
    bool warm = false;
    Mode mode = Mode::dual;
};

struct PolarizationStats {
    std::array<uint64_t, kBins> mean{};      // M, 40 bits, 8 fractional
    std::array<uint64_t, kBins> variance{};  // V, 48 bits
    uint32_t count = 0;                      // n, saturates at 65,535
};

// normalization with modes, warm state and the gain rescale on return
class Normalizer {
public:
    explicit Normalizer(int norm_shift) : shift_(norm_shift) {}
    // returns false when neither polarization is valid (no output)
    bool process(const IntegratedSpectrum& in, NormalizedSample* out);
    void set_shift(int norm_shift) { shift_ = norm_shift; }
    void reset();

    const PolarizationStats& stats(int pol) const { return stats_[pol]; }
    PolarizationStats& stats(int pol) { return stats_[pol]; }
    // the count saturates at 2^16 - 1, which is therefore the level of A = 16
    bool warm(int pol) const { return stats_[pol].count >= (shift_ >= 16 ? 0xffffu : 1u << shift_); }
    int shift() const { return shift_; }
    bool frozen(int pol) const { return frozen_[pol]; }
    bool measuring() const { return measured_ > 0; }
    uint32_t last_rescale() const { return rescale_; }

private:
    void update(int pol, const std::array<uint32_t, kBins>& power);

    int shift_;
    PolarizationStats stats_[2];
    bool frozen_[2] = {false, false};
    int measured_ = 0;
    int returning_ = 0;
    uint64_t sum_returning_ = 0;
    uint64_t sum_surviving_ = 0;
    uint32_t rescale_ = 0;
};

// gain ratio c of a completed measurement
uint32_t rescale_factor(uint64_t sum_returning, uint64_t sum_surviving, uint64_t mean_surviving,
                        uint64_t mean_returning);
void rescale(PolarizationStats* stats, uint32_t factor);

// the whole front end, joined words in, integrated spectra and normalized samples out
class FrontEnd {
public:
    explicit FrontEnd(const Config& config);
    void push(const JoinedWord& word);
    // chan reset: clears FIR history and partial integrations, keeps normalization
    void chan_reset();
    // sys reset: clears the normalization statistics, the channelizers run on
    void sys_reset();

    std::deque<IntegratedSpectrum> spectra;
    std::deque<NormalizedSample> samples;
    bool keep_spectra = true;
    // called with every integrated spectrum before it is normalized; false drops it, as a
    // crossing to sys does when a reset lands on it
    std::function<bool(const IntegratedSpectrum&)> accept;

    Channelizer& channelizer(int pol) { return channelizers_[pol]; }
    Normalizer& normalizer() { return normalizer_; }

private:
    void sample(uint64_t n, int8_t a, int8_t b, bool present_a, bool present_b);

    Config config_;
    Channelizer channelizers_[2];
    Integrator integrators_[2];
    Normalizer normalizer_;
};

// bulk channelization. A source gives the ADC codes and presence of any sample range, the
// same on every call, so that integrations can be formed in parallel threads.
class SampleSource {
public:
    virtual ~SampleSource() = default;
    // samples n0 .. n0 + count - 1 of polarization pol (0 = A, 1 = B), with presence per sample
    virtual void fill(int pol, uint64_t n0, size_t count, int8_t* codes, uint8_t* present) const = 0;
};

// words of the joined stream for samples n0 .. n0 + 3 count - 1, each taking the presence
// of its first sample
std::vector<JoinedWord> joined_words(const SampleSource& source, uint64_t n0, size_t count);

// integrated spectra j0 .. j0 + count - 1, as a FrontEnd fed from sample 0 would form them
// (sample counts start at 0 and never stop). Each thread starts seven frames early to fill
// the FIR history.
std::vector<IntegratedSpectrum> channelize(const SampleSource& source, const Config& config,
                                           uint32_t j0, size_t count, int threads);

}  // namespace frb
