# Front-end units placed alone

The channelizer units and the normalizer were synthesized alone with Yosys 0.69
(`synth_ecp5 -nowidelut`) and placed and routed with nextpnr-ecp5 0.11.1 out of context
(`--85k --package CABGA756 --speed 8 --placer static`) by `flow/ooc_chan.sh`, against 143 MHz
for chan and 167 MHz for sys. Every unit meets its target. This record gathers the figures
of each unit and the faults that its tests were seen to catch. The run records
*Channelizer multipliers, power pairing and resets* and *One beat pipeline for both
configurations of normalize* give the causes and fixes of the last rounds.

## Results

Seed 1 unless named. Logic cells count LUT4, carry halves and distributed RAM LUTs
(`TRELLIS_COMB`).

Out-of-context results, Yosys 0.69, nextpnr-ecp5 0.11.1, seed 1 unless named:

| Unit | Clock, target | Achieved | Logic cells | Flip-flops | Block RAMs | Multipliers |
|---|---|---|---|---|---|---|
| `chan_join` | chan, 143 MHz | 207.3 MHz | 338 | 384 | 0 | 0 |
| `pfb_coeffs` (one for both) | chan, 143 MHz | 181.1 MHz (181.5, 180.0 on seeds 2, 3) | 459 | 822 | 16 | 0 |
| `pfb_fir` (each of two) | chan, 143 MHz | 160.7 MHz (171.5, 166.5 on seeds 2, 3) | 993 | 2,664 | 5 | 24 |
| `power_integrate` | chan, 143 MHz / sys, 167 MHz | 170.0 / 180.6 MHz (170.4 / 178.0, 170.9 / 180.0 on seeds 2, 3) | 1,709 | 1,867 | 8 | 8 |
| `normalize` (full configuration) | sys, 167 MHz | 177.5 MHz | 4,674 | 5,609 | 3 | 14 |

The reduced build of `normalize` has six root units and synthesizes to the same cells as
the full build with six root units in the last table, so it was not placed itself. nextpnr
applies the highest target of a unit to all its clocks and reports a failure for
`power_integrate` chan at 167 MHz, so the script checks every clock against its own
target. The join was last placed behind both captures and their pins by `make io-pnr`,
where `chan` reached 180 to 188 MHz on seeds 1 to 3 against its raised 143 MHz, limited by
the capture FIFO's read loop and the time base, not by the join (run record *Capture, join
and time base placed alone with registered boundaries*).

## First closure

The first complete run left `normalize` at 78.4 MHz and `power_integrate` at 118.1 MHz
(chan). The causes were products with logic behind them in the same cycle, the slow output
of an unregistered EBR (4.3 ns) feeding logic, 32-bit index compares in the integration
bookkeeping, a saturation test done as a second carry chain and the fanout of the root's
accept bit and of its load decision. Every multiplier is now registered inside, every RAM
output has a register behind it, indices are compared on four bits with the decisions taken
one stage early, saturation is tested on the top bits of a difference formed a stage ahead,
the root and the divider take two cycles per bit, and the load decision of a root unit is
registered.

Timing closure:

| Unit | First run | After the timing fixes |
|---|---|---|
| `power_integrate` chan / sys | 118.1 / 154.4 MHz | 157.2 / 176.1 MHz |
| `normalize` | 78.4 MHz, 6,749 cells, 5,504 flip-flops | 175.2 MHz, 7,421 cells, 9,628 flip-flops |

Placed alone with the first complete run's fixes, `normalize` had six root units in both
configurations and reached 174.8 MHz with 7,411 logic cells and 9,628 flip-flops. The full
configuration then had one root unit, with the pass-through delays of the beat pipeline in
distributed RAM, and later a serial datapath. It now builds the beat pipeline again, with
one root unit, credit ends on both streams and the control registered as described in the
specification.

Size of `normalize`, full configuration, `synth_ecp5 -nowidelut`:

