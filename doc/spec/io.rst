ADC capture and time base
=========================

This section describes ``adc_capture`` and ``timebase`` in ``rtl/io`` and settles the points
that *Search backend specification* (sections "ADC capture" and "Sample counting and time")
leaves open. Clocks, resets and crossings are described in *Clocks and resets*.

Capture data path
-----------------

Each of the nine lanes of an ADC (data lanes 0 to 7, frame on lane 8) passes a ``DELAYF``
and an ``IDDRX1F`` clocked by the forwarded bit clock. ``IDDRX1F`` presents the bit taken
on the rising edge as ``Q0`` and the bit taken on the following falling edge as ``Q1``, both
on the next rising edge. Both outputs are registered once more in the fabric.

The frame lane tells which of the two bits is the even sample. With ``slip`` clear the
rising bit is even and each pair is ``(Q0, Q1)`` of one cycle. With ``slip`` set the pair is
``Q1`` of the cycle before followed by ``Q0`` of this cycle. A gearbox turns three pairs
into two words of three samples, with the oldest sample in bits [7:0], and writes them to
the capture FIFO (``capture_fifo``, 32 words). The first word after alignment starts with an
even sample.

Alignment
---------

Alignment runs after every release of the capture reset, after a realign request and
after eight frame errors in a row.

#. Every ``DELAYF`` is loaded with tap 0.
#. For each frame-lane tap from 0 to 127 the lane settles for 8 cycles and is then sampled
   for 64 cycles. A tap is stable when every sample shows the same pair and the pair is
   ``10`` or ``01``.
#. The longest run of stable taps with the same pair is the eye. A run shorter than
   16 taps counts a scan failure and the scan starts again.
#. The frame lane goes to the centre of the eye and each data lane to that tap plus its
   trim, clamped to 0 to 127. Lines move one tap per four cycles.
#. After 8 cycles the frame pair sets ``slip`` (``Q0`` high means the rising bit is even).
#. In operation every pair must show frame ``1`` on the even sample and ``0`` on the odd
   one. Each miss counts a frame error.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - tap step
     - about 25 ps (assumed), so 128 taps cover one bit of 3.2 ns
   * - scan time
     - 128 taps × 78 cycles = 9,984 cycles, 64 µs
   * - placing and locking
     - at most 128 × 4 + 12 cycles, 3.4 µs

The aligner's state is one-hot. Each wait (4, 8 and 64 cycles) has a counter that runs only
in its own states and a registered flag for its last cycle, and the tests that the scan makes
on its run registers are prepared during the samples of each tap, so every state bit is set
from flip-flops through at most two LUTs. Each lane copies the eye centre and forms its own
target (centre plus trim, clamped) in three free-running stages while the lines are held at
tap 0, and each lane has its own registered ``LOADN`` and load and step strobes
(``pipe_copy``), so the lanes share no net but the all-placed test. ``LOADN`` reaches the
lines two cycles after the state that sets it, so ``LOADN`` rises in the third cycle of the
first placing step, and each step moves its lines in its last cycle and the first cycle of
the next step, after the release. The cycle counts of the table do not depend on this
structure.

ADC interface budget
~~~~~~~~~~~~~~~~~~~~

The capture needs no fixed relation between the forwarded clock and the data, because the
scan finds the eye wherever it lies. The budget is therefore a set of limits on the eye and
on the skew between lanes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Note
   * - bit time at 312.5 Mb/s
     - 3,200 ps
     -
   * - reach of the scan
     - 128 taps × 25 ps = 3,200 ps
     - tap step assumed, one bit if it holds
   * - narrowest eye accepted
     - 16 taps, 400 ps
     - ``MIN_EYE``
   * - lane skew a trim can correct
     - ±31 taps, about ±775 ps
     - 6-bit trim
   * - skew beyond half a bit
     - takes a neighbouring sample
     - must be removed by the trim, which the scan cannot see
   * - ADC output skew and jitter
     - not known
     - the ADC part is not named, so these figures are open

