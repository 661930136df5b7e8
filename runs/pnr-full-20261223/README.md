# Full place and route of the raw-candidate bucket, the status mends, the PHY reset and the sifter releases

These runs placed and routed the whole device on the RTL with the raw-candidate bucket and
releases that never wait, the NORM_SHIFT path without a block boundary, the status reset
values, the stopped-clock status, and the PHY reset register on `osc_25m`. Each ran as
`make BUILD=<folder> full` from a `git archive` snapshot of the commit named, Yosys
0.69+post and nextpnr-ecp5 0.11.1 with the options of `flow/pnr.sh` (static placer, three
threads per seed, four seeds side by side) on a machine shared with simulations.

## First run, router2 (dc6d6c3)

No seed routed. Router2 came close on every seed and then diverged, as the seeds that failed
in runs/pnr-full-20261222 had done, and the runs were stopped.

```
TRELLIS_COMB 61747/83640 73%   TRELLIS_FF 59379/83640 70%
DP16KD 146/208 70%             MULT18X18D 126/156 80%   DCCA 6/56
```

| Seed | Least overuse | Last iteration run |
|---|---|---|
| 1 | 2 wires at iteration 83 | 7,278 wires at iteration 264 |
| 2 | 144 wires at iteration 38 | 5,451 wires at iteration 96 |
| 3 | 1,156 wires at iteration 21 | 8,392 wires at iteration 45 |
| 4 | 357 wires at iteration 28 | 5,406 wires at iteration 65 |

The congestion heatmaps by wire type showed ordinary H02, V02 and V06 wires, and no special
resource, at the few tiles still overused near the best iteration. The design has 532 more
logic cells and one more global clock (`osc_25m`, for the PHY reset) than 33ec3a2, whose
seeds 3 and 4 had also not routed.

## Second run, placement and routing apart (912c6a5)

The flow wrote the placement alone and routed it from that file with router2 and router1
side by side. That does not work with nextpnr 0.11.1: the settings stored in the JSON
(`router`: router1, from the placing run) override `--router`, so both routes ran router1,
and the clock constraints, which the LPF had put on the nets before global promotion, were
not there, so every clock was timed at the default 12 MHz. Those untimed router1 runs still
routed seeds 1 and 2 in about 580 s, with sys at 115.2 and 120.6 MHz and chan at 106.3 and
103.5 MHz. The run was stopped and the flow went back to one nextpnr run per seed.

## Third run, router1 (84ae244, the RTL of dc6d6c3)

