# mariner-frb

Real-time fast radio burst search backend for the LFE5U-85F (speed grade 8, CABGA756),
built with Yosys and nextpnr-ecp5. Two ADC polarizations of the 625 to 781.25 MHz band at
312.5 MS/s are channelized into 256 channels, detected, integrated to 209.7 µs samples,
normalized to 8 bits, written to a 32,768-sample ring in two external SRAMs, and
de-dispersed over 18,234 trials (DM 0 to 1,000). Boxcars of 1 to 64 samples, a threshold
and a cluster table produce candidates, which leave over gigabit Ethernet with a cutout of
the channelized data around each burst. A bit-exact C++ model of the whole chain is the
reference for every testbench.

## Documents

| Document | Contents |
| --- | --- |
| `doc/specification.rst` | arithmetic and rules of every stage, resets, derived sizes and margins |
| `doc/units.rst` | units, modules and the streams between them |
| `doc/interface.rst` | ports, registers, register protocol, datagrams, interface timing budgets |
| `doc/pins.rst` | pin and bank plan |
| `doc/clocks_resets.rst` | clocks, PLL settings, clock-domain crossings, resets |
| `doc/floorplan.rst` | regions of the die, the unit plan and the placement |
| `doc/flow.rst` | build flow, reports and their checks |
| `doc/design_review.rst` | review findings and the tests that cover them |
| `doc/spec/` | implementation notes per unit, the model, the testbenches |
| `runs/` | records of the runs that decided something |

## Use

| Command | What it does |
| --- | --- |
| `make test` | the CI suite (below); prints `N passed, N failed` |
| `make model` | Murphi models of the register protocol and the SRAM controller as built (Debian package rumur) |
| `make full` | full-size synthesis, place and route on seeds 1 to 4, reports, crossing check, bitstream |
| `make rates` | full-length Verilator runs of the stated rates; `make rates-bad` shows their checks failing |
| `make rates-chain` | the whole chain at full size, a burst and a clock stop (hours); `make rates-chain-bad` shows its checks failing |
| `make rates-chain-both` | the whole chain at full size with both ADC clocks stopped and returned; `make rates-chain-both-bad` shows its checks failing |
| `make floorplan` | the unit plan of the floorplan, printed and checked without placing |
| `make coverage`, `make gate-smoke` | line coverage of the top-level testbench, its smoke test on the synthesized netlist |
| `make detect` | K_w calibration, burst and false-candidate runs of the model |
| `make ooc-dedisp` and the other `flow/ooc_*.sh` | each unit placed and routed alone |

The test command for CI is `make test`. `.ci/run` installs what it needs and calls it.
Generated files (`rtl/include/frb_config.vh`, `model/include/frb_*.h`, `gen/tables/*.hex`)
are committed with their generators in `config/` and `gen/`, and the `tables` test fails
when one is stale.

The CI suite lints every unit in both configurations, runs the model's unit tests, the unit
testbenches (FFT and engine written from the specification against the model, and one per
area), the self-checking top-level testbench against the model (`top-smoke`, `top-modes`,
`top-resets`, `top-status`, `top-shift`, `top-powerup`, `top-phy`, `top-flood`,
`top-backlog`, `top-drain`, `top-carry`), a four-state Icarus run of the top level
(`top-xcheck`), the pin and flow-setting checks, the boundary checks that every port of the
capture and join meets a flip-flop, the formal proof of the credit boundary between units
(`credit-formal`), the planted faults of `tests/mutants.tsv`, and synthesizes the whole design
and packs it for the device (`synth-check`). The reduced
configuration (4 frames per integration, 40 trials, blocks of 64, a ring of 1,024) is used
for the top-level testbench; every width, table and structure is that of the full one.

## Status

Figures are from the runs named, at the commit given in each record. This section describes
the tree at the commit that contains it.

