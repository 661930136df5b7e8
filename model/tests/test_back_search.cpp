#include <cmath>
#include <random>
#include <string>
#include <vector>

#include "frb/back.h"
#include "test_back_check.h"

using namespace frb;

static int32_t direct_snr(const std::vector<uint16_t>& sums, int index, int code, int32_t k) {
    int64_t box = 0;
    for (int i = index - (1 << code) + 1; i <= index; ++i) box += i >= 0 ? sums[i] : 0;
    int64_t excess = (box - 16384 * (int64_t{1} << code)) >> 3;
    excess = std::max<int64_t>(std::min<int64_t>(excess, 131071), -131072);
    int64_t snr = (excess * k) >> 13;
    return static_cast<int32_t>(std::max<int64_t>(std::min<int64_t>(snr, 32767), -32768));
}

static void boxcars() {
    const Config& config = kFull;
    int span = static_cast<int>(config.warm + config.tblock);
    std::mt19937 random(5);
    std::vector<uint16_t> sums(span);
    std::vector<int32_t> snr(kWidthCodes * config.tblock);

    for (int round = 0; round < 40; ++round) {
        SearchSettings settings = SearchSettings::nominal(config);
        int level = 16384 + static_cast<int>(random() % 2000) - 1000;
        int spread = round < 20 ? 300 : 40000;
        for (auto& sum : sums)
            sum = static_cast<uint16_t>(std::clamp<int>(level + static_cast<int>(random() % (2 * spread)) - spread, 0, 65280));
        if (round % 3 == 1)
            for (auto& k : settings.k) k = static_cast<int32_t>(random() % 262144) - 131072;
        settings.threshold = static_cast<int32_t>(random() % 4096);

        trial_snr(sums.data(), config, settings, snr.data());
        int mismatches = 0;
        std::vector<RawCandidate> expected;
        for (int i = 0; i < config.tblock; ++i) {
            uint32_t t = 5000 + static_cast<uint32_t>(i);
            int best_code = -1;
            int32_t best = INT32_MIN;
            for (int code = 0; code < kWidthCodes; ++code) {
                int32_t value = direct_snr(sums, static_cast<int>(config.warm) + i, code, settings.k[code]);
                mismatches += snr[code * config.tblock + i] != value;
                uint32_t sweep_start = t - (1u << code) + 1 - channel_delay(255, 700);
                if (value > best && !index_before(sweep_start, 5000 - 700 - 30)) best = value, best_code = code;
            }
            if (best_code >= 0 && best >= settings.threshold) expected.push_back({700, t, best_code, best});
        }
        CHECK(mismatches == 0, "round %d: %d s/n values differ from direct boxcars", round, mismatches);

        std::vector<RawCandidate> found;
        find_candidates(sums.data(), 5000, 700, config, settings, 5000 - 700 - 30, &found);
        bool same = found.size() == expected.size();
        for (size_t i = 0; same && i < found.size(); ++i)
            same = found[i].t == expected[i].t && found[i].width_code == expected[i].width_code &&
                   found[i].snr == expected[i].snr;
        CHECK(same, "round %d: %zu raw candidates, %zu expected", round, found.size(), expected.size());
    }

    CHECK(box_snr(16384, 0, 65536) == 0, "mean level gives zero s/n");
    CHECK(box_snr(16384 + 256 * 8, 0, 65536) == 8 * 256, "one sigma at width 1 is 256");
    CHECK(box_snr(16384 * 64 + 2048 * 8, 6, 8192) == 8 * 256, "one sigma at width 64 is 256");
    CHECK(box_snr(64 * 65280, 6, 131071) == 32767, "s/n saturates");
}

static RawCandidate raw(int trial, uint32_t t, int code, int32_t snr) { return {trial, t, code, snr}; }

