Back-end model
==============

The back end of the bit-exact model takes normalized spectra and produces trial sums, raw
and released candidates, cutouts and the payloads of the candidate and cutout datagrams.
It follows *Search backend specification* (sections SRAM ring to Cutouts) and the
datagram tables of *Interface*. The code is in ``model/src/back`` with its declarations in
``model/include/frb/back.h``. Every size comes from ``frb::Config``, so the same code runs
the full and the reduced configuration.

Structure
---------

.. list-table::
   :header-rows: 1

   * - Class or function
     - Role
   * - ``Ring``
     - both SRAM devices as 36-bit words with byte parity, the ring writer, the ring status
       (written index, valid-from index) and the degraded runs. ``store`` writes chosen
       channels of a sample only, for a sample that a sys reset cut short.
   * - ``load_block``, ``trial_sums``
     - the staging loader and the channel sums of one trial
   * - ``find_candidates``, ``trial_snr``, ``eligible_widths``
     - prefix sums, boxcars, S/N and raw candidates of one trial, with the widths whose
       sweep starts at or after the valid-from index
   * - ``Sifter``
     - the cluster table with its join, replace and release rules, and the raw-candidate
       bucket (``start_block`` adds ``RAW_BUDGET`` up to ``RAW_BURST``, ``admit`` takes one,
       ``reset`` empties it)
   * - ``estimate``
     - trial and width of a candidate from all its cluster members, for the detection runs
   * - ``read_cutout``, ``candidate_payload``, ``cutout_payload``
     - cutout reader and datagram payloads
   * - ``Backend``
     - the streaming chain, one normalized spectrum at a time

``Backend::push`` writes a spectrum to the ring and then runs every block whose start
condition holds, as an engine of unlimited speed would. The trial sums of a block are
formed in parallel over trials by the number of threads given to the constructor, and
sifting then runs over the trials in order. Cutouts are read as soon as the ring writer
has passed the end of channel 0's window.

``trial_sums`` adds each channel's window into a 16-bit accumulator in blocks of 16
samples, using the compiler's vector extensions, so the inner loop vectorizes at ``-O2``
without target options. A full block (18,234 trials of 640 sums) takes about 0.8 s on one
core.

Decisions
---------

The specification leaves the points below open. The model settles them as follows, and
the RTL must do the same.

* **Valid-from index.** A written sample that is not warm moves the valid-from index one
  past itself. The first warm sample after power-up, a sys reset, a jump of the written
  index or a sample that was not warm becomes the valid-from index. A jump is a sample that
  does not follow the newest written one, or the first sample committed after a count
  restore (``Ring::mark_jump``). A written warm sample j that would leave the index more
  than 2^24 samples (``kValidReach``) behind moves it to j − 2^24.
* **Block start.** The start of the next block is ``max(t0 + TBLOCK, valid-from rounded up
  to a multiple of 4)``, evaluated while the engine waits for the block, so that a jump of
  the valid-from index during the wait is taken into account. The block starts when
  ``ring_written`` has reached its last sample.
* **Best member on a tie.** A new member replaces the best member only with a strictly
  larger S/N, so the member formed first is kept.
* **Release at the end of a block.** After the last trial of a block one release pass
  is made, with the trial condition taken as true. No separate end-of-trial pass is made
  first, so entries leave in index order.
* **Dropped candidates.** A candidate that finds the table full is counted as dropped,
  whether it replaces the weakest entry or is itself discarded. So is every raw candidate
  that finds the bucket empty, which reaches neither the table nor ``raw.txt``. A release is never dropped, because the model has no output timing, so the
  device's count can exceed the model's by the releases that found the cutout reader's
  queue full.
* **Degraded flag.** The sweep of the best member is compared with the degraded runs as
  they stand when the last sample of the block has been written.