Every unit of the plan is built in RTL at full size and runs under the self-checking
top-level testbench against the bit-exact model, which also replays chan resets, sys resets
and count restores. Every signal between two units leaves a register and enters one, and
every stream that can be held back uses credits (specification, *Flow control between
units*). The RTL of this tree (5a3a5b0) places and routes with router1 on all four seeds, with
no hold violation, and the crossing, pull and bitstream checks pass on each. The committed
seed 1 meets every clock, with at least 0.358 ns to spare, and seeds 2 to 4 each miss cap_b
or sys by 0.036 to 0.406 ns, so `make full` fails its test that a second seed meets every
clock (below, and known issue 1).

| Requirement | Target | Result | Source |
| --- | --- | --- | --- |
| Whole chain, RTL against the model | bit for bit | top-smoke, top-modes and top-resets: normalized samples, trial sums, raw and released candidates, candidate and cutout datagrams all equal, across resets and count restores; top-shift equal across two NORM_SHIFT changes; top-flood equal over 40 blocks of a threshold below the noise (33,024 raw candidates, 42 reads of DROPPED_CLUSTERS); top-drain equal over 19 blocks of flood and the drain after it (136 candidates); top-carry equal across a chan reset, with search settings written in mid-run (18 candidates) | CI, reduced size |
| Input rate | 5 Gb/s | 4.9999996 Gb/s, no FIFO fault in 100 ms at 0 and ±100 ppm | runs/rates-20261223 |
| Samples into SRAM | 1.22 M/s | 1,220,722 byte writes/s, 0.49 % of each device | runs/rates-20261223 |
| Trial sums | about 87 M/s | 148.5 M/s capacity, a full block of 18,234 trials in 8,840,754 clocks (duty 58.55 %) | runs/rates-20261223 |
| SRAM reads | within 70 % of 8 Gb/s | 7,000 reads at each device in the busiest 10,000 clocks, with and without cutouts; 3.9 % (block) and 8.8 % (cutouts) over the run | runs/rates-20261223 |
| Output | within 40 % of the link | 40.000 %, no cutout ahead of its candidate | runs/rates-20261223 |
| Cutout readout at DM 1,000 | within 3 s | one cutout in 1.61 ms (L = 256) and 3.04 ms (L = 512), 16 queued in 23.1 and 46.2 ms; deadline 2.81 s at least | runs/rates-20261223 |
| Candidate latency, back end | 500 ms | 219.7 ms at the worst point of the block schedule, 242.7 ms for a pulse at the clipping level, full size, from the ring writer to the pins (2dfdabd); up to 327.6 ms derived while a block sifts a full bucket of raw candidates, and 420.3 ms derived from the write of the best member's sample under any rate of raw candidates; top-drain, a flood of 19 reduced blocks: every candidate within 2.57 block periods of that write against 3.50 derived and 4 required (the RTL before the mend: 16.39); across a chan reset 299.5 ms derived at full size for an entry carried over the jump, and top-carry: the carried burst within 2.08 reduced block periods against 2.50 derived (the RTL before the mend: 3.84), every candidate within 2.46 against 3.50 | runs/rates-20261223, runs/top-drain-20261223, runs/top-carry-20261223, specification *Sifter budget* and *Candidate latency* |
| Block schedule under any rate of raw candidates | every block within one block period of its last sample | top-flood: 43 of 43 blocks started, each 69.0 µs after its last sample was written (the RTL before the bucket: 29 of 43, lag growing by 211.6 µs a block); derived bound 144.3 µs reduced and 57.9 ms at full size | top-flood, runs/top-flood-20261223 |
| Resume after a clock returns | 10 ms | 3.90 ms, full-size front end from the ADC pins to the normalizer | runs/rates-20261223 |
| Candidate latency, whole chain | 500 ms | 174.9 ms for a burst at DM 430 through the whole chain from the ADC pins to the RGMII pins, on 4cb30aa, before the structural changes, two datagrams equal to the model's; about 214 ms derived for DM 1,000 in the same block position | runs/chain-fullsize-20261222 |
| Resume, whole chain | 10 ms | 3.80 ms after both ADC clocks stopped and returned, 3.76 to 3.83 ms after clock A alone (30c8dad) | runs/chain-fullsize-20261222, runs/chain-fullsize-20261221 |
| Timestamps from PPS | ±6 samples | PPS offsets −5 to +1 over 16 periods with drifting clocks, early PPS flagged | top-smoke, runs/gate-smoke-20261222 |
| Bursts at ideal S/N 12 | ≥ 95 % within one trial and one width step | best member 12.1 % (dual) and 12.6 % (single), every burst of the population of 1,024 in both modes; best estimator 19.1 %; bound 27.7 % | runs/bursts-20261221-s6, runs/detect-2026-12-21 |
| False candidates at S/N 8 | ≤ 1 per minute | 0 in 10.00 min of dual and 10.00 min of single mode | runs/noise-20261221 |
| Line coverage of the top-level testbench | 90 % | 97.12 % (4,285 of 4,412 lines of the reduced configuration, scenarios smoke, modes and resets) | runs/coverage-20261223, commit 5a3a5b0 |
| Smoke test on the synthesized netlist | passes | passes, 31 checks of `top-smoke` | runs/gate-smoke-20261223, commit 5a3a5b0 |
| Four-state run after reset | no unknown control output | passes | top-xcheck |
| Clocks on the device | sys 125, chan 107.14, cap 156.25, eth_rx 125 MHz | met on 5a3a5b0, committed seed 1: sys 134.28, chan 111.48, cap_a 193.27, cap_b 165.51, eth_rx 207.60 MHz. Not met on seed 2 (sys 122.58, cap_b 149.79 MHz), seed 3 (cap_b 146.93 MHz) and seed 4 (sys 124.44 MHz), so no second seed meets every clock | runs/pnr-full-20261223, ninth run |
| Four seeds, hold, crossings, bitstream | all | 5a3a5b0: all four seeds route with no hold violation, the crossing check passes, the MDIO pull-up is set in every routed configuration, and every bitstream packs (by hand, because `make full` stops at its second-seed test) | runs/pnr-full-20261223, ninth run |

