#!/usr/bin/env python3
import argparse
import pathlib
import struct
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

INT_LOG2 = 11
TBLOCK = 64
NTRIAL = 40
PPS_SAMPLES = 31250
SAMPLE_NS = 3.2

# whatever the model releases this many samples before the end of a run or of a reset epoch
# must have left the device by then, because a reduced block takes about 20 samples in the engine and a cutout of
# 16 datagrams about 50 at the rate limit
SHORT_MARGIN = 96

HOST_MAC = 0x02AABBCCDDEE
HOST_IP = 0xC0A80A01
HOST_PORT = 40000
DEV_MAC = 0x02_46_52_42_00_01
DEV_IP = 0xC0A80A02

OK, STALE, BAD_SESSION, MALFORMED, OPENED = 0, 1, 2, 3, 4
RESET_BITS = {"sys": 0, "chan": 1, "cap_a": 2, "cap_b": 3, "eth_rx": 4}
ARM_BIT = 8

# register values that never change in the reduced configuration
FIXED_REGISTERS = {0x00: 0x46524231, 0x01: 0x00010001, 0x02: NTRIAL, 0x03: TBLOCK,
                   0x04: (16 << 16) | (10 << 8) | INT_LOG2}

results = []


def check(name, passed, detail=""):
    results.append((name, passed))
    print(f"{'PASS' if passed else 'FAIL'} {name}{': ' + detail if detail else ''}", flush=True)


# frames sent by the host

def ip_checksum(header):
    total = sum(struct.unpack(">10H", header))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


def udp_frame(payload, dst_port=5000):
    ip = bytearray(struct.pack(">BBHHHBBHII", 0x45, 0, 28 + len(payload), 0x1234, 0x4000, 64, 17, 0,
                               HOST_IP, DEV_IP))
    ip[10:12] = struct.pack(">H", ip_checksum(bytes(ip)))
    frame = DEV_MAC.to_bytes(6, "big") + HOST_MAC.to_bytes(6, "big") + b"\x08\x00" + bytes(ip)
    frame += struct.pack(">HHHH", HOST_PORT, dst_port, 8 + len(payload), 0) + payload
    return frame + bytes(max(0, 60 - len(frame)))


def request(session, seq, ops):
    payload = struct.pack(">HBBIIHH", 0x4652, 4, 1, session, seq, len(ops), 0)
    for kind, address, data in ops:
        payload += struct.pack(">BBHI", kind, 0, address, data)
    return payload


def read(address):
    return (0, address, 0)


def write(address, value):
    return (1, address, value & 0xFFFFFFFF)


# register requests at fixed times, with what each reply must hold
class Host:

    def __init__(self):
        self.frames = []
        self.expected = []

    def send(self, time_us, session, seq, ops, expect, corrupt=False, pad=0, at_release=False):
        payload = request(session, seq, ops)
        frame = udp_frame(payload + bytes(max(0, pad - len(payload))))
        self.frames.append((time_us, frame, corrupt, at_release))
        if expect is not None:
            self.expected.append(dict(time_us=time_us, session=session, seq=seq, ops=ops, **expect))

    def write_file(self, path):
        with open(path, "w") as file:
            for time_us, frame, corrupt, at_release in sorted(self.frames, key=lambda item: item[0]):
                file.write(f"{time_us * 1000.0:.1f} {'@' if at_release else ''}{'!' if corrupt else ''}{frame.hex()}\n")


# files written by the testbench and the model

def read_lines(path):
    if not path.exists():
        check(f"file {path.name}", False, "missing")
        return None
    return [line.rstrip("\n") for line in path.read_text().splitlines() if line.strip()]


def read_events(path):
    events = []
    for line in read_lines(path) or []:
        time_ns, text = line.split(" ", 1)
        events.append((float(time_ns), text.split()))
    return events


def decode_frame(hex_text):
    data = bytes.fromhex(hex_text)
    if len(data) < 42 or data[12:14] != b"\x08\x00":
        return None
    header = data[14:34]
    if ip_checksum(header) != 0:
        return dict(error="ip checksum")
    ip_length, = struct.unpack(">H", data[16:18])
    src_port, dst_port, udp_length = struct.unpack(">HHH", data[34:40])
    if udp_length + 20 != ip_length or 14 + ip_length > len(data):
        return dict(error="length")
    payload = data[42:14 + ip_length]
    if len(payload) < 16:
        return dict(error="short payload")
    magic, kind, version, seq, epoch, length, number = struct.unpack(">HBBIHHI", payload[:16])
    if magic != 0x4652 or version != 1 or length != len(payload) - 16:
        return dict(error="datagram header")
    return dict(src_port=src_port, dst_port=dst_port, kind=kind, seq=seq, epoch=epoch,
                number=number, body=payload[16:], dst_mac=int.from_bytes(data[0:6], "big"))


def read_datagrams(path):
    datagrams = []
    for line in read_lines(path) or []:
        time_ns, hex_text = line.split()
        frame = decode_frame(hex_text)
        if frame is None:
            continue
        frame["time_us"] = float(time_ns) / 1000.0
        datagrams.append(frame)
    return datagrams


def run(command, timeout, log, cwd=None):
    with open(log, "w") as file:
        try:
            status = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, timeout=timeout,
                                    cwd=cwd).returncode
        except subprocess.TimeoutExpired:
            check(f"run {pathlib.Path(command[0]).name}", False, f"time-out after {timeout} s")
            return False
    if status != 0:
        tail = pathlib.Path(log).read_text().splitlines()[-5:]
        check(f"run {pathlib.Path(command[0]).name}", False, f"exit {status}: " + " | ".join(tail))
        return False
    return True


# sys reset spans after power-up, each as (asserted, released) in microseconds
def reset_spans(events, domain):
    asserted = [t / 1000.0 for t, f in events if f[:3] == ["reset", domain, "1"]]
    released = [t / 1000.0 for t, f in events if f[:3] == ["reset", domain, "0"]]
    return list(zip(asserted, released[1:]))


# join and reset schedule for the model: the joins from their recorded first words, the
# count events as the testbench saw them, and what sys observed around each reset. Times
# that the model cannot know are taken from the records and said so in the specification.
def replay_schedule(joins, adc_files, events, wrong=None, model_number=lambda epoch, number: number):
    codes = [path.read_bytes() for path in adc_files]
    spectra = [(t / 1000.0, int(f[1])) for t, f in events if f[0] == "spectrum"]
    chan_spans = reset_spans(events, "chan")
    sys_spans = reset_spans(events, "sys")
    counted, chan_restarts = [], []
    for line in joins:
        fields = line.split()
        if fields[0] == "leave":
            counted.append((int(fields[1]), f"leave {fields[1]} {fields[2]}"))
        elif fields[0] == "jump":
            new = int(fields[2]) + (3 if wrong == "jump" else 0)
            counted.append((int(fields[1]), f"jump {fields[1]} {new}"))
        elif fields[0] == "chan_reset":
            number = len(chan_restarts)
            chan_restarts.append((int(fields[1]), int(fields[2])))
            if number >= len(chan_spans):
                check("chan reset seen for every restart", False, line)
                return None
            last = max([j for t, j in spectra if t < chan_spans[number][1]], default=-1)
            last -= 1 if wrong == "chan_reset" else 0
            counted.append((int(fields[1]), f"chan_reset {fields[1]} {last}"))
        elif fields[0] == "join":
            pol = 0 if fields[2] == "a" else 1
            head = bytes.fromhex(fields[3])
            index = codes[pol].find(head)
            if index < 0 or codes[pol].find(head, index + 1) >= 0:
                check(f"join {fields[1]} {fields[2]}", False, "first words not found once in the ADC codes")
                return None
            counted.append((int(fields[1]), f"join {fields[1]} {fields[2]} {index}"))
        else:
            check("join record", False, f"unknown line: {line}")
            return None
    lines = [text for _, text in sorted(counted, key=lambda item: item[0])]

    rings = [f for _, f in events if f[0] == "sys_ring"]
    if len(rings) != len(sys_spans):
        check("ring state recorded at every sys reset", False, f"{len(rings)} records, {len(sys_spans)} resets")
        return None
    full_mask = (1 << 256) - 1
    resets = []
    for (_, released), ring in zip(sys_spans, rings):
        first = next((j for t, j in spectra if t > released), None)
        if first is None:
            check("normalization resumes after the sys reset", False, f"no spectrum after {released:.2f} us")
            return None
        written = int(ring[1])
        first += 1 if wrong == "sys_reset" else 0
        lines.append(f"sys_reset {written} {first}")
        for sample, mask in zip(ring[2::2], ring[3::2]):
            value = int(mask, 16)
            if value != full_mask and (value or int(sample) <= written):
                lines.append(f"partial {sample} {mask}")
        resets.append(dict(written=written, first=first, released=released))
    for _, f in events:
        if f[0] == "ring_jump":
            lines.append(f"ring_jump {int(f[1]) + (1 if wrong == 'ring_jump' else 0)}")
    for t, f in events:
        if f[0] == "reader_view":
            epoch = sum(1 for asserted, _ in sys_spans if asserted < t / 1000.0)
            lines.append(f"reader_view {epoch} {model_number(epoch, int(f[1]))} {' '.join(f[2:5])}")
    settings = [f for _, f in events if f[0] == "block_settings"]
    for number, f in enumerate(settings):
        taken = settings[max(number - 1, 0)] if wrong == "search" else f
        lines.append(f"search {f[1]} {' '.join(taken[2:11])}")
    for t, f in events:
        if f[0] == "cand_take":
            epoch = sum(1 for asserted, _ in sys_spans if asserted < t / 1000.0)
            origin = int(f[5]) + (1 if wrong == "time" else 0)
            lines.append(f"time {epoch} {model_number(epoch, int(f[1]))} {f[3]} {origin}")
    return dict(lines=lines, resets=resets, chan_restarts=chan_restarts, sys_spans=sys_spans)


# releases that the sifter dropped for want of a credit toward the cutout reader, and
# candidates whose cutout the reader skipped with its queue full, by sys epoch. Both depend
# on the output's timing, which the model does not know, so the model's lists are brought
# into line with them before they are compared.
class Outcomes:

    def __init__(self, events, sys_spans, wrong=None):
        self.drops = [dict() for _ in range(len(sys_spans) + 1)]
        self.drop_times = [dict() for _ in range(len(sys_spans) + 1)]
        self.skips = [set() for _ in range(len(sys_spans) + 1)]
        for time_ns, f in events:
            epoch = sum(1 for asserted, _ in sys_spans if asserted < time_ns / 1000.0)
            if f[0] == "release_drop":
                self.drops[epoch][int(f[1])] = tuple(f[2:11]) + (str(int(f[11]) & 1),)
                self.drop_times[epoch][int(f[1])] = time_ns / 1000.0
            elif f[0] == "cutout_skip":
                self.skips[epoch].add(int(f[1]))
        if wrong == "release_drop":
            epoch = next((epoch for epoch, part in enumerate(self.drops) if part), None)
            if epoch is not None:
                first = min(self.drops[epoch])
                del self.drops[epoch][first], self.drop_times[epoch][first]
        if wrong == "skip":
            part = next((part for part in self.skips if part), set())
            part.discard(min(part, default=None))

    def dropped(self, epoch):
        return self.drops[epoch] if epoch < len(self.drops) else {}

    # the device's candidate n is the model's release n counted past the drops before it
    def model_number(self, epoch, number):
        for ordinal in sorted(self.dropped(epoch)):
            if ordinal <= number:
                number += 1
        return number

    # None for a release that the device dropped
    def device_number(self, epoch, number):
        drops = self.dropped(epoch)
        if number in drops:
            return None
        return number - sum(1 for ordinal in drops if ordinal < number)

    def skipped(self, epoch, number):
        return epoch < len(self.skips) and number in self.skips[epoch]


def model_run(args, work, name, joins_path, samples, options):
    out = work / name
    out.mkdir(exist_ok=True)
    for stale in out.glob("*.txt"):
        stale.unlink()
    command = [args.model, "--samples", str(samples), "--adc-a", str(work / "adc_a.bin"),
               "--adc-b", str(work / "adc_b.bin"), "--joins", str(joins_path), "--threads", "2",
               "--out", str(out)] + options
    if not run(command, 600, work / f"{name}.log"):
        return None
    return out