* **Candidate datagram flags.** The candidate datagram leaves before its cutout is read,
  so it carries flag bits 0 and 1 only. Bits 2 to 4 are sent in each cutout datagram and
  describe that datagram's channels. The model has no output timing and never fills the
  cutout reader's queue, so it never sets bit 2 in a candidate datagram and sends the
  cutout of every candidate. The top-level testbench allows for a device candidate with bit
  2 set, which has no cutout datagrams (*Search backend specification*, section "Replay in
  the model").
* **Cutout marking.** The reader starts when ``ring_written`` is at least the last sample
  of channel 0's window. Each fetched word (four samples from ``s``) is marked lost when
  ``ring_written − s`` is at least the ring length, and invalid when ``s`` is before the
  valid-from index or ``s + 3`` is after ``ring_written``. The bytes of a lost word are
  not defined and must not be compared. A replay marks each word against the valid-from
  index that the device's reader saw when the word came back (``reader_view``).
* **Candidate number.** Released candidates are numbered from 0 after each sys reset.
* **Parity errors.** An injected parity error inverts the stored parity bit of one byte
  lane. A later write to that lane stores fresh parity and clears the error.

Tool
----

``frb_model`` (``model/tools/frb_model.cpp``) runs the whole chain from ADC codes in
either configuration and writes the files below into the output folder.

.. list-table::
   :header-rows: 1

   * - Option
     - Meaning
   * - ``--samples N``
     - normalized samples to produce (required)
   * - ``--config reduced|full``
     - configuration, default reduced
   * - ``--seed N``, ``--sigma CODES``
     - injector seed and noise level, default 1 and 16
   * - ``--burst DM,ARRIVAL,WIDTH_MS,AMPLITUDE``
     - a dispersed burst; ARRIVAL is the integrated sample at 625 MHz, AMPLITUDE in codes
   * - ``--burst-snr DM,ARRIVAL,WIDTH_MS,SNR``
     - the same with the amplitude set for an ideal S/N in dual mode
   * - ``--absent POL,BEGIN,END``, ``--gain POL,GAIN``
     - an ADC absence (ADC samples) and a gain, polarization 0 for A and 1 for B
   * - ``--adc-a FILE``, ``--adc-b FILE``
     - ADC codes from files of signed bytes instead of the injector
   * - ``--joins FILE``
     - replay schedule, see below
   * - ``--sram-seed N``
     - seed of the random SRAM contents at power-up, default 1
   * - ``--parity J,DEVICE,ADDRESS,LANE``
     - a parity error placed after sample J is written and before any block it completes
   * - ``--threshold N``, ``--gap G``, ``--cutout-len L``, ``--k K0,..,K6``
     - search registers, threshold in 1/256 units, default 2,048, G 8, L and K_w nominal
   * - ``--norm-shift J:A``
     - normalization time constant A from integrated sample J on, repeatable. A sys reset
       returns A to its reset value, and a later J:A applies again from its J.
   * - ``--origin N``
     - armed time origin in ADC samples, otherwise the time is flagged invalid
   * - ``--trials D,D,..``
     - trials whose sums are written
   * - ``--threads N``, ``--out DIR``
     - threads for the trial sums, output folder

The random SRAM contents are made by ``Ring::fill_random``. A testbench must fill its
SRAM model from the same function to compare sums and cutouts that reach before the
valid-from index.

Replay schedule
~~~~~~~~~~~~~~~

The RTL decides at run time when each polarization joins the channelizer and which of its
samples comes first, and where resets and count restores land in the sample stream. The
top-level testbench records these events and the tool replays them (*Search backend
specification*, section "Replay in the model"). Each line holds one event, and ``#`` starts
a comment.

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
   * - ``join COUNT a|b INDEX``
     - from joined sample count COUNT on, the polarization takes its own sample INDEX,
       INDEX + 1 and so on
   * - ``leave COUNT a|b``
     - from COUNT on, the polarization is absent and contributes zeros
   * - ``jump COUNT NEW``
     - a count restore: the count goes from COUNT to NEW, which is sent as one gap word
       with neither polarization present, and both polarizations go on with their next
       samples
   * - ``chan_reset COUNT LAST``
     - a chan reset before the word at COUNT: FIR, FFT and integrations restart, both
       polarizations leave until their next join, and integrated samples after LAST that
       were formed before COUNT are dropped
   * - ``sys_reset WRITTEN FIRST``
     - samples up to WRITTEN reach the ring, and normalization and the back end restart
       with integrated sample FIRST
   * - ``partial J MASK``
     - after its ``sys_reset``: sample J reached the SRAM only in the channels set in MASK,
       64 hex digits with channel 0 in the lowest bit
   * - ``ring_jump J``
     - sample J is written as a jump of the written index
   * - ``reader_view EPOCH NUMBER CHANNEL WORD VALID_FROM``
     - in sys epoch EPOCH, the cutout reader sees VALID_FROM from word WORD of channel
       CHANNEL of cutout NUMBER on
   * - ``time EPOCH NUMBER INVALID ORIGIN``
     - the invalid flag and the origin that candidate NUMBER of sys epoch EPOCH carries

Counts are multiples of 3 and do not decrease, and a jump goes forward. While neither
polarization is present the count stands still, so the next join carries the same count as
the last leave. Without a schedule both polarizations join at count 0 with index 0. A
candidate without a ``time`` line carries ``--origin``. At each sys reset the search
registers and A return to their reset values, whatever the options gave, and a
``--norm-shift`` whose J is later than the reset applies from its J.

Output files
~~~~~~~~~~~~

Every file holds one record per line, fields separated by spaces, numbers in decimal.
``normalized.txt``, ``sums.txt``, ``raw.txt``, ``candidates.txt``, ``datagrams.txt`` and
``dropped.txt`` hold a line ``reset sys`` at each replayed sys reset.

.. list-table::
   :header-rows: 1

   * - File
     - Fields
   * - ``normalized.txt``
     - j, mode (``d``, ``a`` or ``b``), degraded, warm, the 256 samples as 512 hex digits
   * - ``sums.txt``
     - t0, d, then S(d, t) for t = t0 − WARM to t0 + TBLOCK − 1
   * - ``raw.txt``
     - t0, d, t, width code, S/N
   * - ``candidates.txt``
     - number, t0, d, t, width code, S/N, d_lo, d_hi, t_lo, t_hi, member count, flags
   * - ``datagrams.txt``
     - type (1 candidate, 2 cutout), candidate number, payload after the 16-byte header
       in hex
   * - ``dropped.txt``
     - t0 of each block and the model's ``DROPPED_CLUSTERS`` once the block is sifted,
       counted from the last sys reset
   * - ``summary.txt``
     - ``name value`` lines: samples, ADC count, blocks, parity errors read by the
       engine, dropped candidates, written and valid-from index

Sums and candidates appear in the order the engine forms them, and datagrams in the order
of release and cutout reading.

Tests
-----

.. list-table::
   :header-rows: 1

   * - CI test
     - Content
   * - ``model-back-engine``
     - word layout and parity, delays against repeated addition for every trial, the
       valid-from rules (a sample that is not warm, a jump, a marked jump) and the
       degraded-run rules, a partial store, every trial of two reduced blocks and eight
       trials of a full block against a direct sum, parity substitution
   * - ``model-back-search``
     - S/N of all widths against direct boxcars, raw candidates against an exhaustive
       search, sifting (join at trial distance G, new entries, release at the end of a
       trial and of a block at both time edges, table full, cross-block join), no
       candidate from a randomly initialized SRAM while the same windows give more than
       100 without the valid-from rule, a burst 20 samples after valid-from behind clipped
       samples found at its own width, the eligible widths at the edges, bursts with clean
       cutouts on either side of 2^24, 2^31 and 2^32 samples past valid-from, a burst found
       at its own trial, time and width, the estimators on that burst and on a cluster with
       a known trial profile
   * - ``model-back-cutout``
     - payload bytes, lost, invalid and parity marking, the degraded flag, cutout windows
       of widths 1 and 64 with L/4 lead-in, and a low-trial burst late in a block whose
       cutout waits for the writer and holds fresh data
   * - ``model-back-tool``
     - ``frb_model`` on the join schedule ``tests/cases/back_joins.txt`` (polarization b
       absent for 40,000 words) with a burst inside the gap, which must be found at its
       trial and flagged degraded, with 16 cutout datagrams
   * - ``engine-unit``
     - the RTL engine against the model, see below

Engine testbench
----------------

``tb/unit/engine`` drives ``dedisp_engine`` in the reduced configuration under Verilator.
A behavioural SRAM controller serves client port 1 of both devices with a fixed or random
grant delay and a read latency of a few cycles, from a ring that is filled with random
data, some bad parity bytes and random words at power-up. The ring status advances as
samples are written. The g stream ends in a model of the boxcar unit's credit queue (an
input register, 16 entries and one registered credit for each entry taken), which takes
an entry in a cycle with a set probability. Every trial sum of four blocks is compared
with ``trial_sums`` as it is taken, and the testbench also checks:

* group order, ``g_first``, ``g_last``, ``g_block_last`` and ``g_dmax``,
* that no group arrives while the queue is full or while the engine is in reset,
* that no block produces a sum before ``ring_written`` has reached its last sample,
* the block start rule above, including a jump of the written index while the engine waits,
* at most 700 loader grants in any 1,000 cycles on each device,
* groups inside a trial sent at most three cycles apart when the queue is emptied in every
  cycle.

The three CI cases differ in seed, grant delay (none, random, two cycles), latency and the
rate at which the queue is emptied (100 %, 60 %, 85 %). ``make engine-full`` runs one block of the full
configuration outside CI and also checks that a block takes at most 483 cycles per trial.

Detection runs
--------------

``model/tools/frb_detect.cpp`` runs the full configuration from ADC codes made by the
injector and is started by ``make detect`` (outside CI). ``calibrate`` measures the S/N
spread of pure noise per width and prints calibrated K_w. ``bursts`` injects the fixed
population of the front-end model at ideal S/N 12 and counts a burst as recovered when a
released candidate has its best member, or the estimate below, within one trial of DM
divided by the trial DM, within one width code of the ideal boxcar width, and a boxcar that
overlaps the ideal one.
``noise`` counts released candidates per minute of pure noise at threshold 8, from four
normalization time constants on, and prints a running count every 64 blocks. Each run takes
``--single`` for single-polarization mode (A absent). The results are kept in the run
records of the detection runs.

