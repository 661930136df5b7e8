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
area), the self-checking top-level testbench in three scenarios against the model
(`top-smoke`, `top-modes`, `top-resets`), a four-state Icarus run of the top level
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
and count restores. The whole design places and routes with no overused wire and no hold
violation on the committed seed and on seeds 2 and 3 (seed 4 did not route), and its
bitstream packs, but only the Ethernet receive clock meets its target (below).

| Requirement | Target | Result | Source |
| --- | --- | --- | --- |
| Whole chain, RTL against the model | bit for bit | top-smoke, top-modes and top-resets: normalized samples, trial sums, raw and released candidates, candidate and cutout datagrams all equal, across resets and count restores | CI, reduced size |
| Input rate | 5 Gb/s | 5.0000001 Gb/s, no FIFO fault in 100 ms at 0 and ±100 ppm | runs/rates-20261221-s6 |
| Samples into SRAM | 1.22 M/s | 1,220,722 byte writes/s, 0.49 % of each device | runs/rates-20261221-s6 |
| Trial sums | about 87 M/s | 148.5 M/s capacity, a full block of 18,234 trials in 8,840,619 clocks (duty 58.55 %) | runs/rates-20261221-s6 |
| SRAM reads | within 70 % of 8 Gb/s | 7,000 reads at each device in the busiest 10,000 clocks, with and without cutouts; 3.9 % (block) and 8.8 % (cutouts) over the run | runs/rates-20261221-s6, runs/sram-pacing-20261221 |
| Output | within 40 % of the link | 40.000 %, no cutout ahead of its candidate | runs/rates-20261221-s6 |
| Cutout readout at DM 1,000 | within 3 s | one cutout in 1.61 ms (L = 256) and 3.04 ms (L = 512), 16 queued in 23.0 and 45.9 ms; deadline 2.81 s at least | runs/rates-20261221-s6 |
| Candidate latency | 500 ms | 219.6 ms at the worst point of the block schedule, 242.7 ms for a pulse at the clipping level, full size, back end from the ring writer to the pins; 174.8 ms for a burst at DM 430 through the whole chain from the ADC pins, about 214 ms derived for DM 1,000 in the same position | runs/rates-20261221-s6, runs/chain-fullsize-20261221 |
| Resume after a clock returns | 10 ms | 3.90 ms, full-size front end from the ADC pins to the normalizer; 3.76 to 3.83 ms through the whole chain to the ring on 30c8dad | runs/normalize-20261222, runs/chain-fullsize-20261221 |
| Timestamps from PPS | ±6 samples | PPS offsets −6 to −1 over 16 periods with drifting clocks (−5 to +1 before the capture reset gained a cycle in d37c20e), early PPS flagged | top-smoke on dd8a41c, io-capture-time |
| Bursts at ideal S/N 12 | ≥ 95 % within one trial and one width step | best member 12.1 % (dual) and 12.6 % (single), every burst of the population of 1,024 in both modes; best estimator 19.1 %; bound 27.7 % | runs/bursts-20261221-s6, runs/detect-2026-12-21 |
| False candidates at S/N 8 | ≤ 1 per minute | 0 in 10.00 min of dual and 10.00 min of single mode | runs/noise-20261221 |
| Line coverage of the top-level testbench | 90 % | 96.54 % (3,991 of 4,134 lines of the reduced configuration) | runs/coverage-20261221-s6, commit dd8a41c |
| Smoke test on the synthesized netlist | passes | passes, 30 checks of `top-smoke` | runs/gate-smoke-20261221-s6, commit dd8a41c |
| Four-state run after reset | no unknown control output | passes | top-xcheck |
| Clocks on the device | sys 125, chan 107.14, cap 156.25, eth_rx 125 MHz | not met: seed 1 sys 84.5, chan 80.6, cap_a 142.8, cap_b 146.1, eth_rx 155.4 MHz; seed 2 sys 90.7, chan 91.9, cap_a 135.6, cap_b 150.4, eth_rx 153.4 MHz; seed 3 sys 80.9, chan 84.1, cap_a 144.4, cap_b 149.9, eth_rx 187.8 MHz; seed 4 did not route | runs/pnr-full-20261221-s6, commit dd8a41c |
| Four seeds, hold, crossings, bitstream | all | no hold violation on seeds 1 to 3; the crossing check passes on seed 1 and fails on seeds 2 and 3 (chan paths of 9.42 and 9.78 ns inside FFT B that nextpnr times as crossings); MDIO pull-up set in every routed configuration; bitstreams pack; seed 4 not routed | runs/pnr-full-20261221-s6 |

