#include <algorithm>
#include <random>
#include <vector>

#include "frb/back.h"
#include "test_back_check.h"

using namespace frb;

struct History {
    explicit History(const Config& config) : nchan(static_cast<int>(config.nchan)) {}
    int nchan;
    std::vector<std::vector<uint8_t>> spectra;
    uint32_t first = 0;
    uint8_t at(int channel, uint32_t sample) const { return spectra[sample - first][channel]; }
};

// delays by repeated addition, as the engine steps them
static std::vector<std::vector<uint32_t>> stepped_delays(int trials) {
    std::vector<std::vector<uint32_t>> delays(trials, std::vector<uint32_t>(256));
    for (int channel = 0; channel < 256; ++channel) {
        uint64_t accumulator = 1u << 19;
        for (int trial = 0; trial < trials; ++trial) {
            delays[trial][channel] = static_cast<uint32_t>(accumulator >> 20);
            accumulator += kDelayStep[channel];
        }
    }
    return delays;
}

static void fill(Ring* ring, History* history, uint32_t first, uint32_t count, uint64_t seed) {
    std::mt19937_64 random(seed);
    history->first = first;
    history->spectra.assign(count, std::vector<uint8_t>(history->nchan));
    for (uint32_t i = 0; i < count; ++i) {
        for (auto& byte : history->spectra[i]) byte = static_cast<uint8_t>(random());
        ring->write(first + i, history->spectra[i].data(), false, true);
    }
}

static void compare_block(const Ring& ring, const History& history, uint32_t t0,
                          const std::vector<int>& trials, const char* label) {
    const Config& config = ring.config();
    BlockData block = load_block(ring, t0);
    auto delays = stepped_delays(trials.back() + 1);
    std::vector<uint16_t> sums(block.span);
    int mismatches = 0;
    for (int trial : trials) {
        trial_sums(block, trial, sums.data());
        for (int i = 0; i < block.span; ++i) {
            uint32_t t = t0 - static_cast<uint32_t>(config.warm) + static_cast<uint32_t>(i);
            uint32_t expected = 0;
            for (int channel = 0; channel < config.nchan; ++channel)
                expected += history.at(channel, t - delays[trial][channel]);
            mismatches += sums[i] != expected;
        }
    }
    CHECK(mismatches == 0, "%s: %d sums differ from the direct sum", label, mismatches);
}

static void engine_reduced() {
    const Config& config = kReduced;
    Ring ring(config);
    History history(config);
    fill(&ring, &history, 500, 600, 1);
    std::vector<int> trials;
    for (int trial = 0; trial < config.ntrial; ++trial) trials.push_back(trial);
    compare_block(ring, history, 1000, trials, "reduced block");
    compare_block(ring, history, 1036, trials, "reduced block at an odd word");
}

static void engine_full() {
    const Config& config = kFull;
    Ring ring(config);
    History history(config);
    uint32_t t0 = 40000;
    uint32_t first = t0 - 64 - 18300;
    fill(&ring, &history, first, t0 + 576 - first, 2);
    compare_block(ring, history, t0, {0, 1, 2, 3, 1000, 9117, 18232, 18233}, "full block");
}

static void delay_table() {
    auto delays = stepped_delays(static_cast<int>(kFull.ntrial));
    int mismatches = 0;
    for (int trial = 0; trial < kFull.ntrial; ++trial)
        for (int channel = 0; channel < 256; ++channel)
            mismatches += channel_delay(channel, trial) != delays[trial][channel];
    CHECK(mismatches == 0, "%d delays differ from stepping", mismatches);

    bool slides_by_one = true;
    for (int trial = 1; trial < kFull.ntrial; ++trial)
        for (int channel = 0; channel < 256; ++channel)
            slides_by_one &= delays[trial][channel] - delays[trial - 1][channel] <= 1;
    CHECK(slides_by_one, "a window moves by more than one sample between trials");
    CHECK(delays[kFull.ntrial - 1][255] == 18182, "delay of channel 255 at the last trial is %u",
          delays[kFull.ntrial - 1][255]);
}