All four seeds route with router1, with no hold violation. The crossing check and the pull
check pass on every seed, and every bitstream packs (by hand, because `make full` stops at
the committed seed's missed clocks). sys meets on seed 2 and chan on seed 3, and both are
higher on every seed than with router2 on any earlier run.

| Seed | sys | chan | cap_a | cap_b | eth_rx | Hold | Crossings | Pulls | Bitstream |
|---|---|---|---|---|---|---|---|---|---|
| 1 | 117.19 | 102.10 | 188.04 | 137.08 | 210.22 | 0 | passes | passes | 1,707,312 bytes |
| 2 | 125.00 | 99.75 | 227.74 | 178.70 | 208.99 | 0 | passes | passes | 1,693,418 bytes |
| 3 | 102.15 | 121.17 | 191.64 | 147.43 | 179.79 | 0 | passes | passes | 1,704,387 bytes |
| 4 | 106.75 | 105.54 | 163.85 | 173.88 | 211.15 | 0 | passes | passes | 1,695,971 bytes |
| target | 125.00 | 107.15 | 156.25 | 156.25 | 125.00 | 0 | | | |

Frequencies are in MHz, as `scripts/pnr_report.py` prints them (nextpnr derives chan at
107.15 MHz from the PLL settings). Router1 took 677 to 887 s per seed after a placement of
about 18 minutes.

```
$glbnet$sys_clk                                  125.00     125.00     0.000 PASS
$glbnet$chan_clk                                 107.15      99.75    -0.692 FAIL
hold violations after routing: 0
12 domain pairs with routed crossings
PASS
```

The worst paths are again mostly routing:

| Seed | Clock | Path | Logic / routing ns |
|---|---|---|---|
| 1, 2 | sys | `u_power` read pointer through the queue test to the enables of `record_j` | 1.12 / 7.42, 6.89 |
| 3 | sys | `u_eth.engine` request header into the engine state | 1.65 / 8.14 |
| 4 | sys | `u_cutout.queue_full` back to itself | 2.30 / 7.07 |
| 1, 2, 4 | chan | `u_power` polarization flags to the enables of `done_valid_q`, `done_j_q` | 1.57 / 8.22, 1.51 / 8.51 |
| 3 | chan | FFT B stage 3 commutator RAM into the stage 4 multiplier | 2.40 / 5.86 |
| 1, 3 | cap_b | aligner run and pattern tests to `run_length`, the trim crossing | 1.22 / 6.07, 0.57 / 6.21 |

![placement, seed 2](placement-84ae244-seed2.png)

## Fourth run, router1 (439cf7b)

This run adds the candidate sent without its cutout when the cutout queue is full and the
`cdc_bus` load held off at `dst_down` to the RTL of the third run. All four seeds
route with no hold violation, the crossing and pull checks pass, and every
bitstream packs by hand. eth_rx and `osc_25m` meet on every seed and cap_a on seeds 1,
2 and 4; sys, chan and cap_b miss on every seed, sys by 2.27 MHz on seed 1 and 1.85 MHz on
seed 3.

```
TRELLIS_COMB 61796/83640 73.9%   TRELLIS_FF 59379/83640 71.0%
DP16KD 146/208 70.2%             MULT18X18D 126/156 80.8%   DCCA 6/56
```

| Seed | sys | chan | cap_a | cap_b | eth_rx | Hold | Crossings | Pulls | Bitstream |
|---|---|---|---|---|---|---|---|---|---|
| 1 | 122.73 | 100.30 | 203.83 | 137.34 | 153.61 | 0 | passes | passes | 1,709,954 bytes |
| 2 | 117.86 | 97.66 | 190.22 | 154.94 | 230.04 | 0 | passes | passes | 1,700,464 bytes |
| 3 | 123.15 | 90.65 | 153.23 | 149.41 | 158.38 | 0 | passes | passes | 1,697,379 bytes |
| 4 | 118.25 | 100.31 | 224.32 | 150.49 | 168.44 | 0 | passes | passes | 1,696,359 bytes |
| target | 125.00 | 107.15 | 156.25 | 156.25 | 125.00 | 0 | | | |

Router1 took 7,039, 847, 755 and 668 s on seeds 1 to 4; seed 1 spent most of its time
ripping up the last few hundred overused arcs. Against the third run the two small RTL
changes moved every seed's placement, and the seeds that met a clock there (sys on seed 2,
chan on seed 3) do not here: the spread between seeds of one RTL is larger than the
change. The worst paths are mostly those of the third run:

| Seed | Clock | Path | Logic / routing ns |
|---|---|---|---|
| 1 | sys | the SRAM controller's port reset copy into the engine loader's `space_q` | 1.48 / 6.67 |
| 2, 3, 4 | sys | `u_power` read pointer and write pointer synchronizer to the enables of `record_valid_a`, `record_valid_b` | 1.12 / 7.01 to 7.37 |
| 1 to 4 | chan | `u_power` polarization flags to the enables of `done_valid_q`, `done_j_q` | 1.46 to 1.51 / 8.51 to 9.52 |
| 1, 2, 3 | cap_a, cap_b | the capture reset into the trim crossing's load copies | 0.57 / 4.33 to 6.71 |
| 3, 4 | cap_b | the aligner's length compare into `best_length`, `stable` | 1.04 to 1.22 / 5.42 to 5.65 |

![placement, seed 3](placement-439cf7b-seed3.png)

## Fifth run, router1 (07dd292)

This run adds the release of every sifter entry at the end of the block after the one that
made it (a 16-bit carried mask and one term of the release test) to the RTL of the fourth
run. That rule was replaced by the release by the best member's age before landing (sixth
run). It was started from the committed flow with no other change, and all four seeds placed
and routed in 32 min. Every seed routes with no hold violation, the pull check passes on
every seed and every bitstream packs by hand. No seed meets every clock. Seed 1 meets sys
(130.40 MHz) and misses only chan, by 0.83 ns. Seed 2 meets chan (108.53 MHz) and misses
only sys, by 0.73 ns. Seed 3 fails the crossing check as well.

```
TRELLIS_COMB 61820/83640 73.9%   TRELLIS_FF 59396/83640 71.0%
DP16KD 146/208 70.2%             MULT18X18D 126/156 80.8%   DCCA 6/56
```

