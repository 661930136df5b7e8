# One beat pipeline for both configurations of normalize

`normalize` now builds the beat pipeline in both configurations, so the top-level testbench
runs the datapath that ships. The full configuration keeps one root unit and a 16-entry
output FIFO, the reduced one six units and 32 entries. Both streams cross with credits
(`spec_credit`, `norm_credit`), control state is reset from five local reset copies, and
the wide enables have kept copies. Placed alone the full build meets 167 MHz on seeds 1 to
3 with 4,674 logic cells and 14 multipliers, against 3,063 cells and 8 multipliers for the
serial datapath that it replaces.

## Cause

The serial datapath of the full configuration takes 66 cycles per record. The reduced
configuration offers a record every 3.2 cycles, so the top-level scenarios ran a different
datapath from the one that ships. The beat pipeline serves any rate, and only its root
units depend on the rate, so it was taken for both.

The first build of the pipeline with the credit ends missed 167 MHz on seed 1:

```
ERROR: Max frequency for clock 'clk': 156.99 MHz (FAIL at 167.00 MHz)
Info:   clk-to-q  0.40  0.40 Source u_input.head_TRELLIS_FF_Q_1_DI_LUT4_C_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.Q
Info:                          Sink u_input.store.0.1$DPRAM_COMB0.B
Info:      logic  0.18  3.95 Source decide_LUT4_Z.F
Info:                          Sink measured_TRELLIS_FF_Q_1.CE
Info: 1.48 ns logic, 4.89 ns routing
```

The distributed RAM read of the input queue went through the start decision of a pass
into its settings.

## Fix

The head of the input queue is moved into a register, with the tests k = 0 and k = 255
made as it is loaded. Idle, a pass that takes records, a pass that skips them, the record
spacing, a place in the output FIFO, the drained pipeline and the end of the division are
flags registered a cycle ahead. This reached 170.1, 177.2 and 162.3 MHz, and every seed
was then limited by the saturation of e in stage 9, two compares of 33 and 34 bits against
bounds prepared in stage 8:

```
ERROR: Max frequency for clock 'clk': 162.26 MHz (FAIL at 167.00 MHz)
Info:   clk-to-q  0.40  0.40 Source below_8_TRELLIS_FF_Q_4.Q
Info:    routing  1.36  1.75 Net above_8[1] (60,37) -> (60,44)
Info:   setup  0.00  6.16 Source error_9_TRELLIS_FF_Q_10.DI
Info: 2.78 ns logic, 3.38 ns routing
```

The whole difference I − (M >> 8) is now formed in stage 8 from I read one entry earlier
from its delay line, and stage 9 tests only its top bits. In the same step every register
that enabled or selected more than about 70 flip-flops got kept copies (`pipe_copy`): the
job and head loads of the root, the sign of its subtraction, the gain ratio strobes, the
hold of the A beat, the zero test, the write-back choice, the mode at the output and the
delay-line pointers. The settings derived from the counts lost their reset, and the output
FIFO got a reset copy of its own. A last step registered the clears and adds of the
measured sums and of the mean sums (each had about 88 loads behind the start decision or
the polarization compare), split the mode select of the output variance into two copies,
formed max(V, 1) on the low bits only, and gave the update counts a reset copy. Seeds 2
and 3 are limited by the statistics RAM output into its register, seed 1 by the
subtraction of the root unit into the copy of its sign:

```
Info: Max frequency for clock 'clk': 177.46 MHz (PASS at 167.00 MHz)
Info:   clk-to-q  0.40  0.40 Source g_unit[0].difference_TRELLIS_FF_Q.Q
Info:   setup  0.00  5.64 Source g_unit[0].g_finished[0].u_refused.q_TRELLIS_FF_Q.M
Info: 2.50 ns logic, 3.14 ns routing
Info: Max frequency for clock 'clk': 178.51 MHz (PASS at 167.00 MHz)
Info:   clk-to-q  4.26  4.26 Source stats_ram.0.1.DOB16
Info: 4.44 ns logic, 1.16 ns routing
```

## Runs

Yosys 0.69+post `synth_ecp5 -nowidelut` with `stat`, and nextpnr-ecp5 0.11.1 out of context
at 167 MHz with the static placer and two threads, the commands of `flow/ooc_chan.sh
normalize`, run by hand on one netlist per design with seeds 1 to 3 side by side. Fmax is
in MHz.