static void sifting() {
    const int gap = 8;
    std::vector<Cluster> out;

    // join and best member
    Sifter join(16, gap, kReduced.raw_budget, kReduced.raw_burst);
    join.add(raw(10, 1000, 2, 3000));
    join.add(raw(11, 1002, 1, 3500));
    join.add(raw(12, 1001, 0, 3500));
    join.add(raw(19, 1003, 0, 2500));
    join.add(raw(28, 1003, 0, 2500));
    join.add(raw(12, 1020, 0, 2600));
    join.add(raw(27, 1004, 0, 2000));
    join.add(raw(12, 1014, 0, 2000));
    const auto& table = join.table();
    CHECK(table[0].used && table[0].count == 5, "join: first cluster holds %u members", table[0].count);
    CHECK(table[0].d_lo == 10 && table[0].d_hi == 27 && table[0].t_lo == 997 && table[0].t_hi == 1004,
          "join: ranges d %d..%d t %u..%u", table[0].d_lo, table[0].d_hi, table[0].t_lo, table[0].t_hi);
    CHECK(table[0].best.trial == 11, "join: tie keeps the member formed first");
    CHECK(table[1].used && table[1].best.trial == 28, "trial gap of 9 starts a new cluster");
    CHECK(table[2].used && table[2].best.t == 1020 && table[2].count == 1, "time gap starts a new cluster");
    CHECK(table[3].used && table[3].best.t == 1014, "a gap of one sample past t_hi + 1 starts a new cluster");

    // time edges of the release rule
    out.clear();
    Sifter edge(16, gap, kReduced.raw_budget, kReduced.raw_burst);
    edge.add(raw(3, 503, 0, 3000));
    edge.add(raw(30, 504, 0, 3000));
    edge.release(18233, true, 0, 576, &out);
    CHECK(out.size() == 1 && out[0].t_hi == 503, "t_hi + G + 64 = t0 + T - 1 is released, t0 + T is held");
    out.clear();

    // release at trial end
    Sifter trial_end(16, gap, kReduced.raw_budget, kReduced.raw_burst);
    trial_end.add(raw(5, 300, 0, 3000));
    trial_end.release(12, false, 0, 576, &out);
    CHECK(out.empty(), "released before trial 13");
    trial_end.release(13, false, 0, 576, &out);
    CHECK(out.size() == 1 && out[0].best.trial == 5, "not released at the end of trial 13");

    // release at block end, and a cluster held for the next block
    out.clear();
    Sifter block_end(16, gap, kReduced.raw_budget, kReduced.raw_burst);
    block_end.add(raw(18233, 500, 0, 3000));
    block_end.add(raw(18233, 501, 0, 3000));
    block_end.add(raw(100, 575, 6, 3000));
    block_end.release(18233, true, 0, 576, &out);
    CHECK(out.size() == 1 && out[0].best.t == 500, "block end releases only t_hi + G + 64 < t0 + T");
    CHECK(block_end.table()[1].used, "late cluster is held");

    // cross-block join
    out.clear();
    block_end.add(raw(0, 640, 0, 3500));
    block_end.add(raw(95, 580, 3, 4000));
    CHECK(block_end.table()[1].count == 2 && block_end.table()[1].d_lo == 95, "next block joins the held cluster");
    CHECK(block_end.table()[0].used && block_end.table()[0].best.trial == 0, "free entry 0 is reused");
    block_end.release(18233, true, 576, 576, &out);
    CHECK(out.size() == 2 && out[0].best.trial == 0 && out[1].best.trial == 95 && out[1].count == 2,
          "held cluster released at the next block end in index order");

    // an entry still reachable at the end of the block after the one that holds its best
    // member is released there, and one whose best member lies in that block is held
    out.clear();
    Sifter aged(16, gap, kReduced.raw_budget, kReduced.raw_burst);
    aged.add(raw(0, 570, 0, 3000));
    aged.release(18233, true, 0, 576, &out);
    CHECK(out.empty() && aged.table()[0].used, "entry reaching the next block is held");
    for (uint32_t t = 634; t <= 1138; t += 63) aged.add(raw(0, t, 6, 3000));
    aged.add(raw(300, 1138, 0, 3000));
    aged.add(raw(600, 1100, 0, 2000));
    aged.add(raw(600, 1101, 0, 3000));
    CHECK(aged.table()[0].count == 10 && aged.table()[0].t_hi == 1138 && aged.table()[0].best.t == 570,
          "entry keeps joining with its best member in the block before");
    CHECK(aged.table()[2].best.t == 1101 && aged.table()[2].count == 2, "a stronger later member becomes the best");
    aged.release(100, false, 576, 576, &out);
    CHECK(out.empty(), "entry released before the block end");
    aged.release(18233, true, 576, 576, &out);
    CHECK(out.size() == 1 && out[0].best.t == 570 && out[0].count == 10,
          "entry released at the next block end whatever its time range");
    CHECK(aged.table()[1].used && aged.table()[2].used, "entries with their best member in the block held");

    // table full
    Sifter full(16, gap, kReduced.raw_budget, kReduced.raw_burst);
    for (int i = 0; i < 16; ++i) full.add(raw(20 * i, 100, 0, 3000 + (i == 6 ? -500 : 10 * i)));
    full.add(raw(400, 100, 0, 2400));
    CHECK(full.dropped() == 1 && full.table()[6].best.snr == 2500, "weaker candidate replaces nothing");
    full.add(raw(420, 100, 0, 2600));
    CHECK(full.dropped() == 2 && full.table()[6].best.trial == 420, "weakest entry is replaced");
    Sifter equal(16, gap, kReduced.raw_budget, kReduced.raw_burst);
    for (int i = 0; i < 16; ++i) equal.add(raw(20 * i, 100, 0, 3000));
    equal.add(raw(440, 100, 0, 3001));
    CHECK(equal.dropped() == 1 && equal.table()[0].best.trial == 440, "lowest-numbered among equals");
}

