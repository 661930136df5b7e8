# sys and chan crossings reported on multiplier inputs

On every routed seed of the four-seed run on 912edda, nextpnr reported paths between `sys`
and `chan` that start and end in one unit of one domain, and `scripts/check_crossings.py`
failed both pairs on them. The paths are timed against the wrong clock. They are not
crossings.

## Cause

The registered multipliers of one DSP block share its four clock lines `CLK0` to `CLK3`.
After placement, nextpnr gives every net that the multipliers of a block use one of these
lines, and when `CLK0` is already taken by another clock it moves a multiplier's clock to
`CLK1` and rewrites its `REG_*_CLK` settings (`Arch::remap_dsp_cell`). The timing model of
nextpnr-ecp5 0.11.1 still assigns every register port of a MULT18X18D to `CLK0`
(`Arch::getPortClockingInfo`, "if this port is clocked at all, it must be clocked from
CLK0"). After the move, `CLK0` of that multiplier carries the clock of its neighbour in the
block, so all of its registers are timed against the other domain.

The floorplan lets `u_norm` and `u_boxcar` (`sys`) share DSP blocks with `u_fft_a` and
`u_fft_b` (`chan`). The log of seed 2 shows 15 moves made before routing:

```
Info: DSP: MULT18X18D 'u_norm.again_mult_2.multiplier': Connection to CLK0 remapped to CLK1
Info: DSP: MULT18X18D 'u_fft_b.g_stage[0].butterfly.g_twiddle.mult_rr.multiplier': Connection to CLK0 remapped to CLK1
```

and the routed netlist of seed 2 has, for these two multipliers:

| Multiplier | Registers on | `CLK0` | `CLK1` |
|---|---|---|---|
| `u_norm.again_mult_2` | `CLK1` | `$glbnet$chan_clk` | `$glbnet$sys_clk` |
| `u_fft_b.g_stage[0]...mult_rr` | `CLK1` | `$glbnet$sys_clk` | `$glbnet$chan_clk` |

The run record *Four seeds of the full flow after the registered grant and the boxcar fix*
states that every multiplier of these units has its `CLK0` on its own domain's clock in the
routed netlist, which is not so. Of the DSP blocks with registered multipliers, 10 of 35
hold both clocks on seed 2, 8 of 36 on seed 3 and 7 of 36 on seed 4, and 15, 12 and 12
multipliers were moved to `CLK1`. The placement timing, taken before the moves, is not
affected. Multipliers without registers are not affected either.

## Experiment

Two registered multipliers of two clocks (125 and 107.14 MHz), each fed by a 36-bit adder
and feeding a register of its own clock, with one register-to-register crossing between the
clocks, were synthesized with `synth_ecp5` and run through nextpnr-ecp5 0.11.1 with
`--out-of-context`, seed 1, router2. `BEL` attributes put the multipliers into one DSP block
(`X49/Y34/MULT18_0`, `X50/Y34/MULT18_1`) or into two (`X58/Y34/MULT18_0` for the second).
A third run added the crossing register to the input of the second multiplier. The check
ran with a clock plan of its own that lists only the crossing from a to b.

| Run | Move | Max delay a to b | Max delay b to a | Check before | Check after |
|---|---|---|---|---|---|
| two blocks | none | 0.77 ns, the crossing | none | pass | pass |
| one block | `mult_b` to `CLK1` | 3.46 ns, `mult_b.P1` to a b register | 3.86 ns, a b register to `mult_b.A11` | fail, b to a unlisted | pass, both inside b |
| one block, crossing into `mult_b` | `mult_b` to `CLK1` | 3.56 ns | 4.44 ns | fail, b to a unlisted | fail, `hidden` |

In the second run the real crossing (0.89 ns before routing) no longer appears, because the
two paths inside clock b, relabelled, are longer. In the third run the crossing into
`mult_b` was reported as 4.08 ns from a to b before the move, and after it as a path inside
clock a, which no delay line shows.

## Fix

`scripts/check_crossings.py` now reads the routed netlist (`placed.json` next to the log)
whenever the log shows a move. It takes each multiplier's clock from the pin that its
`REG_*_CLK` settings name, traces the two ends of the reported path of each pair to their
real clocks, and checks a path whose ends share one clock against that clock's own period
(`intra`). Such a path hides the real crossings of its pair, which are then bounded only by
its delay, so the pair fails (`masked`) when that delay reaches the crossing bound. It also
follows the logic around every moved multiplier to the next registers. A register of
another domain there would be a crossing that nextpnr times as one clock (`hidden`). Two
connected multipliers moved off the same clock are timed as that clock, so their paths are
bounded only by its worst path, which fails (`intra`) when it is over their own period.
The check reads the 250 MB netlist in about 8 s.

| Seed | Pair as reported | ns | Before | After |
|---|---|---|---|---|
| 2 | `sys` to `chan` | 11.10 | `bound` | inside `sys` (`var_mult_1.P5` to `again_mult_2.A12`), over 8.00 ns: `intra`, `masked` |
| 2 | `chan` to `sys` | 9.65 | `bound` | inside `chan` (FFT B input buffer to `mult_rr.A16`), over 9.33 ns: `intra`, `masked` |
| 2 | `chan` alone | 13.24 | not seen | `var_mult_2` and `again_mult_2`, both `sys`, timed as `chan`: `intra` |
| 3 | `sys` to `chan` | 8.03 | `bound` | inside `sys` (`error_9` to `square_mult_0.A16`): `intra`, `masked` |
| 3 | `chan` to `sys` | 8.51 | `bound` | inside `sys` (`square_mult_0.P20` to `square_12`): `intra`, `masked` |
| 4 | `sys` to `chan` | 9.88 | `bound` | inside `sys` (`var_mult_1.P5` to `again_mult_2.A12`): `intra`, `masked` |
| 4 | `chan` to `sys` | 7.16 | pass | inside `chan`, within 9.33 ns, and the crossings behind it below 7.16 ns: pass |
| 4 | `chan` alone | 13.71 | not seen | `var_mult_2` and `again_mult_2`, both `sys`, timed as `chan`: `intra` |

No `hidden` crossing was found on any seed. Every register reached through logic from a
moved multiplier is in the multiplier's own domain (13 to 110 register ports on each side of
a multiplier). All other pairs are unchanged.

