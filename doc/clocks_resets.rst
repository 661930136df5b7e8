Clocks and resets
=================

The design has five clock domains, and a sixth of a few registers for the PHY reset. One PLL, fed by the 25 MHz board oscillator, makes the
``sys`` and ``chan`` clocks. The two ADC bit clocks and the PHY receive clock come in on
their own pins and drive their logic directly. Every path between two domains passes a
synchronizer, and every reset is asserted at once and released on the clock of its own
domain.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Logic
   * - ``sys``
     - 125 MHz
     - PLL ``CLKOP``
     - normalization, SRAM, de-dispersion, search, Ethernet transmit, registers, clock
       monitor
   * - ``chan``
     - 107.142857 MHz
     - PLL ``CLKOS``
     - polarization joining and sample count, FIR, FFT, power and integration, time base
   * - ``cap_a``
     - 156.25 MHz
     - ``adc_a_clk`` on ``PCLKT7_1``
     - capture of ADC A
   * - ``cap_b``
     - 156.25 MHz
     - ``adc_b_clk`` on ``PCLKT2_1``
     - capture of ADC B
   * - ``eth_rx``
     - 125 MHz (25 or 2.5 MHz at the lower link speeds)
     - ``rgmii_rxc`` on ``PCLKT1_1``
     - RGMII and MAC receive
   * - ``osc``
     - 25 MHz
     - ``osc_25m`` on ``LLC_GPLL0T_IN``
     - PLL reference, PHY reset counter

The LPF gives a ``FREQUENCY`` to ``osc_25m`` and to the three clock ports, each equal to the
table above. nextpnr derives the constraints of ``sys`` and ``chan`` from the PLL settings,
so every clock is timed. ``scripts/check_flow.py`` compares every ``FREQUENCY`` of the LPF
with this table.

PLL settings
~~~~~~~~~~~~

The PLL is the ``EHXPLLL`` in ``clock_reset``, fed from the dedicated input of the
lower-left PLL with feedback from ``CLKOP``.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Result
   * - ``CLKI_DIV``
     - 1
     - phase detector at 25 MHz
   * - ``CLKFB_DIV``
     - 5
     - ``CLKOP`` = 25 MHz × 5 = 125 MHz
   * - ``CLKOP_DIV``
     - 6
     - VCO = 125 MHz × 6 = 750 MHz
   * - ``CLKOS_DIV``
     - 7
     - ``CLKOS`` = 750 MHz / 7 = 107.142857 MHz

.. list-table:: Limits from the *ECP5 and ECP5-5G Family Data Sheet*, table "sysCLOCK PLL Timing"
   :header-rows: 1

   * - Quantity
     - Value
     - Limit
     - Margin
   * - phase detector input
     - 25 MHz
     - 3.125 to 400 MHz (assumed)
     - wide
   * - VCO
     - 750 MHz
     - 400 to 800 MHz (assumed)
     - 50 MHz below the top
   * - outputs
     - 125 and 107.14 MHz
     - 3.125 to 400 MHz (assumed)
     - wide

The data sheet was not at hand when these settings were made. The limits marked assumed are
the ones the Project Trellis PLL calculator applies, and they must be checked against the
table before release. The loop filter attributes (``ICP_CURRENT``, ``LPF_RESISTOR``,
``MFG_ENABLE_FILTEROPAMP``, ``MFG_GMCREF_SEL``) are the values that calculator writes and
are equally unconfirmed. The output phases do not matter, because nothing crosses between
``sys`` and ``chan`` except through a synchronizer.

Channelizer clock margin
~~~~~~~~~~~~~~~~~~~~~~~~

Each capture FIFO delivers words of three samples at 312.5 MS/s / 3 = 104.1667 M words/s.
``chan_join`` can take a word in every ``chan`` cycle, and the only cycles that can take
none are the cycle of a count adjust and the cycle of a gap word, two for each count restore
and one for each loss of the last polarization, a few in a second at most. The ``chan``
clock therefore needs only to exceed the word rate times (1 + Δ), where Δ is the largest
offset of the ADC reference from the board oscillator. Neither part is named, and Δ is taken
as 100 ppm (assumed), the offset of the capture rate runs, so the ``chan`` clock must be at
least 104.1771 MHz.

