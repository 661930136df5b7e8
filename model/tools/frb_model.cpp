#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <memory>
#include <sstream>
#include <stdexcept>
#include <string>
#include <thread>
#include <utility>
#include <vector>

#include "frb/back.h"
#include "frb/front.h"
#include "frb/inject.h"

using namespace frb;

namespace {

// events of the chan domain, in the order of the joined count
enum class CountKind { join, leave, jump, chan_reset };

struct CountEvent {
    uint64_t count;
    CountKind kind;
    int pol;
    uint64_t index;  // source index of a join, new count of a jump, last sample of a chan reset
};

// a sys reset, with the samples committed to the ring before it and the first after it
struct SysReset {
    uint32_t written;
    uint32_t first;
    std::vector<std::pair<uint32_t, std::vector<uint8_t>>> partial;
};

struct TimeEvent {
    uint32_t epoch;
    uint32_t number;
    TimeOrigin time;
};

// a new valid-from index as the cutout reader saw it, from a word of a cutout on
struct ReaderEvent {
    uint32_t epoch;
    uint32_t number;
    int channel;
    int word;
    uint32_t valid_from;
};

// the search settings that the device took for one block
struct SearchEvent {
    uint32_t t0;
    int32_t threshold;
    int gap;
    std::array<int32_t, kWidthCodes> k;
};

struct Schedule {
    std::vector<CountEvent> counts;
    std::vector<SysReset> sys_resets;
    std::vector<uint32_t> ring_jumps;
    std::vector<TimeEvent> times;
    std::vector<ReaderEvent> reader;
    std::vector<SearchEvent> search;
};

struct ParityEvent {
    uint32_t sample;
    int device;
    uint32_t address;
    int lane;
};

struct Options {
    Config config = kReduced;
    uint64_t seed = 1;
    double sigma = 16;
    std::vector<Burst> bursts;
    std::vector<Absence> absences[2];
    double gain[2] = {1, 1};
    std::string adc_file[2];
    std::string joins;
    uint32_t samples = 0;
    uint64_t sram_seed = 1;
    std::vector<ParityEvent> parity;
    SearchSettings settings;
    bool k_given = false;
    TimeOrigin origin;
    std::vector<int> trials;
    std::vector<std::pair<uint32_t, int>> shifts;
    int threads = 1;
    std::string out = ".";
};

[[noreturn]] void usage(const std::string& message) {
    std::fprintf(stderr, "frb_model: %s\n", message.c_str());
    std::fprintf(stderr,
                 "usage: frb_model --samples N [--config reduced|full] [--seed N] [--sigma CODES]\n"
                 "  [--burst DM,ARRIVAL,WIDTH_MS,AMPLITUDE] [--burst-snr DM,ARRIVAL,WIDTH_MS,SNR]\n"
                 "  [--absent POL,BEGIN,END] [--gain POL,GAIN]\n"
                 "  [--adc-a FILE --adc-b FILE] [--joins FILE] [--sram-seed N] [--parity J,DEV,ADDR,LANE]\n"
                 "  [--threshold N] [--gap N] [--cutout-len L] [--k K0,..,K6] [--norm-shift J:A]\n"
                 "  [--origin N]\n"
                 "  [--trials D,D,..] [--threads N] [--out DIR]\n");
    std::exit(2);
}

std::vector<double> numbers(const std::string& text, size_t count, const char* option) {
    std::vector<double> values;
    std::stringstream stream(text);
    std::string item;
    while (std::getline(stream, item, ',')) {
        char* end = nullptr;
        values.push_back(std::strtod(item.c_str(), &end));
        if (item.empty() || *end) usage(std::string("bad number in ") + option + ": " + item);
    }
    if (count && values.size() != count) usage(std::string(option) + " needs " + std::to_string(count) + " values");
    return values;
}

int polarization(double value, const char* option) {
    if (value != 0 && value != 1) usage(std::string(option) + ": polarization is 0 (a) or 1 (b)");
    return static_cast<int>(value);
}

Options parse(int argc, char** argv) {
    Options options;
    bool length_given = false, config_given = false;
    for (int i = 1; i < argc; ++i) {
        std::string option = argv[i];
        if (i + 1 >= argc) usage("missing value after " + option);
        std::string value = argv[++i];
        if (option == "--config") {
            if (value == "full") options.config = kFull;
            else if (value == "reduced") options.config = kReduced;
            else usage("unknown configuration " + value);
            config_given = true;
        } else if (option == "--seed") {
            options.seed = std::stoull(value);
        } else if (option == "--sigma") {
            options.sigma = numbers(value, 1, "--sigma")[0];
        } else if (option == "--burst") {
            auto v = numbers(value, 4, "--burst");
            Burst burst;
            burst.dm = v[0];
            burst.arrival = v[1];  // integrated samples here, ADC samples once the configuration is known
            burst.width = v[2] * 1e-3;
            burst.amplitude = v[3];
            burst.seed = options.bursts.size() + 1;
            options.bursts.push_back(burst);
        } else if (option == "--burst-snr") {
            auto v = numbers(value, 4, "--burst-snr");
            Burst burst;
            burst.dm = v[0];
            burst.arrival = v[1];
            burst.width = v[2] * 1e-3;
            burst.amplitude = -v[3];
            burst.seed = options.bursts.size() + 1;
            options.bursts.push_back(burst);
        } else if (option == "--absent") {
            auto v = numbers(value, 3, "--absent");
            options.absences[polarization(v[0], "--absent")].push_back(
                {static_cast<uint64_t>(v[1]), static_cast<uint64_t>(v[2])});
        } else if (option == "--gain") {
            auto v = numbers(value, 2, "--gain");
            options.gain[polarization(v[0], "--gain")] = v[1];
        } else if (option == "--adc-a" || option == "--adc-b") {
            options.adc_file[option == "--adc-b"] = value;
        } else if (option == "--joins") {
            options.joins = value;
        } else if (option == "--samples") {
            options.samples = static_cast<uint32_t>(std::stoul(value));
            length_given = true;
        } else if (option == "--sram-seed") {
            options.sram_seed = std::stoull(value);
        } else if (option == "--parity") {
            auto v = numbers(value, 4, "--parity");
            options.parity.push_back({static_cast<uint32_t>(v[0]), static_cast<int>(v[1]),
                                      static_cast<uint32_t>(v[2]), static_cast<int>(v[3])});
        } else if (option == "--threshold") {
            options.settings.threshold = std::stoi(value);
        } else if (option == "--gap") {
            options.settings.gap = std::stoi(value);
        } else if (option == "--cutout-len") {
            options.settings.cutout_len = std::stoi(value);
        } else if (option == "--k") {
            auto v = numbers(value, kWidthCodes, "--k");
            for (int code = 0; code < kWidthCodes; ++code) options.settings.k[code] = static_cast<int32_t>(v[code]);
            options.k_given = true;
        } else if (option == "--origin") {
            options.origin = {true, std::stoull(value)};
        } else if (option == "--norm-shift") {
            const size_t colon = value.find(':');
            char* end = nullptr;
            const unsigned long long sample = std::strtoull(value.c_str(), &end, 10);
            const bool sample_ok = colon != std::string::npos && colon > 0 && end == value.c_str() + colon &&
                                   sample <= 0xffffffffull;
            const std::string shift = sample_ok ? value.substr(colon + 1) : std::string();
            const long a = shift.empty() ? -1 : std::strtol(shift.c_str(), &end, 10);
            if (!sample_ok || shift.empty() || *end || a < 0 || a > 16)
                usage("--norm-shift needs J:A with A from 0 to 16: " + value);
            options.shifts.emplace_back(static_cast<uint32_t>(sample), static_cast<int>(a));
        } else if (option == "--trials") {
            for (double d : numbers(value, 0, "--trials")) options.trials.push_back(static_cast<int>(d));
        } else if (option == "--threads") {
            options.threads = std::stoi(value);
        } else if (option == "--out") {
            options.out = value;
        } else {
            usage("unknown option " + option);
        }
    }
    if (!length_given) usage("--samples is required");

    // defaults that depend on the configuration
    SearchSettings nominal = SearchSettings::nominal(options.config);
    if (!options.k_given) options.settings.k = nominal.k;
    if (options.settings.cutout_len == 0) options.settings.cutout_len = nominal.cutout_len;
    int length = options.settings.cutout_len;
    if (length != 64 && length != 128 && length != 256 && length != 512) usage("cutout length is 64, 128, 256 or 512");
    for (int d : options.trials)
        if (d < 0 || d >= options.config.ntrial) usage("trial " + std::to_string(d) + " out of range");
    for (const auto& event : options.parity)
        if (event.device < 0 || event.device > 1 || event.lane < 0 || event.lane > 3 ||
            event.address >= (static_cast<uint32_t>(options.config.nchan / 2) << (options.config.ring_log2 - 2)))
            usage("parity error outside the ring");
    (void)config_given;
    // a negative amplitude stands for an ideal s/n in dual mode
    NoiseLevel noise = NoiseLevel::expected(options.config, options.sigma);
    for (auto& burst : options.bursts) {
        burst.arrival *= static_cast<double>(int64_t{1} << options.config.int_log2);
        if (burst.amplitude < 0)
            burst.amplitude = amplitude_for_snr(burst, options.config, noise, Mode::dual, -burst.amplitude, 16);
    }
    return options;
}

// join and reset schedule, the event list of the testbench
Schedule read_schedule(const std::string& path) {
    Schedule schedule;
    if (path.empty()) {
        schedule.counts.push_back({0, CountKind::join, 0, 0});
        schedule.counts.push_back({0, CountKind::join, 1, 0});
        return schedule;
    }
    std::ifstream file(path);
    if (!file) usage("cannot read " + path);
    std::string line;
    int number = 0;
    while (std::getline(file, line)) {
        ++number;
        if (auto hash = line.find('#'); hash != std::string::npos) line.erase(hash);
        std::stringstream stream(line);
        std::string action;
        if (!(stream >> action)) continue;
        const std::string where = path + ":" + std::to_string(number) + ": ";
        bool good = true;
        if (action == "join" || action == "leave") {
            CountEvent event{};
            std::string pol;
            event.kind = action == "join" ? CountKind::join : CountKind::leave;
            good = static_cast<bool>(stream >> event.count >> pol) && (pol == "a" || pol == "b");
            event.pol = pol == "b";
            if (good && event.kind == CountKind::join) good = static_cast<bool>(stream >> event.index);
            if (good) schedule.counts.push_back(event);
        } else if (action == "jump" || action == "chan_reset") {
            CountEvent event{};
            event.kind = action == "jump" ? CountKind::jump : CountKind::chan_reset;
            good = static_cast<bool>(stream >> event.count >> event.index);
            if (good && event.kind == CountKind::jump && (event.index % 3 || event.index <= event.count))
                usage(where + "a jump goes forward to a multiple of 3");
            if (good) schedule.counts.push_back(event);
        } else if (action == "sys_reset") {
            SysReset reset{};
            good = static_cast<bool>(stream >> reset.written >> reset.first);
            if (good && !schedule.sys_resets.empty() &&
                index_before(reset.written, schedule.sys_resets.back().first))
                usage(where + "sys resets must follow each other");
            if (good) schedule.sys_resets.push_back(reset);
        } else if (action == "partial") {
            uint32_t sample = 0;
            std::string mask;
            good = static_cast<bool>(stream >> sample >> mask) && mask.size() == kBins / 4 &&
                   mask.find_first_not_of("0123456789abcdefABCDEF") == std::string::npos;
            if (good && schedule.sys_resets.empty()) usage(where + "partial must follow its sys_reset");
            if (good) {
                std::vector<uint8_t> channels(kBins);
                for (int channel = 0; channel < kBins; ++channel) {
                    char digit = mask[mask.size() - 1 - channel / 4];
                    int value = std::stoi(std::string(1, digit), nullptr, 16);
                    channels[channel] = (value >> (channel % 4)) & 1;
                }
                schedule.sys_resets.back().partial.push_back({sample, channels});
            }
        } else if (action == "ring_jump") {
            uint32_t sample = 0;
            good = static_cast<bool>(stream >> sample);
            if (good) schedule.ring_jumps.push_back(sample);
        } else if (action == "reader_view") {
            ReaderEvent event{};
            good = static_cast<bool>(stream >> event.epoch >> event.number >> event.channel >> event.word >>
                                     event.valid_from);
            if (good) schedule.reader.push_back(event);
        } else if (action == "time") {
            TimeEvent event{};
            int invalid = 0;
            good = static_cast<bool>(stream >> event.epoch >> event.number >> invalid >> event.time.origin);
            event.time.armed = invalid == 0;
            if (good) schedule.times.push_back(event);
        } else if (action == "search") {
            SearchEvent event{};
            good = static_cast<bool>(stream >> event.t0 >> event.threshold >> event.gap);
            for (int code = 0; good && code < kWidthCodes; ++code) good = static_cast<bool>(stream >> event.k[code]);
            if (good && std::any_of(schedule.search.begin(), schedule.search.end(),
                                    [&](const SearchEvent& other) { return other.t0 == event.t0; }))
                usage(where + "one search line per block");
            if (good) schedule.search.push_back(event);
        } else {
            good = false;
        }
        std::string rest;
        if (!good || (stream >> rest))
            usage(where + "expected 'join COUNT a|b INDEX', 'leave COUNT a|b', 'jump COUNT NEW', "
                          "'chan_reset COUNT LAST', 'sys_reset WRITTEN FIRST', 'partial J MASK', "
                          "'ring_jump J', 'reader_view EPOCH NUMBER CHANNEL WORD VALID_FROM' or "
                          "'time EPOCH NUMBER INVALID ORIGIN' or 'search T0 THRESHOLD GAP K0 .. K6'");
        if (action == "join" || action == "leave" || action == "jump" || action == "chan_reset") {
            const CountEvent& event = schedule.counts.back();
            if (event.count % 3) usage(where + "counts are multiples of 3");
            size_t size = schedule.counts.size();
            if (size > 1) {
                const CountEvent& before = schedule.counts[size - 2];
                uint64_t floor = before.kind == CountKind::jump ? before.index : before.count;
                if (event.count < floor) usage(where + "counts must not decrease");
            }
        }
    }
    return schedule;
}

// ADC codes of one polarization by source index, from the injector or a file of int8 codes
class CodeReader {
public:
    CodeReader(const SampleSource* source, int pol, const std::string& path) : source_(source), pol_(pol) {
        if (path.empty()) return;
        std::ifstream file(path, std::ios::binary);
        if (!file) usage("cannot read " + path);
        file_.assign(std::istreambuf_iterator<char>(file), std::istreambuf_iterator<char>());
        from_file_ = true;
    }