The detection figures were not rerun. The model's arithmetic has not changed since
runs/bursts-20261221-s6 and runs/noise-20261221. Its sifter changed by the release of an
entry whose best member lies before the block, which left the results and the member lists
of the first 24 bursts of the dual population identical byte for byte
(runs/top-drain-20261223), and by the release of every entry before a block out of step,
which the detection runs never have, since their sample stream has no jump of the written
index. The full populations and the noise runs were not run again.

Resources of the full design (synth_ecp5 -nowidelut and nextpnr, commit 5a3a5b0): 61,941
logic cells of 83,640 (74.1 %, including distributed RAMs and carry cells), 59,485
flip-flops (71.1 %), 146 of 208 EBRs, 126 of 156 multipliers, one PLL, 6 global clocks,
171 I/O. The customer's row estimates (about 45,000 LUTs) are exceeded, mainly by the
de-dispersion engine (19,125 logic cells against 12,000 LUTs), the two FFTs (about 7,700
cells each against 5,500, the price of 23 multipliers instead of 32) and the normalization
(4,674 cells, and about 1,700 for power and integration, against 2,500 for the three).

Placed alone, every unit meets a third above its clock: the engine at 187.2, 191.0 and
188.6 MHz on seeds 1 to 3 (runs/dedisp-20261222), the boxcar unit at 175.1 to 183.4 and the
sifter at 173.0 to 181.3 MHz (runs/search-20261222), the normalizer at 177.5 to 179.2 MHz
(runs/normalize-20261222), the SRAM controller at 201.1 to 208.9 and the ring writer at
194.4 to 200.6 MHz (runs/sram-20261222), the Ethernet unit at 175.1 to 177.8 MHz and the
cutout reader at 169.3 to 172.7 MHz (runs/eth-20261222), the FIR at 160.7 to 171.5, the FFT
at 153.4 to 154.7 and the power unit at 170.0 to 170.9 MHz on chan (runs/chan-20261222), and
the io units behind the real pins with cap_a at 244.4 to 258.6 and cap_b at 221.8 to 259.7
MHz against 208 (runs/io-20261222). Those figures predate the path fixes of
runs/pnr-full-20261222. The units changed in this round were placed alone again: the
boxcar unit with the bucket at 167.1 and 170.6 MHz, the sifter with the release by the best
member's age at 169.6 and 167.4 MHz (2dfdabd) and with the release of the entries left before
a block out of step at 175.8 and 177.4 MHz (5d4e9a8), the normalizer at 183.5 MHz and, with
its factor loaded a clock later, at 181.5 MHz (5a3a5b0), the power unit without its long
enables at 169.9 MHz on chan and 177.6 MHz on sys (5a3a5b0), and the cutout reader at
175.4 MHz (runs/ooc-20261223). The capture units were not placed alone again after the
change of `cdc_bus`.

