Rate runs
=========

The rate runs drive the RTL of the capture and of the back end at full size in Verilator and
measure the rates, the candidate latency and the resume time of the requirements. ``make rates``
builds four testbenches in the full configuration and runs eleven cases outside CI
(``make -j3 rates`` runs three at a time, about 30 minutes). ``make rates-chain`` runs the
whole chain, which takes hours, and ``make rates-chain-both`` stops both ADC clocks in it
(see "Whole chain"). Each case prints one ``RATE`` line
per figure with its target, and exits non-zero when a target is missed, a check fails or a
figure could not be measured. The recipe then lists every figure and fails unless every case
passed. The latency and resume limits can be changed with ``RATES_LATENCY_MS`` and
``RATES_RESUME_MS``.

Back end
--------

``tb/rates/back_rates.sv`` holds both ``sram_ctrl`` units with their SRAM models (1M words
each), ``dedisp_engine`` on client 1, ``ring_writer`` on client 0, ``cutout_reader`` on
client 2 and ``eth_top``, which takes the candidates and chunks of the cutout reader. The
registers of ``eth_top`` keep their reset values, so the rate limit is 40. All units run on
one 125 MHz clock.

Both devices are filled with random bytes of good parity before the reset ends. The engine
sees a fixed ring status (``valid_from`` 32,700, ``ring_written`` 33,275), so the block at
t0 = 32,700 is ready when the reset ends and every window wraps the ring. A credit queue
that is emptied in every cycle takes the g stream. The ring writer gets one spectrum of 256 samples every 26,214 clocks, slightly
faster than one per integrated sample, for samples 33,276 onward. No engine window and no
cutout reads those samples. Every sum of trial 0, trial 18,233 and each trial that is a
multiple of 997 is compared with a sum formed from the fill pattern and the delay table.

The testbench has two modes.

* ``+mode=block`` runs one whole block and stops after its last group.
* ``+mode=cutout +len=L`` offers one candidate 200 clocks after the reset ends, during the
  refill, when the loader takes 70 % of both devices. Once its cutout has been sent, 16
  candidates are offered back to back, and then one more every 40,000 clocks until the 16
  cutouts have been sent. An extra candidate that finds the cutout queue full is sent without
  a cutout. Every candidate has d = 18,233 and w = 64, the worst case at
  DM 1,000, and its windows lie inside the filled ring, so no chunk may carry a flag.

Frames are decoded from ``rgmii_txd`` and ``rgmii_tx_ctl`` and matched in order to the
``tx_start`` pulses inside ``eth_top``.

.. list-table:: Back-end figures
   :header-rows: 1

   * - Figure
     - Target
     - How it is measured
   * - clocks per block
     - at most 15,099,494
     - reset release to the last group of the block
   * - trial sums per second
     - at least 86,946,487 (18,234 trials × 125 MHz / 26,214.4)
     - 18,234 × 576 sums over the clocks per block
   * - loader share per device
     - at most 70 % of cycles, over the block and in every 10,000 clocks
     - client 1 grants, sliding window of 10,000 clocks
   * - loader reads of both devices
     - at most 5.6 Gb/s (70 % of 8 Gb/s)
     - 32 bits per grant, over the engine run and over the block period
   * - read commands per device
     - at most 7,000 in every 10,000 clocks, and (7n + 9)/10 in a run of n clocks
     - reads of every client as the controller issues them, sliding window of 10,000 clocks
   * - ring writer byte writes
     - at least 1,220,703 per second (256 × 125 MHz / 26,214.4)
     - 256 per committed spectrum, every spectrum committed before the next is offered
   * - one cutout and a queue of 16
     - at most 2,825.4 ms (L = 256) and 2,811.4 ms (L = 512)
     - first offer to the last word read and to the last chunk sent
   * - output on the pins
     - at most 40 % of 1 Gb/s
     - bytes with ``TX_EN`` plus 12 bytes of gap per frame, from the start of frame 10 to the
       start of the last frame
   * - chunks ahead of a candidate
     - none
     - see below

The cutout limits are the deadlines of *Search backend specification*, section "Cutout
deadline" (3.032 s at L = 256, 3.018 s at L = 512, both for w = 64), less the candidate
latency of 206.6 ms that the section "Candidate latency" first derived. The latencies and
readout times measured against these limits are in the run record *Rate runs after the new
normalizer, SRAM ports, read pacing, engine and capture changes*.