| Seed | sys | chan | cap_a | cap_b | eth_rx | Hold | Crossings | Pulls | Bitstream |
|---|---|---|---|---|---|---|---|---|---|
| 1 | 130.40 | 98.42 | 199.16 | 169.20 | 191.68 | 0 | passes | passes | 1,695,201 bytes |
| 2 | 114.52 | 108.53 | 231.75 | 156.57 | 174.64 | 0 | passes | passes | 1,708,072 bytes |
| 3 | 120.19 | 116.06 | 191.90 | 151.58 | 181.49 | 0 | fails | passes | 1,702,347 bytes |
| 4 | 121.48 | 104.30 | 207.94 | 165.10 | 199.16 | 0 | passes | passes | 1,702,923 bytes |
| target | 125.00 | 107.15 | 156.25 | 156.25 | 125.00 | 0 | | | |

Router1 took 709, 883, 964 and 685 s on seeds 1 to 4. The crossing check of seed 3 found the
routed delay from sys to cap_a at 6.64 ns against its bound of 6.40 ns:

```
sys      cap_a         6.64      6.40  3,4,5,7          posedge $glbnet$sys_clk -> posedge $glbnet$adc_a_clk$TRELLIS_IO_IN FAIL
ERROR [bound] sys -> cap_a: 6.64 ns, bound 6.40 ns
```

The 48 added flip-flops moved every placement again, and once more the spread between
seeds is larger than the change. The worst paths of each missed clock:

| Seed | Clock | Path | Logic / routing ns |
|---|---|---|---|
| 1, 2, 4 | chan | `u_power` `final_pairs` or `valid_4` to the enable of `done_valid_q` | 0.94 / 8.28 to 9.23 |
| 2 | sys | `u_power` read pointer to the enable of `record_valid_b` | 1.12 / 7.62 |
| 3 | sys | `u_sram_t` parity error flags into `perr_count` | 2.28 / 6.04 |
| 4 | sys | the Ethernet receive reset synchronizer to the reset of `bad_frame` | 1.40 / 6.83 |
| 3 | cap_b | the capture reset into the trim crossing's load copies | 0.57 / 6.02 |

On seed 1, which meets sys, the worst sys path is the normalizer's `idle` flag into the
enable of `factor` (1.12 / 6.55 ns). The power unit's enables remain the chan limit on three
seeds of four, as in the third and fourth runs.

![placement, seed 1](placement-07dd292-seed1.png)

## Sixth run, router1 (2dfdabd)

This run replaces the carried mask of the fifth run by the release of an entry whose best
member lies before the block (a 32-bit block start register and one compare in the release
test), from the committed flow with no other change. All four seeds routed in 40 min with no
hold violation, and the crossing check, the pull check and the bitstream pass on each.
Seeds 1 (committed) and 2 meet every clock, so `make full` passed and packed the bitstream
of seed 1 itself; the other three were packed by hand. Seeds 3 and 4 miss cap_b, and seed
3 sys as well.

```
TRELLIS_COMB 61821/83640 73.9%   TRELLIS_FF 59412/83640 71.0%
DP16KD 146/208 70.2%             MULT18X18D 126/156 80.8%   DCCA 6/56
```

| Seed | sys | chan | cap_a | cap_b | eth_rx | Hold | Crossings | Pulls | Bitstream |
|---|---|---|---|---|---|---|---|---|---|
| 1 | 125.39 | 125.14 | 212.72 | 176.03 | 172.24 | 0 | passes | passes | 1,692,531 bytes |
| 2 | 128.44 | 114.63 | 171.41 | 158.00 | 184.16 | 0 | passes | passes | 1,697,943 bytes |
| 3 | 122.65 | 119.86 | 206.14 | 132.36 | 203.62 | 0 | passes | passes | 1,693,141 bytes |
| 4 | 125.06 | 110.99 | 195.73 | 143.39 | 204.37 | 0 | passes | passes | 1,695,182 bytes |
| target | 125.00 | 107.15 | 156.25 | 156.25 | 125.00 | 0 | | | |

Router1 took 761, 1,216, 729 and 826 s on seeds 1 to 4. No timing fix was made for this
run: the RTL differs from the fifth run only in the sifter, and the met seeds come from the
spread between placements that the earlier runs showed. The margins are thin. Seed 1 meets
sys by 0.025 ns, on the register file's `checked_ok` into the enable of `trim` (0.75 ns logic,
7.22 ns routing), and seed 4 by 0.004 ns. The worst paths of the missed clocks and of the
met ones on seeds 1 and 2:

| Seed | Clock | Path | Logic / routing ns |
|---|---|---|---|
| 1 | sys (met) | the register file's `checked_ok` to the enable of `trim` | 0.75 / 7.22 |
| 2 | sys (met) | the engine's `refill_chan` to the enable of `refill_run` | 1.75 / 6.03 |
| 1, 2 | chan (met) | FFT B stage 3 commutator output into the stage 4 twiddle multiplier | 2.28 to 2.40 / 5.59 to 6.44 |
| 3 | sys | the Ethernet receive reset synchronizer to the enable of `udp_zero` | 1.29 / 6.86 |
| 3, 4 | cap_b | the aligner's `stable` into the reset of `run_length` | 1.22 / 5.75 to 6.33 |

![placement, seed 1](placement-2dfdabd-seed1.png)

## Seventh run, router1 (5d4e9a8)

This run adds the release of the entries left from a block when the engine's next t0 lies
past t0 + TBLOCK (the engine's `next_t0` port and a compare, a flag and a release pass in
the sifter) to the RTL of the sixth run, with the committed flow and no other change. All
four seeds routed in 33 min with no hold violation, and the crossing and pull checks pass
on each. No seed meets every clock: chan misses on every seed, by 0.024 ns on seed 2, and
`make full` stopped at the committed seed. The bitstreams were not packed.

```
TRELLIS_COMB 61945/83640 74.1%   TRELLIS_FF 59477/83640 71.1%
DP16KD 146/208 70.2%             MULT18X18D 126/156 80.8%   DCCA 6/56
```

| Seed | sys | chan | cap_a | cap_b | eth_rx | Hold | Crossings | Pulls |
|---|---|---|---|---|---|---|---|---|
| 1 | 111.26 | 105.83 | 171.44 | 183.65 | 190.59 | 0 | passes | passes |
| 2 | 126.84 | 106.87 | 218.91 | 170.42 | 186.50 | 0 | passes | passes |
| 3 | 124.22 | 85.62 | 185.60 | 141.64 | 187.93 | 0 | passes | passes |
| 4 | 135.72 | 96.21 | 190.66 | 174.22 | 209.42 | 0 | passes | passes |
| target | 125.00 | 107.15 | 156.25 | 156.25 | 125.00 | 0 | | |

Router1 took 655, 949, 686 and 796 s. As the earlier runs had warned, the small change
moved every placement, and the power unit's long enables, the chan limit of the third to
fifth runs, came back on every seed:

| Seed | Clock | Path | Logic / routing ns |
|---|---|---|---|
| 1 to 4 | chan | `u_power` `final_pairs` or `fresh_4` to the enables of `done_valid_q`, `done_j_q` | 1.06 to 1.18 / 7.79 to 10.11 |
| 1 | sys | `u_power` `read_ptr` to the enable of `bank` and the header copies | 0.72 / 7.87 |
| 3 | sys | `u_sram_t` queue head into the issue decision | 0.72 / 6.94 |
| 3 | cap_b | the aligner's `stable` into `run_length` | 0.36 / 6.02 |

The placed-path estimate of seed 1 put `final_pairs` at (45, 19) and `done_j_q` at
(123, 77), about 140 tiles apart.

![placement, seed 2](placement-5d4e9a8-seed2.png)

## Eighth run, router1 (d7cbdee)

The power unit's `done_j_q` and `done_valid_q` now follow every pair and are taken by the
pairing side only with `done`, and the sys side takes a new bank a clock after it sees the
pointer move, from a registered start and a copy of the pointer. chan meets on all four
seeds, from 109.95 to 124.49 MHz, against 85.62 to 106.87 MHz in the seventh run, and seed 3
meets every clock. Seeds 1, 2 and 4 miss sys, and seeds 1 and 2 cap_b, so `make full`
stopped at the committed seed. All four route with no hold violation and pass the crossing
and pull checks. The bitstreams were not packed.

```
TRELLIS_COMB 61924/83640 74.0%   TRELLIS_FF 59479/83640 71.1%
DP16KD 146/208 70.2%             MULT18X18D 126/156 80.8%   DCCA 6/56
```

| Seed | sys | chan | cap_a | cap_b | eth_rx | Hold | Crossings | Pulls |
|---|---|---|---|---|---|---|---|---|
| 1 | 123.75 | 109.95 | 193.54 | 141.42 | 180.31 | 0 | passes | passes |
| 2 | 124.44 | 124.49 | 225.48 | 150.92 | 179.66 | 0 | passes | passes |
| 3 | 128.68 | 121.86 | 182.82 | 192.12 | 171.03 | 0 | passes | passes |
| 4 | 117.87 | 117.86 | 227.53 | 185.77 | 164.15 | 0 | passes | passes |
| target | 125.00 | 107.15 | 156.25 | 156.25 | 125.00 | 0 | | |

