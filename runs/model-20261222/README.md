# Protocol models brought to the design as built

`make model` was run on two threads per model with Rumur v2025.02.02-1 and gcc 12.4.0
(`-O2 -mcx16`), on a machine shared with other jobs.

## Cause

The SRAM ordering model described the controller before its client ports, queues and
pacer existed. It granted and issued a request in the same cycle, held a read for one cycle
after a write, or two for the same word, and knew nothing of credits, of the decision made
a cycle ahead or of the flaw in that decision that the flow-control review found (finding
3, a queue chosen for the cycle in which its only entry leaves). The register protocol
model was last run before a request frame could be held behind an executing one, and a
held frame is lost with a self-reset.

## Fix

`formal/sram_order.m` now follows `sram_ctrl` register by register: each port's `gnt`,
credits, refund and request register, each queue's receive register, entries, count and
tracking bits, the decision from each queue's head flag of the next cycle, the two-cycle
hold after a write and the pacer's level. The ring writer has its holding register and
moves `ring_head` when it takes a sample, and a sample commits at the grant of its write or
at the grant of the next one. The cutout reader decides lost against `ring_head` when its
word returns. Five switches were added to the three of the earlier model: `CREDIT_GNT`,
`OWN_ISSUE`, `PACER`, `TRACK_IN_QUEUE` and `RING_HEAD`. `make model` now also checks that
each switch gives its own error message.

A first version with two credits per port and the ring of the earlier model (two words,
four samples) passed 13 million states without finishing in five minutes. The model was cut
to one word of two lanes and one credit per port with resets, plus a second run at two
credits per reader without resets, because the pacer can close only after four reads in
four cycles. The ghost check that a read is never issued ahead of a write accepted before
it was dropped for the same reason, as were per-client order tags, which the queues as
modelled cannot violate. With the ring cut to two samples, the sample index must still run
over eight values. At four, a fetch four samples behind the write pointer wrapped to
distance zero, and the model reported an unmarked cutout word of the wrong lap that the RTL
cannot produce.

In `formal/reg_protocol.m` the self-reset may now drop any open or request still on its way
to the device, apart from the network's single loss. The rest of the model was compared
with `reg_engine` and `eth_rx_frame` and still matches them: a repeated open is matched on its nonce
against the last open only, the last issued session executes a first request whatever its
sequence number and later ones in order, the last executed request of the current session
gets the stored reply even after a newer session was issued, and the stored reply that
`reg_engine` resends also pulses `reset_commit`, which is harmless because the reset bits
were cleared at the first commit. The retimed Ethernet units on other branches were not
compared.

## Results

| Model | Before | After |
|---|---|---|
| `sram_order` | 3,831,628 states, 120 to 140 s, controller without ports, queues or pacer | 686,044 states, 81 s, no error |
| `sram_order_wide` | none | 1,900,302 states, 203 s, no error |
| `reg_protocol` | 3,412,080 states, about 60 s | 3,576,089 states, 61 s, no error |

```
sram_order:
	No error found.
	686044 states, 12348792 rules fired in 81s.
sram_order_wide:
	No error found.
	1900302 states, 30404832 rules fired in 203s.
	Assertion failed: build/sram/model/without_TURNAROUND.m:255.3-256.33: bus contention, second half
	Assertion failed: build/sram/model/without_RAW_STALL.m:210.3-79: read sampled at the data edge of a write to the same word
	Assertion failed: build/sram/model/without_LOST_AT_RETURN.m:216.7-217.61: unmarked cutout sample from an earlier or later lap
	Assertion failed: build/sram/model/without_CREDIT_GNT.m:399.7-90: queue overflow
	Assertion failed: build/sram/model/without_OWN_ISSUE.m:330.5-61: issue from an empty queue
	Assertion failed: build/sram/model/without_PACER.m:360.5-67: read issued below the pacer's reserve
	Assertion failed: build/sram/model/without_TRACK_IN_QUEUE.m:209.3-47: read returned across a reset
	Assertion failed: build/sram/model/without_RING_HEAD.m:216.7-217.61: unmarked cutout sample from an earlier or later lap
```

