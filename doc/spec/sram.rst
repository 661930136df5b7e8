SRAM controllers, ring writer and cutout reader
===============================================

Each of the two SRAMs has its own ``sram_ctrl`` in the sys domain. The ring writer stores
normalized samples through client 0 of both controllers, the staging loader reads through
client 1 and the cutout reader reads through client 2. Client 0 only writes and clients 1
and 2 only read, so each port carries one kind of access. Client ports are those of the unit
interface document. Every figure below is for the full configuration unless it says
otherwise.

Controller pipeline
-------------------

Every client has a port (``sram_port``, and ``sram_return`` for a reader) next to it and a
queue (``sram_queue``) next to the controller's pads. They are joined by registers alone:
the port's request register feeds the queue's receive register, the queue's issue pulse
goes back through one register in the queue and one in the port, and the read return is
registered once more in ``sram_return``. Every path between the client side and the rest of
the controller passes at most one LUT, so the way from a client in the centre of the die to
the SRAM's edge is a register-to-register hop in each direction. The queues, the issue
decision, the read pacer and the command, data and return stages all sit by the pads.

The port's ``gnt`` is a register and is high whenever the port holds a credit, whether the
client requests or not. A request is accepted in a cycle in which ``req`` and ``gnt`` are
both high (cycle n), and one request is accepted in every such cycle. ``gnt`` depends on no
input of the same cycle. The port starts with eight credits, one per queue entry. An accepted
request takes one, and the queue returns it when the request is issued. A credit spent in
cycle n can be spent again in cycle n + 6 at the earliest, so eight credits let a client
alone be accepted in every cycle.

Each queue keeps eight entries in LUT RAM and a register copy of its oldest entry (the
head), with registered flags for a valid head and a valid second entry. A request that
arrives at an empty queue, or behind a head that is issued in the same cycle, goes into the
head register straight from the receive register. Only the writer's queue stores write data
and byte enables. The issue decision for each cycle is made in the cycle before, and one
command at most is issued per cycle. A command issued in cycle m (m ≥ n + 3) moves through
fixed stages. Nothing after the issue stalls, so read data returns in request order for
every client.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Content
   * - n
     - port
     - request accepted, one credit taken
   * - n+1
     - port request register
     - command and write data
   * - n+2
     - queue receive register
     - the same, next to the pads, and seen by the decision for cycle n+3
   * - m
     - issue
     - the head of the queue chosen in cycle m−1
   * - m+1
     - ``p1``
     - command, write data, client number, and the issue pulse in the queue
   * - m+2
     - pad registers
     - address, ``ce_n``, ``we_n``, ``bw_n`` on the pins, sampled by the device in mid-cycle,
       and the credit back in the port
   * - m+3
     - ``d1``
     - write data with parity, ``gnt`` high again if the client had no other credit
   * - m+4
     - pad registers
     - write data and output enable on ``dq``, sampled by the device in mid-cycle
   * - m+5
     - input pad registers
     - read word captured after the input delay
   * - m+6
     - return
     - parity checked, client decoded
   * - m+7
     - ``sram_return``
     - ``rvalid``, ``rdata`` and ``rperr`` of the read issued in cycle m

A request that finds its queue empty and no higher queue occupied is issued in cycle n + 3,
and its read data returns in cycle n + 10. ``rdata`` holds the last word returned to its
client, and ``rperr`` is zero in a cycle without ``rvalid``.

Issue decision
--------------

Client 0 has the highest priority and client 2 the lowest. In each cycle the controller
chooses the queue that issues in the next cycle, and registers that choice. A queue is
chosen when its head of the next cycle will be valid and no higher queue's will be. Each
queue forms that flag from its own registers and the choice of the present cycle:
its receive register holds a request, or its second entry is valid, or its head is valid
and not issued now. A queue is therefore never chosen for a cycle in which it is empty,
although the choice is made before the present issue has left it. A read is not chosen in
two cases:

* A write is issued in the present cycle or was issued in the cycle before. The device
  drives read data half a cycle before a write's data is released, and a read of the word
  just written must be sampled after that write's data edge. Two idle cycles after every
  write cover both, and no address compare is needed.
* The read pacer is closed for the next cycle (see "Read pacing").

A lower queue is never chosen in place of a held higher one, so the ring writer cannot be
starved, and writes are never held. The pacer closes only for the cycle after a read, and
the turnaround follows a write, so a head with no higher queue occupied waits at most two
cycles. The choice leaves five kept registers (``pipe_copy``): one for each queue, one for
the decision itself and one for the command stage. Each input of the decision is a register
and passes at most two LUTs.

Every request reaches its queue three cycles after it was accepted, and a queue is chosen
only when every higher queue will be empty. This gives the order between clients that
*Interface*, section "Requests that meet", states. A read accepted in the same cycle as a
write to the same word is issued at least three cycles after the write.

A request presented while ``gnt`` is low is not taken, and the client may keep it or
withdraw it.

Read pacing
-----------

The specification's limit on SRAM reads, 70 % of the 8 Gb/s of both devices, is applied to
each device at the point where its reads are issued: at most 7,000 read commands in every
window of 10,000 cycles, whichever clients make them. Writes are not paced.

The pacer holds a level that gains 7 in every cycle and is capped at 16. A read is issued
only in a cycle in which the level is at least 10, and it spends 10. The level therefore
stays between 7 and 16 and is below 10 only in the cycle after a read, so any n
consecutive cycles hold at most (7n + 9)/10 reads, rounded down. This gives 7 in any 10
cycles and 7,000 in any 10,000, with bursts of up to three reads in a row. When reads wait
in every cycle, seven of every ten cycles issue one. A lower cap would lose credit in that
pattern and pass fewer than 70 %. The pacer has no reset, because the queues also issue
under reset, and the bound holds across a reset.

The next cycle is open unless the present cycle issues a read with the level below 13. The
level, the flag for a level of at least 13 and the issue of the present cycle are all
registers, so the pacer's allowance for the next cycle is one LUT. In simulation the
controller counts the reads it issues in every window of 10 cycles and stops on the eighth,
so the bound is checked in every testbench that contains a controller.

A closed pacer holds the read at the head of the highest occupied queue, and a lower queue
is never issued in its place. While the staging loader refills at its own cap of 7,000
accepted requests in 10,000 cycles, it therefore takes nearly every read the pacer allows,
and the cutout reader waits until the refill ends (about 29,000 cycles, once per block).

I/O registers and bus turnaround
--------------------------------

Every output pin with a changing level (``a``, ``ce_n``, ``we_n``, ``bw_n``, ``dq`` and the
output enable of each ``dq`` bit) is driven from a register in its I/O cell, and ``dq`` is
captured by an input register in its I/O cell. The cells are instantiated as ``OFS1P3DX``,
``OFS1P3BX``, ``IFS1P3DX`` and ``BB``, so nextpnr places them in the I/O logic. Outside
synthesis they are plain registers with a modelled output delay of 4.5 ns. The pins
``cen_n``, ``oe_n``, ``adv_ld_n`` and ``zz`` are tied low, so bursts and sleep are not used.

The SRAM clock is forwarded through an ``ODDRX1F`` with D0 = 0 and D1 = 1, so it is the
inverted sys clock. The device therefore samples address, control and write data half a
cycle after they leave the pads, with about 4 ns of setup and hold. The read word of a
command sampled at device edge k is driven after edge k+1 and held until after edge k+2. It
is captured on the third sys edge after the command left its pads. Each ``dq`` input passes
a ``DELAYG`` with ``DEL_VALUE`` 34 (0.85 ns at the assumed 25 ps per tap) ahead of its input
register, which puts the capturing edge in the middle of the word's window. Without it the
hold margin would be 0.0 ns (top) and −0.3 ns (bottom). The ``DELAYG`` is placed in the
I/O logic of its pin together with the input register. Simulation delays the captured bus
by the same 0.85 ns. The budget is in the interface document, section "SRAM timing budget".

