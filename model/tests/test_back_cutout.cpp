#include <random>
#include <vector>

#include "frb/back.h"
#include "test_back_check.h"

using namespace frb;

struct Burst {
    int trial;
    uint32_t arrival;
    int width;
    int amplitude;
};

struct Run {
    std::vector<std::vector<uint8_t>> history;
    uint32_t first = 5000;
    std::vector<Candidate> candidates;
    std::vector<std::vector<CutoutChunk>> cutouts;
    std::vector<uint32_t> read_at;
    std::vector<uint32_t> released_at;
};

// low noise around the mean, so a stale ring slot never matches by chance
static Run run(const std::vector<Burst>& bursts, int length, uint32_t count, uint32_t degraded_from = 0,
               uint32_t degraded_to = 0) {
    const Config& config = kReduced;
    SearchSettings settings = SearchSettings::nominal(config);
    settings.cutout_len = length;
    Backend backend(config, settings, 2);
    backend.ring().fill_random(11);
    Run result;
    backend.on_candidate = [&](const Candidate& candidate) {
        result.candidates.push_back(candidate);
        result.released_at.push_back(backend.ring().written());
    };
    backend.on_cutout = [&](const Candidate&, const std::vector<CutoutChunk>& chunks) {
        result.cutouts.push_back(chunks);
        result.read_at.push_back(backend.ring().written());
    };

    std::mt19937 random(12);
    std::vector<uint8_t> spectrum(256);
    for (uint32_t i = 0; i < count; ++i) {
        uint32_t sample = result.first + i;
        for (int channel = 0; channel < 256; ++channel) {
            int value = kMu0 + static_cast<int>(random() % 9) - 4;
            for (const auto& burst : bursts) {
                int32_t offset = index_diff(sample + channel_delay(channel, burst.trial), burst.arrival);
                if (offset >= 0 && offset < burst.width) value += burst.amplitude;
            }
            spectrum[channel] = static_cast<uint8_t>(value);
        }
        result.history.push_back(spectrum);
        bool degraded = index_diff(sample, degraded_from) >= 0 && index_diff(sample, degraded_to) < 0;
        backend.push(sample, spectrum.data(), degraded, true);
    }
    return result;
}

static void check_cutout(const Run& result, size_t index, const Burst& burst, int length, const char* label) {
    const Candidate& candidate = result.candidates[index];
    const RawCandidate& best = candidate.cluster.best;
    CHECK(best.trial == burst.trial && best.t == burst.arrival + burst.width - 1 &&
              (1 << best.width_code) == burst.width,
          "%s: best member d %d t %u w %d", label, best.trial, best.t, 1 << best.width_code);

    const auto& chunks = result.cutouts[index];
    CHECK(chunks.size() == static_cast<size_t>(256 * length / 1024), "%s: %zu chunks", label, chunks.size());
    int wrong_data = 0, wrong_lead = 0, wrong_start = 0, channel = 255;
    for (const auto& chunk : chunks) {
        CHECK(chunk.flags == 0, "%s: chunk flags %u", label, chunk.flags);
        CHECK(chunk.first_channel == channel && chunk.channels == 1024 / length && chunk.data.size() == 1024,
              "%s: chunk geometry", label);
        wrong_start += chunk.start != cutout_start(candidate, channel, length);
        for (int slot = 0; slot < chunk.channels; ++slot, --channel) {
            uint32_t start = cutout_start(candidate, channel, length);
            uint32_t burst_start = burst.arrival - channel_delay(channel, burst.trial);
            int32_t lead = index_diff(burst_start, start);
            wrong_lead += lead < length / 4 || lead > length / 4 + 3 || lead + burst.width > length ||
                          (start & 3) != 0;
            for (int i = 0; i < length; ++i) {
                uint32_t sample = start + static_cast<uint32_t>(i);
                wrong_data += chunk.data[slot * length + i] != result.history[sample - result.first][channel];
            }
        }
    }
    CHECK(wrong_start == 0, "%s: %d chunk starts wrong", label, wrong_start);
    CHECK(wrong_lead == 0, "%s: %d channels without a lead-in of L/4 to L/4 + 3", label, wrong_lead);
    CHECK(wrong_data == 0, "%s: %d cutout bytes differ from the written data", label, wrong_data);
    CHECK(!index_before(result.read_at[index], cutout_end(candidate, length)),
          "%s: read at %u before the window end %u", label, result.read_at[index], cutout_end(candidate, length));
}

// widths 1 and 64 around the burst, not the boxcar end
static void window_widths() {
    const int length = 256;
    Burst narrow{30, 5400, 1, 40};
    Burst wide{12, 5800, 64, 2};
    Run result = run({narrow, wide}, length, 1400);
    CHECK(result.candidates.size() == 2 && result.cutouts.size() == 2, "%zu candidates, %zu cutouts",
          result.candidates.size(), result.cutouts.size());
    if (result.cutouts.size() != 2) return;
    check_cutout(result, 0, narrow, length, "width 1");
    check_cutout(result, 1, wide, length, "width 64");
}

