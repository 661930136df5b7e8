#!/usr/bin/env python3
import argparse
import pathlib
import re
import struct
import subprocess
import sys

INT_LOG2 = 16
ADC_START_PS = 96000.0
SAMPLE_PS = 3200.0

# the candidate datagrams of a whole-chain run, compared with the model on the same codes and
# joins up to the last integrated sample before clock A was stopped
parser = argparse.ArgumentParser()
parser.add_argument("--log", required=True)
parser.add_argument("--model", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--seed", type=int, default=2026)
parser.add_argument("--wrong", action="store_true",
                    help="give the model the burst one integrated sample late, which must not compare equal")
args = parser.parse_args()

failures = 0


def check(name, passed, detail=""):
    global failures
    failures += not passed
    print(f"{'PASS' if passed else 'FAIL'} {name}{': ' + detail if detail else ''}", flush=True)


text = pathlib.Path(args.log).read_text()
burst = re.search(r"burst DM ([\d.]+), ideal S/N ([\d.]+), width ([\d.]+) ms, .* at ADC sample (\d+)", text)
joins = re.findall(r"polarization (\d) joined at count (\d+), ADC sample (\d+)", text)
origin = re.search(r"origin (\d+), count", text)
stop = re.search(r"clock A stopped at ([\d.]+) ms", text)
pattern = (r"chain_full: ([\d.]+) ms candidate datagram (\d+): d (\d+) \[(\d+), (\d+)\] t (\d+) \[(\d+), (\d+)\] "
           r"w (\d+) snr ([\d.-]+) members (\d+) flags ([0-9a-f]+) timestamp (\d+)")
found = [m.groups() for m in re.finditer(pattern, text)]
if not burst or len(joins) != 2 or not origin or not stop:
    check("run log", False, "burst, joins, origin or clock stop missing")
    sys.exit(1)

stop_ms = float(stop.group(1))
offset = int(joins[0][2]) - int(joins[0][1])
last = int(((stop_ms * 1e9 - ADC_START_PS) / SAMPLE_PS - offset) // (1 << INT_LOG2))
device = [c for c in found if float(c[0]) < stop_ms]
arrival = int(burst.group(4)) / float(1 << INT_LOG2) + (1.0 if args.wrong else 0.0)

work = pathlib.Path(args.work)
work.mkdir(parents=True, exist_ok=True)
(work / "joins.txt").write_text("".join(f"join {count} {'ab'[int(pol)]} {index}\n" for pol, count, index in joins))
command = [args.model, "--config", "full", "--seed", str(args.seed), "--sigma", "16",
           "--burst-snr", f"{burst.group(1)},{arrival!r},{burst.group(3)},{burst.group(2)}",
           "--joins", str(work / "joins.txt"), "--samples", str(last), "--origin", origin.group(1),
           "--threads", "1", "--out", str(work)]
print(" ".join(command), flush=True)
status = subprocess.run(command, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT).returncode
if status != 0:
    check("model run", False, f"exit {status}")
    sys.exit(1)

model = []
for line in (work / "datagrams.txt").read_text().splitlines():
    kind, number, body = line.split()
    if kind != "1":
        continue
    payload = bytes.fromhex(body)
    d, wcode, flags, snr, count, t, stamp, dlo, dhi, tlo, thi = struct.unpack(">HBBhHIQHHII", payload[:32])
    model.append((int(number), d, dlo, dhi, t, tlo, thi, 1 << wcode, snr, count, flags, stamp))

check("candidates before the clock stop", len(device) == len(model) and len(device) > 0,
      f"{len(device)} from the device, {len(model)} from the model up to sample {last}")
for rtl, ref in zip(device, model):
    fields = [int(rtl[1]), int(rtl[2]), int(rtl[3]), int(rtl[4]), int(rtl[5]), int(rtl[6]), int(rtl[7]),
              int(rtl[8]), None, int(rtl[10]), int(rtl[11], 16), int(rtl[12])]
    same = all(a == b for a, b in zip(fields, ref) if a is not None)
    same = same and abs(float(rtl[9]) - ref[8] / 256.0) < 0.006
    check(f"candidate {rtl[1]}", same, f"device {' '.join(rtl[1:])}, model {' '.join(map(str, ref))}")
sys.exit(1 if failures else 0)