def show(entry):
    if isinstance(entry, tuple):
        return " ".join(item.hex() if isinstance(item, bytes) else str(item) for item in entry)[:160]
    return str(entry)[:160]


# scenarios

def scenario_smoke():
    host = Host()
    session = 0x00010001
    host.send(30, 0, 0x5EED, [], dict(status=OPENED, reply_session=session))
    settings = [read(a) for a in FIXED_REGISTERS] + [read(0x05), write(0x20, 2000), read(0x20)]
    host.send(40, session, 1, settings, dict(status=OK))
    host.send(60, session, 1, settings, dict(status=OK, duplicate_of=1))
    host.send(80, session, 2, [write(0x28, 8), read(0x28), read(0x29)], dict(status=OK))
    host.send(100, session, 1, settings, dict(status=STALE))
    host.send(120, session, 3, [write(0x20, 500)], dict(silent=True, silent_until_us=140), corrupt=True)
    host.send(140, session, 3, [read(0x20), read(0x46)], dict(status=OK, values={0x20: 2000, 0x46: 1}))
    host.send(1520, session, 4, [write(0x10, 1 << ARM_BIT)], dict(status=OK))
    host.send(3050, session, 5, [read(0x47), read(0x49), read(0x4A), read(0x4B)], dict(status=OK))
    return dict(
        samples=1_100_000,
        bursts=["0,80.7,0.002,15", "0.03,195,0.35,40", "0.004,277.5,0.01,20"],
        seed=11, sram_seed=7, run_us=3200,
        plusargs=dict(ppm_a=35, ppm_b=30, ppm_osc=12, ppm_phy=-45, adc_b_start_ps=1234, pps_first_us=50,
                      pps_early_us=2233),
        host=host, threshold=2000, trials=[0, 2, 17, 39],
        parity=(200, 0, (37 << 8) | ((198 >> 2) & 0xFF), 198 & 3),
        pps=dict(early=1, late=0), armed=True, widths={0, 6})


def scenario_modes():
    host = Host()
    session = 0x00010001
    host.send(30, 0, 0x5EED, [], dict(status=OPENED, reply_session=session))
    host.send(150, session, 1, [write(0x10, 1 << ARM_BIT)], dict(status=OK))
    host.send(2450, session, 2, [read(0x47), read(0x4B)], dict(status=OK))
    return dict(
        samples=1_120_000,
        bursts=["0.01,125,0.01,30", "0.01,345,0.01,30"],
        gain_steps=[f"0,{850 * 312},1.02"],
        seed=23, sram_seed=5, run_us=3300,
        plusargs=dict(ppm_a=-15, ppm_b=-15, ppm_osc=20, ppm_phy=30, adc_b_start_ps=2500, pps_first_us=50,
                      stop_a_us=700, start_a_us=1000, stop_a2_us=1700, start_a2_us=1900,
                      stop_b_us=1700, start_b_us=1900),
        host=host, trials=[0, 5, 39], armed=True, extra=modes_checks)


def modes_checks(context):
    events = context["events"]

    def first(name, *fields, after=0.0):
        for time_ns, f in events:
            if time_ns / 1000.0 >= after and f[0] == name and tuple(f[1:1 + len(fields)]) == fields:
                return time_ns / 1000.0
        return None

    # clock a alone: single mode on b while it measures, dual mode within the scaled budget
    back = first("clock_start", "a")
    dual = first("mode", "1", after=back) if back is not None else None
    budget = 10e3 / (1 << (16 - INT_LOG2))
    check("time from clock a's return to dual mode", dual is not None and dual - back <= budget,
          f"{dual - back:.1f} us against {budget:.1f} us" if dual is not None else "dual mode never resumed")
    stop = first("clock_stop", "a")
    modes = [(line.split()[1], time_us) for line, time_us in context["timed_norm"]]
    during = [m for m, t in modes if stop is not None and back is not None and stop + 20 < t < back]
    measuring = [m for m, t in modes if back is not None and dual is not None and back < t < dual]
    check("single mode on b while a is absent", during and set(during) == {"b"}, f"{len(during)} samples")
    check("single mode on b while a is measured", len(measuring) >= 16 and set(measuring) == {"b"},
          f"{len(measuring)} samples before dual mode")
    flagged = [c for c in context["rtl_candidates"] if c[-1] == "1"]
    check("candidate flagged degraded during the absence", bool(flagged), f"{len(flagged)} flagged")

    # both clocks stopped: time invalid, valid-from moved past the gap, count restored at pps
    both = first("clock_stop", "b")
    invalid = first("time", "armed", "1", "invalid", "1", after=both or 0)
    check("time marked invalid while both clocks are stopped", invalid is not None)
    resumed = first("clock_start", "b")
    moved = [(t, f) for t, f in events if resumed is not None and t / 1000.0 > resumed and f[0] == "valid_from"]
    stopped_written = max((int(f[3]) for t, f in events if f[0] == "valid_from" and both is not None
                           and t / 1000.0 < both), default=None)
    check("valid-from moved past the gap", any(int(f[1]) > (stopped_written or 0) + 1 for _, f in moved),
          f"{len(moved)} changes after the return")
    jump = next((int(f[1]) for t, f in events if resumed is not None and t / 1000.0 > resumed and f[0] == "jump"), None)
    steps = [int(f[2]) - int(f[1]) for f in (line.split() for line in context["joins"]) if f[0] == "jump"]
    late_pps = [f for t, f in events if resumed is not None and t / 1000.0 > resumed + 150 and f[0] == "pps"]
    check("sample count restored at the first pps after the return", jump is not None and steps == [jump],
          f"jump reported {jump}, steps of the joined count {steps}")
    check("pps in window after the restore", late_pps and all(abs(int(f[4])) <= 6 for f in late_pps),
          ", ".join(f[4] for f in late_pps[:6]))


# a burst a few samples after the valid-from index that the sys reset of top-resets sets, in
# integrated samples of adc time, which the joined count trails by about 11
RESTART_BURST = 210

# the request held at the sys reset and the open sent as the reset ends
SYS_HELD_US = 1304.01
SYS_HELD_SEQ = 9
SYS_RELEASE_NONCE = 0xF00D


def scenario_resets():
    host = Host()
    session = 0x00010001
    reset = {name: (1 << bit) for name, bit in RESET_BITS.items()}
    host.send(30, 0, 0x5EED, [], dict(status=OPENED, reply_session=session, epoch=1))
    host.send(40, session, 1, [write(0x20, 2100), read(0x20)], dict(status=OK))
    host.send(150, session, 2, [write(0x10, 1 << ARM_BIT)], dict(status=OK))
    host.send(500, session, 3, [write(0x10, reset["cap_a"])], dict(status=OK))
    host.send(800, session, 4, [write(0x10, reset["cap_b"])], dict(status=OK))

    # eth_rx: a long frame is in flight when the reset ends and must be dropped
    host.send(1100, session, 5, [write(0x10, reset["eth_rx"])], dict(status=OK))
    host.send(1101.5, session, 6, [read(0x00)], dict(silent=True), pad=1000)
    host.send(1115, session, 7, [read(0x00), read(0x05)], dict(status=OK, epoch=1))

    # sys: the session, the epoch and every register restart. A request that arrives while the
    # resetting one executes is held and lost with the reset, and an open whose preamble starts
    # as the reset ends is answered in the new epoch.
    host.send(1304, session, 8, [write(0x10, reset["sys"])], dict(status=OK, epoch=1))
    host.send(SYS_HELD_US, session, SYS_HELD_SEQ, [read(0x00)], dict(silent=True))
    host.send(1304.02, 0, SYS_RELEASE_NONCE, [], dict(status=OPENED, reply_session=0x00020001, epoch=2),
              at_release=True)
    host.send(1325, 0x00020001, 1, [read(0x05), read(0x20), read(0x4A)],
              dict(status=OK, epoch=2, values={0x20: 2048}))
    host.send(2450, 0x00020001, 2, [write(0x10, reset["chan"])], dict(status=OK, epoch=2))
    return dict(
        samples=1_150_000,
        bursts=["0.01,90.7,0.01,25", "0.01,193,0.01,30", f"0.01,{RESTART_BURST},0.01,25", "0.01,286,0.01,30",
                "0.01,396,0.01,30"],
        seed=31, sram_seed=9, run_us=3500,
        plusargs=dict(ppm_a=10, ppm_b=10, ppm_osc=-25, ppm_phy=60, adc_b_start_ps=800, pps_first_us=50),
        host=host, trials=[0, 39], threshold=2100, armed=True,
        bad_frames_allowed=1, extra=resets_checks)