// low trial late in a block: the reader waits for channel 0's window end
static void late_low_dm() {
    const int length = 512;
    Burst late{3, 5000 + 64 * 10 + 58, 1, 40};
    Run result = run({late}, length, 1400);
    CHECK(result.candidates.size() == 1 && result.cutouts.size() == 1, "%zu candidates, %zu cutouts",
          result.candidates.size(), result.cutouts.size());
    if (result.cutouts.size() != 1) return;
    CHECK(index_before(result.released_at[0], cutout_end(result.candidates[0], length)),
          "release at %u does not precede the window end", result.released_at[0]);
    check_cutout(result, 0, late, length, "late low trial");
}

static void degraded_flag() {
    Burst burst{20, 5600, 4, 30};
    Run clean = run({burst}, 64, 800, 5500, 5560);
    Run touched = run({burst}, 64, 800, 5570, 5581);
    CHECK(clean.candidates.size() == 1 && clean.candidates[0].flags == 0, "degraded run before the sweep flagged");
    CHECK(touched.candidates.size() == 1 && touched.candidates[0].flags == kFlagDegraded,
          "degraded run inside the sweep not flagged");
}

static void cutout_marking() {
    const Config& config = kReduced;
    Ring ring(config);
    ring.fill_random(13);
    std::vector<uint8_t> spectrum(256, kMu0);
    for (uint32_t sample = 3000; sample < 4200; ++sample) ring.write(sample, spectrum.data(), false, true);

    Candidate candidate;
    candidate.cluster.best = {10, 3100, 0, 3000};
    auto old = read_cutout(ring, candidate, 64);
    int lost = 0;
    for (const auto& chunk : old) lost += (chunk.flags & kFlagCutoutLost) != 0;
    CHECK(lost == 16, "%d of 16 chunks of an overwritten window marked lost", lost);

    candidate.cluster.best = {39, 4100, 0, 3000};
    ring.reset();
    for (uint32_t sample = 4120; sample < 4200; ++sample) ring.write(sample, spectrum.data(), false, true);
    auto fresh = read_cutout(ring, candidate, 64);
    CHECK((fresh.front().flags & kFlagCutoutInvalid) && (fresh.back().flags & kFlagCutoutInvalid),
          "window before valid-from not marked invalid");

    candidate.cluster.best = {0, 4150, 0, 3000};
    uint32_t start = cutout_start(candidate, 77, 64);
    ring.inject_parity_error(1, sram_address(config, 77, start + 8), 2);
    auto parity = read_cutout(ring, candidate, 64);
    int flagged = 0;
    for (size_t i = 0; i < parity.size(); ++i) flagged += (parity[i].flags & kFlagParity) ? 1 : 0;
    int holder = (255 - 77) / 16;
    CHECK(flagged == 1 && (parity[holder].flags & kFlagParity) && parity[holder].flags == kFlagParity,
          "parity flag on %d chunks", flagged);
    CHECK(parity[holder].data[(255 - 77 - 16 * holder) * 64 + 10] == kMu0, "bad byte not replaced by 64");
}

static void payloads() {
    Candidate candidate;
    candidate.number = 7;
    candidate.flags = kFlagDegraded;
    candidate.cluster.best = {0x1234, 0x01020304, 6, -300};
    candidate.cluster.count = 513;
    candidate.cluster.d_lo = 0x1230;
    candidate.cluster.d_hi = 0x1240;
    candidate.cluster.t_lo = 0x010202c5;
    candidate.cluster.t_hi = 0x01020310;
    TimeOrigin time{true, 0x123};
    auto bytes = candidate_payload(candidate, kFull, time);
    std::vector<uint8_t> expected = {0x12, 0x34, 6, 1, 0xfe, 0xd4, 0x02, 0x01, 0x01, 0x02, 0x03, 0x04,
                                     0, 0, 0, 0, 0, 0, 0, 0,
                                     0x12, 0x30, 0x12, 0x40, 0x01, 0x02, 0x02, 0xc5, 0x01, 0x02, 0x03, 0x10};
    uint64_t timestamp = (uint64_t{0x010202c5} << 16) - 0x123;
    for (int i = 0; i < 8; ++i) expected[12 + i] = static_cast<uint8_t>(timestamp >> (56 - 8 * i));
    CHECK(bytes == expected, "candidate payload differs");

    auto unarmed = candidate_payload(candidate, kFull, TimeOrigin{});
    CHECK(unarmed.size() == 32 && unarmed[3] == (kFlagDegraded | kFlagTimeInvalid), "time_invalid not set");

    CutoutChunk chunk;
    chunk.first_channel = 255;
    chunk.channels = 4;
    chunk.length = 256;
    chunk.flags = kFlagParity;
    chunk.start = 0xa0b0c0d0;
    chunk.data.assign(1024, 0x55);
    auto cutout = cutout_payload(chunk);
    std::vector<uint8_t> head = {0x00, 0xff, 0x00, 0x04, 0x01, 0x00, 0x10, 0x00, 0xa0, 0xb0, 0xc0, 0xd0};
    CHECK(cutout.size() == 1036 && std::equal(head.begin(), head.end(), cutout.begin()) && cutout[12] == 0x55,
          "cutout payload differs");
}

int main() {
    payloads();
    cutout_marking();
    degraded_flag();
    window_widths();
    late_low_dm();
    return finish("test_back_cutout");
}