The read commands are counted where the controller issues them to the device, and not where
the clients' requests are accepted. The limit over a run is the most
that the read pacer of *SRAM controllers, ring writer and cutout reader*, section "Read
pacing", lets through. ``+no_pace`` forces both pacers open, and ``make sram-pace-rates-bad``
checks that both device figures then fail.

The output share leaves out the first nine frames, because the token bucket stores up to
two frames of credit while the output is idle and spends it at the start of the stream.

A candidate is behind cutout data when a chunk's ``tx_start`` comes two or more cycles
after the candidate first appears on ``cand_valid`` and before the candidate's own datagram.
The packetizer registers its choice twice before ``tx_start``, so a chunk started in the
cycle after the offer was chosen before the offer could be seen.

Capture
-------

``tb/rates/capture_rates.sv`` holds both ``adc_capture`` units and ``chan_join``. Both ADC
clocks run at 156.25 MHz with the same offset in ppm, because the ADCs share one sampling
reference. The clock of ADC B starts 2.3456 ns after that of ADC A. The ``chan`` clock is
107.142857 MHz and ``sys`` 125 MHz. Data is centre-aligned and sample n carries the code
n mod 256. The figures are taken from 0.5 ms, when both polarizations have joined, to the
end of the run (``+ms``, 100 ms in ``make rates``). The cases are 0, +100 and −100 ppm.

.. list-table:: Capture figures
   :header-rows: 1

   * - Figure
     - Target
   * - samples per second, each polarization
     - at least the driven rate less 20 ppm, 312.5 MS/s at 0 ppm
   * - input bits per second, both polarizations
     - at least 16 times the driven rate less 20 ppm, 5 Gb/s at 0 ppm
   * - samples sent less samples delivered
     - at most 64 (the FIFO runs at a few words and the capture pipeline holds a few samples)
   * - FIFO overflows, frame errors, polarization losses, absent words, code breaks
     - none
   * - word strobe duty
     - within 0.01 percentage points of the ADC word rate over the ``chan`` clock, 97.222 %
       at 0 ppm

Verilator passes the input of the ``DELAYF`` model straight through, so the tap scan sees
an eye of all 128 taps and the placing of the eye is not exercised here. It is covered by the
Icarus testbench of the capture.

Candidate latency
-----------------

``tb/rates/back_latency.sv`` holds every unit between the normalizer and the pins: ``ring_writer``,
both ``sram_ctrl`` units with their SRAM models, ``dedisp_engine``, ``boxcar_snr``, ``sifter``,
``cutout_reader`` and ``eth_top``, wired as in ``frb_top`` on one 125 MHz clock. The registers
keep their reset values (threshold S/N 8, nominal ``K_w``, trial gap 8, cutout length 256). The
health tick is not driven.

Every normalized sample passes through the ring writer. Noise samples are the sum of four
uniform draws from 0 to 27 plus 10 (mean 64, 16.2 codes rms), and the burst adds a one-sample
pulse of 100 codes in every channel k at ``t_b − δ_k(d_b)``, which gives an S/N of about 99 at
width 1 and 12 at width 64. Samples 0 to ``t_b − 5`` are written back to back, so the ring holds
the whole sweep without simulating its 3.8 s. From ``t_b − 4`` on, one sample is offered every
26,214.4 clocks, 41.2 µs after the end of its integration, which is the largest delay from the
end of an integration to its last normalized channel in the resume run. Its 256 channels then
take a few microseconds more to write, while the normalizer of the device spreads them over the
integration, so the figure is slightly pessimistic. The engine's
``enable`` input is held low until the block before the measured one has been skipped, so the
fill starts no engine run. The block grid starts at sample 0, and the measured block has
t0 = 19,008.

The latency runs from the end of integrated sample ``t_b`` to the cycle after the last nibble of
the candidate datagram on ``rgmii_txd``. The run also checks that exactly one candidate is
released and that its best member is the burst (``d_b``, ``t_b``, width 1). When the best S/N is
saturated (128), every saturated member ties and the earliest one wins, so then only the
cluster's ranges must hold the burst.

