#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

seed=${SEED:-1}
out=build/chan/ooc/seed$seed
mkdir -p "$out"

# synthesize one module, place and route it alone, check every clock against its target
ooc() {
    local top=$1 clocks=$2
    shift 2
    rm -f "$out/$top".{json,stat.txt,report.json,pnr.log}

    yosys -q -l "$out/$top.synth.log" -p "
        read_verilog -D SYNTHESIS -I rtl/include $*
        synth_ecp5 -nowidelut -top $top -json $out/$top.json
        tee -q -o $out/$top.stat.txt stat
    "

    # one target for every clock, the highest; each clock is then checked against its own
    local freq
    freq=$(printf '%s\n' $clocks | cut -d= -f2 | sort -n | tail -1)

    # nextpnr fails on a missed clock; the report is still checked below
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
        --json "$out/$top.json" --freq "$freq" \
        --placer static --seed "$seed" --threads 2 \
        --report "$out/$top.report.json" -l "$out/$top.pnr.log" -q || true

    python3 - "$top" "$out/$top.report.json" $clocks <<'PY'
import json, sys
top, path, clocks = sys.argv[1], sys.argv[2], sys.argv[3:]
report = json.load(open(path))
fmax = report.get("fmax", {})
failed = False
for entry in clocks:
    port, target = entry.split("=")
    if port not in fmax:
        sys.exit(f"{top}: no timing for clock {port}")
    achieved = fmax[port]["achieved"]
    ok = achieved >= float(target)
    failed |= not ok
    print(f"{top} {port}: {achieved:.1f} MHz, target {target} MHz, {'met' if ok else 'MISSED'}")
use = report["utilization"]
cells = ["TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_RAMW"]
print(f"{top} cells: " + ", ".join(f"{c} {use[c]['used']}" for c in cells if c in use))
sys.exit(1 if failed else 0)
PY
}

# all units, or the ones named on the command line
units=${*:-chan_join pfb_coeffs pfb_fir power_integrate normalize}
status=0
for unit in $units; do
    case $unit in
        chan_join) ooc chan_join "clk=143" rtl/chan/chan_join.v || status=1 ;;
        pfb_coeffs) ooc pfb_coeffs "clk=143" rtl/lib/reset_copy.v rtl/lib/pipe_copy.v \
                        rtl/chan/pfb_coeffs.v || status=1 ;;
        pfb_fir) ooc pfb_fir "clk=143" rtl/lib/reset_copy.v rtl/lib/pipe_copy.v rtl/chan/pfb_fir.v || status=1 ;;
        power_integrate) ooc power_integrate "chan_clk=143 sys_clk=167" rtl/lib/sync_bit.v \
                             rtl/lib/reset_copy.v rtl/lib/pipe_copy.v rtl/lib/credit_tx.v \
                             rtl/chan/fft_mult.v rtl/chan/power_integrate.v || status=1 ;;
        normalize) ooc normalize "clk=167" rtl/lib/reset_copy.v rtl/lib/pipe_copy.v rtl/lib/credit_rx.v \
                       rtl/lib/credit_tx.v rtl/sys/norm_mult.v rtl/sys/normalize.v || status=1 ;;
        *) echo "unknown unit $unit"; status=1 ;;
    esac
done
exit $status