The protocol models pass `make model` (11 min 41 s in all): the register protocol in
3,576,089 states and the SRAM controller as built, cut down to fit five minutes, in 686,044
states with resets and 1,900,302 with two credits for the readers; each design switch
turned off gives its counterexample (runs/model-20261222). They were not run again in this
round, because neither the register protocol nor the SRAM controller changed.

The CI suite (`make test`, 60 tests) passed in 12.3 minutes through `.ci/run` from a clean
clone with an empty HOME on 15 cores, at commit c1c8e67. The commits after it change the
README and one paragraph of the specification only. No ECO was made: every layout of this round is a new place and route.

## Known issues

1. **Timing closure holds on the committed seed only, so `make full` fails.** On the RTL of
   this tree (5a3a5b0) the committed seed 1 meets every clock (sys 134.28, chan 111.48,
   cap_b 165.51 MHz, slack 0.358 ns or more), with no hold violation and the crossing, pull
   and bitstream checks passing on all four seeds, but seed 2 misses sys and cap_b, seed 3
   cap_b and seed 4 sys, by 0.036 to 0.406 ns, so `make full` fails its own test that one of
   seeds 2 to 4 meets every clock as well (runs/pnr-full-20261223, ninth run). Three
   attempts were made on this RTL line. The release of the entries left before a block out
   of step alone (5d4e9a8) lost the closure of the sixth run on every seed, through the
   power unit's long enables (chan 85.6 to 106.9 MHz). Taking those enables off the long
   routes (d7cbdee) met chan on every seed and every clock on seed 3. Loading the
   normalizer's factor a clock later and registering the reset in the `cdc_bus` load
   decision (5a3a5b0) met every clock on seed 1. The paths that limit the other seeds are
   the capture B aligner's `stable` into `run_length` (one LUT and 4.8 to 5.6 ns of
   routing, the cap_b limit of the sixth to ninth runs), the SRAM controller's queue head
   into its issue decision, the boxcar unit's `pair` into `quad`, and the FFT's stage 3 to
   stage 4 multiplier on chan, with most of each period in routing; any RTL change moves
   every placement. Router2, which the flow used before, came within 2 to 1,156 overused
   wires on the RTL of dc6d6c3 and then diverged on every seed, so the flow routes with
   router1. Before this round the structural attempt (registered unit boundaries with
   credit flow control, local reset copies, replicated control, 23-multiplier FFTs and DSP
   blocks of one clock each) took the committed seed from sys 84.5 and chan 80.6 MHz to
   103.9 and 94.8 MHz with router2 (runs/pnr-full-20261222), and regions for the logic of
   every unit failed in five variants in nextpnr's static placer
   (runs/floorplan-20261222). Placement that keeps each unit together would widen the
   margin.
2. **Burst recovery within one trial is far below 95 %.** Every injected burst but one is
   found inside a released cluster, but the S/N of the population (median ideal boxcar of 38
   samples) is flat over several trials (finding R11). Over the whole population at the
   calibrated K_w the best member that the datagram carries is within one trial and one
   width step for 12.1 % of the bursts in dual mode and 12.6 % in single mode
   (runs/bursts-20261221-s6). Three other estimators of the trial were tried in the model:
   the S/N-weighted centroid, the midpoint of the trials within 10 % of the peak (19.1 % on
   the first 256 bursts, the best figure chosen before the run) and a fit of the S/N curve.
   The Cramér-Rao bound of this population (median 3.37 trials) allows at most 27.7 % within
   one trial, so the target cannot be met with one-sample trial spacing on it. The target
   stays; the arithmetic is in runs/detect-2026-12-21. One single-mode burst (595) lay
   outside every released cluster.