// pure mean data on a ring of random words, written from sample 2,001 on
static void valid_from_suppression() {
    const Config& config = kReduced;
    SearchSettings settings = SearchSettings::nominal(config);
    settings.cutout_len = 0;
    std::vector<RawCandidate> raw_candidates;
    std::vector<uint32_t> blocks;

    Backend backend(config, settings, 2);
    backend.ring().fill_random(9);
    backend.on_raw = [&](uint32_t t0, const RawCandidate& candidate) {
        raw_candidates.push_back(candidate);
        if (blocks.empty() || blocks.back() != t0) blocks.push_back(t0);
    };
    std::vector<uint8_t> spectrum(256, kMu0);
    for (uint32_t sample = 2001; sample < 2400; ++sample) backend.push(sample, spectrum.data(), false, true);
    CHECK(raw_candidates.empty(), "%zu candidates from unwritten SRAM", raw_candidates.size());
    CHECK(backend.blocks_done() == 6, "%u blocks run", backend.blocks_done());

    // the same windows without the valid-from rule would trigger
    Ring ring(config);
    ring.fill_random(9);
    for (uint32_t sample = 2001; sample < 2400; ++sample) ring.write(sample, spectrum.data(), false, true);
    BlockData block = load_block(ring, 2004);
    std::vector<uint16_t> sums(block.span);
    std::vector<RawCandidate> unsuppressed;
    for (int trial = 0; trial < config.ntrial; ++trial) {
        trial_sums(block, trial, sums.data());
        find_candidates(sums.data(), 2004, trial, config, settings, 0, &unsuppressed);
    }
    CHECK(unsuppressed.size() > 100, "random SRAM gives only %zu candidates unsuppressed", unsuppressed.size());
}

