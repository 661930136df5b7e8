Ethernet, registers and packetizer
==================================

The Ethernet unit connects the device to one gigabit PHY over RGMII. Frames are received in
the ``eth_rx`` domain on the PHY's clock and cross to ``sys`` in an asynchronous FIFO. All
protocol work (ARP, IPv4, UDP, the register protocol and the datagrams) is done in ``sys``,
which also drives the transmit pins, so the link runs one byte per ``sys`` cycle. The
formats seen on the wire and the register map are in *Interface*. This section covers the
implementation in ``rtl/eth`` and the decisions behind it.

.. list-table:: Modules
   :header-rows: 1

   * - Module
     - Domain
     - Role
   * - ``eth_top``
     - both
     - the unit, as instantiated by ``frb_top``
   * - ``eth_rx_mac``
     - eth_rx
     - RGMII capture, preamble, CRC check, FIFO write
   * - ``eth_rx_fifo``
     - both
     - crossing of received bytes to ``sys``
   * - ``eth_rx_frame``
     - sys
     - FIFO read, header and checksum checks, two frame slots, payload buffer
   * - ``reg_engine``
     - sys
     - register protocol, session state, stored reply
   * - ``reg_file``
     - sys
     - register map, counters, resets, search settings
   * - ``packetizer``
     - sys
     - datagram sources, priority, token bucket
   * - ``eth_tx``
     - sys
     - frame builder, IPv4 checksum, FCS, RGMII transmit
   * - ``mdio_master``
     - sys
     - PHY management (clause 22), ``phy_mdc`` and the ``phy_mdio`` bit stream
   * - ``eth_iddr``, ``eth_oddr``, ``eth_crc32``, ``eth_mdio_pad``
     - 
     - DDR cells, the byte-wide CRC step and the ``phy_mdio`` pin (``BBPU``)

Receive path
------------

Each RGMII input passes an ``IDDRX1F`` clocked by ``rgmii_rxc``. The rising-edge bit gives
the low nibble and ``RX_DV``, the falling-edge bit the high nibble and ``RX_DV`` xor
``RX_ER``. The simulation model of ``IDDRX1F`` is the one in ``rtl/io``, and the nibble order
rests on that model (``Q0`` is the earlier bit). After a reset the MAC waits for an idle
cycle before it looks for a preamble, so it never starts inside a frame.

The MAC writes every byte after the SFD to the FIFO one byte late, so that the last byte can
carry the frame's status. A frame is bad when its CRC residue is wrong, ``RX_ER`` was seen,
or it is shorter than 64 bytes. When the FIFO is full the MAC stops writing the frame and
never writes its last byte.

.. list-table:: FIFO word (11 bits, 16 deep)
   :header-rows: 1

   * - Bits
     - Meaning
   * - 7:0
     - byte
   * - 8
     - first byte of a frame
   * - 9
     - frame is bad (valid with bit 10)
   * - 10
     - last byte of a frame

``eth_rx_frame`` reads the FIFO in every cycle it is not empty, so the FIFO never fills while
``sys`` runs, whatever the offset between the two clocks. ``eth_rx_fifo`` behaves like the
shared ``async_fifo`` but registers its empty and full flags from a compare of Gray
pointers. The shared FIFO forms ``empty`` through a Gray decode and a subtraction, and that
path alone missed 167 MHz in this unit. A frame is accepted only when its
first and last words arrive in order. A first word in the middle of a frame, or an
``eth_rx`` reset seen through a synchronizer, abandons the frame in progress. The byte
position is decoded a cycle ahead of the checks. Checks that need a whole field (IPv4 header
checksum, IP and UDP lengths, the frame length) are formed a few bytes after the field, and
the verdict at the last byte is registered before the frame's fields are handed to the
engine.

