#include <algorithm>
#include <cmath>

#include "frb/back.h"

namespace frb {

static int64_t saturate(int64_t value, int bits) {
    int64_t high = (int64_t{1} << (bits - 1)) - 1;
    return std::min(std::max(value, -high - 1), high);
}

SearchSettings SearchSettings::nominal(const Config& config) {
    SearchSettings settings;
    for (int code = 0; code < kWidthCodes; ++code)
        settings.k[code] = static_cast<int32_t>(std::lround(65536.0 / std::sqrt(double(1 << code))));
    settings.cutout_len = static_cast<int>(config.cutout_len);
    return settings;
}

int32_t box_snr(int64_t box, int width_code, int32_t k) {
    int64_t excess = box - (int64_t{16384} << width_code);
    int64_t scaled = saturate(excess >> 3, 18);
    return static_cast<int32_t>(saturate((scaled * k) >> 13, 16));
}

static void prefix_sums(const uint16_t* sums, int span, std::vector<int64_t>* prefix) {
    prefix->assign(span + 1, 0);
    for (int i = 0; i < span; ++i) (*prefix)[i + 1] = (*prefix)[i] + sums[i];
}

// box of width 2^code ending at sum index i; prefix[0] is P(t0 - WARM - 1) = 0
static int64_t box_at(const std::vector<int64_t>& prefix, int i, int code) {
    int begin = std::max(i + 1 - (1 << code), 0);
    return prefix[i + 1] - prefix[begin];
}

void trial_snr(const uint16_t* sums, const Config& config, const SearchSettings& settings,
               int32_t* snr) {
    int warm = static_cast<int>(config.warm);
    int tblock = static_cast<int>(config.tblock);
    std::vector<int64_t> prefix;
    prefix_sums(sums, warm + tblock, &prefix);
    for (int code = 0; code < kWidthCodes; ++code)
        for (int i = 0; i < tblock; ++i)
            snr[code * tblock + i] = box_snr(box_at(prefix, warm + i, code), code, settings.k[code]);
}

// smallest box that reaches the threshold, valid because s/n never falls as the box grows
static int64_t threshold_box(int code, int32_t k, int32_t threshold) {
    int64_t low = 0, high = int64_t{kMaxWidth} * 65535 + 1;
    if (box_snr(high - 1, code, k) < threshold) return high;
    while (low < high) {
        int64_t middle = (low + high) / 2;
        if (box_snr(middle, code, k) >= threshold) high = middle;
        else low = middle + 1;
    }
    return low;
}

int eligible_widths(uint32_t t, uint32_t reach, uint32_t valid_from) {
    int32_t room = index_diff(t + 1 - reach, valid_from);
    int codes = 0;
    while (codes < kWidthCodes && room >= (1 << codes)) ++codes;
    return codes;
}

void find_candidates(const uint16_t* sums, uint32_t t0, int trial, const Config& config,
                     const SearchSettings& settings, uint32_t valid_from,
                     std::vector<RawCandidate>* out) {
    int warm = static_cast<int>(config.warm);
    int tblock = static_cast<int>(config.tblock);
    std::vector<int64_t> prefix;
    prefix_sums(sums, warm + tblock, &prefix);

    bool monotonic = true;
    int64_t bound[kWidthCodes];
    for (int code = 0; code < kWidthCodes; ++code) {
        monotonic = monotonic && settings.k[code] > 0;
        if (monotonic) bound[code] = threshold_box(code, settings.k[code], settings.threshold);
    }

    uint32_t reach = channel_delay(static_cast<int>(config.nchan - 1), trial);
    for (int i = 0; i < tblock; ++i) {
        int index = warm + i;
        uint32_t t = t0 + static_cast<uint32_t>(i);

        // only boxes whose sweep starts at or after valid-from take part in the width choice
        int codes = eligible_widths(t, reach, valid_from);
        if (codes == 0) continue;

        if (monotonic) {
            bool any = false;
            for (int code = 0; code < codes && !any; ++code)
                any = box_at(prefix, index, code) >= bound[code];
            if (!any) continue;
        }

        int best_code = 0;
        int32_t best = INT32_MIN;
        for (int code = 0; code < codes; ++code) {
            int32_t snr = box_snr(box_at(prefix, index, code), code, settings.k[code]);
            if (snr > best) best = snr, best_code = code;
        }
        if (best < settings.threshold) continue;
        out->push_back({trial, t, best_code, best});
    }
}

void Sifter::reset() {
    for (auto& entry : table_) entry = Cluster{};
    dropped_ = 0;
    bucket_ = 0;
}

bool Sifter::admit() {
    if (bucket_ == 0) {
        ++dropped_;
        return false;
    }
    --bucket_;
    return true;
}

void Sifter::add(const RawCandidate& candidate) {
    int32_t d = candidate.trial;
    uint32_t start = candidate.t - (1u << candidate.width_code) + 1;

    for (auto& entry : table_) {
        if (!entry.used) continue;
        int32_t dist = d < entry.d_lo ? entry.d_lo - d : d > entry.d_hi ? d - entry.d_hi : 0;
        if (dist > gap_) continue;
        if (index_before(entry.t_hi + 1 + dist, start)) continue;
        if (index_before(candidate.t, entry.t_lo - 1 - dist)) continue;

        entry.d_lo = std::min(entry.d_lo, d);
        entry.d_hi = std::max(entry.d_hi, d);
        if (index_before(start, entry.t_lo)) entry.t_lo = start;
        if (index_before(entry.t_hi, candidate.t)) entry.t_hi = candidate.t;
        entry.count = std::min<uint32_t>(entry.count + 1, 65535);
        if (candidate.snr > entry.best.snr) entry.best = candidate;
        if (keep_members_) entry.members.push_back(candidate);
        return;
    }

    Cluster fresh;
    fresh.used = true;
    fresh.d_lo = fresh.d_hi = d;
    fresh.t_lo = start;
    fresh.t_hi = candidate.t;
    fresh.best = candidate;
    fresh.count = 1;
    if (keep_members_) fresh.members.push_back(candidate);

    for (auto& entry : table_) {
        if (!entry.used) {
            entry = fresh;
            return;
        }
    }

    auto weakest = table_.begin();
    for (auto entry = table_.begin(); entry != table_.end(); ++entry)
        if (entry->best.snr < weakest->best.snr) weakest = entry;
    if (candidate.snr > weakest->best.snr) *weakest = fresh;
    ++dropped_;
}

void Sifter::release(int trial, bool block_end, uint32_t t0, int tblock, std::vector<Cluster>* out) {
    uint32_t block_stop = t0 + static_cast<uint32_t>(tblock);
    for (auto& entry : table_) {
        if (!entry.used) continue;
        bool trials_done = block_end || entry.d_hi + gap_ <= trial;
        bool times_done = index_before(entry.t_hi + static_cast<uint32_t>(gap_ + kMaxWidth), block_stop);
        // an entry whose best member lies before this block leaves at its end
        bool aged = block_end && index_before(entry.best.t, t0);
        if (trials_done && (times_done || aged)) {
            out->push_back(entry);
            entry = Cluster{};
        }
    }
}

void Sifter::release_all(std::vector<Cluster>* out) {
    for (auto& entry : table_) {
        if (!entry.used) continue;
        out->push_back(entry);
        entry = Cluster{};
    }
}

}  // namespace frb