def resets_checks(context):
    events = context["events"]

    def resets(domain):
        asserted = [t / 1000.0 for t, f in events if f[:3] == ["reset", domain, "1"]]
        released = [t / 1000.0 for t, f in events if f[:3] == ["reset", domain, "0"]]
        return asserted, released

    # each domain reset alone, after power-up
    spans = {}
    for domain in RESET_BITS:
        asserted, released = resets(domain)
        spans[domain] = list(zip(asserted, released[1:]))
        check(f"{domain} reset once in mid-traffic", len(spans[domain]) == 1,
              ", ".join(f"{a:.2f} to {r:.2f} us" for a, r in spans[domain]))
    alone = all(not (a1 < r2 and a2 < r1) for d1, s1 in spans.items() for d2, s2 in spans.items()
                if d1 < d2 for a1, r1 in s1 for a2, r2 in s2)
    check("no two domains in reset together", alone)

    # capture resets: the polarization leaves and rejoins, the other goes on
    joins = [line.split() for line in context["joins"]]
    for domain, pol in (("cap_a", "a"), ("cap_b", "b")):
        if not spans[domain]:
            continue
        left = [f for f in joins if f[0] == "leave" and f[2] == pol]
        came = [f for f in joins if f[0] == "join" and f[2] == pol]
        check(f"{domain} reset: polarization {pol} leaves and rejoins", len(left) >= 1 and len(came) >= 2,
              f"{len(left)} leaves, {len(came)} joins")

    # chan reset: the count is held, the arming is lost
    restarts = context["replay"]["chan_restarts"]
    check("chan reset: sample count held", len(restarts) == len(spans["chan"]) and
          not any(after < due for after, due in restarts),
          ", ".join(f"due {due}, first word after the reset {after}" for after, due in restarts) or "no restart")
    if spans["chan"]:
        start = spans["chan"][0][0]
        unarmed = [f for t, f in events if t / 1000.0 > start and f[0] == "time" and f[2] == "0"]
        check("chan reset: arming lost", bool(unarmed))

    # sys reset: valid-from set again past everything written before it
    if spans["sys"]:
        start, end = spans["sys"][0]
        before = [int(f[7]) for t, f in events if f[:2] == ["first_cycle", "sys"] and t / 1000.0 > end]
        after = [int(f[1]) for t, f in events if f[0] == "valid_from" and t / 1000.0 > end][:1]
        check("sys reset: valid-from set past the samples written before it",
              bool(before) and bool(after) and after[0] > before[0],
              f"written {before[0] if before else '-'} at the reset, valid-from {after[0] if after else '-'} after")
        later_reset = min([a for domain, span in spans.items() for a, _ in span if a > end], default=1e12)
        after_reset = [d for d in context["datagrams"] if d["kind"] == 1 and end < d["time_us"] < later_reset]
        check("sys reset: candidate numbers restart at 0", bool(after_reset) and after_reset[0]["number"] == 0,
              f"first number after the reset {after_reset[0]['number'] if after_reset else '-'}")
        delay_step = int((ROOT / "gen/tables/delay_table.hex").read_text().split()[-1], 16)
        early = []
        for d in after_reset:
            trial, code, t = struct.unpack(">H", d["body"][0:2])[0], d["body"][2], struct.unpack(">I", d["body"][8:12])[0]
            sweep = t - (1 << code) + 1 - ((trial * delay_step + (1 << 19)) >> 20)
            limit = [int(f[1]) for time_ns, f in events if f[0] == "valid_from"
                     and end < time_ns / 1000.0 < min(d["time_us"], later_reset)]
            if not limit or sweep < limit[-1] or d["epoch"] != 2:
                early.append(f"t {t} sweep {sweep} valid-from {limit[-1] if limit else '-'} epoch {d['epoch']}")
        check("sys reset: no candidate from data before the reset", bool(after_reset) and not early,
              "; ".join(early) or f"{len(after_reset)} candidates after the reset")

        # a burst whose sweep lies wholly after valid-from is found, although the wider boxes
        # ending on it reach the clipped samples before valid-from
        settled = [int(f[1]) for t, f in events if f[0] == "valid_from" and end < t / 1000.0 < later_reset]
        restart_from = settled[-1] if settled else None
        offset = next((int(f[3]) - int(f[1]) for f in reversed([line.split() for line in context["replay"]["lines"]])
                       if f[0] == "join" and f[2] == "a" and int(f[1]) < (restart_from or 0) << INT_LOG2), 0)
        burst_j = ((RESTART_BURST << INT_LOG2) - offset) >> INT_LOG2
        found = []
        for d in after_reset:
            trial, code, t = struct.unpack(">H", d["body"][0:2])[0], d["body"][2], struct.unpack(">I", d["body"][8:12])[0]
            if abs(t - burst_j) <= 2 and trial <= 2:
                found.append(f"d {trial} t {t} width code {code}")
        # register requests around the reset, as Interface states them: a request held behind the
        # resetting one is lost, and an open whose preamble starts in the first cycle after the
        # reset is answered in the new epoch
        order = sorted(context["host"].frames, key=lambda item: item[0])
        held_index = next((i for i, f in enumerate(order) if f[0] == SYS_HELD_US), None)
        ends = {int(f[1]): t / 1000.0 for t, f in events if f[0] == "phy_frame_end"}
        held_end = ends.get(held_index + 1) if held_index is not None else None
        check("sys reset: held request fully received before the reset",
              held_end is not None and held_end < start,
              f"frame ended at {held_end:.2f} us, reset at {start:.2f} us" if held_end else "frame not sent")
        replies = [d for d in context["datagrams"] if d["src_port"] == 5000 and len(d["body"]) >= 12]
        held_replies = [d for d in replies if struct.unpack(">I", d["body"][4:8])[0] == SYS_HELD_SEQ
                        and d["time_us"] > SYS_HELD_US]
        check("sys reset: held request lost with the reset", not held_replies,
              f"{len(held_replies)} replies")
        opened = [d for d in replies if struct.unpack(">I", d["body"][4:8])[0] == SYS_RELEASE_NONCE
                  and d["time_us"] > end]
        first = [f for t, f in events if f[:2] == ["first_cycle", "sys"] and t / 1000.0 > start]
        check("sys reset: open in the first cycle after it answered in the new epoch",
              bool(first) and first[0][3] == "1" and bool(opened) and opened[0]["body"][8] == OPENED
              and opened[0]["epoch"] == 2,
              f"frame on the pins {first[0][3] if first else '-'}, "
              + (f"status {opened[0]['body'][8]} epoch {opened[0]['epoch']} at {opened[0]['time_us']:.2f} us"
                 if opened else "no reply"))

        check("sys reset: burst within 64 samples after valid-from found",
              restart_from is not None and 0 <= burst_j - restart_from < 64 and bool(found),
              f"burst at {burst_j}, valid-from {restart_from}: " + ("; ".join(found) or "not found"))

    # an access offered in the first cycle after each release, or the second for chan,
    # because the capture writes two words in three of its cycles
    for domain, span in spans.items():
        if not span:
            continue
        first_cycle = [f for t, f in events if f[:2] == ["first_cycle", domain] and t / 1000.0 > span[0][0]]
        check(f"{domain} reset: access in the first cycle after it ends", bool(first_cycle) and first_cycle[0][3] == "1",
              " ".join(first_cycle[0][2:]) if first_cycle else "no record")


STATUS = 0x40
ALIGNED = {"a": 1 << 4, "b": 1 << 5}
MODE_WARM = 7 << 9
DUAL_WARM = 5 << 9

# ADC clock stops of top-status, each (clocks, stop in us) and held for STOP_US
STATUS_STOPS = [("a", 600), ("b", 1000), ("ab", 1400)]
STOP_US = 96
STATUS_RESET_US = 2000


def scenario_status():
    host = Host()
    session = 0x00010001
    host.send(30, 0, 0x5EED, [], dict(status=OPENED, reply_session=session))
    host.send(48, session, 1, [read(STATUS)],
              dict(status=OK, bits={STATUS: (0x3C | MODE_WARM, 0)}, label="power-up, nothing aligned, mode 0"))
    seq = 2
    plusargs = {}
    for clocks, stop in STATUS_STOPS:
        stopped = sum(ALIGNED[c] for c in clocks)
        running = sum(ALIGNED.values()) - stopped
        host.send(stop - 10, session, seq, [read(STATUS)],
                  dict(status=OK, bits={STATUS: (0x30, 0x30)}, label="both captures aligned"))
        for after in (5, 45):
            host.send(stop + after, session, seq + 1, [read(STATUS)],
                      dict(status=OK, bits={STATUS: (0x30, running)}, label=f"clock {clocks} stopped {after} us"))
            seq += 1
        seq += 1
        for c in clocks:
            second = "2" if f"stop_{c}_us" in plusargs else ""
            plusargs[f"stop_{c}{second}_us"] = stop
            plusargs[f"start_{c}{second}_us"] = stop + STOP_US

    # NORM_SHIFT 4 before the sys reset, which returns it to 3. The sys reset lands just after
    # a sample, so the read that follows the open at its release comes before the first sample
    # after it.
    host.send(STATUS_RESET_US - 200, session, seq, [write(0x2A, 4), read(0x2A)], dict(status=OK, values={0x2A: 4}))
    seq += 1
    host.send(STATUS_RESET_US - 10, session, seq, [read(STATUS)],
              dict(status=OK, bits={STATUS: (MODE_WARM, DUAL_WARM)}, label="dual and warm before the sys reset"))
    host.send(STATUS_RESET_US, session, seq + 1, [write(0x10, 1 << RESET_BITS["sys"])], dict(status=OK, epoch=1))
    new_session = 0x00020001
    host.send(STATUS_RESET_US + 0.01, 0, 0xBEEF, [], dict(status=OPENED, reply_session=new_session, epoch=2),
              at_release=True)
    host.send(STATUS_RESET_US + 0.02, new_session, 1, [read(STATUS)],
              dict(status=OK, epoch=2, bits={STATUS: (MODE_WARM, 0)}, label="first request after the sys reset"))
    host.send(STATUS_RESET_US + 150, new_session, 2, [read(STATUS), read(0x2A)],
              dict(status=OK, epoch=2, values={0x2A: 3}, bits={STATUS: (MODE_WARM, DUAL_WARM)},
                   label="dual and warm again"))
    return dict(
        samples=760_000,
        bursts=["0.01,190,0.01,30"],
        seed=41, sram_seed=3, run_us=2300,
        plusargs=dict(plusargs, ppm_a=5, ppm_b=5, ppm_osc=-10, ppm_phy=20, adc_b_start_ps=1700, pps_first_us=50),
        host=host, trials=[0, 39], extra=status_checks)


def status_checks(context):
    events = context["events"]
    released = [t / 1000.0 for t, f in events if f[:3] == ["reset", "sys", "0"] and t / 1000.0 > STATUS_RESET_US]
    first = next((t / 1000.0 for t, f in events if f[0] == "spectrum" and released and t / 1000.0 > released[0]), None)
    after = [e for e in context["host"].expected if e["time_us"] == STATUS_RESET_US + 0.02]
    reply = after[0].get("reply_us") if after else None
    shifts = [(t / 1000.0, int(f[1]), int(f[3])) for t, f in events if f[0] == "norm_shift"]
    check("NORM_SHIFT 4 before the sys reset and 3 after it",
          [a for t, a, _ in shifts if t < STATUS_RESET_US] == [4] and released
          and not [a for t, a, _ in shifts if t > released[0]],
          ", ".join(f"{a} from j {j} at {t:.1f} us" for t, a, j in shifts) or "no change")
    check("sys reset: status read before the first sample after it", None not in (first, reply) and reply < first,
          f"reset released at {released[0]:.2f} us, reply at {reply:.2f} us, first sample at {first:.2f} us"
          if released and None not in (first, reply) else "no reset, reply or sample")


# NORM_SHIFT 16 and back to 3 two block periods later, with a burst after the return
SHIFT_WRITES = [(700, 16), (1540, 3)]
SHIFT_BURST = 256


def scenario_shift():
    host = Host()
    session = 0x00010001
    host.send(30, 0, 0x5EED, [], dict(status=OPENED, reply_session=session))
    host.send(690, session, 1, [read(STATUS)],
              dict(status=OK, bits={STATUS: (MODE_WARM, DUAL_WARM)}, label="dual and warm at A = 3"))
    seq = 2
    for time_us, shift in SHIFT_WRITES:
        host.send(time_us, session, seq, [write(0x2A, shift), read(0x2A)], dict(status=OK, values={0x2A: shift}))
        warm = DUAL_WARM if shift < 16 else (1 << 9)
        host.send(time_us + 60, session, seq + 1, [read(STATUS)],
                  dict(status=OK, bits={STATUS: (MODE_WARM, warm)}, label=f"dual, warm {warm >> 11} at A = {shift}"))
        seq += 2
    return dict(
        samples=950_000,
        bursts=[f"0.01,{SHIFT_BURST},0.01,30"],
        seed=53, sram_seed=4, run_us=2900,
        plusargs=dict(ppm_a=-5, ppm_b=-5, ppm_osc=15, ppm_phy=-20, adc_b_start_ps=900, pps_first_us=50),
        host=host, trials=[0, 39], extra=shift_checks)


def shift_checks(context):
    events = context["events"]
    writes = [(int(f[1]), int(f[3])) for _, f in events if f[0] == "shift_written"]
    starts = [(int(f[1]), int(f[5])) for _, f in events if f[0] == "spectrum"]
    applied = [(int(f[1]), int(f[3])) for _, f in events if f[0] == "norm_shift"]
    norm = {int(line.split()[0]): line.split()[3] for line, _ in context["timed_norm"]}

    # each write is used from the first sample started five cycles after it, or later
    first_j = {}
    for shift, cycle in writes:
        due = next((j for j, start in starts if start >= cycle + 5), None)
        got = next((j for value, j in applied if value == shift), None)
        first_j[shift] = got
        check(f"NORM_SHIFT {shift} used from the first sample started 5 cycles after the write",
              due is not None and got == due, f"written in cycle {cycle - 2}, due from j {due}, used from j {got}")
    check("NORM_SHIFT writes seen", [shift for shift, _ in writes] == [shift for _, shift in SHIFT_WRITES],
          ", ".join(f"{shift} in cycle {cycle - 2}" for shift, cycle in writes))
    low, high = first_j.get(16), first_j.get(3)
    cold = [j for j, warm in norm.items() if None not in (low, high) and low <= j < high and warm != "0"]
    warm = [j for j, warm in norm.items() if high is not None and j >= high and warm != "1"]
    check("samples cold at A = 16 and warm again at A = 3", None not in (low, high) and not cold and not warm,
          f"{len(cold)} warm from j {low}, {len(warm)} cold from j {high}")

    # the search resumes: blocks with sram reads after the return, and the burst found
    back_us = next((t / 1000.0 for t, f in events if f[0] == "norm_shift" and int(f[3]) == high),
                   SHIFT_WRITES[1][0])
    blocks = [(int(f[1]), int(f[3])) for t, f in events if f[0] == "block_reads" and t / 1000.0 > back_us]
    check("blocks start again after the write of 3", bool(blocks) and all(reads > 0 for _, reads in blocks),
          ", ".join(f"t0 {t0} with {reads} reads" for t0, reads in blocks) or f"no block after {back_us:.1f} us")
    offset = next((int(f[3]) - int(f[1]) for f in (line.split() for line in context["replay"]["lines"])
                   if f[0] == "join" and f[2] == "a"), 0)
    burst_j = ((SHIFT_BURST << INT_LOG2) - offset) >> INT_LOG2
    found = [c for c in context["rtl_candidates"] if abs(int(c[1]) - burst_j) <= 2 and int(c[4]) <= 2]
    check("burst after the return found", high is not None and burst_j > high and bool(found),
          f"burst at j {burst_j}: " + ("; ".join(f"d {c[0]} ({c[4]} to {c[5]}) t {c[1]} width code {c[2]}"
                                                for c in found) or "not found"))


