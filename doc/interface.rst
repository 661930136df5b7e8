Interface
=========

The device is reached over one gigabit Ethernet port. It answers ARP for its own address,
takes register requests on UDP port 5000, and sends candidate, cutout and health datagrams
from UDP port 5001 to the host address held in its registers. Every multi-byte field is
big-endian.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Standard
     - Use
   * - ``adc_a_d``, ``adc_b_d``
     - in
     - 8
     - LVDS, 100 Ω
     - ADC data lanes, bit i on lane i, DDR
   * - ``adc_a_frame``, ``adc_b_frame``
     - in
     - 1
     - LVDS, 100 Ω
     - high during even samples
   * - ``adc_a_clk``, ``adc_b_clk``
     - in
     - 1
     - LVDS, 100 Ω
     - forwarded 156.25 MHz bit clock
   * - ``sram_t_*``, ``sram_b_*``
     - 
     - 
     - LVCMOS25
     - top and bottom SRAM, see below
   * - ``rgmii_txc``, ``rgmii_tx_ctl``, ``rgmii_txd``
     - out
     - 1, 1, 4
     - LVCMOS25
     - RGMII transmit
   * - ``rgmii_rxc``, ``rgmii_rx_ctl``, ``rgmii_rxd``
     - in
     - 1, 1, 4
     - LVCMOS25
     - RGMII receive
   * - ``phy_mdc``, ``phy_mdio``, ``phy_rst_n``
     - out, inout, out
     - 1
     - LVCMOS25
     - PHY management and reset
   * - ``osc_25m``
     - in
     - 1
     - LVCMOS25
     - board oscillator
   * - ``pps_in``
     - in
     - 1
     - LVCMOS25
     - observatory PPS, rising edge

Each SRAM has ``a[19:0]``, ``dq[35:0]``, ``clk``, ``cen_n``, ``ce_n``, ``we_n``,
``bw_n[3:0]``, ``oe_n``, ``adv_ld_n`` and ``zz``.

Datagram header
---------------

Every datagram the device sends starts with a 16-byte header.

.. list-table::
   :header-rows: 1

   * - Offset
     - Size
     - Field
   * - 0
     - 2
     - magic, 0x4652
   * - 2
     - 1
     - type: 1 candidate, 2 cutout, 3 health, 4 register reply
   * - 3
     - 1
     - version, 1
   * - 4
     - 4
     - sequence number, one counter for types 1 to 3
   * - 8
     - 2
     - reset epoch
   * - 10
     - 2
     - payload length in bytes after the header
   * - 12
     - 4
     - candidate number (types 1 and 2), else 0

Candidate datagram
------------------

.. list-table::
   :header-rows: 1

   * - Offset
     - Size
     - Field
   * - 16
     - 2
     - trial d of the best member
   * - 18
     - 1
     - width code (w = 2^code)
   * - 19
     - 1
     - flags, bits 0 and 1 of the candidate flags, and bit 2 when no cutout follows because
       the cutout queue was full
   * - 20
     - 2
     - S/N, signed, 1/256 units
   * - 22
     - 2
     - member count
   * - 24
     - 4
     - integrated sample index t of the best member
   * - 28
     - 8
     - timestamp of ``t − w + 1``, ADC samples from the time origin
   * - 36
     - 2
     - d_lo
   * - 38
     - 2
     - d_hi
   * - 40
     - 4
     - t_lo
   * - 44
     - 4
     - t_hi

Cutout datagram
---------------

Each cutout datagram carries 1,024 bytes of data, that is ``1024 / L`` whole channels, in
the order the channels are read (255 first).

.. list-table::
   :header-rows: 1

   * - Offset
     - Size
     - Field
   * - 16
     - 2
     - first channel in this datagram
   * - 18
     - 2
     - number of channels in this datagram
   * - 20
     - 2
     - L
   * - 22
     - 1
     - flags of this datagram (bits 2 to 4 of the candidate flags)
   * - 23
     - 1
     - 0
   * - 24
     - 4
     - window start ``s_k`` of the first channel
   * - 28
     - 1024
     - samples, L per channel, oldest first

Register protocol
-----------------

The host reads and writes registers with UDP requests to port 5000 of the device. Each
request carries a session number, a sequence number and a list of up to 64 operations,
which are executed in order. The reply goes to the source MAC address, IP address and UDP
port of the request, from port 5000. The device executes one request at a time, from its
arrival until its reply has left the transmitter. One more frame for the device (a request
or an ARP request) that arrives meanwhile is held and handled as soon as that reply has
left. A frame for the device that arrives while one request executes and another frame is
held is dropped and counted in ``RX_DROPPED``, so the host must retry a request that gets
no reply. Frames that are not for the device are never counted there.