The UDP checksum of a request is summed byte by byte over the pseudo-header and the
datagram as the frame streams in, with the UDP length added twice because it appears in both.
The sum is folded in two steps while the FCS bytes still stream in, so it is ready at the
last byte. A checksum field of zero passes. A request that
passes every other check but fails the checksum is dropped and pulses ``bad_checksum``.

``eth_rx_frame`` holds up to two frames for the engine in two slots, one being executed and
one waiting. Each slot keeps the fields of its frame and owns one half of a 2,048-byte
payload buffer, so a UDP payload can take 1,024 bytes. A frame is stored when the slot that
the next frame goes to is free at its first byte. The payload is written as it arrives, and
the buffer is read with two registers after the EBR. A frame for the device (a request or an
ARP request) that finds both slots taken is dropped at its last byte and pulses
``dropped_frame``. Frames that are not for the device are never counted.

Register engine
---------------

``reg_engine`` owns the frame of the read slot from its last byte until the reply has left
the transmitter, and then frees the slot with ``frame_done``, so a waiting frame is taken
next. The engine reads the 16-byte request header from the payload buffer, registers its
comparisons against the session state in one cycle and decides in the next. An executed
request writes its reply into a 1,024-byte reply buffer. The buffer is kept as the stored
reply and is sent again for a repeat.

Each operation takes 10 cycles to fetch, 10 on the register bus and 8 to store its reply
entry, so 64 operations take about 1,800 cycles (14 µs). On the bus every operation is a
first access (the write, or the read) followed by a read of the same address, so that the
reply shows the value after the operation.

.. list-table:: Register bus timing, cycles after ``bus_en``
   :header-rows: 1

   * - Cycle
     - Event
   * - 1
     - bus signals registered on entry to ``reg_file``
   * - 2
     - request registered with its address class and value classes
   * - 3
     - write accepted or refused, the group of eight registers holding the address is read
   * - 4
     - ``bus_flags`` valid, the write has taken effect, the register copy is read
   * - 5
     - the groups are merged and the copy's output is registered
   * - 6
     - ``bus_rdata`` valid, showing the value before this access's own write

``reg_engine`` registers ``bus_flags`` and ``bus_rdata`` again on entry and takes the flags of
the first access in cycle 6 and the data of the second in cycle 9.

Register file
-------------

The search settings are held twice. The written copy is the one that reads see, and the copy
on the outputs follows it at ``block_start``. ``NORM_SHIFT`` is held twice as well, but its
output copy follows the written one in every cycle. Every other register drives its output
directly.

Reads of the writable registers from 0x20 to 0x3F are answered from a 32-word copy in block
RAM, so that their 26 words need no read multiplexer. Every accepted write is stored in the
copy as written. The write checks admit only values that read back unchanged (a sign-extended
threshold or ``K_w``, zero upper bits, or trim bytes whose upper bits repeat the sign of the
6-bit tap), so the copy always equals the register. After every reset the copy is refilled
with the reset values over 32 cycles, while no request can have arrived yet, because a frame
takes more than 72 cycles to reach the engine after the receive FIFO leaves reset. The other
registers are read through eight-register groups as before.

The health datagram reads 0x40 to 0x4F through groups 8 and 9 of the same read path. In
every cycle in which the bus has no access in the group stage, those two groups are
addressed by the health index instead, and the word leaves on ``health_data`` with the
parity of its index. A bus operation holds the group stage for two consecutive cycles at
most. The packetizer asks for each word six bytes ahead of its first byte, so of the four
cycles in which it asks at least two reach the groups and the word is in place in time, and
keeps even and odd words in two registers so that the next word can arrive while the
current one is sent.
``reset_request`` bits are collected from writes to ``CONTROL`` and leave as a request of
one cycle at ``reset_commit``, which the engine raises after the reply of the request has
been sent. ``clock_reset`` holds the request for 16 ``sys`` cycles, because the register
file is itself cleared by a ``sys`` reset (*Clocks and resets*, section
"Register-requested resets").