| Step | Flip-flops | LUT4 | CCU2C | DPR16X4 | Placed logic cells | Achieved |
|---|---|---|---|---|---|---|
| six root units | 9,628 | 4,451 | 1,258 | 26 | 7,411 | 174.8 MHz |
| one root unit | 5,706 | 2,342 | 846 | 26 | 4,402 | 175.7 MHz |
| and delay lines | 4,750 | 2,339 | 843 | 88 | 4,761 | 173.9 MHz |
| serial datapath | 2,569 | 1,551 | 638 | 13 | 3,063 | 185.6 MHz |
| beat pipeline again, credit ends | 5,370 | 2,278 | 807 | 102 | 4,704 | 157.0 MHz |
| and registered queue head and pass flags | 5,479 | 2,316 | 809 | 102 | 4,750 | 170.1 MHz |
| and replicated enables, saturation of e on one difference | 5,599 | 2,324 | 775 | 102 | 4,678 | 185.4 MHz |
| and the exact room bound | 5,599 | 2,339 | 771 | 102 | 4,679 | 178.8 MHz |
| and registered clears and adds of the sums, variance split | 5,609 | 2,333 | 771 | 102 | 4,674 | 177.5 MHz |
| the same with six root units | 9,566 | 4,510 | 1,196 | 115 | 7,870 | 178.0 MHz |

The beat pipeline was placed on seeds 1 to 3 at 177.5, 178.5 and 179.2 MHz. Seeds 2 and 3
are limited by the block RAM output of the statistics RAM into its register (4.44 ns of
logic), seed 1 by the subtraction of a root unit into its registered sign (2.50 ns of logic,
3.14 ns of routing). Before the control was registered the pass control limited the unit
(157.0 MHz on seed 1), and after it the saturation test of e (162.3 MHz on seed 3).
`normalize` remains above the estimate for its row.

The back-to-back pass measured by `norm-dev` and `norm-dev-full` over twenty samples, one
of them ending a measurement:

| Configuration | Sample period, sys cycles | Back-to-back pass, measured |
|---|---|---|
| reduced | 819.2 | 794.4 |
| full | 26,214.4 | 4,619.4 |

## Planted faults

Each test was seen to fail on a planted fault, run by hand on copies of the RTL: `fir-dev`
with the lane rotation of the delay line changed, `power-dev` with the forwarding of the
newest write removed and with the crossing claim kept across a sys reset (a spectrum was
then published with data of the wrong bank), `norm-dev` with the bit-17 test of the root
changed from ≤ to < (caught only by the directed variances), with the warm test changed from
≥ to > and with the lower clamp of c removed. `fir-dev` also failed with the gap word
removed (frame ok differed from the model after the jump, and the gap words were missing),
`norm-dev` with the M delay line read one entry late, and `norm-dev-full` with a record
every 9 cycles to the single root unit of an earlier full-size design. On the serial
datapath `norm-dev-full` failed with the sign fill of the M update inverted, with the
write-back of A one step early and with the first V rescale product passed on one bit off.
`norm-dev` failed with the V rescale of the beat pipeline selected one stage early and with
abs(e) formed as the complement of a negative e. After the pairing was registered and the
credit boundary added, `power-dev` failed with the crossing write enabled without a claim (a
spectrum differed from the model) and with 9 credits against the sink's 8 entries (an entry
sent without a credit). With the pairing's test of the claim index forced true it passed at
first, because the polarizations never ran an integration apart. The skew of frames 150 to
170 was added for this, and the same fault then failed with seven spectra that differed from
the model. The model test `test_front_stream` failed on a bare count jump with the history
presence left in place. `fir-dev` failed on three copies of `chan_join`: with the reads in
flight not subtracted from the level (a read from an empty FIFO), with a word kept without
the `aligned` test (a present word that was never read) and with only the `aligned` of the
read cycle tested (caught only by the one-cycle reset).

`join-cut` also failed on the `chan_join` of the previous design, which compared the levels
on entry. The Icarus step of `lint-chan` failed on the first versions of
`power_integrate` and `normalize`.

## Rejoin margin

Over the 16 rejoins of the resume rate run the rejoined polarization held 1 to 4 words
more than the other, which leaves at least 4 words to the 8-word loss test. That figure
came from a monitor of the words held that is not part of the committed testbench. The
capture rate runs at ±100 ppm showed levels of 4 to 6 words with both polarizations
present.

## What failed or went unchecked

The timing figures are out of context, on seeds 1 to 3 for `normalize`, `pfb_coeffs`,
`pfb_fir` and `power_integrate` and on one seed for `chan_join`. The earlier placement by
hand of the join, with each capture FIFO confined near one edge, was not repeated. The
reduced build of `normalize` was not placed. No planted fault of these units is kept in
CI.
