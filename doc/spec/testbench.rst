Top-level testbench
===================

The top-level testbench runs ``frb_top`` in the reduced configuration under Verilator with
models of the board around it, records what the device does at its ports and at a few
internal streams, and compares the records bit for bit with the bit-exact model. One
scenario is one run of ``tb/top/run_top.py``, which makes the stimulus, runs the simulation,
runs the model tool on the same input and prints one ``PASS`` or ``FAIL`` line per check. It
exits with status 1 when any check fails or cannot be made, including a missing file, a
crash or a time-out.

Structure
---------

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``tb/top/tb_top.sv``
     - clocks with their offsets, PPS, the device, two SRAM models, the monitors
   * - ``tb/top/adc_driver.sv``
     - one ADC: forwarded clock, frame lane and data lanes from a file of codes
   * - ``tb/top/rgmii_phy.sv``
     - the PHY: sends frames from a file at given times, writes every frame it receives
   * - ``tb/models/sram_model.v``
     - pipelined synchronous SRAM with byte writes and protocol checks
   * - ``tb/top/top_stimulus.cpp``
     - ADC codes from the model's injector and the power-up SRAM contents
   * - ``tb/top/run_top.py``
     - scenarios, register requests, the model runs and every comparison
   * - ``tb/top/tb_xcheck.sv``
     - the four-state run under Icarus

The device is compiled with ``FRB_SIM`` and ``FRB_REDUCED``, so ``sim_sys_clk`` and
``sim_chan_clk`` replace the PLL outputs. The RTL and the SRAM model are written for a time
unit of 1 ns and carry no timescale. A file read after a testbench file would inherit the
testbench's unit, so the build forces 1 ns with a precision of 1 fs on every module, and the
testbench writes all its delays with explicit units.

Clocks and time
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Nominal
     - Offset plusarg
   * - ADC A, ADC B bit clocks
     - 156.25 MHz
     - ``ppm_a``, ``ppm_b``
   * - ``osc_25m``, ``sim_sys_clk``, ``sim_chan_clk``
     - 25, 125 and 107.142857 MHz
     - ``ppm_osc``, one offset for all three
   * - ``rgmii_rxc``
     - 125 MHz
     - ``ppm_phy``

The oscillator clocks start with unrelated phases, and ``adc_b_start_ps`` delays ADC B.
PPS rises every ``PPS_SAMPLES`` periods of ADC A's sample clock (100 µs in the reduced
configuration) and stays high for half a period.

Both ADCs are meant to run from one sampling reference. With independent offsets the
polarization on the slower clock is declared lost whenever the other FIFO holds 8 words,
as the specification's joining rule says. At 55 ppm apart this happens every 0.7 ms, so the
scenarios keep the two ADC offsets within a few ppm of each other.

Stimulus
~~~~~~~~

``top_stimulus`` writes the ADC codes of both polarizations as signed bytes, using the
model's ``Injector`` with Gaussian noise of 16 codes, bursts placed by ideal S/N in dual
mode (the ``--burst-snr`` rule of ``frb_model``) and gain steps. It also writes the power-up
contents of both SRAM devices from ``Ring::fill_random``, which the testbench loads into
the SRAM models before the first clock, so sums and cutouts that reach before the
valid-from index can be compared.

The ADC driver reads one code per sample. While its clock is stopped it skips the codes
of the stopped time, because the ADC keeps sampling, so a file index stays tied to time on
both polarizations and a burst arrives at the same time in both.

Register requests are frames in the PHY's send file, each at a given time. A leading
``!`` on a frame makes the PHY send it with a bad frame check sequence. A reset of one
domain is requested by a write to ``CONTROL`` at the time of its frame, and a clock loss by
the stop and start plusargs of the ADC driver.

Plusargs
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Meaning
   * - ``adc_a``, ``adc_b``
     - files of ADC codes
   * - ``sram_t``, ``sram_b``
     - power-up SRAM contents, 36-bit words in hex
   * - ``run_us``
     - run length
   * - ``stop_a_us``, ``start_a_us``, ``stop_a2_us``, ``start_a2_us``
     - up to two stops of ADC A's clock, the same with ``_b`` for ADC B
   * - ``pps_first_us``, ``pps_early_us``
     - first PPS edge, and one extra edge outside the window
   * - ``parity``
     - ``J,DEVICE,ADDRESS,LANE``: the stored parity bit of one lane is inverted once the
       ring has written sample J, as ``frb_model --parity`` does
   * - ``lock_drop_us``, ``lock_drop2_us``, ``lock_drop_ns``
     - up to two drops of the PLL lock and the time for which each forces the lock count of
       the simulation PLL to zero (100 ns unless given). The PLL locks again 16 ``sys``
       cycles after the release, so a drop lasts about 230 ns.
   * - ``trials``
     - trials whose sums are recorded
   * - ``out``
     - folder for the records