// after a restart the samples before valid-from clip to 255 in every channel. A burst 20
// samples after valid-from must still be found at its own width, because boxes that reach
// back before valid-from take no part in the width choice.
static void burst_after_restart() {
    const Config& config = kReduced;
    SearchSettings settings = SearchSettings::nominal(config);
    settings.cutout_len = 0;
    std::vector<Candidate> released;
    Backend backend(config, settings, 2);
    backend.ring().fill_random(4);
    backend.on_candidate = [&](const Candidate& candidate) { released.push_back(candidate); };

    const uint32_t valid_from = 1208, arrival = valid_from + 20;
    std::vector<uint8_t> spectrum(256);
    for (uint32_t sample = 1200; sample < 1400; ++sample) {
        bool warm = sample >= valid_from;
        for (int channel = 0; channel < 256; ++channel)
            spectrum[channel] = !warm ? 255 : sample == arrival ? kMu0 + 48 : kMu0;
        backend.push(sample, spectrum.data(), false, warm);
    }
    CHECK(backend.ring().valid_from() == valid_from, "valid-from %u", backend.ring().valid_from());
    bool found = false;
    for (const auto& candidate : released) {
        const RawCandidate& best = candidate.cluster.best;
        found = found || (best.trial == 0 && best.t == arrival && best.width_code == 0);
        CHECK(!index_before(best.t - (1u << best.width_code) + 1 - channel_delay(255, best.trial), valid_from),
              "candidate t %u width code %d reaches before valid-from", best.t, best.width_code);
    }
    CHECK(found, "burst 20 samples after valid-from not found, %zu candidates", released.size());

    // widths allowed at the edges
    CHECK(eligible_widths(arrival, 0, valid_from) == 5 && eligible_widths(arrival, 30, valid_from) == 0 &&
          eligible_widths(valid_from, 0, valid_from) == 1 && eligible_widths(valid_from + 63, 0, valid_from) == 7,
          "eligible widths");
}

// an entry left from a block that the next one does not follow in step is released before
// that block is searched, and otherwise at the end of the block after its own
static void carried_across_jump() {
    const Config& config = kReduced;
    SearchSettings settings = SearchSettings::nominal(config);
    settings.cutout_len = 0;
    const uint32_t arrival = 1230;

    for (bool jump : {false, true}) {
        std::vector<std::string> order;
        Backend backend(config, settings, 2);
        backend.ring().fill_random(5);
        backend.on_block_start = [&](uint32_t t0) { order.push_back("block " + std::to_string(t0)); };
        backend.on_candidate = [&](const Candidate& candidate) {
            order.push_back("candidate " + std::to_string(candidate.block_t0) + " " +
                            std::to_string(candidate.cluster.best.t));
        };
        std::vector<uint8_t> spectrum(256);
        for (uint32_t sample = 1200; sample < 1420; ++sample) {
            if (jump && sample >= 1264 && sample < 1290) continue;
            for (int channel = 0; channel < 256; ++channel)
                spectrum[channel] = sample == arrival ? kMu0 + 48 : kMu0;
            backend.push(sample, spectrum.data(), false, true);
        }
        std::vector<std::string> want = {"block 1200", "block 1264", "candidate 1264 1230", "block 1328"};
        if (jump) want = {"block 1200", "candidate 1200 1230", "block 1292", "block 1356"};
        std::string seen;
        for (const auto& line : order) seen += line + ", ";
        CHECK(order == want, "%s: %s", jump ? "jump after the block" : "in step", seen.c_str());
    }

    // the release of every entry empties the table in index order
    Sifter left(16, 8, kReduced.raw_budget, kReduced.raw_burst);
    left.add(raw(3, 500, 0, 3000));
    left.add(raw(30, 700, 0, 2000));
    std::vector<Cluster> out;
    left.release_all(&out);
    CHECK(out.size() == 2 && out[0].best.trial == 3 && out[1].best.trial == 30 && !left.table()[0].used &&
          !left.table()[1].used, "release of every entry: %zu released", out.size());
}

