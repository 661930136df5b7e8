# Full place and route after the DSP-block split and the area cuts

This record collects the whole-device runs made after the crossing check found that nextpnr
times a multiplier moved to `CLK1` from `CLK0` (runs/crossings-20261221-s6), which made a
floorplan without mixed DSP blocks necessary, and after the congestion run
(runs/congestion-20261221). Each ran from a `git archive` snapshot with a build folder of its
own, Yosys 0.69+post and nextpnr-ecp5 0.11.1 with the options of `flow/pnr.sh`.

## First floorplan without mixed blocks (fe8d16a)

The `sys` multipliers took seven DSP blocks in the middle of rows 34 and 58 and one in row 10,
each FIR had its own coefficient table, and each polarization of the power unit sat in its
channelizer's regions. Seeds 1 and 2 ran on three threads each.

| Seed | Placement estimate sys / chan / cap_a / cap_b / eth_rx (MHz) | Router2 overuse, least | At the stop |
|---|---|---|---|
| 1 | 75.2 / 81.3 / 119.1 / 147.7 / 201.9 | 4,268 (iteration 16) | 7,321 (iteration 25) |
| 2 | 81.7 / 69.6 / 150.5 / 206.3 / 153.0 | 5,385 (iteration 14) | 7,934 (iteration 20) |

```
TRELLIS_COMB 65931/83640 78%   TRELLIS_FF 51074/83640 61%
DP16KD 161/208 77%             MULT18X18D 144/156 92%
```

Both were stopped unrouted. The congestion had moved from the upper middle of the die
(runs/congestion-20261221) to its upper right, where the B channelizer shares the top
rows with the Ethernet unit and the top SRAM controller, next to their pins.

![congestion, fe8d16a seed 1](congestion-fe8d16a-seed1.png)

## sys multipliers in the lowest DSP row (d37c20e)

The second variant put the 18 `sys` multipliers (the normalizer had dropped from 14 to 8)
into the middle six blocks of row 58 and the normalizer's block RAMs into rows 40 to 75,
below the channelizers. It ran on the netlist of d37c20e (the new normalizer, SRAM ports and
capture paths).

| Seed | Placement estimate sys / chan / cap_a / cap_b / eth_rx (MHz) | Router2 overuse at iteration 10 |
|---|---|---|
| 1 | 47.3 / 55.2 / 175.7 / 190.4 / 224.4 | 14,541, level since iteration 8 |
| 2 | 63.0 / 67.0 / 155.6 / 165.1 / 187.8 | 8,572, level since iteration 10 |

```
TRELLIS_COMB 64399/83640 76%   TRELLIS_FF 49285/83640 58%
DP16KD 161/208 77%             MULT18X18D 138/156 88%
```

Both were stopped at 21:13 UTC. The upper right was worse than before, and a second area
appeared at the lower left. The variant was dropped and the floorplan stayed as in fe8d16a.

![congestion, d37c20e with sys in row 58, seed 1](congestion-fp3-seed1.png)

## After the engine and normalizer cuts (7a64811)

The engine now had 20,224 logic cells instead of 24,797 and the normalizer 3,063 instead of
4,761 (runs/dedisp-20261221-s6, runs/normalize-20261221-s6), and the SRAM controllers had
their client ports and read pacing. Four variants ran on this RTL, the first with
`make FLOW_DIR=build/flow full`, the others with `flow/pnr.sh` on one to three threads.

| Variant | Seed | Placement estimate sys / chan / cap_a / cap_b / eth_rx (MHz) | Least overuse (iteration) | Outcome |
|---|---|---|---|---|
| A: floorplan of fe8d16a | 1 | 77.9 / 72.8 / 181.9 / 163.8 / 164.0 | 13,269 (10) | stopped |
| | 2 | 77.8 / 65.5 / 173.1 / 169.5 / 162.4 | 18,562 (9) | stopped |
| | 3 | 70.2 / 74.1 / 190.4 / 143.1 / 162.2 | 14,301 (7) | stopped |
| | 4 | 76.2 / 73.8 / 181.9 / 166.8 / 158.3 | 3,126 (14), 6,920 at 27 | stopped |
| B: A without the power split | 1 | 75.4 / 64.7 / 156.6 / 195.1 / 207.1 | 14,806 (9) | stopped |
| | 2 | 77.2 / 71.6 / 135.9 / 183.3 / 192.2 | 2,610 (18), 5,164 at 31 | stopped |
| F1: B with one coefficient table | 1 | 69.6 / 70.7 / 158.6 / 177.3 / 192.3 | 6,819 (11) | stopped |
| | 2 | 82.8 / 68.0 / 149.5 / 196.5 / 194.6 | 6,475 (12) | stopped |
| | 3 | 74.1 / 76.0 / 160.2 / 192.7 / 181.5 | 7,646 (12) | stopped |
| | 4 | 63.6 / 70.8 / 158.1 / 179.8 / 191.0 | 596 (27), 747 at 41 | stopped |
| F2: one coefficient table, regions of c556870 | 1 | 65.3 / 72.4 / 139.0 / 188.0 / 149.5 | 0 (60) | routed |
| | 2 | 79.6 / 83.2 / 163.3 / 190.4 / 166.5 | 0 (65) | routed |
| | 3 | 65.4 / 76.9 / 156.6 / 195.1 / 139.2 | 0 (65) | routed |
| | 4 | 61.6 / 74.1 / 161.3 / 153.6 / 177.1 | 679 (30), 1,267 at 48 | stopped |