The device drives ``dq`` from edge k+1 to edge k+2 plus its turn-off time, while the FPGA
drives write data for half a cycle on each side of the write's data edge. A read sampled
one edge after a write would therefore meet the write data on the bus, and the two idle
cycles prevent it. A write after a read is not held, because the device turns off before
the FPGA starts to drive (0.5 ns of margin with the assumed figures). If the confirmed
figures remove that margin, the same hold must be applied in both directions.

Parity
------

Each byte lane i carries even parity on ``dq[9i+8]``. The controller computes it for every
written lane. On a read, a lane whose nine bits have odd weight is reported in ``rperr``,
its byte is replaced by 64 in ``rdata``, and ``perr_count`` (32 bits, saturating, cleared by
the sys reset) counts it. Lanes that are not written keep their stored parity.

Reset
-----

The controller's reset input drives five local copies (``sram_reset_copy``, one flip-flop
each, set with the input and cleared on the next edge): one next to each client port and
two by the pads, for the queues and for the return path. The units' resets of ``frb_top``
are copies already, so every part of the controller leaves reset one cycle after its input.

The reset clears every ``gnt`` at once, so no request is accepted in reset. Requests
already accepted still reach the device, because the queues keep issuing in reset, and the
request and receive registers, the queue entries, pointers and head registers, the credit
counts and the command and data stages have no reset. This also keeps the device from
taking a write from an undriven bus, and every credit comes back to its port. Read returns
are tracked by registers that the reset clears, from each queue's receive register to the
return registers. No request is accepted in reset, so a read accepted before a reset is
in its port's request register or later when the reset comes, and no word read before the
reset is delivered after it. ``gnt`` is set at the second clock edge after the reset input
falls when the port has a credit, so the first request after the reset is accepted in the
third cycle in which ``rst`` is low. A port whose eight credits were all spent before the
reset gets its grant back three cycles after the queue issues the first of those requests.
The reset is expected from a reset synchronizer, so that it is asserted for at least one
clock edge.

Boundaries
----------

Every signal between a controller and its clients leaves a register and enters one, except
that a request enters the port's request register through the AND of ``req`` and ``gnt``.
The port sits next to its client, so that gate lies on a short path. The slack of each
boundary:

.. list-table::
   :header-rows: 1

   * - Boundary
     - Flow control
     - Slack
   * - client request into its port
     - 8 credits in the port
     - a credit returns 6 cycles after it was spent, so 8 credits keep one request per
       cycle, and the 2 spare cover a head held for the turnaround or the pacer
   * - port to queue, queue to port
     - the queue holds as many entries as the port has credits
     - none needed, because the port sends only against a credit
   * - read return
     - none: a fixed 10 cycles from acceptance
     - the client issues a read only when it has room for the word (the loader counts 16
       reads in flight, the cutout reader writes into its chunk buffer)
   * - normalizer to ring writer
     - ``credit_rx`` of depth 8, 8 credits in the normalizer's ``credit_tx``
     - 2 entries more than one sample per cycle needs, which cover a port's ``gnt`` low
   * - ring status and reports out of the ring writer
     - registers
     - each sink registers them on arrival

Ring writer
-----------

The ring writer takes the normalized samples through a ``credit_rx`` of depth 8 and returns
one credit (``norm_credit``) for every sample it takes out. It takes a sample when the
holding register of the sample's device is free or is granted in the same cycle. Each
channel becomes one byte write to the device of its channel (even channels top, odd
channels bottom), to lane ``j & 3`` of word ``{k >> 1, j[RING_LOG2-1:2]}``. Channels
alternate between the devices, so the writer keeps up with one channel per cycle unless a
controller withholds its grant. A sample needs 128 writes on each device out of the 26,214
cycles of an integrated sample (0.5 %).