The PHY reads ``phy_send.txt`` and writes ``phy_recv.txt`` in the working folder, which
must also hold the ``gen`` tables that the RTL reads at elaboration.

The Verilator options ``+verilator+rand+reset+2`` and ``+verilator+seed+N`` give every
register without an initial value a random initial state, and ``top-powerup`` uses them.

Records
~~~~~~~

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``rtl_joins.txt``
     - the schedule of the joined count: each join with its count and the first 16 words of
       the joining polarization, each leave, ``jump FROM TO`` for a count restore and
       ``chan_reset NEXT DUE`` for the first word after a ``chan`` reset (its count and the
       count that was due)
   * - ``rtl_normalized.txt``
     - normalized samples in the model's format, with the mode of each sample
   * - ``rtl_normalized_times.txt``
     - the time at which each normalized sample was complete
   * - ``rtl_sums.txt``
     - trial sums of the chosen trials in the model's format
   * - ``rtl_raw.txt``
     - raw candidates at the boxcar output
   * - ``rtl_candidates.txt``
     - released candidates at the sifter output
   * - ``rtl_events.txt``
     - one timed event per line, listed below
   * - ``rtl_sram.txt``
     - both SRAM arrays at the end of the run
   * - ``phy_recv.txt``
     - every frame the device sent, with its time

``rtl_sums.txt``, ``rtl_raw.txt`` and ``rtl_candidates.txt`` hold a line ``reset sys`` where
a ``sys`` reset was asserted, as the model's files do.

.. list-table:: Events
   :header-rows: 1

   * - Event
     - Written
   * - ``reset``, ``first_cycle``
     - every edge of each domain reset, and whether an access was offered in the first cycle
       of the domain after a release
   * - ``clock_stop``, ``clock_start``
     - each stop and start of an ADC clock
   * - ``chan_restart``, ``count_step``
     - the same as the ``chan_reset`` and ``jump`` lines of the schedule
   * - ``spectrum``
     - each integrated spectrum that normalization takes, with its mode and the ``sys``
       cycle in which ``mode_valid`` is seen
   * - ``shift_written``
     - each new value of the written copy of ``NORM_SHIFT``, with the ``sys`` cycle in which
       it is first seen (the write cycle plus two)
   * - ``block_reads``
     - each block start (``block_start`` of the engine) with its t0 and the SRAM reads that
       the engine was granted since the one before
   * - ``pll_lock``, ``phy_reset``
     - each change of the PLL lock and of ``phy_rst_n``, with the count of ``osc_25m``
       rising edges so far, and whether ``phy_rst_n`` changed on such an edge
   * - ``time``, ``pps``, ``jump``
     - changes of the time base status and of the PPS counters, and each count jump that
       ``sys`` learns of
   * - ``valid_from``, ``mode``
     - each change of the valid-from index and of the normalization mode
   * - ``norm_shift``
     - ``norm_shift A j J``: the normalizer uses A from integrated sample J on, written at
       each pass decision whose A differs from that of the decision before. After a ``sys``
       reset the decision before counts as one with the reset value ``FRB_NORM_SHIFT``.
   * - ``sys_ring``
     - the last sample committed before a ``sys`` reset, and for that sample, the one before
       and the two after, the channels whose bytes reached the SRAM
   * - ``ring_jump``
     - a commit that the ring writer takes as a jump of the written index
   * - ``reader_view``
     - each new valid-from index with the cutout, channel and word that the cutout reader
       gets back next
   * - ``cand_take``
     - the number, invalid flag and origin of each candidate that the packetizer takes
   * - ``release_drop``
     - each release that the sifter drops because it finds no credit toward the cutout
       reader (state ``RELEASE_WAIT`` with ``release_now`` and no ``cand_room``), with its
       number among all releases of the sifter since the last ``sys`` reset and its fields
       in the format of ``rtl_candidates.txt``
   * - ``cutout_skip``
     - the candidate number of each candidate that the cutout reader takes while its cutout
       queue is full, so that the candidate gets no cutout. Neither this event nor
       ``release_drop`` is written on the netlist of ``gate-smoke``, which keeps neither set
       of nets.
   * - ``bucket``, ``sifter_used``
     - the t0 of each block with the raw-candidate bucket after the addition at its first
       group, and with the most cluster entries in use while the sifter works on it. Neither
       is written on the netlist of ``gate-smoke``.
   * - ``block_start``, ``block_end``, ``ring_written``
     - the t0 of each block as the engine hands out its first and its last trial-sum group,
       and each new written index of the ring writer
   * - ``block_settings``
     - the t0, threshold, trial gap and ``K_w`` of each block when the sifter takes the
       block's start, for the model's replay. It is not written on the netlist of
       ``gate-smoke``, where the model keeps the settings of the scenario.
   * - ``parity_planted``, ``groups``, ``end``
     - the planted parity error, the group holds of the engine and the end of the run with
       its totals

