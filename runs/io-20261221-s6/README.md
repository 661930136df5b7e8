# Capture and time base paths, placed and routed with a third of margin

On the full device (runs/pnr-full-20261221-seeds) `cap_a` reached 123.9 to 133.6 MHz,
limited by the aligner's lane compare, and on seed 3 the worst `chan` path ran through the
time base's count logic (1.84 ns of logic, 11.59 ns of routing). The capture resets came
from synchronizers in `clock_reset` that were placed far from the captures. The aligner
and the time base now decide in registered one-bit steps, and each capture ends its own
reset. With every clock timed a third above its target, `chan` went from 103 to 109 MHz to
159 to 165 MHz and `cap_b` from 180 to 185 MHz to 215 to 224 MHz. `cap_a` went from 170 to
177 MHz to 193 to 207.5 MHz and still misses 208 MHz on each seed. The whole design was not placed and routed.

## Run

`SEED=n flow/io_pnr.sh` (`make io-pnr`): `io_pnr_top` (capture, clock, monitor and time base
units behind the real ports and `constraints/frb.lpf`, the other units replaced by tie-offs),
Yosys 0.69+post with `synth_ecp5 -nowidelut`, nextpnr-ecp5 0.11.1 with
`--placer static --router router2`, one thread per seed, two seeds side by side. The
capture cells (`DELAYF`, `IDDRX1F`) need their pads, so this run keeps the pin plan and is
not an `--out-of-context` run. The script now writes a copy of the LPF with every
`FREQUENCY` raised by a third: 33.367 MHz on `osc_25m` (`sys` 166.8, `chan` 143.0 MHz
through the PLL), 208 MHz on both ADC clocks and 167 MHz on `rgmii_rxc`. It stops when the
copy does not have exactly four raised `FREQUENCY` lines, which was seen on an LPF with
`156.250 MHz` and on one with a fifth `FREQUENCY`. The "before" runs used the RTL of
30c8dad with this script, the "after" runs this change on top of dce6a0c. `sys` appears as
`sram_t_clk`, which the stand-in drives with it, and its gain comes from the clock monitor's
registered gate end in dce6a0c, not from this change.

## Cause

Before, seed 1:

```
ERROR: Max frequency for clock '$glbnet$chan_clk': 107.45 MHz (FAIL at 143.02 MHz)
Info:   clk-to-q  0.40  0.40 Source time_base.armed_LUT4_C_Z_LUT4_Z_D_LUT4_Z_D_TRELLIS_FF_Q_3.Q
Info: 2.20 ns logic, 7.11 ns routing
ERROR: Max frequency for clock '$glbnet$adc_a_clk$TRELLIS_IO_IN': 170.36 MHz (FAIL at 208.03 MHz)
Info:   clk-to-q  0.40  0.40 Source capture_a.cflag_seen_TRELLIS_FF_Q_7.Q
Info: 1.29 ns logic, 4.57 ns routing
```

The `chan` path ran from the registered count difference through the late test (a 59-bit
reduction and a compare) into the decision and from there into the enables of `edges` and
`expected`, with the 64-bit adder behind them. The aligner's path gathered `cflag` and
`below` of nine lanes into `direction_fault` through four LUTs spread over 44 columns. Once
these were cut, the next paths were the capture reset as one net to every capture flip-flop
(5.45 ns of routing for `capture_b.rst`), the frame lane from the pads to the aligner's
state logic, the best-run compare in `S_BEST`, the status counter enables and, in the time
base, each PPS decision driving a 64-bit enable.

## Fix

* `adc_align`: each lane counts down its own distance to its target in place of the shared
  step count and nine 7-bit compares. A `cflag` seen while a line moves is registered per
  lane and gathered a cycle later. The all-placed test, the scan-failure, frame-error and
  align counts take registered events. The best-run compare is prepared during the samples
  of each tap. The scan and placing data (run start, best start, centre, distances) has no
  reset, because it is always written before it is read.
* `adc_capture`: the frame lane passes one more register on its way to the aligner. The
  capture reset ends in three flip-flops of the capture (`align_rst`, `word_rst`,
  `cross_rst`), each set asynchronously by `cap_rst` and kept apart with `keep`.