Resources of the full design (synth_ecp5 -nowidelut and nextpnr, commit dd8a41c): 59,424
logic cells of 83,640 (71.0 %, including distributed RAMs and carry cells), 48,897
flip-flops (58.5 %), 145 of 208 EBRs, 138 of 156 multipliers, one PLL, 171 I/O. The
customer's row estimates (about 45,000 LUTs) are exceeded, mainly by the de-dispersion
engine (20,224 logic cells against 12,000 LUTs), the two FFTs (about 6,400 cells each
against 5,500) and the normalization (3,063 cells, and 1,700 for power and integration,
against 2,500 for the three).

Every unit met a third above its clock when placed alone, except where named: the engine
at 181.3, 190.3 and 188.3 MHz on seeds 1 to 3 (runs/dedisp-20261221-s6), the normalizer at
177.5, 178.5 and 179.2 MHz (runs/normalize-20261222), the SRAM controller at 192.5,
195.9 and 181.4 MHz and the cutout reader at 186.7, 185.8 and 181.5 MHz
(runs/sram-pacing-20261221), and the io units behind the real pins with chan at 159.0 to
164.6 MHz and cap_b at 215.5 to 224.4 MHz against their raised targets; cap_a reached 207.5,
192.9 and 206.1 MHz against 208 (runs/io-20261221-s6). The Ethernet unit reached 166.2 MHz
on seed 1 against its 167 MHz margin (runs/eth_ooc.rst); the boxcar unit and the join were
not placed alone again. The protocol models passed `make model` at the commit of their
record: the register protocol in 3,412,080 states and the SRAM ordering in 3,831,628
states, each failing as expected when one of its rules is turned off. Neither was rerun
after the held request frame and the SRAM ports, queues and read pacing, which they do not
model.

The CI suite (`make test`, 49 tests) passed in 7.4 minutes through `.ci/run` from a clean
clone with an empty HOME on 15 cores, at commit 9af956f. The commit after it changes the
README only.

## Known issues

1. **Timing closure of the whole device is not met.** On commit dd8a41c seeds 1 (the
   committed seed), 2 and 3 route with no hold violation and seed 4 does not: sys 80.9 to
   90.7 MHz against 125, chan 80.6 to 91.9 against 107.14, cap_a 135.6 to 144.4 and cap_b
   146.1 to 150.4 against 156.25, eth_rx met (runs/pnr-full-20261221-s6). The limiting
   paths are control paths of one to three logic levels whose routing takes most of the
   period: the SRAM read pacer in both controllers and the boxcar-to-sifter hand-off in sys,
   the power unit's pairing flags and the reset copy of FFT A in chan, and the aligner's lane
   counters in the captures. The engine (20,224 cells) fills most of the left and lower half
   of the die, and the other units spread around it. Three kinds of attempt have been made:
   registers on the long paths of the placed design with cuts per unit (the engine by 4,573
   cells, the normalizer by 1,698), which raised chan from 72.9 to 75.6 MHz to 80.6 to
   91.9 MHz and made the committed seed route; floorplans that gave sys and chan multipliers
   DSP blocks of their own, with a second coefficient table and the power unit split by
   polarization, none of which routed in fourteen runs; and timing per unit out of context,
   where every unit but cap_a and the Ethernet unit meets a third above its clock. The next
   steps are logic regions for the units around the engine, the power unit's pairing logic
   registered on each side, and fewer cells in the Ethernet unit (about 5,900).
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
3. **The whole chain has not been simulated to a candidate at DM 1,000.** `make rates`
   runs the back end from the ring writer to the pins and the front end from the ADC pins to
   the normalizer (runs/rates-20261221-s6). The whole chain at full size runs at about
   0.15 ms per second, so a burst at DM 1,000 would take about 8 hours; a burst at DM 430
   left the pins 174.8 ms after its sweep reached the band bottom, on commit 30c8dad
   (runs/chain-fullsize-20261221), and DM 1,000 in the same block position is derived at
   about 214 ms. That run met its figures and equalled the model's datagrams but failed its
   own check, which expected one candidate where the burst and the model gave two; the
   corrected testbench has not been run to the end. The chain ran at 0 ppm with both ADCs in
   phase, and only clock A was stopped; a loss of both clocks was not run at full size. A
   cluster that ends more than about 1,400 samples after its burst would miss the 500 ms
   limit (derived, not simulated). The top-level testbench runs the reduced size only.