Request format
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Size
     - Field
   * - 0
     - 2
     - magic, 0x4652
   * - 2
     - 1
     - type, 4
   * - 3
     - 1
     - version, 1
   * - 4
     - 4
     - session, 0 to ask for a new session
   * - 8
     - 4
     - sequence number, or the host's nonce when the session is 0
   * - 12
     - 2
     - operation count n, 0 to 64
   * - 14
     - 2
     - 0
   * - 16 + 8i
     - 1
     - kind of operation i: 0 read, 1 write
   * - 17 + 8i
     - 1
     - 0
   * - 18 + 8i
     - 2
     - register address
   * - 20 + 8i
     - 4
     - value to write, ignored for a read

The UDP payload must hold at least ``16 + 8n`` bytes. Bytes after the last operation are
ignored. A frame whose UDP payload exceeds 1,024 bytes is dropped without a reply. A
request with a UDP checksum other than zero is checked over the IPv4 pseudo-header and the
whole datagram, and one whose checksum is wrong is dropped without a reply and counted in
``BAD_CHECKSUMS``. A checksum of zero means that the host computed none, as UDP over IPv4
allows, and the request is accepted.

Reply format
~~~~~~~~~~~~

A reply is a datagram of type 4 whose header carries 0 in the sequence and candidate number
fields. The reply to an executed request lists every operation. Every other reply has no
operations.

.. list-table::
   :header-rows: 1

   * - Offset
     - Size
     - Field
   * - 16
     - 4
     - session of the request, or the issued session for status 4
   * - 20
     - 4
     - sequence number or nonce of the request
   * - 24
     - 1
     - status
   * - 25
     - 1
     - 0
   * - 26
     - 2
     - operation count n
   * - 28 + 8i
     - 1
     - kind of operation i, as requested
   * - 29 + 8i
     - 1
     - operation flags
   * - 30 + 8i
     - 2
     - register address
   * - 32 + 8i
     - 4
     - register value after the operation

.. list-table:: Status
   :header-rows: 1

   * - Value
     - Name
     - Meaning
   * - 0
     - ok
     - executed, or the stored reply of a repeat
   * - 1
     - stale
     - the sequence number is older than the last one executed in the session, not executed
   * - 2
     - bad session
     - the session is neither the one last issued nor a repeat of the last request, not
       executed
   * - 3
     - malformed
     - wrong magic, type or version, more than 64 operations, or a payload shorter than its
       operations, not executed
   * - 4
     - opened
     - a session has been issued, its number is in the session field

.. list-table:: Operation flags
   :header-rows: 1

   * - Bit
     - Meaning
   * - 0
     - the address is not in the register map, a read returns 0
   * - 1
     - the write was refused because the register is read-only, the value is out of range or
       a PHY management command is still running (``MDIO_COMMAND``), and the register keeps
       its value. A value is out of range when it does not fit its field as the register
       tables give it (width, sign or listed values), when a bit that must be 0 is set
       (``CONTROL``, ``MDIO_COMMAND``), or when a ``TRIM`` byte is not a sign-extended 6-bit
       value.
   * - 2
     - the kind is neither read nor write, the operation is skipped and its value is 0

A write to a known register with an acceptable value always takes effect. The returned
value is read back after the write, so a refused write shows the value that was kept.

Sessions and sequence numbers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The device issues the session numbers. A session number is ``{epoch, count}``, the reset
epoch in the upper 16 bits and a count in the lower 16 bits that starts at 1 after every
reset. A request with session 0 asks for a new session. The device then issues the next
number and answers with status 4. A repeat of the last open (session 0 and the same nonce)
is answered with the number already issued, so that a host that retries its open does not
use up numbers. The host should choose a new nonce for every open.

The device keeps the last issued session, the current session (the session of the last
executed request), the sequence number of that request and its whole reply. A request is
handled as follows, in this order:

#. Session 0 opens a session as above.
#. If the session is the last issued one and differs from the current session, the request
   is executed whatever its sequence number, and its session becomes the current session.
#. If the session is the last issued one and the current session, a later sequence number
   is executed. The sequence number of the last executed request gets the stored reply
   again, without executing. An earlier sequence number gets status 1. Sequence numbers are
   compared modulo 2^32 as signed differences.
#. If the session and sequence number are those of the last executed request, although a
   newer session has been issued since, the stored reply is sent again without executing.
#. Any other session gets status 2.