A block starts when sample t0 + 575 has been written, and a cluster is released in its own block
only when ``t_hi + G + 64 < t0 + 576``, that is when ``t_hi ≤ t0 + 503``. Otherwise it is
carried and released during the next block, which starts when sample t0 + 1,151 has been
written. For a short pulse at the top trial, the last member of the cluster is the widest
boxcar that still contains the pulse, so ``t_hi = t_b + 63``. The earliest carried burst,
``t_b = t0 + 441``, is therefore the worst point, and it waits 710 samples (148.9 ms) for the
next block plus that block's engine run. A pulse at a trial below the top also forms members
at higher trials, where its sweep is over-corrected and lies later in time, so ``t_hi``
reaches further past ``t_b`` and the worst point moves earlier in the block. The bright case
is such a pulse. Its cluster reaches about 175 samples past ``t_b``, so it is placed at
t0 + 331, two samples later than the earliest carried position, to keep it carried when the
noise moves the cluster's end by a sample or two.

.. list-table:: Latency cases
   :header-rows: 1

   * - Case
     - Burst
     - Expected release
   * - ``latency-worst``
     - ``t_b = t0 + 441``, ``d_b = 18,233``
     - carried, end of the next block
   * - ``latency-first``
     - ``t_b = t0``, ``d_b = 18,233``
     - end of its own block
   * - ``latency-early``
     - ``t_b = t0 + 440``, ``d_b = 18,233``
     - end of its own block, the latest burst that is not carried
   * - ``latency-bright``
     - ``t_b = t0 + 331``, ``d_b = 18,083``, 191 codes (the clipping level)
     - carried, end of the next block

The target is the specification's 500 ms for every case.

Resume
------

``tb/rates/front_resume.sv`` holds the front end of ``frb_top`` from the pins to the normalizer:
``clock_reset`` (simulation clocks), ``clock_monitor``, both ``adc_capture`` units, ``chan_join``,
``pfb_coeffs``, both ``pfb_fir`` and ``fft_real512`` units, ``power_integrate`` and
``normalize``. A library ``credit_tx`` of 8 credits stands between ``power_integrate`` and
``normalize``, and a ``credit_rx`` of depth 8 that takes every entry receives the normalized
samples. The ADC clocks, data timing and phases are those of the capture run at 0 ppm, and
the codes are Gaussian with 16 codes rms from a table of 65,521 entries per polarization. ``NORM_SHIFT`` is 10, its reset value, so both
polarizations are warm after 1,024 samples (215 ms).

Clock A is then stopped 16 times, 50 ms the first time and 2 ms later, and each return is
13.1 µs (a sixteenth of an integration) later in the integration than the one before. A returns
at 1.25 times its former amplitude on even rounds and at its first amplitude on odd ones. Each
round checks that the loss is declared, that only single mode B is written while A is absent,
that A's first valid integration and the 15 after it are written in single mode B, that dual
mode starts with the next sample and that the rescale factor is within 5 % of the square of the
gain step. The resume time runs from the first rising edge of the returned clock to the last
channel of the first dual sample leaving the normalizer, and the largest of the 16 rounds is
compared with the specification's 10 ms. The resume time of the worst return phase is at most
13.1 µs above that figure.

The timebase is left out, because a count restore happens only when both clocks stop. The
ring writer after the normalizer is left out as well. It commits a sample a few cycles after
taking its last channel.

Whole chain
-----------

``tb/rates/chain_full.sv`` holds ``frb_top`` in the full configuration with both SRAM models,
from the ADC pins to the RGMII pins. The ADC codes come from the model's injector through DPI
(``tb/rates/chain_stimulus.cpp``), Gaussian noise of 16 codes rms in both polarizations and one
dispersed burst of 1 ms intrinsic width, placed by its ideal S/N in dual mode (40) as the model's
burst runs place theirs. ``sys`` runs at 125 MHz, ``chan`` at 107.142857 MHz and both ADC clocks at
156.25 MHz, all at 0 ppm, and ``rgmii_rxc`` is in phase with ``sys``. The host opens a session at
30 µs and arms the time base at 50 µs (``tb/rates/chain_host.py``), and PPS rises at 500 µs and
every second after, high for 100 µs each time. Every other register keeps its reset value (``NORM_SHIFT`` 10, threshold
S/N 8, cutout length 256).

