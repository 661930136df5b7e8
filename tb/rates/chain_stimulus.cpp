#include <chrono>
#include <cstdint>
#include <cstdio>
#include <memory>
#include <vector>

#include "frb/inject.h"
#include "svdpi.h"

using namespace frb;

namespace {

std::unique_ptr<Injector> injector;

// codes are made a frame-aligned chunk at a time, one chunk per polarization
constexpr uint64_t kChunk = uint64_t{1} << 16;

struct Chunk {
    uint64_t first = ~uint64_t{0};
    std::vector<int8_t> codes = std::vector<int8_t>(kChunk);
    std::vector<uint8_t> present = std::vector<uint8_t>(kChunk);
};

Chunk chunks[2];

const auto started = std::chrono::steady_clock::now();

}  // namespace

extern "C" {

// noise of sigma codes and, when snr > 0, one burst placed by its ideal S/N in dual mode as
// the model's burst runs place theirs; returns the burst amplitude in codes
double chain_setup(long long seed, double sigma, double dm, double arrival, double width_ms, double snr) {
    injector = std::make_unique<Injector>(uint64_t(seed), sigma);
    for (auto& chunk : chunks) chunk.first = ~uint64_t{0};
    if (snr <= 0) return 0;
    Burst burst;
    burst.dm = dm;
    burst.arrival = arrival;
    burst.width = width_ms * 1e-3;
    burst.seed = 1;
    const NoiseLevel noise = NoiseLevel::expected(kFull, sigma);
    burst.amplitude = amplitude_for_snr(burst, kFull, noise, Mode::dual, snr, 16);
    injector->add_burst(burst);
    return burst.amplitude;
}

// a new gain of one polarization from ADC sample at on
void chain_gain(int pol, long long at, double gain) {
    injector->add_gain_step(pol, uint64_t(at), gain);
    chunks[pol].first = ~uint64_t{0};
}

char chain_code(int pol, long long n) {
    Chunk& chunk = chunks[pol];
    const uint64_t index = uint64_t(n);
    if (chunk.first == ~uint64_t{0} || index < chunk.first || index - chunk.first >= kChunk) {
        chunk.first = index / kChunk * kChunk;
        injector->fill(pol, chunk.first, kChunk, chunk.codes.data(), chunk.present.data());
    }
    return char(chunk.codes[index - chunk.first]);
}

// ADC sample index from which the 24 codes of head follow, searched from first to last;
// -1 when they are not found and -2 when they are found more than once
long long chain_find(int pol, long long first, long long last, const svBitVecVal* head) {
    int8_t wanted[24];
    for (int i = 0; i < 24; ++i) wanted[i] = int8_t((head[i / 4] >> (8 * (i % 4))) & 0xff);
    if (first < 0) first = 0;
    const size_t span = size_t(last - first + 24);
    std::vector<int8_t> codes(span);
    std::vector<uint8_t> present(span);
    injector->fill(pol, uint64_t(first), span, codes.data(), present.data());
    long long found = -1;
    for (size_t at = 0; at + 24 <= span; ++at) {
        bool same = true;
        for (int i = 0; i < 24 && same; ++i) same = codes[at + i] == wanted[i];
        if (!same) continue;
        if (found >= 0) return -2;
        found = first + (long long)at;
    }
    return found;
}

double chain_wall_seconds() {
    return std::chrono::duration<double>(std::chrono::steady_clock::now() - started).count();
}

}