// raw candidates sifted in each block, counted from on_raw, with the drop count after it
struct BlockCount {
    uint32_t t0;
    std::vector<RawCandidate> raw;
    uint64_t dropped;
};

// a threshold below the noise makes a raw candidate at nearly every trial and time. The
// first flooded block spends the whole bucket, and every later one exactly RAW_BUDGET in
// trial and time order, with the rest counted.
static void raw_budget() {
    Sifter small(16, 8, 3, 6);
    CHECK(!small.admit() && small.dropped() == 1, "the bucket starts empty");
    small.start_block();
    int admitted = 0;
    for (int i = 0; i < 5; ++i) admitted += small.admit();
    CHECK(admitted == 3 && small.dropped() == 3, "budget 3 admitted %d and dropped %llu", admitted,
          static_cast<unsigned long long>(small.dropped()));
    for (int i = 0; i < 3; ++i) small.start_block();
    CHECK(small.bucket() == 6, "the bucket holds %lld, not its burst of 6", static_cast<long long>(small.bucket()));
    admitted = 0;
    for (int i = 0; i < 8; ++i) admitted += small.admit();
    CHECK(admitted == 6 && small.dropped() == 5, "a full bucket admitted %d", admitted);
    small.start_block();
    small.reset();
    CHECK(small.bucket() == 0 && !small.admit(), "reset leaves %lld in the bucket",
          static_cast<long long>(small.bucket()));

    const Config& config = kReduced;
    SearchSettings settings = SearchSettings::nominal(config);
    settings.cutout_len = 0;
    Backend backend(config, settings, 2);
    backend.ring().fill_random(5);
    std::vector<BlockCount> blocks;
    backend.on_raw = [&](uint32_t t0, const RawCandidate& candidate) {
        if (blocks.empty() || blocks.back().t0 != t0) blocks.push_back({t0, {}, 0});
        blocks.back().raw.push_back(candidate);
    };
    backend.on_block_done = [&](uint32_t t0) {
        if (blocks.empty() || blocks.back().t0 != t0) blocks.push_back({t0, {}, 0});
        blocks.back().dropped = backend.sifter().dropped();
    };

    // quiet mean data fills the bucket, then the flood
    const uint32_t first = 2001, flood = first + 300;
    std::vector<uint8_t> spectrum(256, kMu0);
    std::mt19937 noise(3);
    for (uint32_t sample = first; sample < first + 700; ++sample) {
        if (sample == flood) {
            settings.threshold = -32768;
            backend.set_settings(settings);
        }
        if (sample >= flood)
            for (auto& value : spectrum) value = static_cast<uint8_t>(kMu0 - 8 + noise() % 17);
        backend.push(sample, spectrum.data(), false, true);
    }
    CHECK(blocks.size() == backend.blocks_done() && blocks.size() >= 8, "%zu blocks reported", blocks.size());

    size_t quiet = 0;
    while (quiet < blocks.size() && blocks[quiet].raw.empty()) ++quiet;
    CHECK(quiet >= 2 && quiet + 4 <= blocks.size(), "%zu quiet blocks of %zu", quiet, blocks.size());
    uint64_t before = quiet ? blocks[quiet - 1].dropped : 0;
    for (size_t i = quiet; i < blocks.size(); ++i) {
        const BlockCount& block = blocks[i];
        const int64_t expected = i == quiet ? config.raw_burst : config.raw_budget;
        CHECK(static_cast<int64_t>(block.raw.size()) == expected, "block %u sifted %zu raw candidates, not %lld",
              block.t0, block.raw.size(), static_cast<long long>(expected));
        bool ordered = true;
        for (size_t j = 1; j < block.raw.size(); ++j)
            ordered = ordered && (block.raw[j - 1].trial < block.raw[j].trial ||
                                  (block.raw[j - 1].trial == block.raw[j].trial &&
                                   index_before(block.raw[j - 1].t, block.raw[j].t)));
        CHECK(ordered && !block.raw.empty() && block.raw.front().trial == 0, "block %u out of order", block.t0);
        CHECK(block.dropped > before + config.ntrial, "block %u dropped only %llu", block.t0,
              static_cast<unsigned long long>(block.dropped - before));
        before = block.dropped;
    }
}