A write to ``MDIO_COMMAND`` that is accepted starts ``mdio_master`` with a pulse of
``mdio_start``. While the master is busy, the write check refuses the register with flag 1.
``mdio_master`` divides ``sys`` by 64 for ``phy_mdc`` and shifts the 63 frame bits after the
first preamble bit out of one register, changing ``phy_mdio`` at the falling edge. On a read
it releases the line from the first turnaround bit and samples ``phy_mdio`` through a
``sync_bit`` at phase 31 of the 64, the cycle of the rising edge, so a bit that the PHY drives
up to 480 ns after the previous rising edge is taken. The line level in the second
turnaround bit is kept as the no-answer bit of ``MDIO_STATUS``.

The reset epoch is a 16-bit counter with no reset. It relies on the configuration value of
its flip-flops (0) and counts every falling edge of the ``sys`` reset. Session numbers are
``{epoch, count}``, so a delayed request of a session issued before a reset can never match
a session issued after it. The count restarts at 1 after each reset and would repeat
numbers after 65,535 opens within one epoch, which is accepted.

Transmit path
-------------

``packetizer`` chooses the next frame when the transmitter is idle, in this order:

#. an ARP or register reply from ``reg_engine``,
#. a held candidate,
#. a pending health datagram,
#. a cutout chunk, only when no candidate is held or queued.

Candidate records arrive from the cutout reader as a credit stream with the candidate number
(``cand_num``) that the reader counts from 0 after each ``sys`` reset. The holding register
takes the head of the record queue when it is empty, and the timestamp is formed over the
next two cycles, so a candidate is sent at the earliest five cycles after it was taken. The
register stays full until the candidate datagram has left, because its fields are read as
the frame goes out, and the next record is taken in the cycle after. A chunk is looked at
only a cycle after its ``co_valid`` has been registered, so that a record sent in the same
cycle as the chunk reaches the queue first. After a cutout datagram ``co_done`` is raised and
no cutout is started for five cycles (see "Unit boundaries").

``eth_tx`` asks for body bytes by address and takes each byte nine cycles later. The first
16 to 48 bytes of each body (the datagram header and the fixed fields of candidates,
cutouts, status replies and ARP replies) are selected in three registered steps (the byte
of each source by address, the source, the group of eight) from the registers of their
source, which hold still until the frame has left: the frame's header fields, the
holding register, the registered chunk fields and the job fields of the engine. No copy of
them is made at the start of the frame. The rest of the body comes from the cutout chunk
buffer, the reply buffer or the health registers, each read through registers on both
sides of the unit boundary. The IPv4 header checksum is formed during the preamble. The
FCS follows the last byte, and frames shorter than 60 bytes are padded with zeros.

.. list-table:: Body byte timing, cycles after ``body_addr``
   :header-rows: 1

   * - Cycle
     - Chunk buffer
     - Reply buffer
     - Health registers
     - First bytes
   * - 1
     - address registered in ``packetizer``
     - same
     - same
     - same
   * - 2
     - ``co_raddr``
     - ``reply_raddr``
     - word in buffer (asked for six bytes earlier)
     - byte of each source
   * - 3
     - address registered in ``cutout_reader``
     - EBR output
     - delayed
     - source selected
   * - 4
     - EBR output
     - registered in ``packetizer``
     - delayed
     - group selected
   * - 5
     - EBR word registered in ``cutout_reader``
     - delayed
     - delayed
     - delayed
   * - 6
     - ``co_rdata`` (lane selected)
     - delayed
     - lane selected
     - delayed
   * - 7
     - registered in ``packetizer``
     - delayed
     - delayed
     - delayed
   * - 8
     - ``body_data``
     - ``body_data``
     - ``body_data``
     - ``body_data``
   * - 9
     - registered in ``eth_tx``
     - same
     - same
     - same

The token bucket is updated from registered terms only. The cost of a frame is charged two
cycles after its start and the upper and lower limits act a cycle late, so the count can
overshoot either limit by one frame's cost. Both effects are far below the size of the
bucket.