The ``sys`` clock fixes the VCO. With 125 MHz on ``CLKOP`` the VCO is 125 MHz × ``CLKOP_DIV``
and must lie within 400 to 800 MHz, so it is 500, 625 or 750 MHz, and ``CLKOS`` is one of
these divided by an integer.

.. list-table::
   :header-rows: 1

   * - VCO
     - ``CLKOS_DIV``
     - ``chan``
     - Margin over the word rate
   * - 625 MHz
     - 6
     - 104.1667 MHz
     - none, too slow as soon as the ADC reference runs fast
   * - 750 MHz
     - 7
     - 107.1429 MHz
     - 2.86 %, a word on 35 of every 36 cycles (97.22 %)
   * - 500 MHz
     - 4
     - 125 MHz
     - 20 %

No setting of this PLL lies between the word rate and 107.142857 MHz, so the ``chan`` clock
stays there. A second ``EHXPLLL`` for ``chan`` alone could make 105.0 MHz (``CLKI_DIV`` 5,
``CLKFB_DIV`` 21, ``CLKOP_DIV`` 6, VCO 630 MHz), 0.8 % above the word rate. It would add a
PLL and a second lock to the reset plan for a period 0.19 ns longer, and it was not made.

A gap of n cycles without a read leaves about n words more in each FIFO, and the margin
drains them again in n / 0.0286 cycles, 70 cycles for a count restore.

Capture FIFO depth
~~~~~~~~~~~~~~~~~~

A FIFO fills most while its polarization waits for the other one, which ``chan_join``
declares lost when the waiting FIFO holds 8 words by its count (*Channelizer front end and
normalization*, section "Polarization joining"). That count is low by the reads of the last
four cycles, the writes that have not yet reached the read side (two synchronizer stages and
the level register, about 4 words) and the reads that have not yet reached the write side
(about 2 words). The writer can therefore see 8 + 4 + 4 + 2 = 18 words before the loss
takes effect, more than a FIFO of 16 words holds. The FIFO therefore holds 32 words. Its
write side refuses a word when the fill of the cycle before was 31 or more, because that test
is registered and one write may have followed it. The fills seen in the rate runs are in the
run record *Capture, join and time base placed alone with registered boundaries*, section
"Rate runs of the front end".

ADC clocks
~~~~~~~~~~

Each forwarded bit clock is used as it arrives, through the primary clock network that
nextpnr promotes it to. Its ``IDDRX1F`` registers and the capture logic run on it, and the
only way out of the domain is the capture FIFO and the status crossings listed below. A
stopped ADC clock therefore stops only its own capture.

Clock monitor
-------------

``clock_monitor`` runs in ``sys`` and watches ``cap_a``, ``cap_b`` and ``eth_rx``. In each
watched domain a free-running three-bit counter divides the clock by eight, and its top bit
crosses to ``sys`` through a two-stage synchronizer. The counter has no reset, because the
reset of the watched domain depends on the monitor.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Derivation
   * - frequency gate
     - 125,000 ``sys`` cycles (1 ms)
     - toggle edges × 4 = cycles per ms = kHz
   * - frequency resolution
     - 4 kHz
     - one toggle edge is four cycles of the watched clock
   * - loss after
     - 512 ``sys`` cycles without an edge (4.1 µs)
     - a 156.25 MHz clock makes an edge every 25.6 ns
   * - present again after
     - 256 edges without a gap (6.6 µs at 156.25 MHz)
     -
   * - slowest clock seen as present
     - about 1 MHz
     - four periods must fit in 4.1 µs, so 2.5 MHz (10 Mb/s) passes
   * - fastest clock measured
     - 250 MHz
     - each toggle level must be seen by two ``sys`` samples

