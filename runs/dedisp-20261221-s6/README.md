# Engine control fanout and stage arithmetic

On the full device, seed 4 of the four-seed run (runs/pnr-full-20261221-seeds) was limited on
`sys` by an engine group control register driving a staging EBR input, one net of 17 columns
routed in 10.20 ns with 0.52 ns of logic. The engine was then 24,797 logic cells after
packing, about 38 % of those of the whole design.

## Cause

The sequencer's issue, load, phase and chain shift registers each drove eight group
registers across the die, and each group register drove eleven stages, the write address and
data straight into their EBR inputs. In the placed netlists of the committed sources these
nets reached 65 to 85 tiles (Manhattan distance from the driver to its farthest load) out of
the sequencer and 50 to 58 tiles out of a group register.

Each of the 86 stages took 122 LUT4 and 12 CCU2C in synthesis. The funnel was already two
rows of 2:1 multiplexers and Yosys maps it to 72 LUT4 (40 and 32), plus one for forcing the
unused phase to zero. Written as one indexed part-select (`pair[8*d_offset +: 32]`), the same
funnel took 80 LUT4 in Yosys, so it was left as it is. The other 49 LUT4 and all the CCU2C
were the slot arithmetic: a 3:1 multiplexer by phase that picked the chain entry at step 0,
the increment and wrap of the slot, and the addition of the region start (0, 170 or 340) for
the EBR address.

## Fix

- Every net from the sequencer or a loader now passes a register per quarter of the stages
  and one per group of five or six (16 groups), both kept whole in synthesis. The loaders
  send the EBR index with a valid bit instead of 43 decoded enables, and each group decodes
  the enables of its own stages. The chain entry takes one more plain register to match.
- The chain and the running registers carry the EBR address itself (region start plus slot,
  which the stepper already formed for its fetches) and a flag for the last word of the
  region. The address register comes one clock earlier, the region adder is gone, and the
  wrap is an add of 1 or 343 chosen by the flag. The flag is computed one word ahead, because
  the first version compared the address for 169, 339 and 509 in series with the adder and
  missed 167 MHz on seed 1 (166.28 MHz).
- In step 0 the chain moves on with each load, so every phase takes its entry from the head
  of the chain and the multiplexer by phase is gone. The chain is rewritten whole by the next
  stepping pass, which starts after step 0.

The fanout adds one clock and the stage loses one, so the read path keeps its seven clocks
from the issue register to the funnel output, and no cycle count of the engine changed. In the
unit cases with seeds 2 and 4, every one of the 5,120 transfers on the trial-sum stream came
on the same clock before and after the change. The write path is one clock longer. The last write of a stepping pass lands five clocks before the
first read of the next trial; a copy with four more clocks on the write path passed all four
unit cases, and one with five failed all four (first error `S(10, 240) = 24639, expected 24703`).
A copy in which the load does not move the chain failed all four in trial 0.

## Results

`flow/ooc_dedisp.sh` (Yosys 0.69+post `synth_ecp5 -nowidelut`, nextpnr-ecp5 0.11.1
out of context, static placer, 167 MHz, one thread), seeds 1 and 2 side by side and seed 3
in a second run. "Before" is the committed netlist of runs/ffdiet-dedisp-20261221, which Yosys
reproduced here cell for cell.

| | Before | After |
|---|---|---|
| Fmax seed 1 | 179.89 MHz | 181.32 MHz |
| Fmax seed 2 | 174.40 MHz | 190.29 MHz |
| Fmax seed 3 | 171.82 MHz | 188.25 MHz |
| LUT4 (synthesis) | 11,525 | 8,844 |
| CCU2C (synthesis) | 3,204 | 2,602 |
| TRELLIS_DPR16X4 | 709 | 709 |
| TRELLIS_COMB after packing | 24,797 | 20,224 |
| TRELLIS_FF | 17,345 | 17,775 |
| per stage: LUT4, CCU2C, DPR16X4 | 122, 12, 6 | 90, 5, 6 |
| per stage: logic cells after packing | 182 | 136 |
| per stage: flip-flops | 134 | 133 |

The quarter and group copies add 580 flip-flops. The loaders send seven bits instead of 43
enables, and a stage has one fewer, because its wider chain and running entries (12 more)
cost less than the address register that was removed (13).

Farthest load in tiles, largest over seeds 1 to 3, from the placed netlists:

| Net | Before | After |
|---|---|---|
| sequencer controls, out of the sequencer | 65 to 85 (8 loads) | 46 to 49 (4 loads) |
| group register to stage or EBR | 50 to 58 (11 stages) | 42 to 53 (5 or 6 stages) |
| median of the group nets | 36 | 18 to 25 |
| loader write bus, out of the loader | 24 to 37 (4 loads) | 48 to 55 (2 loads) |
| quarter register to group | | 41 to 49 |

After the change the limiting paths are in the sequencer, `t0` into the block-start
comparison on seeds 1 and 2 and `room` into the step registers on seed 3. Seed 1:

```
Info:   clk-to-q  0.40  0.40 Source t0_TRELLIS_FF_Q_1.Q
Info:                          Sink t0_stale_TRELLIS_FF_Q.DI
Info: 2.18 ns logic, 3.34 ns routing
Info: Max frequency for clock 'clk': 181.32 MHz (PASS at 167.00 MHz)
Info: 	          TRELLIS_FF:   17775/  83640    21%
Info: 	        TRELLIS_COMB:   20224/  83640    24%
```

## What failed or went unchecked

The first version (wrap compare in series with the adder) reached 166.28 MHz on seed 1 and
180.67 MHz on seed 2, and was replaced before seed 3. Groups of three or four stages (22
groups) shortened the group nets on seed 1 (largest 40 tiles) but lengthened the quarter
nets (53), gave 177.71 MHz, and were not kept.

One more register per half between each loader and its two quarter copies shortened the
loader write nets to 33 tiles at most and the half to quarter nets to 43, with the write path
one clock longer (the unit cases passed with three more clocks on it and failed with four).
It reached 181.39, 163.32 and 194.93 MHz on seeds 1 to 3. Seed 2 missed on a sequencer path
from `state` through the block-start decision into the refill counters (1.58 ns logic,
4.54 ns routing), and the change was not kept.

Out of context the engine spreads over three EBR rows, and stages of one group still land up
to 50 tiles apart, so a group net can still cross more than a quarter of the die. The loader
write bus now goes further in its first clock than before, because the two quarter copies of
a half sit apart. The full device was not placed and routed with this change, and paths to
and from the ports are not timed out of context.

A three-word shift register of 24 bits per stage in place of the LUT RAM of the older words
gave 17,296 logic cells and 23,967 flip-flops after packing (2,928 fewer and 6,192 more), and
169.38 MHz on seed 1, the only seed run. It was not applied, because the flip-flops of the
whole design were the limit once before and the full device was not run with it.

Checks run on the final sources: `make result-lint-dedisp result-engine-unit
result-dedisp-hold result-model-back-engine result-top-smoke result-top-modes
result-top-resets result-top-xcheck` passed, as did `make dedisp-full-run` (2,917,440 groups
equal to the model, trials 1 to 18,233 in 8,806,056 clocks, stall 29,267, the same figures as
before) and `make dedisp-xcheck-run`.