| Design, full configuration | FF | LUT4 | CCU2C | DPR16X4 | MULT | Logic cells | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|---|---|---|
| serial datapath (before, runs/normalize-20261221-s6) | 2,569 | 1,551 | 638 | 13 | 8 | 3,063 | 185.6 | 175.8 | 177.4 |
| beat pipeline, one root unit, credit ends | 5,370 | 2,278 | 807 | 102 | 14 | 4,704 | 157.0 | not run | not run |
| and registered queue head and pass flags | 5,479 | 2,316 | 809 | 102 | 14 | 4,750 | 170.1 | 177.2 | 162.3 |
| and copies of the wide enables, e on one difference | 5,599 | 2,324 | 775 | 102 | 14 | 4,678 | 185.4 | 180.2 | 180.8 |
| and the exact room bound | 5,599 | 2,339 | 771 | 102 | 14 | 4,679 | 178.8 | 180.1 | 180.2 |
| and registered clears and adds of the sums (final) | 5,609 | 2,333 | 771 | 102 | 14 | 4,674 | 177.5 | 178.5 | 179.2 |
| the fourth row with six root units | 9,566 | 4,510 | 1,196 | 115 | 14 | 7,870 | 178.0 | not run | not run |

The row with six root units synthesizes to exactly the cells of the reduced build, so it
shows what the top-level testbench runs. Against it, one root unit saves 3,967 flip-flops, 3,192 logic
cells and 13 DPR16X4 (the output FIFO of 16 entries). The beat pipeline costs 1,611 logic
cells, 3,040 flip-flops and 6 multipliers more than the serial datapath, and 102 DPR16X4
against 13 (the input queue takes 27, the delay lines 62).

## Checks

`norm-dev`, `norm-dev-full`, `lint-chan`, `top-smoke`, `top-modes`, `top-resets`,
`top-xcheck`, `synth-check`, `flow-settings` and `shared-builds` passed on the final RTL,
and `SEED=1 flow/ooc_chan.sh normalize` gave the figures of seed 1 above. The same logic
with two instances declared before a wire that they use (which Icarus rejects) had placed
at 183.0, 181.5 and 185.9 MHz with 4,673 cells, so the seeds vary by a few MHz with the
netlist order alone. The back-to-back pass takes 794.4 cycles in the
reduced configuration (limit 819.2) and 4,619.4 in the full one (limit 26,214.4, the
serial datapath took 17,096.4).

`make rates-resume` (the full-size front end from the ADC pins through the normalizer,
clock A stopped and returned 16 times) passed in 946 s on the RTL before the last step,
which changes no cycle of the output:

```
front_resume: warm dual mode at 215.873 ms, 1027 samples written
RATE resume, clock return to first dual sample            3.896964 <= 10             ms        met
RATE integration end to last channel normalized         41.2546648    (1740 samples, least 41.247 us, no target)
PASS front_resume
```

| Full-size front end | Serial datapath (runs/rates-20261221-s6) | Beat pipeline |
|---|---|---|
| resume, clock return to first dual sample | 4.03 ms | 3.90 ms |
| integration end to last channel normalized | 139.2 to 169.9 µs | 41.2 to 41.3 µs |

The candidate latency cases of `make rates` assume 41.2 µs for the second figure, which
holds again.

The top-level testbench first failed `top-resets` with "normalized channel 152 where 0
was due": the output is now a synchronously reset register, so an entry that is on the wire
in the first cycle of a sys reset is still visible there, and the ring writer's input drops
it. The testbench no longer counts an entry in a cycle of sys reset. The directed variances
of `norm-dev` first failed (gain 262143 for every channel) because the testbench wrote the
counts while the unit's own reset copies still held them at 0; it now waits two cycles.

`norm-dev` gained a stall of the ring writer for 400 cycles at a time during samples 60 to
65, which fills the output FIFO, and B now returns with n = 0 while A is cold. Faults
planted by hand in copies of `normalize.v` (before the last step) were caught by
`norm-dev`: the difference of e
taken a stage late (35,929 errors), a record spacing one cycle short (147,565 errors), the
room bound raised by one ("j 60 k 164 ... model j 60 k 132", only with the new stall), and
an input queue of depth 7 behind 8 credits ("entry sent without a credit"). Three planted
faults were not caught, and all three are equivalent: the room bound lowered by one
(takes are at least three cycles apart), the zero test taken from the beat a stage ahead
(a pass writes zeros back for a polarization whose n is 0, so its RAM is never stale when
the other polarization has been updated), and the queue pop allowed during the two cycles
of local reset (the first entry reaches the queue three cycles after the credit ends leave
reset).

## What failed or went unchecked

The credit ends ran only against library credit ends that stand in for the power unit's
and the ring writer's (in `frb_top` and in `norm-dev`), not against their own RTL, and the
full design was not placed. The single root unit of the full configuration runs only in
`norm-dev-full`. Of the full-size rate runs only `make rates-resume` was repeated, and
`make rates-bad` was not run. The enable of the queue head register (118 loads) is a
combinational net above 64 loads, and the start decision of a pass still enables about 60
pass settings. The rescale products
are still summed as they leave their multipliers. `normalize` remains above the estimate
of its row.
