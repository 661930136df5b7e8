#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

seed=${1:-1}
out=build/fftsearch/ooc_fft/seed$seed
mkdir -p "$out"

yosys -q -l "$out/synth.log" -p "
read_verilog -D SYNTHESIS -I rtl/include rtl/lib/ram_sdp.v rtl/lib/pipe_copy.v rtl/lib/reset_copy.v rtl/chan/fft_mult.v rtl/chan/fft_delay.v rtl/chan/fft_commute.v rtl/chan/fft_stage.v rtl/chan/fft_input.v rtl/chan/fft_split.v rtl/chan/fft_unpack.v rtl/chan/fft_real512.v
synth_ecp5 -nowidelut -top fft_real512 -json $out/fft_real512.json
tee -o $out/stat.txt stat
"

# 143 MHz is a third above the chan clock; nextpnr fails on a missed clock
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
    --json "$out/fft_real512.json" --freq 143 \
    --placer static --seed "$seed" --threads 2 \
    --report "$out/report-seed$seed.json" -l "$out/pnr-seed$seed.log" -q

python3 - "$out/report-seed$seed.json" 143 <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
target = float(sys.argv[2])
clocks = report["fmax"]
if not clocks:
    sys.exit("no clock in the timing report")
for name, clock in clocks.items():
    print(f"{name}: {clock['achieved']:.1f} MHz (target {target:.1f} MHz)")
    if clock["achieved"] < target:
        sys.exit(f"{name} below {target:.1f} MHz")
for cell, use in sorted(report["utilization"].items()):
    if use["used"]:
        print(f"{cell}: {use['used']} of {use['available']}")
PY
