#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

# the io units alone behind the real ports and pin plan, the other units replaced by tie-offs
seed=${SEED:-1}
out=build/io/pnr
mkdir -p "$out/seed$seed"
rm -f "$out/seed$seed"/{report.json,pnr.log,summary.txt}

if [ "${SYNTH:-1}" = 1 ]; then
    yosys -q -l "$out/synth.log" -p "
        read_verilog -D SYNTHESIS -I rtl/include rtl/lib/*.v rtl/io/*.v rtl/chan/chan_join.v tb/unit/io/io_pnr_top.v
        synth_ecp5 -nowidelut -top io_pnr_top -json $out/io_pnr_top.json
        tee -q -o $out/synth_stat.txt stat
    "
fi

# Every clock is timed a third above its own frequency, because the whole device takes that
# margin back. The oscillator sets sys and chan through the pll (166.8 and 143.0 MHz).
sed -e 's/^FREQUENCY PORT "osc_25m" 25 MHz;/FREQUENCY PORT "osc_25m" 33.367 MHz;/' \
    -e 's/^\(FREQUENCY PORT "adc_[ab]_clk"\) 156.25 MHz;/\1 208 MHz;/' \
    -e 's/^FREQUENCY PORT "rgmii_rxc" 125 MHz;/FREQUENCY PORT "rgmii_rxc" 167 MHz;/' \
    constraints/frb.lpf > "$out/seed$seed/margin.lpf"
raised=$(grep -c '^FREQUENCY PORT "[a-z0-9_]*" \(33.367\|208\|167\) MHz;$' "$out/seed$seed/margin.lpf" || true)
if [ "$raised" != 4 ] || [ "$(grep -c '^FREQUENCY' "$out/seed$seed/margin.lpf")" != 4 ]; then
    echo "io_pnr: the clock constraints of constraints/frb.lpf were not all raised" >&2
    exit 1
fi

# nextpnr exits non-zero on a missed clock or a hold violation, but the reports are still read
status=0
nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
    --json "$out/io_pnr_top.json" --lpf "$out/seed$seed/margin.lpf" --placer static --router router2 \
    --seed "$seed" --threads "${THREADS:-1}" \
    --report "$out/seed$seed/report.json" -l "$out/seed$seed/pnr.log" -q || status=$?

# The crossings are not checked here. check_crossings.py finds each domain by its frequency in
# the clock plan, which the raised constraints no longer match, so they are left to the full flow.
python3 scripts/pnr_report.py --log "$out/seed$seed/pnr.log" "$out/seed$seed/report.json" \
    > "$out/seed$seed/summary.txt" || status=1
cat "$out/seed$seed/summary.txt"
exit $status