static void word_layout() {
    const Config& config = kFull;
    CHECK(sram_address(config, 0, 0) == 0, "address of channel 0 sample 0");
    CHECK(sram_address(config, 1, 7) == 1, "channel 1 sample 7 is in word 1");
    CHECK(sram_address(config, 255, 32767) == ((127u << 13) | 8191), "last word of the ring");
    CHECK(sram_address(config, 6, 32768 + 9) == ((3u << 13) | 2), "ring wraps at 32,768 samples");
    CHECK(sram_address(kReduced, 3, 1023) == ((1u << 8) | 255), "reduced ring wraps at 1,024");

    const uint8_t bytes[4] = {0x01, 0x03, 0x80, 0xff};
    uint64_t word = sram_word(bytes);
    CHECK(word == (0x101ull | (0x003ull << 9) | (0x180ull << 18) | (0x0ffull << 27)),
          "word %09llx has wrong lanes or parity", static_cast<unsigned long long>(word));

    Ring ring(config);
    std::vector<uint8_t> spectrum(256);
    for (int channel = 0; channel < 256; ++channel) spectrum[channel] = static_cast<uint8_t>(channel);
    ring.write(6, spectrum.data(), false, true);
    bool bad = true;
    uint64_t stored = ring.word(1, sram_address(config, 5, 6));
    CHECK(sram_lane(stored, 2, &bad) == 5 && !bad, "channel 5 sample 6 in lane 2 of the bottom device");
    CHECK(ring.word(0, sram_address(config, 4, 6)) == (uint64_t{0x104} << 18), "top device, lane 2 only");
}

static void parity_substitution() {
    const Config& config = kReduced;
    Ring ring(config);
    History history(config);
    fill(&ring, &history, 0, 260, 3);

    // lane 1 of channel 9, samples 120 to 123, and lane 3 of channel 200, samples 136 to 139
    ring.inject_parity_error(1, sram_address(config, 9, 120), 1);
    ring.inject_parity_error(0, sram_address(config, 200, 136), 3);
    history.spectra[121 - history.first][9] = kMu0;
    history.spectra[139 - history.first][200] = kMu0;

    bool bad = false;
    CHECK(ring.read(9, 121, &bad) == kMu0 && bad, "bad parity byte is not read as 64");
    CHECK(ring.read(9, 120, &bad) == history.at(9, 120) && !bad, "neighbour lane disturbed");

    BlockData block = load_block(ring, 140);
    CHECK(block.parity_errors == 2, "block counted %llu parity errors",
          static_cast<unsigned long long>(block.parity_errors));
    std::vector<int> trials;
    for (int trial = 0; trial < config.ntrial; ++trial) trials.push_back(trial);
    compare_block(ring, history, 140, trials, "block with parity errors");

    uint8_t rewrite[256] = {};
    ring.write(120, rewrite, false, true);
    CHECK(ring.read(9, 121, &bad) == kMu0 && bad, "a write to another lane must keep the bad parity bit");
    ring.write(121, rewrite, false, true);
    CHECK(ring.read(9, 121, &bad) == 0 && !bad, "a write to the lane clears the bad parity bit");
}

static void valid_from_rules() {
    Ring ring(kReduced);
    uint8_t spectrum[256] = {};
    ring.write(100, spectrum, false, false);
    CHECK(ring.valid_from() == 101, "valid-from follows the writer until warm");
    ring.write(101, spectrum, false, true);
    ring.write(102, spectrum, false, true);
    CHECK(ring.valid_from() == 101, "valid-from is the first warm sample, got %u", ring.valid_from());
    ring.write(110, spectrum, false, true);
    CHECK(ring.valid_from() == 110, "valid-from moves to a jump, got %u", ring.valid_from());
    ring.write(111, spectrum, false, false);
    ring.write(112, spectrum, false, true);
    CHECK(ring.valid_from() == 112, "a sample that is not warm moves valid-from past it, got %u", ring.valid_from());
    ring.mark_jump();
    ring.write(113, spectrum, false, true);
    ring.write(114, spectrum, false, true);
    CHECK(ring.valid_from() == 113, "a marked jump moves valid-from, got %u", ring.valid_from());
    ring.reset();
    ring.write(111, spectrum, false, true);
    CHECK(ring.valid_from() == 111 && ring.written() == 111, "valid-from after a reset");

    // a sample cut short keeps the old bytes of the channels it did not reach
    uint8_t ones[256], reached[256] = {};
    std::fill(ones, ones + 256, 1);
    reached[3] = 1;
    ring.store(140, ones, reached);
    bool bad = false;
    CHECK(ring.read(3, 140, &bad) == 1 && ring.read(4, 140, &bad) == 0 && ring.written() == 111,
          "partial store");

    for (uint32_t sample : {200u, 201u, 205u, 210u, 211u, 220u, 230u}) ring.write(sample, spectrum, true, true);
    const auto& runs = ring.degraded_runs();
    CHECK(runs.size() == 4, "%zu degraded runs kept", runs.size());
    CHECK(runs[0].first == 200 && runs[0].last == 205, "two oldest runs merge, got %u..%u",
          runs[0].first, runs[0].last);
    CHECK(ring.degraded_overlap(203, 203) && !ring.degraded_overlap(206, 209) &&
              ring.degraded_overlap(209, 212),
          "degraded overlap");
}

int main() {
    word_layout();
    delay_table();
    valid_from_rules();
    engine_reduced();
    parity_substitution();
    engine_full();
    return finish("test_back_engine");
}