// a dispersed top-hat in mean data, found at its own trial, time and width
static void burst_search() {
    const Config& config = kReduced;
    SearchSettings settings = SearchSettings::nominal(config);
    settings.cutout_len = 0;
    std::vector<Candidate> released;
    Backend backend(config, settings, 3);
    backend.sifter().keep_members(true);
    backend.on_candidate = [&](const Candidate& candidate) { released.push_back(candidate); };

    const int trial = 23, width = 8;
    const uint32_t arrival = 3100;
    std::vector<uint8_t> spectrum(256);
    for (uint32_t sample = 2900; sample < 3400; ++sample) {
        for (int channel = 0; channel < 256; ++channel) {
            uint32_t at = sample + channel_delay(channel, trial);
            spectrum[channel] = kMu0 + (index_diff(at, arrival) >= 0 && index_diff(at, arrival) < width ? 4 : 0);
        }
        backend.push(sample, spectrum.data(), sample >= 3300 && sample < 3310, true);
    }
    CHECK(released.size() == 1, "%zu clusters released", released.size());
    if (released.empty()) return;
    const Cluster& cluster = released[0].cluster;
    CHECK(cluster.best.trial == trial && cluster.best.t == arrival + width - 1 && cluster.best.width_code == 3,
          "best member d %d t %u code %d", cluster.best.trial, cluster.best.t, cluster.best.width_code);
    CHECK(released[0].flags == 0, "flags %u on an undegraded burst", released[0].flags);
    CHECK(cluster.members.size() == cluster.count, "%zu members kept of %u", cluster.members.size(), cluster.count);

    for (Estimator estimator : kEstimators) {
        Estimate guess = estimate(cluster, estimator);
        CHECK(std::fabs(guess.trial - trial) <= 1 && std::abs(guess.width_code - 3) <= 1,
              "%s: trial %.2f, width code %d", estimator_name(estimator), guess.trial, guess.width_code);
    }
}

// the counters forced to 300 samples short of 2^24, 2^31 and 2^32 samples past valid-from,
// with a burst 100 samples either side of each crossing. Every burst must be found with a
// clean cutout, because valid-from follows kValidReach behind the written index and no
// signed difference against it changes sign.
static void bursts_long_after_valid_from() {
    const Config& config = kReduced;
    const uint32_t valid_from = 1000;
    const int trial = 23, width = 8;
    for (uint64_t distance : {uint64_t{kValidReach}, uint64_t{1} << 31, uint64_t{1} << 32}) {
        SearchSettings settings = SearchSettings::nominal(config);
        settings.cutout_len = 64;
        std::vector<Candidate> released;
        std::vector<CutoutChunk> chunks;
        Backend backend(config, settings, 2);
        backend.on_candidate = [&](const Candidate& candidate) { released.push_back(candidate); };
        backend.on_cutout = [&](const Candidate&, const std::vector<CutoutChunk>& read) {
            chunks.insert(chunks.end(), read.begin(), read.end());
        };

        std::vector<uint8_t> spectrum(256, kMu0);
        uint32_t sample = valid_from;
        for (; sample != valid_from + 1100; ++sample) backend.push(sample, spectrum.data(), false, true);

        uint32_t crossing = valid_from + static_cast<uint32_t>(distance);
        uint32_t resume = crossing - 300;
        const uint32_t arrivals[2] = {crossing - 100, crossing + 100};
        backend.advance(resume - sample);
        int moved_wrong = 0;
        uint32_t expected = valid_from;
        for (sample = resume; sample != resume + 600; ++sample) {
            for (int channel = 0; channel < 256; ++channel) {
                uint32_t at = sample + channel_delay(channel, trial);
                bool on = false;
                for (uint32_t arrival : arrivals) on = on || (index_diff(at, arrival) >= 0 && index_diff(at, arrival) < width);
                spectrum[channel] = kMu0 + (on ? 4 : 0);
            }
            backend.push(sample, spectrum.data(), false, true);
            if (sample - expected >= kValidReach) expected = sample - kValidReach;
            moved_wrong += backend.ring().valid_from() != expected;
        }
        CHECK(backend.ring().valid_from() == sample - 1 - kValidReach, "distance %llu: valid-from %u at the end",
              static_cast<unsigned long long>(distance), backend.ring().valid_from());
        CHECK(moved_wrong == 0, "distance %llu: %d samples with the wrong valid-from",
              static_cast<unsigned long long>(distance), moved_wrong);

        for (uint32_t arrival : arrivals) {
            bool found = false;
            for (const auto& candidate : released) {
                const RawCandidate& best = candidate.cluster.best;
                found = found || (best.trial == trial && best.t == arrival + width - 1 && best.width_code == 3 &&
                                  candidate.flags == 0);
            }
            CHECK(found, "distance %llu: burst at crossing %+d not found, %zu candidates",
                  static_cast<unsigned long long>(distance), index_diff(arrival, crossing), released.size());
        }
        int flagged = 0;
        for (const auto& chunk : chunks) flagged += chunk.flags != 0;
        CHECK(chunks.size() == 2 * 16 && flagged == 0, "distance %llu: %d of %zu cutout chunks flagged",
              static_cast<unsigned long long>(distance), flagged, chunks.size());
    }
}

