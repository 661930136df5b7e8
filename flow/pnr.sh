#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

seed=${1:?usage: flow/pnr.sh SEED}
flow=${FLOW_DIR:-build/flow}
out=$flow/seed$seed
mkdir -p "$out"
rm -f "$out"/report.json "$out"/pnr.log "$out"/frb_top.config "$out"/placed.json "$out"/placement.png \
    "$out"/summary.txt "$out"/crossings.txt "$out"/pulls.txt "$out"/congestion.png "$out"/router.txt \
    "$out"/place.log "$out"/placed_only.json "$out"/router1.* "$out"/router2.*
rm -rf "$out"/heat
mkdir -p "$out"/heat

# placement alone, so that both routers start from the same placement
# the floorplan reads the synthesized netlist of the same folder for the source file of each cell
status=0
FLOW_DIR=$flow nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
    --json "$flow/frb_top.json" --lpf constraints/frb.lpf \
    --pre-place flow/floorplan.py --placer static --no-route \
    --seed "$seed" --threads "${THREADS:-4}" \
    --write "$out/placed_only.json" -l "$out/place.log" -q || status=$?
if [ ! -f "$out/placed_only.json" ]; then
    echo "ERROR seed $seed: placement wrote no netlist"
    exit 1
fi

# router2 either converges within its first hundred iterations on this design or diverges
# and never ends, so it gets a time limit. router1 routes the same placement meanwhile and
# is taken when router2 runs out. nextpnr exits non-zero on a missed clock as well, so a
# route counts as done by the end line of its log.
route_done() {
    grep -Eq '^Info: (Routing complete\.|Router[12] time)' "$1"
}

timeout "${ROUTER1_LIMIT:-150m}" nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
    --json "$out/placed_only.json" --lpf constraints/frb.lpf \
    --pre-place flow/floorplan.py --placer static --no-place --router router1 \
    --seed "$seed" --threads 1 \
    --report "$out/router1.json" --write "$out/router1.placed.json" \
    --textcfg "$out/router1.config" -l "$out/router1.log" -q > /dev/null 2>&1 &
router1=$!

route_status=0
timeout "${ROUTER2_LIMIT:-30m}" nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
    --json "$out/placed_only.json" --lpf constraints/frb.lpf \
    --pre-place flow/floorplan.py --placer static --no-place --router router2 \
    --router2-heatmap "$out/heat/router2" \
    --seed "$seed" --threads "${THREADS:-4}" \
    --report "$out/router2.json" --write "$out/router2.placed.json" \
    --textcfg "$out/router2.config" -l "$out/router2.log" -q || route_status=$?

if route_done "$out/router2.log"; then
    kill "$router1" 2> /dev/null || true
    router=router2
else
    route_status=0
    wait "$router1" || route_status=$?
    router=router1
fi
[ "$route_status" = 0 ] || status=$route_status
echo "seed $seed routed by $router" | tee "$out/router.txt"

# the reports read one log, with the packing and placement messages ahead of the routing
cat "$out/place.log" "$out/$router.log" > "$out/pnr.log"
cp "$out/$router.json" "$out/report.json" 2> /dev/null || true
cp "$out/$router.placed.json" "$out/placed.json" 2> /dev/null || true
cp "$out/$router.config" "$out/frb_top.config" 2> /dev/null || true

python3 scripts/pnr_report.py --log "$out/pnr.log" "$out/report.json" > "$out/summary.txt" || status=1
python3 scripts/check_crossings.py "$out/pnr.log" > "$out/crossings.txt" || status=1
python3 scripts/check_pulls.py "$out/frb_top.config" > "$out/pulls.txt" || status=1
cat "$out/router.txt" "$out/summary.txt" "$out/crossings.txt" "$out/pulls.txt"

if [ -f "$out/placed.json" ]; then
    python3 scripts/placement_png.py "$out/placed.json" "$out/placement.png" \
        --netlist "$flow/frb_top.json" --regions "$flow/regions.json" || status=1
fi

# wires still overused after ten routing iterations mark the congested areas
tenth=$out/heat/router2_congestion_by_coordinate_10.csv
if [ -f "$tenth" ]; then
    python3 scripts/congestion_png.py "$tenth" "$out/congestion.png" || status=1
fi
route_done "$out/pnr.log" || status=1
exit $status