| Switch off | Error reported | States to the error (trace cycles) | Testbench case |
|---|---|---|---|
| `TURNAROUND` | bus contention, second half | 20,790 (9) | write then read on the next cycle |
| `RAW_STALL` | read sampled at the data edge of a write to the same word | 18,038 (12) | write then read of the same word |
| `LOST_AT_RETURN` | unmarked cutout sample from an earlier or later lap | 677,169 (25) | the loader keeps the reader off the bus while the writer laps its window |
| `CREDIT_GNT` | queue overflow | 6,020 (6) | first directed cases (a copy with `gnt` held high stops there) |
| `OWN_ISSUE` | issue from an empty queue | 187 (6) | single writes every 2 to 5 cycles while client 1 reads at the pacer's limit |
| `PACER` (wide run) | read issued below the pacer's reserve | 2,566 (11) | `+no_pace` in `make sram-dev-run` |
| `TRACK_IN_QUEUE` | read returned across a reset | 44,136 (10) | a sys reset with reads accepted and not yet issued |
| `RING_HEAD` | unmarked cutout sample from an earlier or later lap | 625,272 (25) | the writer held in mid-sample (new) |

The register model's three switches still give their errors ("request of an old session
executed", "request executed twice" and "self-reset executed twice").

The `RING_HEAD` counterexample had no testbench case. `tb/sram_dev` now holds the sample
stream in mid-sample after the first 100 channels of a sample whose first word starts at
the oldest sample of the ring, and asks for a cutout of that oldest sample. The testbench
passed with the reader as built (the cutout flagged lost). A copy of the cutout reader that
compares `ring_written` with the fetch, built outside the repository, failed:

```
  cutout 10 channel 100 sample 5108 read 116 expected 52 flags 00000000
ERROR 8745704000: unmarked cutout byte differs from the ring
```

The first try of that case let the held sample start anywhere in its word. The faulty copy
then passed, because the first word of the window already held samples overwritten before
the held one, so the written index flagged it as well.

`tb/eth_dev` gained a case for the held frame: a self-reset request and a write of
`TRIAL_GAP` sent back to back must give one reply, one bus write, and `TRIAL_GAP` at its
reset value in a new session. `make eth-dev-run` passed at +100, -100 and -300 ppm. A copy
of `eth_rx_frame` whose frame slots are left out of the reset, built outside the repository,
failed it:

```
ERROR line 956: 2 replies to a self-reset and a held request, one expected
FAIL eth_dev: 1 errors
```

A copy of the controller with `gnt` held high failed in the first directed cases:

```
ERROR 540000: more than eight requests accepted and waiting
%Error: sram_ctrl.v:365: Assertion failed in sram_dev_tb.g_dev[0].controller.port1: ... more credits than queue entries
```

The copies for `OWN_ISSUE`, `TRACK_IN_QUEUE`, `TURNAROUND`, `RAW_STALL` and
`LOST_AT_RETURN` were not run again, and which case each failed first is known only for
`OWN_ISSUE` (single writes) and the two holds.

`make sram-dev-run` passed with the new case (458,543 reads and 544 chunks checked, 44 s)
and the run with the pacers opened failed as it must. `make sram-dev-ivl` (Icarus, without
the ring part) also passed. `make model` ran both models and all
eleven switch runs in 11 min 41 s and returned 0.

## What failed or went unchecked

Neither SRAM run has the design's eight credits, and the pacer is checked only without
resets. The 7-in-10 window is not checked by the model, only the pacer's level at each read.
The order between a read and an earlier write is left to the testbench. The model of the
register protocol still has one network loss and one duplicate.
The wide run took 203 s on a loaded machine, so its margin to the five-minute limit is
small. The eth testbench case for the held frame was not run under Icarus.