    bool get(uint64_t index, int8_t* code, bool* present) {
        if (from_file_) {
            if (index >= file_.size()) return false;
            *code = static_cast<int8_t>(file_[index]);
            *present = true;
            return true;
        }
        if (index < first_ || index >= first_ + codes_.size()) {
            first_ = index;
            codes_.resize(1 << 16);
            present_.resize(1 << 16);
            source_->fill(pol_, first_, codes_.size(), codes_.data(), present_.data());
        }
        *code = codes_[index - first_];
        *present = present_[index - first_] != 0;
        return true;
    }

private:
    const SampleSource* source_;
    int pol_;
    bool from_file_ = false;
    std::vector<char> file_;
    uint64_t first_ = 0;
    std::vector<int8_t> codes_;
    std::vector<uint8_t> present_;
};

FILE* open_output(const std::string& dir, const char* name) {
    std::string path = dir + "/" + name;
    FILE* file = std::fopen(path.c_str(), "w");
    if (!file) {
        std::fprintf(stderr, "frb_model: cannot write %s\n", path.c_str());
        std::exit(1);
    }
    return file;
}

void hex(FILE* file, const uint8_t* bytes, size_t count) {
    for (size_t i = 0; i < count; ++i) std::fprintf(file, "%02x", bytes[i]);
}

}  // namespace

