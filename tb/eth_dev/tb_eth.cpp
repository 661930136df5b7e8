#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <functional>
#include <memory>
#include <string>
#include <vector>

#include "Veth_top.h"
#include "Veth_top___024root.h"
#include "frb/back.h"
#include "frb_config.h"
#include "verilated.h"

using Bytes = std::vector<uint8_t>;

#ifdef FRB_REDUCED
static const frb::Config kConfig = frb::kReduced;
#else
static const frb::Config kConfig = frb::kFull;
#endif

static const uint64_t kDevMac = 0x024652420001ull;
static const uint32_t kDevIp = 0xC0A80A02u;
static const uint64_t kHostMac = 0x02000000000Aull;
static const uint32_t kHostIp = 0xC0A80A0Au;
static const uint64_t kOtherMac = 0x02000000000Bull;
static const uint32_t kOtherIp = 0xC0A80A0Bu;

enum Status { OK = 0, STALE = 1, BAD_SESSION = 2, MALFORMED = 3, OPENED = 4 };

static int errors = 0;

#define CHECK(cond, ...)                                   \
    do {                                                   \
        if (!(cond)) {                                     \
            ++errors;                                      \
            std::printf("ERROR line %d: ", __LINE__);      \
            std::printf(__VA_ARGS__);                      \
            std::printf("\n");                             \
        }                                                  \
    } while (0)

static void put(Bytes* bytes, uint64_t value, int size) {
    for (int i = size - 1; i >= 0; --i) bytes->push_back(static_cast<uint8_t>(value >> (8 * i)));
}

static uint64_t get(const Bytes& bytes, size_t offset, int size) {
    uint64_t value = 0;
    for (int i = 0; i < size; ++i) value = (value << 8) | bytes.at(offset + i);
    return value;
}

static uint32_t crc32(const uint8_t* data, size_t length) {
    uint32_t crc = 0xFFFFFFFFu;
    for (size_t i = 0; i < length; ++i) {
        crc ^= data[i];
        for (int bit = 0; bit < 8; ++bit) crc = (crc >> 1) ^ ((crc & 1) ? 0xEDB88320u : 0);
    }
    return ~crc;
}

static uint16_t ip_checksum(const uint8_t* header) {
    uint32_t sum = 0;
    for (int i = 0; i < 20; i += 2) sum += (header[i] << 8) | header[i + 1];
    while (sum >> 16) sum = (sum & 0xFFFF) + (sum >> 16);
    return static_cast<uint16_t>(~sum);
}

// ethernet frame with preamble and fcs, as the phy would present it
static Bytes wire_frame(Bytes frame, bool bad_crc = false) {
    while (frame.size() < 60) frame.push_back(0);
    uint32_t crc = crc32(frame.data(), frame.size());
    if (bad_crc) crc ^= 0x00010000u;
    Bytes wire(7, 0x55);
    wire.push_back(0xD5);
    wire.insert(wire.end(), frame.begin(), frame.end());
    for (int i = 0; i < 4; ++i) wire.push_back(static_cast<uint8_t>(crc >> (8 * i)));
    return wire;
}

enum class UdpSum { kNone, kGood, kBad };

// ones-complement sum over the pseudo-header and the datagram, 0 sent as 0xFFFF
static uint16_t udp_checksum(uint32_t src_ip, uint32_t dst_ip, const uint8_t* udp, size_t length) {
    uint32_t sum = (src_ip >> 16) + (src_ip & 0xFFFF) + (dst_ip >> 16) + (dst_ip & 0xFFFF) + 17 + length;
    for (size_t i = 0; i < length; i += 2) sum += (udp[i] << 8) | (i + 1 < length ? udp[i + 1] : 0);
    while (sum >> 16) sum = (sum & 0xFFFF) + (sum >> 16);
    uint16_t result = static_cast<uint16_t>(~sum);
    return result ? result : 0xFFFF;
}

static Bytes udp_frame(uint64_t src_mac, uint32_t src_ip, uint16_t src_port, const Bytes& payload,
                       uint64_t dst_mac = kDevMac, uint32_t dst_ip = kDevIp,
                       uint16_t dst_port = 5000, UdpSum udp_sum = UdpSum::kNone) {
    Bytes frame;
    put(&frame, dst_mac, 6);
    put(&frame, src_mac, 6);
    put(&frame, 0x0800, 2);
    size_t ip = frame.size();
    put(&frame, 0x4500, 2);
    put(&frame, 28 + payload.size(), 2);
    put(&frame, 0x1234, 2);
    put(&frame, 0x4000, 2);
    put(&frame, 0x4011, 2);
    put(&frame, 0, 2);
    put(&frame, src_ip, 4);
    put(&frame, dst_ip, 4);
    uint16_t sum = ip_checksum(&frame[ip]);
    frame[ip + 10] = static_cast<uint8_t>(sum >> 8);
    frame[ip + 11] = static_cast<uint8_t>(sum);
    put(&frame, src_port, 2);
    put(&frame, dst_port, 2);
    put(&frame, 8 + payload.size(), 2);
    put(&frame, 0, 2);
    frame.insert(frame.end(), payload.begin(), payload.end());
    if (udp_sum != UdpSum::kNone) {
        uint16_t sum = udp_checksum(src_ip, dst_ip, &frame[ip + 20], 8 + payload.size());
        if (udp_sum == UdpSum::kBad) sum ^= 0x0100;
        frame[ip + 26] = static_cast<uint8_t>(sum >> 8);
        frame[ip + 27] = static_cast<uint8_t>(sum);
    }
    return frame;
}

static Bytes arp_request(uint64_t src_mac, uint32_t src_ip, uint32_t target_ip) {
    Bytes frame;
    put(&frame, 0xFFFFFFFFFFFFull, 6);
    put(&frame, src_mac, 6);
    put(&frame, 0x0806, 2);
    put(&frame, 0x0001, 2);
    put(&frame, 0x0800, 2);
    put(&frame, 0x0604, 2);
    put(&frame, 0x0001, 2);
    put(&frame, src_mac, 6);
    put(&frame, src_ip, 4);
    put(&frame, 0, 6);
    put(&frame, target_ip, 4);
    return frame;
}