Issuing a session therefore ends every older session at once. An older session can only
receive the stored reply of its last request, and only until a request of the newer session
has been executed. When two host programs work at the same time, the one that opened last
owns the device and the other receives status 2. A host that receives status 2 cannot tell
whether a request of its own whose reply was lost had executed before the other host took
over, so writes should be safe to repeat.

Reset epoch
~~~~~~~~~~~

The reset epoch counts every release of the ``sys`` reset since configuration, including the
first one after power-up, and wraps at 16 bits. It is read-only, held in the ``EPOCH``
register and carried in the header of every datagram. A ``sys`` reset clears the session
state and every register, so a host that sees a new epoch must open a new session and
restore its settings.

Resets written over the network
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reset bits of ``CONTROL`` are collected while a request executes and take effect only
after its reply has left the transmitter. The whole request, including operations after the
write to ``CONTROL``, executes before the reset. The length of each requested reset is given
in *Clocks and resets*, section "Register-requested resets". A frame held behind the
request is lost with a ``sys`` reset, and so is a frame that is being received when the
reset starts. A reset of ``sys`` clears the session state, so a retry of the same request gets status 2
with the new epoch and is not executed again. A host that retries a request which resets
``sys`` must treat status 2 with a newer epoch than its session's as success. Resets of the
other domains leave the session state alone, and a retry gets the stored reply.

Requests are executed one at a time in the order their frames arrive, and the operations of
one request are never interleaved with those of another. A held request is executed after
the reply of the one before it has left, so it sees every write of that request. Two hosts
that write the same register therefore leave the value of the request that arrived last.

The search settings (``THRESHOLD``, ``K_W0`` to ``K_W6``, ``TRIAL_GAP`` and
``CUTOUT_LEN``) are copied to the search units at the next block boundary, never within a
block. A read returns the written value at once, which can lead the value in use by up to
one block. ``NORM_SHIFT`` is not copied at a block boundary. It reaches the normalizer
through registers and takes effect between two integrated samples, never within one. All the
other registers take effect in the cycle after the write. Where a write meets other traffic,
the outcome is given in "Requests that meet".

Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one register, SRAM word,
port or link, and says where their order is free. A block boundary is the cycle in which
the engine hands out the first trial-sum group of a block (``block_start``).

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - two register requests
     - executed one at a time in arrival order, as in "Register protocol"
   * - a read of a counter and an event that it counts
     - the order is free, because a counter reaches the register file through registers
       of its own unit. Two reads of one counter in one request can differ.
   * - a write of a search setting and a block boundary in one cycle
     - The new value is used from the next block. A value written in an earlier cycle is
       used by the block that starts at the boundary.
   * - the writes of one request and a block boundary
     - A boundary can fall between two operations of one request, so a block can start with
       some of the request's settings and not others. No register makes several settings
       take effect in one block.
   * - a write of ``NORM_SHIFT`` and an integrated sample in progress
     - The normalizer takes A for a whole sample when it starts on that sample's channel 0.
       A write in sys cycle c (so that another register would take effect in c + 1) is used
       for every sample that the normalizer starts in cycle c + 5 or later, and a sample
       started earlier keeps the old value. A sample is started no earlier than three cycles
       after its channel 0 reaches the normalizer, and the one in progress is finished
       first, so the new value applies from the next sample or the one after it, at most
       one sample period (209.7 µs, 6.55 µs in the reduced configuration) and five cycles
       after the write. The write needs no block boundary, so it also takes effect while
       no block starts.
   * - a write of ``CUTOUT_LEN`` and candidates waiting for their cutouts
     - each cutout uses the length in force when the cutout reader starts it, so a
       candidate released before the change can get the new length
   * - a write of ``MDIO_COMMAND`` while a command runs
     - refused with operation flag 1, as in "PHY management"
   * - an arm request (``CONTROL`` bit 8) and a PPS edge
     - The arm takes the first edge that the time base decides after the request has
       crossed to ``chan``, a few ``chan`` cycles. For an edge within that time of the
       write the order is free, and ``ORIGIN_HI`` and ``ORIGIN_LO`` show the edge taken.
   * - a write of ``DEV_MAC``, ``DEV_IP`` or the host address fields and a frame
     - A received frame is checked against the device address in force when its first byte
       leaves the receive FIFO, and a frame to be sent takes its destination when the
       packetizer chooses it. For a frame that starts within a few cycles of the write the
       order is free.
   * - a candidate datagram and a cutout datagram
     - The candidate goes first when it is held or queued in the packetizer when the next
       frame is chosen, including a candidate offered in the same cycle as a chunk. A cutout
       datagram that was chosen before the candidate arrived is sent first. The candidate
       datagram of a cutout always precedes every cutout datagram of that candidate.
   * - a register or ARP reply and a data datagram
     - the reply goes first when both wait for the transmitter. A datagram already on the
       link is finished first.
   * - a health datagram and a candidate or cutout datagram
     - a pending candidate goes before the health datagram, and the health datagram goes
       before cutout data
   * - the ring writer and the cutout reader on one SRAM word
     - A read accepted in the same cycle as the write of its word, or later, returns the
       new data. The reader checks each word when it returns against the writer's pointer,
       which moves when the first channel of a sample is taken and so before any of that
       sample's writes. A word that may have been overwritten sets ``cutout_lost`` (bit 2
       of the flags), and its bytes can then belong to a later sample. Without bit 2 every
       byte is the sample named by its position.
   * - the ring writer and the staging loader on one SRAM word
     - They do not meet. A block reads only words whose four samples are written, and its
       oldest word, less than 18,300 samples before t0, is overwritten about 13,900 samples
       (2.9 s) after the block's last sample is written. Whatever the rate of raw
       candidates, the block starts at most 57.9 ms after that write, hands out its first
       trial-sum group (``block_start``) after the staging refill of 29,440 cycles (0.24 ms)
       and is done within 178.7 ms of the write (*Search backend specification*, section
       "Sifter budget").
   * - two clients of one SRAM controller in one cycle
     - Each client's port takes its own request. The writer (client 0) is issued before
       the staging loader (client 1), and the loader before the cutout reader (client 2). A
       request is carried out after every request of a higher client accepted in the same
       cycle or earlier. A request of a lower client accepted earlier can be overtaken by a
       later one of a higher client, so that order is free. Requests of one client are
       carried out in order.
   * - an entry and a returned credit at a credit boundary in one cycle
     - both count, so the source's credits fall by one and rise by one
   * - a transfer at a port in the first cycle after a reset of its domain
     - see the next table