Transmit output and resets
~~~~~~~~~~~~~~~~~~~~~~~~~~

The two register stages in front of the ``ODDRX1F`` cells are not reset by ``sys``. When the
byte stream of a frame stops without its last FCS byte, which only a ``sys`` reset in
mid-frame causes, the output stage sends one cycle with ``TX_EN`` and ``TX_ER`` both high and
then goes idle. The PHY turns this into an error symbol, so the link partner drops the
frame.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Reset
     - Effect
   * - ``sys``
     - Registers, counters, session state, stored reply and every queue return to reset.
       A frame being sent ends with an error symbol. A frame being received is lost, because
       the FIFO refuses writes until both sides have left reset and the MAC then drops the
       rest of the frame. A frame waiting in its slot is lost as well, and a running PHY
       management command is abandoned with ``phy_mdc`` low and the line released. The
       epoch advances when the reset ends.
   * - ``eth_rx``
     - The MAC and the FIFO are cleared and ``eth_rx_frame`` abandons the frame in progress.
       The MAC waits for the end of the frame on the wire. Registers and session state are
       kept.

Clock crossings
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signal
     - Crossing
   * - eth_rx
     - sys
     - received bytes
     - ``eth_rx_fifo``, 16 words, Gray pointers through two flip-flops
   * - eth_rx
     - sys
     - ``eth_rx_rst``
     - ``sync_bit``, two flip-flops
   * - sys, eth_rx
     - each other
     - FIFO resets
     - inside ``eth_rx_fifo``, two flip-flops each way
   * - pin
     - sys
     - ``phy_mdio``
     - ``sync_bit``, two flip-flops, sampled at least 196 ns after a PHY within the 300 ns
       of clause 22 has changed it

The routed delay of each crossing is bounded only at the top level, which this unit does not
check.

Unit boundaries
---------------

The Ethernet unit is placed as five parts: the receive path (``eth_rx_mac``,
``eth_rx_fifo`` and ``eth_rx_frame``), ``reg_engine``, ``reg_file`` with ``mdio_master``,
``packetizer`` and ``eth_tx``. Every signal between two of them, and every signal to or from
another unit of the device, leaves a register and enters a register with no logic between.
A handshake that crosses such a boundary is either a credit stream (``credit_tx`` and
``credit_rx``) or a registered pulse each way, and the side that waits counts the cycles of
the registered round trip. In the table, x is the cycle in which the pulse is raised.