struct Op {
    uint8_t kind;
    uint16_t address;
    uint32_t data;
};

static Bytes request(uint32_t session, uint32_t seq, const std::vector<Op>& ops) {
    Bytes payload;
    put(&payload, 0x4652, 2);
    put(&payload, 4, 1);
    put(&payload, 1, 1);
    put(&payload, session, 4);
    put(&payload, seq, 4);
    put(&payload, ops.size(), 2);
    put(&payload, 0, 2);
    for (const Op& op : ops) {
        put(&payload, op.kind, 1);
        put(&payload, 0, 1);
        put(&payload, op.address, 2);
        put(&payload, op.data, 4);
    }
    return payload;
}

struct TxFrame {
    Bytes bytes;
    bool error = false;
    uint64_t start = 0;
    uint64_t end = 0;
};

struct Reply {
    bool present = false;
    uint16_t epoch = 0;
    uint32_t session = 0;
    uint32_t seq = 0;
    int status = -1;
    std::vector<Op> ops;
    std::vector<uint8_t> flags;
    Bytes raw;
};

class Bench {
public:
    explicit Bench(double ppm) : top(new Veth_top) {
        rx_period = 8000.0 * (1.0 + ppm * 1e-6);
        top->sys_clk = 0;
        top->eth_rx_clk = 0;
        top->sys_rst_root = 1;
        top->eth_rx_rst = 1;
        top->status = 0x000000F9u;
        top->spec_dropped = 3;
        top->parity_errors_top = 4;
        top->parity_errors_bottom = 7;
        top->dropped_clusters = 22;
        top->pps_alarms = 33;
        top->time_origin = 0x0000000123456789ull;
        top->pps_count = 44;
        top->freq_cap_a = 156250000;
        top->freq_cap_b = 156250001;
        top->freq_chan = 107142857;
        top->freq_eth_rx = 125000000;
        top->eval();
    }

    std::unique_ptr<Veth_top> top;
    double rx_period;
    double now = 0;
    double sys_next = 4000;
    double rx_next = 4000;
    bool rx_high = false;
    uint64_t sys_cycles = 0;

    // receive stream, one entry per rx clock: byte, dv, er
    struct RxByte { uint8_t data; bool dv; bool er; };
    std::deque<RxByte> rx_queue;
    RxByte rx_now{0, false, false};

    // transmit monitor
    std::vector<TxFrame> tx_frames;
    TxFrame tx_current;
    bool tx_active = false;
    uint8_t tx_low = 0;
    bool tx_en = false;

    // cutout chunk buffer, read four cycles after its address as the cutout reader does, and
    // a candidate source with the reader's two credits and reset copy
    Bytes chunk = Bytes(1024, 0);
    std::deque<uint32_t> co_raddr_seen = std::deque<uint32_t>(4, 0);
    int cand_credits = 2;
    bool cand_offer = false, co_offer = false;
    uint32_t cand_next_number = 0;
    unsigned source_reset = 3;
    uint64_t bus_writes = 0;
    bool follow_reset_request = true;
    int sys_reset_hold = 0;
    std::function<void()> on_sys_cycle;

    void send(const Bytes& frame, bool bad_crc = false, int gap = 12) {
        Bytes wire = wire_frame(frame, bad_crc);
        for (uint8_t b : wire) rx_queue.push_back({b, true, false});
        for (int i = 0; i < gap; ++i) rx_queue.push_back({0, false, false});
    }

    void drive_rx(bool rising_half) {
        // data for the next sampling edge, centred between edges as a phy with its own
        // receive delay presents it
        const RxByte& b = rx_now;
        if (rising_half) {
            top->rgmii_rxd = b.data & 0xF;
            top->rgmii_rx_ctl = b.dv;
        } else {
            top->rgmii_rxd = b.data >> 4;
            top->rgmii_rx_ctl = b.dv ^ b.er;
        }
    }

    void sample_tx(bool rising_half) {
        uint8_t nibble = top->rgmii_txd & 0xF;
        bool ctl = top->rgmii_tx_ctl;
        if (rising_half) {
            tx_low = nibble;
            tx_en = ctl;
            return;
        }
        bool er = ctl ^ tx_en;
        uint8_t value = static_cast<uint8_t>(tx_low | (nibble << 4));
        if (tx_en) {
            if (!tx_active) {
                tx_current = TxFrame();
                tx_current.start = sys_cycles;
                tx_active = true;
            }
            tx_current.bytes.push_back(value);
            if (er) tx_current.error = true;
        } else if (tx_active) {
            tx_current.end = sys_cycles;
            tx_frames.push_back(tx_current);
            tx_active = false;
        }
    }

    double tx_sample_due = -1;
    bool tx_sample_rising = false;
    double rx_drive_due = -1;
    bool rx_drive_rising_half = false;
    bool candidate_taken = false;