Every port refuses transfers while the logic behind it is in reset. The first cycle after a
reset is the first cycle in which the reset of the domain is low at the port's unit.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Domain
     - A transfer in the first cycle after the reset ends
   * - ``sys``
     - A frame whose preamble starts on the pins in that cycle or later is received and
       handled normally, because the receive FIFO takes writes again within three
       ``eth_rx`` cycles and the first byte of a frame reaches it about ten cycles after
       its preamble begins. Every credit source is ready in that cycle with its full
       credits, and its sink has left reset no later. An SRAM client request is accepted
       from the third cycle in which its controller's reset is low.
   * - ``eth_rx``
     - A frame whose preamble starts in that cycle is received. A frame that was on the
       wire across the release is dropped.
   * - ``chan``
     - A capture word offered in the first three capture cycles after the release can be
       refused, and is then counted as an overflow, because the write side sees the release
       through two synchronizer stages and its registered full test a cycle later. The
       polarizations then rejoin by the rules of *Search backend specification*, section
       "Channelizer clock and polarization joining".
   * - ``cap_a``, ``cap_b``
     - ADC data is taken from that cycle for the alignment scan, and no word is written to
       the capture FIFO until the capture is aligned again.

Register map
------------

Registers are 32 bits wide and addressed by word. Unused upper bits read as 0, and signed
fields are sign-extended. Every register returns to its reset value at a ``sys`` reset.

Identification and configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ``ID``
     - RO
     - 0x46524231
     - ``FRB1``
   * - 0x01
     - ``VERSION``
     - RO
     - 0x00010000
     - bits 31:16 interface version 1, bit 0 set in the reduced configuration
   * - 0x02
     - ``NTRIAL``
     - RO
     - ``NTRIAL``
     - trials of the build
   * - 0x03
     - ``TBLOCK``
     - RO
     - ``TBLOCK``
     - samples per time block
   * - 0x04
     - ``SIZES``
     - RO
     -
     - bits 23:16 ``NCLUSTER``, 15:8 ``RING_LOG2``, 7:0 ``INT_LOG2``
   * - 0x05
     - ``EPOCH``
     - RO
     -
     - reset epoch, bits 15:0

Control and status
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x10
     - ``CONTROL``
     - WO
     - 0
     - Bits 0 to 4 reset ``sys``, ``chan``, ``cap_a``, ``cap_b`` and ``eth_rx`` after the
       reply. Bit 8 arms at the next PPS edge, at once. Writing 1 acts, writing 0 does
       nothing, and the other bits must be 0. Reads return 0.
   * - 0x40
     - ``STATUS``
     - RO
     -
     - see below