3. **The whole chain has not been simulated to a candidate at DM 1,000.** The whole chain
   at full size runs at 0.12 to 0.15 ms of simulated time per second on one thread, so a
   burst at DM 1,000 (about 4.3 s) takes 8 to 10 hours. Four Verilator threads were slower
   than one (45.6 s against 35.5 s for the first 4 ms), Verilator 5.046 refuses `--savable`
   together with `--timing`, which the testbench's clocks need, so no run can be continued
   from a checkpoint, and profile feedback saves 21 to 37 % only before the first block
   (runs/chain-fullsize-20261222). The corrected testbench ran a burst at
   DM 430 to the end on 4cb30aa, before the structural changes: 174.9 ms from the sweep at
   the band bottom to the last bit, two datagrams equal to the model's; DM 1,000 in the same
   block position is derived at about 214 ms. No whole-chain burst has run on the RTL after
   the structural changes; the loss of both ADC clocks ran on it and passed (resume 3.80 ms)
   after a fix of the power unit's claim that its first run found. The top-level testbench
   runs the reduced size only.
4. **Interface timing rests on assumed figures.** SRAM, ECP5 I/O register, PLL range, PLL
   lock (15 ms) and delay tap (25 ps) figures could not be checked against the data sheets
   and are marked assumed in doc/interface.rst and doc/clocks_resets.rst. With them every
   budget has positive margins; the SRAM read capture has 0.85 ns (top) and 0.55 ns (bottom)
   of setup and hold behind a fixed delay of 34 taps on every DQ input, and stays positive
   for a delay of 0.3 to 1.4 ns (runs/sram-20261222). No tool analyses the pad timing. The
   pinout follows the plan's bank allocation and was not compared with the board schematic.
5. **Paths inside MULT18X18D are not timed.** The multipliers keep their operand and
   product registers inside the block, and nextpnr does not time the path between them;
   the bound rests on the 3.07 ns figure of the Trellis database against periods of 8.0 and
   9.33 ns. The DSP blocks now hold multipliers of one clock each, and no routed seed moved
   a multiplier to another clock line (finding L1); the crossing check keeps its reading of
   the routed netlist for a run where one does.
6. **The full-size normalizer has one root unit, the top-level testbench six.** Both
   configurations build the same beat pipeline, so `top-smoke`, `top-modes` and
   `top-resets` run the datapath that ships, but the number of root units follows the
   record rate, and the single unit of the full configuration runs only in
   `norm-dev-full`. The beat pipeline takes 4,674 logic cells and 14 multipliers placed
   alone, 1,611 cells and 6 multipliers more than the serial datapath it replaced, and it
   still sums some rescale products straight from the multiplier outputs
   (runs/normalize-20261222).
7. **The unit plan of the floorplan is not applied.** `make floorplan` plans a region for
   every unit from the pins, the hard-block rows and the unit sizes, but nextpnr's static
   placer did not legalize confined logic in five attempts, stopped with an assertion when
   registers were placed first, and doubled the overused wires with the plan's hard-block
   rectangles (runs/floorplan-20261222). On the present netlist the plan itself has four
   regions with less than 15 % of their sites free and a carry chain wider than its region,
   so CI does not run it on the design. Only block RAM regions and the DSP blocks of one
   clock each hold the placer.
8. **Replay limits.** Values that depend on where a reset lands (the first word after a
   chan reset, the samples either side of a sys reset) are taken from the device's own
   records and are not themselves checked against the model. The gate-level smoke test runs
   `top-smoke` only, so the reset and restore probes are compiled but not exercised there.
   Under a saturated output (`top-backlog`, `top-flood`, `top-drain`) the cutouts of the
   last 18 candidates of a run are not required, and a cutout that waits in the queue
   longer than the reduced ring's 6.7 ms comes back marked lost, which the model cannot
   follow; `top-backlog` therefore runs 4.4 ms, where no cutout waits longer than 2.5 ms,
   and `top-flood` and `top-drain` run the output at `RATE_LIMIT` 100. The search settings
   of each block are taken from the device's own records (`block_settings`), except on the
   gate-level netlist, where the scenario's settings hold for the whole run.