// a cluster whose trial profile is S/N 12 sqrt(8 / (8 + |d - 100.5|)), with weaker members
// a sample either side and one width code off
static void estimators() {
    Cluster cluster;
    cluster.used = true;
    cluster.d_lo = 1000;
    cluster.d_hi = 0;
    for (int d = 80; d <= 121; ++d) {
        double peak = 12 * std::sqrt(8 / (8 + std::fabs(d - 100.5)));
        for (int side = -1; side <= 1; ++side) {
            int32_t snr = static_cast<int32_t>(std::lround(256 * peak * (side ? 0.9 : 1.0)));
            if (snr < 8 * 256) continue;
            RawCandidate member{d, static_cast<uint32_t>(5000 + side), 3 + side, snr};
            if (cluster.members.empty() || snr > cluster.best.snr) cluster.best = member;
            cluster.members.push_back(member);
            cluster.d_lo = std::min(cluster.d_lo, d);
            cluster.d_hi = std::max(cluster.d_hi, d);
        }
    }
    cluster.count = static_cast<uint32_t>(cluster.members.size());

    Estimate best = estimate(cluster, Estimator::best);
    CHECK(best.trial == 100 && best.width_code == 3 && best.t == 5000, "best: trial %.2f, width code %d, t %u",
          best.trial, best.width_code, best.t);
    for (Estimator estimator : {Estimator::centroid, Estimator::range, Estimator::fit}) {
        Estimate guess = estimate(cluster, estimator);
        CHECK(std::fabs(guess.trial - 100.5) < 0.01 && guess.width_code == 3 && guess.t == 5000,
              "%s: trial %.2f, width code %d, t %u", estimator_name(estimator), guess.trial, guess.width_code, guess.t);
    }

    Cluster empty = cluster;
    empty.members.clear();
    Estimate fallback = estimate(empty, Estimator::fit);
    CHECK(fallback.trial == 100 && fallback.width_code == 3, "no members: trial %.2f", fallback.trial);
}

int main() {
    boxcars();
    sifting();
    valid_from_suppression();
    burst_after_restart();
    carried_across_jump();
    burst_search();
    raw_budget();
    bursts_long_after_valid_from();
    estimators();
    return finish("test_back_search");
}
