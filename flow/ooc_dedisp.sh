#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

seeds=${*:-1}
out=build/dedisp/ooc
mkdir -p "$out"
sources="$(ls rtl/dedisp/*.v | tr '\n' ' ') rtl/lib/credit_tx.v rtl/lib/pipe_copy.v rtl/lib/reset_copy.v"

yosys -q -l "$out/synth.log" -p "
read_verilog -D SYNTHESIS -I rtl/include $sources
synth_ecp5 -nowidelut -top dedisp_engine -json $out/dedisp_engine.json
tee -o $out/stat.txt stat
"

# one nextpnr per seed, side by side; a missed clock makes nextpnr fail
for seed in $seeds; do
    rm -f "$out/report-seed$seed.json"
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
        --json "$out/dedisp_engine.json" --freq 167 \
        --placer static --seed "$seed" --threads 1 \
        --report "$out/report-seed$seed.json" --write "$out/placed-seed$seed.json" \
        -l "$out/pnr-seed$seed.log" -q > /dev/null 2>&1 &
done
wait || true

# the first seed must meet the target, and one of the others as well
python3 - "$out" $seeds <<'PY'
import json, pathlib, sys
out, seeds = pathlib.Path(sys.argv[1]), sys.argv[2:]
met = []
for seed in seeds:
    path = out / f"report-seed{seed}.json"
    clocks = json.loads(path.read_text())["fmax"] if path.exists() else {}
    if not clocks:
        print(f"seed {seed}: no clock in the timing report")
        met.append(False)
        continue
    ok = all(clock["achieved"] >= 167.0 for clock in clocks.values())
    met.append(ok)
    for name, clock in clocks.items():
        print(f"seed {seed}: {name} {clock['achieved']:.2f} MHz, target 167 MHz, {'met' if ok else 'missed'}")
if not met[0] or (len(met) > 1 and not any(met[1:])):
    sys.exit("timing not met on the first seed and one other")
PY

python3 scripts/placement_png.py "$out/placed-seed${seeds%% *}.json" "$out/placement.png"