When the writer takes channel 0 of a sample it reports the sample's mode to the sifter
(``sample_valid``, ``sample_j``, ``sample_degraded``, the last being ``norm_degraded`` of
that channel), from a register in the next cycle. A sample is committed when the writes of
channel 254 (top) and channel 255 (bottom) have both been granted, at least 256 cycles
after its mode was reported, so the sifter sees a sample's mode before the ring reports it
written. The commit updates ``ring_written`` and ``ring_any`` and issues one degraded-sample
report (``deg_valid``, ``deg_j``, ``deg_degraded``, the last being the OR of
``norm_degraded`` over the sample). ``ring_head`` is the index of the newest sample whose
first channel has been taken, and is the write pointer used for overwrite checks.

The valid-from index follows these rules at each commit, in this order:

#. A sample with ``norm_warm`` low on any channel moves valid-from to the next sample.
#. The first warm sample after a reset, the first after a ``jump`` pulse and the first whose
   index is not ``ring_written + 1`` become valid-from.

Rule 1 goes beyond the specification, which sets valid-from only at power-up, reset and
jumps. A sample normalized while a polarization in use is not warm is not trusted, even
after an earlier warm sample. The ``jump`` pulse is registered on arrival. The compares of
the closing index with ``ring_written + 1`` and with valid-from are registered as well,
because channel 255 is taken at least two cycles before its commit and both indices change
only at commits.

The input queue takes the unit's reset directly, so that it leaves reset on the same edge
as the normalizer's end. The rest of the writer is reset through three local copies, for
its control state, for ``ring_written`` and ``ring_head``, and for valid-from, and leaves
reset one cycle later. The sample data, the write holding registers and the report indices
have no reset.

Cutout reader
-------------

Released candidates arrive in a ``credit_rx`` queue of 16 entries, one for each credit
of the sifter. The reader takes a candidate from it whenever the packetizer can take its
record (two credits) and passes it on at once (``cp_*``, the candidate fields with a 32-bit
candidate number counted from 0 after reset). The candidate and its number also go into
the cutout queue of 16 entries. When the cutout queue is full, the record leaves with flag
bit 2 (``cutout_lost``) set, the candidate number still counts it, and nothing is queued,
so its cutout is never read. A full cutout queue therefore never holds back a candidate
datagram, and the candidate datagram always goes ahead of its cutout. Each chunk carries
the number of the candidate that it was queued with (``co_cand``).

The sifter never waits for the reader. A release that finds all 16 credits taken is dropped
in the sifter and counted in ``DROPPED_CLUSTERS``, and gets no candidate number. This
happens only while the packetizer holds three records (its queue of two and its holding
register) and 16 more wait in the reader, that is while candidates are released faster than
their datagrams leave.

For each queued candidate (d, t, w) and the cutout length L in force when it leaves the
queue (64, 128, 256 or 512, a register value below 128 giving 64), the reader:

#. waits until ``ring_written`` has reached the end of channel 0's window,
   ``((t − w + 1 − L/4) & ~3) + L − 1``.
#. for k = 255 down to 0, computes δ_k(d) with a 15-step shift-and-add from the delay
   table, places the window at ``s_k``, and reads its L/4 words from the device of k.
#. writes each returned word into one half of a 2,048-byte chunk buffer, and offers the
   half on ``co_*`` when it holds 1,024/L channels. The other half is filled meanwhile.

Each returned word (samples a to a+3) is checked against the ring status at the moment it
returns. The chunk is flagged:

.. list-table::
   :header-rows: 1

   * - Flag
     - Condition on one word
   * - ``cutout_lost``
     - ``ring_head − a ≥ 2^RING_LOG2``
   * - ``cutout_invalid``
     - ``a < valid_from``, or ``a + 3 > ring_written``, or ``ring_any`` low
   * - ``parity``
     - any lane returned with bad parity

