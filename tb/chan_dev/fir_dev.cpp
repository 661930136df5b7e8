#include <cstdint>
#include <cstdio>
#include <algorithm>
#include <cstdlib>
#include <deque>
#include <map>
#include <memory>
#include <random>
#include <string>

#include "Vfir_dev.h"
#include "frb/front.h"
#include "verilated.h"

namespace {

int errors = 0;

void fail(uint64_t cycle, const std::string& what) {
    if (errors < 20) std::printf("cycle %llu: %s\n", (unsigned long long)cycle, what.c_str());
    ++errors;
}

int8_t adc_code(int pol, uint64_t index) {
    uint64_t x = index * 0x9e3779b97f4a7c15ull + uint64_t(pol) * 0x632be59bd9b4e019ull;
    x ^= x >> 29;
    x *= 0xbf58476d1ce4e5b9ull;
    x ^= x >> 32;
    return int8_t(x & 0xff);
}

uint32_t adc_word(int pol, uint64_t word) {
    uint32_t value = 0;
    for (int i = 0; i < 3; ++i) value |= uint32_t(uint8_t(adc_code(pol, 3 * word + i))) << (8 * i);
    return value;
}

// Read side of one capture FIFO, 32 words. A word is formed every 36/35 cycles from a
// free-running ADC; it becomes visible to the reader two or three cycles after it is
// written, as through the Gray pointer synchronizer.
struct CaptureFifo {
    std::deque<uint64_t> visible;
    std::deque<std::pair<uint64_t, uint64_t>> pending;
    bool writing = false;
    bool aligned = false;
    double offset = 0.0;
    uint64_t next_word = 0;
    uint64_t last_visible_at = 0;
    uint64_t dropped = 0;
    uint64_t reset_at = ~0ull;

    unsigned level() const { return unsigned(visible.size()); }

    void clock(uint64_t cycle, std::mt19937_64& rng) {
        while (!pending.empty() && pending.front().first <= cycle) {
            visible.push_back(pending.front().second);
            pending.pop_front();
        }
        while (offset + double(next_word) * 36.0 / 35.0 <= double(cycle)) {
            if (writing) {
                if (visible.size() + pending.size() < 32) {
                    last_visible_at = std::max(last_visible_at, cycle + 2 + (rng() & 1));
                    pending.push_back({last_visible_at, next_word});
                } else {
                    ++dropped;
                }
            }
            ++next_word;
        }
    }

    void reset(uint64_t cycle) {
        visible.clear();
        pending.clear();
        reset_at = cycle;
    }
};

struct Expected {
    int16_t y[3];
    bool ok[3];
};

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    auto top = std::make_unique<Vfir_dev>();
    std::mt19937_64 rng(12345);

    CaptureFifo fifo[2];
    fifo[1].offset = 0.4;
    frb::Channelizer model[2];
    std::map<uint64_t, Expected> expected[2];
    std::map<uint64_t, int> rtl_frame_ok[2];
    std::map<uint64_t, bool> model_frame_ok[2];

    uint32_t read_data[2] = {0, 0};
    uint64_t read_word[2] = {0, 0};
    std::deque<std::pair<uint64_t, int64_t>> popped[2];
    uint64_t expect_n = 0;
    bool started = false;
    int64_t last_index[2] = {-1, -1};
    uint64_t stale_below[2] = {0, 0};
    unsigned last_loss[2] = {0, 0};
    uint64_t words = 0, present_words[2] = {0, 0}, compared = 0, frames_compared = 0;
    unsigned joins = 0;
    // gap words due after the last polarization is lost or the count jumps
    unsigned last_present = 0, gaps_due = 0, gap_words = 0;
    uint64_t jump_due = 0;
    bool jump_pending = false;

