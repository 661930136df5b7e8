# SRAM controller and ring writer: decisions from registers

The SRAM controller and the ring writer were each placed and routed alone with
`flow/ooc_sram.sh` (`TOPS="sram_ctrl ring_writer"`, seeds 1 to 3, static placer, 167 MHz,
one thread), once on the tree before this change and once after it. Both now meet 167 MHz
on all three seeds. Yosys 0.69+post and nextpnr-ecp5 0.11.1.

## Cause

In the routed whole design (runs/pnr-full-20261221-s6) the limiting `sys` paths of seeds 1
and 3 ran inside the controllers: from a queue's head flag to the pacer's read hold
(1.66 ns of logic, 10.18 ns of routing) and from a queue's read pointer to the pacer's level
(1.84 / 10.53). The issue decision was formed in the cycle of the issue from the queues'
LUT RAM heads, so the queues, the stall logic and the pacer had to sit together and every
placement that pulled them apart put a long net in a one-cycle path. Alone the old
controller reached 181.4 to 195.9 MHz with the same path in first place.

The ring writer had never been placed alone. It reached 142.3 to 152.8 MHz, below the
target on every seed, on a path from the written index through the 32-bit `+ 1` and the
compare with the closing index into the clock enable of valid-from.

## Fix

The controller now decides in each cycle which queue issues in the next one, and
registers the choice in five kept copies. Each queue offers a registered head (a copy of its
oldest LUT RAM entry) and a flag for its head of the next cycle, formed from its receive
register, its second-entry flag, its head flag and its own issue of the present cycle. The
decision therefore counts its own issue, which is the fault that the flow-control review
found in the plan (finding 3), and no decision starts at a LUT RAM read. Client 0 only
writes and clients 1 and 2 only read, so the decision needs no head type, and a read waits
two cycles after any write in place of the same-word compare. The pacer's allowance for the
next cycle is one LUT of two registers. The read return latency stays ten cycles.

The ring writer registers the two compares of the closing index. Channel 255 is taken at
least two cycles before its commit, and the indices move only at commits, so the values
are the same as before.

## Results

| Block | Before, seeds 1, 2, 3 (MHz) | After, seeds 1, 2, 3 (MHz) | Cells before / after | Registers before / after |
|---|---|---|---|---|
| `sram_ctrl` | 192.5, 195.9, 181.4 | 205.0, 208.9, 201.1 | 723 / 536 | 862 / 773 |
| `ring_writer` | 152.8, 142.3, 151.0 | 200.6, 199.7, 194.4 | 233 / 327 | 207 / 376 |

Cells are `TRELLIS_COMB` and registers `TRELLIS_FF` as nextpnr reports them. The controller
holds 24 LUT RAM cells after the change against 45 before, because only the writer's queue
keeps write data. The ring writer grew by its input queue of eight samples.

Worst paths after the change:

```
sram_ctrl   seed 2  r_perr[2] -> perr_count[6]               208.9 MHz
sram_ctrl   seed 3  perr_count[2] -> perr_count[11]          201.1 MHz
ring_writer seed 1  input_queue.head -> sample_j CE           200.6 MHz
ring_writer seed 3  input_queue.head -> close_j CE            194.4 MHz
```

No path of the issue decision or of the pacer is among them. A first version of the
decision kept the two read queues' issue bits apart in the decision's own copy, so the
allowance for reads passed two LUTs. It reached 218.7, 223.2 and 203.2 MHz, also with the
parity error count in first place. The version above keeps one read bit, so the allowance
is one LUT and the decision two, and its lower figures come from the placement of the parity
count, which is again the worst path on every seed.

The full-size rate testbenches (`make rates-back-block rates-back-cutout256
rates-latency-worst`) ran on the changed controllers and ring writer. The "before" column
is from runs/sram-pacing-20261221 and, for the latency, runs/rates-20261221-s6.