.. list-table:: ``STATUS`` bits
   :header-rows: 1

   * - Bits
     - Meaning
   * - 0
     - 0
   * - 1
     - an integrated spectrum was dropped at the crossing to ``sys``. Set from the first
       dropped spectrum until a ``chan`` reset. Spectra completed while ``sys`` is in reset
       are dropped, so a ``sys`` reset can set it.
   * - 2, 3
     - polarization A, B present
   * - 4, 5
     - capture A, B aligned, 0 while that ADC clock is lost (bit 6, 7) or its capture
       domain is held in reset by ``CONTROL``
   * - 6, 7, 8
     - ADC clock A, ADC clock B, ``rgmii_rxc`` lost
   * - 10:9
     - mode: 0 none, 1 dual, 2 single A, 3 single B
   * - 11
     - every polarization in use is warm. Bits 11:9 describe the last integrated sample.
       From power-up and from every ``sys`` reset until the normalizer starts on the first
       integrated sample after it, they read 0.
   * - 12, 13
     - statistics of polarization A, B frozen
   * - 14
     - gain measurement of a returning polarization in progress
   * - 15
     - oscillator PLL locked
   * - 16
     - armed
   * - 17
     - time invalid (not armed, or the sample count was restored since arming)
   * - 18
     - sample count stopped
   * - 31:19
     - 0

Bits 1 to 5 and 16 to 18 are kept in other clock domains. While a domain is held in reset
by ``CONTROL`` or its clock is lost, the bits that it sends read their reset values (0, and
1 for bit 17), from the cycle in which ``sys`` registers the request or the loss. The same
holds for ``PPS_ALARMS``, ``ORIGIN_HI``, ``ORIGIN_LO`` and ``PPS_COUNT``, which read 0. A
lost clock is seen in ``STATUS`` within about 4.2 µs of its last edge (512 ``sys`` cycles
without an edge in the clock monitor, *Clocks and resets*, "Clock monitor", and the
register stages behind it), and until then these fields can show their last values.

Search settings
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x20
     - ``THRESHOLD``
     - RW
     - 2048
     - S/N threshold, 16 bits signed, 1/256 units
   * - 0x21 to 0x27
     - ``K_W0`` to ``K_W6``
     - RW
     - 65536, 46341, 32768, 23170, 16384, 11585, 8192
     - ``K_w`` for width code 0 to 6, 18 bits signed, ``round(65536 / sqrt(w))`` at reset
   * - 0x28
     - ``TRIAL_GAP``
     - RW
     - 8
     - trial gap G in bits 7:0. Bits 14:8 are stored but not used, and a larger value is out
       of range.
   * - 0x29
     - ``CUTOUT_LEN``
     - RW
     - ``CUTOUT_LEN``
     - cutout length L, 64, 128, 256 or 512
   * - 0x2A
     - ``NORM_SHIFT``
     - RW
     - ``NORM_SHIFT``
     - normalization time constant A, 0 to 16, applied from the next integrated sample or
       the one after it
       (see "Requests that meet")

Network and capture settings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x30
     - ``DEV_MAC_HI``
     - RW
     - 0x0246
     - device MAC address, bits 47:32
   * - 0x31
     - ``DEV_MAC_LO``
     - RW
     - 0x52420001
     - device MAC address, bits 31:0
   * - 0x32
     - ``DEV_IP``
     - RW
     - 0xC0A80A02
     - device IP address (192.168.10.2)
   * - 0x33
     - ``HOST_MAC_HI``
     - RW
     - 0xFFFF
     - data stream MAC address, bits 47:32
   * - 0x34
     - ``HOST_MAC_LO``
     - RW
     - 0xFFFFFFFF
     - data stream MAC address, bits 31:0
   * - 0x35
     - ``HOST_IP``
     - RW
     - 0xFFFFFFFF
     - data stream IP address
   * - 0x36
     - ``HOST_PORT``
     - RW
     - 5001
     - data stream UDP port
   * - 0x37
     - ``RATE_LIMIT``
     - RW
     - 40
     - long-term output limit, percent of the link, 1 to 100
   * - 0x38, 0x39
     - ``TRIM_A0``, ``TRIM_A1``
     - RW
     - 0
     - delay trim of ADC A lanes 0 to 3 and 4 to 7, one byte a lane (lane 0 in bits
       7:0), 6 bits signed taps, each byte sign-extended
   * - 0x3A, 0x3B
     - ``TRIM_B0``, ``TRIM_B1``
     - RW
     - 0
     - the same for ADC B

