# Full place and route after the structural changes

These runs placed and routed the whole device after every unit boundary was registered
(credit streams between units, local reset copies, replicated control), the FFTs dropped
from 32 to 23 multipliers each, and the sys multipliers got DSP blocks of their own again.
Each ran as `make BUILD=<folder> full` from a `git archive` snapshot of the commit named,
Yosys 0.69+post and nextpnr-ecp5 0.11.1 with the options of `flow/pnr.sh` (static placer,
router2, three threads per seed, four seeds side by side) on a machine shared with other
simulations.

## First run (473e425)

```
TRELLIS_COMB 61189/83640 73.2%   TRELLIS_FF 58830/83640 70.3%
DP16KD 146/208 70.2%             MULT18X18D 126/156 80.8%
hold violations after routing: 0
```

| Seed | sys | chan | cap_a | cap_b | eth_rx | Hold | Crossing check | Pull check | Bitstream |
|---|---|---|---|---|---|---|---|---|---|
| 1 | 84.22 | 81.02 | 208.64 | 132.84 | 162.07 | 0 | passes | passes | packs by hand, 1,692,572 bytes |
| 2 | not routed | | | | | | | | |
| 3 | not routed | | | | | | | | |
| 4 | 99.61 | 91.85 | 195.39 | 167.50 | 169.38 | 0 | passes | passes | packs by hand, 1,696,951 bytes |
| target | 125.00 | 107.14 | 156.25 | 156.25 | 125.00 | 0 | | | |

Frequencies are in MHz. Seeds 2 and 3 had their least overuse at iterations 29 and 22 (502
and 737 wires) and were stopped at iterations 50 and 47 with 5,435 and 4,414 overused
wires, rising. No multiplier was moved to another clock line (no `remapped` line in any
log), so the crossing check needed no netlist and passes on both routed seeds: the DSP
blocks of one clock each fix finding L1 on these seeds. Against dd8a41c (sys 80.9 to 90.7,
chan 80.6 to 91.9, cap_a 135.6 to 144.4, cap_b 146.1 to 150.4 MHz) both captures met on
seed 4 and cap_a on seed 1, and sys and chan improved on seed 4.

The worst paths, all of one to six logic levels with most of the period in routing:

| Seed | Clock | Path | Logic / routing ns |
|---|---|---|---|
| 1 | sys | `u_eth.engine` request header through the header test into the engine state | 1.48 / 10.40 |
| 4 | sys | `u_norm.record_first` through the pass decision to the enables of `pass_j`, placed 70 tiles away by the output stage | 0.94 / 9.10 |
| 1, 4 | chan | `u_fft_a.input_buffer` frame and branch registers through the continuity test to the clear of the read counter | 1.76 / 10.58, 9.12 |
| 1 | cap_b | `u_cap_b.trim_cross.acknowledge` to the enables of the trim registers by every lane | 0.57 / 6.95 |

The placement picture shows why routing dominates: the engine fills the lower left two
thirds of the die, and the Ethernet unit, whose pins are on the top edge, is spread down
the whole right side between the B channelizer and the sifter.

![placement, seed 4](placement-473e425-seed4.png)

![congestion after ten iterations, seed 2, not routed](congestion-473e425-seed2.png)

Each of the four paths got a fix in the RTL before the next run, all bit-exact and each
passing the unit and top-level tests: the FFT input starts its frame read a clock after the
frame completes (419c9c1), the normalizer loads its pass index a
clock after the decision from a kept copy (4235cdb), the register engine's header test ends in a
register of its own (3a59607), and every bus crossing decides its load a cycle ahead into a
copy per byte (4197cd9).

## Fanout after synthesis (4197cd9)

`flow/synth.sh` writes the 30 nets with the most loads to `fanout.txt`. The largest now
has 264 loads, where the reset copy of the Ethernet unit alone drove 4,538 reset pins of the
netlist of 4cb30aa (runs/floorplan-20261222):

```
  loads  units  net                                                load pins                          driver
    264      1  u_time.value_rst                                   reset 264                          u_time.v
    158      1  block_start                                        enable 158                         u_engine
    142      1  u_time.sys_value_rst                               reset 141, data 1                  u_time.s
    140      1  u_time.status_cross.src_idle                       enable 140                         u_time.s
    140      1  u_time.send_rst                                    reset 140                          u_time.s
    128      1  u_eth.packets.loading[1]                           enable 128                         u_eth.pa
    128      1  u_eth.engine.bus_en_TRELLIS_FF_Q_DI_LUT4_Z_C_LUT4_D_1_Z enable 128                         u_e
```

Replicated in this round, each with kept registers (`reset_copy`, `pipe_copy`): the reset
of every unit, split again inside the engine (eight copies), the boxcar unit and the sifter
(three each), the normalizer (five), the SRAM controllers and ring writer, every Ethernet
module, the FIR, FFT and power unit, the captures (six each), the join and the time base;
the enables and selects of 70 to 280 loads in the FIR, FFT and power unit; the group loads
of the engine's output (four copies); the stage valids, settings loads and row selects of
the boxcar unit and sifter; the wide enables of the normalizer; the widest enables of the
Ethernet unit; the lane strobes of the aligners; and the load of every bus crossing (one
copy per byte). Nets still above 100 loads that were not replicated are listed above, among
them `block_start` (158 enables in the register file) and the normalizer's `queue_pop`.

## Second run (4197cd9)

The four fixes above, and the flow of c5477e0 (unit plan printed, not applied; placement
picture with a legend).

