# Unit floorplan of the whole device

These runs placed every unit's logic in a region of its own (`flow/floorplan.py`, document
*Floorplan*) on the netlist of commit 4cb30aa, the RTL of the four-seed run of dd8a41c with
the credit boundary modules added but not yet used. Yosys 0.69+post and nextpnr-ecp5 0.11.1
ran with the options of `flow/pnr.sh`, two threads per seed, seeds 1 and 2 side by side.

## Regions without anchors

The first version confined every unit's cells to its region and left the static placer to do
the rest. Both seeds finished global placement normally and then stayed in the final strict
legalization for 28 minutes without a line of output, from 00:48 to 01:16 UTC, when they
were stopped.

```
Info: overlap: COMB=13.9%, FF=10.8%, RAM=0.0%, MUL=0.0%
Info: Strict legalising 56308 cells...
```

The static placer spreads the netlist by wirelength and density alone and looks at regions
only when it legalizes. Its legalizer searches around each cell's solver position in a
radius that grows by one tile every ten tries, and beyond a radius of two tiles it rips up
cells that are already placed. A cell that the solver left outside its region therefore
takes many tries to reach it and then displaces another, which is queued again.

The second version placed one register in 128 of every region before placement (377
registers), in name order along a Hilbert curve through the region, so that the solver
would gather each unit around its region. Global placement took the same 640 iterations,
and both seeds again stayed in the final legalization, this time for 8 minutes (01:30 to
01:38 UTC), before they were stopped to try the next version. The solver spreads every
area to 70 % of its sites, while the regions are about 80 % full, so every region spills
over its edge whatever its anchors.

The third version let every region reach four tiles into its neighbours and placed one
register in 64 first (758 registers). Seeds 1 and 2 reached the final legalization at 01:52
and 01:53 UTC and were still in it at 02:01, when they were stopped. A variant that
confined only the block RAMs and multipliers and left the logic to the anchors legalized in
under a minute (`HPWL after legalise: 712191`, delta 60,045 against 255,418 for the
confined logic), but nextpnr stopped during its annealing refinement:

```
terminate called after throwing an instance of 'nextpnr_ecp5::assertion_failure'
  what():  Assertion failure: slot == nullptr (/.in/nextpnr/ecp5/arch.h:585)
```

The packer can put a register fed by a carry chain into the chain's cluster, so the
floorplan was changed to leave such registers to their clusters (589 registers placed first
at one in 64, 291 at one in 128) and to bind them strongly, so that the annealer would
neither move nor swap them. Both seeds of the anchored variant without logic regions
stopped with the same assertion at the start of the annealing refinement (02:15 to 02:27
UTC), and the confined variant with a four-tile overlap was still in its final legalization
after 13 minutes (02:16 to 02:29), when it was stopped. The cause of the assertion was not
found. A last confined variant without anchors, whose regions reached 12 tiles into their
neighbours, was still in its final legalization after 9 minutes (02:40 to 02:49) and was
stopped.

| Variant | Logic | Anchors | Final legalization | Outcome |
|---|---|---|---|---|
| 1 | confined | none | over 28 min | stopped |
| 2 | confined | 377, weak | over 8 min | stopped |
| 3 | confined, 4-tile overlap | 758, weak | over 9 min | stopped |
| 3 soft | free | 758, weak | under 1 min | assertion in refinement |
| 4 | confined, 4-tile overlap | 589, strong | over 13 min | stopped |
| 4 soft | free | 291, strong | under 1 min | assertion in refinement, both seeds |
| 5 | confined, 12-tile overlap | none | over 9 min | stopped |
| 6 | free, blocks in the rectangles of the plan | none | under 1 min | placed, routing not finished |

## Hard blocks in the rectangles of the plan

Variant 6 confined only the block RAMs and multipliers, each kind to the rectangle grown
for its region in the plan, and placed both seeds. Against the hard-block floorplan of
dd8a41c (run record *Full place and route after the DSP-block split and the area cuts*):

| Seed | Floorplan | Placement estimate sys / chan / cap_a / cap_b / eth_rx (MHz) | Router2 overused wires, iteration 1 / 5 |
|---|---|---|---|
| 1 | dd8a41c | 65.3 / 72.4 / 139.0 / 188.0 / 149.5 | 77,858 / 9,968 |
| 1 | plan | 69.0 / 67.1 / 139.4 / 173.4 / 169.6 | 83,638 / 22,411 |
| 2 | dd8a41c | 79.6 / 83.2 / 163.3 / 190.4 / 166.5 | 78,342 / 11,303 |
| 2 | plan | 74.7 / 72.0 / 149.8 / 141.5 / 161.2 | 85,973 / 25,292 |

Routing started at 02:48 UTC and had reached iteration 5 at 03:03, far slower than on
dd8a41c, whose seeds routed in about 60 iterations. It was not finished when this record was
written, so no routed frequency of the plan exists. With twice the overused wires and a
lower placement estimate on seed 2, the plan's rectangles were not kept: the committed
floorplan confines the multipliers and block RAMs of the channelizers and the centre units
to the three regions of dd8a41c again, and it computes, checks and prints the plan, which
the placement picture draws as outlines. The full device was therefore not run again on
the committed floorplan, whose constraints equal those of dd8a41c.