A write that changes ``DEV_IP`` or ``DEV_MAC`` is answered from the new address, so the
host must expect the reply from there.

Counters and time
~~~~~~~~~~~~~~~~~

Counters are 32 bits, read-only and wrap. They restart from 0 at a ``sys`` reset, as do the
counters kept in other units, except ``PPS_ALARMS`` and ``PPS_COUNT``, which the time base
keeps with its arming until a ``chan`` reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Meaning
   * - 0x41
     - ``PARITY_ERRORS``
     - SRAM bytes read with bad parity
   * - 0x42
     - ``DROPPED_CLUSTERS``
     - raw candidates that found a full table, raw candidates that found the
       raw-candidate bucket empty, and released candidates that found the cutout reader's
       queue full
       (*Search backend specification*, section "Sifting")
   * - 0x43
     - ``CANDIDATES``
     - candidate datagrams sent
   * - 0x44
     - ``CUTOUTS``
     - cutout datagrams sent, none for a candidate sent with flag bit 2 set
   * - 0x45
     - ``DATAGRAMS``
     - datagrams of types 1 to 3 sent
   * - 0x46
     - ``BAD_FRAMES``
     - received frames dropped for a bad CRC, a receive error or a length under 64 bytes. A
       frame whose preamble carries an error or a wrong byte before its SFD is dropped and
       not counted.
   * - 0x47
     - ``PPS_ALARMS``
     - bits 31:16 early and bits 15:0 late PPS edges, 16-bit counts
   * - 0x48
     - ``RX_DROPPED``
     - requests and ARP requests for the device dropped because one request was executing
       and another frame was held
   * - 0x49, 0x4A
     - ``ORIGIN_HI``, ``ORIGIN_LO``
     - time origin, ADC sample count at the armed PPS edge, 64 bits
   * - 0x4B
     - ``PPS_COUNT``
     - seconds since arming: edges in their window, seconds counted late, and edges while
       the sample count is stopped. Early edges are not counted.
   * - 0x4C to 0x4F
     - ``FREQ_CAP_A``, ``FREQ_CAP_B``, ``FREQ_CHAN``, ``FREQ_ETH_RX``
     - measured clock frequency in kHz, updated by the clock monitor, 0 for a clock that
       is not monitored (``chan``)
   * - 0x50
     - ``BAD_CHECKSUMS``
     - requests for the device dropped for a wrong UDP checksum

PHY management
~~~~~~~~~~~~~~

The PHY's management interface (IEEE 802.3 clause 22) is reached through two registers. A
write to ``MDIO_COMMAND`` starts one read or write of a PHY register, and ``MDIO_STATUS``
shows when it has finished and what was read. A command takes 65 periods of ``phy_mdc``
(33.3 µs), so the host polls ``MDIO_STATUS`` in a later request. A command written while
another runs is refused with flag 1 and is not queued.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x51
     - ``MDIO_COMMAND``
     - RW
     - 0
     - Bits 15:0 data to write, 20:16 PHY register, 25:21 PHY address, 26 read when set.
       Bits 31:27 must be 0. A write starts the command, and a read returns the last
       command taken.
   * - 0x52
     - ``MDIO_STATUS``
     - RO
     - 0
     - see below

.. list-table:: ``MDIO_STATUS`` bits
   :header-rows: 1

   * - Bits
     - Meaning
   * - 15:0
     - data of the last read command, valid when bit 17 is set and bit 18 is clear
   * - 16
     - busy, a command is running
   * - 17
     - done, the last command taken has finished
   * - 18
     - no answer, the line was high in the second turnaround bit of the last read, so no
       PHY drove it and bits 15:0 are not valid
   * - 31:19
     - 0

``phy_mdc`` is the ``sys`` clock divided by 64 (1.95 MHz, high and low for 256 ns) and runs
only during a command. It is low when idle. Each command sends a preamble of 32 ones, the
start bits 01, the operation (10 read, 01 write), the PHY and register addresses, and the
turnaround (10 on a write). The device then sends or receives 16 data bits, most
significant first, and adds one period with the line released. The device changes
``phy_mdio`` on the falling edge of ``phy_mdc``, 256 ns before and after the rising edge on
which the PHY samples it. It releases the line from the first turnaround bit of a read and
samples each bit the PHY drives 16 ns before the next rising edge, so a PHY output delay
of up to 480 ns after the rising edge is read correctly, against 300 ns allowed by the
clause. The pin has its own pull-up, so a line that no PHY drives reads as ones. A ``sys``
reset abandons a running command, stops ``phy_mdc`` and releases the line.

