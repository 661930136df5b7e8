#include <stdexcept>

#include "frb/front.h"

namespace frb {

Channelizer::Channelizer() { reset(); }

void Channelizer::reset() {
    history_.fill(0);
    present_.fill(0);
    started_ = false;
    formed_ = 0;
}

bool Channelizer::push(uint64_t n, int8_t sample, bool present) {
    constexpr int kMask = kTaps * kBranches - 1;

    // a forward jump is a gap, so the history before it counts as absent and the frame it
    // falls in is not formed
    if (started_ && n < next_n_) throw std::runtime_error("channelizer: sample count moved back");
    if (started_ && n != next_n_) {
        present_.fill(0);
        formed_ = 0;
    }
    started_ = true;
    next_n_ = n + 1;

    history_[n & kMask] = sample;
    present_[n & kMask] = present;

    int8_t taps[kTaps];
    bool ok = true;
    for (int j = 0; j < kTaps; ++j) {
        const size_t at = (n - uint64_t(kBranches) * j) & kMask;
        taps[j] = history_[at];
        ok = ok && present_[at];
    }
    const int branch = int(n & (kBranches - 1));
    y_[branch] = fir_output(taps, branch);
    ok_[branch] = ok;

    if (branch == 0) formed_ = 0;
    ++formed_;
    if (branch != kBranches - 1 || formed_ != kBranches) return false;

    frame_.frame = n >> 9;
    frame_.ok = true;
    for (int b = 0; b < kBranches; ++b) frame_.ok = frame_.ok && ok_[b];
    fft_real512(y_.data(), frame_.bins.data());
    return true;
}

bool Integrator::add(const FrameSpectrum& spectrum) {
    const uint64_t m = spectrum.frame;
    const bool first = m % uint64_t(frames_) == 0;
    if (first || !active_ || m != expect_) {
        acc_.fill(0);
        good_ = first;
    }
    active_ = true;
    expect_ = m + 1;
    good_ = good_ && spectrum.ok;
    for (int k = 0; k < kBins; ++k) acc_[k] = integrate(acc_[k], power(spectrum.bins[k]));
    if (m % uint64_t(frames_) != uint64_t(frames_ - 1)) return false;
    out_ = acc_;
    j_ = uint32_t(m / uint64_t(frames_));
    valid_ = good_;
    return true;
}

FrontEnd::FrontEnd(const Config& config)
    : config_(config), integrators_{Integrator(config), Integrator(config)}, normalizer_(int(config.norm_shift)) {}

void FrontEnd::chan_reset() {
    for (int pol = 0; pol < 2; ++pol) {
        channelizers_[pol].reset();
        integrators_[pol].reset();
    }
}

void FrontEnd::sys_reset() { normalizer_.reset(); }

void FrontEnd::push(const JoinedWord& word) {
    for (int i = 0; i < 3; ++i) sample(word.n + i, word.a[i], word.b[i], word.present_a, word.present_b);
}

void FrontEnd::sample(uint64_t n, int8_t a, int8_t b, bool present_a, bool present_b) {
    const bool done_a = channelizers_[0].push(n, present_a ? a : 0, present_a);
    const bool done_b = channelizers_[1].push(n, present_b ? b : 0, present_b);
    if (!done_a || !done_b) return;
    const bool out_a = integrators_[0].add(channelizers_[0].frame());
    const bool out_b = integrators_[1].add(channelizers_[1].frame());
    if (!out_a || !out_b) return;

    IntegratedSpectrum spectrum;
    spectrum.j = integrators_[0].j();
    spectrum.valid_a = integrators_[0].valid();
    spectrum.valid_b = integrators_[1].valid();
    spectrum.ia = integrators_[0].sums();
    spectrum.ib = integrators_[1].sums();
    if (accept && !accept(spectrum)) return;
    NormalizedSample normalized;
    if (normalizer_.process(spectrum, &normalized)) samples.push_back(normalized);
    if (keep_spectra) spectra.push_back(spectrum);
}

}  // namespace frb