4. **Interface timing rests on assumed figures.** SRAM, ECP5 I/O register, PLL range, PLL
   lock (15 ms) and DELAYF tap (25 ps) figures could not be checked against the data
   sheets and are marked assumed in doc/interface.rst and doc/clocks_resets.rst. With those
   figures the SRAM read capture has 0.0 ns (top) and −0.3 ns (bottom) of hold margin; a
   fixed input delay on the DQ pins would be needed if confirmed. The pinout follows the
   plan's bank allocation and was not compared with the board schematic.
5. **Paths inside MULT18X18D are not timed.** The multipliers keep their operand and
   product registers inside the block, and nextpnr does not time the path between them;
   the bound rests on the 3.07 ns figure of the Trellis database against periods of 7.0
   and 6.0 ns. nextpnr also times every multiplier register from `CLK0`, also after it has
   moved a multiplier of a mixed DSP block to `CLK1`; the crossing check then reads the
   real clock from the routed netlist, but the reported frequency of the two clocks can
   hide a path of such a multiplier that is longer than its own period (finding L1).
6. **The full-size normalizer has one root unit, the top-level testbench six.** Both
   configurations build the same beat pipeline, so `top-smoke`, `top-modes` and
   `top-resets` run the datapath that ships, but the number of root units follows the
   record rate, and the single unit of the full configuration runs only in
   `norm-dev-full`. The beat pipeline takes 4,674 logic cells and 14 multipliers placed
   alone, 1,611 cells and 6 multipliers more than the serial datapath it replaced, and it
   still sums some rescale products straight from the multiplier outputs
   (runs/normalize-20261222).
7. **Replay limits.** Values that depend on where a reset lands (the first word after a
   chan reset, the samples either side of a sys reset) are taken from the device's own
   records and are not themselves checked against the model. The gate-level smoke test runs
   `top-smoke` only, so the reset and restore probes are compiled but not exercised there.
8. **Reduced-size trials take about 274 clocks instead of 99**, because the delay stepper
   visits 256 channels one per clock. The full size (483 clocks per trial) is not affected.
9. **Smaller gaps:** the DELAYF model passes its input through under Verilator, so the eye
   scan is exercised only by the Icarus unit testbench; timestamps wrap after 10.4 days,
   and the sifter's history of degraded runs aliases after 2^32 samples (the same 10.4
   days); S/N saturates at 128, so saturated members tie and the earliest wins, which put a
   bright burst one trial and one width step off; the sifter stalls the engine through
   back-pressure when a cluster has about a thousand members; a request frame held at a sys
   reset is lost (documented, not tested); MDIO is tested only at unit level; the SRAM
   ordering model covers neither the client ports and queues nor the read pacing.
10. **Not built:** the later release (DM 1,100).