The sense of ``DIRECTION`` was not confirmed from vendor documentation. The RTL assumes that
0 adds delay. If the hardware steps the other way, ``CFLAG`` rises while a line is below
tap 127 and the status bit ``direction_fault`` is set.

The simulation models in ``rtl/io/ecp5_models.v`` exist only without ``SYNTHESIS``. Under
Icarus the ``DELAYF`` model delays its input by 25 ps per tap, so the testbench sees a real
eye. Verilator drops overlapping delayed assignments, so under Verilator the model passes
the input through and only counts taps.

Capture ports
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Domain
     - Meaning
   * - ``adc_clk``, ``adc_d``, ``adc_frame``
     - in
     - 1, 8, 1
     - pins
     - forwarded clock, data lanes and frame lane
   * - ``cap_rst``
     - in
     - 1
     - ``cap``
     - capture reset from ``clock_reset``
   * - ``sys_clk``, ``sys_rst``
     - in
     - 1
     - ``sys``
     - clock, and the capture's copy of the ``sys`` reset
   * - ``sys_capture_down``
     - in
     - 1
     - ``sys``
     - the capture clock is lost or its reset is held, so every ``sys_*`` output shows 0
   * - ``chan_clk``, ``chan_rst``
     - in
     - 1
     - ``chan``
     - clock, and the capture's copy of the ``chan`` reset
   * - ``sys_trim``
     - in
     - 48
     - ``sys``
     - signed trim of lane i in taps on ``[6i+5:6i]``, taken at the next alignment
   * - ``sys_realign``
     - in
     - 1
     - ``sys``
     - one-cycle request for a new alignment
   * - ``sys_aligned``
     - out
     - 1
     - ``sys``
     - aligned and writing
   * - ``sys_frame_tap``, ``sys_eye_width``
     - out
     - 7, 8
     - ``sys``
     - frame-lane tap and eye width in taps of the last alignment
   * - ``sys_frame_errors``, ``sys_overflows``
     - out
     - 16
     - ``sys``
     - saturating counts of frame errors and of words refused by a full FIFO
   * - ``sys_align_count``, ``sys_scan_failures``
     - out
     - 8
     - ``sys``
     - alignments done, and scans without an eye of 16 taps
   * - ``sys_direction_fault``
     - out
     - 1
     - ``sys``
     - a delay line reported its end before tap 127
   * - ``rd_en``, ``rd_data``, ``rd_taken``, ``rd_level``, ``aligned``
     - in, out
     - 1, 24, 1, 6, 1
     - ``chan``
     - FIFO read side of *Unit interfaces*

The read side is a unit boundary. ``rd_en`` enters a register of the FIFO, and ``rd_data``,
``rd_taken``, ``rd_level`` and ``aligned`` leave registers, so no logic of the capture lies
on a path to or from the join. A read enable in cycle n is executed at the end of cycle
n + 1 unless the FIFO is empty or blocked, which it is while either side is in reset. In
cycle n + 2 ``rd_data`` holds the word and ``rd_taken`` is high, and ``rd_level`` already
shows the read, because the level register is formed from the next read pointer. A refused
read leaves ``rd_data`` unchanged and ``rd_taken`` low. ``aligned`` is the synchronized state
of the writer and is low in the cycle after every cycle in which the FIFO is blocked. A
reader that issues reads ahead of the level it sees must count the reads of the last two
cycles off ``rd_level``.

``io-capture`` reads in that way and fails if a read is refused by a FIFO that is not
blocked, if ``aligned`` is high in a cycle after one in which the FIFO is blocked, or if the
FIFO was never blocked. ``capture-cut`` elaborates ``adc_capture`` in Yosys and fails if
``rd_en`` drives anything but a flip-flop or if one of the four read-side outputs is driven
by anything but one.

Time base
---------

``timebase`` runs in ``chan`` next to the sample count of ``chan_join``. The joined words
enter it through a register, and the count of the next sample is ``word_n + 3`` after each
word strobe. When the synchronized PPS shows a rising edge, that count is taken as the count
of the edge. The input register, the synchronizer and the edge detection add three to four
``chan`` cycles (about 11 samples) of latency, which is part of the origin.