* `timebase`: `stopped` is a register. The offset of an edge is registered, reduced in a
  cycle of its own and decided in the next. Every decision is a one-bit action that the
  wide registers take a cycle later, and the late test reads a reduced difference whose
  blocking terms are folded into its register. The section "Time base" of *Clocks and
  resets* gives the cycles.

Cycle counts that changed (the specification and the model fix none of them):

| Step | Before | After |
|---|---|---|
| capture out of reset after the sources drop | 3 ADC cycles | 4 |
| aligner placing to lock | exit on the second cycle of a step | on the third |
| `direction_fault` and the scan, frame and align counts | in the cycle of the event | one cycle later |
| time base: edge decided, status written, `count_adjust` high | r + 2, r + 2, r + 3 | r + 3, r + 4, r + 5 |
| late second decided, counted (cycles after the count passes) | 1, 1 | 2, 3 |

A rise within three `chan` cycles of a taken edge is now ignored. An edge that arrives in
the cycle in which its second was found late is checked against its own second (a small
positive offset), not against the next one (about −`PPS_SAMPLES`). The offset is not
connected at the top level, and every counter ends the same.

## Results

| Seed | `cap_a` | `cap_b` | `chan` | `sys` | Logic cells | Flip-flops |
|---|---|---|---|---|---|---|
| 1 before | 170.36 | 180.57 | 107.45 | 167.76 | 2,942 | 2,285 |
| 2 before | 176.74 | 184.60 | 103.14 | 160.72 | 2,942 | 2,285 |
| 3 before | 173.67 | 180.02 | 109.21 | 138.66 | 2,942 | 2,285 |
| 1 after | 207.51 | 224.42 | 158.96 | 207.34 | 2,788 | 2,483 |
| 2 after | 192.94 | 215.47 | 164.55 | 202.88 | 2,788 | 2,483 |
| 3 after | 206.06 | 217.06 | 163.35 | 188.57 | 2,788 | 2,483 |
| target | 208.03 | 208.03 | 143.02 | 166.86 | | |

Frequencies in MHz. No run had a hold violation. The logic cells are `TRELLIS_COMB` of the
whole stand-in. The 198 extra flip-flops are mostly the time base's edge offset and action
registers and the capture's reset and frame registers.

## Verification

`make result-lint-io result-io-capture result-io-capture-bad result-io-clocks
result-io-timebase result-io-capture-time result-reset-loop result-reset-loop-bad
result-pins` and the four top-level tests (`result-top-smoke`, `-modes`, `-resets`,
`-xcheck`) pass on the final source. The frame taps of `io-capture` are unchanged at the
three clock phases (49, 67, 95), and the eye widths differ by at most one tap, because the
jitter of the testbench is drawn per sample and the scans now sample other cycles.
`io-capture-time` reports its first words 9.3 ns later and an origin 3 samples lower; with
the old capture and the new time base its output is unchanged.

The new time base was also run side by side with the old one, in a testbench that was not
kept, on four seeds of 400 PPS periods each (3,000 samples a period, edges up to 100
samples off, 10 % missing, glitches, stops and arms). In every mid-period sample (401 per
seed) the arming, invalid flag, origin, edge, early, late and jump counts, the count jump
and the sample count of both were equal, every restore happened in both, `count_adjust`
came exactly two cycles later, and the offsets differed only at 14 to 26 edges of the kind
described above.

`io-capture` had a check that failed or passed by chance: after the `chan` reset it
expected the first sample to be even, which holds only after a new alignment of the
capture. The check now applies after each capture alignment and must be made exactly
three times, and after the capture reset the testbench waits for the status to drop and
checks that the align count restarted. Each new check was seen to fail on a copy of the
capture: with the word boundary inverted (three odd first samples), with the aligner left
out of the capture reset (align count 2), and with the sys status held aligned ("status
still aligned 2 us after the capture reset").

## What failed or went unchecked

`cap_a` misses 208 MHz on all three seeds, by 0.5 to 15 MHz. Its worst paths are the
aligner's state logic (five LUTs), one two-LUT path to `below` with 3.5 ns of routing, and
the FIFO's full test into `refused`. The crossings were not checked, because
`scripts/check_crossings.py` finds each domain by its frequency in the clock plan, which
the raised constraints do not match. The worst `chan` path of seeds 2 and 3 is in the
stand-in's own sample count, not in a unit. Seeds 4 and up and the full device were not run.
