#include <random>

#include "frb/back.h"

namespace frb {

uint32_t sram_address(const Config& config, int channel, uint32_t sample) {
    uint32_t word_bits = static_cast<uint32_t>(config.ring_log2 - 2);
    uint32_t word = (sample >> 2) & ((1u << word_bits) - 1);
    return (static_cast<uint32_t>(channel >> 1) << word_bits) | word;
}

static uint64_t parity_of(uint8_t byte) {
    return static_cast<uint64_t>(__builtin_parity(byte));
}

uint64_t sram_word(const uint8_t bytes[4]) {
    uint64_t word = 0;
    for (int lane = 0; lane < 4; ++lane)
        word |= (bytes[lane] | (parity_of(bytes[lane]) << 8)) << (9 * lane);
    return word;
}

uint8_t sram_lane(uint64_t word, int lane, bool* parity_error) {
    uint64_t bits = (word >> (9 * lane)) & 0x1ff;
    uint8_t byte = static_cast<uint8_t>(bits & 0xff);
    bool bad = ((bits >> 8) & 1) != parity_of(byte);
    if (parity_error) *parity_error = bad;
    return bad ? kMu0 : byte;
}

Ring::Ring(const Config& config) : config_(config) {
    size_t words = static_cast<size_t>(config.nchan / 2) << (config.ring_log2 - 2);
    for (auto& device : words_) device.assign(words, 0);
}

void Ring::fill_random(uint64_t seed) {
    std::mt19937_64 random(seed);
    for (auto& device : words_)
        for (auto& word : device) word = random() & ((uint64_t{1} << 36) - 1);
}

void Ring::reset() {
    any_ = false;
    run_open_ = false;
    valid_set_ = false;
    jump_marked_ = false;
    written_ = 0;
    valid_from_ = 0;
    runs_.clear();
}

void Ring::store(uint32_t sample, const uint8_t* spectrum, const uint8_t* channels) {
    int lane = sample & 3;
    for (int channel = 0; channel < config_.nchan; ++channel) {
        if (channels && !channels[channel]) continue;
        uint64_t& word = words_[sram_device(channel)][sram_address(config_, channel, sample)];
        uint64_t field = spectrum[channel] | (parity_of(spectrum[channel]) << 8);
        word = (word & ~(uint64_t{0x1ff} << (9 * lane))) | (field << (9 * lane));
    }
}

void Ring::write(uint32_t sample, const uint8_t* spectrum, bool degraded, bool warm,
                 const uint8_t* channels) {
    store(sample, spectrum, channels);

    // a sample that is not warm moves valid-from past itself, the first warm sample after
    // a reset or a jump becomes valid-from, and valid-from follows kValidReach behind
    bool jump = !any_ || sample != written_ + 1 || jump_marked_;
    jump_marked_ = false;
    if (!warm) {
        valid_from_ = sample + 1;
        valid_set_ = false;
    } else if (!valid_set_ || jump) {
        valid_from_ = sample;
        valid_set_ = true;
    } else if (sample - valid_from_ >= kValidReach) {
        valid_from_ = sample - kValidReach;
    }

    if (degraded && run_open_ && !jump) {
        runs_.back().last = sample;
    } else if (degraded) {
        if (runs_.size() == 4) {
            runs_[0].last = runs_[1].last;
            runs_.erase(runs_.begin() + 1);
        }
        runs_.push_back({sample, sample});
    }
    run_open_ = degraded;

    written_ = sample;
    any_ = true;
}

void Ring::inject_parity_error(int device, uint32_t address, int lane) {
    words_[device][address] ^= uint64_t{1} << (9 * lane + 8);
}

uint8_t Ring::read(int channel, uint32_t sample, bool* parity_error) const {
    uint64_t word = words_[sram_device(channel)][sram_address(config_, channel, sample)];
    return sram_lane(word, sample & 3, parity_error);
}

bool Ring::overlap(const std::vector<DegradedRun>& runs, uint32_t first, uint32_t last) {
    for (const auto& run : runs)
        if (!index_before(run.last, first) && !index_before(last, run.first)) return true;
    return false;
}

}  // namespace frb