def scenario_powerup():
    host = Host()
    session = 0x00010001
    host.send(30, 0, 0x5EED, [], dict(status=OPENED, reply_session=session))
    host.send(48, session, 1, [read(STATUS)],
              dict(status=OK, bits={STATUS: (0x3C | MODE_WARM, 0)}, label="nothing aligned, mode 0"))
    return dict(samples=40_000, bursts=[], seed=43, sram_seed=3, run_us=60,
                plusargs=dict(ppm_a=5, ppm_b=5, ppm_osc=-10, ppm_phy=20, adc_b_start_ps=1700),
                host=host, trials=[0], sim_seeds=list(range(1, 13)))


def scenario_phy():
    # one drop of lock before phy_rst_n is released and one after
    return dict(samples=40_000, bursts=[], seed=43, sram_seed=3, run_us=60,
                plusargs=dict(ppm_osc=-10, lock_drop_us=5, lock_drop2_us=40, lock_drop_ns=100),
                host=Host(), trials=[0], sim_seeds=[None])


# the threshold held under the noise: K_W4 to K_W6 raised about sixfold to twelvefold, so S/N
# saturates at almost every trial and time and each block forms far more raw candidates than
# the sifter may take
RAW_BUDGET = 768
RAW_BURST = 1536
BLOCK_US = TBLOCK * (1 << INT_LOG2) * SAMPLE_NS / 1000.0
FLOOD_K = [65536, 46341, 32768, 23170, 100000, 100000, 100000]
FLOOD_THRESHOLD = 2500
FLOOD_SETTINGS_US = 250

# the first block's last sample is written near 581 us and the block starts after a staging
# refill of about 69 us. The reads fall 455 us after each such write, after the longest
# block allowed is done and before the next block starts, so none has a block in flight.
FLOOD_FIRST_READ_US = 1036
STATUS_WARM = 1 << 11

# a block that sifts n raw candidates is done within L + W(n) clocks of the write of its last
# sample, with L its lag (Search backend specification, section "Sifter budget"), and its
# count reaches the register file a few clocks later
SYS_CLOCK_US = 8e-3
COUNTER_PATH_US = 1.0


ENGINE_BLOCK_CLOCKS = 20588


def block_work(sifted):
    return ENGINE_BLOCK_CLOCKS + 30 * sifted + 93 * NTRIAL + 83


# settings once the statistics are warm and before the first block. A flood releases up to
# 16 candidates every other block, more cutouts than the output can carry, so the output runs
# at the full link to keep every queued cutout within the reduced ring
def send_flood_settings(host, session):
    settings = [read(0x40), write(0x20, FLOOD_THRESHOLD)]
    settings += [write(0x21 + code, FLOOD_K[code]) for code in (4, 5, 6)]
    settings += [write(0x28, 0), write(0x37, 100), read(0x20), read(0x25), read(0x26), read(0x27),
                 read(0x28), read(0x37)]
    host.send(FLOOD_SETTINGS_US, session, 1, settings,
              dict(status=OK, values={0x20: FLOOD_THRESHOLD, 0x25: FLOOD_K[4], 0x26: FLOOD_K[5],
                                      0x27: FLOOD_K[6], 0x28: 0, 0x37: 100}))


def scenario_flood(blocks=40):
    host = Host()
    session = 0x00010001
    host.send(30, 0, 0x5EED, [], dict(status=OPENED, reply_session=session))

    send_flood_settings(host, session)

    # one read of the counter every block period
    reads = blocks + 2
    for number in range(reads):
        host.send(round(FLOOD_FIRST_READ_US + number * BLOCK_US, 2), session, 2 + number, [read(0x42)],
                  dict(status=OK))
    run_us = round(FLOOD_FIRST_READ_US + reads * BLOCK_US)
    return dict(
        samples=int(run_us * 1000 / SAMPLE_NS * 1.05),
        bursts=[], sigma=10,
        seed=41, sram_seed=3, run_us=run_us,
        plusargs=dict(ppm_a=20, ppm_b=18, ppm_osc=-10, ppm_phy=25, adc_b_start_ps=1700, pps_first_us=50),
        host=host, trials=[0, 39], threshold=FLOOD_THRESHOLD, gap=0, k=FLOOD_K,
        cutouts_outstanding=CUTOUTS_OUTSTANDING, extra=lambda context: flood_checks(context, blocks))


def register_reads(context, address):
    values = []
    replies = [d for d in context["datagrams"] if d["src_port"] == 5000 and len(d["body"]) >= 12]
    for expect in context["host"].expected:
        positions = [n for n, (kind, at, _) in enumerate(expect["ops"]) if kind == 0 and at == address]
        if not positions:
            continue
        reply = next((d for d in replies if d["time_us"] > expect["time_us"]
                      and struct.unpack(">I", d["body"][4:8])[0] == expect["seq"]), None)
        value = None
        if reply is not None and len(reply["body"]) >= 20 + 8 * positions[0]:
            value = struct.unpack(">I", reply["body"][16 + 8 * positions[0]:20 + 8 * positions[0]])[0]
        values.append((expect["time_us"], reply["time_us"] if reply else None, value))
    return values


# the settings reach the first block, and only after the statistics are warm
def check_flood_settings(context):
    starts = [(t / 1000.0, int(f[1])) for t, f in context["events"] if f[0] == "block_start"]
    status = register_reads(context, 0x40)
    settings_reply = status[0][1] if status else None
    check("flood settings written while warm and before the first block",
          bool(status) and status[0][2] is not None and status[0][2] & STATUS_WARM != 0
          and bool(starts) and settings_reply is not None and settings_reply < starts[0][0],
          f"STATUS {status[0][2]:#010x}, reply at {settings_reply:.2f} us, first block at "
          f"{starts[0][0]:.2f} us" if status and status[0][2] is not None and starts else "no reply or no block")


# each new written index of the ring writer with its time, and the time by which sample j
# had been written
def ring_writes(events):
    return [(t / 1000.0, int(f[1])) for t, f in events if f[0] == "ring_written"]


def written_at(written, sample):
    return next((t for t, j in written if j >= sample), None)


# each candidate datagram's time from the writing of its best member's sample, in block
# periods, and the candidates whose best member was never written
def candidate_latencies(sent, written, period):
    latencies, unknown = [], []
    for d in sent:
        trial, code, t = struct.unpack(">H", d["body"][0:2])[0], d["body"][2], struct.unpack(">I", d["body"][8:12])[0]
        at = written_at(written, t)
        if at is None:
            unknown.append(f"candidate {d['number']} t {t}")
            continue
        latencies.append(((d["time_us"] - at) / period, d["number"], trial, t, code, d["time_us"]))
    return latencies, unknown


# raw candidates that the model sifts in each block
def model_raw_per_block(context):
    per_block = {}
    for line in read_lines(pathlib.Path(context["full"]) / "raw.txt") or []:
        if line != "reset sys":
            per_block[int(line.split()[0])] = per_block.get(int(line.split()[0]), 0) + 1
    return per_block


def flood_checks(context, blocks):
    events = context["events"]
    period = BLOCK_US * (1.0 - context["plusargs"]["ppm_a"] * 1e-6)
    run_us = context["run_us"]
    check_flood_settings(context)
    starts = [(t / 1000.0, int(f[1])) for t, f in events if f[0] == "block_start"]

    # every block starts within one block period of the writing of its last sample
    written = ring_writes(events)
    lags, late, missing = [], [], []
    if starts:
        t0 = starts[0][1]
        started = {first: t for t, first in starts}
        steps = [b - a for (_, a), (_, b) in zip(starts, starts[1:])]
        if any(step != TBLOCK for step in steps):
            missing.append(f"t0 steps {sorted(set(steps))}")
        while True:
            due = written_at(written, t0 + TBLOCK - 1)
            if due is None or due + period > run_us:
                if t0 in started and due is not None:
                    lags.append(started[t0] - due)
                break
            if t0 not in started:
                missing.append(f"t0 {t0} written at {due:.1f} us")
            else:
                lags.append(started[t0] - due)
                if started[t0] - due > period:
                    late.append(f"t0 {t0} {started[t0] - due:.1f} us")
            t0 += TBLOCK
    check("every block starts within one block period of its last sample",
          len(lags) >= blocks and not late and not missing,
          f"{len(lags)} blocks, lag {min(lags, default=0):.1f} to {max(lags, default=0):.1f} us "
          f"against {period:.1f} us" + (", late: " + ", ".join(late[:4]) if late else "")
          + (", not started: " + ", ".join(missing[:4]) if missing else ""))

    # the model's raw-candidate list holds what the bucket let through
    per_block = model_raw_per_block(context)

    # the lag that each block may have, from L' <= max(0, L + 30 (n - B) - s), and the time
    # by which it must be done
    clock_us = SYS_CLOCK_US * (1.0 + context["plusargs"]["ppm_osc"] * 1e-6)
    slack = BLOCK_US / SYS_CLOCK_US - block_work(RAW_BUDGET)
    due_by, lag = {}, 0.0
    for _, first in starts:
        ready = written_at(written, first + TBLOCK - 1)
        if ready is None:
            break
        sifted = per_block.get(first, 0)
        due_by[first] = ready + (lag + block_work(sifted)) * clock_us
        lag = max(0.0, lag + 30 * (sifted - RAW_BUDGET) - slack)

    # the engine hands out a block's last group by then
    ends = {int(f[1]): t / 1000.0 for t, f in events if f[0] == "block_end"}
    ready_at = {first: written_at(written, first + TBLOCK - 1) for _, first in starts}
    spans = [(ends[first] - ready_at[first], due_by[first] - ready_at[first], first)
             for _, first in starts if first in ends and first in due_by]
    slow = [f"t0 {first} {span:.1f} against {allowed:.1f} us" for span, allowed, first in spans if span > allowed]
    check("every block handed out within L + W(n) of its last sample",
          len(spans) >= blocks and not slow,
          f"{len(spans)} blocks, {min(spans)[0]:.1f} to {max(spans)[0]:.1f} us, L + W(n) "
          f"{min(a for _, a, _ in spans):.1f} to {max(a for _, a, _ in spans):.1f} us"
          + (", over: " + ", ".join(slow[:4]) if slow else "") if spans else "no block finished")

    counts = [per_block.get(first, 0) for _, first in starts[1:]]
    check("raw candidates at the budget in every block after the first",
          bool(counts) and min(counts) >= RAW_BUDGET,
          f"{min(counts, default=0)} to {max(counts, default=0)} raw candidates a block in the model, "
          f"{len(counts)} blocks")

    # DROPPED_CLUSTERS against the model's count after each block. A read must hold every
    # block whose sifter had finished and no block that had not started. A release that the
    # device dropped for want of room at the cutout reader is in the model's list and not in
    # the device's, and is added to the upper bound.
    model_dropped = []
    for line in read_lines(pathlib.Path(context["full"]) / "dropped.txt") or []:
        if line == "reset sys":
            break
        model_dropped.append((int(line.split()[0]), int(line.split()[1])))
    if context["wrong"] == "dropped":
        model_dropped = model_dropped[:1] + [(first, count + 1) for first, count in model_dropped[1:]]
    model_by_t0 = dict(model_dropped)
    releases = [line.split() for line in read_lines(pathlib.Path(context["full"]) / "candidates.txt") or []]
    released_by_t0 = {}
    for fields in releases:
        if fields[0] != "reset":
            released_by_t0[int(fields[1])] = released_by_t0.get(int(fields[1]), 0) + 1
    device_released = len(context["rtl_released"][0]) if context["rtl_released"] else 0
    wrong, compared, exact = [], 0, 0
    for request_us, reply_us, value in register_reads(context, 0x42):
        if reply_us is None or value is None:
            wrong.append(f"read at {request_us:.1f} us unanswered")
            continue
        done = [first for first, t in due_by.items() if t + COUNTER_PATH_US <= request_us]
        begun = [first for t, first in starts if t < reply_us]
        if any(first not in model_by_t0 for first in begun):
            wrong.append(f"read at {request_us:.1f} us: a started block has no model count")
            break
        low = model_by_t0[done[-1]] if done else 0
        high = model_by_t0[begun[-1]] if begun else 0
        offered = sum(released_by_t0.get(first, 0) for first in begun)
        high += max(0, offered - device_released)
        compared += 1
        exact += low == high
        if not low <= value <= high:
            wrong.append(f"read at {request_us:.1f} us: {value}, model {low} to {high}")
    final = model_dropped[-1] if model_dropped else (None, 0)
    check("DROPPED_CLUSTERS against the model", compared >= blocks and not wrong,
          "; ".join(wrong[:4])
          or f"{compared} reads, {exact} with no block in flight, model {final[1]} after block {final[0]}")