ARP
---

The device answers an ARP request (hardware type 1, protocol 0x0800, operation 1) whose
target is ``DEV_IP``, sent to the broadcast address or to ``DEV_MAC``. The reply goes to
the sender's MAC address and carries ``DEV_MAC`` and ``DEV_IP``. The device sends no ARP
requests of its own and keeps no ARP table. The data stream goes to ``HOST_MAC``, so the
host must write its own MAC address there or leave the broadcast address. Every other
frame is ignored, including IPv4 with options or fragments.

Health datagram
---------------

A health datagram of type 3 is sent every 125,000,000 ``sys`` cycles (1 s), counted from
the release of the ``sys`` reset (every 125,000 cycles in the reduced configuration). It
shares the sequence counter and the rate limit of the data stream. Its payload is 16 words, each a copy of the register at ``0x40 + i`` read while
the datagram is sent.

.. list-table::
   :header-rows: 1

   * - Offset
     - Size
     - Field
   * - 16
     - 4
     - ``STATUS``
   * - 20 + 4i
     - 4
     - register ``0x41 + i`` for i = 0 to 14, from ``PARITY_ERRORS`` to ``FREQ_ETH_RX``

Output rate
-----------

Datagrams of types 1 to 3 leave only while a token bucket is not in debt. The bucket gains
``RATE_LIMIT`` tokens per ``sys`` cycle and is charged 100 tokens for every byte time that
a frame occupies on the link (preamble, frame, FCS and a 12-byte gap), so the long-term
output is ``RATE_LIMIT`` percent of the link. The bucket holds at most two full cutout
frames (223,600 tokens) and starts empty at reset. Register replies and ARP replies never
wait for the bucket but are charged. The order of datagrams that wait together is given in
"Requests that meet".

RGMII timing budget
-------------------

The PHY is assumed to insert its own 2 ns delay in both directions (RGMII with internal
delay), so the device transmits clock and data edge-aligned and receives them
centre-aligned. The transmit clock ``rgmii_txc`` comes from an ``ODDRX1F`` clocked by
``sys`` with the data, so the two leave with matched I/O delays. The receive side captures
``rgmii_rxd`` and ``rgmii_rx_ctl`` in ``IDDRX1F`` cells on the ``rgmii_rxc`` clock without
a PLL. Figures marked (a) are assumed and must be checked against the data sheets of the
PHY and the board.

.. list-table:: Receive, per half period of 4.0 ns
   :header-rows: 1

   * - Item
     - Setup side
     - Hold side
   * - data valid around the ``rgmii_rxc`` edge at the PHY pins (a)
     - 1.2 ns
     - 1.2 ns
   * - board skew between clock and data (a)
     - 0.1 ns
     - 0.1 ns
   * - FPGA input register requirement (a)
     - 0.5 ns
     - 0.5 ns
   * - clock insertion delay from the pin to the ``IDDRX1F`` cells
     - adds
     - subtracts
   * - margin before insertion delay
     - 0.6 ns
     - 0.6 ns

.. list-table:: Transmit
   :header-rows: 1

   * - Item
     - Value
   * - skew between ``rgmii_txc`` and ``rgmii_txd`` at the FPGA pins, both from ``ODDRX1F`` (a)
     - ±0.3 ns
   * - board skew (a)
     - ±0.1 ns
   * - RGMII limit on skew at the transmitter with delay inserted by the PHY (a)
     - ±0.5 ns
   * - margin
     - 0.1 ns

The receive insertion delay is not yet taken from a routed design. If it exceeds the hold
margin, the data inputs need a fixed ``DELAYF`` of the same size.

The PHY latches its delay mode from its strap pins when ``phy_rst_n`` rises, so the reset
must meet the PHY's minimum length. ``phy_rst_n`` leaves a register on ``osc_25m``. It is low
from power-up and rises on the 2^18 + 3rd oscillator edge after the PLL lock rises (two
synchronizer stages, a count of 2^18 cycles and the output register), the 2^8 + 3rd in the
reduced configuration.
A drop of lock pulls it low again within three oscillator cycles and restarts the count. No
register controls it.

.. list-table:: PHY reset
   :header-rows: 1

   * - Item
     - Value
   * - PHY reset low time required before release (a)
     - 10 ms
   * - ``phy_rst_n`` low after lock, 2^18 cycles of 25 MHz
     - 10.49 ms
   * - margin
     - 0.49 ms
   * - reduced configuration, 2^8 cycles of 25 MHz
     - 10.24 µs

SRAM timing budget
------------------

