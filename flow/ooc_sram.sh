#!/usr/bin/env bash
# out-of-context place and route of the SRAM controller, the ring writer and the cutout reader
set -euo pipefail
cd "$(dirname "$0")/.."

seed=${SEED:-1}
out=build/sram/ooc/seed$seed
mkdir -p "$out"
freq=167
status=0

for top in ${TOPS:-sram_ctrl ring_writer cutout_reader}; do
    yosys -q -l "$out/$top.synth.log" -p "
        read_verilog -DFRB_OOC -Irtl/include rtl/sram/sram_io.v rtl/sram/sram_ctrl.v rtl/sram/ring_writer.v rtl/sram/sram_reset_copy.v
        read_verilog -DFRB_OOC -Irtl/include rtl/sram/cutout_reader.v rtl/lib/ram_sdp.v
        read_verilog -DFRB_OOC rtl/lib/credit_tx.v rtl/lib/credit_rx.v rtl/lib/pipe_copy.v rtl/lib/reset_copy.v
        hierarchy -top $top
        proc
        tribuf -formal
        synth_ecp5 -nowidelut -noiopad -top $top -json $out/$top.json
        tee -o $out/$top.stat.txt stat"

    nextpnr-ecp5 --out-of-context --85k --package CABGA756 --speed 8 --placer static \
        --freq "$freq" --seed "$seed" --threads "${THREADS:-1}" \
        --json "$out/$top.json" --report "$out/$top.report.json" \
        --log "$out/$top.pnr.log" || status=1

    python3 - "$out/$top.report.json" "$freq" "$top" <<'PY' || status=1
import json, sys
report, target, top = sys.argv[1], float(sys.argv[2]), sys.argv[3]
fmax = json.load(open(report))["fmax"]
if not fmax:
    sys.exit(f"{top}: no clock in the timing report")
worst = min(entry["achieved"] for entry in fmax.values())
for name, entry in fmax.items():
    print(f"{top}: {name} achieved {entry['achieved']:.1f} MHz, constraint {entry['constraint']:.1f} MHz")
if worst < target:
    sys.exit(f"{top}: {worst:.1f} MHz is below {target:.0f} MHz")
PY
done

exit $status