    void step() {
        double t = std::min(sys_next, rx_next);
        if (rx_drive_due >= 0) t = std::min(t, rx_drive_due);
        if (tx_sample_due >= 0) t = std::min(t, tx_sample_due);
        now = t;

        if (t == sys_next) {
            bool rising = !top->sys_clk;
            if (rising) {
                candidate_taken = false;
                co_raddr_seen.push_back(top->co_raddr);
                co_raddr_seen.pop_front();
                if (top->cand_credit) ++cand_credits;
                if (top->rootp->eth_top__DOT__bus_en && top->rootp->eth_top__DOT__bus_we)
                    ++bus_writes;
            }
            top->sys_clk = rising;
            top->eval();
            if (rising) {
                ++sys_cycles;
                top->co_rdata = chunk[co_raddr_seen.front() & 1023];
                source_reset = ((source_reset << 1) | top->sys_rst_root) & 3;
                top->cand_valid = 0;
                if (co_offer) {
                    top->co_valid = 1;
                    co_offer = false;
                }
                if (source_reset || top->sys_rst_root) {
                    cand_credits = 2;
                } else if (cand_offer && cand_credits > 0) {
                    top->cand_valid = 1;
                    top->cand_num = cand_next_number++;
                    --cand_credits;
                    cand_offer = false;
                    candidate_taken = true;
                }
                // clock_reset holds a requested sys reset for 16 cycles and releases it 3 later
                if (follow_reset_request && (top->reset_request & 1)) {
                    top->sys_rst_root = 1;
                    sys_reset_hold = 19;
                } else if (sys_reset_hold > 0 && --sys_reset_hold == 0) {
                    top->sys_rst_root = 0;
                }
                if (on_sys_cycle) on_sys_cycle();
                top->eval();
            }
            sys_next += 4000;
            tx_sample_due = t + 2000;
            tx_sample_rising = rising;
        } else if (t == rx_next) {
            rx_high = !rx_high;
            top->eth_rx_clk = rx_high;
            top->eval();
            rx_next += rx_period / 2;
            rx_drive_due = t + rx_period / 4;
            rx_drive_rising_half = !rx_high;
        } else if (t == rx_drive_due) {
            // data centred between edges, as a phy with its own receive delay presents it
            if (rx_drive_rising_half) {
                if (!rx_queue.empty()) {
                    rx_now = rx_queue.front();
                    rx_queue.pop_front();
                } else {
                    rx_now = {0, false, false};
                }
            }
            drive_rx(rx_drive_rising_half);
            top->eval();
            rx_drive_due = -1;
        } else {
            sample_tx(tx_sample_rising);
            tx_sample_due = -1;
        }
    }

    void cycles(uint64_t n) {
        uint64_t stop = sys_cycles + n;
        while (sys_cycles < stop) step();
    }

    void release_resets() {
        cycles(4);
        wait_rx_edge();
        top->eth_rx_rst = 0;
        wait_sys_edge();
        top->sys_rst_root = 0;
        cycles(40);
    }

    void wait_sys_edge() {
        uint64_t c = sys_cycles;
        while (sys_cycles == c) step();
    }

    void wait_rx_edge() {
        while (true) {
            bool before = rx_high;
            step();
            if (!before && rx_high) break;
        }
    }

    // frames that arrive after mark, in order
    size_t mark() const { return tx_frames.size(); }

    bool wait_frames(size_t from, size_t count, uint64_t limit = 200000) {
        uint64_t stop = sys_cycles + limit;
        while (tx_frames.size() < from + count && sys_cycles < stop) step();
        return tx_frames.size() >= from + count;
    }
};

// checks every transmitted frame on the way: preamble, fcs, padding
static bool frame_ok(const TxFrame& frame, Bytes* body) {
    const Bytes& b = frame.bytes;
    if (frame.error) return false;
    if (b.size() < 72) return false;
    for (int i = 0; i < 7; ++i)
        if (b[i] != 0x55) return false;
    if (b[7] != 0xD5) return false;
    Bytes data(b.begin() + 8, b.end() - 4);
    uint32_t crc = crc32(data.data(), data.size());
    for (int i = 0; i < 4; ++i)
        if (b[b.size() - 4 + i] != static_cast<uint8_t>(crc >> (8 * i))) return false;
    *body = data;
    return true;
}

struct Datagram {
    bool valid = false;
    uint64_t dst_mac = 0;
    uint32_t dst_ip = 0;
    uint16_t src_port = 0, dst_port = 0;
    Bytes payload;
};

static Datagram decode(const TxFrame& frame) {
    Datagram d;
    Bytes data;
    if (!frame_ok(frame, &data)) return d;
    if (get(data, 12, 2) != 0x0800) return d;
    CHECK(get(data, 6, 6) == kDevMac, "source mac");
    CHECK(ip_checksum(&data[14]) == 0, "ip header checksum");
    CHECK(data[14] == 0x45 && data[23] == 17, "ip version or protocol");
    CHECK(get(data, 26, 4) == kDevIp, "source ip");
    size_t ip_length = get(data, 16, 2);
    size_t udp_length = get(data, 38, 2);
    CHECK(udp_length + 20 == ip_length, "udp length %zu against ip length %zu", udp_length, ip_length);
    CHECK(get(data, 40, 2) == 0, "udp checksum is not zero");
    d.dst_mac = get(data, 0, 6);
    d.dst_ip = static_cast<uint32_t>(get(data, 30, 4));
    d.src_port = static_cast<uint16_t>(get(data, 34, 2));
    d.dst_port = static_cast<uint16_t>(get(data, 36, 2));
    if (udp_length < 8 || 42 + udp_length - 8 > data.size()) return d;
    d.payload.assign(data.begin() + 42, data.begin() + 42 + (udp_length - 8));
    d.valid = true;
    return d;
}

