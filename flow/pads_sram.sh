#!/usr/bin/env bash
# both SRAM controllers behind the board's pins, placed, routed and packed
set -euo pipefail
cd "$(dirname "$0")/.."

seed=${SEED:-1}
out=build/sram/pads/seed$seed
mkdir -p "$out"

yosys -q -l "$out/synth.log" -p "
    read_verilog -D SYNTHESIS -Irtl/include rtl/sram/sram_io.v rtl/sram/sram_ctrl.v rtl/sram/sram_reset_copy.v
    read_verilog -D SYNTHESIS rtl/lib/pipe_copy.v tb/sram_dev/sram_pads_top.v
    synth_ecp5 -nowidelut -top sram_pads_top -json $out/sram_pads_top.json
    tee -q -o $out/stat.txt stat"

# The SRAM pins and the oscillator pin of the board's constraints. The oscillator clocks the
# controllers directly, timed at the raised sys target.
grep -E '"(sram_[tb]_[a-z_]+(\[[0-9]+\])?|osc_25m)"' constraints/frb.lpf |
    sed 's/^FREQUENCY PORT "osc_25m" 25 MHz;$/FREQUENCY PORT "osc_25m" 167 MHz;/' > "$out/pads.lpf"
pins=$(grep -c '^LOCATE COMP' "$out/pads.lpf")
if [ "$pins" != 135 ] || ! grep -q '^FREQUENCY PORT "osc_25m" 167 MHz;$' "$out/pads.lpf"; then
    echo "pads_sram: expected 135 pins and the raised clock in the constraints, found $pins pins" >&2
    exit 1
fi

status=0
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --placer static --seed "$seed" --threads 1 \
    --json "$out/sram_pads_top.json" --lpf "$out/pads.lpf" \
    --textcfg "$out/pads.config" --report "$out/report.json" -l "$out/pnr.log" -q || status=1
ecppack --compress "$out/pads.config" "$out/pads.bit" || status=1

# every dq input of both devices has its delay set in its I/O logic
delays=$(grep -c '^word: IOLOGIC[A-D]\.DELAY\.DEL_VALUE 0100010$' "$out/pads.config" || true)
echo "pads_sram: $delays I/O cells with DEL_VALUE 34"
if [ "$delays" != 72 ]; then
    echo "pads_sram: expected 72 dq inputs with DEL_VALUE 34" >&2
    status=1
fi
python3 - "$out/report.json" <<'PY' || status=1
import json, sys
fmax = json.load(open(sys.argv[1]))["fmax"]
if not fmax:
    sys.exit("pads_sram: no clock in the timing report")
for name, entry in fmax.items():
    print(f"pads_sram: {name} achieved {entry['achieved']:.1f} MHz, constraint {entry['constraint']:.1f} MHz")
PY
exit $status
