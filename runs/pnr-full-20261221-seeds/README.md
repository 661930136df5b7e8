# Four seeds of the full flow after the registered grant and the boxcar fix

`make full` ran on commit 912edda from a `git archive` snapshot with an empty build folder.
Seeds 2, 3 and 4 routed with no overused wire and no hold violation, and their bitstreams
packed. Seed 1, the committed seed, did not route (below).
No seed meets sys, chan or cap_a, so the run fails as it must. The registered SRAM grant
and the boxcar fix raised sys from 64.2 MHz (runs/pnr-full-20261221-floorplan, seed 1 on
7f2308c) to 79.5 to 93.2 MHz, and cap_b now meets its clock on two seeds.

## Run

```
git archive 912edda | tar -x -C <snapshot>
make FLOW_DIR=build/flow full
```

Yosys 0.69+post, nextpnr-ecp5 0.11.1, `flow/pnr.sh` with the floorplan of `flow/floorplan.py`,
the static placer, router2 and three threads per seed, four seeds side by side. Synthesis
took 3 minutes (17:10 to 17:13 UTC). `ecppack --compress` was run by hand on the routed
configurations of seeds 2 to 4, because `make full` packs only a passing committed seed.

## Results

| Seed | sys | chan | cap_a | cap_b | rgmii_rxc | Hold | Placement, routing | Bitstream |
|---|---|---|---|---|---|---|---|---|
| 1 | not routed | | | | | | 15.6 min + stopped | none |
| 2 | 79.49 | 75.55 | 127.94 | 170.47 | 198.85 | 0 | 13.0 + 14.7 min | 1,707,028 bytes |
| 3 | 84.51 | 74.50 | 133.62 | 150.53 | 141.52 | 0 | 15.5 + 16.7 min | 1,711,089 bytes |
| 4 | 93.21 | 72.93 | 123.92 | 164.93 | 195.96 | 0 | 13.2 + 13.1 min | 1,707,282 bytes |
| target | 125.00 | 107.14 | 156.25 | 156.25 | 125.00 | 0 | | |

Frequencies are in MHz; the placement time is the simulated-annealing refinement after the
static placer. Resources of every seed:

```
TRELLIS_COMB        65333      83640   78.1%
TRELLIS_FF          49724      83640   59.5%
DP16KD                145        208   69.7%
MULT18X18D            144        156   92.3%
hold violations after routing: 0
```

`scripts/check_crossings.py` fails the sys and chan pairs on every seed (seed 2: chan to
sys 9.65 ns, sys to chan 11.10 ns, bound 8.00 ns; seed 4 sys to chan 9.88 ns). The paths
nextpnr prints for these pairs start and end in one unit of one domain: on seed 2 from
`u_norm.var_mult_1` to the input of `u_norm.again_mult_1`, both in sys, and from the FFT B
input buffer to an FFT B twiddle multiplier, both in chan. Why nextpnr assigns the capturing register of these multiplier inputs to the other clock
was not found in this run. This record first said that every multiplier of these units has
its `CLK0` on its own domain's clock in the routed netlist; that is wrong. nextpnr moved 15
multipliers of mixed DSP blocks to `CLK1` on seed 2 and still timed them from `CLK0`
(runs/crossings-20261221-s6).

## Limiting paths

| Seed | Clock | Worst path | Logic / routing ns |
|---|---|---|---|
| 2 | sys | `u_norm.var_mult_1` product into the carry chain to `u_norm.again_mult_1` | 2.66 / 9.92 |
| 3 | sys | `u_sram_t.p1_valid` into the grant of a request slot | 1.84 / 10.00 |
| 4 | sys | `u_engine` group control register to a staging EBR input, one net of 17 columns routed in 10.20 ns | 0.52 / 10.20 |
| 2, 4 | chan | `u_cap_a` FIFO read side through the join decision back to its read enable | 2.03 / 11.20, 1.94 / 11.77 |
| 3 | chan | `u_time` count logic, nets of 3 to 11 columns routed in up to 4.1 ns | 1.84 / 11.59 |
| 2 to 4 | cap_a | the aligner's `off_target` compare in `adc_align` | about 2.0 / 5.5 to 6.0 |

The chan paths through the join were cut by commit c556870, after this run. The sys paths
are single nets that the router took far around their short distance, in the engine's
area and next to the multiplier rows, where the wiring is most used.

![placement](placement-seed4.png)

## What failed or went unchecked

Seed 1 did not route. Router2 brought its overuse down to 278 wires at iteration 40 and
then up again, to 12,651 at iteration 73, when the run was stopped at 18:19 UTC:

```
Info:     iter=40 wires=1340092 overused=278 overuse=278 archfail=NA
Info:     iter=60 wires=1349285 overused=1040 overuse=1043 archfail=NA
Info:     iter=73 wires=1393221 overused=12651 overuse=12849 archfail=NA
```

Its placement estimate was sys 66.5, chan 76.5, cap_a 119.6, cap_b 150.5 and eth_rx
160.6 MHz. No seed meets sys, chan or cap_a, and the sys and chan
crossings exceed their bound on every seed. The join change of c556870 and the SRAM
controller's own placement were not placed and routed in the whole design.

## Seeds 2 and 4 on c556870

Seeds 2 and 4 were placed and routed once more on the RTL of c556870, which registers the
join's read loop, with `flow/pnr.sh` on four threads each from a `git archive` snapshot.
The placement estimate of chan was 86.6 and 85.5 MHz, against 65.9 to 76.5 MHz estimated
on the earlier netlists (72.9 to 75.6 MHz routed); sys was estimated at 68.5 and 67.9 MHz,
cap_a at 108.9 and 108.6 MHz. Neither seed routed in the time left: router2
brought the overuse down to 2,697 (seed 2) and 872 wires (seed 4) and then up again, to
3,857 and 3,070 when both runs were stopped at 18:53 UTC. The join change has therefore no
routed figure.
