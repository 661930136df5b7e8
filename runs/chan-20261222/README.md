# Channelizer multipliers, power pairing and resets

The routed full design of dd8a41c missed the chan clock on every seed (80.6 to 91.9 MHz
against 107.14). Its worst chan paths were `u_power` polarization B enable to the pairing
header (1.48 ns logic, 10.94 ns routing), `u_power.have_j` to the pairing header flags
(1.48 / 9.40 ns) and the reset copy `u_chan_rst_fft_a` to an FFT A twiddle register
(1.48 / 10.42 ns). Every floorplan that gave the sys and chan multipliers DSP blocks of
their own failed to route, because each channelizer (FIR and FFT) used 56 multipliers
and the power unit 4 more per polarization, against 64 to 68 sites in its region.

## Cause

The FFT formed every complex product from four multipliers, also in stage 5, whose
twiddles are all trivial or ±45 degrees. In the power unit the pairing logic read the FFT
outputs, the per-polarization pipeline and the shared claim and header registers
directly, so one flag combined signals from both sides of the die, and the header enable
sat behind a 64-bit compare. The FFT's first twiddle table was addressed by a position
register with a synchronous reset, which synthesis merged into the table's output
register, so the chan reset reached the twiddles.

## Fix

- FFT stages 0 to 4 and both unpacking products use three multipliers,
  c (x + y), x (d − c) and y (c + d). The table holds d − c and c + d beside c, and
  the lowest bit of the 19-bit x + y adds c to the rounding bias. Stage 5 uses two
  multipliers by 46,341 for W[32] and W[96] and none for W[0] and W[64]. The result is
  bit for bit that of four products, so the model is unchanged.
- The twiddle tables are registered from position copies taken a clock ahead, the
  positions have no reset, and the unpacking twiddles pass a register behind the block RAM.
- The power unit registers both FFT streams at its input. Claims and results of each
  polarization enter the pairing logic through registers, the answer returns through
  registers, the crossing write moved to stage 5, and the publish decision is registered
  before the header and pointer update.
- FIR, coefficient table, FFT and power unit take the chan root and make their own
  `reset_copy` registers, so the depth from the root is unchanged. Datapath registers,
  delay-line addresses and twiddles have no reset. Enables and selects of 70 to 280 loads
  come from `pipe_copy` registers.
- The spectra leave the power unit through `credit_tx` (8 credits, port `spec_credit`).
  `frb_top` holds the matching `credit_rx` of depth 8 in front of the normalizer until the
  normalizer takes it in.
- The FIR's clean-frame number was two 64-bit additions in one clock. The part that
  depends on the branch is now found a clock early. Its delay RAM is marked
  `no_rw_check`, because a write never meets the read of its own address.
- The power unit's squares register their operands and products inside the MULT18X18D.

## Results

Multipliers from `yosys` `stat` (`synth_ecp5 -nowidelut`), logic cells (`TRELLIS_COMB`),
flip-flops and frequencies from `flow/ooc_chan.sh` and `flow/ooc_fft.sh` (nextpnr-ecp5
0.11.1, `--placer static`, seeds 1, 2 and 3). Before is 4cb30aa, after is the commit of
this record.

| Unit | MULT18X18D before | after | Logic cells before | after | FF before | after | MHz before (seeds 1, 2, 3) | after |
|---|---|---|---|---|---|---|---|---|
| `pfb_fir` (each of two) | 24 | 24 | 1,219 | 993 | 2,832 | 2,664 | 140.0, 136.3, 130.4 | 160.7, 171.5, 166.5 |
| `fft_real512` (each of two) | 32 | 23 | 6,757 | 7,685 | 3,485 | 5,094 | 154.5, 144.2, 147.0 | 154.7, 153.4, 153.4 |
| `power_integrate` chan / sys | 8 | 8 | 1,779 | 1,709 | 2,152 | 1,867 | 152.9 / 177.3, 161.8 / 175.9, 157.5 / 178.9 | 170.0 / 180.6, 170.4 / 178.0, 170.9 / 180.0 |

The whole design (`make synth-check`, `synth_ecp5 -nowidelut`) went from 138 to 120
MULT18X18D, from 49,165 to 51,875 flip-flops, from 29,839 to 29,248 LUT4 and from 9,063
to 9,806 CCU2C, with 145 DP16KD before and after.

Per channelizer this is 24 + 23 + 4 = 51 multipliers instead of 60. The FIR keeps 24:
each tap has its own sample and coefficient, no coefficient is constant, and two 8-bit by
16-bit products cannot share one 18 by 18 multiplier without overlapping. The power unit
keeps its eight squares.

```
fft_real512, seeds 1 to 3
Info: Max frequency for clock 'clk': 154.70 MHz (PASS at 143.00 MHz)
Info: Max frequency for clock 'clk': 153.40 MHz (PASS at 143.00 MHz)
Info: Max frequency for clock 'clk': 153.42 MHz (PASS at 143.00 MHz)
pfb_fir, seed 1, and power_integrate, seed 1
Info: Max frequency for clock 'clk': 160.69 MHz (PASS at 143.00 MHz)
Info: Max frequency for clock  'sys_clk': 180.64 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock 'chan_clk': 170.01 MHz (PASS at 167.00 MHz)
```

The FFT is now limited by a commutator output into a multiplier operand through the
butterfly (seeds 1 and 3, 2.4 ns logic and 4.0 to 4.1 ns routing) and by stage 5's sums
behind its multipliers (seed 2). The first placement of the three-multiplier FFT, before
its twiddles were registered, reached 145.4, 146.9 and 147.1 MHz, limited by the first
table into a multiplier operand (5.2 ns routing) and by the unpacking table's block RAM
output into the new sums (5.1 ns logic). The power unit is limited by its accumulator
forwarding (chan) and the crossing RAM output (sys), the FIR by a coefficient register
into a bare multiplier (3.5 ns logic). One placement of the power unit with its squares
still in bare multipliers reached only 144.5 MHz (chan), so the squares now register
their operands and products inside the MULT18X18D.

The FFT's registers grew by 1,609 and its logic cells by 928, for the sums and bias of
the extra clock, the registered twiddles and the copies. The FIR lost 184 registers and
most of its LUTs when its delay RAM was marked `no_rw_check`. The same mark on the
coefficient RAM kept the static placer from converging (three seeds stopped after eight
minutes, against about two without it), so that RAM keeps its collision logic.

## What failed or went unchecked

The FIR missed 143 MHz on all three seeds at 4cb30aa (the documented 160.2 MHz was older);
its limiting path was the clean-frame addition, now a single carry chain. The claim check
of the pairing (`same_claim`) could first be forced true without `power-dev` failing,
because the testbench never let one polarization run an integration ahead of the other.
A skew of 603 clocks over frames 150 to 170 now makes that fault fail (seven spectra
differ). The units were placed alone only. The whole device was not placed and routed with these
changes, so the chan paths of the routed design are not yet measured. The frequencies of
`pfb_coeffs` are in the channelizer specification.