9. **Reduced-size trials take about 274 clocks instead of 99**, because the delay stepper
   visits 256 channels one per clock. The full size (483 clocks per trial) is not affected.
10. **The SRAM model is cut down.** It runs with one or two credits per port instead of
    eight, one word and one byte lane, and no older cutout words or jumps; it checks the
    pacer level at each read, not the window of 7 reads in 10 clocks, which rests on the
    controller's own simulation check; and the order of a read behind an earlier write
    rests on the testbench alone (runs/model-20261222).
11. **A flood of raw candidates is cut, not sifted whole.** The search keeps its block
    schedule under any rate of raw candidates because each block sifts at most what its
    bucket holds (`RAW_BUDGET` 98,304 added per block, `RAW_BURST` 393,216 at most at full
    size). A sustained flood is cut to `RAW_BUDGET` per block in trial order, so its upper
    trials form no candidate, and a burst that forms more raw candidates than the bucket
    holds loses its upper trials too. The bright bursts measured in noiseless mean data (at
    most 302,458 raw candidates for S/N 96 at width 64) fit a full bucket, but the first
    block after a sys reset sifts at most `RAW_BUDGET`. Every loss is counted in
    `DROPPED_CLUSTERS`, with no flag on the candidates. A cluster that keeps growing is
    released at the end of the block after the one that holds its best member, and its
    later members start a new entry, so a flood or persistent interference gives a candidate for each
    entry every one or two blocks instead of one that waits for the flood to end. When the
    output is saturated, a candidate whose cutout finds the cutout queue
    full is sent without a cutout (flag bit 2), and a release is dropped only when the
    candidate records themselves back up (`top-backlog`: 33 of 57 cutouts skipped, no
    release dropped). `top-flood` starts its flood at the first block, not with a full bucket, so the
    largest lag (57.9 ms at full size, 144.3 µs reduced) is derived and not simulated.
12. **Smaller gaps:** the DELAYF model passes its input through under Verilator, so the eye
    scan is exercised only by the Icarus unit testbench; timestamps wrap after 10.4 days,
    and the sifter's history of degraded runs aliases after 2^32 samples (the same 10.4
    days); S/N saturates at 128, so saturated members tie and the earliest wins, which put a
    bright burst one trial and one width step off; `block_start` enters the register file
    without an entry register; several search settings written in one request can take
    effect in two blocks; an ADC clock stop shorter than the monitor's 4.1 µs resets
    nothing, so the capture then writes samples from before the stop; MDIO is tested only
    at unit level; the engine (19,125 logic cells) and the Ethernet unit (5,447) stay above
    their rows' estimates, because their stages, trees and protocol logic are function;
    `NORM_SHIFT` 16 is warm only after 65,535 samples (13.7 s at full size), which no run
    reaches; the model takes its `NORM_SHIFT` schedule from the device's own event, which
    `top-shift` checks against the rule of *Interface* (the write cycle plus five); a status
    field of a stopped ADC clock shows its last value until the clock monitor declares the
    clock lost (up to 4.1 µs); `top-powerup` allows the simulation checks of `dedisp_engine`
    and `power_integrate` to fire in the first 10 ns of a random initial state, before any
    reset reaches them.
13. **Candidate latency while the sample stream stands still.** Every candidate is released
    within 2 · TBLOCK samples and W(`RAW_BURST`) of the write of its best member's sample
    (420.3 ms at full size), also across a jump of the written index, where the entries left
    from the block before leave as soon as the engine moves its next t0 (299.5 ms derived at
    full size; `top-carry` measured 2.08 reduced block periods against 2.50 derived). While
    both polarizations are lost no sample is written and no block ends, so the entries in
    the table wait until samples resume or a sys reset clears the table. That case is derived
    (*Search backend specification*, section "Candidate latency") and no run covers it. A
    release that does not wait for the sample stream would need a timer in the sifter, which
    is not built. `top-carry` does not spend a full bucket in the block after the jump (it
    sifts 1,126 raw candidates, because the wide boxes that reach before valid-from take no
    part), and no run covers a count restore followed by a carried entry.
14. **Not built:** the later release (DM 1,100), and Release 1.0, for which no release run
    has been made.
