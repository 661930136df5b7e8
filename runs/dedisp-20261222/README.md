# Engine area, credits, local resets and timing alone

The engine took 20,224 logic cells after packing against the 12,000 LUTs of its row in the
requirements, and its output hand-off used a combinational `g_ready`. The work removed the
structure that the function does not need, replaced the hand-off with a credit stream of 16
entries, reset the control state from local copies and placed the engine alone on three
seeds.

## Where the area is

Cells per module are from `stat` after `synth_ecp5 -nowidelut` with every engine module kept
whole, counted as LUT4 + 2 × CCU2C + 6 × DPR16X4. Packing adds about 1,900 to the sum
(20,224 before and 19,125 after).

| Module | Instances | Cells before | Cells after | Flip-flops before | Flip-flops after |
|---|---|---|---|---|---|
| `dedisp_stage` | 86 | 11,700 | 11,700 | 11,438 | 11,438 |
| `dedisp_tree` | 4 | 3,616 | 3,616 | 3,516 | 3,516 |
| `dedisp_loader` | 2 | 1,576 | 564 | 436 | 428 |
| `dedisp_engine` itself (sequencer, output, tags) | 1 | 1,002 | 887 | 759 | 816 |
| `dedisp_stepper` | 1 | 287 | 287 | 629 | 629 |
| `dedisp_group`, `dedisp_fanout` | 20 | 122 | 122 | 1,034 | 1,034 |
| `credit_tx`, reset and load copies | 17 | | 16 | | 32 |
| total | | 18,303 | 17,192 | 17,812 | 17,893 |

A stage is 72 LUT4 of funnel, one LUT4 that zeroes the unused phase, six DPR16X4 for the
older words (36 cells) and 27 cells of running address and wrap. The funnel is two rows of
2:1 multiplexers, the least a 4-of-7 byte selection takes in LUT4, and the address must be
kept per channel because every channel reads its own slot. The group and quarter copies are
flip-flops, and their decoders take 122 cells in all. Nothing in the stages or the trees was
structure without function, so they were left as they were.

The structure was in the two loaders and the output queue. Each loader held a 128-entry
request queue (72 DPR16X4 and a 35-bit 8:1 read multiplexer) so that a stepping pass could
never overflow it, although no pass after the one for trial 1 queues more than 34 words per
device. The engine also kept a 16-entry queue of finished groups ahead of its output
registers, which the boxcar unit's credit queue now does.

## Fixes

- The loader queues are 32 entries. A stepping pass pauses while either queue holds 14 or
  more requests, a flag registered in the loader and again in the engine. A visit is counted
  in the queue 14 clocks after it, so at most 29 entries are ever used.
- The engine reserves a credit when it issues a step that makes a group, and a `credit_tx`
  at the output counts the credits that the boxcar unit returns (`g_credit`, 16 credits from
  `G_QUEUE` in `frb_top`). The output queue is gone, and `block_start` is a register of the
  engine. A credit is reused 25 clocks after it was reserved, so 9 credits sustain one group
  every three clocks. The unit testbench shows gaps inside trials with 8 and none with 9.
- Eight kept `reset_copy` instances inside the engine reset its control state. Sums, tree
  stages, funnel bytes, older words, EBR outputs and tags have no reset.
- The accumulator takes four copies of its phase-0 flag and the output registers four copies
  of their load. After synthesis no engine net other than the clock drives more than 64 loads.

## Timing alone

`flow/ooc_dedisp.sh 1 2 3` (Yosys 0.69, nextpnr-ecp5 0.11.1, `--out-of-context`,
`--placer static`, 167 MHz, one thread per seed, three seeds side by side). Each run took
about 15 minutes.

| Run | Change | Seed 1 | Seed 2 | Seed 3 | Limiting path |
|---|---|---|---|---|---|
| before | runs/dedisp-20261221-s6 | 181.32 | 190.29 | 188.25 | `t0` into `t0_stale`, output-queue room |
| 1 | credits, 32-entry queues, pause, reset copies | 156.86 | 182.42 | 172.56 | block start decision into the refill counters (seeds 1, 3) |
| 2 | refill counters cleared and ring base loaded while waiting | 177.34 | 181.32 | 174.92 | stepper `n` into the delay table address, `credit_tx` send (164 enables), `t0_stale` |
| 3 | output registers from four load copies | 194.74 | 171.38 | 195.85 | delay state EBR output (seeds 1, 3), one reset copy across 64 rows (seed 2) |
| 4 | reset copies for the control line, output and parity counter | 195.31 | 197.01 | 174.16 | loader room flags into the stepper's pass counters (seed 3) |
| 5 | pause flag registered, pause at 14 | 184.98 | 189.61 | 186.53 | sequencer phase into the reservation count (seed 1), `t0_stale` (seed 2), room into the hold counter enable (seed 3) |
| 6 | ring status registered at the boundary | 189.65 | 161.63 | 193.91 | `trial_ready` through `go` into the reservation count (seed 2) |
| 7 | reservation formed without `go` | 187.20 | 191.02 | 188.64 | `trial_ready` through `go` into the step registers (seed 1), `t0_stale` (seeds 2, 3) |