# THRESHOLD 960 with the widths at their reset values and TRIAL_GAP 0, so every block releases
# several small clusters of noise, each with a cutout of 16 datagrams, and the output is
# saturated from the second block on
BACKLOG_THRESHOLD = 960
BACKLOG_READS = 8

# a cutout of each of the last candidates that the reader took may be unfinished at the end
# of a run: 16 in the queue, one being read and the last chunk of the one before on the link
CUTOUT_QUEUE = 16
CUTOUTS_OUTSTANDING = CUTOUT_QUEUE + 2

# a block's sifter is done within this time of the engine's last group in top-backlog
BACKLOG_SETTLE_US = 20.0


def scenario_backlog():
    host = Host()
    session = 0x00010001
    host.send(30, 0, 0x5EED, [], dict(status=OPENED, reply_session=session))
    settings = [write(0x20, BACKLOG_THRESHOLD), write(0x28, 0), read(0x20), read(0x28)]
    host.send(FLOOD_SETTINGS_US, session, 1, settings,
              dict(status=OK, values={0x20: BACKLOG_THRESHOLD, 0x28: 0}))

    # DROPPED_CLUSTERS once every block period, at the same points as in top-flood
    for number in range(BACKLOG_READS):
        host.send(round(FLOOD_FIRST_READ_US + number * BLOCK_US, 2), session, 2 + number, [read(0x42)],
                  dict(status=OK))
    run_us = round(FLOOD_FIRST_READ_US + BACKLOG_READS * BLOCK_US)
    return dict(
        samples=int(run_us * 1000 / SAMPLE_NS * 1.05),
        bursts=[], sigma=10,
        seed=41, sram_seed=3, run_us=run_us,
        plusargs=dict(ppm_a=20, ppm_b=18, ppm_osc=-10, ppm_phy=25, adc_b_start_ps=1700, pps_first_us=50),
        host=host, trials=[0, 39], threshold=BACKLOG_THRESHOLD, gap=0,
        cutouts_outstanding=CUTOUTS_OUTSTANDING, extra=backlog_checks)


def backlog_checks(context):
    events = context["events"]
    outcomes = context["outcomes"]
    starts = [(t / 1000.0, int(f[1])) for t, f in events if f[0] == "block_start"]
    ends = {int(f[1]): t / 1000.0 for t, f in events if f[0] == "block_end"}

    settings = next((e for e in context["host"].expected if e["time_us"] == FLOOD_SETTINGS_US), None)
    reply_us = settings.get("reply_us") if settings else None
    check("backlog settings before the first block", reply_us is not None and bool(starts) and reply_us < starts[0][0],
          f"reply at {reply_us:.2f} us, first block at {starts[0][0]:.2f} us"
          if reply_us is not None and starts else "no reply or no block")

    skips = sum(len(part) for part in outcomes.skips)
    released = sum(len(part) for part in context["rtl_released"])
    check("cutouts skipped with the queue full", skips >= 1,
          f"{skips} of {released} released candidates without a cutout")
    drops = sorted(t for part in outcomes.drop_times for t in part.values())
    check("no release dropped", not drops,
          f"{len(drops)} releases dropped, the first at {drops[0]:.1f} us" if drops else "none")

    # each read of DROPPED_CLUSTERS falls between blocks, so it must equal the model's count
    # after the last block started before the reply plus the releases dropped before the request
    model_dropped = {}
    for line in read_lines(pathlib.Path(context["full"]) / "dropped.txt") or []:
        if line == "reset sys":
            break
        model_dropped[int(line.split()[0])] = int(line.split()[1])
    wrong, compared = [], []
    for request_us, reply_us, value in register_reads(context, 0x42):
        begun = [first for t, first in starts if t < (reply_us or request_us)]
        if reply_us is None or value is None:
            wrong.append(f"read at {request_us:.1f} us unanswered")
            continue
        if begun and ends.get(begun[-1], request_us) + BACKLOG_SETTLE_US > request_us:
            wrong.append(f"read at {request_us:.1f} us while block {begun[-1]} was in flight")
            continue
        expected = (model_dropped.get(begun[-1]) if begun else 0)
        logged = sum(1 for t in drops if t < request_us)
        if expected is None or value != expected + logged:
            wrong.append(f"read at {request_us:.1f} us: {value}, model {expected} and {logged} dropped releases")
        compared.append(value)
    check("DROPPED_CLUSTERS against the model and the dropped releases",
          len(compared) == BACKLOG_READS and not wrong,
          "; ".join(wrong[:4]) or f"{len(compared)} reads, {compared[0]} to {compared[-1]}")


# the flood of top-flood, with the noise on both ADCs stopped 19 block periods after the
# first block's last sample is written, so that every cluster drains
DRAIN_FLOOD_BLOCKS = 19
DRAIN_STOP_US = 8550
DRAIN_BLOCKS = 6
LATENCY_BLOCKS = 4

# from the first sample wholly after the stop the normalizer's output stays at or below 64
# in every channel, so no S/N reaches the threshold once a block's boxes and delays lie past
# the stop
QUIET_AFTER_US = 2 * BLOCK_US


def scenario_drain():
    host = Host()
    session = 0x00010001
    host.send(30, 0, 0x5EED, [], dict(status=OPENED, reply_session=session))
    send_flood_settings(host, session)

    stop = int(DRAIN_STOP_US * 1000 / SAMPLE_NS)
    run_us = round(DRAIN_STOP_US + DRAIN_BLOCKS * BLOCK_US)
    return dict(
        samples=int(run_us * 1000 / SAMPLE_NS * 1.05),
        bursts=[], sigma=10, gain_steps=[f"0,{stop},0", f"1,{stop},0"],
        seed=41, sram_seed=3, run_us=run_us,
        plusargs=dict(ppm_a=20, ppm_b=18, ppm_osc=-10, ppm_phy=25, adc_b_start_ps=1700, pps_first_us=50),
        host=host, trials=[0, 39], threshold=FLOOD_THRESHOLD, gap=0, k=FLOOD_K,
        cutouts_outstanding=CUTOUTS_OUTSTANDING, extra=drain_checks)


def drain_checks(context):
    events = context["events"]
    period = BLOCK_US * (1.0 - context["plusargs"]["ppm_a"] * 1e-6)
    check_flood_settings(context)

    # the flood holds until the stop and ends after it
    starts = [(t / 1000.0, int(f[1])) for t, f in events if f[0] == "block_start"]
    per_block = model_raw_per_block(context)
    flooded = [per_block.get(first, 0) for t, first in starts[1:] if t < DRAIN_STOP_US]
    check("raw candidates at the budget in every flood block after the first",
          len(flooded) >= DRAIN_FLOOD_BLOCKS - 1 and min(flooded, default=0) >= RAW_BUDGET,
          f"{len(flooded)} blocks, {min(flooded, default=0)} to {max(flooded, default=0)} raw candidates a block "
          f"in the model")
    quiet = [(first, per_block.get(first, 0)) for t, first in starts if t > DRAIN_STOP_US + QUIET_AFTER_US]
    check("no raw candidate in the blocks after the stop", len(quiet) >= 3 and not any(n for _, n in quiet),
          f"{len(quiet)} blocks from t0 {quiet[0][0] if quiet else '-'}, "
          f"{sum(n for _, n in quiet)} raw candidates in the model")

    # every release has left by the end of the run
    outcomes = context["outcomes"]
    releases = [line.split() for line in read_lines(pathlib.Path(context["full"]) / "candidates.txt") or []]
    sent = [d for d in context["datagrams"] if d["src_port"] == 5001 and d["kind"] == 1]
    expected = [f for f in releases if f[0] != "reset" and outcomes.device_number(0, int(f[0])) is not None]
    check("every release sent by the end of the run", bool(sent) and len(sent) == len(expected),
          f"{len(sent)} candidate datagrams, {len(expected)} releases in the model")

    # candidates all through the flood
    early = [d["time_us"] for d in sent if d["time_us"] < DRAIN_STOP_US]
    flood_from = starts[0][0] if starts else DRAIN_STOP_US
    marks = [flood_from] + [t for t in early if t > flood_from] + [DRAIN_STOP_US]
    gap, gap_from, gap_to = max((b - a, a, b) for a, b in zip(marks, marks[1:]))
    check(f"candidates sent at least every {LATENCY_BLOCKS} block periods during the flood",
          bool(early) and gap <= LATENCY_BLOCKS * period,
          f"{len(early)} candidate datagrams before the stop at {DRAIN_STOP_US} us, longest gap "
          f"{gap / period:.2f} block periods ({gap_from:.1f} to {gap_to:.1f} us)")

    # each candidate leaves within four block periods of the writing of its best member
    written = ring_writes(events)
    latencies, unknown = candidate_latencies(sent, written, period)
    late = [entry for entry in latencies if entry[0] > LATENCY_BLOCKS]
    worst = max(latencies, default=None)
    detail = "no candidate"
    if worst:
        detail = (f"{len(latencies)} candidates, {len(late)} late, largest {worst[0]:.2f} block periods "
                  f"(candidate {worst[1]}, d {worst[2]} t {worst[3]} width code {worst[4]}, "
                  f"sent at {worst[5]:.1f} us)")
    if unknown:
        detail += ", best member never written: " + ", ".join(unknown[:4])
    check(f"every candidate within {LATENCY_BLOCKS} block periods of its best member",
          bool(latencies) and not late and not unknown, detail)


# a saturated burst at the top trial early in block N, whose entry outlives the block, and a
# chan reset near the end of the block after it, so that the next block starts out of step at
# t0 + 132 with a full bucket and a flood of raw candidates. THRESHOLD 32767 keeps every block
# up to N free of noise candidates, so the bucket is full when the burst comes.
CARRY_T0 = 140
CARRY_QUIET_US = 40
CARRY_SETTINGS_US = 1600
CARRY_RESET_US = 1821
CARRY_RUN_US = 4300
CARRY_THRESHOLD = 1500
CARRY_K = 119000
CARRY_LATENCY_BLOCKS = 3.50
CARRY_JUMP_BLOCKS = 2.50

# the burst reaches the band bottom inside sample t0 + 2 at the join offset of this run, about
# 11 samples of adc time, and the channelizer's delay puts its peak in t0 + 3
TRIAL_DM = (1 << INT_LOG2) / 312.5e6 * 1e3 / (4.149 * (0.625 ** -2 - 0.78125 ** -2))
CARRY_ARRIVAL = 153.95
CARRY_BURST = f"{39 * TRIAL_DM:.6f},{CARRY_ARRIVAL},0.002,2500"


