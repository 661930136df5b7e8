# Serial datapath of normalize in the full configuration

The full configuration of `normalize` now works through one record at a time in a serial
datapath, and the reduced configuration keeps its beat pipeline. Out of context the full
build fell from 4,761 to 3,063 logic cells (36 %) and from 4,750 to 2,569 flip-flops
(46 %), uses 8 multipliers instead of 14, and meets 167 MHz on seeds 1 to 3. Every output,
gain, mode and rescale factor is still equal to the model.

## Cause

On the full device the worst sys path of seed 2 ran from the product of `var_mult_1` through
the sum of the first V rescale into the operands of `again_mult_1`, with no register between
the two multipliers. The unit was also far above its row's estimate. It took a record every
18 cycles through a beat pipeline sized for the reduced rate of one record every third cycle,
although the full configuration has about 100 cycles per channel. Placed alone, the committed
design missed 167 MHz on seed 2 in the stage 9 saturation test:

```
ERROR: Max frequency for clock 'clk': 163.64 MHz (FAIL at 167.00 MHz)
Info:   clk-to-q  0.40  0.40 Source power_8_TRELLIS_FF_Q_1.Q
Info: 2.78 ns logic, 3.33 ns routing
```

## Fix

A record of the full configuration takes 65 steps, so records are 66 cycles apart. The two
polarizations go in turn through one set of registers, and the output is formed from both.
Eight multipliers with fixed operands do the work: three form an operand of up to 49 bits
times a 17-bit factor, three form e² and two form abs(d) g. The shifts by a of both updates
are products with 2^(16 − a), with the sign filled in above the product. A rescale is done in
place before the record in 15 steps. Every multiplier input is a register and every product
is registered before its pieces are summed. The steps come from a one-hot timeline, so no
step decision is decoded from a counter. The gain ratio's two shift-add products now take the
low multiplier bit first and add at bit 32, so their adders are 41 bits wide instead of 72.
This serves both configurations.

In the beat pipeline of the reduced configuration, the second V rescale product now takes a
registered sum, and e² and abs(d) g take registered operands and register their products,
which adds two stages to the update and two to the output.

## Runs

Yosys 0.69+post `synth_ecp5 -nowidelut` with `stat`, and nextpnr-ecp5 0.11.1 out of context at
167 MHz with the static placer and two threads, the commands of `flow/ooc_chan.sh normalize`,
run on copies in the build folder with seeds 1 to 3 side by side. `SEED=1 flow/ooc_chan.sh
normalize` on the final RTL gave the same 185.6 MHz and 3,063 cells. Fmax is in MHz.

| Design | FF | LUT4 | CCU2C | DPR16X4 | MULT | Logic cells placed | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|---|---|---|
| committed, beat pipeline, one root unit | 4,750 | 2,339 | 843 | 88 | 14 | 4,761 | 173.9 | 163.6 | 180.0 |
| one multiplier in pieces, polarizations side by side | 2,673 | 2,527 | 869 | 13 | 1 | 4,633 | 137.7 | 159.2 | 150.7 |
| polarizations in turn, eight multipliers | 2,486 | 1,656 | 717 | 13 | 8 | 3,366 | 146.7 | 160.8 | 148.5 |
| and one-hot timeline | 2,569 | 1,551 | 681 | 13 | 8 | 3,177 | 172.1 | 163.7 | 160.9 |
| and gain ratio low bit first | 2,569 | 1,548 | 651 | 13 | 8 | 3,114 | 180.0 | 180.1 | 180.4 |
| and sign fill from the factor (final) | 2,569 | 1,551 | 638 | 13 | 8 | 3,063 | 185.6 | 175.8 | 177.4 |

The single multiplier spent about 650 LUTs on its operand multiplexers, so fixed operands were
cheaper. The third row failed on step decoding and the fourth on the gain ratio's 72-bit
adders behind a multiplier bit with 40 loads. The paths of the second row were not examined.
In the final design seeds 1 and 3 are
limited by the block RAM output into its register (4.44 ns of logic), seed 2 by the pass
control:

```
Info: Max frequency for clock 'clk': 185.63 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock 'clk': 175.81 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock 'clk': 177.43 MHz (PASS at 167.00 MHz)
Info: 	          TRELLIS_FF:    2569/  83640     3%
Info: 	        TRELLIS_COMB:    3063/  83640     3%
```

The reduced build synthesizes to 9,108 flip-flops, 4,469 LUT4, 1,231 CCU2C and 14 multipliers,
against 8,675, 4,474, 1,261 and 14 before. The 433 flip-flops more are its new stages. It was
not placed.

`make synth-check` (synthesis and packing of `frb_top`) passed on snapshots of fe8d16a with
and without the change:

| frb_top, packed | fe8d16a | with the change |
|---|---|---|
| TRELLIS_COMB | 65,931 | 63,987 |
| TRELLIS_FF | 51,074 | 48,877 |
| MULT18X18D | 144 | 138 |
| DP16KD | 161 | 161 |

## Cycle counts

| Figure | Before | After |
|---|---|---|
| Record spacing, full | 18 | 66 |
| Back-to-back pass, full, measured | 4,616.4 | 17,096.4 (limit 26,214.4) |
| Pass with a rescale, full | as any pass | about 21,000 |
| Output FIFO, full | 32 entries | 16 entries |
| Back-to-back pass, reduced, measured | 791.4 | 793.4 (limit 819.2) |
| Beat pipeline, reduced | 16 stages | 18 stages |
| Root to output FIFO, reduced | 5 cycles | 7 cycles |

No cycle that the specification or the model fixes has changed. In the full configuration the
last channel of a sample now leaves about 100 µs later than before.

## Checks

`norm-dev`, `norm-dev-full`, `lint-chan`, `top-smoke`, `top-modes`, `top-resets` and
`top-xcheck` passed on a snapshot of the committed tree (fe8d16a) with the new files. A
directed gain sample of the testbench may now take a sample period and 8,000 cycles instead
of 8,000 cycles, because a full-size sample takes 17,000. With the old limit `norm-dev-full`
failed on the new datapath with "directed sample did not finish".

Faults planted by hand in copies were caught. `norm-dev-full` failed with the sign fill of the
M update inverted, with the write-back of A one step early and with the first V rescale
product passed on one bit off. `norm-dev` failed with the V rescale selected one stage early
and with abs(e) formed as the complement of a negative e.

## What failed or went unchecked

The full design was not placed. The top-level testbench runs the reduced configuration, so
the serial datapath is checked only by `norm-dev-full`. The full-size rate runs were not run
again. Their candidate latency case assumes 41.2 µs from the end of an integration to its last
normalized channel, now about 140 µs and about 170 µs in a pass with a rescale, and the resume
time of 3.90 ms, which ends with such a pass, grows by about 0.13 ms. In the reduced build the rescale products are still summed as they leave their multipliers,
and the first rescale products take the statistics through the zero test, because the beat
pipeline has no stage to spare there. No four-state or gate-level run of the new datapath was
made. `normalize` remains above the estimate of its row.