Comparison
----------

The joins are found in the ADC codes by their first words, which must occur exactly once,
and the join schedule, the reset events and the events above become the replay schedule of
``frb_model`` (*Search backend specification*, section "Replay in the model"). The model
then runs on the same codes: once to find how many samples reach the last complete sample
of the RTL, once with that length (the full run), and once for each ``sys`` reset epoch,
ending 96 samples before the last sample committed in that epoch (the short runs). A
reduced block takes about 20 samples in the engine and a cutout of 16 datagrams about 50
samples at the rate limit, so everything a short run releases must have left the device by
the end of its epoch.

Every list is split into epochs at the ``reset sys`` lines, or for datagrams and normalized
samples by the time of each ``sys`` reset, and compared epoch by epoch.

Two outcomes depend on how fast the output drains, which the model does not know, so the
model's lists are brought into line with the ``release_drop`` and ``cutout_skip`` events
of each epoch before they are compared. A dropped release must equal the model's release
of the same number on every field that is compared, and is then removed from the model's
released candidates, candidate datagrams and cutout datagrams. The model's later candidates
are renumbered to the device's, whose numbers trail by the drops before them, and the
candidate numbers of the ``time`` and ``reader_view`` events are taken the other way before
the model runs. A candidate whose cutout was skipped must carry bit 2 of its flags in its
candidate datagram, and its cutout datagrams are removed from the model's list. Nothing
else is relaxed, so a drop or a skip that the testbench did not see makes the lists
differ.

.. list-table::
   :header-rows: 1

   * - Stream
     - Rule
   * - normalized samples
     - Every RTL sample equals the model's sample of the same j, mode, degraded and warm
       flags included, and the RTL holds every model sample up to the last one committed
       in the epoch.
   * - ring contents
     - Every sample still in the ring from the final valid-from index on holds its byte
       with even parity, except the planted error.
   * - trial sums, raw candidates, released candidates
     - The RTL's list of each epoch starts with the short run's list and is a leading part
       of the full run's list. Candidates are compared on all fields, and their flags on
       bit 0, with the dropped releases removed from the model's lists.
   * - candidate datagrams
     - Payloads follow the same rule, with the time state that the packetizer met and bit 2
       set where the cutout was skipped.
   * - cutout datagrams
     - Payloads follow the same rule, without the cutouts that were skipped. A datagram
       marked lost is compared on its first 12 bytes, because the bytes of a lost word are
       not defined. In ``top-backlog`` the short run's list is taken without the cutouts
       of its last 18 candidates (see below).
   * - sequence numbers
     - Sequence numbers of types 1 to 3 are consecutive within each reset epoch, and at
       least one health datagram is sent.
   * - register replies
     - Each expected reply is found after its request by sequence number and checked for
       its status, epoch, echoed operations and the values that are known. A frame that must
       be dropped gets no reply, and no reply is left over.

``--compare-only`` repeats the comparison on the records of an earlier run.
``--corrupt-expected`` changes one byte of the first expected candidate payload, and
``--wrong-event`` gives the model one replay event a step off (a ``chan`` reset, a ``sys``
reset, a count jump, a ring jump, a candidate's origin, or with ``search`` the settings of the
block before for every block), or in ``top-flood`` adds one to
the model's ``DROPPED_CLUSTERS`` from the second block on. ``--wrong-event release_drop``
and ``--wrong-event skip`` leave the first dropped release or the first skipped cutout out of
the accounting above. Each must make the run fail.
Every ``top-*`` recipe runs the comparison again with one or two wrong events on the records
just made and fails unless one of the compared lists or the ``DROPPED_CLUSTERS`` check fails.

