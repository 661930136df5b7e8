#include <algorithm>
#include <atomic>
#include <thread>

#include "frb/back.h"

namespace frb {

Backend::Backend(const Config& config, const SearchSettings& settings, int threads)
    : config_(config),
      settings_(settings),
      threads_(std::max(threads, 1)),
      ring_(config),
      sifter_(static_cast<int>(config.ncluster), settings.gap, config.raw_budget, config.raw_burst) {}

void Backend::sys_reset() {
    ring_.reset();
    sifter_.reset();
    started_ = false;
    released_ = 0;
    cutout_queue_.clear();
}

void Backend::set_settings(const SearchSettings& settings) {
    settings_ = settings;
    sifter_.set_gap(settings.gap);
}

void Backend::advance(uint32_t samples) {
    ring_.advance(samples);
    next_t0_ += samples;
}

void Backend::push(uint32_t sample, const uint8_t* spectrum, bool degraded, bool warm,
                   const uint8_t* channels) {
    ring_.write(sample, spectrum, degraded, warm, channels);
    if (on_written) on_written(sample);

    // next block start, moved up to the valid-from index after a reset or a jump
    for (;;) {
        uint32_t floor = (ring_.valid_from() + 3) & ~3u;
        uint32_t t0 = started_ && !index_before(next_t0_, floor) ? next_t0_ : floor;
        uint32_t last = t0 + static_cast<uint32_t>(config_.tblock) - 1;
        if (!ring_.any() || index_before(ring_.written(), last)) break;

        // entries left from a block that the next one does not follow in step leave before it,
        // against the degraded runs that the block before saw
        if (started_ && t0 != next_t0_) {
            std::vector<Cluster> left;
            sifter_.release_all(&left);
            send(left, next_t0_ - static_cast<uint32_t>(config_.tblock), block_runs_);
        }
        run_block(t0);
        started_ = true;
        next_t0_ = t0 + static_cast<uint32_t>(config_.tblock);
    }

    serve_cutouts();
}

void Backend::run_block(uint32_t t0) {
    if (on_block_start) on_block_start(t0);
    BlockData block = load_block(ring_, t0);
    parity_errors_ += block.parity_errors;

    const int ntrial = static_cast<int>(config_.ntrial);
    std::vector<std::vector<RawCandidate>> raw(ntrial);
    std::vector<std::vector<uint16_t>> kept(kept_trials.size());
    std::atomic<int> next_trial{0};
    uint32_t valid_from = ring_.valid_from();

    auto work = [&]() {
        std::vector<uint16_t> sums(block.span);
        for (int trial; (trial = next_trial.fetch_add(1)) < ntrial;) {
            trial_sums(block, trial, sums.data());
            find_candidates(sums.data(), t0, trial, config_, settings_, valid_from, &raw[trial]);
            for (size_t i = 0; i < kept_trials.size(); ++i)
                if (kept_trials[i] == trial) kept[i] = sums;
        }
    };
    std::vector<std::thread> pool;
    for (int i = 1; i < threads_; ++i) pool.emplace_back(work);
    work();
    for (auto& thread : pool) thread.join();

    // sifting in trial order
    std::vector<Cluster> released;
    sifter_.start_block();
    for (int trial = 0; trial < ntrial; ++trial) {
        for (size_t i = 0; i < kept_trials.size(); ++i)
            if (kept_trials[i] == trial && on_sums) on_sums(t0, trial, kept[i].data());

        for (const auto& candidate : raw[trial]) {
            if (!sifter_.admit()) continue;
            if (on_raw) on_raw(t0, candidate);
            sifter_.add(candidate);
        }

        released.clear();
        sifter_.release(trial, trial == ntrial - 1, t0, static_cast<int>(config_.tblock), &released);
        send(released, t0, ring_.degraded_runs());
    }
    block_runs_ = ring_.degraded_runs();
    ++blocks_done_;
    if (on_block_done) on_block_done(t0);
}

void Backend::send(const std::vector<Cluster>& released, uint32_t t0, const std::vector<DegradedRun>& runs) {
    for (const auto& cluster : released) {
        Candidate candidate;
        candidate.number = released_++;
        candidate.block_t0 = t0;
        candidate.cluster = cluster;
        const RawCandidate& best = cluster.best;
        uint32_t last = best.t;
        uint32_t first = last - (1u << best.width_code) + 1 -
                         channel_delay(static_cast<int>(config_.nchan - 1), best.trial);
        if (Ring::overlap(runs, first, last)) candidate.flags |= kFlagDegraded;
        if (on_candidate) on_candidate(candidate);
        if (settings_.cutout_len > 0) cutout_queue_.push_back(candidate);
    }
}

void Backend::serve_cutouts() {
    size_t served = 0;
    int length = settings_.cutout_len;
    while (served < cutout_queue_.size()) {
        const Candidate& head = cutout_queue_[served];
        if (!ring_.any() || index_before(ring_.written(), cutout_end(head, length))) break;
        ReaderView view;
        if (reader_valid_from)
            view = [&](int channel, int word) { return reader_valid_from(head.number, channel, word); };
        std::vector<CutoutChunk> chunks = read_cutout(ring_, head, length, view);
        if (on_cutout) on_cutout(head, chunks);
        ++served;
    }
    cutout_queue_.erase(cutout_queue_.begin(), cutout_queue_.begin() + static_cast<long>(served));
}

}  // namespace frb