The outputs are ``lost`` and a one-cycle ``lost_event`` per clock, and ``frequency_khz``
(18 bits per clock) with ``frequency_update`` at the end of each gate. ``lost`` is high
from power-up until the clock has been seen.

Loss and return of an ADC clock
-------------------------------

When an ADC clock stops, the monitor raises ``lost`` within 4.1 µs and ``clock_reset``
asserts the reset of that capture domain. The capture FIFO then shows empty to ``chan``
and ``aligned`` falls, so ``chan_join`` declares the polarization lost and the other one
goes on alone. When the clock returns, nothing is reconfigured. The steps to full dual
operation are these.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - monitor sees the clock again (256 edges)
     - 6.6 µs
   * - capture reset released (5 cycles)
     - 32 ns
   * - tap scan, 128 taps × 78 cycles, then placing and locking
     - 67 µs
   * - ``chan_join`` rejoin after one drain and 4 words
     - below 1 µs
   * - first valid integration (FIR history of 8 frames, then one full integration)
     - at most 0.43 ms
   * - gain measurement of 16 integrated samples
     - 3.36 ms
   * - dual mode from the next integrated sample
     - 0.21 ms
   * - total
     - about 4.1 ms, against the limit of 10 ms

The first two steps are checked by the ``io-clocks`` testbench, up to the reset output of
``clock_reset``, and the scan time by ``io-capture``. The whole sequence is measured by the
resume case of *Rate runs*.

Time base
---------

``timebase`` runs in ``chan``. It keeps the count of the next sample from the joined words
and takes each rising edge of ``pps_in`` after a two-stage synchronizer. The count at an
edge is compared with the count expected for it, which is the count at the armed edge plus
a whole number of ``PPS_SAMPLES``. An edge within 6 samples of the expected count is in
its window, is counted, and moves the expected count on by one second. An edge outside the
window is counted as early and moves nothing. The wide arithmetic is spread over the
cycles after the edge, and each decision is a one-bit action that the wide registers take
in the next cycle. The table shows the steps for an edge whose synchronized rise is seen in
cycle r.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - r
     - the count of the next sample becomes the edge count
   * - r + 1
     - edge count minus expected count registered
   * - r + 2
     - bits 63 to 15 of the difference tested in four groups, bits 15 to 0 against the window
   * - r + 3
     - groups gathered, edge decided (arm, restore, in window or early), 16-bit offset formed
   * - r + 4
     - status, origin and expected count updated
   * - r + 5
     - ``count_adjust`` high for one cycle after a restore

The origin latched by an arm is the edge count of cycle r. A rise seen in cycles r + 1 to
r + 3 of a taken edge is ignored, because that edge's offset must be taken against an
expected count that no other edge moves. Only a glitch can come so close (28 ns).

When the count passes the expected count by more than 6 samples with no edge, the second is
counted as late and the expected count moves on. The late test reads a difference that
trails the count by two cycles, and the expected count moves a cycle after each decision.
The test is therefore not made in the three cycles after a move has been decided, nor while
an edge is between cycles r and r + 3, because the edge is decided first.

The count is stopped after 64 ``chan`` cycles without a word. While it is stopped, each edge
of an armed time base counts as a whole second, and time is flagged invalid until the next
arm. At the first edge with data after a stop the count is restored, with ``count_jump``
equal to the expected count minus the edge count. ``io-timebase`` covers arming, edges in
and out of the window, a missing edge, a stop with its restore, and each reset alone.

Clock-domain crossings
----------------------