Scenarios
---------

.. list-table::
   :header-rows: 1

   * - CI test
     - Content
     - Findings
   * - ``top-smoke``
     - 3.2 ms, both polarizations, noise and three bursts (width 1 at DM 0, width 64, and a
       burst at trial 2 ending on the last sample of a block), random SRAM contents,
       offsets of 35, 30, 12 and −45 ppm, a planted parity error, threshold written over the
       network, a session opened, a repeat, a stale request and a frame with a bad FCS
       whose write must not happen, an arm in mid-traffic, 16 PPS periods with one early
       edge
     - R1, R4, R7, R8, R9, S2
   * - ``top-modes``
     - 3.3 ms. Clock A stops at 0.7 ms and returns at 1.0 ms with a gain step of 2 % and a
       burst during the absence. Both clocks stop from 1.7 to 1.9 ms.
     - R2, R3, R6, S1, S3, S4
   * - ``top-resets``
     - 3.5 ms. ``cap_a`` (0.5 ms), ``cap_b`` (0.8 ms), ``eth_rx`` (1.1 ms), ``sys``
       (1.3 ms) and ``chan`` (2.45 ms) are reset one at a time through ``CONTROL``, with a
       1,000-byte frame in flight across the ``eth_rx`` and ``sys`` releases, a burst
       just before the ``sys`` reset, one a few samples after the valid-from index that it
       sets, and one after the ``chan`` reset
     - R4, R5
   * - ``top-status``
     - 2.3 ms. Clock A stops at 0.6 ms, clock B at 1.0 ms and both at 1.4 ms, each for
       96 µs, with ``STATUS`` read 10 µs before each stop and 5 µs and 45 µs after it.
       ``NORM_SHIFT`` is written to 4 at 1.8 ms. A ``sys`` reset requested at 2.0 ms is
       followed by an open at its release and a read of ``STATUS``, and ``STATUS`` and
       ``NORM_SHIFT`` are read again 150 µs later.
     -
   * - ``top-shift``
     - 2.9 ms. ``NORM_SHIFT`` is written to 16 at 0.7 ms, with the statistics warm at 3,
       and back to 3 at 1.54 ms, two block periods later. A burst follows the return.
     - R4
   * - ``top-powerup``
     - twelve runs of 60 µs from power-up, each with its own random initial state, and
       ``STATUS`` read at 48 µs, before either capture is aligned
     -
   * - ``top-phy``
     - 60 µs, with drops of the PLL lock at 5 µs, before ``phy_rst_n`` rises, and at 40 µs,
       after it has risen
     -
   * - ``top-flood``
     - 18.7 ms, both polarizations, noise of 10 codes and no burst. Once the statistics are
       warm and before the first block, ``THRESHOLD`` is set to 2,500, ``K_W4`` to ``K_W6``
       to 100,000 and ``TRIAL_GAP`` to 0, so S/N saturates at almost every trial and time
       for the 40 blocks that follow. ``RATE_LIMIT`` is set to 100 so that no queued cutout
       outlives the reduced ring, and the cutouts of the last 18 candidates are not
       required. ``DROPPED_CLUSTERS`` is read once every block period.
     -
   * - ``top-backlog``
     - 4.4 ms, both polarizations, noise of 10 codes and no burst. ``THRESHOLD`` is set
       to 960 and ``TRIAL_GAP`` to 0 before the first block, with the widths and
       ``RATE_LIMIT`` at their reset values, so every block releases several clusters of
       noise and their cutouts fill the output from the second block on.
       ``DROPPED_CLUSTERS`` is read once every block period.
     -
   * - ``top-drain``
     - 11.1 ms, both polarizations, noise of 10 codes and no burst, with the settings of
       ``top-flood`` and ``RATE_LIMIT`` at 100. The noise on both ADCs stops at 8,550 µs,
       19 block periods after the first block's last sample is written, and the run goes on
       for six block periods more, so that every cluster is released and sent.
     -
   * - ``top-carry``
     - 4.3 ms, both polarizations, noise of 10 codes, ``THRESHOLD`` at 32,767 from 40 µs and
       one saturated burst of width 1 at trial 39, whose sweep reaches the band bottom at
       t0 + 2 of the third block. At 1.6 ms ``THRESHOLD`` is set to 1,500, ``K_W4`` to
       ``K_W6`` to 119,000 and ``TRIAL_GAP`` to 0, and at 1.82 ms ``chan`` is reset with
       t0 + 125 the next sample to be written. ``RATE_LIMIT`` stays at 40.
     - D7
   * - ``top-xcheck``
     - Icarus, 30 µs after power-up with noise-like ADC codes
     -

