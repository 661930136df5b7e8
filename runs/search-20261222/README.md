# Search units behind credit boundaries, placed alone

`boxcar_snr` and `sifter` now meet 167 MHz on seeds 1 to 3 when placed alone, with every
stream between them and their neighbours a credit stream: 175.1 to 183.4 MHz for the boxcar
unit and 173.0 to 181.3 MHz for the sifter. Neither unit had been placed alone since its
last change, and the boxcar unit of the design before this round missed 167 MHz on two of
three seeds.

## Cause

On the full device (commit dd8a41c, seed 2) the worst `sys` path ran from the head of the
boxcar unit's result queue to `u_sifter.release_trials`, 1.66 ns of logic and 9.37 ns of
routing. The sifter read the record fields straight from the other unit's distributed RAM
and fed them to its release tests, and `raw_ready` went back into that queue's pointers.

Placed alone, the design before this round failed in the boxcar unit on a path of its
own, from the context queue read through the result test into the result queue's level:

```
ERROR: Max frequency for clock 'clk': 163.85 MHz (FAIL at 167.00 MHz)
Info:   clk-to-q  0.40  0.40 Source pass_fifo.head_TRELLIS_FF_Q_1_DI_LUT4_D_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_2.Q
Info:      setup  0.00  6.10 Source result_fifo.level_TRELLIS_FF_Q_4.DI
Info: 1.85 ns logic, 4.25 ns routing
```

## Fix

Groups enter the boxcar unit through a 16-entry `credit_rx` (`g_credit`), results leave
its result queue through a `credit_tx` into an 8-entry `credit_rx` in the sifter
(`raw_credit`), and released candidates leave the sifter through a `credit_tx` with 4
credits (`cand_credit`). The settings, `gap`, `time_invalid` and the degraded reports enter
a register. Each unit resets from three local `reset_copy` instances, and only control
state is reset. Control nets with more than about 64 loads come from kept copies. The
record fields of the boxcar unit now leave their queue a clock before the result.

The first placement of this form failed in the sifter on all three seeds (150.5, 162.2 and
158.2 MHz) from the new queue's head pointer through its RAM read and two adders into the
time limit. The sifter now copies the head into registers on every clock (the head holds
until the record is done), forms the time limit from the horizon in the clock after, and
applies its reset after the datapath. The next placement reached 167.0 MHz on seed 2 on the
signed S/N compare into the best-member copies, which now compares in offset binary on one
carry chain.

## Runs

Yosys 0.69+post `synth_ecp5 -nowidelut` and nextpnr-ecp5 0.11.1 out of context at 167 MHz
with the static placer, `flow/ooc_search.sh 1 2 3` (seeds side by side, one thread each).
The design before this round is commit 4cb30aa, placed with the same commands except that
its seed 2 ran on two threads. Fmax is in MHz.

| Unit | Design | Seed 1 | Seed 2 | Seed 3 | Logic cells | Registers | RAM write cells |
|---|---|---|---|---|---|---|---|
| `boxcar_snr` | before (4cb30aa) | 163.9 | 180.1 | 164.6 | 3,684 | 2,627 | 97 |
| `boxcar_snr` | credit boundaries (eb6209a) | 173.9 | 168.9 | 170.3 | 3,897 | 3,274 | 138 |
| `boxcar_snr` | final (4fe46b5) | 175.1 | 180.7 | 183.4 | 3,906 | 3,276 | 138 |
| `sifter` | before (4cb30aa) | 177.1 | 179.0 | 172.3 | 3,022 | 1,188 | 77 |
| `sifter` | credit boundaries (eb6209a) | 150.5 | 162.2 | 158.2 | 3,205 | 1,623 | 122 |
| `sifter` | queue head copied, reset applied last | 170.1 | 167.0 | 177.2 | not kept | not kept | not kept |
| `sifter` | final (4fe46b5) | 181.3 | 173.6 | 173.0 | 3,190 | 1,764 | 122 |

The limiting paths of the final design are inside each unit and were there before: a
multiplier output into its saturation (boxcar seed 1), the lane-3 gathering and the first
lane sums (seeds 2 and 3), and in the sifter the release tests, the scan priority encoder
and the release pick.

```
sifter seed 2
Info: Max frequency for clock 'clk': 173.61 MHz (PASS at 167.00 MHz)
Info:   clk-to-q  0.40  0.40 Source scan_mask_TRELLIS_FF_Q_4.Q
Info:      setup  0.00  5.76 Source pick_index_TRELLIS_FF_Q_1.DI
Info: 2.00 ns logic, 3.76 ns routing
```

## What failed or went unchecked

The whole device was not placed and routed with these units, so the effect on the routed
`sys` clock is not measured. The engine and the cutout reader do not yet have their own
credit ends, so `frb_top` stands a `credit_tx` at the engine output and a `credit_rx` at
the cutout reader input, and top-smoke, top-modes and top-resets ran with those. The
`send` net of each `credit_tx` enables its whole data register (187 loads in the boxcar
unit, 183 in the sifter), which no copy inside these units can reach.