Both SRAMs are taken to be 1M × 36 pipelined no-bus-latency synchronous SRAMs of a
200 MHz grade, run at 125 MHz (T = 8 ns) from the sys clock. The SRAM clock is the sys
clock inverted and forwarded through an ``ODDRX1F``, and every other changing pin is
registered in its I/O cell. The device therefore samples a command and its write data half
a period after they leave the FPGA, and the FPGA captures a read word on the third sys edge
after its command left the pads.

Every figure in the first table is assumed. None has been confirmed against a data sheet
or the board. The FPGA figures are to be taken from *ECP5 and ECP5-5G Family Data Sheet*,
table "ECP5/ECP5-5G External Switching Characteristics", for LVCMOS25 at speed grade 8. That
table could not be read while this budget was written, so its number and values are not
confirmed, and the skew figures are estimates.

.. list-table:: Assumed figures (ns)
   :header-rows: 1

   * - Symbol
     - Meaning
     - Min
     - Max
     - Status
   * - tCO
     - FPGA I/O output register to pad, data and forwarded clock
     - 2.5
     - 4.5
     - assumed, not confirmed
   * - tSKO
     - skew between two outputs of one bank registered on the same edge
     -
     - 0.5
     - assumed, not confirmed
   * - tSKB
     - extra skew when clock and data are in different banks (bottom SRAM, banks 3 and 4)
     -
     - 0.3
     - assumed, not confirmed
   * - tSUI, tHI
     - FPGA I/O input register setup and hold, no input delay
     -
     - 0.5, 0.5
     - assumed, not confirmed
   * - tSKC
     - sys clock skew between I/O registers on one side
     -
     - 0.3
     - assumed, not confirmed
   * - tS, tH
     - SRAM setup and hold of address, control and data
     -
     - 1.4, 0.4
     - assumed, not confirmed
   * - tCQ
     - SRAM clock to read data valid
     -
     - 3.0
     - assumed, not confirmed
   * - tDOH
     - SRAM read data hold after clock
     - 1.3
     -
     - assumed, not confirmed
   * - tCLZ, tCHZ
     - SRAM clock to output on and off
     - 1.3
     - 3.0
     - assumed, not confirmed
   * - tPCB
     - board trace, any pin, with clock and data matched to 0.2 ns
     - 0.5
     - 1.0
     - assumed, not confirmed
   * - tDEL
     - ``DELAYG`` on each ``dq`` input, ``DEL_VALUE`` 34 at 25 ps per tap
     - 0.85
     - 0.85
     - assumed, not confirmed

Commands and write data reach the device through the same kind of output as the clock, so
only their skew counts. The clock edge falls half a period after the data changes.

.. list-table:: Budget (ns)
   :header-rows: 1

   * - Path
     - Top SRAM
     - Bottom SRAM
     - Arithmetic
   * - setup at the SRAM
     - 1.9
     - 1.6
     - T/2 − tSKO − tSKB − 0.2 − tS
   * - hold at the SRAM
     - 2.9
     - 2.6
     - T/2 − tSKO − tSKB − 0.2 − tH
   * - read setup at the FPGA
     - 0.85
     - 0.55
     - 3T − (tCO,max + T/2 + T + tCQ + 2 tPCB,max) − tSUI − tSKC − tSKB − tDEL
   * - read hold at the FPGA
     - 0.85
     - 0.55
     - (tCO,min + T/2 + 2T + tDOH + 2 tPCB,min) − 3T − tHI − tSKC − tSKB + tDEL
   * - write after read, bus free
     - 0.5
     - 0.2
     - T/2 − tSKO − tSKB − tCHZ
   * - read after write, bus free
     - 12.8
     - 12.5
     - 3T/2 + tCLZ − tSKO − tSKB, with two idle cycles

Without the input delay the read word would be captured with 0.0 ns (top) and −0.3 ns
(bottom) of hold margin, because it stays on the pins only 3.3 ns and its window closes just
after the capturing edge. The ``DELAYG`` moves the window 0.85 ns later, which leaves the
same margin on both sides of the bottom SRAM. Every margin stays positive for a delay between
0.3 and 1.4 ns (a tap of 9 to 41 ps), so the figure has to be confirmed only that far.

The write-after-read margin is small because the controller inserts idle cycles only
between a write and a following read. If it turns out negative, an idle cycle must be
inserted between a read and a following write as well. A read is issued at the earliest
in the third cycle after a write. Without any idle cycle the device would start to drive
tCLZ after the write's data edge while the FPGA holds the write data for half a period
after it, an overlap of up to 3.2 ns.