Differences are taken modulo 2^32 as signed numbers. The check is made at the return and
not at the request, because a request can wait behind the higher clients while the writer
overwrites its word.

Readout time
------------

The reader spends 19 cycles per channel on the delay and one cycle per word, and the reads
return ten cycles after they are accepted. While the staging loader refills at its 70 % cap
the reader gets almost no reads (see "Read pacing"). Outside the refill a channel of
L = 256 takes about 93 cycles, so the SRAM alone could deliver a whole cutout in 0.2 ms.
The packetizer is slower, because the cutout leaves at 40 % of the link.

The oldest sample of a cutout is the start of channel 255's window, and it is read in the
first chunk. Its read starts once the candidate has been released and channel 0's window
has been written (at most 383 samples, 80 ms, after t), and the later channels have later
windows. The deadline that this gives is derived in *Search backend specification*,
section "Cutout deadline".

Protocol model
--------------

``formal/sram_order.m`` is a Murphi model of one controller, its three client ports and
queues, and its device, one rule per cycle. It follows the registers of ``sram_ctrl`` as
built: the port's ``gnt``, credit count, refund and request register, the queue's receive
register, entries, count and tracking bits, the issue decision made a cycle ahead from
each queue's head flag of the next cycle, the pacer's level, the command, pad, data and
return stages, the device's own command and read stages, and the bus in half cycles. The
clients are the ring writer with its holding register and write pointer (``ring_head``),
the loader, and the cutout reader, which fetches the newest written word and decides lost
when the word returns. Its invalid flag is decided at the request, which gives the same
result in the model, because valid-from and the written index move together while a fetch
is in flight. The ring is one channel of two samples in one word of two byte lanes, the
smallest size at which every access collides. A reset is a cycle with
every local reset copy asserted and may come in any cycle.

It checks:

* ownership: the FPGA and the device never drive ``dq`` in the same half cycle, and every
  write data edge finds the bus driven.
* data: every loader read returns the contents in issue order, no read is sampled on the
  data edge of a write to its word, and the device holds the issued contents whenever no
  write is in flight.
* order and flow control: no queue issues while empty or takes more entries than it has, no
  port holds more credits than its queue has entries or accepts without one, and no read is
  returned across a reset.
