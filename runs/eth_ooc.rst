Out-of-context timing of the Ethernet unit
==========================================

``eth_top`` was synthesized and placed alone with ``flow/ooc_eth.sh`` (Yosys ``synth_ecp5``,
nextpnr-ecp5 out of context, LFE5U-85F, CABGA756, speed grade 8, static placer, seed 1)
against 167 MHz on ``sys_clk`` and 125 MHz on ``eth_rx_clk``. Because nextpnr places DDR cells
only at pads, the build defines ``FRB_OOC``, which replaces the ``IDDRX1F`` and ``ODDRX1F``
cells with fabric flip-flops. The pin timing is therefore not part of these runs.

The first run missed ``sys_clk`` by a wide margin.

::

    ERROR: Max frequency for clock    'sys_clk': 106.86 MHz (FAIL at 167.00 MHz)

The design had been written with whole decisions in one cycle: the packetizer chose a source,
looked up its body length, computed the frame cost and loaded a 384-bit header register in
the same cycle, and the register file decoded the address, checked the value and read the
result in one. Each later run removed the longest path that the report named, as in the
table. Every change was checked with ``make eth-dev-run`` before the next run. Two changes
added latency that the documents now state: register reads take one more cycle, and body
bytes reach the transmitter four cycles after their address instead of three.

.. list-table::
   :header-rows: 1

   * - Run
     - Change before the run
     - ``sys_clk`` MHz
     - Longest ``sys_clk`` path in the report
   * - 1
     - first version
     - 106.9
     - source choice through body length and frame cost (``packetizer``)
   * - 2
     - frame costs as constants per source, reply cost a cycle ahead
     - 118.5
     - write check in ``reg_file``: address decode and value range in one cycle
   * - 3
     - receive checks formed while the frame streams in, request comparisons registered,
       IPv4 frame limits in the preamble, token bucket from registered terms
     - 128.6
     - write check again
   * - 4
     - write check split into value classes and address classes
     - 126.8
     - register read multiplexer
   * - 5
     - reads in two steps, sixteen registers a group
     - 147.3
     - reply buffer EBR output into the body multiplexer
   * - 6
     - RAM outputs registered before the multiplexer
     - 143.0
     - source choice into the 384-bit header load
   * - 7
     - choice registered a cycle before the launch
     - 153.3
     - request length check in ``reg_engine``
   * - 8
     - length check in a state of its own
     - 141.0
     - receive verdict into the enables of the frame fields
   * - 9
     - verdict registered before the fields are loaded
     - 149.1
     - receive byte decode (position compares and payload address)
   * - 10
     - receive position decoded a cycle ahead
     - 149.1
     - frame limits of ``eth_tx`` in one preamble cycle
   * - 11
     - frame limits over three preamble cycles
     - 155.2
     - body address through the RAM address subtraction
   * - 12
     - RAM addresses registered, body latency four cycles
     - 159.8
     - region compares of ``eth_tx`` (three carry chains)
   * - 13
     - region changes by equality with limits set in the preamble
     - 165.3
     - payload buffer EBR output into the request header shift register
   * - 14
     - payload buffer read through a second register
     - 166.3
     - ``empty`` of the shared ``async_fifo`` (Gray decode, subtraction, compare)
   * - 15
     - FIFO read enable tied high
     - 148.2
     - the same FIFO path, placed worse
   * - 16
     - ``eth_rx_fifo`` with registered flags from a Gray compare
     - 164.0
     - IPv4 header checksum, five operands in one step
   * - 17
     - checksum two operands a step
     - 161.4
     - register write address decode into the register enables
   * - 18
     - one-hot write select decoded with the request
     - 154.2
     - 42-to-1 header byte multiplexer of ``eth_tx``
   * - 19
     - header and prefix bytes selected in two steps
     - 166.1
     - operation count compare into the engine state
   * - 20
     - index of the last operation formed in advance
     - 174.8
     - met, but seed 3 of the same netlist reached only 163.6 (register read groups)
   * - 21
     - register reads from groups of eight with a one-hot group select, payload lengths
       per source as constants
     - 174.7
     - met
   * - 22
     - declaration order only (for Icarus), no change of logic
     - 175.9
     - met