The table lists every crossing of the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 14 24 35 22

   * - No.
     - From, to
     - Signal
     - Synchronizer
     - Unit
   * - 1
     - ``cap_a``, ``cap_b`` to ``chan``
     - capture words
     - ``capture_fifo`` of 32 words of 24 bits, Gray pointers through two stages each way
     - ``adc_capture``
   * - 2
     - ``cap`` to ``chan``
     - ``aligned``
     - two-stage ``sync_bit`` on a level, then a register with the FIFO's blocked state
     - ``adc_capture``
   * - 3
     - ``sys`` to ``cap``
     - lane trims, 48 bits
     - ``cdc_bus``: held register, request and acknowledge toggles through two stages
     - ``adc_capture``
   * - 4
     - ``sys`` to ``cap``
     - realign request
     - ``cdc_pulse``: toggle through two stages, edge detected
     - ``adc_capture``
   * - 5
     - ``cap`` to ``sys``
     - capture status, 65 bits
     - two ``cdc_bus`` of 33 and 32 bits, each field whole in one of them, showing reset
       values while the ``sys`` side knows the capture domain to be down
     - ``adc_capture``
   * - 6
     - ``cap_a``, ``cap_b``, ``eth_rx`` to ``sys``
     - clock divided by eight
     - two-stage ``sync_bit``
     - ``clock_monitor``
   * - 7
     - ``sys`` to every domain
     - reset requests, clock loss, PLL lock
     - ``reset_sync``: asserted at once, released after three cycles of the domain clock
     - ``clock_reset``
   * - 8
     - PLL lock to ``sys``
     - ``pll_locked`` for the ``STATUS`` register
     - two-stage ``sync_bit`` (``lock_sync``)
     - ``frb_top``
   * - 9
     - pin to ``chan``
     - ``pps_in``
     - two-stage ``sync_bit``, rising edge detected after it
     - ``timebase``
   * - 10
     - ``sys`` to ``chan``
     - arm request
     - ``cdc_pulse``
     - ``timebase``
   * - 11
     - ``chan`` to ``sys``
     - time base status and count jump, 219 bits
     - ``cdc_bus``, showing reset values while a ``chan`` reset request is held, jump
       reported when its count steps by one
     - ``timebase``
   * - 12
     - ``chan`` to ``sys``
     - presence flags of ``chan_join``, 2 bits
     - one two-stage ``sync_bit`` per flag (``present_sync_a``, ``present_sync_b``), cleared
       after it while a ``chan`` reset request is held. Each flag is a level shown only in
       ``STATUS``, so the two need not agree in any cycle.
     - ``frb_top``
   * - 13
     - ``chan`` to ``sys``
     - integrated spectra
     - two-bank RAM with 2-bit Gray write and read pointers through two stages, a clear
       request and acknowledge, and the ``sys`` reset state synchronized into ``chan``
     - ``power_integrate``
   * - 14
     - ``chan`` to ``sys``
     - spectrum headers, j and both validity bits, 34 bits in each of two entries
     - none, a distributed RAM of two entries written on ``chan`` and read on ``sys``. An
       entry is written in the cycle in which the write pointer moves past it and is read
       only after ``sys`` has seen that move through the two pointer stages of row 13.
       ``chan`` writes the entry again only after ``sys`` has released the bank, which
       needs the read pointer through two stages.
     - ``power_integrate``
   * - 15
     - ``chan`` to ``sys``
     - whether ``status_dropped`` is non-zero, 1 bit
     - two-stage ``sync_bit`` (``dropped_sync``) from a ``chan`` register that holds the
       test for non-zero, cleared after it while a ``chan`` reset request is held
     - ``frb_top``
   * - 16
     - ``eth_rx`` to ``sys``
     - received bytes with their frame flags, 11 bits
     - ``eth_rx_fifo`` of 16 words, Gray pointers through two stages each way, and each
       side's reset through two stages into the other side
     - ``eth_top``
   * - 17
     - ``eth_rx`` to ``sys``
     - ``eth_rx`` reset, to abandon a frame in flight
     - two-stage ``sync_bit``
     - ``eth_rx_frame``
   * - 18
     - pin to ``sys``
     - ``phy_mdio``
     - two-stage ``sync_bit``, sampled at least 196 ns after a PHY within the 300 ns output
       delay of clause 22 has changed it
     - ``mdio_master``
   * - 19
     - PLL lock to ``osc``
     - ``pll_locked`` for the PHY reset counter
     - two-stage ``sync_bit`` (``phy_lock_sync``)
     - ``clock_reset``