| Figure | Before | After | Target |
|---|---|---|---|
| engine clocks per block | 8,840,619 | 8,840,625 | at most 15,099,494 |
| device reads, busiest 10,000 clocks, block and L = 256 | 7,000 | 7,000 | at most 7,000 |
| one cutout, offer to last chunk sent, L = 256 | 1.614 ms | 1.614 ms | at most 2,825.4 ms |
| 16 cutouts, offer to last chunk sent, L = 256 | 22.97 ms | 22.97 ms | at most 2,825.4 ms |
| candidate latency at the worst point (`rates-latency-worst`) | 219.6 ms | 219.67 ms | at most 500 ms |

```
RATE engine clocks per block                               8840625 <= 15099494       clocks    met
RATE top device reads, busiest 10,000 clocks                  7000 <= 7000           reads     met
RATE ring writer commit latency                                262 <= 26214          clocks    met
RATE one cutout, offer to last chunk sent                 1.613952 <= 2825.4         ms        met
```

`make sram-pace-rates-bad` opened both pacers and let the controllers report without
stopping. Both window checks failed as they must:

```
back_rates.devices[0].controller 2692000: 8 reads issued in 10 cycles
RATE top device reads, busiest 10,000 clocks                  7715 <= 7000           reads  MISSED
```

`flow/pads_sram.sh` then synthesized both controllers with their I/O cells behind the
board's SRAM pins, with pseudo-random clients, and placed, routed and packed them:

```
Info: 	          TRELLIS_IO:     135/    365    36%
Info: 	             IOLOGIC:      39/    224    17%
Info: 	            SIOLOGIC:      87/    141    61%
pads_sram: 72 I/O cells with DEL_VALUE 34
pads_sram: $glbnet$osc_25m$TRELLIS_IO_IN achieved 186.1 MHz, constraint 167.0 MHz
```

Every `dq` input's `DELAYG` was packed with its input register into the I/O logic of its
pin, on the top side and on both sides of the bottom SRAM, and `ecppack` packed the
result. The first run of the script counted only `IOLOGICA` and `IOLOGICB` and reported 66,
because the right-side tiles of the bottom SRAM name their cells `IOLOGICC` and `IOLOGICD`.

## The whole design, seed 1

The whole design was synthesized with `flow/synth.sh` and placed and routed with
`flow/pnr.sh 1` on two threads. Apart from the new credit ends in `rtl/lib`, it differs from
dd8a41c only by this change, with a stand-in credit end for the normalizer in `frb_top`.
The synthesized netlist holds the 72 `DELAYG` cells.

| Clock | dd8a41c, seed 1 (MHz) | this change, seed 1 (MHz) | Target (MHz) |
|---|---|---|---|
| sys | 84.47 | 99.08 | 125.00 |
| chan | 80.55 | 67.19 | 107.14 |
| cap_a | 142.80 | 148.08 | 156.25 |
| cap_b | 146.07 | 156.49 | 156.25 |
| eth_rx | 155.38 | 178.38 | 125.00 |

```
TRELLIS_COMB        59544      83640   71.2%
TRELLIS_FF          49292      83640   58.9%
hold violations after routing: 0
sys   u_engine.g_valid -> u_engine.pending_any                    logic 1.58 ns, routing 8.13 ns
chan  u_chan_rst_fft_a.rst -> u_fft_a ... g_twiddle.w              logic 1.08 ns, routing 13.40 ns
```

The worst `sys` path is no longer in an SRAM controller but in the engine's hand-off to the
boxcar unit. The `chan` figure is lower on this placement, on the path from the FFT A reset
copy into a twiddle register. nextpnr reports only the worst path of each clock, so how far
the SRAM paths now lie below it is not known.

## The synthesized netlist

