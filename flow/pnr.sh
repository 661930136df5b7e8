#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

seed=${1:?usage: flow/pnr.sh SEED}
flow=${FLOW_DIR:-build/flow}
out=$flow/seed$seed
mkdir -p "$out"
rm -f "$out"/report.json "$out"/pnr.log "$out"/frb_top.config "$out"/placed.json "$out"/placement.png \
    "$out"/summary.txt "$out"/crossings.txt "$out"/pulls.txt "$out"/congestion.png

# router1, because router2 came within a few overused wires and then diverged on every seed
# nextpnr exits non-zero on a missed clock or a hold violation, but the reports are still read
# the floorplan reads the synthesized netlist of the same folder for the source file of each cell
status=0
FLOW_DIR=$flow nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
    --json "$flow/frb_top.json" --lpf constraints/frb.lpf \
    --pre-place flow/floorplan.py --placer static --router router1 \
    --seed "$seed" --threads "${THREADS:-4}" \
    --report "$out/report.json" --write "$out/placed.json" \
    --textcfg "$out/frb_top.config" -l "$out/pnr.log" -q || status=$?

python3 scripts/pnr_report.py --log "$out/pnr.log" "$out/report.json" > "$out/summary.txt" || status=1
python3 scripts/check_crossings.py "$out/pnr.log" > "$out/crossings.txt" || status=1
python3 scripts/check_pulls.py "$out/frb_top.config" > "$out/pulls.txt" || status=1
cat "$out/summary.txt" "$out/crossings.txt" "$out/pulls.txt"

if [ -f "$out/placed.json" ]; then
    python3 scripts/placement_png.py "$out/placed.json" "$out/placement.png" \
        --netlist "$flow/frb_top.json" --regions "$flow/regions.json" || status=1
fi

exit $status