``bursts --members FILE`` also writes the truth of every burst and every member of every
released cluster, and ``judge --members FILE`` judges such a file again without running the
chain. ``bound`` gives for each burst the Cramér–Rao bound on the trial, from the expected
normalized codes in noise of 16 codes per channel and sample, with amplitude, arrival time
and intrinsic width as nuisance parameters.

Trial and width estimators
~~~~~~~~~~~~~~~~~~~~~~~~~~

The candidate datagram carries the trial, time and width code of the best member of its
cluster. For the detection runs, ``estimate`` can derive them from all members of the
cluster instead, chosen with ``--estimator``. The sifter keeps the members only when
``Sifter::keep_members`` is set, which has no counterpart in the RTL.

.. list-table::
   :header-rows: 1

   * - Estimator
     - Trial and width code
   * - ``best``
     - those of the best member, as in the datagram (default)
   * - ``centroid``
     - S/N-weighted means of the members' trials and width codes
   * - ``range``
     - midpoint of the trials whose best S/N is at least (1 − F) times the peak
       (``--fraction F``, default 0.1), and the S/N-weighted mean width code of the members
       above that level
   * - ``fit``
     - least-squares fit of S0 sqrt(W / (W + \|d − d0\|)) to the best S/N at each trial d,
       with d0 in quarter trials and W in quarter octaves from 1 to 256. The trial is d0 and
       the width code log2 W.

The time is the boxcar end of the strongest member at the trial nearest the estimate.
Widths are rounded to the nearest code from 0 to 6.

None of the estimators meets the specification's figure of 95 % of bursts at ideal S/N 12
within one trial and one width step, and the Cramér–Rao bound of ``bound`` shows that no
estimator can reach it with this trial spacing and these burst widths (run record
*Detection runs of 21 December 2026*). The datagram therefore keeps the best member, and no
estimator is specified for the RTL.