A ``cdc_bus`` takes a new value only when the previous one has been acknowledged, so its
held register is still for at least two destination cycles before the destination samples
it. A source reset clears the request toggle, and the destination cannot tell that from a
transfer that has not arrived, so it takes a ``dst_down`` input from its own domain. While
``dst_down`` is high, the destination registers hold the source's reset values, and a value
that arrives meanwhile is dropped. The source's reset clears the held register at once, on
a path that is not timed, so no destination register takes the held register in a cycle in
which ``dst_down`` is high. A load decided in the cycle before ``dst_down`` rises is
dropped, the registers keep their last value for one more cycle and then take the reset
values, and ``dst_update`` marks only the change to the reset values. The handshake goes on,
so the source's next value after ``dst_down`` falls is shown within one round trip. The
destination's own reset enters the load decision through a register, so after that reset
the first load is decided in the second cycle.
``io-cdc`` raises ``dst_down`` 128 times at phases spread over the handshake, at least 16
of them with a load due at the next edge, with the source reset following it after up to
6 ns, and checks that no value is loaded in its first cycle,
that the reset value is shown from the second, and that ``dst_update`` marks it exactly once.
The simulation stops if a group loads the held register while ``dst_down`` is high. In ``sys``, a capture domain is down while
the clock monitor's ``lost`` flag of its clock or the held register request of its reset is
high, and ``chan`` is down while its held request is high. ``dst_update`` marks the change
to the reset values as it marks a new value, and the time base reports no count jump from
it. A ``cdc_pulse`` keeps its toggle through a source reset, so a reset never makes a
pulse, and its destination learns the toggle level in the first cycle after its own reset.
Pulses closer together than about four destination cycles merge.

Routed delay bound
~~~~~~~~~~~~~~~~~~

Every path between two clocks must have a routed delay below the shorter of the two clock
periods (6.4 ns wherever an ADC clock is involved, 8 ns between ``sys``, ``eth_rx`` and
``chan``). Below that bound the bits of a Gray pointer settle within one source cycle, so a
synchronizer samples one of two adjacent codes, and a held ``cdc_bus`` value is settled
before its request is seen. nextpnr prints the worst routed delay for each ordered pair of
clocks after routing, and ``scripts/check_crossings.py`` checks each of them against the
bound, taking the periods from the clock table. It also fails when a pair of domains has a
routed path but no row in the crossing table above. A row whose synchronizer is an
``async_fifo`` or a ``cdc_bus``, or sends an acknowledge back, counts for both directions.
The check sees only the worst path of each pair, and paths from or to a port (``<async>``
in the log) are not checked. No MTBF figure for the two-stage synchronizers has been
computed.

The multipliers of one DSP block share four clock lines. When registered multipliers of
``sys`` and ``chan`` are placed in one block, nextpnr moves the clock of some of them from
``CLK0`` to ``CLK1`` and logs each move, but nextpnr-ecp5 0.11.1 still times every
multiplier register from ``CLK0``, which now carries the other domain's clock. A path
between such a multiplier and a register of its own domain is then reported as a crossing,
and a real crossing into it would be reported as a path inside one domain. The check
therefore reads the routed netlist whenever the log shows a move. It takes the clock of each
multiplier from its ``REG_*_CLK`` settings, checks a reported path whose two ends share one
clock against that clock's own period, and fails when a register of another domain reaches
such a multiplier through logic. Paths between two multipliers moved off the same clock are
timed as that clock, so they are bounded by its worst path, which must then be within their
own period. A reported path that is not a crossing hides the real crossings of its pair,
which are then known only to be no longer than it, so the pair still fails when that delay
reaches the bound.

Resets
------