Every scenario that is compared with the model also checks that the SRAM models saw no
protocol violation, that the PHY saw no bad frame (one is allowed in ``top-resets``, where a
``sys`` reset may cut a datagram short), and that the boxcar unit took every group of a
trial within three cycles of the one before. Holds are counted separately when the sifter held the boxcar unit's
output in the 32 cycles before, because the engine then waits for the sifter and not for
the boxcar unit.

``top-modes`` measures the time from clock A's return to the first sample in dual mode
against 312.5 µs, the 10 ms of the specification scaled by 2^(INT_LOG2 − 16) so that it
allows the same number of integrated samples. It checks single mode on B while A is absent
and while A is measured (at least 16 samples), a degraded flag on the candidate found
during the absence, time marked invalid while both clocks are stopped, valid-from moved past
the gap, a step of the joined count equal to the reported jump at the first PPS after the
return, and PPS offsets within ±6 samples after it.

``top-resets`` checks that each domain was reset once and alone and that an access was
offered in the first cycle of each domain after its release. The access is data at the
capture pins for ``cap_a`` and ``cap_b``, a capture FIFO write for ``chan`` (in the first
or second capture cycle, because the capture writes two words in three cycles), and a
frame byte on the wire for ``sys`` and ``eth_rx``. It further checks that each capture
reset makes its polarization leave and rejoin, that the frame across the ``eth_rx`` release
gets no reply, that valid-from is set past every sample written before the ``sys`` reset,
that the candidates after the ``sys`` reset are numbered from 0, carry epoch 2 and have no
sweep start before valid-from, that the burst within 64 samples after valid-from is found,
that a new session is issued with epoch 2 and the threshold reads its reset value as the
register map says, and that the joined count does not step back and the arming is lost at
the ``chan`` reset.

``top-status`` checks that bits 4 and 5 of ``STATUS`` are set before each stop, that the
bit of every stopped capture is clear 5 µs and 45 µs after the stop (the clock monitor
raises ``lost`` within 4.1 µs), and that the bit of the running one stays set. Before the
``sys`` reset bits 11:9 read dual and warm. In the first request after the reset they
read 0, and the reply to that request must leave before the first integrated sample after
the reset is normalized, or the check fails. Bits 11:9 read dual and warm again 150 µs
later, as the eighth sample after the reset is warm at ``NORM_SHIFT`` 3. ``NORM_SHIFT``
must change to 4 once before the reset and not again after it, and read 3 in the new
epoch, because a ``norm_shift`` event after the reset would also carry a kept 4 to the
model.

``top-shift`` checks that both writes are accepted with flags 0 and read back, and that
each new value is used, by the ``norm_shift`` events, from the first sample whose
``mode_valid`` is seen five or more cycles after the write (*Interface*, section
"Requests that meet"). The model runs with the schedule of those events, so the
normalized samples are compared bit for bit across both changes. Every sample from the
change to 16 up to the change to 3 must be cold, and every sample after it warm. It further
checks that ``STATUS`` reads dual and cold 60 µs after the write of 16 and dual and warm 60 µs
after the write of 3, that blocks start again after the return with SRAM reads in each,
and that the burst after the return gives a released candidate within two samples of it
whose cluster reaches down to trial 2 or below.
``--wrong-event norm_shift`` gives the model each ``NORM_SHIFT`` change one sample late.