Router1 took 1,511, 866, 888 and 1,684 s. The worst paths:

| Seed | Clock | Path | Logic / routing ns |
|---|---|---|---|
| 1 to 3 | chan (met) | FFT B stage 3 commutator into the stage 4 twiddle multiplier | 1.85 to 1.99 / 5.69 to 6.81 |
| 1 | sys | the normalizer's `record_first` to the enable of `factor` | 0.72 / 6.97 |
| 2, 4 | sys | `u_sram_t` queue 0 `second_valid` into the issue decision copies | 0.54 / 7.10 to 7.55 |
| 1 | cap_b | the capture reset copy through the trim crossing's load decision | 0.18 / 6.50 |
| 2 | cap_b | the aligner's `same_pattern` into `run_length` | 0.54 / 5.40 |

![placement, seed 3](placement-d7cbdee-seed3.png)

## Ninth run, router1 (5a3a5b0, the RTL of this tree)

The normalizer now loads its factor a clock after the pass decision from a kept copy, and
`cdc_bus` takes its destination reset into the load decision through a register, the two
limits of seed 1 in the eighth run. The committed seed 1 meets every clock, with 0.553 ns of
sys slack, 0.363 ns on chan and 0.358 ns on cap_b. Seeds 2 and 3 miss cap_b, and seeds 2 and
4 sys (by 0.158 and 0.036 ns), so no second seed meets every clock and `make full` stopped at
its test that one of seeds 2 to 4 passes as well. All four seeds route with no hold
violation, pass the crossing and pull checks, and their bitstreams were packed by hand with
`ecppack --compress`. The run took 46 min beside the rate runs, coverage and the gate-level
smoke test.

```
TRELLIS_COMB 61941/83640 74.1%   TRELLIS_FF 59485/83640 71.1%
DP16KD 146/208 70.2%             MULT18X18D 126/156 80.8%   DCCA 6/56
```

| Seed | sys | chan | cap_a | cap_b | eth_rx | Hold | Crossings | Pulls | Bitstream |
|---|---|---|---|---|---|---|---|---|---|
| 1 | 134.28 | 111.48 | 193.27 | 165.51 | 207.60 | 0 | passes | passes | 1,702,127 bytes |
| 2 | 122.58 | 126.63 | 207.56 | 149.79 | 197.39 | 0 | passes | passes | 1,710,736 bytes |
| 3 | 125.20 | 126.23 | 217.77 | 146.93 | 178.89 | 0 | passes | passes | 1,704,882 bytes |
| 4 | 124.44 | 127.91 | 210.17 | 157.36 | 193.20 | 0 | passes | passes | 1,700,276 bytes |
| target | 125.00 | 107.15 | 156.25 | 156.25 | 125.00 | 0 | | | |

Router1 took 913, 1,245, 1,491 and 804 s. The worst paths:

| Seed | Clock | Path | Logic / routing ns |
|---|---|---|---|
| 1 | sys (met) | the cutout reader's reset copy into `queue_wr` | 1.28 / 5.77 |
| 1 | chan (met) | FIR B coefficient into the product register | 3.07 / 5.51 |
| 2 to 4 | chan (met) | FFT B stage 3 commutator into the stage 4 twiddle multiplier | 1.85 to 1.99 / 5.39 to 5.61 |
| 2, 3 | sys | the boxcar unit's `pair` into `quad` | 1.26 / 6.05 to 6.22 |
| 4 | sys | `u_sram_t` queue 0 pop copy into the issue decision copies | 0.72 / 6.92 |
| 1 to 4 | cap_b | the aligner's `stable` into `run_length` (met on seeds 1 and 4) | 0.54 / 4.82 to 5.58 |

The aligner path of cap_b, one LUT with more than 5 ns of routing, now limits cap_b on every
seed; it is also the cap_b limit of the sixth to eighth runs. No further run was made.

![placement, seed 1](placement-5a3a5b0-seed1.png)

## Not checked

The router1 runs write no congestion heatmap, so no congestion picture was made. Up to the
fifth run `make full` stopped after the committed seed's missed clocks, so its bitstream step
did not run and the bitstreams were packed by hand with `ecppack --compress`; in the sixth
run it packed seed 1 and the other seeds were packed by hand. The bitstreams of the seventh and
eighth runs were not packed. No bitstream was loaded on a board. Paths inside the multipliers are not timed (README, known issues). The
unit plan's regions drawn in the picture are not applied (*Floorplan*).