Three choices save simulation steps. Both ADCs are driven by one loop in phase, each data bit
changes in the same step as the clock edge that takes it, and ``rgmii_rxc`` shares the steps of
``sys``. Verilator evaluates the capture after the testbench in a step, so every edge takes the
new bit. The alignment itself is not exercised, because the ``DELAYF`` model passes its input
through under Verilator.

The burst is placed 470 samples into the first block whose sweep, widest boxcar included, lies
after valid-from, so that its cluster is carried into the next block. The testbench predicts the
block grid from the first warm sample, ``2^NORM_SHIFT + 1`` rounded up to a multiple of 4 (1,028),
and the device count from the join of the captures 22,566 ADC samples after the first code, and
reports where the burst landed. Sample j of the device covers ADC samples 22,566 + 65,536 j onward.

The sweep reaches the band bottom when the burst's centre reaches 625 MHz, at ADC sample
``arrival`` of the injector, ``96 ns + 3.2 ns · arrival`` after the start of the run. It reaches
the top of the band ``4.149 ms · DM · (0.625^−2 − 0.78125^−2)`` = 3.8237 ms · DM earlier, and
trial ``d = round(DM / 0.054846)`` is the nearest trial. The candidate latency runs from that
moment to the ``sys`` edge at which the last nibble of the candidate datagram leaves the pins.
The testbench reads the transmit DDR registers on the edge that replaces them, so each byte is
seen when its last nibble has left. The latency from the end of the integrated sample that holds
the burst at 625 MHz is printed as well, for comparison with the back-end cases.

A candidate datagram must leave before clock A is stopped for every candidate that the sifter
released. The first must hold the burst's trial and sample in its cluster, its degraded and
time-invalid flags must be clear, and its timestamp must be
``((t − w + 1) << 16) − origin``. The origin must lie within 256 samples of the count of the
sample at the ADC pins at the first PPS edge, because it trails that count by the capture FIFO
and the PPS synchronizer. No SRAM byte may read with bad parity, no integrated spectrum may be
dropped, and both polarizations must join at the same count offset.

One millisecond after the candidate has left, clock A stops at a falling edge for 50 ms and
returns at 1.25 times its amplitude. The checks are those of the resume case. The resume time
runs from the first rising edge of the returned clock to the ``sys`` edge at which the ring
writer commits the first dual sample, which is a few cycles after its last channel leaves the
normalizer. The joined count must advance by 3 with every word throughout.

After the run, ``tb/rates/chain_model.py`` runs the model on the same codes and joins up to the
last integrated sample before clock A stopped, and every candidate datagram must equal the
model's, S/N to the two decimals printed. The recipe fails when either the simulation or the
comparison fails.

At full size the testbench simulates about 0.15 ms per second on one core of a loaded machine
(0.14 ms/s while the engine runs), so a burst at DM 1,000 (4.34 s of simulated time) takes about
8 hours. More threads do not help (``RATES_CHAIN_THREADS``, 1 by default), because the time goes
into the scheduling of many short time steps, and Verilator 5.046 cannot save and restore a
model built with ``--timing``, so a long run cannot be split. ``RATES_CHAIN_PGO=1`` builds the
binary with profile feedback from the first ``RATES_CHAIN_TRAIN_MS`` (3 ms) of a run without a
burst. ``RATES_CHAIN_DM`` sets the DM (1,000 by default) and ``RATES_CHAIN_ARGS`` passes further
plusargs (``+seed``, ``+snr``, ``+width_ms``, ``+offset``, ``+off_ms``, ``+gain``, ``+max_ms``,
``+both``). The model comparison assumes the default seed.

Loss of both clocks
~~~~~~~~~~~~~~~~~~~

``make rates-chain-both`` runs the testbench with ``+both`` and without a burst, about 300 ms of
simulated time. Five milliseconds after both polarizations are warm in dual mode, clock A stops
a quarter into an integrated sample and clock B 100 µs later (``+b_stop_us``), so both stop
inside the same integration. A returns 50 ms after its stop at its former amplitude, and B
returns 5 ms after A (``+b_return_ms``) at 1.25 times its amplitude. ``RATES_CHAIN_BOTH_ARGS``
passes further plusargs. With a burst (``make rates-chain RATES_CHAIN_ARGS=+both``) the
candidate checks and the model comparison of the single stop apply unchanged, because they end
when clock A stops.