``top-powerup`` and ``top-phy`` are compared on their register replies and on
``phy_rst_n`` only, with no model run. In ``top-powerup`` ``STATUS`` must show neither
capture aligned, no polarization present and bits 11:9 at 0 in every run. A check inside the
RTL that fires in the first 10 ns sees the random state of registers that no reset has
reached yet, so its report is listed and allowed there and the run goes on past it. Every
later report fails the run. Both scenarios check that ``phy_rst_n`` is low at power-up, rises
on the 2^8 + 3rd ``osc_25m`` edge after the lock rises (the lock's edge count plus
3 + 2^8) and at no other time, and falls within three edges of every
drop of lock. A drop before the release restarts the count.
``top-flood`` checks that every block starts within one block period (419.4 µs) of the
writing of its last sample, that no block is skipped, and that at least 40 blocks are so
checked. Each block must be done, at the engine's last group, within L + W(n) of that
write, with ``W(n) = E + 30 · n + 93 · NTRIAL + 80`` clocks and the lag L from ``L' ≤
max(0, L + 30 · (n − B) − s)`` starting at 0 (*Search backend specification*, section
"Sifter budget"), n being the raw candidates that the model sifts in the block. The model
must sift at least ``RAW_BUDGET`` in every block after the first, so the bucket is spent in
every block. Each read of ``DROPPED_CLUSTERS`` must lie between two counts of the model:
the count after the last block that had started before the reply, and the count after the
last block that was due to be done 1 µs before the request, the time allowed for the
counter's path. A release that the device drops for want of room at the cutout reader is
counted by the device and not by the model, so the model's releases that the device's list
lacks are added to the upper bound. Each read is sent 455 µs after the writing of a block's
last sample. A block starts about 69 µs after that write, once the staging is filled, so at
every read the longest block allowed is done and the next has not started. The two counts
are then equal, and the read is compared exactly.

In ``top-backlog`` the model releases 64 candidates in ten blocks, up to 16 in one block,
and each cutout of 16 datagrams takes about 358 µs at the rate limit, so the cutout queue
fills within a few blocks and stays full. With the comparison above, every release that the
device did not drop must have its candidate datagram, equal to the model's except for bit 2
where the cutout was skipped. At the end of the run the device may still hold the cutouts
of the last 18 candidates that it queued (16 in the queue, one being read and the last
chunk of the one before on the link), so the short run's list of cutout datagrams is taken
without those of its last 18 candidates. The scenario further checks that the settings
reply comes before the first block, that at least one cutout was skipped, and that no
release was dropped. Each read of ``DROPPED_CLUSTERS`` is sent between blocks, at the
points of ``top-flood``, and must equal the model's count after the last block that had
started before the reply plus the releases dropped before the request. A read whose last
block ended less than 20 µs before it fails, because its sifter may not be done.
``--wrong-event skip`` is run on the records just made.

The run is kept short because of a third outcome of the output's timing that the model
cannot follow. The reduced ring holds 1,024 samples (6.7 ms), and a cutout that takes the
last place in the queue waits about 5.8 ms for the reader. After such a wait its window has
been overwritten, so the device marks its chunks ``cutout_lost``, while the model reads
every cutout as soon as its window is written. In 4.4 ms the longest wait of a cutout that
is read is 2.5 ms.

``top-drain`` checks the candidate latency under a sustained flood. Every candidate
datagram must leave the device within four block periods (1,677.7 µs at the offset of ADC A)
of the writing of its best member's sample t, taken from the ``ring_written`` events. A
cluster that stays in the table until the end of the block after the one that holds its best
member is released at most 3.4 block periods after that write, two block periods until the
next block is ready and W(``RAW_BURST``) = 564 µs until it is done, and its candidate
datagram then waits at most 26.5 µs at ``RATE_LIMIT`` 100. The scenario also checks that
the settings reach the first block while the statistics are warm, that the model sifts
``RAW_BUDGET`` raw candidates in every block after the first that starts before the stop,
that candidate datagrams leave at least once every four block periods from the first block
to the stop, and that the device sends a candidate datagram for every release of the model.
The flood must have ended before the last blocks, so the model must form no raw candidate in
the blocks that start more than two block periods after the stop, and at least three such
blocks are required. ``--wrong-event time`` is run on the records just made.

The flood is ended at the ADC input, with a gain of 0 on both polarizations. From
the first integrated sample wholly after the stop, the normalizer's output stays at or below
64 in every channel, so no S/N reaches the threshold once a block's boxes and delays lie
after the stop, and the model follows this exactly. ``RATE_LIMIT`` is raised to 100
because clusters released every other block would otherwise keep the cutout queue full, and
its last cutouts would wait until the reduced ring overwrote them, as described above. As in ``top-backlog``, the cutouts of the last 18
candidates are not required at the end of the run.

