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
| `doc/flow.rst` | build flow, reports and their checks |
| `doc/design_review.rst` | review findings and the tests that cover them |
| `doc/spec/` | implementation notes per unit, the model, the testbenches |
| `runs/` | records of the runs that decided something |

## Use

| Command | What it does |
| --- | --- |
| `make test` | the CI suite (below); prints `N passed, N failed` |
| `make model` | Murphi models of the register protocol and the SRAM ordering (Debian package rumur) |
| `make full` | full-size synthesis, place and route on seeds 1 to 4, reports, crossing check, bitstream |
| `make rates` | full-length Verilator runs of the stated rates; `make rates-bad` shows their checks failing |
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
(`top-xcheck`), the pin and flow-setting checks, the planted faults of `tests/mutants.tsv`,
and synthesizes the whole design and packs it for the device (`synth-check`). The reduced
configuration (4 frames per integration, 40 trials, blocks of 64, a ring of 1,024) is used
for the top-level testbench; every width, table and structure is that of the full one.

## Status

Figures are from the runs named, at the commit given in each record. This section describes
the tree at the commit that contains it.

Every unit of the plan is built in RTL at full size and runs under the self-checking
top-level testbench against the bit-exact model, which now also replays chan resets, sys
resets and count restores. The whole design places and routes with no overused wire and no
hold violation on three of four seeds, and its bitstream packs, but only the Ethernet
receive clock meets its target on every routed seed (below).

| Requirement | Target | Result | Source |
| --- | --- | --- | --- |
| Whole chain, RTL against the model | bit for bit | top-smoke, top-modes and top-resets: normalized samples, trial sums, raw and released candidates, candidate and cutout datagrams all equal, across resets and count restores | CI, reduced size |
| Input rate | 5 Gb/s | 312.5 MS/s per polarization, 5.0000001 Gb/s, no FIFO fault in 100 ms at 0 and ±100 ppm | runs/rates-20261221 |
| Samples into SRAM | 1.22 M/s | 1,220,722 byte writes/s, 0.49 % of each device | runs/rates-sram-slots-20261221 |
| Trial sums | about 87 M/s | 148.5 M/s capacity, a full block of 18,234 trials in 8,840,614 clocks (duty 58.55 %) | runs/rates-sram-slots-20261221 |
| SRAM reads | within 70 % of 8 Gb/s | loader 3.9 % over a block; 70.00 % of a device in the busiest 10,000 clocks at its port, 70.01 % at the device | runs/rates-sram-slots-20261221 |
| Output | within 40 % of the link | 40.000 %, no cutout ahead of its candidate | runs/rates-sram-slots-20261221 |
| Cutout readout at DM 1,000 | within 3 s | 16 queued cutouts in 23.0 ms (L = 256), 45.9 ms (L = 512); deadline 3.03 s | runs/rates-sram-slots-20261221 |
| Candidate latency | 500 ms | 219.6 ms at the worst point of the block schedule, 242.7 ms for a pulse at the clipping level, full size, back end from the ring writer to the pins | runs/fullsize-20261221 |
| Resume after a clock returns | 10 ms | 3.70 to 3.90 ms over 16 return points, full-size front end from the ADC pins to the normalizer | runs/fullsize-20261221 |
| Timestamps from PPS | ±6 samples | PPS offsets −5 to +1 over 16 periods with drifting clocks, early PPS flagged | top-smoke, io-capture-time |
| Bursts at ideal S/N 12 | ≥ 95 % within one trial and one width step | best member 12.1 % (dual, all 1,024 bursts), 12.5 % (single, 256); best estimator 19.1 %; bound 27.7 % | runs/bursts-20261221, runs/detect-2026-12-21 |
| False candidates at S/N 8 | ≤ 1 per minute | 0 in 10.00 min of dual and 10.00 min of single mode | runs/noise-20261221 |
| Line coverage of the top-level testbench | 90 % | 97.09 % (3,673 of 3,783 lines) | runs/coverage-20261221, commit 5c531fc |
| Smoke test on the synthesized netlist | passes | passes, 30 checks, every record equal to the RTL run | runs/gate-smoke-20261221-probes, commit 83e8030 |
| Four-state run after reset | no unknown control output | passes | top-xcheck |
| Clocks on the device | sys 125, chan 107.14, cap 156.25, eth_rx 125 MHz | not met: seeds 2 to 4 routed, sys 79.5 to 93.2, chan 72.9 to 75.6, cap_a 123.9 to 133.6, cap_b 150.5 to 170.5, eth_rx 141.5 to 198.9 MHz; seed 1 did not route | runs/pnr-full-20261221-seeds, commit 912edda |
| Four seeds, hold, crossings, bitstream | all | seeds 2 to 4: no hold violation, bitstream packs; the sys and chan crossings exceed their bound; seed 1 not routed | runs/pnr-full-20261221-seeds |

