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

Each operation takes 10 cycles to fetch, 7 on the register bus and 8 to store its reply
entry, so 64 operations take about 1,600 cycles (13 µs). On the bus every operation is a
first access (the write, or the read) followed by a read of the same address, so that the
reply shows the value after the operation.

.. list-table:: Register bus timing, cycles after ``bus_en``
   :header-rows: 1

   * - Cycle
     - Event
   * - 1
     - request registered with its address class and value classes
   * - 2
     - write accepted or refused, the group of eight registers holding the address is read
   * - 3
     - ``bus_flags`` valid, the write has taken effect
   * - 4
     - ``bus_rdata`` valid, showing the value before this access's own write

Register file
-------------

The search settings are held twice. The written copy answers reads, and the copy on the
outputs follows it at ``block_start``. Every other register drives its output directly.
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
#. a cutout chunk, only when no candidate is held or offered on ``cand_valid``.

The candidate holding register accepts one candidate (``cand_ready`` low while it is full and
during reset) and assigns it the number in ``cand_number``, which counts from 0 after each
``sys`` reset. The timestamp is formed over the next two cycles, so a candidate is sent at
the earliest five cycles after it was taken. After a cutout datagram, ``co_done`` is raised
and no cutout is started for three cycles, because a registered chunk source drops
``co_valid`` only in the second cycle after ``co_done``.

``eth_tx`` asks for body bytes by address and takes each byte four cycles later. The first
16 to 48 bytes of each body (the datagram header and any fixed fields) are loaded into a
384-bit register when the frame starts. The rest comes from the cutout chunk buffer, the
reply buffer or the health registers. The addresses of the two RAMs (``co_raddr`` and the
reply buffer) are registered, and so are their outputs before any multiplexer, because an
EBR read alone takes most of a cycle. The IPv4 header checksum is formed during the
preamble. The FCS follows the last byte, and frames shorter than 60 bytes are padded with
zeros.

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
frame. The first output stage samples pipeline registers that can change at the
asynchronous assertion of the reset, and the second stage gives it a cycle to settle.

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
     - no reply, cut frame ends with an error symbol, ARP and candidate work after it,
       ``cand_ready`` low during reset
   * - self-reset and its retry
     - reply before the reset, retry gets status 2 with the new epoch
   * - good, zero and wrong UDP checksums, odd payload length, padded frame
     - the wrong one gets no reply, makes no bus write and counts in ``BAD_CHECKSUMS``
   * - three requests back to back, the first with 64 operations
     - the first two are answered in order, the third counts in ``RX_DROPPED`` and its retry
       is executed
   * - ``MDIO_COMMAND`` and ``MDIO_STATUS`` over the register port
     - busy after the command, a second command refused with flag 1, done later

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
because nextpnr takes no tristate out of context. The run record lists the steps that led
to the present design.

.. list-table:: Out-of-context timing, MHz
   :header-rows: 1

   * - Seed
     - ``sys_clk`` (target 167)
     - ``eth_rx_clk`` (target 125)
   * - 1
     - 166.2 (missed)
     - 239.0
   * - 2
     - 169.1
     - 190.3
   * - 3
     - 177.4
     - 217.6

Seed 1 misses by 0.03 ns in the byte position decode of ``eth_rx_frame``, from the first-byte
flag of the FIFO word through the index multiplexer.

The unit is part of the top-level testbench, its line coverage and its smoke test on the
synthesized netlist, which send register requests but do not use PHY management. Not run:
a four-state Icarus run of the unit alone and the RGMII pins of the routed design. The
receive insertion delay of the timing budget is therefore open.
