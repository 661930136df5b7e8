#include "frb/back.h"

namespace frb {

uint32_t cutout_start(const Candidate& candidate, int channel, int length) {
    const RawCandidate& best = candidate.cluster.best;
    uint32_t start = best.t - (1u << best.width_code) + 1 - channel_delay(channel, best.trial) -
                     static_cast<uint32_t>(length / 4);
    return start & ~3u;
}

uint32_t cutout_end(const Candidate& candidate, int length) {
    return cutout_start(candidate, 0, length) + static_cast<uint32_t>(length) - 1;
}

std::vector<CutoutChunk> read_cutout(const Ring& ring, const Candidate& candidate, int length,
                                     const ReaderView& valid_from) {
    const Config& config = ring.config();
    const uint32_t ring_length = 1u << config.ring_log2;
    const int per_chunk = 1024 / length;
    std::vector<CutoutChunk> chunks;

    for (int top = static_cast<int>(config.nchan) - 1; top >= 0; top -= per_chunk) {
        CutoutChunk chunk;
        chunk.candidate = candidate.number;
        chunk.first_channel = top;
        chunk.channels = per_chunk;
        chunk.length = length;
        chunk.start = cutout_start(candidate, top, length);
        chunk.data.reserve(1024);

        for (int channel = top; channel > top - per_chunk; --channel) {
            uint32_t start = cutout_start(candidate, channel, length);
            for (int offset = 0; offset < length; offset += 4) {
                uint32_t word = start + static_cast<uint32_t>(offset);
                if (index_diff(ring.written(), word) >= static_cast<int32_t>(ring_length))
                    chunk.flags |= kFlagCutoutLost;
                uint32_t limit = valid_from ? valid_from(channel, offset / 4) : ring.valid_from();
                if (!ring.any() || index_before(word, limit) ||
                    index_before(ring.written(), word + 3))
                    chunk.flags |= kFlagCutoutInvalid;
                for (int lane = 0; lane < 4; ++lane) {
                    bool bad = false;
                    chunk.data.push_back(ring.read(channel, word + lane, &bad));
                    if (bad) chunk.flags |= kFlagParity;
                }
            }
        }
        chunks.push_back(std::move(chunk));
    }
    return chunks;
}

static void put(std::vector<uint8_t>* bytes, uint64_t value, int size) {
    for (int i = size - 1; i >= 0; --i) bytes->push_back(static_cast<uint8_t>(value >> (8 * i)));
}

std::vector<uint8_t> candidate_payload(const Candidate& candidate, const Config& config,
                                       const TimeOrigin& time) {
    const Cluster& cluster = candidate.cluster;
    const RawCandidate& best = cluster.best;
    uint32_t start = best.t - (1u << best.width_code) + 1;
    uint64_t timestamp = (static_cast<uint64_t>(start) << config.int_log2) - time.origin;
    uint8_t flags = candidate.flags | (time.armed ? 0 : kFlagTimeInvalid);

    std::vector<uint8_t> bytes;
    put(&bytes, static_cast<uint32_t>(best.trial), 2);
    put(&bytes, static_cast<uint32_t>(best.width_code), 1);
    put(&bytes, flags, 1);
    put(&bytes, static_cast<uint16_t>(best.snr), 2);
    put(&bytes, cluster.count, 2);
    put(&bytes, best.t, 4);
    put(&bytes, timestamp, 8);
    put(&bytes, static_cast<uint32_t>(cluster.d_lo), 2);
    put(&bytes, static_cast<uint32_t>(cluster.d_hi), 2);
    put(&bytes, cluster.t_lo, 4);
    put(&bytes, cluster.t_hi, 4);
    return bytes;
}

std::vector<uint8_t> cutout_payload(const CutoutChunk& chunk) {
    std::vector<uint8_t> bytes;
    put(&bytes, static_cast<uint32_t>(chunk.first_channel), 2);
    put(&bytes, static_cast<uint32_t>(chunk.channels), 2);
    put(&bytes, static_cast<uint32_t>(chunk.length), 2);
    put(&bytes, chunk.flags, 1);
    put(&bytes, 0, 1);
    put(&bytes, chunk.start, 4);
    bytes.insert(bytes.end(), chunk.data.begin(), chunk.data.end());
    return bytes;
}

}  // namespace frb
