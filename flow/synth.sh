#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

out=${FLOW_DIR:-build/flow}
mkdir -p "$out"

# every rtl source except the include folder; primitive models vanish under SYNTHESIS
sources=$(find rtl -name '*.v' -not -path 'rtl/include/*' | sort | tr '\n' ' ')
test -f rtl/top/frb_top.v || { echo "synth: rtl/top/frb_top.v is missing"; exit 1; }

yosys -l "$out/synth.log" -p "
read_verilog -D SYNTHESIS -I rtl/include $sources
synth_ecp5 -nowidelut -top frb_top -json $out/frb_top.json
tee -o $out/synth_stat.txt stat
"

python3 scripts/fanout_report.py "$out/frb_top.json" > "$out/fanout.txt"
head -n 34 "$out/fanout.txt"