Resources of the full design (synth_ecp5 -nowidelut and nextpnr, commit 912edda): 65,333
logic cells of 83,640 (78.1 %, including distributed RAMs and carry cells), 49,724
flip-flops (59.5 %), 145 of 208 EBRs, 144 of 156 multipliers, one PLL, 171 I/O. The
customer's row estimates (about 45,000 LUTs) are exceeded, mainly by the de-dispersion
engine (about 22,000 logic cells and 709 distributed RAMs against 12,000 LUTs), the two FFTs
(about 6,400 cells each against 5,500) and the normalization (about 5,000 cells, and 1,700
for power and integration, against 2,500 for the three).

Every unit met a third above its clock when placed alone in the runs named
(runs/ooc-dedisp-2026-12-21, runs/ffdiet-*, runs/eth_ooc.rst, runs/sram_ooc.rst,
runs/io_pnr.rst, doc/spec/*). After this session's changes the Ethernet unit reaches
166.2 MHz on seed 1 against its 167 MHz margin (169.1 and 177.4 MHz on seeds 2 and 3), the
SRAM controller 184.3 and 199.6 MHz, and the boxcar unit and the join were not placed alone
again. The protocol models passed `make model` at the commit of their record: the register
protocol in 3,412,080 states and the SRAM ordering in 3,831,628 states, each failing as
expected when one of its rules is turned off. Neither was rerun after the held request
frame and the SRAM request slots, which they do not model.

The CI suite (`make test`, 48 tests) passed in 7.5 minutes through `.ci/run` from a clean
clone with an empty HOME on 15 cores, at commit cbff6ad.

## Known issues

1. **Timing closure of the whole device is not met.** The design routes with the hard-block
   floorplan of `flow/floorplan.py` (runs/pnr-full-20261221-floorplan), and on commit
   912edda seeds 2 to 4 routed with no hold violation: sys 79.5 to 93.2 MHz against 125,
   chan 72.9 to 75.6 against 107.14, cap_a 123.9 to 133.6 and cap_b 150.5 to 170.5 against
   156.25, eth_rx met (runs/pnr-full-20261221-seeds). Seed 1, the committed seed, did not
   route: router2's overuse fell to 278 wires and then rose to 12,651 before it was stopped.
   On c556870, which registers the join's read loop, seeds 2 and 4 turned the same way and
   were stopped unrouted, so routing converges on some seeds only. The worst sys paths are single
   nets routed far around short distances in the engine's area and next to the multiplier
   rows, where the wiring is most used (78 % of the logic cells are in use); the chan paths
   ran through the join's read loop, which commit c556870 registered after that run, and
   through the timebase; cap_a is limited by the aligner's compare. nextpnr also reports
   sys and chan crossings of 8.0 to 11.1 ns against the 8 ns bound, on paths that start and
   end in one domain's units (norm and FFT B) and end at a multiplier input; why it assigns
   them to the other clock was not found. Each unit met a third above its clock when last
   placed alone, except the Ethernet unit on seed 1 (166.2 MHz against 167).
   The next steps are fewer logic cells in the engine and the normalization, a pipeline
   stage in the aligner's compare, the capture reset synchronizers next to the captures,
   and the SRAM controllers' slots placed next to their clients.
2. **Burst recovery within one trial is far below 95 %.** Every injected burst is found
   inside a released cluster, but the S/N of the population (median ideal boxcar of 38
   samples) is flat over several trials (finding R11). Three estimators of the trial were
   tried in the model besides the best member (10.9 % of 256 bursts): the S/N-weighted
   centroid (18.0 %), the midpoint of the trials within 10 % of the peak (19.1 %, the best
   figure chosen before the run) and a fit of the S/N curve (16.0 %). The Cramér-Rao bound
   of this population (median 3.37 trials) allows at most 27.7 % within one trial, so the
   target cannot be met with one-sample trial spacing on it. The target stays; the
   arithmetic is in runs/detect-2026-12-21. The datagram still carries the best member.
3. **Burst runs are shorter than required in single mode.** Every burst of the population
   of 1,024 has been run in dual mode (bursts 256 to 463 only at an earlier K_w), but single
   mode covers 256 bursts against 1,000.
4. **Latency and resume are simulated at full size in two slices, not the whole chain.**
   `make rates` runs the back end from the ring writer to the pins and the front end from
   the ADC pins to the normalizer. The whole chain at full size would take about 2.5 hours
   in Verilator and was not run. Only clock A was stopped, at 0 ppm; a loss of both clocks
   was not run at full size. A cluster that ends more than about 1,400 samples after its
   burst would miss the 500 ms limit (derived, not simulated). The top-level testbench runs
   the reduced size only.
5. **Interface timing rests on assumed figures.** SRAM, ECP5 I/O register, PLL range, PLL
   lock (15 ms) and DELAYF tap (25 ps) figures could not be checked against the data
   sheets and are marked assumed in doc/interface.rst and doc/clocks_resets.rst. With those
   figures the SRAM read capture has 0.0 ns (top) and −0.3 ns (bottom) of hold margin; a
   fixed input delay on the DQ pins would be needed if confirmed. The pinout follows the
   plan's bank allocation and was not compared with the board schematic.
6. **Paths inside MULT18X18D are not timed.** The multipliers keep their operand and
   product registers inside the block, and nextpnr does not time the path between them;
   the bound rests on the 3.07 ns figure of the Trellis database against periods of 7.0
   and 6.0 ns.
7. **SRAM reads reach 70 % by one command in short windows.** The loader is paced to 70 % of
   the cycles of a device at its port, but its request slot can release two requests
   accepted earlier, so the device sees 70.01 % in the busiest 10,000 clocks; loader and
   cutout reader together reach 70.1 % (77.7 % before the slots).
8. **Replay limits.** Values that depend on where a reset lands (the first word after a
   chan reset, the samples either side of a sys reset) are taken from the device's own
   records and are not themselves checked against the model. The gate-level smoke test runs
   `top-smoke` only, so the reset and restore probes are compiled but not exercised there.
9. **Reduced-size trials take about 274 clocks instead of 99**, because the delay stepper
   visits 256 channels one per clock. The full size (483 clocks per trial) is not affected.
10. **Smaller gaps:** the DELAYF model passes its input through under Verilator, so the eye
   scan is exercised only by the Icarus unit testbench; timestamps wrap after 10.4 days,
   and the sifter's history of degraded runs aliases after 2^32 samples (the same 10.4
   days); S/N saturates at 128, so saturated members tie and the earliest wins, which put a
   bright burst one trial and one width step off; the sifter stalls the engine through
   back-pressure when a cluster has about a thousand members; a request frame held at a sys
   reset is lost (documented, not tested); the MDIO pull-up was seen in the netlist but not
   in the bitstream, and MDIO is tested only at unit level; the SRAM ordering model still
   grants a request in the cycle it is raised.
11. **Not built:** the later release (DM 1,100).
