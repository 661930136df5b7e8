Design review
=============

The architecture was reviewed before any design work by reviewers who had no part in it and
saw only the requirements and the plan. A second set of cases (S) came from a later reading
of the plan, a third (L) from faults found later in the flow and the rate runs, and a fourth
(F) from the review of the flow control between units, made before its RTL by a reviewer
who had no part in it, and a fifth (D) from the review of the raw-candidate bucket, the
NORM_SHIFT path, the status reset values and the PHY reset, made after their RTL by a
reviewer who had no part in them. Each finding below is covered by the named test or run. The status
column says whether that test exists and passes at the commit named in the README.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 28 24 7

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Status
   * - R1
     - The engine makes four sums every three clocks but the boxcar unit took one per
       clock, so 160 sums per trial had nowhere to go, and stalling raised the duty to 77 %.
     - serious
     - The boxcar unit takes a group of four sums every three clocks and shares about ten
       multipliers among the 28 products of a group.
     - ``search-dev`` (back-to-back groups), ``engine-unit``, ``top-smoke``, ``make rates``
     - passes
   * - R2
     - An ADC clock returns after 50 ms and its PLL must relock, which alone can take
       longer than the 10 ms resume.
     - serious
     - Capture runs on the forwarded clock with no PLL, and both channelizers run on a clock
       from the oscillator PLL with a word strobe, so no lock lies in the resume path.
     - ``top-modes`` (clock A stopped and returned: dual mode 204 µs after the return against
       312.5 µs, the 10 ms budget scaled to the reduced integration); ``make rates``, case
       ``resume`` (full-size front end, clock A returned 16 times: 3.70 to 3.90 ms)
     - passes
   * - R3
     - With one polarization lost, doubled statistics clip every output to zero, and a sum
       of two copies gives 22.6 codes of spread, so threshold 8 acts as 5.66σ.
     - serious
     - Single mode normalizes the surviving polarization with its own statistics.
     - ``norm-dev``, ``model-front`` mode tests, detection runs in single mode (no false
       candidate in 5 minutes of noise)
     - passes
   * - R4
     - After power-up the SRAM holds random words, half of which pass parity, so every trial
       triggers. After a sys reset, missed ring slots hold 6.87 s old data.
     - serious
     - A valid-from index, set at power-up and sys reset, suppresses sums and marks cutouts
       before it.
     - ``model-back`` valid-from test, ``top-smoke`` with random SRAM contents
     - passes
   * - R5
     - A restarted host is locked out by the stored sequence number, and a reset request
       loses its reply and repeats the reset on every retry.
     - serious
     - Device-issued session numbers, stale status, reset epoch in every reply, self-reset
       after the reply.
     - ``make model`` (register protocol), ``eth-dev``
     - passes
   * - R6
     - A polarization returns with a 1 % gain drift on frozen statistics, offsetting every
       channel by 0.08σ, enough for S/N 10 at width 64 on every trial.
     - moderate
     - Frozen statistics are rescaled by the measured gain ratio before dual mode resumes.
     - ``model-front`` rescale test, ``top-modes`` with a gain step
     - passes
   * - R7
     - The sample count advances three per clock, so an exact PPS check fails two seconds in
       three.
     - moderate
     - PPS checked within ±6 samples, and the three-sample quantization of the origin is
       stated.
     - ``top-smoke`` (drifting clocks, several PPS periods, one early PPS)
     - passes
   * - R8
     - A low-DM candidate late in a block is read while channel 0's window is not yet
       written, so its cutout holds old data.
     - moderate
     - The reader starts after the write pointer has passed the window end and checks both
       ends against the write pointer and valid-from.
     - ``sram-dev``, ``model-back`` cutout tests
     - passes
   * - R9
     - A boxcar ends at t, so a window from t − δ − L/4 gets one sample of lead-in for a
       64-sample burst.
     - moderate
     - Windows start at t − w + 1 − δ_k(d) − L/4.
     - ``model-back`` and ``sram-dev`` with widths 1 and 64
     - passes
   * - R10
     - K_w of 1/(256σ₀√w) makes threshold 8 act as 128σ and overflows its register.
     - moderate
     - K_w nominal 65,536/√w in units where the S/N has 8 fractional bits.
     - calibration run (noise S/N σ within 1.4 % of 1 at every width, both modes)
     - passes
   * - R11
     - Ideal S/N without smearing detects 60 % at S/N 12, and with smearing only 13 % land
       within one trial.
     - serious
     - Ideal S/N is defined on the channelized, smeared data with the best boxcar, the
       population is fixed before any run, and any shortfall stays listed.
     - detection runs on the fixed population (runs/detect-2026-12-21, runs/bursts-20261221,
       runs/bursts-20261221-s6), within one trial and one width step against 95 %
     - target missed
   * - R12
     - Three FIR lanes need 13 EBRs per polarization, not 6, and integration needs two
       read-modify-writes per clock.
     - moderate
     - RAM budget re-derived at about 160 of 208 EBRs.
     - utilization of the full-size synthesis and placement, in the README
     - reported
   * - S1
     - Clock A stops for 1 ms. Its PLL, switched to clock B, needs up to 15 ms to lock, and
       switching back later unlocks it again. If clock B stops before that, both
       polarizations are lost.
     - serious
     - As R2. No PLL is switched or relocked, so neither case can occur.
     - ``top-modes``
     - passes (reduced size)
   * - S2
     - An arm after ten minutes zeroes the sample count, so the engine waits ten minutes for
       data and queued cutouts wait for an old window.
     - serious
     - The count never rewinds. An arm latches the count at the next PPS as the time
       origin, which timestamps subtract.
     - ``top-smoke`` (arm in mid-traffic, search continues)
     - passes
   * - S3
     - A returning polarization is summed for 16 samples before its statistics are
       corrected, giving S/N 132 at trial 0.
     - serious
     - Single mode continues while the gain is measured, and dual mode starts only after
       the rescale. The 3.4 ms are inside the 10 ms budget.
     - ``model-front`` mode tests, ``top-modes``
     - passes
   * - S4
     - Both ADC clocks stop for 20 ms. The count stops, so timestamps are silently late and
       the ring joins data across the gap.
     - serious
     - Time is marked invalid, valid-from moves past the gap, and the count is restored at
       the next PPS from the count of PPS edges since arming.
     - ``top-modes`` (both clocks stopped: time marked invalid, count restored by the PPS
       jump, no frame across the gap); the model does not replay the jump, so the outputs
       after it are checked against the rules and not bit for bit
     - passes, compared with the rules
   * - S5
     - A delayed request of an old session arrives after a restart and is taken as a new
       session, so a later retry executes an arm twice.
     - serious
     - The device issues session numbers and executes only requests that carry the one it
       issued last.
     - ``make model`` (register protocol), ``eth-dev``
     - passes
   * - L1
     - A DSP block holds a ``sys`` and a ``chan`` multiplier. nextpnr moves one clock to
       ``CLK1`` but times every multiplier register from ``CLK0``, so paths inside one domain
       are reported as crossings and a real crossing into the moved multiplier is hidden.
     - serious
     - The crossing check reads each multiplier's clock from the routed netlist when the log
       shows a move, checks paths between two ends of one clock against that clock, and
       fails on a register of another domain that reaches a moved multiplier. With 23
       multipliers per FFT instead of 32 the floorplan gives the sys multipliers DSP blocks
       of their own, and no routed seed moves a multiplier.
     - ``flow-reports-bad`` (moved multipliers, hidden crossing), ``make full``
     - passes; no multiplier moved on the four seeds of 4197cd9
   * - L2
     - Two CI tests link one testbench binary in their own sub-makes side by side, and one
       runs it while the other writes it.
     - moderate
     - Every binary that two tests can build is a prerequisite of both result targets.
     - ``shared-builds``
     - passes
   * - L3
     - The loader is paced to 70 % at its port, but the cutout reader reads on top of it, and
       a device saw 7,714 reads in 10,000 clocks while the rate run printed 70.0 %, counting
       acceptances at the ports.
     - serious
     - Each controller issues at most 7 reads in any 10 of its cycles for all clients, and
       the rate run counts reads where they leave the controller.
     - ``sram-dev`` (fails with the pacer forced open), ``make rates`` (7,000 in the
       busiest 10,000 clocks)
     - passes
   * - F1
     - ``credit_rx`` at a depth that is not a power of two (6, which the round trip calls
       enough) wraps its pointers at 8 but had 6 words of store, so entries 6 and 7 of every
       eight were lost. The bounded order check passed, because reads of missing words were
       left undefined.
     - serious
     - The store has a word for every pointer value. The formal check makes undefined reads
       free values, runs at depth 6, and a copy with the short store must fail it.
     - ``credit-formal``
     - passes
   * - F2
     - A group issued by the engine reaches the boxcar unit's queue 19 clocks later and its
       credit is usable again 25 clocks after the reservation, so 8 credits pass only 889 of
       the 1,000 groups of 3,000 clocks.
     - serious
     - The g stream has 16 credits; 9 keep one group every three clocks. The derivation is in
       the engine's section of the specification.
     - ``engine-unit`` (gaps with 8 credits, none with 9), ``top-smoke`` (groups back to
       back), the full-size block of ``make rates``
     - passes
   * - F3
     - An SRAM issue decided a cycle ahead from head flags registered a cycle earlier misses
       the arbiter's own issues: a queue holding one write is chosen again, an empty queue is
       popped, a stale write reaches the device twice and its port ends with 9 credits.
     - serious
     - The decision counts the issue of the present cycle, and every queue keeps a registered
       next-cycle valid flag. The controller stops a simulation on an issue from an empty
       queue, a queue overflow or a ninth credit.
     - ``sram-dev`` (single writes every 2 to 5 cycles while the loader reads at the pacer
       limit; fails with a decision that ignores its own issue)
     - passes
   * - F4
     - With the read enable entering the capture FIFO through a register and the level
       leaving one, the level seen by ``chan_join`` lacks four reads, not two. A FIFO holding
       one word with no writes is read twice, the second read is refused, and the join
       counts the stale data again as a word.
     - serious
     - The join takes four reads off the level (three in the cycle before the decision, one
       picked in it), and a word counts only with the registered taken flag that the capture
       returns with its data.
     - ``io-capture-time`` (both ADCs 200 ppm slow, so the FIFOs run nearly empty, each
       polarization checked word by word across a capture reset and a chan reset),
       ``io-capture`` (a read refused by a FIFO that is not blocked fails), ``fir-dev``
     - passes
   * - F5
     - ``credit_tx`` showed ready during its reset, so a source could hand over entries that
       were never sent.
     - minor
     - Ready is low in reset, and the sources gate their valid with their reset.
     - ``credit-formal`` (no entry taken in reset)
     - passes
   * - D1
     - A release dropped for want of a credit toward the cutout reader is in the model's
       lists and not in the device's, and the top-level comparison accepted only a leading
       part of the model's lists, so a saturated output (``THRESHOLD`` 960, ``TRIAL_GAP``
       0) failed the released-candidate and datagram checks.
     - moderate
     - The testbench logs every dropped release and every skipped cutout, and the
       comparison removes the dropped releases from the model's lists, renumbers the later
       candidates and accepts bit 2 without a cutout where one was skipped.
     - ``top-backlog``
     - passes
   * - D2
     - A dropped release lost its candidate datagram, which the observatory needs within
       500 ms, although only the cutouts were out of room.
     - moderate
     - The cutout reader takes a candidate whenever its record can go on to the packetizer,
       and when its cutout queue is full it sends the candidate with bit 2 set and no cutout.
     - ``sram-dev`` (17 cutouts waiting, two more candidates sent flagged), ``top-backlog``
     - passes
   * - D3
     - A cluster that gains members in every block, under a flood or persistent
       interference, is never released while it grows, so its candidate can miss 500 ms.
     - moderate
     - At the end of a block every entry whose best member lies before the block is
       released whatever its time range, so every candidate leaves by the end of the block
       after the one that holds its best member, and later members start a new entry.
     - ``top-drain`` (a threshold below the noise for 19 blocks, then drained), model
       search tests
     - passes
   * - D4
     - ``cdc_bus`` could load ``held`` in the cycle after a held reset request rose, while
       the source's reset was clearing it on an untimed path, and show a torn value for a
       cycle.
     - minor
     - Every group loads only while ``dst_down`` is low, and a simulation check stops on a
       load of ``held`` with ``dst_down`` high.
     - ``io-cdc`` (128 rises of ``dst_down`` over the handshake, 30 with a load due)
     - passes
   * - D5
     - Document figures: the PHY reset edge, the delay before ``STATUS`` shows a lost clock,
       the NORM_SHIFT row against "Requests that meet", the record that opens a block and
       the idle sifter at a block start in W(n).
     - minor
     - Corrected in *Interface* and *Search backend specification*.
     - ``top-phy``, ``top-status``, ``top-shift``, ``top-flood``
     - passes
   * - D6
     - No top-level run spends a full bucket, the case of the largest lag (``top-carry``
       starts a block with a full bucket but sifts 1,126 raw candidates in it), and
       ``top-flood`` checks W(n) at the engine's last group, not at the end of the sifter's
       work.
     - minor
     - None yet. A scratch run of a flood from a full bucket sifted 1,536 raw candidates
       and was done 374.3 µs after its block was ready, against W = 564 µs.
     - none in the tree
     - open
   * - D7
     - After a jump of the written index (a chan reset or a count restore), an entry
       carried past a block end waits for the whole block after the jump and its sifting,
       so its candidate can leave later than 500 ms (518 to 542 ms derived at full size).
     - moderate
     - When the engine's next t0 moves past t0 + TBLOCK of the block just sifted, every
       entry left in the table is released before the next block's first record.
     - ``top-carry`` (a carried burst, a chan reset two samples before the next block would
       start, then a flood from a full bucket), model search tests
     - passes
