#pragma once
#include <algorithm>
#include <array>
#include <cstdint>
#include <functional>
#include <vector>

#include "frb_config.h"
#include "frb_delay_table.h"

namespace frb {

constexpr int kWidthCodes = 7;
constexpr int kMaxWidth = 64;
constexpr uint8_t kMu0 = 64;
constexpr int kDevices = 2;
// valid-from never trails the written index by more than this
constexpr uint32_t kValidReach = 1u << 24;

// sample indices are 32 bits and wrap, so order is taken from the signed difference
inline int32_t index_diff(uint32_t a, uint32_t b) { return static_cast<int32_t>(a - b); }
inline bool index_before(uint32_t a, uint32_t b) { return index_diff(a, b) < 0; }

inline uint32_t channel_delay(int channel, int trial) {
    uint64_t scaled = static_cast<uint64_t>(trial) * kDelayStep[channel];
    return static_cast<uint32_t>((scaled + (1u << (kDelayFracBits - 1))) >> kDelayFracBits);
}

// sram words
inline int sram_device(int channel) { return channel & 1; }
uint32_t sram_address(const Config& config, int channel, uint32_t sample);
uint64_t sram_word(const uint8_t bytes[4]);
uint8_t sram_lane(uint64_t word, int lane, bool* parity_error);

struct DegradedRun {
    uint32_t first;
    uint32_t last;
};

// reset() clears only the status, because the external SRAM keeps its contents. A
// channel mask (one byte per channel, nonzero to write) leaves the other channels' bytes
// as they were, for a sample that a sys reset cut short.
class Ring {
public:
    explicit Ring(const Config& config);

    void fill_random(uint64_t seed);
    void reset();
    void write(uint32_t sample, const uint8_t* spectrum, bool degraded, bool warm,
               const uint8_t* channels = nullptr);
    void store(uint32_t sample, const uint8_t* spectrum, const uint8_t* channels);
    // the next write is taken as a jump of the written index, as after a count restore
    void mark_jump() { jump_marked_ = true; }
    // for tests of long runs: the written index moves on as if samples had been written
    // with no jump, and valid-from stays where it is
    void advance(uint32_t samples) { written_ += samples; }
    void inject_parity_error(int device, uint32_t address, int lane);

    uint8_t read(int channel, uint32_t sample, bool* parity_error) const;
    uint64_t word(int device, uint32_t address) const { return words_[device][address]; }
    void set_word(int device, uint32_t address, uint64_t value) { words_[device][address] = value; }
    uint32_t words_per_device() const { return static_cast<uint32_t>(words_[0].size()); }