`make gate-smoke` ran on a `git archive` snapshot of commit 59645be (this change before the
merge of the search units' credit boundaries), from an empty build folder. The `top-smoke`
scenario passed all 30 checks on the synthesized netlist, and the planted wrong time event
failed as it must:

```
PASS ring contents: 118784 bytes, 0 wrong
PASS cutout datagrams: by epoch 48 (32 to 48)
30 checks passed, 0 failed
```

On the tree after that merge the gate testbench does not build, because `tb_top.sv` probes
`u_boxcar.result_valid` and `u_boxcar.raw_room`, which the synthesized netlist does not keep.

## What failed or went unchecked

Only seed 1 of the whole design was run, with the other units as they were, so no routed
figure of this record is one of the final design. The pad timing itself is not analysed by
nextpnr, and the 25 ps tap of the `DELAYG` is an assumed figure. The clock of the pad run
is the oscillator pin used directly, not the PLL.


## Checks, fault runs and figures of the units

On the present controller `sram-hops` finds 140 nets, 138 of them with no logic and two with
one LUT (the return strobe into `rvalid` and `rperr`).

With traffic seed 1 `sram-dev` checks 451,203 reads and 528 chunks in 51 s.

The testbench was run on faulty copies of the restructured controller, outside the
repository, and failed on each: a decision that does not count its own issue (queue
overflow, reported by the controller in the case of single writes) and a read held one cycle
after a write instead of two (a read issued two cycles after a write, and read data
differing from the issue order). Earlier versions of the controller were run on these faulty
copies, with the failures in parentheses: without the same-word hold (read data differs),
without the turnaround hold (bus contention in the SRAM model), with the lost check removed
(unmarked cutout bytes differ from the ring), clients 1 and 2 swapped in priority (a request
issued ahead of an older one of a higher client), `gnt` held high (more than eight requests
waiting), five credits per port (a client alone not accepted in every cycle), the queues'
tracking bits left out of the reset (read data with no read outstanding), and the grant
formed from the requests with one probe wire added (`gnt` changed between clock edges).
`make sram-gnt SRAM_GNT_SOURCE=...` fails on a copy whose `gnt` is its register ORed with
the credit refund and `req`, and lists `c0_req` to `c2_req`. `make sram-hops
SRAM_HOPS_SOURCE=...` fails on a copy whose credit count takes the queue's issue register
without the port's own register (three nets with three logic cells). Both were run again on
copies of the present controller.

Out-of-context timing, seeds 1 to 3, static placer, with the I/O cells as fabric registers
(`make ooc-sram`, or `TOPS=...` for some of the blocks):

| Block | Fmax, seeds 1, 2, 3 | Logic cells | Registers | RAM |
|---|---|---|---|---|
| `sram_ctrl` | 205.0, 208.9, 201.1 MHz | 536 | 773 | 24 LUT RAM |
| `ring_writer` | 200.6, 199.7, 194.4 MHz | 327 | 376 | 13 LUT RAM |
| `cutout_reader` | 186.7, 185.8, 181.5 MHz | 1,022 | 840 | 2 EBR, 13 LUT RAM |

The controller's counts include the pad registers, which are fabric registers in this build.
Its worst path is now the saturating parity error count, and the issue decision and the
pacer are not among its worst paths. Before the decision was registered, the controller
reached 192.5, 195.9 and 181.4 MHz with 723 logic cells, and its worst path ran on every
seed from a queue's read pointer through the LUT RAM and the head multiplexer into the read
hold. The ring writer reached 152.8, 142.3 and 151.0 MHz before its compares of the closing
index were registered. The cutout reader was not placed
again.

The first runs of the cutout reader reached 136, 148 and 165 MHz. The delay table output was
then registered before the multiplier, the fetch ends were kept in registers, the queue head
was registered before the window origin is formed, and the rounded delay was given its own
cycle. The run record is *SRAM controller: client ports and queues in place of the request
slots*. Run again on seeds 1 to 3 before the change below, the
reader reached 165.1, 179.2 and 161.7 MHz, below the target on two seeds. Its worst path was
its request, formed from a compare of the words issued with the word count of the cutout
length. The request is now a flag set when a channel's fetch starts and cleared with the
grant of its last word, which gives the same request in every cycle.

The pad run packed every pin register, the forwarded clock and every `DELAYG` into the I/O
logic of their pins (63 cells per SRAM), and the fabric logic reached 186.1 MHz against 167.
With the delay set to 0 taps the script fails.