* the pacer: every read is issued with a level of at least 10.
* the cutout: a word not flagged lost or invalid holds the lap it was asked for.
* deadlock: no more than two cycles in a row issue nothing while a queue holds a request,
  and no state is stuck (Rumur's stuttering check).

``make model`` runs it twice, because one run with every feature would not finish in five
minutes:

.. list-table::
   :header-rows: 1

   * - Run
     - Credits (writer, loader, cutout reader)
     - Resets
     - States
     - Time, two threads
   * - ``sram_order``
     - 1, 1, 1
     - any cycle
     - 686,044
     - 81 s
   * - ``sram_order_wide``
     - 1, 2, 2
     - none
     - 1,900,302
     - 203 s

Both find no error. The pacer can close only when four reads are issued within four cycles,
which needs four read credits, so it is exercised by the second run alone. The 7-in-10
bound itself follows from the level, as derived under "Read pacing", and the controller's
own window check covers it in simulation. Each run leaves out: the eight credits of the
design (one or two per port), a second word and the other byte lanes, cutout fetches of
older words, the jump input, the channels on the other device (a sample commits either at
the grant of its write, one cycle earlier than in the RTL, or at the grant of the next
sample's write), random power-up contents, and the order of a read after a write accepted
before it, which the testbench checks. A first version with two credits for every port, two
words and resets passed 13 million states without finishing in five minutes.

Each design choice below can be turned off by a constant, and ``make model`` checks that
each gives its own counterexample:

.. list-table::
   :header-rows: 1

   * - Switch off
     - Counterexample
     - Testbench case
   * - ``TURNAROUND``
     - a read issued in the cycle after a write meets the write data on the bus
     - write then read on the next cycle, the read issued three cycles after the write
   * - ``RAW_STALL``
     - a read issued two cycles after a write to its word is sampled on the write's data edge
     - write then read of the same word, the read issued three cycles after the write
   * - ``LOST_AT_RETURN``
     - a cutout word requested before the writer lapped it, issued after, is not flagged
     - the loader keeps the reader off the bus while the writer overwrites its window
   * - ``CREDIT_GNT``
     - a port that grants without a credit overflows its queue
     - the first directed cases, in which a copy with ``gnt`` held high stops on more than
       eight requests waiting and on a ninth credit
   * - ``OWN_ISSUE``
     - a decision that does not count its own issue names a queue whose only entry is
       leaving, and the queue issues while empty
     - single writes every 2 to 5 cycles while client 1 reads at the pacer's limit
   * - ``PACER``
     - a fourth read in four cycles is issued with the level below 10
     - ``make sram-dev-run`` with ``+no_pace``, which must report 8 reads in 10 cycles
   * - ``TRACK_IN_QUEUE``
     - a read that waits in its queue across a reset, tracked only from its issue, is
       returned to the client after the reset
     - a sys reset with reads accepted and not yet issued, and an access in the first cycle
       after it
   * - ``RING_HEAD``
     - with the lost check made against ``ring_written``, a word overwritten by a sample
       whose other channels are not yet granted returns unflagged
     - the writer held in mid-sample after it has overwritten the oldest sample of the first
       channels, and a cutout of that sample

The ``RING_HEAD`` case was added for this model. A copy of the cutout reader that compares
``ring_written`` in place of ``ring_head`` fails it with "unmarked cutout byte differs from
the ring" (channel 100 and those below it read samples of the newer lap), and the reader
as built flags the cutout lost. The copy with ``gnt`` held high was run again for this model.
The other cases were in the testbench before, and faulty copies with the same faults failed
the testbench as described under "Verification".

The model found no fault in the controller as built. It takes the decision as built, in
which each queue's head flag of the next cycle clears on the queue's own issue, and the
tracking bits as built, which start at the queue's receive register, so that a read accepted
before a reset and issued after it is never returned. An earlier version of the model,
before the ports and queues, found that a read in the pad registers at a reset was returned
to the new client, which the present tracking also covers.

Verification
------------

.. list-table::
   :header-rows: 1

   * - Test
     - Command
     - What it shows
   * - ``lint-sram``
     - ``make lint-sram``
     - Verilator lint of the RTL in both configurations, the SRAM model under Icarus, and
       the synthesis branch of the I/O cells under Yosys
   * - ``sram-gnt``
     - ``make sram-gnt``
     - a Yosys check of the controller that every ``gnt`` is driven by a flip-flop, with no
       combinational cell and no client input in its input cone
   * - ``sram-hops``
     - ``make sram-hops``
     - a check of the controller's netlist (``synth_ecp5`` with the hierarchy kept) that every
       path between a port and the rest of the controller passes at most one logic cell
   * - ``sram-dev``
     - ``make sram-dev-run``
     - both controllers with the SRAM models in the reduced configuration, see below
   * - ``sram-dev-ivl``
     - ``make sram-dev-ivl``
     - the same testbench under Icarus in four states, without the ring part
   * - model
     - ``make model``
     - the protocol model in two runs and its eight counterexamples
   * - timing
     - ``make ooc-sram``
     - out-of-context place and route at 167 MHz
   * - pads
     - ``make sram-pads``
     - both controllers placed, routed and packed behind the board's pins, with every
       ``dq`` input delayed

``sram-hops`` reads the netlist into one graph of LUTs, carry cells, LUT RAM and
flip-flops, takes every net between a cell of the client side (``port0`` to ``port2``,
``return1``, ``return2`` and their reset copies) and a cell outside it, and counts the logic
cells on the longest path through that net from the register or input before it to the
register or output after it. LUT RAM counts as logic on its read side and as a register on
its write side. The check fails if any count is above one, if no port cell is found, or if
a cell type is not known to it. The clock and the reset are left out, because the reset is
a plain input that reaches both sides.

The ``sram-dev`` testbench follows the commands that leave the queues inside each
controller. It checks every read of the two readers against the writes issued before it,
every issued command against the oldest request accepted from its client, that no request
is issued ahead of an older one of a higher client, that no client has more than eight
requests accepted and not yet issued, that a read alone returns exactly ten cycles after it
was accepted, that the writer alone is accepted in 64 cycles in a row, that no window of
100 cycles issues more than 70 reads to a device, and that no ``gnt`` changes between clock
edges while the clients change their requests at the falling edge. The controller itself
stops the simulation when 10 cycles issue more than 7 reads, when a queue issues while
empty or overflows, and when a port holds more than eight credits. Before each directed
case the testbench waits until every accepted request has been issued and every read
returned, and fails if that takes more than 120 cycles. It runs: the model's
counterexamples as directed cases (a read three cycles after a write, to another word and
to the same word), byte writes merged in one word, single writes every 2 to 5 cycles while
client 1 reads at the pacer's limit (the device must see each write exactly once), stored
bits flipped to give parity errors and their count, both readers reading in every cycle for
1,000 cycles (the busiest 100 cycles must hold exactly 70 reads), random traffic from all
clients on eight words and on the whole array, sys resets in mid-traffic with an access
presented in the first cycle after them and accepted in the third, and the ring writer and
cutout reader on a sample stream sent through a ``credit_tx``. The ring part also checks
that every sample's mode is reported before the sample is reported written, with the right
flag.
``+traffic_seed=N`` changes the random traffic. The cutouts are checked against windows
computed from the specification's formula: widths 1 and 64, L = 64, 256 and 512, a low-DM
candidate at the newest data, an overwritten window, windows before valid-from after
power-up, after a reset and after a jump, and a bad parity byte. Every chunk without lost or
invalid is compared byte by byte. The writer is also held in mid-sample with the first
channels of a sample written over the oldest one, whose first word starts at that sample,
and a cutout of the oldest sample must come back flagged lost. With the writer still held,
one cutout waits for its data and 16 more fill the cutout queue. The two candidates that
follow must reach the packetizer's side within 200 cycles with flag bit 2 set, every other
record must carry only the flags given by the sifter, and no chunk may name either of the
two.
The SRAM models stop the simulation on any protocol violation, including bus contention.
``make sram-dev-run`` then runs the testbench again with ``+no_pace``, which forces both
pacers open, and fails unless the controller reports more than 7 reads in 10 cycles.
``make sram-pace-rates-bad`` does the same in the full-size rate testbench with
``+read_window_warn``, which lets the controller report a full window without stopping, so
that the rate testbench's own window of 10,000 cycles must fail as well.

The faults that ``sram-dev``, ``sram-gnt`` and ``sram-hops`` were seen to catch, and the
out-of-context figures of ``make ooc-sram``, are in the run record *SRAM controller and ring
writer: decisions from registers*.

``flow/pads_sram.sh`` synthesizes both controllers with their I/O cells behind the board's
SRAM pins, with pseudo-random clients in place of the units (``tb/sram_dev/sram_pads_top.v``),
places, routes and packs them, and fails unless all 72 ``dq`` inputs carry ``DEL_VALUE`` 34
in their I/O logic.

Not done: routed timing of the pads, confirmation of the SRAM timing figures (see the
interface document), and place and route of the whole design with the controllers as they
are now. The ring part of the testbench runs only under Verilator, because it takes Icarus
more than five minutes.