def scenario_carry():
    host = Host()
    session = 0x00010001
    host.send(30, 0, 0x5EED, [], dict(status=OPENED, reply_session=session))
    host.send(CARRY_QUIET_US, session, 1, [write(0x20, 32767), read(0x20)], dict(status=OK, values={0x20: 32767}))

    # flood settings after block N has started, taken by the first block after the jump
    settings = [read(STATUS), write(0x20, CARRY_THRESHOLD)] + [write(0x21 + code, CARRY_K) for code in (4, 5, 6)]
    settings += [write(0x28, 0), read(0x20), read(0x25), read(0x26), read(0x27), read(0x28), read(0x37)]
    host.send(CARRY_SETTINGS_US, session, 2, settings,
              dict(status=OK, values={0x20: CARRY_THRESHOLD, 0x25: CARRY_K, 0x26: CARRY_K, 0x27: CARRY_K,
                                      0x28: 0, 0x37: 40},
                   bits={STATUS: (STATUS_WARM, STATUS_WARM)}, label="flood settings while warm"))

    # chan reset between the writes of t0 + 124 and t0 + 125
    host.send(CARRY_RESET_US, session, 3, [write(0x10, 1 << RESET_BITS["chan"])], dict(status=OK))
    return dict(
        samples=int(CARRY_RUN_US * 1000 / SAMPLE_NS * 1.05),
        bursts=[CARRY_BURST], sigma=10,
        seed=61, sram_seed=6, run_us=CARRY_RUN_US,
        plusargs=dict(ppm_a=20, ppm_b=18, ppm_osc=-10, ppm_phy=25, adc_b_start_ps=1700, pps_first_us=50),
        host=host, trials=[0, 39], cutouts_outstanding=CUTOUTS_OUTSTANDING, extra=carry_checks)


def carry_checks(context):
    events = context["events"]
    period = BLOCK_US * (1.0 - context["plusargs"]["ppm_a"] * 1e-6)
    t0 = CARRY_T0
    after_jump = t0 + 2 * TBLOCK + 4
    starts = [(t / 1000.0, int(f[1])) for t, f in events if f[0] == "block_start"]
    firsts = [first for _, first in starts]
    started = dict((first, t) for t, first in starts)
    ends = {int(f[1]): t / 1000.0 for t, f in events if f[0] == "block_end"}
    written = ring_writes(events)
    per_block = model_raw_per_block(context)
    raw = [line.split() for line in read_lines(pathlib.Path(context["full"]) / "raw.txt") or [] if line != "reset sys"]
    releases = [line.split() for line in read_lines(pathlib.Path(context["full"]) / "candidates.txt") or []
                if line != "reset sys"]

    # block N, with a full bucket from the two blocks before it
    check("block N after two blocks without raw candidates",
          firsts[2:3] == [t0] and not any(per_block.get(first, 0) for first in firsts[:2]),
          f"blocks from t0 {', '.join(str(first) for first in firsts[:4])}, raw candidates "
          f"{', '.join(str(per_block.get(first, 0)) for first in firsts[:3])} in the model")

    # settings of each block as the sifter took its start
    taken = {int(f[1]): (int(f[2]), int(f[3]), [int(k) for k in f[4:11]]) for _, f in events if f[0] == "block_settings"}
    quiet = [taken.get(first) for first in firsts[:3]]
    flood = taken.get(after_jump)
    check("THRESHOLD 32767 up to block N, flood settings from the block after the jump",
          all(entry is not None and entry[0] == 32767 and entry[1] == 8 for entry in quiet) and flood is not None
          and flood[:2] == (CARRY_THRESHOLD, 0) and flood[2][4:] == [CARRY_K] * 3,
          ", ".join(f"t0 {first}: {entry[0]} gap {entry[1]}" if entry else f"t0 {first}: none"
                    for first, entry in zip(firsts[:3] + [after_jump], quiet + [flood])))
    request = next((e for e in context["host"].expected if e["time_us"] == CARRY_SETTINGS_US), None)
    reply_us = request.get("reply_us") if request else None
    chan = reset_spans(events, "chan")
    reset_us = chan[0][0] if chan else None
    check("settings reply after block N started and before the chan reset",
          None not in (reply_us, reset_us) and t0 in started and started[t0] < reply_us < reset_us,
          f"block N at {started.get(t0, 0):.1f} us, reply at {reply_us:.1f} us, reset at {reset_us:.1f} us"
          if None not in (reply_us, reset_us) else "no reply or no chan reset")

    # the burst: one or two saturated raw candidates at the top trials and t0 + 3
    offset = next((int(f[3]) - int(f[1]) for f in (line.split() for line in context["replay"]["lines"])
                   if f[0] == "join" and f[2] == "a"), 0)
    bottom = (round(CARRY_ARRIVAL * (1 << INT_LOG2)) - offset) >> INT_LOG2
    own = [f for f in raw if int(f[0]) == t0]
    check("burst saturates at trial 38 or 39 and t0 + 3",
          bottom == t0 + 2 and 1 <= len(own) <= 2
          and all(int(f[1]) in (38, 39) and int(f[2]) == t0 + 3 and int(f[4]) == 32767 for f in own),
          f"band bottom at t0 + {bottom - t0}, raw candidates of block N: "
          + ("; ".join(f"d {f[1]} t {f[2]} width code {f[3]} S/N {f[4]}" for f in own) or "none"))

    # its entry meets neither release condition in block N
    gap = quiet[2][1] if quiet[2] else None
    burst = next((f for f in releases if int(f[2]) in (38, 39) and int(f[3]) == t0 + 3), None)
    sent = [d for d in context["datagrams"] if d["src_port"] == 5001 and d["kind"] == 1]
    burst_sent = next((d for d in sent if burst is not None and d["number"] == int(burst[0])), None)
    check("burst entry carried past the end of block N",
          None not in (burst, gap, burst_sent, reset_us) and int(burst[9]) + gap + 64 >= t0 + TBLOCK
          and int(burst[3]) >= t0 and burst_sent["time_us"] > reset_us,
          f"candidate {burst[0]}, t {burst[8]} to {burst[9]}, gap {gap}, block N ended at {ends.get(t0, 0):.1f} us, "
          f"sent at {burst_sent['time_us']:.1f} us" if None not in (burst, gap, burst_sent) else "no candidate of the burst")

    # the chan reset lands with t0 + 125 next to be written, the written index jumps and the
    # next block starts out of step
    before = [j for t, j in written if reset_us is not None and t < reset_us]
    after = [j for t, j in written if reset_us is not None and t > reset_us]
    sequence = before[-1:] + after[:4]
    steps = [b - a for a, b in zip(sequence, sequence[1:]) if b - a != 1]
    moved = [int(f[1]) for t, f in events if f[0] == "valid_from" and reset_us is not None and t / 1000.0 > reset_us]
    check("chan reset: written index jumps and valid-from passes t0 + 128",
          len(chan) == 1 and before[-1:] == [t0 + 124] and len(steps) == 1 and steps[0] in (3, 4)
          and bool(moved) and moved[0] > t0 + 128,
          f"written t0 + {before[-1] - t0 if before else '-'} at the reset, then "
          f"{', '.join(f't0 + {j - t0}' for j in after[:4])}, valid-from t0 + {moved[0] - t0 if moved else '-'}")
    check("next block after N starts at t0 + 132",
          firsts[3:4] == [after_jump] and t0 + TBLOCK not in firsts,
          f"blocks {', '.join(str(first) for first in firsts[2:6])}")

    # the block after the jump sifts a full bucket's worth of flood with every entry in use
    bucket = {int(f[1]): int(f[2]) for _, f in events if f[0] == "bucket"}
    used = {int(f[1]): int(f[2]) for _, f in events if f[0] == "sifter_used"}
    sifted = per_block.get(after_jump, 0)
    check("block t0 + 132 sifts from a full bucket with all 16 entries in use",
          bucket.get(after_jump) == RAW_BURST and used.get(after_jump) == 16 and sifted > RAW_BUDGET,
          f"bucket {bucket.get(after_jump)} at its first group, {sifted} raw candidates sifted in the model, "
          f"{used.get(after_jump)} entries in use")

    # every candidate leaves within the bound of the write of its best member's sample
    bound = CARRY_LATENCY_BLOCKS
    latencies, unknown = candidate_latencies(sent, written, period)
    late = [entry for entry in latencies if entry[0] > bound]
    worst = max(latencies, default=None)
    burst_latency = next((entry for entry in latencies if burst_sent is not None and entry[1] == burst_sent["number"]), None)
    detail = "no candidate"
    if worst:
        detail = (f"{len(latencies)} candidates, {len(late)} late, largest {worst[0]:.2f} block periods "
                  f"(candidate {worst[1]}, d {worst[2]} t {worst[3]} width code {worst[4]}, sent at {worst[5]:.1f} us), "
                  + (f"burst {burst_latency[0]:.2f}" if burst_latency else "burst not sent"))
    if unknown:
        detail += ", best member never written: " + ", ".join(unknown[:4])
    check(f"every candidate within {bound:.2f} block periods of its best member",
          bool(latencies) and burst_latency is not None and not late and not unknown, detail)

    # the entry carried over the jump has the tighter bound of a carried entry
    check(f"carried burst within {CARRY_JUMP_BLOCKS:.2f} block periods of its best member",
          burst_latency is not None and burst_latency[0] <= CARRY_JUMP_BLOCKS,
          f"{burst_latency[0]:.2f} block periods" if burst_latency else "burst not sent")

    # and none that was due by the end of the run is missing
    outcomes = context["outcomes"]
    numbers = {d["number"] for d in sent}
    due, missing = 0, []
    for f in releases:
        at = written_at(written, int(f[3]))
        if at is None or at + bound * period >= context["run_us"]:
            continue
        due += 1
        number = outcomes.device_number(0, int(f[0]))
        if number is None or number not in numbers:
            missing.append(f"release {f[0]} d {f[2]} t {f[3]}")
    check("no candidate overdue at the end of the run", due > 0 and not missing,
          f"{due} releases due by {context['run_us'] - bound * period:.1f} us, {len(missing)} not sent"
          + (": " + ", ".join(missing[:4]) if missing else ""))


SCENARIOS = {"smoke": scenario_smoke, "modes": scenario_modes, "resets": scenario_resets,
             "status": scenario_status, "shift": scenario_shift, "powerup": scenario_powerup,
             "phy": scenario_phy, "flood": scenario_flood, "backlog": scenario_backlog,
             "drain": scenario_drain, "carry": scenario_carry}


# every sample still in the ring must hold the last normalized byte written for it, with
# even parity
def check_ring(work, rtl_norm, scenario, valid_from):
    rows = read_lines(work / "rtl_sram.txt")
    if rows is None:
        return
    words = [[int(field, 16) for field in row.split()] for row in rows]
    samples = {int(line.split()[0]): bytes.fromhex(line.split()[4]) for line in rtl_norm}
    last = int(rtl_norm[-1].split()[0])
    planted = None
    if scenario.get("parity"):
        _, device, address, lane = scenario["parity"]
        planted = (device, address, lane)
    wrong, compared = [], 0
    for j in range(max(min(samples), last - (1 << 10) + 8, valid_from), last):
        if j not in samples:
            continue
        for k in range(256):
            device, address, lane = k & 1, ((k >> 1) << 8) | ((j >> 2) & 0xFF), j & 3
            field = (words[address][device] >> (9 * lane)) & 0x1FF
            good = bin(field).count("1") % 2 == 0 or (device, address, lane) == planted
            compared += 1
            if field & 0xFF != samples[j][k] or not good:
                wrong.append((j, k, field))
    check("ring contents", not wrong, f"{compared} bytes, {len(wrong)} wrong"
          + (f", first j {wrong[0][0]} channel {wrong[0][1]} field {wrong[0][2]:03x}" if wrong else ""))