```
TRELLIS_COMB 61215/83640 73.2%   TRELLIS_FF 59013/83640 70.6%
DP16KD 146/208 70.2%             MULT18X18D 126/156 80.8%
hold violations after routing: 0 (every seed)
```

| Seed | sys | chan | cap_a | cap_b | eth_rx | Hold | Crossing check | Pull check | Bitstream |
|---|---|---|---|---|---|---|---|---|---|
| 1 | 103.87 | 94.77 | 203.87 | 158.30 | 155.88 | 0 | passes | passes | packs by hand, 1,695,034 bytes |
| 2 | 101.22 | 92.94 | 191.94 | 130.48 | 160.69 | 0 | passes | passes | packs by hand, 1,691,841 bytes |
| 3 | 100.40 | 88.24 | 208.16 | 156.20 | 174.31 | 0 | passes | passes | packs by hand, 1,690,930 bytes |
| 4 | 95.88 | 76.29 | 174.52 | 169.61 | 171.76 | 0 | passes | passes | packs by hand, 1,698,691 bytes |
| target | 125.00 | 107.14 | 156.25 | 156.25 | 125.00 | 0 | | | |

All four seeds route, against two of the first run, and no multiplier was moved to another
clock line on any seed. Both capture clocks meet on seeds 1 and 4, cap_b misses by 0.002 ns
on seed 3 and by 1.26 ns on seed 2. sys rose to 95.9 to 103.9 MHz and chan to 76.3 to 94.8
MHz; neither meets on any seed, so the release condition is not met. `make full` stops at
the committed seed's failure and packs no bitstream; the four were packed by hand with
`ecppack --compress`.

| Seed | Clock | Path | Logic / routing ns |
|---|---|---|---|
| 1 | sys | `u_norm.room`, formed at the output queue, through the take decision to the pop of the input queue 30 tiles away | 1.12 / 8.51 |
| 4 | sys | `u_norm.room` to the enables of the input records | 0.94 / 9.49 |
| 2 | sys | `u_eth.engine` header to the sequence compare | 1.99 / 7.89 |
| 3 | sys | `u_eth.registers` write strobe to the enables of the trim registers | 0.75 / 9.20 |
| 1 | chan | FFT B stage 3 commutator through the butterfly difference and rounding to a multiplier input of stage 4 | 2.40 / 8.16 |
| 2, 3 | chan | FFT B stage 5 constant products to their sums | 2.09, 2.11 / 8.67, 9.22 |
| 4 | chan | the chan reset root to the reset copies of the power unit | 0.68 / 12.43 |
| 2 | cap_b | `u_cap_b.align` run comparison to the clear of the best length | 1.04 / 6.62 |

Two of these got a fix before the third run: the channelizer units take two-stage reset
copies in `frb_top` again instead of the root (33ec3a2), and the normalizer gates its takes
with a copy of `room` a clock later (33ec3a2). The FFT paths need a register between the
butterfly and the multipliers, which moves the stage's latency and was not attempted.

![placement, seed 1](placement-4197cd9-seed1.png)

## Third run (33ec3a2)

The two fixes above: the channelizer units' reset copies in `frb_top` and the normalizer's
copy of `room`.

| Seed | sys | chan | cap_a | cap_b | eth_rx | Hold | Crossing check | Pull check | Bitstream |
|---|---|---|---|---|---|---|---|---|---|
| 1 | 103.23 | 84.82 | 203.42 | 181.19 | 169.49 | 0 | passes | passes | packs by hand, 1,706,908 bytes |
| 2 | 93.48 | 79.47 | 196.19 | 149.66 | 186.46 | 0 | passes | passes | packs by hand, 1,693,533 bytes |
| 3 | not routed | | | | | | | | |
| 4 | not routed | | | | | | | | |
| target | 125.00 | 107.14 | 156.25 | 156.25 | 125.00 | 0 | | | |

Seeds 3 and 4 had their least overuse at iterations 44 and 27 (174 and 547 wires) and were
stopped at iterations 69 and 49 with 1,743 and 1,794, rising. The run is no better than the
second: the two paths it fixed are gone from the reports, but sys and chan are limited by
other paths of the same kind that the new placement made long, and two seeds do not route.

| Seed | Clock | Path | Logic / routing ns |
|---|---|---|---|
| 1, 2 | chan | `u_power.g_pol[0]` frame flag to the enables of its done registers | 1.57 / 10.22, 11.01 |
| 1 | sys | `u_boxcar` prefix sum to a local sum of the next stage | 1.67 / 8.02 |
| 2 | sys | `u_eth.registers` checked write data to a trim register | 0.40 / 10.30 |
| 1, 2 | cap_b | `u_cap_b.align` run comparison to the clear of the best length | 1.04 / 4.48, 5.64 |

From one run to the next the worst path of each clock moves to another unit, with one to
three logic levels and 8 to 11 ns of routing each time, and the spread of sys and chan over
seeds (76 to 104 MHz) is as large as the gain of any single fix. Fixing paths one at a time
no longer converges; what remains is that the units' logic is spread over the die
(placement picture of the second run), which needs placement that keeps each unit together.

## What failed or went unchecked

No run meets sys or chan on any seed, so the release condition is not met. `make full` was
the command of every run and stopped at the committed seed's missed clocks, so every
bitstream above was packed by hand. The FFT butterfly-to-multiplier paths were not fixed.
The pad timing of the SRAM, RGMII and ADC interfaces is not analysed by nextpnr and rests on
the budgets of doc/interface.rst.
