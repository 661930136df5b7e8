#!/usr/bin/env python3
import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "top"))
import run_top  # noqa: E402

# the host opens a session and arms the time base, which then takes its origin at the next PPS edge
parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("--open-us", type=float, default=30.0)
parser.add_argument("--arm-us", type=float, default=50.0)
args = parser.parse_args()

host = run_top.Host()
session = 0x00010001
host.send(args.open_us, 0, 0x5EED, [], None)
host.send(args.arm_us, session, 1, [run_top.write(0x10, 1 << run_top.ARM_BIT)], None)
host.write_file(args.out)