.. list-table::
   :header-rows: 1

   * - Boundary
     - Signals
     - Flow control and its slack
   * - sifter to ``cutout_reader``
     - released candidates, ``cand_credit``
     - credit stream, four credits and a queue of four in the reader. A credit is usable
       again six cycles after its entry was sent. Candidates are released a few per block,
       so four credits never limit the rate. Until the sifter has a ``credit_tx`` of its own,
       ``frb_top`` places one behind its ready handshake.
   * - ``cutout_reader`` to ``packetizer``
     - ``cand_valid``, ``cand_num`` and the candidate fields, ``cand_credit``
     - credit stream, two credits and a queue of two. The reader takes a candidate only when
       a credit is free, so the record goes out in the cycle after. One record is used per
       candidate datagram of at least 114 byte times, far longer than the round trip of six
       cycles. When the queue is full the reader stops taking candidates, its own queue stops
       returning credits and the sifter holds.
   * - chunk buffer
     - ``co_raddr``, ``co_rdata``
     - fixed latency of four cycles, no flow control (body byte timing above). The EBR output
       is registered in the reader before the lane is selected, because the EBR read and the
       lane multiplexer together missed 167 MHz.
   * - chunk hand-off
     - ``co_valid`` and the chunk fields, ``co_done``
     - registered pulse each way. The reader registers ``co_done`` in x+1 and changes
       ``co_valid`` and the fields in x+2, the packetizer registers them in x+3 and x+4.
       ``co_settle`` keeps cutouts from being chosen up to x+5, one cycle more than needed.
   * - ``reg_engine`` to ``packetizer``
     - ``job_valid`` and the job fields, ``job_done``
     - registered pulse each way. The engine registers ``job_done`` in x+1 and drops
       ``job_valid`` in x+2, which the packetizer sees in x+3. ``job_settle`` keeps the old
       job from being taken again up to x+4, one cycle more than needed.
   * - receive path to ``reg_engine``
     - ``frame_valid`` and the frame fields, ``frame_done``
     - registered pulse each way. The slot is freed in x+2, ``frame_valid`` and the fields
       of the next slot leave their registers in x+3 and enter the engine in x+4. The engine
       looks at them again from x+6, one cycle more than needed.
   * - payload buffer
     - ``payload_raddr``, ``payload_rdata``
     - the address enters the EBR's own register, the data passes two registers, and the
       engine takes each byte two cycles after its address
   * - ``reg_engine`` to ``reg_file``
     - ``bus_*``, ``bus_rdata``, ``bus_flags``, ``reset_commit``
     - fixed latency (register bus timing above). A requested reset leaves ``reg_file`` two
       cycles after ``reset_commit``.
   * - ``packetizer`` to ``eth_tx``
     - ``tx_start`` and the frame fields, ``tx_busy``, ``tx_done``, ``body_addr``,
       ``body_data``
     - ``eth_tx`` registers ``tx_start`` and loads the fields, which hold until the next
       start, a cycle later. The packetizer stays in ``sending`` from its launch until its
       registered copy of ``tx_done``, so the registered ``tx_busy`` is never needed to
       cover the start. Body bytes as above.
   * - ``reg_file`` to the other parts
     - device and host addresses, port, rate limit, epoch, ``health_data``, count pulses,
       ``datagrams``
     - two registers, no function change. A written address takes effect a cycle later.
   * - other units to the Ethernet unit
     - ``status``, ``spec_dropped``, parity counts of both SRAMs, dropped clusters, PPS
       counts, time origin, clock frequencies, ``time_invalid``, ``health_tick``
     - registered in ``eth_top`` on entry. Bit 1 of ``STATUS`` and the sum of the two
       parity counts are formed after the entry registers, so both lag by a cycle more.
   * - ``block_start`` into ``reg_file``
     - ``block_start``
     - not registered on entry. It loads the search settings into their output registers,
       and the boxcar unit uses them from the cycle after the first group of a block, so a
       register here changes the threshold a cycle late against the model (``top-smoke``
       then fails on raw candidates). The rule is met once the search units register the
       settings themselves at their block boundary.

``DATAGRAMS`` reads the packetizer's sequence counter of the data stream, which counts the
same events, instead of a counter of its own.

Resets and fanout
-----------------

Every module takes the root of the ``sys`` reset and makes a ``reset_copy`` of its own for
each group of registers (the register file ten, the packetizer three, the other modules one
or two), so no reset net of the unit drives more than 128 flip-flops. Every copy has the
same two stages as the copies of the other ``sys`` units, so all of them leave reset on the
same edge, two cycles after the root. The ``cutout_reader`` and the ``packetizer`` therefore
come out of reset together, with two credits at the reader and an empty queue at the
packetizer, and no credit is returned during the reset. Resets are synchronous and clear
control state only: state machines, valid and pending flags, pointers, counters, credit
counts, session state and every register that *Interface* gives a reset value. Frame
fields, payload and reply bytes, header and checksum terms and the byte pipeline have no
reset, and each is written before it is used. The output stage of ``eth_tx`` and the pins of
``mdio_master`` start from the configuration values of their flip-flops. The ``eth_rx`` side
keeps its asynchronous reset, and ``eth_rx_fifo`` keeps its own reset handshake between the
two domains.