Figures in MHz. Run 1, seed 1:

```
Info:   clk-to-q  0.40  0.40 Source settle_TRELLIS_FF_Q.Q
Info:    routing  1.91  4.32 Net stepper_start_TRELLIS_FF_Q_LSR_LUT4_D_Z[2] (103,30) -> (62,30)
Info:      setup  0.29  6.38 Source refill_word_TRELLIS_FF_Q_3.LSR
Info: 1.76 ns logic, 4.61 ns routing
ERROR: Max frequency for clock 'clk': 156.86 MHz (FAIL at 167.00 MHz)
```

Run 3, seed 2:

```
Info:   clk-to-q  0.40  0.40 Source reset_output.rst_TRELLIS_FF_Q.Q
Info:    routing  3.39  3.79 Net ctl_prime_LUT4_B_Z[1] (56,14) -> (57,78)
Info: 1.49 ns logic, 4.34 ns routing
Info: Max frequency for clock 'clk': 171.38 MHz (PASS at 167.00 MHz)
```

Run 6, seed 2:

```
Info:   clk-to-q  0.40  0.40 Source trial_ready_TRELLIS_FF_Q.Q
Info:    routing  2.12  2.51 Net trial_ready (55,61) -> (92,64)
Info:      setup  0.00  6.19 Source reserved_TRELLIS_FF_Q_3.DI
Info: 1.67 ns logic, 4.51 ns routing
ERROR: Max frequency for clock 'clk': 161.63 MHz (FAIL at 167.00 MHz)
```

Run 7, seed 1, with the packed totals:

```
Info:   clk-to-q  0.40  0.40 Source trial_ready_TRELLIS_FF_Q.Q
Info:    routing  1.28  1.67 Net trial_ready (59,35) -> (85,35)
Info: 1.29 ns logic, 4.05 ns routing
Info: Max frequency for clock 'clk': 187.20 MHz (PASS at 167.00 MHz)
Info: 	          TRELLIS_FF:   17855/  83640    21%
Info: 	        TRELLIS_COMB:   19125/  83640    22%
Info: 	        TRELLIS_RAMW:     585/  10455     5%
```

Run 7 is the committed state: 187.20, 191.02 and 188.64 MHz, with 19,125 logic cells and
17,855 flip-flops after packing. Runs 3 to 5 also met every seed, and run 6 shows how much
the same control paths move with placement. The delay state EBR of the stepper, read
without its output register, sets a ceiling near 195 MHz (4.26 ns from the clock to its
data).

## Checks

On the final sources: `lint-dedisp`, `engine-unit` (three cases), `dedisp-hold` (two cases),
`model-back-engine`, `make dedisp-full-run` (2,917,440 groups equal to the model, trials 1
to 18,233 in 8,806,056 clocks as before, stall count 29,467 against 29,267 with the 128-entry
queues) and `make dedisp-xcheck-run` passed. The second `dedisp-hold` case grants every read
20 cycles late, so the stepper pauses. With the pause removed it stops on a request queue
overflow, and with 17 credits against the queue of 16 the first case fails with 343 errors.

The planted fault M3 (in `dedisp_tree`) is still caught by the engine checks.
`top-smoke`, `top-modes`, `top-resets` and `top-xcheck` passed with a boxcar unit that takes
the g stream through a `credit_rx` of depth 16 in front of its present input logic. In
`top-smoke` the engine waited 4,223 cycles for credits, all while the sifter held the boxcar
unit, and the largest gap inside a trial was 3 cycles. That boxcar unit was
a stand-in for the test and is not part of this change, so the top-level tests were not run
on the boxcar unit that will be merged.

## Not checked

Paths to and from the ports are not timed out of context, and the full device was not placed
with these changes. The group and quarter nets still reach 46 to 51 tiles from their
registers on seed 1, as before. The rate runs (`make rates`) were not run, and their
testbenches were only changed to the new ports. The transposed staging layout, which would
remove the funnels and older words (about 9,800 cells) at the cost of four times the window
reads and a reorder buffer of two EBRs or about 2,000 cells of LUT RAM, was estimated and not
built.