A count restore needs a PPS edge with data after the arming edge. With edges one second apart
the run would have to reach 1 s of simulated time, about two hours. The testbench therefore
adds two PPS edges, one halfway through the stop, which the time base counts as a whole second,
and one 2 ms after A's return (``+restore_edge_ms``, where 0 leaves the edges once a second).
The restore then jumps the count by about 550 million samples, which is the expected count less
the count at the edge, and not the number of samples missed in the stop as it would be with
edges one second apart.

.. list-table:: Checks of the loss of both clocks
   :header-rows: 1

   * - Step
     - Check
   * - stop
     - both clocks declared lost, time armed and valid before the stop
   * - both stopped
     - no integrated sample reaches the normalizer from 1 ms after B is lost until A returns,
       the count is shown stopped, and time is shown invalid and armed from then to the end
       of the run
   * - A alone
     - only single mode A, apart from samples without a mode, and the first sample committed
       after the return skips at least one index and becomes valid-from
   * - restore
     - exactly one count jump, within 256 samples of ``origin + 2 · PPS_SAMPLES − n``, where n
       is the count of the sample at the pins at the restoring edge, placed by A's first words
       after its return. The joined count steps once, by exactly the jump. The written index
       steps by ``jump >> 16`` to ``(jump >> 16) + 3`` samples and valid-from moves to the
       first sample after the step. The origin is unchanged and both edges after the arm are
       counted.
   * - B returns
     - B's first valid integration and the 15 after it are written in single mode A, dual
       mode starts with the next sample, and the rescale factor is within 5 % of 1.25² · 2^16
   * - resume
     - from the first rising edge of B to the commit of the first dual sample, at most 10 ms

Bad inputs
----------

``make rates-bad`` runs each testbench on an input that it must reject, and fails unless it
does.

.. list-table::
   :header-rows: 1

   * - Input
     - Expected failure
   * - one ring byte changed with its parity kept (``+corrupt``)
     - sum of trial 0 at t = 32,700 differs
   * - one spectrum every 200 clocks (``+period=200``)
     - a spectrum is offered before the previous one was committed
   * - cutout run stopped at 500,000 clocks (``+limit``)
     - the queue of cutouts did not finish, no cutout figures
   * - ADC clocks 3 % fast (``+ppm=30000``)
     - FIFO overflows, lost samples, strobe duty of 100 %
   * - latency limit of 50 ms (``+target_ms=50``), burst at t0 + 440
     - candidate latency missed
   * - resume limit of 1 ms (``+limit_ms=1``), one round, statistics warm after one sample
       (``+shift=0``)
     - resume time missed
   * - whole chain with a burst at DM 30, clock A off for 20 ms, limits of 50 ms and 1 ms
       (``make rates-chain-bad``, about 1.5 hours)
     - candidate latency and resume time missed
   * - the same run compared with the model given the burst one integrated sample late
       (``--wrong``, also in ``make rates-chain-bad``)
     - candidate datagram differs
   * - both clocks stopped, resume limit of 1 ms and the restoring PPS edge 40 ms after A's
       return, after the end of the run (``make rates-chain-both-bad``, about 40 minutes)
     - resume time missed, count not restored

Not covered
-----------

The back-end rate runs take a synthetic spectrum source at the integrated-sample period and a
trial-sum sink that is always ready. The latency cases start at the normalizer output with a
fixed front-end delay, and the resume case ends at the normalizer output. The whole-chain case
has been run at DM 430 only, so the release of a cluster near the top trial at the end of the
next block is simulated only in the back-end cases. It drives both ADCs in phase at 0 ppm with
the data changing on the edge, so it does not exercise the alignment or the drift of the capture
FIFOs, and its SRAM devices start all zero. The loss of both clocks is run without a burst, so
no candidate with the time-invalid flag leaves after the restore, and with a restoring PPS edge
less than a second after the arming edge. The SRAM devices are behavioural models with assumed timing, so the runs show cycle
counts and not pin timing. Under Verilator the ``DELAYF`` model passes its input through, so
the tap scan of a returning capture runs its full length but always finds an eye of all taps.