The enables that load whole frames are made two or three times in ``pipe_copy`` registers:
the candidate load of the holding register, the launch of a frame in the packetizer and the
start of a frame in ``eth_tx``. The candidate load therefore takes a cycle more. No
register-driven control net of the unit has more than 128 loads, and several between 90 and
128 remain (the reset copies of the width factors and of the host addresses, two of the
copies of the candidate load and the launch, and the frame slot of the receive path). The
``block_start`` input drives the 167 output registers of the search settings directly.

Register protocol model
-----------------------

``formal/reg_protocol.m`` is a Murphi model of the register protocol, checked with Rumur by
``make model``. It holds the device with its issued session, current session, last sequence
number, stored reply and reset epoch, a network of three message slots that delivers in any
order, and two host programs. Host 1 runs a plain write and then a self-reset in its first
life and may restart once into a second life with one plain write. Host 2 runs one plain
write. A host retries when neither its message nor the answer is still in the network, and
the network may lose one message and duplicate one. The self-reset may also lose any request
or open still on its way to the device, as the frame held behind the request and the frames
that arrive during the reset are lost, and these losses are not counted against the
network's one. Every message that reaches a state that does not expect it raises an error.

The model checks:

* no request (session and sequence number) is executed twice,
* no request of an older session is executed once a newer session has been issued,
* the self-reset is executed once, in whatever session, and only after its reply is sent,
* no state is stuck, and from every state each host can still finish its program.

The run explores 3,576,089 states in 61 s on two threads and finds no error. Before the
self-reset could lose frames it explored 3,412,080 states. ``make model`` then turns
off each of three design choices in a copy of the model (``OLD_SESSION_DEAD``,
``STORED_REPLY`` and ``HOST_CHECKS_EPOCH``) and fails unless each copy gives its own
counterexample, which takes under a minute more.

The model leaves out: more than one lost and one duplicated message, retries while a copy is
still in flight beyond the one duplicate, a third host, the wrap of the epoch and of the
session count, the register values themselves, and resets that do not come from a request.
The device takes one message at a time and the network delivers in any order, so a frame
held while a request executes is a later delivery. A frame dropped because both slots are
taken is covered by the network's loss of a message.

The loss at a self-reset gave no counterexample. The testbench sends a self-reset request
and a register write back to back and checks that exactly one reply is sent, that the write
is not executed, and that the register holds its reset value in a new session.

Findings
~~~~~~~~

Each design choice below was checked by changing the model and running it again, and the
last three are switches of the model. The counterexamples are testbench cases in
``tb/eth_dev``.

.. list-table::
   :header-rows: 1

   * - Counterexample
     - Decision
     - Testbench case
   * - Two hosts retrying their opens issue a new session for every copy and use up the
       numbers
     - a repeated open with the same nonce gets the number already issued
     - repeated open returns the same session
   * - A later sequence number of the current session, accepted after a newer session was
       issued, executes a request of an old session
     - only the last issued session executes. The old one gets its stored reply for a
       repeat and status 2 otherwise.
     - second host opens, a new request of the first session gets status 2, a repeat of its
       last request gets the stored reply, and status 2 once the second host has executed
   * - A host that reopens after status 2 to a self-reset executes the reset twice
     - the reply carries the epoch, and status 2 with a newer epoch means the reset was done
     - self-reset reply is sent before the reset, the retry gets status 2 with the new epoch
       and does not reset again
   * - Executing a repeat of the last request executes it twice
     - a repeat gets the stored reply
     - duplicate of a request gets an identical reply and makes no bus write

A first version flagged its own finished state as a deadlock. The finished state is now a rule
of its own, and a host retries only after its message or the answer is gone, which keeps the
state space finite.

Verification
------------

``make eth-dev-run`` builds a Verilator testbench of ``eth_top`` in the reduced configuration
and runs it with the ``rgmii_rxc`` clock 100 ppm fast, 100 ppm slow and 300 ppm slow against
``sys``. Frames enter through the RGMII receive pins and every transmitted frame is checked
for preamble, FCS, IPv4 checksum and lengths. Candidate and cutout payloads are compared with
``candidate_payload`` and ``cutout_payload`` of the bit-exact model. ``make eth-dev-bad-run``
gives the testbench a candidate flag that differs from the model and passes only when the
payload check fails.