    const uint64_t kCycles = 240000;
    for (uint64_t cycle = 0; cycle < kCycles; ++cycle) {
        // scenario
        const bool reset = cycle < 8 || (cycle >= 190000 && cycle < 190008);
        if (cycle == 100 || cycle == 190100)
            for (auto& f : fifo) f.writing = f.aligned = true;
        if (cycle == 60000) {
            fifo[0].writing = fifo[0].aligned = false;
            fifo[0].reset(cycle);
        }
        if (cycle == 80000) fifo[0].writing = fifo[0].aligned = true;
        if (cycle == 110000) fifo[1].writing = false;
        if (cycle == 112000) fifo[1].writing = true;
        // alignment lost without a FIFO reset: the words left behind are stale
        if (cycle == 130000) fifo[0].writing = fifo[0].aligned = false;
        if (cycle == 131000) fifo[0].writing = fifo[0].aligned = true;
        // aligned low for one cycle, once with the fifo kept and once with the fifo reset
        if (cycle == 135000) fifo[1].aligned = false;
        if (cycle == 135001) fifo[1].aligned = true;
        if (cycle == 140000) {
            fifo[0].aligned = false;
            fifo[0].reset(cycle);
        }
        if (cycle == 140001) fifo[0].aligned = true;
        if (cycle == 150000)
            for (auto& f : fifo) {
                f.writing = f.aligned = false;
                f.reset(cycle);
            }
        if (cycle == 160000)
            for (auto& f : fifo) f.writing = f.aligned = true;
        if (cycle == 190000)
            for (auto& f : fifo) {
                f.writing = f.aligned = false;
                f.reset(cycle);
            }

        // count jumps at a restore of the time base, the second one backwards and ignored
        const uint64_t kJump = 1000003;
        top->count_adjust = cycle == 175000 || cycle == 178000;
        top->count_jump = cycle == 178000 ? uint64_t(-300) : kJump;
        if (cycle == 175000) {
            jump_pending = true;
            jump_due = kJump;
            ++gaps_due;
        }

        top->rst = reset;
        top->a_rd_data = read_data[0];
        top->b_rd_data = read_data[1];
        top->a_rd_level = std::min(fifo[0].level(), 63u);
        top->b_rd_level = std::min(fifo[1].level(), 63u);
        top->a_aligned = fifo[0].aligned;
        top->b_aligned = fifo[1].aligned;
        top->clk = 0;
        top->eval();
        const bool read_en[2] = {bool(top->a_rd_en), bool(top->b_rd_en)};
        top->clk = 1;
        top->eval();

        for (int p = 0; p < 2; ++p) {
            int64_t index = -1;
            if (read_en[p] && !reset) {
                if (fifo[p].visible.empty()) {
                    // reads issued before the join sees aligned fall are refused by a fifo in
                    // reset, up to three cycles after it
                    if (cycle - fifo[p].reset_at > 3) fail(cycle, "read from an empty FIFO");
                } else {
                    read_word[p] = fifo[p].visible.front();
                    read_data[p] = adc_word(p, read_word[p]);
                    index = int64_t(read_word[p]);
                    if (read_word[p] < stale_below[p]) index = -2 - index;
                    fifo[p].visible.pop_front();
                }
            }
            popped[p].push_back({cycle, index});
            if (popped[p].size() > 4) popped[p].pop_front();
            fifo[p].clock(cycle, rng);
        }

        if (reset) {
            expect_n = 0;
            started = false;
            last_present = 0;
            for (int p = 0; p < 2; ++p) {
                model[p].reset();
                expected[p].clear();
                last_index[p] = -1;
                last_loss[p] = 0;
            }
            continue;
        }

        // loss events mark the words written before them as stale
        const unsigned losses[2] = {top->status_loss_a, top->status_loss_b};
        for (int p = 0; p < 2; ++p)
            if (losses[p] != last_loss[p]) {
                if (std::getenv("FIR_DEV_TRACE"))
                    std::printf("cycle %llu: loss of %c, levels %u %u, aligned %d %d\n",
                                (unsigned long long)cycle, 'A' + p, fifo[0].level(), fifo[1].level(),
                                fifo[0].aligned, fifo[1].aligned);
                last_loss[p] = losses[p];
                // words that waited in the FIFO through the loss must not be used
                if (!fifo[p].visible.empty()) stale_below[p] = fifo[p].visible.back() + 1;
                last_index[p] = -1;
            }

        if (last_present != 0 && top->status_present == 0) ++gaps_due;
        last_present = top->status_present;

        if (top->join_valid) {
            if (std::getenv("FIR_DEV_TRACE"))
                std::printf("cycle %llu: join %d at n %llu\n", (unsigned long long)cycle, int(top->join_pol),
                            (unsigned long long)top->join_n);
            ++joins;
            if (top->join_n != top->word_n || !top->word_valid) fail(cycle, "join pulse not on its word");
        }

        if (top->word_valid) {
            ++words;
            const uint64_t n = top->word_n;
            const uint32_t word[2] = {top->word_a, top->word_b};
            const bool present[2] = {bool(top->present_a), bool(top->present_b)};
            const bool gap_word = !present[0] && !present[1];
            if (gap_word) {
                ++gap_words;
                if (gap_words > gaps_due) fail(cycle, "gap word without a loss of both or a jump");
            }
            // the jump shows on the gap word that follows it
            const uint64_t step = gap_word && jump_pending ? jump_due : 0;
            if (gap_word) jump_pending = false;
            if (started && n != expect_n + step) fail(cycle, "sample count did not advance by 3 or the jump");
            started = true;
            expect_n = n + 3;
            for (int p = 0; p < 2; ++p) {
                // the word read two cycles before, which passes the data registers of the
                // capture and of the join
                int64_t index = -1;
                for (auto& e : popped[p])
                    if (e.first + 2 == cycle) index = e.second;
                if (present[p]) {
                    ++present_words[p];
                    if (index <= -2) {
                        fail(cycle, "stale word after a rejoin");
                    } else if (index < 0) {
                        fail(cycle, "present word that was not read");
                    } else {
                        if (word[p] != adc_word(p, uint64_t(index))) fail(cycle, "word data differs");
                        const bool rejoin = (top->join_pol >> p) & 1;
                        if (!rejoin && last_index[p] >= 0 && index != last_index[p] + 1) {
                            char text[120];
                            std::snprintf(text, sizeof text, "pol %d gap: word %lld after %lld", p,
                                          (long long)index, (long long)last_index[p]);
                            fail(cycle, text);
                        }
                        last_index[p] = index;
                    }
                } else {
                    if (word[p] != 0) fail(cycle, "absent polarization not zero");
                    last_index[p] = -1;
                }
                Expected e{};
                for (int i = 0; i < 3; ++i) {
                    const int8_t x = int8_t((word[p] >> (8 * i)) & 0xff);
                    if (model[p].push(n + i, x, present[p])) {
                        model_frame_ok[p][model[p].frame().frame] = model[p].frame().ok;
                    }
                    const int b = int((n + i) & 511);
                    e.y[i] = model[p].fir_outputs()[b];
                    e.ok[i] = model[p].fir_ok()[b];
                }
                expected[p][n] = e;
            }
        }

        // FIR outputs against the model
        struct Out {
            bool valid;
            uint64_t y;
            uint64_t branch, frame;
            bool ok;
        };
        const Out out[2] = {{bool(top->fir_a_valid), top->fir_a_y, top->fir_a_branch, top->fir_a_frame,
                             bool(top->fir_a_ok)},
                            {bool(top->fir_b_valid), top->fir_b_y, top->fir_b_branch, top->fir_b_frame,
                             bool(top->fir_b_ok)}};
        for (int p = 0; p < 2; ++p) {
            if (!out[p].valid) continue;
            const uint64_t n = (out[p].frame << 9) | out[p].branch;
            auto it = expected[p].find(n);
            if (it == expected[p].end()) {
                fail(cycle, "FIR output without a word");
                continue;
            }
            for (int i = 0; i < 3; ++i) {
                const int16_t y = int16_t((out[p].y >> (16 * i)) & 0xffff);
                if (it->second.ok[i]) {
                    ++compared;
                    if (y != it->second.y[i]) {
                        char text[120];
                        std::snprintf(text, sizeof text, "pol %d n %llu lane %d: y %d, model %d", p,
                                      (unsigned long long)n, i, y, it->second.y[i]);
                        fail(cycle, text);
                    }
                }
            }
            // frame ok is the AND over every word that carries one of its outputs
            const uint64_t first = n >> 9, last = (n + 2) >> 9;
            for (uint64_t f = first; f <= last; ++f) {
                auto r = rtl_frame_ok[p].emplace(f, 1).first;
                r->second &= out[p].ok ? 1 : 0;
            }
            expected[p].erase(expected[p].begin(), it);
            // frames that are complete on both sides
            while (!rtl_frame_ok[p].empty() && rtl_frame_ok[p].begin()->first < first) {
                const uint64_t f = rtl_frame_ok[p].begin()->first;
                auto m = model_frame_ok[p].find(f);
                if (m != model_frame_ok[p].end()) {
                    ++frames_compared;
                    if (bool(rtl_frame_ok[p].begin()->second) != m->second) {
                        char text[120];
                        std::snprintf(text, sizeof text, "pol %d frame %llu: ok %d, model %d", p,
                                      (unsigned long long)f, rtl_frame_ok[p].begin()->second, m->second);
                        fail(cycle, text);
                    }
                    model_frame_ok[p].erase(m);
                }
                rtl_frame_ok[p].erase(rtl_frame_ok[p].begin());
            }
        }
    }

    const unsigned loss_a = top->status_loss_a, loss_b = top->status_loss_b;
    std::printf("words %llu (A %llu, B %llu), joins %u, losses A %u B %u, FIR outputs compared %llu, "
                "frames compared %llu, FIFO overflows %llu %llu\n",
                (unsigned long long)words, (unsigned long long)present_words[0],
                (unsigned long long)present_words[1], joins, loss_a, loss_b,
                (unsigned long long)compared, (unsigned long long)frames_compared,
                (unsigned long long)fifo[0].dropped, (unsigned long long)fifo[1].dropped);
    std::printf("gap words %u of %u due\n", gap_words, gaps_due);
    if (gap_words != gaps_due || gaps_due != 2) fail(kCycles, "gap words missing");
    if (compared < 100000 || frames_compared < 1000 || joins < 6) fail(kCycles, "too little was checked");
    std::printf("%s: %d errors\n", errors ? "FAIL" : "PASS", errors);
    return errors ? 1 : 0;
}
