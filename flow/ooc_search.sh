#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

seeds=${*:-1}
out=build/fftsearch/ooc_search
mkdir -p "$out"
sources="rtl/lib/reset_copy.v rtl/lib/pipe_copy.v rtl/lib/credit_tx.v rtl/lib/credit_rx.v \
rtl/search/search_fifo.v rtl/search/search_mult.v rtl/search/degraded_runs.v \
rtl/search/boxcar_snr.v rtl/search/sifter.v"

for top in boxcar_snr sifter; do
    yosys -q -l "$out/$top-synth.log" -p "
    read_verilog -D SYNTHESIS -I rtl/include $sources
    synth_ecp5 -nowidelut -top $top -json $out/$top.json
    tee -o $out/$top-stat.txt stat
    "
done

# seeds side by side on one thread each. nextpnr fails on a missed clock, so 167 MHz is
# the pass mark of each unit, and every seed is reported before the script fails
status=0
for top in boxcar_snr sifter; do
    pids=""
    for seed in $seeds; do
        nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
            --json "$out/$top.json" --freq 167 \
            --placer static --seed "$seed" --threads 1 \
            --report "$out/$top-report-seed$seed.json" -l "$out/$top-pnr-seed$seed.log" -q &
        pids="$pids $!"
    done
    for pid in $pids; do
        wait "$pid" || true
    done

    for seed in $seeds; do
        python3 - "$out/$top-report-seed$seed.json" "$top" "$seed" <<'PY' || status=1
import json, os, sys
path, top, seed = sys.argv[1:]
if not os.path.exists(path):
    sys.exit(f"{top} seed {seed}: no timing report")
report = json.load(open(path))
clocks = report["fmax"]
if not clocks:
    sys.exit(f"{top} seed {seed}: no clock in the timing report")
failed = False
for name, clock in clocks.items():
    print(f"{top} seed {seed} {name}: {clock['achieved']:.1f} MHz (target 167.0 MHz)")
    failed |= clock["achieved"] < 167.0
for cell, use in sorted(report["utilization"].items()):
    if use["used"]:
        print(f"{top} seed {seed} {cell}: {use['used']} of {use['available']}")
if failed:
    sys.exit(f"{top} seed {seed}: below 167 MHz")
PY
    done
done
exit $status