``top-carry`` checks the candidate latency across a jump of the written index. Block N
(t0 = 140) follows two blocks without raw candidates, so its bucket holds ``RAW_BURST``, and
the burst must form one or two raw candidates, at trial 38 or 39 and t0 + 3 with the
saturated S/N of 32,767. The time range of its entry ends at t0 + 3, and with G = 8 the
sums of the next block can still reach it (t0 + 3 + G + 64 is not before t0 + TBLOCK), so no
release pass of block N frees it and its datagram must leave after the ``chan`` reset. The ``block_settings`` events must show
``THRESHOLD`` 32,767 and G = 8 up to block N and the new settings from the block after the
jump, and the reply to the settings must come after block N has started and before the
reset. When the reset is asserted the written index must be t0 + 124. It must then step once
by 3 or 4, valid-from must move past t0 + 128, and the next block must start at t0 + 132, with
no block at t0 + 64. That block must start with the bucket at ``RAW_BURST`` (the ``bucket``
event), sift more than ``RAW_BUDGET`` raw candidates in the model and have all 16 entries in
use (``sifter_used``). Every candidate datagram must leave within 3.50 block periods
(1,468.0 µs at the offset of ADC A) of the writing of its best member's sample, the bound
for leaving the device in *Search backend specification*, section "Candidate latency". The
burst's own datagram, carried over the jump, must leave within the 2.50 block periods that
the same section gives for an entry carried over a jump, and every release of the model whose best member was written more than 3.50 block periods
before the end of the run must have been sent. ``--wrong-event search`` is run on the
records just made.

The block after the jump cannot spend the whole bucket on noise. Its sums reach back before
valid-from (t0 + 129), and a width w takes part at t only from t + 1 − δ_255(d) ≥ t0 + 129 + w.
The widths of 16 to 64, whose ``K_w`` is raised, therefore take part in 1,300 of the block's
2,560 trial and time pairs, and at the reset values of ``K_W0`` to ``K_W3`` noise almost never
reaches a threshold of 1,500 at the narrower widths. The block sifts 1,126 raw candidates,
and 1,131 in the model with ``K_W4`` to ``K_W6`` at 119,999. A bright burst added to the
block, tried in the model, did not fill the bucket either, because at ``NORM_SHIFT`` 3 the
statistics follow the burst within a few samples and the noise after it forms fewer raw
candidates. A full bucket spent in the block after a jump is therefore derived and not
simulated.

``top-xcheck`` checks on both edges of ``sys`` from 1 µs to 30 µs that no output other than
the SRAM data buses and ``phy_mdio`` (held at high impedance) is unknown or floating, and
that every domain has left reset by the end.

Results
-------

The Verilator build keeps warnings fatal for the RTL and needs no waiver. The results of the
four scenarios, with the wrong events that made each comparison fail, are in the run record
*Top-level scenarios after the credit boundaries*, those of ``top-status``,
``top-shift``, ``top-powerup`` and ``top-phy`` in *Status, NORM_SHIFT and PHY reset
scenarios*, and those of ``top-flood`` before and after the raw-candidate bucket in
*Top-level flood scenario before and after the raw-candidate bucket*, and those of
``top-backlog`` before and after the cutout reader's change in *Top-level backlog scenario
before and after candidates without cutouts*, and those of ``top-carry`` in *Top-level carry
scenario before and after the release of entries left at a jump*. Line coverage is
measured by
``make coverage`` and the smoke test on the synthesized netlist by ``make gate-smoke``, and
each has run records of its own.

The replay takes from the device the points at which each reset or count restore lands
(*Search backend specification*, section "Replay in the model"), so these points are checked
only against the rules above and not against the model. Not covered: the bytes of lost
cutout words, the eye scan with real lane skew (the ``DELAYF`` model passes its input
through under Verilator), PHY management, the lock behaviour of the real PLL (the
simulation PLL locks 16 cycles after start and its lock is dropped only by force), and any
run of the full configuration. Cutouts that wait in a full queue until the reduced ring
overwrites them are not compared, because the model does not know when the reader gets to
them. ``top-flood`` floods from the first block on and never starts a flood with a full bucket,
the case of the largest lag in *Search backend specification*, section "Sifter budget".