static Reply decode_reply(const TxFrame& frame) {
    Reply r;
    Datagram d = decode(frame);
    if (!d.valid || d.src_port != 5000) return r;
    const Bytes& p = d.payload;
    if (p.size() < 28) return r;
    CHECK(get(p, 0, 2) == 0x4652 && p[2] == 4 && p[3] == 1, "reply header");
    CHECK(get(p, 10, 2) == p.size() - 16, "reply payload length");
    r.present = true;
    r.raw = p;
    r.epoch = static_cast<uint16_t>(get(p, 8, 2));
    r.session = static_cast<uint32_t>(get(p, 16, 4));
    r.seq = static_cast<uint32_t>(get(p, 20, 4));
    r.status = p[24];
    size_t count = get(p, 26, 2);
    CHECK(p.size() == 28 + 8 * count, "reply size %zu for %zu ops", p.size(), count);
    for (size_t i = 0; i < count && 28 + 8 * i + 8 <= p.size(); ++i) {
        size_t o = 28 + 8 * i;
        r.ops.push_back({p[o], static_cast<uint16_t>(get(p, o + 2, 2)),
                         static_cast<uint32_t>(get(p, o + 4, 4))});
        r.flags.push_back(p[o + 1]);
    }
    return r;
}

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    double ppm = 100.0;
    bool corrupt = false;
    for (int i = 1; i < argc; ++i) {
        if (!std::strncmp(argv[i], "+ppm=", 5)) ppm = std::atof(argv[i] + 5);
        if (!std::strcmp(argv[i], "+corrupt")) corrupt = true;
    }
    Bench bench(ppm);
    auto& top = *bench.top;
    std::printf("eth_rx clock offset %+.0f ppm\n", ppm);

    // request and reply over the wire
    uint16_t host_port = 40000;
    auto exchange = [&](const Bytes& payload, uint64_t mac = kHostMac, uint32_t ip = kHostIp) {
        size_t from = bench.mark();
        bench.send(udp_frame(mac, ip, host_port, payload));
        Reply r;
        if (bench.wait_frames(from, 1, 20000)) r = decode_reply(bench.tx_frames[from]);
        bench.cycles(50);
        return r;
    };
    auto no_reply = [&](const Bytes& payload, bool bad_crc = false) {
        size_t from = bench.mark();
        bench.send(udp_frame(kHostMac, kHostIp, host_port, payload), bad_crc);
        bench.cycles(3000);
        return bench.tx_frames.size() == from;
    };
    auto open = [&](uint32_t nonce, uint64_t mac = kHostMac, uint32_t ip = kHostIp) {
        Reply r = exchange(request(0, nonce, {}), mac, ip);
        CHECK(r.present && r.status == OPENED && r.seq == nonce, "open %08x", nonce);
        return r.session;
    };
    auto read_register = [&](uint32_t session, uint32_t seq, uint16_t address) {
        Reply r = exchange(request(session, seq, {{0, address, 0}}));
        CHECK(r.present && r.status == OK && r.ops.size() == 1, "read %02x", address);
        return r.ops.empty() ? 0u : r.ops[0].data;
    };

    bench.release_resets();

    // arp
    {
        size_t from = bench.mark();
        bench.send(arp_request(kHostMac, kHostIp, kDevIp));
        bench.send(arp_request(kHostMac, kHostIp, kDevIp + 1));
        bool got = bench.wait_frames(from, 1, 5000);
        bench.cycles(3000);
        CHECK(got && bench.tx_frames.size() == from + 1, "one arp reply expected, got %zu",
              bench.tx_frames.size() - from);
        Bytes data;
        if (got && frame_ok(bench.tx_frames[from], &data)) {
            CHECK(get(data, 0, 6) == kHostMac && get(data, 12, 2) == 0x0806, "arp reply header");
            CHECK(get(data, 20, 2) == 2, "arp operation");
            CHECK(get(data, 22, 6) == kDevMac && get(data, 28, 4) == kDevIp, "arp sender");
            CHECK(get(data, 32, 6) == kHostMac && get(data, 38, 4) == kHostIp, "arp target");
        } else {
            CHECK(false, "arp reply frame");
        }
        std::printf("arp done\n");
    }

    // bad crc, wrong port and wrong address are dropped
    CHECK(no_reply(request(0, 7, {}), true), "reply to a frame with a bad crc");
    {
        size_t from = bench.mark();
        bench.send(udp_frame(kHostMac, kHostIp, host_port, request(0, 7, {}), kDevMac, kDevIp, 5001));
        bench.send(udp_frame(kHostMac, kHostIp, host_port, request(0, 7, {}), kDevMac, kDevIp + 1));
        bench.send(udp_frame(kHostMac, kHostIp, host_port, request(0, 7, {}), kOtherMac));
        bench.cycles(4000);
        CHECK(bench.tx_frames.size() == from, "reply to a frame not for the register port");
    }

    // open; a repeated open is answered with the number already issued
    uint32_t s1 = open(0x1111);
    CHECK((s1 >> 16) == 1 && (s1 & 0xFFFF) == 1, "first session %08x", s1);
    CHECK(open(0x1111) == s1, "repeated open issued a new session");
    std::printf("session %08x\n", s1);

    // reads, writes, refused writes
    {
        uint64_t writes = bench.bus_writes;
        Reply r = exchange(request(s1, 1, {{1, 0x20, 3000}, {0, 0x20, 0}, {0, 0x00, 0},
                                          {1, 0x00, 5}, {0, 0x99, 0}, {1, 0x29, 100},
                                          {1, 0x29, 128}, {1, 0x37, 0}, {7, 0x20, 0},
                                          {1, 0x36, 5002}, {0, 0x46, 0}}));
        CHECK(r.present && r.status == OK && r.ops.size() == 11, "first request");
        if (r.ops.size() == 11) {
            CHECK(r.ops[0].data == 3000 && r.flags[0] == 0, "threshold write");
            CHECK(r.ops[1].data == 3000, "threshold read");
            CHECK(r.ops[2].data == 0x46524231, "id");
            CHECK(r.ops[3].data == 0x46524231 && r.flags[3] == 2, "write to id refused");
            CHECK(r.flags[4] == 1, "unknown address flagged");
            CHECK(r.ops[5].data == static_cast<uint32_t>(kConfig.cutout_len) && r.flags[5] == 2,
                  "bad cutout length refused");
            CHECK(r.ops[6].data == 128 && r.flags[6] == 0, "cutout length 128");
            CHECK(r.ops[7].data == 40 && r.flags[7] == 2, "rate 0 refused");
            CHECK(r.flags[8] == 4, "unknown op flagged");
            CHECK(r.ops[9].data == 5002, "host port");
            CHECK(r.ops[10].data == 1, "bad frame counter %u", r.ops[10].data);
        }
        CHECK(bench.bus_writes - writes == 6, "bus writes %llu",
              static_cast<unsigned long long>(bench.bus_writes - writes));
        CHECK(top.threshold == 2048, "threshold changed before a block start");
        top.block_start = 1;
        bench.cycles(1);
        top.block_start = 0;
        bench.cycles(1);
        CHECK(top.threshold == 3000 && top.cutout_len == 128, "settings at block start");

        // a duplicate gets the stored reply and is not executed again
        writes = bench.bus_writes;
        Reply again = exchange(request(s1, 1, {{1, 0x20, 3000}, {0, 0x20, 0}, {0, 0x00, 0},
                                              {1, 0x00, 5}, {0, 0x99, 0}, {1, 0x29, 100},
                                              {1, 0x29, 128}, {1, 0x37, 0}, {7, 0x20, 0},
                                              {1, 0x36, 5002}, {0, 0x46, 0}}));
        CHECK(again.present && again.raw == r.raw, "stored reply differs");
        CHECK(bench.bus_writes == writes, "duplicate executed");
    }

    // stale
    {
        Reply r = exchange(request(s1, 2, {{1, 0x28, 9}}));
        CHECK(r.status == OK, "seq 2");
        uint64_t writes = bench.bus_writes;
        r = exchange(request(s1, 1, {{1, 0x28, 10}}));
        CHECK(r.present && r.status == STALE && r.ops.empty(), "stale status %d", r.status);
        CHECK(bench.bus_writes == writes, "stale request executed");
    }

    // a second host opens: the first session is dead except for a repeat of its last request
    {
        uint32_t s2 = open(0x2222, kOtherMac, kOtherIp);
        CHECK(s2 == s1 + 1, "second session %08x", s2);
        uint64_t writes = bench.bus_writes;
        Reply r = exchange(request(s1, 3, {{1, 0x28, 11}}));
        CHECK(r.present && r.status == BAD_SESSION, "old session executed after a new one was issued");
        r = exchange(request(s1, 2, {{1, 0x28, 9}}));
        CHECK(r.present && r.status == OK && r.seq == 2, "repeat of the last request of the old session");
        CHECK(bench.bus_writes == writes, "old session executed");
        r = exchange(request(s2, 1, {{0, 0x28, 0}}), kOtherMac, kOtherIp);
        CHECK(r.present && r.status == OK && !r.ops.empty() && r.ops[0].data == 9, "second host");
        r = exchange(request(s1, 2, {{1, 0x28, 9}}));
        CHECK(r.present && r.status == BAD_SESSION, "old session after the new one started");
        r = exchange(request(0xDEADBEEF, 5, {{1, 0x28, 12}}));
        CHECK(r.present && r.status == BAD_SESSION, "unknown session");
        Bytes bad = request(s2, 2, {{1, 0x28, 12}});
        bad[0] = 0x47;
        r = exchange(bad, kOtherMac, kOtherIp);
        CHECK(r.present && r.status == MALFORMED, "bad magic");
        bad = request(s2, 2, {{1, 0x28, 12}});
        bad[13] = 2;
        r = exchange(bad, kOtherMac, kOtherIp);
        CHECK(r.present && r.status == MALFORMED, "op count past the end");
        CHECK(bench.bus_writes == writes, "rejected request executed");
        s1 = open(0x3333);
    }
    std::printf("session rules done\n");

    // udp checksum: a good or a zero one is executed, a wrong one is dropped and counted, with
    // odd payload lengths and ethernet padding behind a short datagram
    {
        s1 = open(0x5555);
        auto exchange_sum = [&](const Bytes& payload, UdpSum sum) {
            size_t from = bench.mark();
            bench.send(udp_frame(kHostMac, kHostIp, host_port, payload, kDevMac, kDevIp, 5000, sum));
            Reply r;
            if (bench.wait_frames(from, 1, 20000)) r = decode_reply(bench.tx_frames[from]);
            bench.cycles(50);
            return r;
        };
        uint64_t writes = bench.bus_writes;
        Reply r = exchange_sum(request(s1, 1, {{1, 0x28, 31}}), UdpSum::kGood);
        CHECK(r.present && r.status == OK, "request with a good udp checksum");
        size_t from = bench.mark();
        bench.send(udp_frame(kHostMac, kHostIp, host_port, request(s1, 2, {{1, 0x28, 32}}), kDevMac, kDevIp,
                             5000, UdpSum::kBad));
        bench.cycles(3000);
        CHECK(bench.tx_frames.size() == from, "reply to a request with a wrong udp checksum");
        CHECK(bench.bus_writes - writes == 1, "request with a wrong udp checksum executed");
        r = exchange(request(s1, 2, {{0, 0x28, 0}, {0, 0x50, 0}}));
        CHECK(r.present && r.status == OK && r.ops.size() == 2, "request without a udp checksum");
        if (r.ops.size() == 2) {
            CHECK(r.ops[0].data == 31, "value after the dropped request %u", r.ops[0].data);
            CHECK(r.ops[1].data == 1, "BAD_CHECKSUMS %u", r.ops[1].data);
        }
        Bytes odd = request(s1, 3, {{0, 0x28, 0}});
        odd.push_back(0xA5);
        r = exchange_sum(odd, UdpSum::kGood);
        CHECK(r.present && r.status == OK, "odd payload with a good udp checksum");
        r = exchange_sum(request(s1, 4, {}), UdpSum::kGood);
        CHECK(r.present && r.status == OK && r.ops.empty(), "padded frame with a good udp checksum");
    }
    std::printf("udp checksum done\n");

    // candidate ahead of cutout, both against the model payloads
    frb::Candidate candidate;
    candidate.number = 0;
    candidate.cluster.best = {1234, 0x00012345u, 3, -517};
    candidate.cluster.d_lo = 1230;
    candidate.cluster.d_hi = 1240;
    candidate.cluster.t_lo = 0x00012300u;
    candidate.cluster.t_hi = 0x00012350u;
    candidate.cluster.count = 17;
    candidate.flags = frb::kFlagDegraded;
    frb::TimeOrigin origin{true, top.time_origin};
    Bytes expected_candidate = frb::candidate_payload(candidate, kConfig, origin);

    frb::CutoutChunk cutout;
    cutout.candidate = 0;
    cutout.first_channel = 255;
    cutout.channels = 1024 / 128;
    cutout.length = 128;
    cutout.flags = frb::kFlagCutoutLost;
    cutout.start = 0x00011F00u;
    for (int i = 0; i < 1024; ++i) cutout.data.push_back(static_cast<uint8_t>(i * 7 + 3));
    Bytes expected_cutout = frb::cutout_payload(cutout);
    bench.chunk = cutout.data;

    auto present_candidate = [&](const frb::Candidate& c, int flags) {
        top.cand_d = c.cluster.best.trial;
        top.cand_dlo = c.cluster.d_lo;
        top.cand_dhi = c.cluster.d_hi;
        top.cand_t = c.cluster.best.t;
        top.cand_tlo = c.cluster.t_lo;
        top.cand_thi = c.cluster.t_hi;
        top.cand_wcode = c.cluster.best.width_code;
        top.cand_snr = static_cast<uint16_t>(c.cluster.best.snr);
        top.cand_count = c.cluster.count;
        top.cand_flags = flags;
        bench.cand_offer = true;
    };
    auto present_cutout = [&](const frb::CutoutChunk& c) {
        top.co_cand = c.candidate;
        top.co_first = c.first_channel;
        top.co_nchan = c.channels;
        top.co_len = c.length;
        top.co_flags = c.flags;
        top.co_start = c.start;
        bench.co_offer = true;
    };
    // the chunk source registers co_done on entry, so co_valid and the chunk fields change two
    // cycles after co_done was raised
    bool take_candidate = false;
    bool done_seen = false, done_seen_late = false;
    bench.on_sys_cycle = [&]() {
        if (take_candidate && bench.candidate_taken)
            take_candidate = false;
        if (done_seen_late) top.co_valid = 0;
        done_seen_late = done_seen;
        done_seen = top.co_done;
    };

    {
        top.time_invalid = 0;
        present_cutout(cutout);
        present_candidate(candidate, corrupt ? 0 : frb::kFlagDegraded);
        take_candidate = true;
        size_t from = bench.mark();
        CHECK(bench.wait_frames(from, 2, 20000), "candidate and cutout datagrams");
        if (bench.tx_frames.size() >= from + 2) {
            Datagram first = decode(bench.tx_frames[from]);
            Datagram second = decode(bench.tx_frames[from + 1]);
            CHECK(first.valid && second.valid, "datagram frames");
            CHECK(first.dst_mac == 0xFFFFFFFFFFFFull && first.dst_port == 5002 && first.src_port == 5001,
                  "data stream address");
            const Bytes& p = first.payload;
            CHECK(p.size() == 48 && p[2] == 1, "candidate datagram comes first");
            if (p.size() == 48) {
                CHECK(get(p, 4, 4) == 0 && get(p, 8, 2) == 1 && get(p, 10, 2) == 32 && get(p, 12, 4) == 0,
                      "candidate header");
                Bytes body(p.begin() + 16, p.end());
                CHECK(body == expected_candidate, "candidate payload differs from the model");
                if (body != expected_candidate) {
                    for (size_t i = 0; i < body.size() && i < expected_candidate.size(); ++i)
                        if (body[i] != expected_candidate[i])
                            std::printf("  byte %zu: %02x, model %02x\n", i + 16, body[i], expected_candidate[i]);
                }
            }
            const Bytes& q = second.payload;
            CHECK(q.size() == 16 + 1036 && q[2] == 2, "cutout datagram");
            if (q.size() == 1052) {
                CHECK(get(q, 4, 4) == 1 && get(q, 10, 2) == 1036 && get(q, 12, 4) == 0, "cutout header");
                Bytes body(q.begin() + 16, q.end());
                CHECK(body == expected_cutout, "cutout payload differs from the model");
            }
        }
        top.co_valid = 0;
        bench.cycles(2000);
    }

    // health datagram on the second tick
    {
        size_t from = bench.mark();
        top.health_tick = 1;
        bench.cycles(1);
        top.health_tick = 0;
        CHECK(bench.wait_frames(from, 1, 5000), "health datagram");
        if (bench.tx_frames.size() > from) {
            Datagram d = decode(bench.tx_frames[from]);
            const Bytes& p = d.payload;
            CHECK(d.valid && p.size() == 80 && p[2] == 3, "health size");
            if (p.size() == 80) {
                CHECK(get(p, 4, 4) == 2, "health stream number");
                uint32_t words[16];
                for (int i = 0; i < 16; ++i) words[i] = static_cast<uint32_t>(get(p, 16 + 4 * i, 4));
                CHECK(words[0] == 0xFB && words[1] == 11 && words[2] == 22, "health status");
                CHECK(words[3] == 1 && words[4] == 1 && words[5] == 3, "health counters %u %u %u",
                      words[3], words[4], words[5]);
                CHECK(words[6] == 1 && words[7] == 33, "health bad frames");
                CHECK(words[9] == 1 && words[10] == 0x23456789u && words[11] == 44, "health time");
                CHECK(words[12] == 156250000 && words[15] == 125000000, "health clocks");
            }
        }
        bench.cycles(500);
    }
    std::printf("datagrams done\n");

    // rate: cutout datagrams back to back hold 40 % of the link
    {
        size_t from = bench.mark();
        int chunks = 24;
        int served = 0;
        auto previous = bench.on_sys_cycle;
        bool served_seen = false, served_seen_late = false;
        bench.on_sys_cycle = [&]() {
            if (served_seen_late) {
                ++served;
                top.co_valid = served < chunks;
            }
            served_seen_late = served_seen;
            served_seen = top.co_done;
        };
        present_cutout(cutout);
        uint64_t start = bench.sys_cycles;
        while (served < chunks && bench.sys_cycles - start < 400000) bench.step();
        bench.cycles(100);
        bench.on_sys_cycle = previous;
        top.co_valid = 0;
        size_t frames = bench.tx_frames.size() - from;
        CHECK(frames == static_cast<size_t>(chunks), "cutout frames %zu", frames);
        if (frames >= 8) {
            // from the first frame after the burst allowance to the last
            const TxFrame& a = bench.tx_frames[from + 6];
            const TxFrame& b = bench.tx_frames[bench.tx_frames.size() - 1];
            double bytes = 0;
            for (size_t i = from + 6; i < bench.tx_frames.size() - 1; ++i)
                bytes += bench.tx_frames[i].bytes.size() + 12;
            double share = bytes / static_cast<double>(b.start - a.start);
            std::printf("cutout stream share of the link %.3f\n", share);
            CHECK(share <= 0.401 && share >= 0.395, "rate %.3f", share);
        }
        for (size_t i = from; i < bench.tx_frames.size(); ++i) {
            Datagram d = decode(bench.tx_frames[i]);
            CHECK(d.valid && d.payload.size() == 1052, "cutout frame %zu", i - from);
        }
    }
    std::printf("rate done\n");

    // eth_rx reset in mid-frame: the frame is lost, the next one is answered
    {
        Bytes payload = request(s1, 5, {{1, 0x28, 21}});
        size_t from = bench.mark();
        uint64_t writes = bench.bus_writes;
        bench.send(udp_frame(kHostMac, kHostIp, host_port, payload));
        bench.cycles(40);
        top.eth_rx_rst = 1;
        bench.cycles(20);
        bench.wait_rx_edge();
        top.eth_rx_rst = 0;
        bench.cycles(500);
        CHECK(bench.tx_frames.size() == from && bench.bus_writes == writes, "half frame accepted after eth_rx reset");
        Reply r = exchange(request(s1, 6, {{1, 0x28, 22}}));
        CHECK(r.present && r.status == OK, "first frame after eth_rx reset");

        // a frame that starts in the first cycle after the reset ends
        top.eth_rx_rst = 1;
        bench.cycles(10);
        bench.wait_rx_edge();
        top.eth_rx_rst = 0;
        r = exchange(request(s1, 7, {{0, 0x28, 0}}));
        CHECK(r.present && r.status == OK && !r.ops.empty() && r.ops[0].data == 22,
              "frame right after eth_rx reset");
    }

    // sys reset in mid-receive and mid-transmit; the cut frame carries an error
    {
        size_t from = bench.mark();
        bench.send(udp_frame(kHostMac, kHostIp, host_port, request(s1, 8, {{1, 0x28, 23}})));
        bench.cycles(40);
        top.sys_rst_root = 1;
        bench.cycles(5);
        bench.wait_sys_edge();
        top.sys_rst_root = 0;
        bench.cycles(800);
        CHECK(bench.tx_frames.size() == from, "reply after sys reset in mid-receive");

        bench.send(arp_request(kHostMac, kHostIp, kDevIp));
        CHECK(bench.wait_frames(from, 1, 5000), "arp after sys reset");

        from = bench.mark();
        present_cutout(cutout);
        for (int i = 0; i < 40000 && !bench.tx_active; ++i) bench.step();
        bench.cycles(300);
        top.sys_rst_root = 1;
        bool credit_in_reset = false;
        for (int i = 0; i < 6; ++i) {
            bench.wait_sys_edge();
            credit_in_reset |= top.cand_credit;
        }
        CHECK(!credit_in_reset, "candidate credit returned during reset");
        bench.wait_sys_edge();
        top.sys_rst_root = 0;
        top.co_valid = 0;
        // a candidate in the first cycle after the reset
        present_candidate(candidate, frb::kFlagDegraded);
        take_candidate = true;
        bench.cycles(3000);
        CHECK(bench.tx_frames.size() >= from + 2, "frames after sys reset in mid-transmit");
        if (bench.tx_frames.size() >= from + 2) {
            CHECK(bench.tx_frames[from].error, "cut frame ended without an error symbol");
            Datagram d = decode(bench.tx_frames[from + 1]);
            CHECK(d.valid && d.payload.size() == 48 && get(d.payload, 4, 4) == 0,
                  "candidate right after sys reset");
        }
        s1 = open(0x4444);
        CHECK((s1 >> 16) == 3, "epoch after three sys resets %08x", s1);
    }

    // a request that arrives while another executes waits for it, and a third is dropped and
    // counted in RX_DROPPED
    {
        std::vector<Op> reads(64, Op{0, 0x00, 0});
        size_t from = bench.mark();
        bench.send(udp_frame(kHostMac, kHostIp, host_port, request(s1, 1, reads)));
        bench.send(udp_frame(kHostMac, kHostIp, host_port, request(s1, 2, {{1, 0x28, 41}})));
        bench.send(udp_frame(kHostMac, kHostIp, host_port, request(s1, 3, {{1, 0x28, 42}})));
        bench.wait_frames(from, 2, 20000);
        bench.cycles(4000);
        CHECK(bench.tx_frames.size() == from + 2, "%zu replies to three requests, two expected",
              bench.tx_frames.size() - from);
        if (bench.tx_frames.size() >= from + 2) {
            Reply first = decode_reply(bench.tx_frames[from]);
            Reply second = decode_reply(bench.tx_frames[from + 1]);
            CHECK(first.present && first.seq == 1 && first.status == OK && first.ops.size() == 64,
                  "long request executed first");
            CHECK(second.present && second.seq == 2 && second.status == OK, "waiting request executed second");
        }
        Reply r = exchange(request(s1, 3, {{1, 0x28, 42}, {0, 0x48, 0}}));
        CHECK(r.present && r.status == OK && r.ops.size() == 2, "retry of the dropped request");
        if (r.ops.size() == 2)
            CHECK(r.ops[0].data == 42 && r.ops[1].data == 1, "retry wrote %u, RX_DROPPED %u", r.ops[0].data,
                  r.ops[1].data);
    }
    std::printf("waiting request done\n");

    // phy management over the register port: busy, a refused second command, then done
    {
        uint32_t command = (1u << 26) | (1u << 21) | (2u << 16);
        Reply r = exchange(request(s1, 4, {{1, 0x51, command}, {0, 0x52, 0}, {1, 0x51, command}}));
        CHECK(r.present && r.status == OK && r.ops.size() == 3, "mdio request");
        if (r.ops.size() == 3) {
            CHECK(r.flags[0] == 0 && r.ops[0].data == command, "mdio command taken");
            CHECK(((r.ops[1].data >> 16) & 3) == 1, "mdio status %08x while busy", r.ops[1].data);
            CHECK(r.flags[2] == 2, "second mdio command not refused, flags %u", r.flags[2]);
        }
        bench.cycles(5000);
        r = exchange(request(s1, 5, {{0, 0x52, 0}}));
        CHECK(r.present && r.ops.size() == 1 && ((r.ops[0].data >> 16) & 3) == 2, "mdio status after the command");
        s1 = open(0x8888);
    }

    // health datagram while a long request keeps the register bus busy: its words share the
    // read groups with the bus
    {
        s1 = open(0x9999);
        std::vector<Op> reads(64, Op{0, 0x20, 0});
        std::vector<uint64_t> accesses;
        auto previous = bench.on_sys_cycle;
        bench.on_sys_cycle = [&]() {
            if (previous) previous();
            if (top.rootp->eth_top__DOT__bus_en) accesses.push_back(bench.sys_cycles);
        };
        size_t from = bench.mark();
        bench.send(udp_frame(kHostMac, kHostIp, host_port, request(s1, 1, reads)));
        for (int i = 0; i < 40000 && accesses.empty(); ++i) bench.step();
        top.health_tick = 1;
        bench.cycles(1);
        top.health_tick = 0;
        bench.wait_frames(from, 2, 20000);
        bench.on_sys_cycle = previous;
        bool found = false;
        for (size_t i = from; i < bench.tx_frames.size(); ++i) {
            Datagram d = decode(bench.tx_frames[i]);
            if (!d.valid || d.payload.size() != 80 || d.payload[2] != 3) continue;
            found = true;
            const TxFrame& f = bench.tx_frames[i];
            size_t during = 0;
            for (uint64_t c : accesses)
                during += c + 40 >= f.start && c <= f.end;
            CHECK(during >= 4, "%zu bus accesses while the health datagram was read", during);
            uint32_t words[16];
            for (int k = 0; k < 16; ++k) words[k] = static_cast<uint32_t>(get(d.payload, 16 + 4 * k, 4));
            CHECK(words[0] == 0xFB && words[1] == 11 && words[2] == 22 && words[7] == 33,
                  "health words during register reads %08x %u %u %u", words[0], words[1], words[2], words[7]);
            CHECK(words[10] == 0x23456789u && words[11] == 44 && words[12] == 156250000
                  && words[13] == 156250001 && words[14] == 107142857 && words[15] == 125000000,
                  "health time and clocks during register reads");
        }
        CHECK(found, "health datagram during a request");
        bench.cycles(3000);
        s1 = open(0xAAAA);
    }

    // self-reset: the reply leaves before the reset; a retry finds the new epoch
    {
        uint64_t writes = bench.bus_writes;
        size_t from = bench.mark();
        bench.send(udp_frame(kHostMac, kHostIp, host_port, request(s1, 1, {{1, 0x10, 1}})));
        bool reply_first = false, reset_seen = false;
        for (int i = 0; i < 20000 && !reset_seen; ++i) {
            bench.step();
            if (top.sys_rst_root) reset_seen = true;
            if (!reset_seen && bench.tx_frames.size() > from) reply_first = true;
        }
        CHECK(reset_seen && reply_first, "self-reset before its reply");
        if (bench.tx_frames.size() > from) {
            Reply r = decode_reply(bench.tx_frames[from]);
            CHECK(r.present && r.status == OK && r.epoch == 3, "self-reset reply");
        }
        bench.cycles(200);
        CHECK(bench.bus_writes - writes == 1, "self-reset writes");
        from = bench.mark();
        Reply r = exchange(request(s1, 1, {{1, 0x10, 1}}));
        bench.cycles(200);
        CHECK(r.present && r.status == BAD_SESSION && r.epoch == 4, "retry of the self-reset, status %d epoch %u",
              r.status, r.epoch);
        CHECK(bench.bus_writes - writes == 1, "self-reset executed again");
        CHECK(top.threshold == 2048, "registers after self-reset");

        // writable registers read back their reset values from the refilled copy
        s1 = open(0xBBBB);
        r = exchange(request(s1, 1, {{1, 0x20, 777}, {1, 0x37, 55}, {1, 0x10, 1}}));
        CHECK(r.present && r.status == OK && r.ops.size() == 3 && r.ops[0].data == 777 && r.ops[1].data == 55,
              "writes before a self-reset");
        bench.cycles(500);
        s1 = open(0xCCCC);
        r = exchange(request(s1, 1, {{0, 0x20, 0}, {0, 0x27, 0}, {0, 0x31, 0}, {0, 0x37, 0}, {0, 0x2B, 0}}));
        CHECK(r.present && r.status == OK && r.ops.size() == 5, "reads after self-reset");
        if (r.ops.size() == 5) {
            CHECK(r.ops[0].data == 2048 && r.ops[1].data == 8192 && r.ops[2].data == 0x52420001u
                  && r.ops[3].data == 40 && r.ops[4].data == 0 && r.flags[4] == 1,
                  "reset values read back %u %u %08x %u %u", r.ops[0].data, r.ops[1].data, r.ops[2].data,
                  r.ops[3].data, r.ops[4].data);
        }
    }

    // a request held behind a self-reset is lost with the reset and is not executed after it
    {
        s1 = open(0x9999);
        uint64_t writes = bench.bus_writes;
        size_t from = bench.mark();
        bench.send(udp_frame(kHostMac, kHostIp, host_port, request(s1, 1, {{1, 0x10, 1}})));
        bench.send(udp_frame(kHostMac, kHostIp, host_port, request(s1, 2, {{1, 0x28, 77}})));
        bench.cycles(20000);
        CHECK(bench.tx_frames.size() == from + 1, "%zu replies to a self-reset and a held request, one expected",
              bench.tx_frames.size() - from);
        CHECK(bench.bus_writes - writes == 1, "held request executed after the self-reset");
        uint32_t s3 = open(0xaaaa);
        uint32_t gap = read_register(s3, 1, 0x28);
        CHECK(gap == 8, "TRIAL_GAP %u after a held write lost with the reset", gap);
        s1 = s3;
    }

    bench.cycles(100);
    int aborted = 0;
    for (const TxFrame& f : bench.tx_frames) aborted += f.error;
    std::printf("%zu frames sent, %d cut by a reset\n", bench.tx_frames.size(), aborted);
    if (errors) {
        std::printf("FAIL eth_dev: %d errors\n", errors);
        return 1;
    }
    std::printf("PASS eth_dev\n");
    return 0;
}