.. list-table::
   :header-rows: 1

   * - Domain
     - Asserted by
     - Released on
   * - ``sys``
     - PLL not locked (power-up), held register request
     - ``sys``, three cycles after the sources drop
   * - monitor
     - PLL not locked (power-up)
     - ``sys``
   * - ``chan``
     - PLL not locked (power-up), held register request
     - ``chan``
   * - ``cap_a``, ``cap_b``
     - monitor reset, loss of the ADC clock, held register request
     - the ADC clock
   * - ``eth_rx``
     - monitor reset, loss of ``rgmii_rxc``, held register request
     - ``rgmii_rxc``
   * - PHY (``phy_rst_n`` low)
     - power-up, PLL not locked
     - ``osc``, after 2^18 cycles of lock (2^8 reduced)

The monitor has its own reset, which only the PLL drives, so a ``sys`` reset does not reset
the capture or receive domains through a false clock loss. A stopped clock holds its domain
in reset until the monitor has seen it again.

Each reset alone has these effects at the crossings of this area.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect on traffic in flight
   * - ``cap_a`` or ``cap_b``
     - The capture FIFO refuses writes and shows empty to ``chan`` until both sides are
       out of reset, and ``aligned`` falls, so ``chan_join`` drops the polarization. After
       release the capture scans again and writes only once aligned. Its status counters
       restart at zero.
   * - ``chan``
     - The capture FIFOs refuse writes (the capture counts overflows) and show empty. The
       capture keeps its alignment. The time base loses its arming and shows time invalid
       until the next arm. No count jump is reported.
   * - ``sys``
     - Capture status and time base values read in ``sys`` restart from their reset values
       and are refreshed within a few cycles. A pending arm request is kept, the arming in
       ``chan`` is kept, and no count jump is reported.
   * - ``eth_rx``
     - The receive FIFO is emptied and the frame in flight is abandoned.

The two sides of an ``async_fifo`` see each other's reset through a two-stage synchronizer,
so a side can stay blocked for two of its cycles after its own reset ends. A read or write
in the first cycle after a reset is refused in that case and taken in the next cycle that
the FIFO allows. ``io-capture`` resets ``cap`` and ``chan`` in mid-traffic and reads in
every cycle across the release, ``io-clocks`` requests each reset alone and stops the ADC A
clock for 50 µs, and ``io-timebase`` resets ``sys`` and ``chan`` alone while armed.

Register-requested resets
~~~~~~~~~~~~~~~~~~~~~~~~~

The register file sends each requested reset to ``clock_reset`` as a request of one ``sys``
cycle, after the reply of its request has left. ``clock_reset`` holds the request in a
five-bit register with a four-bit counter for 16 ``sys`` cycles, and the held bit drives the
asynchronous input of that domain's ``reset_sync``. The hold is clocked by ``sys`` and reset
only by the monitor reset, so a ``sys`` reset that it requests cannot cut it short, and it
starts and ends on a ``sys`` edge. A request that arrives while one is held adds its domains
and restarts the count.

The register file itself is reset by ``sys``. If it held the request, a ``sys`` reset would
clear its own source within the same cycle, and the result would be a pulse whose length
depends on the routing, shorter than the recovery time of the synchronizer and seen by one
part of the domain and not another. No reset request may therefore come from logic that the
requested reset clears. The ``reset-loop`` test elaborates the whole design as
``synth_ecp5`` does up to its check pass and fails on any logic loop that Yosys reports,
which includes a path through an asynchronous reset. ``reset-loop-bad`` runs the same check
on a request flip-flop that its own reset clears and must see the loop reported.

.. list-table:: Length of a register-requested reset
   :header-rows: 1

   * - Domain
     - Asserted
     - Length
   * - ``sys``
     - on the ``sys`` edge after the request
     - 19 ``sys`` cycles (152 ns), 16 held and 3 to release
   * - ``chan``, ``cap_a``, ``cap_b``, ``eth_rx``
     - on the same ``sys`` edge, asynchronously to the domain
     - 16 ``sys`` cycles (128 ns) and then 2 to 3 cycles of the domain clock