.. list-table:: Testbench cases
   :header-rows: 1

   * - Case
     - Result
   * - ARP request for the device and for another address
     - one reply, fields checked
   * - bad CRC, wrong UDP port, wrong IP, wrong MAC
     - no reply, ``BAD_FRAMES`` counts the bad CRC
   * - reads, writes, read-only, unknown address, bad value, unknown kind
     - values and flags checked, six bus writes
   * - search settings before and after ``block_start``
     - output follows at the block start
   * - duplicate, stale, second host, unknown session, malformed
     - as in the findings above
   * - candidate and cutout offered together
     - candidate datagram first, both payloads equal to the model
   * - health tick
     - 16 words checked
   * - 24 cutout chunks back to back
     - 0.400 of the link after the burst
   * - ``eth_rx`` reset in mid-frame, and a frame right after the reset ends
     - no reply to the cut frame, the next frames are answered
   * - ``sys`` reset in mid-receive and in mid-transmit, candidate in the first cycle after it
     - no reply, cut frame ends with an error symbol, ARP and candidate work after it, no
       candidate credit returned during the reset
   * - self-reset and its retry
     - reply before the reset, retry gets status 2 with the new epoch
   * - good, zero and wrong UDP checksums, odd payload length, padded frame
     - the wrong one gets no reply, makes no bus write and counts in ``BAD_CHECKSUMS``
   * - three requests back to back, the first with 64 operations
     - the first two are answered in order, the third counts in ``RX_DROPPED`` and its retry
       is executed
   * - ``MDIO_COMMAND`` and ``MDIO_STATUS`` over the register port
     - busy after the command, a second command refused with flag 1, done later
   * - health datagram while a request of 64 reads runs
     - at least four bus accesses while the frame is read, every fixed word correct
   * - ``THRESHOLD`` and ``RATE_LIMIT`` written, then a self-reset
     - the writable registers read back their reset values, an unused address reads 0
       with flag 0

``make eth-mdio-run`` simulates ``mdio_master``, ``eth_mdio_pad`` and ``reg_file`` under
Icarus against a clause-22 PHY model whose output follows the rising edge of ``phy_mdc`` by
10 ns and by 300 ns. It writes and reads PHY registers, reads from an absent PHY, has a
command refused while busy and one refused for its reserved bits, and checks the frame bits,
the ``phy_mdc`` period and its high and low times, and the setup and hold of ``phy_mdio``
around each rising edge. ``make eth-mdio-bad-run`` moves the PHY output to 520 ns, past
the sample point, and passes only when the read data check fails.

``make ooc-eth`` (``flow/ooc_eth.sh``) synthesizes ``eth_top`` and places it alone against
167 MHz. The build defines ``FRB_OOC``, which puts fabric flip-flops in place of the DDR
cells because nextpnr places those only at pads, and drives ``phy_mdio`` from the fabric
because nextpnr takes no tristate out of context. ``SEED`` and ``THREADS`` choose the seed
and the thread count, and each seed has a build folder of its own, so seeds can run side by
side. The seed figures and the steps that led to the present design are in the run record
*Ethernet unit out of context after the registered boundaries*.

The unit is part of the top-level testbench, its line coverage and its smoke test on the
synthesized netlist, which send register requests but do not use PHY management. In
``top-resets`` a request follows the one that resets ``sys`` on the wire, is held behind it
and must get no reply, and an open whose preamble starts when the root of the ``sys`` reset
is released (two cycles before the units leave reset) must be answered with the first
session of the new epoch. Not run:
a four-state Icarus run of the unit alone and the RGMII pins of the routed design. The
receive insertion delay of the timing budget is therefore open.
