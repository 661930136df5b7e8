# Capture, join and time base placed alone with registered boundaries

`flow/io_pnr.sh` places the two captures, the clock and reset unit, the clock monitor, the
time base and now also `chan_join` behind the real pins, with every clock a third above its
target (`cap_a` and `cap_b` 208.03 MHz, `chan` 143.02 MHz, `sys` 166.86 MHz). On the tree
before this change the captures missed 208 MHz on seeds 1 and 3 and met it on seed 2. After
it every clock meets its raised target on seeds 1 to 3, each with at least 13 MHz to spare on
the captures, and no run has a hold violation.

## Run

`SEED=n flow/io_pnr.sh` with Yosys 0.69+post (`synth_ecp5 -nowidelut`) and nextpnr-ecp5
0.11.1 (`--placer static --router router2`, one thread), seeds 1 to 3 side by side on one
netlist. The stand-in `tb/unit/io/io_pnr_top.v` now reads the captures through `chan_join`
in place of its own reader, so the join and both ends of the capture boundary are placed.
The script wrote one raised LPF for all seeds, and two seeds started together could read it
half written: seed 2 stopped once with "the clock constraints of constraints/frb.lpf were not
all raised". Each seed now writes its own copy. The baseline seed 2 was run again alone.

## Cause

Baseline, seed 1:

```
ERROR: Max frequency for clock '$glbnet$adc_b_clk$TRELLIS_IO_IN': 165.67 MHz (FAIL at 208.03 MHz)
Info:   clk-to-q  0.40  0.40 Source capture_b.align_rst_TRELLIS_FF_Q.Q
Info:    routing  5.35  5.75 Net capture_b.align_rst (53,35) -> (82,29)
ERROR: Max frequency for clock '$glbnet$adc_a_clk$TRELLIS_IO_IN': 193.54 MHz (FAIL at 208.03 MHz)
Info: 1.29 ns logic, 3.87 ns routing   (all_placed and the run registers into longer)
```

The capture paths were short in logic and long in routing: one reset flip-flop for the
whole aligner, the aligner's state logic reading wide compares of its timer and run
registers, one `LOADN` register for nine pads, and on the full device the centre register
fanned out to nine lane counters through an adder and a clamp. Each fix below moved the
worst path to the next one of the same kind, so the runs in between are summarized here and
not kept.

| Run | Worst `cap` path after it | Fix that followed |
|---|---|---|
| aligner one-hot, per-lane targets, reset copies | shared load and step decode to every lane, wait compares into the state | registered wait flags, a `pipe_copy` of the strobes per lane |
| seeds 1 to 3, 214 to 236 MHz on 5 of 6 | one `LOADN` register to nine pads, 4.3 ns | a `LOADN` copy per lane |
| LOADN per lane | lane strobe logic merged by ABC with the state logic | strobes from single flip-flops, moves one cycle later |
| | frame pair from the pads straight into the state logic | one more frame register in the aligner |
| | FIFO full test (subtract and compare) into the RAM write enable | registered full test, set while blocked |
| 32-word FIFO | capture FIFO read loop (level, take, pointer, level), 7.4 ns in `chan` | level and non-empty formed for both outcomes of the read |
| | `mon_rst` to about 190 monitor flip-flops, 5.5 ns in `sys` | a reset copy per watched clock |

## Fix

The aligner's state is one-hot. Each wait has its own counter and a registered last-cycle
flag, the scan's run tests are prepared during the samples of a tap, the frame pair passes
one more register by the state logic, and each lane forms its own target from a copy of the
centre and takes `LOADN` and its load and step strobes from its own `pipe_copy`. The
capture reset ends in six `reset_copy` chains, one per part, and the status crossing is
split into two `cdc_bus` of 33 and 32 bits. The capture FIFO (`capture_fifo`, 32 words) has
a registered full test, registers the read enable and returns the level, the data, a taken
flag and `aligned` from registers. The cycle counts of the scan and placing are unchanged,
and the frame taps of `io-capture` are the same at all three clock phases (49, 67, 95).

## Results

| Seed | `cap_a` | `cap_b` | `chan` | `sys` | Hold |
|---|---|---|---|---|---|
| 1 before | 193.54 | 165.67 | 156.69 | 183.25 | 0 |
| 2 before | 220.80 | 214.00 | 159.49 | 206.40 | 0 |
| 3 before | 210.88 | 182.88 | 170.44 | 184.71 | 0 |
| 1 after | 244.44 | 221.83 | 180.21 | 184.20 | 0 |
| 2 after | 249.50 | 259.74 | 188.36 | 220.46 | 0 |
| 3 after | 258.60 | 230.79 | 187.30 | 206.53 | 0 |
| target | 208.03 | 208.03 | 143.02 | 166.86 | 0 |

Frequencies in MHz. The stand-in has 2,788 logic cells and 2,483 flip-flops before and
3,142 and 3,283 after, with the join included after only. The worst paths after the change:

```
cap_a  seed 1  capture_a.align.aligned ...          1.02 ns logic, 3.07 ns routing
cap_b  seed 1  capture_b.align.quad_last ...        1.12 ns logic, 3.39 ns routing
chan   seed 1  capture_a.fifo.rbin ... rlevel       2.14 ns logic, 3.41 ns routing
sys    seed 1  time_base.status_cross.req_sync ...  0.57 ns logic, 4.85 ns routing
```

## Rate runs of the front end

`make rates-capture-p100ppm rates-capture-m100ppm rates-resume` ran on the final source at
the `chan` clock of 107.142857 MHz, which stays (*Clocks and resets*, section "Channelizer
clock margin": no setting of the one PLL lies between the word rate and 107.14 MHz).

| Run | Samples per second, each | Strobe duty | FIFO level seen by the join | Writer's fill | Result |
|---|---|---|---|---|---|
| capture +100 ppm | 312,531,242 | 97.2319 % | 4 to 6 words | at most 11 of 32 | every target met |
| capture −100 ppm | 312,468,770 | 97.2125 % | 4 to 6 words | at most 11 of 32 | every target met |
| resume, 16 returns of clock A | | | | at most 14 (A) and 18 (B) of 32 | 4.026 ms to dual mode against 10, as before |

With the 16-word FIFO of the first version `top-modes` failed: polarization B lost two words
at a fill of 15 while the join waited for A, and the normalized samples differed from the
model from j = 95. The FIFO now holds 32 words, and the derivation is in *Clocks and resets*,
section "Capture FIFO depth".

## What failed or went unchecked

The whole device was not placed and routed. The crossings were not checked, for the reason
given in the earlier record (the raised constraints do not match the clock plan). Seeds 4
and up were not run. The `sys` clock of the stand-in is mostly the monitor and the status
crossings, not the units of that domain.

## Tests of the capture boundary

`io-capture` first failed its refused-read check with a reader that counted only the read
of the last cycle. `capture-cut`, run by hand on the capture of the design before this
change, failed on the level and on `aligned`, which came from logic.

In `io-capture-time` the PPS offsets stayed between −2 and 0 samples over six seconds, so
the level of the capture FIFOs leaves room in the ±6 window, and with the PPS period 9
samples off the testbench failed. The word check failed on a copy of `chan_join` that took
only two reads off the level and counted a word without its taken flag (a word of A
repeated twice as the FIFO ran dry). Polarization A led B by four samples in that run,
because each capture starts writing when its own alignment ends.