``io-clocks`` sends each request for one cycle from a flip-flop that the ``sys`` reset
clears, as the register file does, and checks that only the requested domain resets and
that each length lies within the table.

Reset distribution
~~~~~~~~~~~~~~~~~~

The ``sys`` and ``chan`` resets of ``clock_reset`` are roots that drive no unit directly.
``frb_top`` gives every unit its own registered copy of each reset it uses, a
``reset_copy`` instance named ``u_sys_rst_<unit>`` or ``u_chan_rst_<unit>``. A copy is a chain
of two flip-flops that the root sets asynchronously and that clear on the next two edges of
their clock after the root has cleared. Every copy therefore asserts with the root and
leaves reset exactly two clocks after it, so all units of a domain still leave reset on the
same edge. The placer puts the first flip-flop of a chain between the root and the unit, so
that no net of the tree has to cross the whole die in one clock.
The ``sys_rst`` and ``chan_rst`` nets of ``frb_top``, which its own logic and the top-level
testbench use, are copies as well.

.. list-table::
   :header-rows: 1

   * - Root
     - Copies
   * - ``sys``
     - ``top``, ``cap_a``, ``cap_b``, ``time``, ``power``, ``norm``, ``sram_t``, ``sram_b``,
       ``ring``, ``engine``, ``boxcar``, ``sifter``, ``cutout``
   * - ``chan``
     - ``top``, ``cap_a``, ``cap_b``, ``join``, ``time``, ``coef``, ``fir_a``, ``fir_b``,
       ``fft_a``, ``fft_b``, ``power``

The coefficient table, both FIRs, both FFTs and the chan side of the power unit split their
copy again inside: one ``reset_copy`` in each FIR and in the coefficient table, ten in each
FFT (input buffer, eight stages with their commutators, unpacking) and three in the power
unit (each polarization and the pairing logic). Their control state leaves reset four
cycles after the root, with that of ``chan_join`` and ``timebase``.

nextpnr times the release at the LSR input of each flip-flop like a data input within one
clock period, so a single reset net spread over the die cannot meet it (run record *Full
place and route with the hard-block floorplan*). The ``sys`` root drives the two flip-flops
of each of 35 copies (13 in ``frb_top`` and 22 in the Ethernet modules), 70 in all, and the
``chan`` root those of 31 copies (5 in ``frb_top`` and 26 in the channelizer units), 62 in
all. Each copy drives the flip-flops of one unit or one part of a unit only. ``reset_copy``
is marked ``keep_hierarchy`` and its registers ``keep``, because Yosys would otherwise merge
the identical copies back into one register.

The units thus see each reset two ``sys`` or ``chan`` cycles longer than the root. A
register-requested ``sys`` reset lasts 21 ``sys`` cycles at the units, against the 19 of the
table above, and every unit leaves a ``sys`` or ``chan`` reset five cycles of its clock
after the sources drop. A crossing takes the reset of its other side through a synchronizer,
so a lag of two cycles on each side changes nothing that the crossing relies on. The
``eth_rx`` reset is not copied, because it drives only the logic of one small unit.

``chan_join`` and ``timebase`` split their copies again, with a ``reset_copy`` for each
group of their registers (control, status counts, the values of the time base, the sending
and receiving sides of its crossing), and ``clock_monitor`` has one for its gate and one for
each watched clock. No reset net of these units reaches more than about 100 flip-flops but
the two ``cdc_bus`` registers of the time base status (262 and 263). ``chan_join`` and
``timebase`` leave reset seven cycles after the sources drop, with the channelizer units and
two after the copies of the captures. Nothing passes between them and the captures
meanwhile, because
every stream that they drive is idle in reset and the valid, level and flag inputs of every
stream into them enter registers that they clear.