# each reply goes to the earliest request before it that carries its sequence number. A
# request marked optional may go unanswered, and one marked silent must.
def check_replies(datagrams, host, prefix=""):
    replies = [d for d in datagrams if d["src_port"] == 5000]
    stored = {}
    for expect in host.expected:
        name = f"{prefix}reply at {expect['time_us']} us" + (f" ({expect['label']})" if "label" in expect else "")
        kind_seq = expect["seq"]
        found = None
        for reply in replies:
            if reply["time_us"] > expect["time_us"] and len(reply["body"]) >= 12:
                if struct.unpack(">I", reply["body"][4:8])[0] == kind_seq:
                    found = reply
                    break
        if expect.get("silent"):
            if found is not None and found["time_us"] < expect.get("silent_until_us", 1e12):
                check(name, False, "a reply came to a frame that must be dropped")
                replies.remove(found)
            else:
                check(name, True, "no reply, as required")
            continue
        if found is None:
            check(name, expect.get("optional", False), "no reply")
            continue
        replies.remove(found)
        reply, body = found, found["body"]
        session, seq, status, _, count = struct.unpack(">IIBBH", body[:12])
        problems = []
        if reply["kind"] != 4 or reply["dst_port"] != HOST_PORT or reply["seq"] != 0 or reply["number"] != 0:
            problems.append("not a register reply to the host")
        if status not in expect.get("statuses", [expect["status"]]):
            problems.append(f"status {status} against {expect['status']}")
        if "epoch" in expect and reply["epoch"] != expect["epoch"]:
            problems.append(f"epoch {reply['epoch']} against {expect['epoch']}")
        if status == OPENED and session != expect["reply_session"]:
            problems.append(f"session {session:#x} against {expect['reply_session']:#x}")
        if status == OK:
            if session != expect["session"] or count != len(expect["ops"]):
                problems.append("session or count")
            values = {}
            for number, (kind, address, data) in enumerate(expect["ops"]):
                op = body[12 + 8 * number:20 + 8 * number]
                if len(op) < 8:
                    problems.append("operation missing")
                    break
                got_kind, flags, got_address, value = struct.unpack(">BBHI", op)
                if got_kind != kind or got_address != address or flags != 0:
                    problems.append(f"operation {number} echo or flags {flags}")
                if kind == 0:
                    values[address] = value
            for address, value in FIXED_REGISTERS.items():
                if address in values and values[address] != value:
                    problems.append(f"register {address:#x} reads {values[address]:#x}")
            for address, value in expect.get("values", {}).items():
                if values.get(address) != value:
                    problems.append(f"register {address:#x} reads {values.get(address)} against {value}")
            for address, (mask, value) in expect.get("bits", {}).items():
                if address not in values or values[address] & mask != value:
                    read_value = f"{values[address]:#010x}" if address in values else "nothing"
                    problems.append(f"register {address:#x} reads {read_value}, bits {mask:#x} must be {value:#x}")
            expect["read"] = values
            expect["reply_us"] = reply["time_us"]
            if 0x05 in values and values[0x05] != reply["epoch"]:
                problems.append("epoch register differs from the header")
            if "duplicate_of" in expect and body != stored.get(expect["duplicate_of"]):
                problems.append("repeat does not return the stored reply")
            stored.setdefault(seq, body)
        shown = "".join(f", {address:#x} reads {values[address]:#010x}" for address in expect.get("bits", {})
                        if address in values)
        check(name, not problems, "; ".join(problems) or f"status {status}{shown}")
    check(f"{prefix}no unexpected replies", not replies, f"{len(replies)} replies left unmatched")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("scenario", choices=sorted(SCENARIOS))
    parser.add_argument("--bin", required=True)
    parser.add_argument("--stimulus", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--compare-only", action="store_true",
                        help="compare the files of an earlier run without simulating again")
    parser.add_argument("--corrupt-expected", action="store_true",
                        help="change one byte of the expected datagrams, to see the comparison fail")
    parser.add_argument("--wrong-event", choices=["chan_reset", "sys_reset", "jump", "ring_jump", "time", "norm_shift",
                                                  "dropped", "release_drop", "skip", "search"],
                        help="give the model one event or one block's dropped count a step off, or leave one "
                             "dropped release or skipped cutout unlogged, to see the comparison fail")
    args = parser.parse_args()

    scenario = SCENARIOS[args.scenario]()
    work = pathlib.Path(args.work).resolve() / args.scenario
    work.mkdir(parents=True, exist_ok=True)
    if scenario.get("sim_seeds"):
        return powerup_runs(args, scenario, work)
    if not args.compare_only:
        simulate(args, scenario, work)
    return compare(args, scenario, work)


def simulate(args, scenario, work):
    for stale in work.glob("rtl_*.txt"):
        stale.unlink()
    gen = work / "gen"
    if not gen.exists():
        gen.symlink_to(ROOT / "gen")

    # stimulus
    command = [args.stimulus, "--samples", str(scenario["samples"]), "--seed", str(scenario["seed"]),
               "--sram-seed", str(scenario["sram_seed"]), "--out", str(work)]
    if scenario.get("sigma") is not None:
        command += ["--sigma", str(scenario["sigma"])]
    for burst in scenario["bursts"]:
        command += ["--burst-snr", burst]
    for step in scenario.get("gain_steps", []):
        command += ["--gain-step", step]
    if not run(command, 300, work / "stimulus.log"):
        return
    scenario["host"].write_file(work / "phy_send.txt")

    # testbench
    plusargs = dict(scenario["plusargs"], run_us=scenario["run_us"], out=str(work),
                    adc_a=str(work / "adc_a.bin"), adc_b=str(work / "adc_b.bin"),
                    sram_t=str(work / "sram_t.hex"), sram_b=str(work / "sram_b.hex"),
                    trials=",".join(str(d) for d in scenario["trials"]))
    if scenario.get("parity"):
        plusargs["parity"] = ",".join(str(v) for v in scenario["parity"])
    command = [str(pathlib.Path(args.bin).resolve())] + [f"+{k}" if v is None else f"+{k}={v}"
                                                          for k, v in plusargs.items()]
    run(command, args.timeout, work / "tb.log", cwd=work)


# Short runs from power-up, one for each random initial state of the simulator, checked on
# their register replies. A check inside the RTL that fires at the first edge of sys or chan
# sees the random state of registers that no reset has reached yet, so reports in the first
# 10 ns are listed and allowed, and the run goes on past them.
FIRST_EDGES_FS = 10_000_000


def powerup_runs(args, scenario, work):
    for seed in scenario["sim_seeds"]:
        run_work = work / f"seed{seed}" if seed is not None else work
        run_work.mkdir(exist_ok=True)
        plusargs = dict(scenario["plusargs"])
        if seed is not None:
            plusargs.update({"verilator+rand+reset+2": None, f"verilator+seed+{seed}": None,
                             "verilator+error+limit+1000": None})
        if not args.compare_only:
            simulate(args, dict(scenario, plusargs=plusargs), run_work)
        prefix = f"seed {seed}: " if seed is not None else ""
        log = (run_work / "tb.log").read_text() if (run_work / "tb.log").exists() else "ERROR no testbench log"
        early, late = [], []
        for line in log.splitlines():
            if "ERROR" not in line and "%Error" not in line:
                continue
            stamp = line.split("]")[0].lstrip("[") if line.startswith("[") else ""
            if seed is not None and stamp.isdigit() and int(stamp) < FIRST_EDGES_FS and "%Error: " in line:
                early.append(line.split("%Error: ")[1].split(":")[0])
            elif not (seed is not None and line.startswith("%Error: ") and line.endswith("Verilog $stop")):
                late.append(line)
        check(f"{prefix}testbench log free of errors" + (" after the first clock edges" if seed is not None else ""),
              not late, late[0] if late else f"{len(early)} reports at the first edges"
              + (f" ({', '.join(early)})" if early else ""))
        events = read_events(run_work / "rtl_events.txt")
        check(f"{prefix}testbench reached the end", any(fields[0] == "end" for _, fields in events))
        check_replies(read_datagrams(run_work / "phy_recv.txt"), scenario["host"], prefix)
        check_phy_reset(events, prefix)
    return finish()


# phy_rst_n against the lock of the simulation PLL, in oscillator edges: low from power-up,
# high on the edge after the synchronized lock has been high for PHY_RESET_CYCLES (two
# synchronizer stages and the output register), and low again within three edges of a drop
# of lock
PHY_RESET_CYCLES = 1 << 8
LOCK_SYNC_EDGES = 3


def check_phy_reset(events, prefix=""):
    start = next((f for _, f in events if f[:2] == ["phy_reset", "start"]), None)
    check(f"{prefix}phy_rst_n low at power-up", start is not None and start[2] == "0",
          f"phy_rst_n {start[2]}, lock {start[4]}" if start else "no record")
    locks = [(int(f[1]), int(f[3])) for t, f in events if f[0] == "pll_lock" and t > 0]
    changes = [(int(f[1]), int(f[3]), f[5]) for t, f in events if f[0] == "phy_reset" and f[1] != "start" and t > 0]
    expected = []
    for number, (value, edges) in enumerate(locks):
        following = locks[number + 1][1] if number + 1 < len(locks) else None
        due = edges + LOCK_SYNC_EDGES + PHY_RESET_CYCLES
        if value == 1 and (following is None or following > due):
            expected.append((1, due, due))
        elif value == 0 and expected and expected[-1][0] == 1:
            expected.append((0, edges, edges + 3))
    good = len(changes) == len(expected) and all(
        value == want and first <= edges <= last and (value == 0 or on_edge == "1")
        for (value, edges, on_edge), (want, first, last) in zip(changes, expected))
    names = {0: "fall", 1: "rise"}
    check(f"{prefix}phy_rst_n against the lock", bool(expected) and good,
          "due " + (", ".join(f"{names[w]} {a}" + (f"..{b}" if b != a else "") for w, a, b in expected) or "nothing")
          + "; seen " + (", ".join(f"{names[v]} {e}" + ("" if o == "1" else " off an edge") for v, e, o in changes)
                         or "nothing") + " (oscillator edges)")