* **Arming.** An arm request from ``sys`` makes the count of the next PPS edge the origin.
  Edges are then expected at ``origin + k · PPS_SAMPLES``.
* **Window.** An edge within ±6 samples of the expected count is counted and its offset is
  reported. An edge outside the window is counted as early and otherwise ignored. When
  the count passes the expected count by more than 6 without an edge, the second is
  counted anyway and flagged as late.
* **Stopped count.** When no word has come for 64 ``chan`` cycles, both polarizations
  are taken as lost. Time becomes invalid, and edges during the stop are counted as whole
  seconds.
* **Restore.** At the first edge after words return, the count should be the expected
  count, ``origin + edges · PPS_SAMPLES``. ``timebase`` pulses ``count_adjust`` for one
  cycle with ``count_jump`` = expected count − count at the edge. ``chan_join`` registers
  both and adds ``count_jump`` to its sample count after the words already decided. The jump also crosses to ``sys``
  (``sys_jump``, ``sys_jump_valid``) so that the ring writer can move its valid-from
  index.
* **Validity.** ``sys_time_invalid`` is high until the first arming, and from a stop of
  the count until the next arming. A ``chan`` reset clears the arming.

The ``io-capture-time`` testbench runs both captures, ``chan_join`` and the time base with
the PPS tied to the ADC sample index and ``PPS_SAMPLES`` of the reduced configuration. Both
ADCs run 200 ppm slow against ``chan``, so the capture FIFOs run nearly empty, and every
PPS offset must stay inside the ±6 window over six seconds. It then stops the clock of
ADC A, so that FIFO runs dry while the join reads it, resets capture A 2 µs later as the
clock monitor would and lets it realign, then resets capture A again and later ``chan``
while the join reads on. Every word of each polarization is checked against the one before
it, so a word read twice or skipped fails the test. A drift of the ADC reference against
the PPS is not simulated.

The two words of one strobe need not hold the same samples, because each capture starts
writing when its own alignment ends. The specification does not require the two
polarizations to be sample-aligned.

.. list-table:: Time base ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Domain
     - Meaning
   * - ``chan_clk``, ``chan_rst``, ``sys_clk``, ``sys_rst``
     - in
     - 1
     - ``chan``, ``sys``
     - clocks, and the time base's copies of the two resets
   * - ``pps_in``
     - in
     - 1
     - pin
     - observatory PPS
   * - ``word_valid``, ``word_n``
     - in
     - 1, 64
     - ``chan``
     - word strobe and sample count from ``chan_join``
   * - ``count_adjust``, ``count_jump``
     - out
     - 1, 64
     - ``chan``
     - add ``count_jump`` to the sample count in this cycle
   * - ``sys_chan_down``
     - in
     - 1
     - ``sys``
     - a ``chan`` reset is held, so the ``sys_*`` outputs show the reset values of ``chan``
       (not armed, time invalid, counts 0) and no jump is reported
   * - ``sys_arm``
     - in
     - 1
     - ``sys``
     - one-cycle arm request
   * - ``sys_armed``, ``sys_time_invalid``, ``sys_stopped``
     - out
     - 1
     - ``sys``
     - state of the time base
   * - ``sys_origin``
     - out
     - 64
     - ``sys``
     - time origin in ADC samples
   * - ``sys_pps_edges``
     - out
     - 32
     - ``sys``
     - seconds since arming
   * - ``sys_pps_offset``
     - out
     - 16
     - ``sys``
     - signed offset of the last edge from its expected count, saturated
   * - ``sys_pps_early``, ``sys_pps_late``
     - out
     - 16
     - ``sys``
     - saturating counts of early edges and of missing edges
   * - ``sys_jump``, ``sys_jump_valid``
     - out
     - 64, 1
     - ``sys``
     - last count jump, and a one-cycle pulse when a new one is reported