Most ``sys`` units split their copy again inside, so that only control state is reset and
no reset net reaches more than about a hundred flip-flops: the engine (eight copies), the
boxcar unit and the sifter (three each), the normalizer (five) and the ring writer and SRAM
controllers (one-stage copies, ``sram_reset_copy``). The Ethernet unit takes the ``sys``
root and makes two-stage copies in each of its modules. Inside these units control state
therefore leaves reset two to four cycles after the root, and datapath registers have no
reset at all.

Each credit boundary between two units (see *Flow control between units* in the
specification) needs its sink to leave reset no later than its source, because an entry
sent to a sink that is still in reset would be lost with its credit. The two ends of every
boundary take copies of equal depth, except the sifter's released candidates, whose sink
in the cutout reader leaves reset two cycles before the sifter's source, which is safe.

The ``cap_a`` and ``cap_b`` resets end inside ``adc_capture``, in six ``reset_copy``
chains on the ADC clock that the reset from ``clock_reset`` sets asynchronously. Each drives
one part of the capture.

.. list-table::
   :header-rows: 1

   * - Copy
     - Logic
   * - ``align_rst``
     - control of ``adc_align``
   * - ``status_rst``
     - status of ``adc_align`` (frame tap, eye width, counts, direction fault)
   * - ``word_rst``
     - word packing, overflow count, write side of the capture FIFO
   * - ``receive_rst``
     - receiving side of the trim and realign crossings
   * - ``send_rst``, ``send_eye_rst``
     - sending sides of the two status crossings

The synchronizer in ``clock_reset`` may be placed far from the capture, which sits next to
its own pins at one edge of the die. Only the asynchronous assertion then crosses that
distance, and the release is timed from the copies among their loads. A capture leaves
reset two cycles of its ADC clock after the ``cap_a_rst`` or ``cap_b_rst`` output of
``clock_reset``, five cycles after the sources drop. The scan, placing and word data of the
capture have no reset, because each of them is written before it is read.

Port summary
------------

.. list-table:: ``clock_reset``
   :header-rows: 1

   * - Port
     - Dir
     - Domain
     - Meaning
   * - ``osc_25m``
     - in
     - pin
     - board oscillator, to the PLL and the PHY reset counter
   * - ``sim_sys_clk``, ``sim_chan_clk``
     - in
     -
     - simulation only (``FRB_SIM``), replace the PLL outputs
   * - ``cap_a_clk``, ``cap_b_clk``, ``eth_rx_clk``
     - in
     - pin
     - clocks whose resets are made here
   * - ``*_rst_req``
     - in
     - ``sys``
     - reset request per domain, one cycle is enough, held here for 16 cycles
   * - ``cap_a_lost``, ``cap_b_lost``, ``eth_rx_lost``
     - in
     - ``sys``
     - from ``clock_monitor``
   * - ``sys_clk``, ``chan_clk``
     - out
     -
     - PLL outputs
   * - ``pll_locked``
     - out
     - none
     - PLL lock, unsynchronized
   * - ``mon_rst``
     - out
     - ``sys``
     - reset of ``clock_monitor``
   * - ``sys_rst``, ``chan_rst``, ``cap_a_rst``, ``cap_b_rst``, ``eth_rx_rst``
     - out
     - own
     - domain resets, active high
   * - ``held_request``
     - out
     - ``sys``
     - the held register requests, ``{eth_rx, cap_b, cap_a, chan, sys}``
   * - ``phy_rst_n``
     - out
     - ``osc``
     - PHY reset, active low

.. list-table:: ``clock_monitor``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst``
     - in
     - 1
     - ``sys`` and ``mon_rst``
   * - ``watched``
     - in
     - 3
     - ``{eth_rx, cap_b, cap_a}`` clocks
   * - ``lost``, ``lost_event``
     - out
     - 3
     - clock absent, and the cycle it was found absent
   * - ``frequency_khz``
     - out
     - 54
     - 18 bits per clock, clock i on ``[18i+17:18i]``
   * - ``frequency_update``
     - out
     - 1
     - new frequencies, once per millisecond