    const Config& config() const { return config_; }
    bool any() const { return any_; }
    uint32_t written() const { return written_; }
    uint32_t valid_from() const { return valid_from_; }
    const std::vector<DegradedRun>& degraded_runs() const { return runs_; }
    bool degraded_overlap(uint32_t first, uint32_t last) const { return overlap(runs_, first, last); }
    static bool overlap(const std::vector<DegradedRun>& runs, uint32_t first, uint32_t last);

private:
    Config config_;
    std::vector<uint64_t> words_[kDevices];
    bool any_ = false;
    bool run_open_ = false;
    bool valid_set_ = false;
    bool jump_marked_ = false;
    uint32_t written_ = 0;
    uint32_t valid_from_ = 0;
    std::vector<DegradedRun> runs_;
};

// channel k holds samples from t0 - WARM - delay(k, NTRIAL - 1), rounded down to a word,
// to t0 + TBLOCK - 1
struct BlockData {
    uint32_t t0 = 0;
    int warm = 0;
    int span = 0;
    std::vector<uint32_t> first;
    std::vector<std::vector<uint8_t>> samples;
    uint64_t parity_errors = 0;
};

BlockData load_block(const Ring& ring, uint32_t t0);
void trial_sums(const BlockData& block, int trial, uint16_t* sums);

// boxcars and s/n
struct SearchSettings {
    int32_t threshold = 8 * 256;
    std::array<int32_t, kWidthCodes> k{};
    int gap = 8;
    int cutout_len = 0;
    static SearchSettings nominal(const Config& config);
};

struct RawCandidate {
    int32_t trial;
    uint32_t t;
    int width_code;
    int32_t snr;
};

int32_t box_snr(int64_t box, int width_code, int32_t k);
void trial_snr(const uint16_t* sums, const Config& config, const SearchSettings& settings,
               int32_t* snr);
// number of width codes, from 0 up, whose sweep t - w + 1 - reach starts at or after valid_from
int eligible_widths(uint32_t t, uint32_t reach, uint32_t valid_from);
void find_candidates(const uint16_t* sums, uint32_t t0, int trial, const Config& config,
                     const SearchSettings& settings, uint32_t valid_from,
                     std::vector<RawCandidate>* out);

// sifting
struct Cluster {
    bool used = false;
    int32_t d_lo = 0;
    int32_t d_hi = 0;
    uint32_t t_lo = 0;
    uint32_t t_hi = 0;
    RawCandidate best{};
    uint32_t count = 0;
    std::vector<RawCandidate> members;   // model only, filled when the sifter keeps them
};

class Sifter {
public:
    Sifter(int entries, int gap, int64_t budget, int64_t burst)
        : table_(entries), gap_(gap), budget_(budget), burst_(burst) {}
    // each block adds its budget to the bucket, and a raw candidate that finds the bucket
    // empty is counted as dropped and never added
    void start_block() { bucket_ = std::min(bucket_ + budget_, burst_); }
    bool admit();
    int64_t bucket() const { return bucket_; }
    void add(const RawCandidate& candidate);
    void release(int trial, bool block_end, uint32_t t0, int tblock, std::vector<Cluster>* out);
    void release_all(std::vector<Cluster>* out);
    void reset();
    void set_gap(int gap) { gap_ = gap; }
    void keep_members(bool keep) { keep_members_ = keep; }
    const std::vector<Cluster>& table() const { return table_; }
    uint64_t dropped() const { return dropped_; }

private:
    std::vector<Cluster> table_;
    int gap_;
    int64_t budget_;
    int64_t burst_;
    int64_t bucket_ = 0;
    bool keep_members_ = false;
    uint64_t dropped_ = 0;
};

// trial and width of a candidate from all its members, for the detection runs only; the
// datagram keeps the best member
enum class Estimator { best, centroid, range, fit };
constexpr Estimator kEstimators[] = {Estimator::best, Estimator::centroid, Estimator::range, Estimator::fit};

struct Estimate {
    double trial = 0;
    int width_code = 0;
    uint32_t t = 0;
};

const char* estimator_name(Estimator estimator);
Estimate estimate(const Cluster& cluster, Estimator estimator, double fraction = 0.1);

// candidate flags
constexpr uint8_t kFlagDegraded = 1;
constexpr uint8_t kFlagTimeInvalid = 2;
constexpr uint8_t kFlagCutoutLost = 4;
constexpr uint8_t kFlagCutoutInvalid = 8;
constexpr uint8_t kFlagParity = 16;

struct Candidate {
    uint32_t number = 0;
    uint32_t block_t0 = 0;
    Cluster cluster;
    uint8_t flags = 0;
};

// cutouts
uint32_t cutout_start(const Candidate& candidate, int channel, int length);
uint32_t cutout_end(const Candidate& candidate, int length);

struct CutoutChunk {
    uint32_t candidate = 0;
    int first_channel = 0;
    int channels = 0;
    int length = 0;
    uint8_t flags = 0;
    uint32_t start = 0;
    std::vector<uint8_t> data;
};

// valid_from, when given, is the valid-from index that the reader saw at each word (channel,
// word of the channel), for a device whose reader lags the writer
using ReaderView = std::function<uint32_t(int channel, int word)>;
std::vector<CutoutChunk> read_cutout(const Ring& ring, const Candidate& candidate, int length,
                                     const ReaderView& valid_from = ReaderView());

// datagram payloads, the bytes after the 16-byte header
struct TimeOrigin {
    bool armed = false;
    uint64_t origin = 0;
};

std::vector<uint8_t> candidate_payload(const Candidate& candidate, const Config& config,
                                       const TimeOrigin& time);
std::vector<uint8_t> cutout_payload(const CutoutChunk& chunk);

// push() runs every block and cutout that the new ring status allows, as an engine of
// unlimited speed would
class Backend {
public:
    Backend(const Config& config, const SearchSettings& settings, int threads);

    void push(uint32_t sample, const uint8_t* spectrum, bool degraded, bool warm,
              const uint8_t* channels = nullptr);
    void sys_reset();
    void set_settings(const SearchSettings& settings);
    const SearchSettings& settings() const { return settings_; }
    // for tests of long runs: the written index and the next block start move on together
    void advance(uint32_t samples);

    Ring& ring() { return ring_; }
    const Sifter& sifter() const { return sifter_; }
    Sifter& sifter() { return sifter_; }
    uint64_t parity_errors() const { return parity_errors_; }
    uint32_t blocks_done() const { return blocks_done_; }

    std::vector<int> kept_trials;
    std::function<void(uint32_t sample)> on_written;
    // called before a block is searched, so that its settings can be replaced
    std::function<void(uint32_t t0)> on_block_start;
    std::function<void(uint32_t t0, int trial, const uint16_t* sums)> on_sums;
    std::function<void(uint32_t t0, const RawCandidate&)> on_raw;
    std::function<void(const Candidate&)> on_candidate;
    std::function<void(uint32_t t0)> on_block_done;
    std::function<void(const Candidate&, const std::vector<CutoutChunk>&)> on_cutout;
    std::function<uint32_t(uint32_t number, int channel, int word)> reader_valid_from;

private:
    void run_block(uint32_t t0);
    void send(const std::vector<Cluster>& released, uint32_t t0, const std::vector<DegradedRun>& runs);
    void serve_cutouts();

    Config config_;
    SearchSettings settings_;
    int threads_;
    Ring ring_;
    Sifter sifter_;
    bool started_ = false;
    uint32_t next_t0_ = 0;
    std::vector<DegradedRun> block_runs_;
    uint32_t blocks_done_ = 0;
    uint32_t released_ = 0;
    uint64_t parity_errors_ = 0;
    std::vector<Candidate> cutout_queue_;
};

}  // namespace frb