int main(int argc, char** argv) {
    Options options = parse(argc, argv);
    const Config& config = options.config;

    Injector injector(options.seed, options.sigma);
    for (const auto& burst : options.bursts) injector.add_burst(burst);
    for (int pol = 0; pol < 2; ++pol) {
        injector.set_gain(pol, options.gain[pol]);
        for (const auto& absence : options.absences[pol]) injector.add_absence(pol, absence.begin, absence.end);
    }
    CodeReader readers[2] = {CodeReader(&injector, 0, options.adc_file[0]),
                             CodeReader(&injector, 1, options.adc_file[1])};
    Schedule schedule = read_schedule(options.joins);

    FrontEnd front(config);
    front.keep_spectra = false;
    Backend back(config, options.settings, options.threads);
    back.ring().fill_random(options.sram_seed);
    back.kept_trials = options.trials;

    FILE* normalized = open_output(options.out, "normalized.txt");
    FILE* sums = open_output(options.out, "sums.txt");
    FILE* raw = open_output(options.out, "raw.txt");
    FILE* candidates = open_output(options.out, "candidates.txt");
    FILE* datagrams = open_output(options.out, "datagrams.txt");
    FILE* dropped = open_output(options.out, "dropped.txt");

    // parity errors land after their sample is written and before any block it completes
    back.on_written = [&](uint32_t sample) {
        for (const auto& event : options.parity)
            if (event.sample == sample) back.ring().inject_parity_error(event.device, event.address, event.lane);
    };
    back.on_sums = [&](uint32_t t0, int trial, const uint16_t* values) {
        std::fprintf(sums, "%u %d", t0, trial);
        for (int64_t i = 0; i < config.warm + config.tblock; ++i) std::fprintf(sums, " %u", values[i]);
        std::fprintf(sums, "\n");
    };
    back.on_block_done = [&](uint32_t t0) {
        std::fprintf(dropped, "%u %llu\n", t0, static_cast<unsigned long long>(back.sifter().dropped()));
    };
    // each block searches with the settings that the device took for it
    back.on_block_start = [&](uint32_t t0) {
        for (const auto& event : schedule.search) {
            if (event.t0 != t0) continue;
            SearchSettings settings = back.settings();
            settings.threshold = event.threshold;
            settings.gap = event.gap;
            settings.k = event.k;
            back.set_settings(settings);
        }
    };
    back.on_raw = [&](uint32_t t0, const RawCandidate& candidate) {
        std::fprintf(raw, "%u %d %u %d %d\n", t0, candidate.trial, candidate.t, candidate.width_code, candidate.snr);
    };

    // the time state that each candidate met on its way out, by sys epoch and number
    uint32_t epoch = 0;
    auto time_of = [&](uint32_t number) {
        for (const auto& event : schedule.times)
            if (event.epoch == epoch && event.number == number) return event.time;
        return options.origin;
    };
    back.on_candidate = [&](const Candidate& candidate) {
        const Cluster& cluster = candidate.cluster;
        std::fprintf(candidates, "%u %u %d %u %d %d %d %d %u %u %u %u\n", candidate.number, candidate.block_t0,
                     cluster.best.trial, cluster.best.t, cluster.best.width_code, cluster.best.snr, cluster.d_lo,
                     cluster.d_hi, cluster.t_lo, cluster.t_hi, cluster.count, candidate.flags);
        auto payload = candidate_payload(candidate, config, time_of(candidate.number));
        std::fprintf(datagrams, "1 %u ", candidate.number);
        hex(datagrams, payload.data(), payload.size());
        std::fprintf(datagrams, "\n");
    };
    // the reader reads channels from 255 down and the words of each channel in order
    if (!schedule.reader.empty()) {
        back.reader_valid_from = [&](uint32_t number, int channel, int word) {
            uint32_t limit = back.ring().valid_from();
            for (const auto& event : schedule.reader) {
                if (event.epoch != epoch) continue;
                bool reached = event.number != number ? event.number < number
                             : event.channel != channel ? event.channel > channel : event.word <= word;
                if (reached) limit = event.valid_from;
            }
            return limit;
        };
    }
    back.on_cutout = [&](const Candidate& candidate, const std::vector<CutoutChunk>& chunks) {
        for (const auto& chunk : chunks) {
            auto payload = cutout_payload(chunk);
            std::fprintf(datagrams, "2 %u ", candidate.number);
            hex(datagrams, payload.data(), payload.size());
            std::fprintf(datagrams, "\n");
        }
    };

    // integrated samples that a chan reset cut off before they reached sys are dropped, and
    // the statistics and the time constant restart before the first sample after a sys reset
    std::stable_sort(options.shifts.begin(), options.shifts.end(),
                     [](const auto& a, const auto& b) { return a.first < b.first; });
    size_t next_event = 0, next_restart = 0, next_shift = 0;
    front.accept = [&](const IntegratedSpectrum& spectrum) {
        if (next_restart < schedule.sys_resets.size() &&
            !index_before(spectrum.j, schedule.sys_resets[next_restart].first)) {
            front.normalizer().reset();
            front.normalizer().set_shift(static_cast<int>(config.norm_shift));
            while (next_shift < options.shifts.size() &&
                   index_before(options.shifts[next_shift].first, schedule.sys_resets[next_restart].first))
                ++next_shift;
            ++next_restart;
        }
        while (next_shift < options.shifts.size() && !index_before(spectrum.j, options.shifts[next_shift].first))
            front.normalizer().set_shift(options.shifts[next_shift++].second);
        for (size_t i = next_event; i < schedule.counts.size(); ++i)
            if (schedule.counts[i].kind == CountKind::chan_reset)
                return !index_before(static_cast<uint32_t>(schedule.counts[i].index), spectrum.j);
        return true;
    };

    // a sys reset restarts normalization at its first sample. Samples before that reach the
    // ring when they were committed, or in the channels given for a sample cut short.
    size_t next_reset = 0;
    auto ring_share = [&](uint32_t j) -> const std::vector<uint8_t>* {
        for (const auto& [sample, channels] : schedule.sys_resets[next_reset].partial)
            if (sample == j) return &channels;
        return nullptr;
    };
    auto deliver = [&](const NormalizedSample& sample) {
        if (next_reset < schedule.sys_resets.size() && !index_before(sample.j, schedule.sys_resets[next_reset].first)) {
            for (FILE* file : {normalized, sums, raw, candidates, datagrams, dropped}) std::fprintf(file, "reset sys\n");
            back.sys_reset();
            back.set_settings(SearchSettings::nominal(config));
            ++epoch;
            ++next_reset;
            return false;
        }

        const char mode = sample.mode == Mode::dual ? 'd' : sample.mode == Mode::single_a ? 'a' : 'b';
        std::fprintf(normalized, "%u %c %d %d ", sample.j, mode, sample.degraded, sample.warm);
        hex(normalized, sample.x.data(), sample.x.size());
        std::fprintf(normalized, "\n");

        for (uint32_t jump : schedule.ring_jumps)
            if (jump == sample.j) back.ring().mark_jump();
        if (next_reset < schedule.sys_resets.size()) {
            const SysReset& reset = schedule.sys_resets[next_reset];
            const std::vector<uint8_t>* channels = ring_share(sample.j);
            if (!index_before(reset.written, sample.j)) {
                back.push(sample.j, sample.x.data(), sample.degraded, sample.warm, channels ? channels->data() : nullptr);
            } else if (channels) {
                back.ring().store(sample.j, sample.x.data(), channels->data());
            }
            return true;
        }
        back.push(sample.j, sample.x.data(), sample.degraded, sample.warm);
        return true;
    };

    // joined words until enough normalized samples
    bool present[2] = {false, false};
    uint64_t source_index[2] = {0, 0};
    uint64_t count = 0;
    uint32_t produced = 0;
    bool exhausted = false;
    const auto& events = schedule.counts;
    while (produced < options.samples && !exhausted) {
        bool gap_word = false;
        while (next_event < events.size() && events[next_event].count <= count) {
            const CountEvent& event = events[next_event++];
            if (event.kind == CountKind::join || event.kind == CountKind::leave) {
                present[event.pol] = event.kind == CountKind::join;
                source_index[event.pol] = event.index;
            } else if (event.kind == CountKind::chan_reset) {
                front.chan_reset();
                present[0] = present[1] = false;
            } else {
                // a count restore sends one word with neither polarization at the new count
                count = event.index;
                gap_word = true;
                break;
            }
        }
        if (!gap_word && !present[0] && !present[1]) {
            if (next_event == events.size()) break;
            count = events[next_event].count;
            continue;
        }

        JoinedWord word;
        word.n = count;
        for (int pol = 0; pol < 2 && !exhausted && !gap_word; ++pol) {
            if (!present[pol]) continue;
            bool all = true;
            int8_t* codes = pol == 0 ? word.a : word.b;
            for (int i = 0; i < 3; ++i) {
                bool here = false;
                if (!readers[pol].get(source_index[pol] + i, &codes[i], &here)) exhausted = true;
                all = all && here;
            }
            (pol == 0 ? word.present_a : word.present_b) = all;
            if (!all) std::memset(codes, 0, 3);
            source_index[pol] += 3;
        }
        if (exhausted) break;
        front.push(word);
        count += 3;

        while (!front.samples.empty() && produced < options.samples) {
            if (!deliver(front.samples.front())) continue;
            front.samples.pop_front();
            ++produced;
        }
    }

    FILE* summary = open_output(options.out, "summary.txt");
    std::fprintf(summary, "samples %u\nadc_count %llu\nblocks %u\nparity_errors %llu\ndropped %llu\n"
                          "written %u\nvalid_from %u\n",
                 produced, static_cast<unsigned long long>(count), back.blocks_done(),
                 static_cast<unsigned long long>(back.parity_errors()),
                 static_cast<unsigned long long>(back.sifter().dropped()), back.ring().written(),
                 back.ring().valid_from());
    for (FILE* file : {normalized, sums, raw, candidates, datagrams, dropped, summary}) std::fclose(file);

    if (produced < options.samples) {
        std::fprintf(stderr, "frb_model: input ended after %u of %u samples\n", produced, options.samples);
        return 1;
    }
    return 0;
}