Every variant with `sys` and `chan` multipliers in DSP blocks of their own stopped with its
overuse level or rising, congested in the channelizer regions (the B side most). F1 differs
from F2 only in its multiplier regions (the DSP-block split), so the split, which leaves each channelizer 64 or 68
multiplier sites for its 60 multipliers, is what kept those runs from routing. The second
coefficient table and the split power unit did not help either. F2 is the floorplan of
commit dd8a41c, whose design files are the ones this run used.

## The routed design (dd8a41c)

```
TRELLIS_COMB 59424/83640 71.0%   TRELLIS_FF 48897/83640 58.5%
DP16KD 145/208 69.7%             MULT18X18D 138/156 88.5%
EHXPLLL 1/4   DCCA 5/56   TRELLIS_IO 171/365
hold violations after routing: 0
```

| Seed | sys | chan | cap_a | cap_b | eth_rx | Hold | Crossing check | Pull check | Bitstream |
|---|---|---|---|---|---|---|---|---|---|
| 1 | 84.47 | 80.55 | 142.80 | 146.07 | 155.38 | 0 | passes | passes | 1,648,252 bytes |
| 2 | 90.69 | 91.94 | 135.56 | 150.38 | 153.37 | 0 | fails: a `chan` path of 9.42 ns inside FFT B, timed as a crossing to `sys` | passes | 1,647,916 bytes |
| 3 | 80.91 | 84.08 | 144.38 | 149.90 | 187.79 | 0 | fails: a `chan` path of 9.78 ns inside FFT B, timed as a crossing to `sys` | passes | 1,645,311 bytes |
| 4 | not routed | | | | | | | | |
| target | 125.00 | 107.14 | 156.25 | 156.25 | 125.00 | 0 | | | |

Seeds 1 and 2 ran on one thread each from 21:55 UTC and routed at 22:28 and 22:29; seeds 3
and 4 ran on three threads each from 22:32. Seed 3 routed at 23:09; seed 4 was stopped at
23:14, its overuse rising from 679 wires at iteration 30 to 1,267 at iteration 48. The
bitstreams were packed by hand with `ecppack --compress`, because `make full` was not the
command of these runs and packs only a passing committed seed.

Frequencies are in MHz. On seed 1 nextpnr moved six multipliers to `CLK1` (two of FFT B,
four of the normalizer), on seed 2 eight; the crossing check reads their clocks from the
routed netlist, so the figures above are those of each path's own clock. The worst paths:

| Seed | Clock | Path | Logic / routing ns |
|---|---|---|---|
| 1 | sys | `u_sram_b` queue head flag to the read hold of the pacer | 1.66 / 10.18 |
| 2 | sys | `u_boxcar` result FIFO head to `u_sifter.release_trials` | 1.66 / 9.37 |
| 1 | chan | `u_power` polarization B enable to the pairing header | 1.48 / 10.94 |
| 2 | chan | `u_power.have_j` to the pairing header flags | 1.48 / 9.40 |
| 3 | sys | `u_sram_t` queue read pointer to the pacer's level | 1.84 / 10.53 |
| 3 | chan | `u_chan_rst_fft_a` reset copy to an FFT A twiddle register | 1.48 / 10.42 |
| 1 to 3 | cap_a, cap_b | the aligner's centre register to a lane's remaining count | 2.1 to 2.3 / 4.4 to 5.3 |

Every limiting path is a control path of one to three logic levels whose routing takes most
of the period: the units' logic is spread over the die by the engine, which fills most of
its left and lower half.

![placement, seed 1](placement-dd8a41c-seed1.png)

![congestion after ten iterations, seed 1](congestion-dd8a41c-seed1.png)

## What failed or went unchecked

No clock but eth_rx meets its target on any seed, and seed 4 did not route, so the release
condition (the committed seed and one other meeting every clock) is not met. The crossing
check fails on seeds 2 and 3, on paths inside FFT B that nextpnr times against `sys`
because a normalizer multiplier shares their DSP block; the real crossings of that pair are
then bounded only by those paths. `make full` was not the command of these runs, because the
variants needed their own floorplans; seeds 1 to 4 of F2 used the committed flow scripts on
the design files of dd8a41c, which a comparison of checksums confirmed.