## Multiplier clocks in one DSP block

nextpnr-ecp5 0.11.1 times every register of a `MULT18X18D` from `CLK0`, also after it has
moved a multiplier of a mixed DSP block to `CLK1` (finding L1, run record *sys and chan
crossings reported on multiplier inputs*). The experiment of that record was repeated with
and without the multipliers' internal registers. Two multipliers of two clocks, `clk_a` at
125 MHz and `clk_b` at 107.14 MHz, were forced into one DSP block (`X49/Y34/MULT18_0` and
`X50/Y34/MULT18_1`). Each had an 18-bit adder on its first operand and fed a 36-bit
accumulator of its own clock, and one register of `clk_b` sampled a bit of the `clk_a`
accumulator. The design was synthesized with `synth_ecp5 -nowidelut` and placed and routed
out of context with the static placer, router2 and seed 1.

| Variant | Moves | Reported after routing | Crossing check |
|---|---|---|---|
| both registered inside (`REG_INPUTA_CLK`, `REG_INPUTB_CLK`, `REG_OUTPUT_CLK` = `CLK0`) | `mult_b` to `CLK1` | a to b 3.30 ns (`mult_b.P7` to an accumulator bit of b), b to a 3.62 ns (an operand register of b to `mult_b.A12`) | both paths inside b, the real crossing a to b not reported |
| both without registers (`NONE`), operand and product registers in the fabric | none | a to b 1.14 ns, the real crossing; b 160.4 MHz, a 171.1 MHz | passes, crossing listed |
| a registered inside, b without registers | none | a to b 1.12 ns; b 162.6 MHz, a 272.0 MHz | passes, crossing listed |

A multiplier without internal registers uses no clock line of its block, so nothing is
moved, and nextpnr times its path through the array from a fabric register to a fabric
register on that register's own clock:

```
Info: Critical path report for clock 'clk_b' (posedge -> posedge):
Info:   clk-to-q  0.40  0.40 Source op2_b_TRELLIS_FF_Q_13.Q
Info:    routing  1.17  1.57 Net op2_b[13] (50,36) -> (50,34)
Info:      logic  3.07  4.63 Source mult_b.P9
Info:    routing  1.60  6.24 Net p_b[9] (50,34) -> (52,33)
Info:      setup  0.00  6.24 Source m_b_TRELLIS_FF_Q_3.M
```

This works, at a price. The 3.07 ns of the array, which the internal registers keep out of
every timed path, then lies on a fabric path with routing on both sides, 6.2 ns in this
small design against periods of 8.0 ns (`sys`) and 9.33 ns (`chan`). The third variant
shows that a block stays correctly timed when only the multipliers of one of its clocks
lose their registers, so the 18 `sys` multipliers of the normalizer and the boxcar unit
could keep the mixed blocks timed without touching the 120 `chan` multipliers. No
multiplier of the design was changed.

## Fanout after synthesis

`flow/synth.sh` now writes the 30 nets with the most loads to `fanout.txt`. On this
netlist the Ethernet unit's reset copy drives the reset pins of 4,538 registers, and a few
control registers of the boxcar unit and of each FIR drive the enables of 280 to 532
registers:

```
  loads  units  net                  load pins                          driver
   4544      1  sys_rst_eth          reset 4538, data 6                 u_sys_rst_eth.rst_TRELLIS_FF_Q (TRELLIS_FF Q)
    689      1  u_time.rst           reset 689                          u_chan_rst_time.rst_TRELLIS_FF_Q (TRELLIS_FF Q)
    564      1  u_boxcar.v3          reset 2, enable 532, data 30       u_boxcar.v3_TRELLIS_FF_Q (TRELLIS_FF Q)
    484      1  u_eth.packets.launch enable 465, data 19                u_eth.packets.launch_TRELLIS_FF_Q (TRELLIS_FF Q)
    281      1  u_fir_a.valid_1      enable 280, data 1                 u_fir_a.valid_1_TRELLIS_FF_Q (TRELLIS_FF Q)
```

## What failed or went unchecked

The logic of the units is not confined, which was the aim of these runs. Five ways of
confining it failed with the static placer of nextpnr-ecp5 0.11.1, and the cause of the
assertion with registers placed in advance was not found. The plan's hard-block rectangles
were judged by placement estimates and early router overuse only, because routing did not
finish in time.

The floorplan's fill check was seen to fail once, on a copy of the floorplan that moved the
boxcar unit into the upper band: seven upper regions were reported with less than 15 % of
their sites free. The other three faults are failed by `tests/cases/floorplan_bad.v` in CI.
The experiment's designs were written for the experiment and are not kept; only the
registered and unregistered forms of one DSP block on one seed were tried.