def compare(args, scenario, work):
    log = (work / "tb.log").read_text() if (work / "tb.log").exists() else "ERROR no testbench log"
    check("testbench log free of errors", "ERROR" not in log and "%Error" not in log,
          next((line for line in log.splitlines() if "ERROR" in line or "%Error" in line), ""))

    events = read_events(work / "rtl_events.txt")
    end = [fields for _, fields in events if fields[0] == "end"]
    if not end:
        check("testbench reached the end", False)
        return finish()
    summary = dict(zip(end[0][1::2], end[0][2::2]))
    check("adc files long enough", summary["ended_a"] == "0" and summary["ended_b"] == "0")
    check("sram models saw no protocol violation", summary["sram_errors"] == "0")
    check("phy saw no bad frame", int(summary["phy_bad"]) <= scenario.get("bad_frames_allowed", 0),
          f"{summary['phy_bad']} bad frames")

    # join and reset schedule for the model, with the device's candidate numbers taken to the
    # model's
    outcomes = Outcomes(events, reset_spans(events, "sys"), args.wrong_event)
    replay = replay_schedule(read_lines(work / "rtl_joins.txt") or [], [work / "adc_a.bin", work / "adc_b.bin"],
                             events, args.wrong_event, outcomes.model_number)
    if replay is None:
        return finish()
    (work / "joins.txt").write_text("".join(line + "\n" for line in replay["lines"]))
    check("joins recorded", sum(1 for line in replay["lines"] if line.startswith("join")) >= 2,
          f"{len(replay['lines'])} events")
    sys_spans = replay["sys_spans"]

    def epoch_at(time_us):
        return sum(1 for asserted, _ in sys_spans if asserted < time_us)

    rtl_norm = read_lines(work / "rtl_normalized.txt") or []
    norm_times = [float(line.split()[1]) / 1000.0 for line in read_lines(work / "rtl_normalized_times.txt") or []]
    timed_norm = list(zip(rtl_norm, norm_times))
    if not rtl_norm:
        check("normalized samples from the rtl", False, "none")
        return finish()
    last_j = int(rtl_norm[-1].split()[0])

    # model runs: one to find the length, then the full length, and one that ends a margin
    # before the end of each reset epoch, whose lists the rtl must have sent by then
    options = []
    if scenario.get("threshold") is not None:
        options += ["--threshold", str(scenario["threshold"])]
    if scenario.get("gap") is not None:
        options += ["--gap", str(scenario["gap"])]
    if scenario.get("k"):
        options += ["--k", ",".join(str(k) for k in scenario["k"])]
    options += ["--sram-seed", str(scenario["sram_seed"]), "--trials", ",".join(str(d) for d in scenario["trials"])]
    if scenario.get("parity"):
        options += ["--parity", ",".join(str(v) for v in scenario["parity"])]
    for _, f in events:
        if f[0] == "norm_shift":
            options += ["--norm-shift", f"{int(f[3]) + (1 if args.wrong_event == 'norm_shift' else 0)}:{f[1]}"]
    if scenario.get("armed"):
        armed = [fields for _, fields in events if fields[0] == "time" and fields[2] == "1"]
        if not armed:
            check("device armed", False, "sys_armed never rose")
        else:
            options += ["--origin", armed[0][8]]
    probe = model_run(args, work, "model_probe", work / "joins.txt", len(rtl_norm) + 8 * len(sys_spans) + 8, options)
    if probe is None:
        return finish()
    model_j = [int(line.split()[0]) for line in read_lines(probe / "normalized.txt") if line != "reset sys"]
    if last_j not in model_j:
        check("model reaches the last rtl sample", False, f"j {last_j} not in the model output")
        return finish()
    full_count = model_j.index(last_j) + 1
    full = model_run(args, work, "model_full", work / "joins.txt", full_count, options)
    if full is None:
        return finish()
    ends = [sum(1 for j in model_j[:full_count] if j <= reset["written"] - SHORT_MARGIN) for reset in replay["resets"]]
    ends.append(full_count - SHORT_MARGIN)
    shorts = []
    for number, count in enumerate(ends):
        short = model_run(args, work, f"model_short{number}", work / "joins.txt", max(1, count), options)
        if short is None:
            return finish()
        shorts.append(short)

    def epochs(lines):
        parts = [[]]
        for line in lines:
            if line == "reset sys":
                parts.append([])
            else:
                parts[-1].append(line)
        return parts

    # every list is compared epoch by epoch. An rtl epoch must extend the list of the model
    # run that ended a margin before the epoch's end and lie within the full run.
    def epoch_check(name, rtl_parts, model_parts, trim=None):
        count = len(sys_spans) + 1
        full_parts = model_parts(full)
        if len(rtl_parts) > count or len(full_parts) != count:
            check(name, False, f"{len(rtl_parts)} rtl and {len(full_parts)} model epochs, {count} expected")
            return
        compared = []
        for number in range(count):
            rtl = rtl_parts[number] if number < len(rtl_parts) else []
            full_part = full_parts[number]
            short_parts = model_parts(shorts[number])
            short_part = short_parts[number] if number < len(short_parts) else []
            if trim:
                short_part = trim(short_part)
            if rtl[:len(full_part)] != full_part[:len(rtl)] or len(rtl) > len(full_part):
                for index, (got, want) in enumerate(zip(rtl, full_part)):
                    if got != want:
                        check(name, False, f"epoch {number + 1}, first difference at entry {index}: "
                                           f"rtl {show(got)} model {show(want)}")
                        return
                check(name, False, f"epoch {number + 1}: {len(rtl)} from the rtl, at most {len(full_part)} expected")
                return
            if len(rtl) < len(short_part):
                check(name, False, f"epoch {number + 1}: {len(rtl)} from the rtl, at least {len(short_part)} expected")
                return
            compared.append(f"{len(rtl)} ({len(short_part)} to {len(full_part)})")
        check(name, True, "by epoch " + ", ".join(compared))

    # normalized samples: each epoch in order, with every sample committed before a reset
    model_norm = epochs(read_lines(full / "normalized.txt"))
    rtl_norm_parts = [[] for _ in range(len(sys_spans) + 1)]
    for line, time_us in timed_norm:
        rtl_norm_parts[epoch_at(time_us)].append(line)
    problems = []
    if len(model_norm) != len(rtl_norm_parts):
        problems.append(f"{len(model_norm)} model epochs")
    for number, (rtl, model) in enumerate(zip(rtl_norm_parts, model_norm)):
        if rtl != model[:len(rtl)]:
            index = next(i for i, (a, b) in enumerate(zip(rtl, model + [None] * len(rtl))) if a != b)
            problems.append(f"epoch {number + 1} differs at j {rtl[index].split()[0]}")
            continue
        last_needed = replay["resets"][number]["written"] if number < len(replay["resets"]) else last_j
        needed = [line for line in model if int(line.split()[0]) <= last_needed]
        if len(rtl) < len(needed):
            problems.append(f"epoch {number + 1} ends after {len(rtl)} of {len(needed)} samples")
    check("normalized samples", not problems,
          "; ".join(problems) or f"{len(rtl_norm)} compared in {len(rtl_norm_parts)} epochs")

    final_valid_from = max([int(f[1]) for _, f in events if f[0] == "valid_from"][-1:] or [0])
    check_ring(work, [line for line, _ in timed_norm], scenario, final_valid_from)

    # sums of the chosen trials
    epoch_check("trial sums", epochs(read_lines(work / "rtl_sums.txt") or []),
                lambda run: epochs(read_lines(run / "sums.txt")))

    # raw candidates at the boxcar output
    epoch_check("raw candidates", epochs(read_lines(work / "rtl_raw.txt") or []),
                lambda run: epochs(read_lines(run / "raw.txt")))

    # released candidates at the sifter output (flags bit 0 only, the rest is added later)
    def candidate_fields(line, offset):
        f = line.split()
        return tuple(f[offset:offset + 9]) + (str(int(f[offset + 9]) & 1),)
    rtl_candidates = [[candidate_fields(line, 0) for line in part]
                      for part in epochs(read_lines(work / "rtl_candidates.txt") or [])]
    epoch_check("released candidates", rtl_candidates,
                lambda run: [[candidate_fields(line, 2) for line in part
                              if outcomes.device_number(epoch, int(line.split()[0])) is not None]
                             for epoch, part in enumerate(epochs(read_lines(run / "candidates.txt")))])

    # each dropped release is the model's release of the same number in its epoch
    model_releases = [{int(line.split()[0]): candidate_fields(line, 2) for line in part}
                      for part in epochs(read_lines(full / "candidates.txt"))]
    strays = [f"epoch {epoch + 1} release {ordinal}" for epoch, drops in enumerate(outcomes.drops)
              for ordinal, fields in sorted(drops.items())
              if epoch >= len(model_releases) or model_releases[epoch].get(ordinal) != fields]
    check("dropped releases found in the model", not strays,
          ", ".join(strays[:4]) or f"{sum(len(drops) for drops in outcomes.drops)} dropped releases")

    # datagrams
    datagrams = read_datagrams(work / "phy_recv.txt")
    broken = [d for d in datagrams if "error" in d]
    check("datagram framing", not broken, broken[0]["error"] if broken else f"{len(datagrams)} datagrams")
    datagrams = [d for d in datagrams if "error" not in d]
    stream = [d for d in datagrams if d["src_port"] == 5001]
    broken_runs = []
    for epoch in sorted({d["epoch"] for d in stream}):
        sequence = [d["seq"] for d in stream if d["epoch"] == epoch]
        if sequence != list(range(sequence[0], sequence[0] + len(sequence))):
            broken_runs.append(epoch)
    check("sequence numbers consecutive within each epoch", not broken_runs,
          f"{len(stream)} datagrams of types 1 to 3" + (f", broken in epochs {broken_runs}" if broken_runs else ""))
    check("health datagrams", any(d["kind"] == 3 for d in stream))

    # payloads by epoch. The bytes of a word marked lost are not defined, so a lost cutout
    # datagram is compared by its header.
    def lost_blank(kind, body):
        return body[:12] if kind == 2 and body[6] & 4 else body

    def rtl_payloads(kind):
        parts = [[] for _ in range(len(sys_spans) + 1)]
        for d in stream:
            if d["kind"] == kind:
                parts[epoch_at(d["time_us"])].append((d["number"], lost_blank(kind, bytes(d["body"]))))
        return parts

    # the model's datagrams in the device's numbering, without those of dropped releases and
    # the cutouts that the device skipped, whose candidates carry cutout_lost instead
    def model_payloads(run, kind):
        parts = [[]]
        for line in read_lines(run / "datagrams.txt"):
            f = line.split()
            if f[0] == "reset":
                parts.append([])
            elif f[0] == str(kind):
                epoch = len(parts) - 1
                number = outcomes.device_number(epoch, int(f[1]))
                body = bytes.fromhex(f[2])
                if number is None or (kind == 2 and outcomes.skipped(epoch, number)):
                    continue
                if kind == 1 and outcomes.skipped(epoch, number):
                    body = body[:3] + bytes([body[3] | 4]) + body[4:]
                parts[-1].append((number, lost_blank(kind, body)))
        if args.corrupt_expected and kind == 1:
            for part in parts:
                if part:
                    number, body = part[0]
                    part[0] = (number, body[:5] + bytes([body[5] ^ 1]) + body[6:])
                    break
        return parts

    rtl_cands = rtl_payloads(1)
    epoch_check("candidate datagrams", rtl_cands, lambda run: model_payloads(run, 1))
    # with the output saturated, the cutouts of the last candidates that the reader took may
    # still be queued, in reading or in sending when the run ends
    def outstanding(part):
        numbers = list(dict.fromkeys(number for number, _ in part))
        held = set(numbers[max(0, len(numbers) - scenario["cutouts_outstanding"]):])
        return [entry for entry in part if entry[0] not in held]

    epoch_check("cutout datagrams", rtl_payloads(2), lambda run: model_payloads(run, 2),
                outstanding if scenario.get("cutouts_outstanding") else None)
    if scenario.get("widths"):
        widths = {body[2] for part in rtl_cands for _, body in part}
        check("candidate widths", scenario["widths"] <= widths, f"width codes {sorted(widths)}")

    groups = next((f for _, f in events if f[0] == "groups"), None)
    check("trial sums taken back to back", groups is not None and groups[2] == "0" and int(groups[4]) <= 3,
          f"{groups[2]} cycles held by the boxcar unit, largest gap {groups[4]} cycles, "
          f"{groups[6]} cycles held while the sifter was busy" if groups else "no record")

    check_replies(datagrams, scenario["host"])

    # time base
    pps = [fields for _, fields in events if fields[0] == "pps"]
    if scenario.get("pps"):
        offsets = [int(f[4]) for before, f in zip([None] + pps, pps) if before is None or f[2] != before[2]]
        last = pps[-1] if pps else None
        armed_at = next((t for t, fields in events if fields[0] == "time" and fields[2] == "1"), None)
        first = scenario["plusargs"]["pps_first_us"]
        second = PPS_SAMPLES * SAMPLE_NS / 1000.0
        expected = sum(1 for k in range(1000) if armed_at is not None
                       and armed_at / 1000.0 < first + k * second < scenario["run_us"] - 2)
        check("pps edges", last is not None and int(last[2]) == expected,
              f"{last[2] if last else 0} seconds counted, {expected} expected")
        check("pps window", last is not None and int(last[6]) == scenario["pps"]["early"]
              and int(last[8]) == scenario["pps"]["late"] and all(abs(o) <= 6 for o in offsets),
              f"early {last[6] if last else '-'}, late {last[8] if last else '-'}, offsets {min(offsets, default=0)} to {max(offsets, default=0)}")
    if scenario.get("parity"):
        check("parity error planted", summary["parity_done"] == "1")

    if scenario.get("extra"):
        scenario["extra"](dict(events=events, timed_norm=timed_norm,
                               joins=read_lines(work / "rtl_joins.txt") or [],
                               rtl_candidates=[c for part in rtl_candidates for c in part],
                               datagrams=datagrams, replay=replay, host=scenario["host"], full=full,
                               rtl_released=rtl_candidates, run_us=scenario["run_us"],
                               plusargs=scenario["plusargs"], wrong=args.wrong_event, outcomes=outcomes))
    return finish()


def finish():
    failed = [name for name, passed in results if not passed]
    print(f"{len(results) - len(failed)} checks passed, {len(failed)} failed")
    return 1 if failed or not results else 0


if __name__ == "__main__":
    sys.exit(main())
