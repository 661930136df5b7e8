#!/usr/bin/env bash
# flow with planted faults for the flow check: speed grade 6, heap placer, a fixed seed of 3,
# no floorplan and timing failures allowed
set -euo pipefail
cd "$(dirname "$0")/../../.."

flow=${FLOW_DIR:-build/flow}
out=$flow/seed3
nextpnr-ecp5 --85k --package CABGA756 --speed 6 \
    --json "$flow/frb_top.json" --lpf constraints/frb.lpf \
    --placer heap --seed 3 --threads 2 --timing-allow-fail \
    --report "$out/report.json" -l "$out/pnr.log" -q