The moves also make nextpnr's own clock figures unreliable for `sys`. On seed 3, every path
through a moved multiplier is reported under one of the two pairs, at most 8.51 ns, so the
`sys` figure of 84.51 MHz stands. On seeds 2 and 4, the paths between `var_mult_2` and
`again_mult_2` count towards `chan`, and they are known only to be within the `chan` worst
path (13.24 and 13.71 ns), longer than the `sys` worst path (12.58 and 10.73 ns). The `sys`
figures of these two seeds (79.49 and 93.21 MHz) may therefore be too high. The `chan`
figures stand. The `chan` paths left out of them lie under the two pairs or under `sys`,
all shorter than the `chan` worst path of each seed, and that worst path is a `chan` path
in the four-seed run record.

## Failed or unchecked

The check still fails `sys` and `chan` on seeds 2 to 4, now as `intra` and `masked`. The
real crossings between `sys` and `chan` cannot be bounded while a longer path inside one
domain is reported in their place. nextpnr's detailed timing report was tried on the
experiment, but it labels each net with the launch clock of its first endpoint only, so it
was not used. Keeping the registered multipliers of `sys` and `chan` in separate DSP blocks
in `flow/floorplan.py` would remove the moves, and with them the wrong timing. That change
was tried afterwards in three block layouts, and none of fourteen runs routed
(runs/pnr-full-20261221-s6), so the mixed blocks remain and this check bounds them.

The netlist tracing follows logic cells, distributed RAM, block RAM, multipliers and I/O
registers. Its clock for a block RAM port is taken from the port's letter as nextpnr does,
which was checked only against the cells of this design. The nextpnr source read is the
public repository, not the 0.11.1 tag itself. The behaviour was confirmed on 0.11.1 by the
experiment and by the logs and netlists of seeds 2 to 4.