The final netlist was then placed with two more seeds. Seed 1 reports:

::

    Info: Max frequency for clock 'eth_rx_clk': 191.75 MHz (PASS at 167.00 MHz)
    Info: Max frequency for clock    'sys_clk': 175.90 MHz (PASS at 167.00 MHz)

.. list-table::
   :header-rows: 1

   * - Seed
     - ``sys_clk`` MHz
     - ``eth_rx_clk`` MHz
   * - 1
     - 175.9
     - 191.8
   * - 2
     - 159.8 (missed)
     - 210.8
   * - 3
     - 182.0
     - 225.3

Seed 2 misses by 0.27 ns. Its longest path runs from the received byte through the header
compares of ``eth_rx_frame`` and the frame gating into the check flags, five LUTs with long
routes. The byte compares could be formed a cycle earlier if more margin is needed. The
spread of 22 MHz between seeds shows that placement, not logic depth alone, now sets the
result.

Runs 14 to 16 showed that the read side of the shared ``async_fifo`` cannot be relied on at
167 MHz, since its ``empty`` passes a Gray decode, a subtraction and a compare in one cycle.
The Ethernet unit now has its own FIFO. Other units that read an ``async_fifo`` in ``sys``
have the same path.

The unit uses 4,088 LUT4 and 573 CCU2C cells, about 5,200 LUTs in all, above the 4,000
estimated for it in the requirements. The largest parts are the register read groups, the
384-bit header register of the packetizer and its loading, and the 64-bit timestamp.

After the MDIO master and the checksum
--------------------------------------

``mdio_master``, the UDP checksum check and the second frame slot of ``eth_rx_frame`` were
then added, and the unit was run again with ``flow/ooc_eth.sh`` on two threads. A run on an
earlier state of ``eth_rx_frame`` met both clocks with seed 1:

::

    Info: Max frequency for clock 'eth_rx_clk': 208.07 MHz (PASS at 167.00 MHz)
    Info: Max frequency for clock    'sys_clk': 176.15 MHz (PASS at 167.00 MHz)

The same run on the present RTL misses ``sys_clk`` by 0.03 ns with seed 1, and a second run
of seed 1 gave the same figures and the same placement checksum:

::

    Info: Max frequency for clock 'eth_rx_clk': 239.01 MHz (PASS at 167.00 MHz)
    ERROR: Max frequency for clock    'sys_clk': 166.17 MHz (FAIL at 167.00 MHz)

The longest path starts at the first-byte flag of the FIFO word, passes the byte index
multiplexer of ``eth_rx_frame`` (0 on a first byte, otherwise the count) and ends in a
register of the byte decode that is formed a cycle ahead of the checks, 6.02 ns in six LUTs,
of which 4.54 ns are routing. The flag and the count could be decoded separately and
combined in the last LUT, which was not tried. The miss stands until a run of seed 1 meets
the clock.

.. list-table::
   :header-rows: 1

   * - Seed
     - ``sys_clk`` MHz, run 22
     - ``sys_clk`` MHz, now
     - ``eth_rx_clk`` MHz, run 22
     - ``eth_rx_clk`` MHz, now
   * - 1
     - 175.9
     - 166.2 (missed)
     - 191.8
     - 239.0
   * - 2
     - 159.8 (missed)
     - 169.1
     - 210.8
     - 190.3
   * - 3
     - 182.0
     - 177.4
     - 225.3
     - 217.6

The unit now uses 4,447 LUT4, 630 CCU2C, 4,817 flip-flops and 2 DP16KD, against 4,088 LUT4
and 573 CCU2C before. No run of the unit inside the whole design was made for these
figures.
