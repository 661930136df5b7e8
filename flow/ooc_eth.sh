#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

seed=${SEED:-1}
threads=${THREADS:-2}
out=build/eth/ooc/seed-$seed
mkdir -p "$out"
rm -f "$out"/eth_top.{json,stat.txt,report.json,pnr.log,synth.log}

sources=$(echo rtl/eth/*.v rtl/lib/sync_bit.v rtl/lib/reset_copy.v rtl/lib/pipe_copy.v rtl/lib/credit_rx.v)
yosys -q -l "$out/eth_top.synth.log" -p "
    read_verilog -D SYNTHESIS -D FRB_OOC -I rtl/include $sources
    synth_ecp5 -nowidelut -top eth_top -json $out/eth_top.json
    tee -q -o $out/eth_top.stat.txt stat
"

# the highest target applies to both clocks, each is then checked against its own
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
    --json "$out/eth_top.json" --freq 167 \
    --placer static --seed "$seed" --threads "$threads" \
    --report "$out/eth_top.report.json" -l "$out/eth_top.pnr.log" -q || true

python3 - "$out/eth_top.report.json" sys_clk=167 eth_rx_clk=125 <<'PY'
import json, sys
path, clocks = sys.argv[1], sys.argv[2:]
report = json.load(open(path))
fmax = report.get("fmax", {})
failed = False
for entry in clocks:
    port, target = entry.split("=")
    if port not in fmax:
        sys.exit(f"eth_top: no timing for clock {port}")
    achieved = fmax[port]["achieved"]
    ok = achieved >= float(target)
    failed |= not ok
    print(f"eth_top {port}: {achieved:.1f} MHz, target {target} MHz, {'met' if ok else 'MISSED'}")
use = report["utilization"]
cells = ["TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "TRELLIS_RAMW", "CCU2C"]
print("eth_top cells: " + ", ".join(f"{c} {use[c]['used']}" for c in cells if c in use))
sys.exit(1 if failed else 0)
PY
