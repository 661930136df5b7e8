Search backend specification
============================

The backend searches two polarizations of the 625 to 781.25 MHz band for dispersed
radio bursts. Each ADC samples at 312.5 MS/s in the fifth Nyquist zone, so baseband
0 Hz maps to 625 MHz and the band is not inverted. Each polarization is channelized
into 256 channels of 610.35 kHz, detected power is summed over both polarizations,
integrated to 209.7152 µs samples and normalized to 8 bits per channel. The samples are
written to a ring of 32,768 samples in two external SRAMs. The de-dispersion engine
reads the ring back and forms 18,234 trial sums per sample. Boxcar filters, a threshold
and a cluster table reduce the sums to candidates, and each candidate is sent over
gigabit Ethernet with a cutout of the normalized data along its sweep.

The bit-exact model (``model/``) implements every rule of this document with the same
integers, and every testbench compares the RTL with it. Where this document says
"rnd(v, s)" it means ``(v + 2^(s-1)) >>> s`` on a two's complement integer, and
"satN(v)" means v clamped to the range of an N-bit signed integer. Shifts written
``>>>`` are arithmetic (floor).

.. contents::
   :local:
   :depth: 1

Configurations
--------------

The design has one set of sizes, chosen at build time. The full configuration is the
product. The reduced configuration keeps every width, table and structure of the full
one and shortens only the time-like sizes, so that the top-level testbench finishes in
CI. Both the RTL and the model take these values from ``config/frb_config.py``, which
writes ``frb_config.vh`` and ``frb_config.h``.

.. list-table::
   :header-rows: 1

   * - Name
     - Full
     - Reduced
     - Meaning
   * - ``NCHAN``
     - 256
     - 256
     - channels
   * - ``FRAME``
     - 512
     - 512
     - real samples per FFT frame
   * - ``INT_FRAMES``
     - 128
     - 4
     - frames per integrated sample
   * - ``INT_LOG2``
     - 16
     - 11
     - log2 of ADC samples per integrated sample
   * - ``NTRIAL``
     - 18,234
     - 40
     - trials, d = 0 to NTRIAL − 1
   * - ``TBLOCK``
     - 576
     - 64
     - thresholded samples per time block
   * - ``WARM``
     - 64
     - 64
     - warm-up sums per trial
   * - ``RING_LOG2``
     - 15
     - 10
     - log2 of ring length in samples
   * - ``NORM_SHIFT``
     - 10
     - 3
     - reset value of the normalization time constant register
   * - ``CUTOUT_LEN``
     - 256
     - 64
     - reset value of the cutout length register
   * - ``PPS_SAMPLES``
     - 312,500,000
     - 31,250
     - ADC samples between PPS edges
   * - ``NCLUSTER``
     - 16
     - 16
     - cluster table entries
   * - ``RAW_BUDGET``
     - 98,304
     - 768
     - raw candidates added to the bucket per block
   * - ``RAW_BURST``
     - 393,216
     - 1,536
     - raw candidates that the bucket holds
   * - ``PHY_RESET_LOG2``
     - 18
     - 8
     - log2 of the oscillator cycles that ``phy_rst_n`` stays low after lock

Sample counting and time
------------------------

The channelizer keeps one 64-bit ADC sample count ``n``. It advances by three for every
word taken from the capture FIFOs (one word holds three consecutive samples of each
present polarization). Sample n belongs to frame ``m = n >> 9`` at branch ``b = n & 511``
and to integrated sample ``j = n >> INT_LOG2``. Integrated sample indices are 32-bit and
wrap after 10.4 days. Every comparison between two of them takes the difference modulo
2^32 as a signed number. That order is right only while the two indices are less than 2^31
apart, which is why the valid-from index of the ring follows the written index at a bounded
distance (see SRAM ring).

The count is 0 after configuration and never rewinds. An arm request latches the count at the next PPS edge as the
time origin, and every timestamp is ``(j << INT_LOG2) − origin``. The origin is quantized
to three samples because the counter steps by three.

ADC capture
-----------

Each ADC sends 8 data lanes, a frame lane and a forwarded 156.25 MHz bit clock, all LVDS.
Lane i carries bit i of each sample, DDR, so each clock carries two samples. Samples are
8-bit two's complement. The frame lane is high during even samples and low during odd
samples. Capture runs on the forwarded clock itself, with no PLL, through a DELAYF and an
IDDRX1F per lane. Alignment scans the frame lane's delay taps, centres it in its eye,
applies the same tap plus a per-lane trim register to the data lanes, and chooses the word
boundary so that the first sample of each pair is even.

An asynchronous FIFO with Gray-coded pointers takes pairs of samples in the capture domain
and delivers words of three samples to the channelizer domain. Word bits [7:0] hold the
oldest sample.

Channelizer clock and polarization joining
------------------------------------------

The channelizer domain ``chan`` runs at 107.14 MHz (750 MHz VCO divided by 7) from the
board oscillator's PLL, 2.86 % above a third of the sample rate. The spare cycles absorb the
frequency difference between the oscillator and the ADC reference, so a word is taken on
about 97 % of cycles (the word strobe). Both polarizations share the domain and the word
strobe, so their FIRs stay in step.

.. list-table::
   :header-rows: 1

   * - State of the polarizations
     - Word strobe
   * - both present
     - both FIFOs non-empty, one word taken from each
   * - one present
     - its FIFO non-empty, one word taken; the absent one contributes zeros
   * - none present
     - never; the sample count stops, except for one gap word (below)

When the last present polarization is lost, and after the count is restored by a jump, one
gap word is sent with neither polarization present. It restarts the FIR history, so no frame
is formed across the gap.

A present polarization is declared lost when its FIFO is empty while the other FIFO holds
at least 8 words, or when its capture domain is in reset. A lost polarization rejoins when
its capture reports alignment and its FIFO holds at least 4 words. It rejoins at a word
strobe, after its FIFO has been emptied once, so that its first word is fresh.

Polyphase filterbank
--------------------

For frame m and branch b the FIR output is

``acc = sum over j = 0..7 of c[j][b] · x[512 (m − j) + b]``

``y_m[b] = sat16(rnd(acc, 12))``

where x is the 8-bit sample and ``c[j][b]`` is a 16-bit signed coefficient. The table
``c[j][b] = h[512 (7 − j) + b]`` comes from the 4,096-tap prototype ``h`` written by
``gen/fir_coeffs.py``, a Hamming-windowed sinc with its cut-off at half a channel,
``h[n] = sinc((n − 2047.5) / 512) · (0.54 − 0.46 cos(2πn / 4095))`` for n = 0 to 4,095, scaled
so that its largest value is 32,767 and rounded half up. It is stored with c[j][b] on line 512 j + b. The newest frame (j = 0) meets the
last segment of the prototype, so the filter is the prototype convolved with the samples.
Samples that an absent polarization contributes are zero.

The FIR takes three samples per strobe. Because 512 is not a multiple of three, the branch
of each lane advances by three per strobe and a frame boundary falls inside a word two
times in three.

FFT and real-input unpacking
----------------------------

Each frame's 512 real outputs are packed as ``z[n] = y[2n] + j y[2n+1]`` for n = 0 to 255
and transformed by a 256-point radix-2 decimation-in-frequency FFT with 18-bit data and
18-bit twiddles. Stage s runs from 0 to 7 with span ``h = 128 >> s``. For every group start
g (a multiple of 2h) and every i from 0 to h − 1, with ``a = z[g+i]`` and ``b = z[g+i+h]``:

#. ``u = a + b`` and ``v = a − b``, per component.
#. On stages 0, 2, 4 and 6, ``u = rnd(u, 1)`` and ``v = rnd(v, 1)``, per component.
#. ``z[g+i] = sat18(u)``.
#. ``z[g+i+h] = sat18(cmul(sat18(v), W256[i << s]))``.

``cmul(a, w)`` forms ``re = a.re·w.re − a.im·w.im`` and ``im = a.re·w.im + a.im·w.re`` and
returns ``rnd(re, 16)`` and ``rnd(im, 16)``. ``W256[k] = (round(65536 cos(2πk/256)),
round(−65536 sin(2πk/256)))``. The output is ``Y(k) = z[bitrev8(k)]``.

The spectrum of the real frame follows from the packing rule of *A Fast Radio Burst (FRB)
Capture System for the Onsala Space Observatory*, section 2.2.5. For k = 0 to 255 and
``q = (256 − k) mod 256``:

#. ``Ar = Y(k).re + Y(q).re``, ``Ai = Y(k).im − Y(q).im``,
   ``Br = Y(k).re − Y(q).re``, ``Bi = Y(k).im + Y(q).im``.
#. ``X2 = (sat18(Bi), sat18(−Br))``.
#. ``T = cmul(X2, W512[k])`` with ``W512[k] = (round(65536 cos(2πk/512)),
   round(−65536 sin(2πk/512)))``.
#. ``X(k) = (sat18(rnd(Ar + T.re, 1)), sat18(rnd(Ai + T.im, 1)))``.

Channel k is X(k), centred at 625 + 0.6103515625 k MHz. The Nyquist bin is not formed.
The unpacking produces bins in pairs (k and q from the same two FFT outputs), two bins per
clock.

Power and integration
---------------------

``p = X.re² + X.im²`` (37 bits unsigned) and ``p' = p >> 4``. The integrated power of
channel k over integrated sample j is ``I = min(sum of p' over frames 128 j to 128 j + 127,
2^32 − 1)`` (``INT_FRAMES`` frames in general). A polarization's integration is valid when
the polarization was present for every word from frame ``INT_FRAMES·j − 7`` to the end of the
integration, so that its FIR history is complete. A loss of both polarizations and a jump of
the sample count are gaps, and a frame whose eight frames of FIR history reach back across a
gap is not ok, so no integration that uses it is valid.

The integrated spectra of both polarizations cross to the ``sys`` domain together, as 256
records ``{I_A, I_B}`` preceded by a header with j and the two validity bits.

Normalization
-------------

Each channel keeps, for each polarization p, a mean ``M_p`` (40 bits unsigned, 8 fractional
bits), a variance ``V_p`` (48 bits unsigned, integer units) and an update count ``n_p``.
The time constant register A (``NORM_SHIFT``, 0 to 16) sets the exponential weight 2^−A.
The normalizer takes A once for each integrated sample, as it starts on the sample, and uses
it for the whole sample. A written value is used from the next sample or the one after it, at
most one sample period and five ``sys`` cycles after the write (*Interface*, section
"Requests that meet"). It does not wait for a block boundary.

For each integrated sample the output is formed first, from the statistics as they were,
and the statistics are then updated.

.. list-table::
   :header-rows: 1

   * - Mode
     - d
     - V
   * - dual
     - ``sat24((I_A + I_B) − ((M_A + M_B) >> 8))``
     - ``V_A + V_B``
   * - single A
     - ``sat24(I_A − (M_A >> 8))``
     - ``V_A``
   * - single B
     - ``sat24(I_B − (M_B >> 8))``
     - ``V_B``

``g = min(floor(2^26 / sqrt(max(V, 1))), 2^18 − 1)``, exactly the largest integer with
``g² · max(V,1) ≤ 2^52``. The output is ``clamp(64 + rnd(d · g, 22), 0, 255)``, so the mean
maps to μ₀ = 64 and one standard deviation to σ₀ = 16 codes.

A polarization's statistics are updated only from a valid integration of that
polarization. With ``e = sat24(I_p − (M_p >> 8))`` and ``a = min(A, bitlength(n_p))``:

* ``n_p = 0``: ``M_p = I_p << 8``, ``V_p = 0``.
* ``n_p ≥ 1``: ``M_p = M_p + (((I_p << 8) − M_p) >>> a)`` and
  ``V_p = V_p + ((e² − V_p) >>> a)``.

then ``n_p = min(n_p + 1, 2^16 − 1)``. A polarization is warm when
``n_p ≥ min(2^A, 2^16 − 1)``, so at A = 16 it is warm once the count saturates. An output
sample is marked degraded unless the mode is dual.

Mode changes
~~~~~~~~~~~~

The mode of integrated sample j follows the validity bits and the rescale state.

.. list-table::
   :header-rows: 1

   * - Event
     - Action
   * - both valid and both warm, no rescale pending
     - dual
   * - only one valid
     - single mode on that polarization; the other's statistics are frozen
   * - lost polarization valid again
     - single mode continues for 16 integrated samples while its gain is measured, then
       its statistics are rescaled and dual mode starts with the next sample
   * - neither valid
     - no output; the sample index does not advance

During the 16 measuring samples, ``S_r`` and ``S_s`` are the sums of ``I`` over all
channels and samples of the returning and the surviving polarization. At the end,
``F_r`` and ``F_s`` are the sums over channels of ``M >> 8`` of the two polarizations, and

``c = clamp(floor(((S_r >> 12) · F_s · 2^16) / ((S_s >> 12) · F_r)), 2^15, 2^17 − 1)``

(with a zero divisor giving 2^16). Each channel of the returning polarization is then
rescaled, ``M = (M · c) >> 16`` and ``V = (((V · c) >> 16) · c) >> 16``.

SRAM ring
---------

Each SRAM word holds four consecutive samples of one channel, one byte lane each, with even
parity in the ninth bit of each lane (lane i on DQ[9i+7:9i], parity on DQ[9i+8], write
enable BW[i]). Even channels are in the top device and odd channels in the bottom device.

Sample j of channel k is byte lane ``j & 3`` of the word at address
``{k >> 1, j[RING_LOG2−1:2]}`` (20 bits in the full configuration).

The ring writer stores each normalized spectrum as 256 byte writes, 128 to each device.
A byte read with bad parity is counted and replaced by 64 for the engine and the cutout
reader.

The ring keeps a valid-from index. It is set at power-up and at every sys reset to the first
sample written after all polarizations in use are warm, and it moves forward whenever the
written index jumps. A sum, candidate or cutout sample before it is not trusted.

Valid-from never trails the newest written sample by more than 2^24 samples. A commit of
sample j that would leave it further behind sets it to exactly j − 2^24. The ring holds only
2^RING_LOG2 samples, so no sum, candidate or cutout reaches back that far and the move
changes no result. Without it, a valid-from left alone for 2^31 samples (5.2 days) would
appear to lie after every new sample, and the search and the cutouts would stop.

De-dispersion
-------------

The delay of channel k in trial d is ``δ_k(d) = (d · R_k + 2^19) >> 20`` with

``R_k = round(2^20 · (625^−2 − f_k^−2) / (625^−2 − 781.25^−2))``, f_k in MHz,

from ``gen/delay_table.py``. Channel 0 has no delay, so the output time of every trial is
the arrival time at the band bottom. One trial is one sample of sweep across the band,
which is ``0.2097152 / (4.149 · (0.625^−2 − 0.78125^−2))`` = 0.054846 pc cm⁻³ of DM with the
dispersion constant of 4.149 GHz² pc⁻¹ cm³ ms cited in *A Fast Radio Burst (FRB) Capture
System for the Onsala Space Observatory*, section 1.1.

The trial sum is ``S(d, t) = sum over k of x_k(t − δ_k(d))``, 16 bits unsigned, with x the
ring byte (bad parity read as 64).

The engine works on time blocks of ``TBLOCK`` samples starting at t0, a multiple of 4. For each
block it runs d = 0 to NTRIAL − 1 in order and, for each trial, emits S(d, t) for
t = t0 − 64 to t0 + TBLOCK − 1 in groups of four consecutive t. The first ``WARM`` sums are
warm-up and are not thresholded. A block starts when the ring writer has written sample
``t0 + TBLOCK − 1``. The next block starts at ``t0 + TBLOCK``, or at the valid-from index
rounded up to a multiple of 4 if that is later. The first block after reset starts there too.

Boxcars and S/N
---------------

Within each trial the boxcar unit keeps the prefix sum ``P(t)`` of the trial's sums from
t0 − 64, with ``P(t0 − 65) = 0``, and forms ``B_w(t) = P(t) − P(t − w)`` for the seven
widths w = 2^i, i = 0 to 6 (the width code). For t from t0 to t0 + TBLOCK − 1:

#. ``D = B_w − 16384 · w``.
#. ``D' = sat18(D >>> 3)``.
#. ``snr_w = sat16((D' · K_w) >>> 13)``, in units of 1/256 of S/N.

``K_w`` is an 18-bit signed register, nominal ``round(65536 / sqrt(w))``, calibrated from the
model so that pure noise gives unit S/N.

A width takes part in the choice at t only when its sweep start ``t − w + 1 − δ_255(d)`` is
not before the valid-from index, that is when ``r = t + 1 − δ_255(d) − v`` is at least w, with
v the valid-from index taken at the first group of the block and r the 32-bit difference read
as a signed number. Because v is never more than 2^24 samples behind the written index, r
keeps its sign however long v stays unchanged. A raw candidate is formed at t when the
largest ``snr_w`` among these widths (the smallest w on a tie) is at least the threshold
register. No candidate is formed at a t where no width takes part.

The widths are limited before the choice, not after it, because the samples written just
after a sys reset are formed from empty statistics and clip to 255 in every channel. A
64-sample box that reaches them would win the choice at every t of the next 64 samples, and
a test of the winner alone would then drop a burst whose own sweep lies wholly after
valid-from. With the limit, such a burst is found at its own width.

Sifting
-------

Raw candidates are sifted in the order they are formed (block, trial, time). The cluster
table has ``NCLUSTER`` entries. Each holds the trial range ``[d_lo, d_hi]``, the time range
``[t_lo, t_hi]`` (the union of the members' boxcar intervals ``[t − w + 1, t]``), the best
member (largest S/N, the earliest on a tie), a member count (saturating at 65,535) and flags.
``G`` is the trial gap register (default 8).

For a raw candidate (d, t, w), ``dist`` is 0 when d lies in ``[d_lo, d_hi]`` and otherwise the
distance to the nearer end. It joins the lowest-numbered entry with ``dist ≤ G``,
``t − w + 1 ≤ t_hi + 1 + dist`` and ``t ≥ t_lo − 1 − dist``. Otherwise it takes the lowest
free entry. With no free entry, the entry with the lowest best S/N (the lowest-numbered on a
tie) is replaced if the candidate's S/N is higher, and the loser is counted as dropped.

At the end of each trial d, and at the end of the block, entries are released in index
order when both hold:

* no later trial of this block can reach it: ``d_hi + G ≤ d``, taken as true at the end of
  the block;
* no sum of the next block can reach it: ``t_hi + G + 64 < t0 + TBLOCK``.

At the end of each block, an entry whose best member lies before the block's first sample t0
is released as well, whatever its time range. An entry therefore leaves the table at the
latest at the end of the block after the one that holds its best member, and a raw candidate
of a later block that would have joined it starts a new entry. At full size this changes only
an entry whose time range reaches 505 samples or more past the end of the block that holds
its best member, as under a flood or persistent interference, and the entry is split only if
members keep forming in the block after (section "Candidate latency").

When the next block does not start at t0 + TBLOCK, because the written index has jumped or
valid-from has moved past that sample, every entry left after the end of the block is
released as soon as the engine has moved its next t0, and in any case before the first raw
candidate of the next block is sifted. No entry spans such a gap.

A released entry is sent to the cutout reader when the reader's candidate queue has room.
Otherwise it is dropped and counted, and its entry is freed exactly as if it had been sent,
so the table never depends on how fast the output drains. The queue holds 16 candidates,
as many as the table. The reader passes each candidate on to the packetizer as soon as the
packetizer can take its record, whether or not its cutout can be queued (section
"Cutouts"), so a release is dropped only when candidate datagrams are released faster than
the output rate lets them leave.

Raw candidates reach the cluster table through a bucket, a count of the raw candidates
that may still be sifted. The bucket is empty after a sys reset. At the first group of
every block ``RAW_BUDGET`` is added to it, and the sum saturates at ``RAW_BURST``. Each raw
candidate, taken in the order in which it is formed (trial, then time), takes one from the
bucket. A raw candidate that finds the bucket empty is dropped before it reaches the cluster
table and is counted. It joins no entry, takes no entry and is not part of the raw-candidate
list. A group of four times whose raw candidates are all dropped, and that is not the first
group of a block or the last group of a trial, sends no record to the sifter.

A burst after a quiet stretch can therefore have up to ``RAW_BURST`` raw candidates sifted
in one block, while a sustained flood, such as a threshold below the noise, is cut to
``RAW_BUDGET`` per block once the bucket is spent. The first block after a sys reset sifts
at most ``RAW_BUDGET``. The bucket bounds the lag of the engine behind the ring writer, as
derived in section "Sifter budget".

``DROPPED_CLUSTERS`` counts three kinds of loss since the last sys reset:

#. a raw candidate that found no entry to join in a full table (the weaker of the
   candidate and the weakest entry is lost);
#. a raw candidate that found the bucket empty;
#. a released entry that found no room at the cutout reader.

The model has no output timing, so it never drops a release and counts only the first two
kinds. Its count after each block is therefore a lower bound of the device's count, and the
two agree whenever the output keeps up.

Candidate flags
---------------

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Set when
   * - 0
     - ``degraded``
     - the best member's sweep ``[t − w + 1 − δ_255(d), t]`` overlaps a degraded interval
   * - 1
     - ``time_invalid``
     - the device is not armed, or the sample count was restored since arming
   * - 2
     - ``cutout_lost``
     - part of the cutout was overwritten before it was read, or no cutout follows because
       the cutout queue was full
   * - 3
     - ``cutout_invalid``
     - part of the cutout lies before the valid-from index
   * - 4
     - ``parity``
     - a byte of the cutout had bad parity

Degraded intervals are kept as the last four runs of degraded samples. A fifth run merges
the two oldest.

Cutouts
-------

For a released candidate with best member (d, t, w) and cutout length L (64, 128, 256 or
512), channel k's window is L samples from ``s_k = (t − w + 1 − δ_k(d) − L/4) & ~3``. The
reader starts when the ring writer has passed the end of channel 0's window and reads the
channels from 255 down to 0.

The reader keeps up to 16 candidates waiting for their cutouts. A candidate that arrives
while 16 are waiting is not queued. Its candidate datagram is sent with ``cutout_lost`` set,
it keeps its candidate number, and no cutout datagram is ever sent for it. A cutout
datagram carries the number of its own candidate, so the numbers of the cutout datagrams
skip such a candidate. This is the only case in which a candidate datagram carries bit 2,
because every other cutout flag is found while the cutout is read.

Flow control between units
--------------------------

Every signal that passes between two units leaves a register in one and enters a register
in the other, with no logic between them. A stream that can be held back uses credits
(``credit_tx`` at the source, ``credit_rx`` at the sink). The source starts with as many
credits as the sink's queue has entries and sends an entry only while it holds one. The
sink registers each entry, writes it into its queue, and returns one registered credit
pulse for every entry it takes out, which the source registers before counting it. An entry
sent in cycle 0 can be taken in cycle 3 and its credit spent again in cycle 6, so a queue of
6 entries sustains one entry per clock. The source is not ready while it is in reset.
``formal/credit`` proves that the credits, the entries on the wire and in the queue, and the
credits on their way back always add up to the queue depth, so the queue never overflows.

.. list-table::
   :header-rows: 1

   * - Stream
     - Source
     - Sink
     - Credits
     - Rate
   * - integrated spectra
     - ``power_integrate`` (sys side)
     - ``normalize``
     - 8
     - 256 records per integration
   * - normalized samples
     - ``normalize``
     - ``ring_writer``
     - 8
     - 256 samples per integration
   * - trial-sum groups
     - ``dedisp_engine``
     - ``boxcar_snr``
     - 16
     - one group every 3 clocks
   * - raw candidates and markers
     - ``boxcar_snr``
     - ``sifter``
     - 8
     - bursts
   * - released candidates
     - ``sifter``
     - ``cutout_reader``
     - 16
     - rare
   * - candidate records
     - ``cutout_reader``
     - ``packetizer``
     - 2
     - rare
   * - SRAM requests
     - ring writer, staging loaders, cutout reader
     - each SRAM controller's queue
     - 8
     - see *SRAM ring*

The boxcar unit returns a credit for a group only when its result queue has room for every
group in flight, so a sifter that is busy can hold the engine back for a while. The sifter
never waits for the cutout reader, and its raw candidates pass through the bucket of
section "Sifting", so its work is bounded over every run of blocks. A block that sifts
``RAW_BUDGET`` raw candidates is done within 89.3 % of the block period (90.5 % in the
reduced configuration). A burst that spends a full bucket delays the start of the next
block by at most 57.9 ms (144.3 µs reduced), and every later block that sifts no more than
``RAW_BUDGET`` takes at least 12.9 ms (40.0 µs) off the delay (section "Sifter budget").
Under any rate of raw candidates, even a threshold below the noise, every block therefore
starts within one block period of the writing of its last sample ``t0 + TBLOCK − 1``. What
cannot be sifted is dropped and counted in ``DROPPED_CLUSTERS``, the raw candidates that find
the bucket empty where they are formed in the boxcar unit and the released candidates that
find the cutout reader's queue full in the sifter (section "Sifting").
Streams that cannot be held back (the capture words, the FFT bins) are registered at
both ends, and the sink allows for the added latency. The credits that each boundary needs
are derived in the specification of its unit (for the trial sums, *De-dispersion engine*,
section "Trial-sum credits").

Resets
------

Every clock domain has its own reset, asserted asynchronously and released synchronously
to its own clock. The sources are power-up, loss of the domain's clock, and one control
register bit per domain. Every FIFO between two domains refuses writes and reads empty
while either side is in reset, so no port accepts a transfer while the logic behind it is
in reset, and both sides leave reset together.

.. list-table::
   :header-rows: 1

   * - Domain
     - What a reset of this domain alone does
   * - cap_a, cap_b
     - The capture FIFO empties and alignment restarts. The channelizer sees the
       polarization lost and continues on the other one. The polarization rejoins
       after alignment, exactly as after a clock loss.
   * - chan
     - Both FIRs, FFTs and integrations drop their partial frames and integrations.
       The sample count keeps its value (it is held, not cleared), so no timestamp
       rewinds. Both polarizations rejoin, and the first integration whose FIR history
       lies wholly after the reset is the first valid one. The normalization sees no
       integrated samples meanwhile, as when both clocks stop.
   * - sys
     - Normalization statistics, the ring writer, the engine, the sifter, the cutout
       reader and the transmit side restart. The valid-from index is set again, so no
       sum, candidate or cutout uses data from before the reset. A datagram being
       transmitted is cut short and its frame check sequence is made bad, so the host
       drops it. A request frame that is held while another request executes is lost
       without a reply, and the host must retry it. The register file keeps its contents
       except where the register map says otherwise, and the reset epoch in every reply
       advances.
   * - eth_rx
     - A frame being received is dropped. Register requests already passed to sys are
       still executed and answered.

After a chan reset
~~~~~~~~~~~~~~~~~~

A word whose strobe was issued when the reset was asserted is lost, and its count is spent,
so the first word after the reset may carry a count up to two words above the one that was
due. The count never moves back. The first word after the reset restarts the FIR history,
as a gap word does, so the first valid integration is the first one whose eight frames of
history follow the reset. An integrated sample that was not yet published to sys when the
reset was asserted is lost. One that sys had started to read is completed. The written
index then jumps, so valid-from moves to the first warm sample after the reset. The time
base loses its arming, so every later candidate carries ``time_invalid`` with origin 0
until the next arm.

After a sys reset
~~~~~~~~~~~~~~~~~

The integrated samples that sys had not taken before the reset are lost, and normalization
restarts from empty statistics with the first integrated sample published after it. The
ring writer, the engine, the sifter and the cutout reader restart, and the search registers
(threshold, K_w, trial gap, cutout length, ``NORM_SHIFT``) return to their reset values. Candidates are
numbered from 0 again, and their datagrams carry the new reset epoch. A sample whose byte
writes were in progress may be left partly written in the SRAM. Its bytes, like every byte
written before the reset, lie before the new valid-from index.

A sample normalized while a polarization in use is not warm moves valid-from past itself,
so valid-from settles on the first warm sample. With ``NORM_SHIFT`` = A, that is the
(min(2^A, 2^16 − 1) + 1)-th sample after the reset.

After a count restore
~~~~~~~~~~~~~~~~~~~~~

When both ADC clocks have stopped while the device was armed, the count is restored at the
first PPS edge that arrives with data. The count jumps so that the edge falls on its
expected count, one gap word with neither polarization present is sent at the new count,
and both polarizations continue with their next words. The time stays flagged invalid,
with the armed origin, until the next arm. Sys learns of the jump through the time base,
and the first sample committed after that is taken as a jump of the written index, so the
first warm sample from there on becomes valid-from.

Replay in the model
~~~~~~~~~~~~~~~~~~~

The model replays these events from the event list of the top-level testbench. Where the
outcome depends on the clock at which a reset or a crossing lands relative to the sample
stream, the event carries the value that the testbench observed, and everything after it
is compared bit for bit.

.. list-table::
   :header-rows: 1

   * - Event
     - What the model does
     - Taken from the testbench
   * - chan reset
     - FIR, FFT and integrations restart before the word at count C, and integrated samples
       after J that were formed before C are dropped
     - C, the count of the first word after the reset, and J, the last integrated sample
       that normalization took before the reset ended
   * - sys reset
     - samples up to W are written to the ring, normalization and the back end restart
       with integrated sample F, and the samples between reach the SRAM only in the
       channels recorded for them
     - W, the last committed sample, F, the first integrated sample taken after the
       reset, and the channels of samples W − 1 to W + 2 that reached the SRAM
   * - count restore
     - the count jumps from C to N with one gap word at N
     - C and N
   * - jump of the written index
     - sample J is written as after a jump
     - J, the first sample committed after sys saw the jump
   * - cutout marking
     - each word of a cutout is marked against the valid-from index that the reader saw
       when the word came back
     - every change of valid-from, with the cutout, channel and word that the reader
       was at
   * - time state
     - the candidate datagram carries the invalid flag and origin in force when the
       packetizer took the candidate
     - the flag and origin at each take
   * - search settings
     - each block is searched with the threshold, ``K_w`` and trial gap that the device took
       for it
     - the boxcar unit's threshold and ``K_w`` of the block and the sifter's trial gap, when
       the sifter takes the block's start

The testbench compares every list (normalized samples, trial sums, raw and released
candidates, candidate and cutout datagrams) epoch by epoch, an epoch ending at each sys
reset. Within an epoch the device's list must be a leading part of the model's, and must
hold everything that the model had released a margin of 96 samples before the epoch's end.
The model forms blocks and cutouts as soon as their data is written, so near a sys reset it
may hold outputs that the device did not finish.
A released candidate that the device dropped for want of room at the cutout reader is
in the model's lists and not in the device's, and the candidate numbers of the device
trail the model's by the number of such drops. The model never fills the cutout queue. A
device candidate datagram with bit 2 set matches the model's datagram with bit 2 clear,
and the model's cutout datagrams of that candidate have no counterpart in the device's
list. When the output is saturated at the end of an epoch, up to 18 candidates (16 queued,
one being read and one on the link) may still be waiting for their cutouts, so the margin
does not hold for the cutouts of the last 18 candidates. The model reads every cutout at
once, so a cutout that waits in the queue until the writer laps its words (more than the
ring's 6.7 ms in the reduced configuration) comes back marked lost in the device and not in
the model, and cannot be compared.

Derived sizes and margins
-------------------------

The figures below use the full configuration. One integrated sample is 65,536 ADC samples,
209.7152 µs, or 26,214.4 sys clocks.

Engine duty
~~~~~~~~~~~

A trial reads 161 words for each channel (160 groups of four sums and one word for the
funnel), and three channels share each staging RAM, so a trial takes 483 clocks. A block
of 18,234 trials takes 8,807,022 clocks plus a refill of 256 × 161 = 41,216 words at 70 % of
both devices, 29,440 clocks. A block of 576 samples lasts 15,099,494 clocks, so the engine
runs 58.5 % of the time (70.7 ms per block). At DM 1,100 (20,057 trials) it runs 64.4 %.

Sifter budget
~~~~~~~~~~~~~

The sifter's clocks follow from its state machine (*FFT and search units*, section
"Sifter"). With u used entries (at most 16) a raw candidate takes 11 + u clocks and every
record 3 more, so a raw candidate alone in its record costs at most 30. The end of a trial
costs 8 + 5u, plus up to 5 clocks while the degraded-run table handles a report, 93 at most.
Once per block the runs waiting beyond the old horizon drain in up to 80 clocks, and the
record that opens the block takes 3. The engine is held back only while the sifter is busy,
so a block that sifts n raw candidates and starts with the sifter idle is done, in the
engine and in the sifter, within

``W(n) = E + 30 · n + 93 · NTRIAL + 83``

clocks, with E the engine's own time for a block (section "Engine duty"). This is a serial
bound, which takes no credit for the engine and the sifter working at once. Every block
starts with the sifter idle, because the staging refill that opens it (29,440 clocks at
full size, about 8,600 reduced) is longer than the work left from the block before, at most
the 24 records in the boxcar unit's and the sifter's queues (about 4,900 clocks). E is taken from
runs: at full size the engine clocks per block of the block rate run (*Rate runs on
dc6d6c3*), and in the reduced configuration the longest time from the writing of a block's
last sample to its last group in ``top-smoke`` and ``top-modes`` (164.7 µs, including the
refill).

A block is ready when its last sample ``t0 + TBLOCK − 1`` has been written, and it starts
once it is ready and the block before it is done. Its lag L is the time from ready to
start. With P the block period, B = ``RAW_BUDGET`` and s = P − W(B) the slack of a block
that sifts exactly B, the lag of the next block is

``L' ≤ max(0, L + 30 · (n − B) − s)``.

Over any run of consecutive blocks the bucket admits at most ``RAW_BURST`` in the first and
B more in each later one, so the sum of n − B over the run is at most ``RAW_BURST`` − B.
Unrolled from a lag of 0, the recursion therefore gives

``L ≤ 30 · (RAW_BURST − B) − s``

for every block. The bound is met when a full bucket is spent in one block that starts
without lag. Each block that sifts at most B takes at least s off the lag or clears it. A
sustained flood keeps the bucket empty and sifts exactly B per block, so the lag falls by s
every block until it is 0. A block is done at most L + W(n) after it is ready, and
L + W(n) − P obeys the same bound, so every block is done within
P + 30 · (``RAW_BURST`` − B) − s = W(``RAW_BURST``) of being ready.

.. list-table::
   :header-rows: 1

   * - Term
     - Full
     - Reduced
   * - engine E, measured
     - 8,840,754
     - 20,588
   * - 30 · B
     - 2,949,120
     - 23,040
   * - 93 · NTRIAL + 83
     - 1,695,845
     - 3,803
   * - W(B)
     - 13,485,719 (89.3 % of P)
     - 47,431 (90.5 % of P)
   * - block period P
     - 15,099,494
     - 52,429
   * - slack s
     - 1,613,775 (12.9 ms)
     - 4,998 (40.0 µs)
   * - 30 · (``RAW_BURST`` − B)
     - 8,847,360
     - 23,040
   * - largest lag
     - 7,233,585 (57.9 ms, 47.9 % of P)
     - 18,042 (144.3 µs, 34.4 % of P)
   * - blocks to make up the largest lag
     - 5
     - 4
   * - W(``RAW_BURST``)
     - 22,333,079 (178.7 ms)
     - 70,471 (564 µs)

The largest lag is below the block period in both configurations, so every block starts
within one block period of the writing of its last sample whatever the rate of raw
candidates. ``RAW_BURST`` could rise to 655,412 (full) or 2,682 (reduced) before the lag
reached P. The pipeline latency of the boxcar unit (tens of clocks) is far inside the
margin. At DM 1,100 (20,057 trials, with E scaled from the full-size run) W(B) = 14,535,767,
96.3 % of the period, s = 563,727 and the largest lag 8,283,633 clocks (66.3 ms, 54.9 % of
P), made up within 15 blocks, so
the schedule still holds with a thinner margin.

B is set by the sifter's worst case, a full table and one raw candidate per record, while a
single bright burst forms one cluster and costs about 13 clocks per raw candidate. Noise at
threshold 8 forms almost none. In noiseless mean data a burst in the middle of the trial
range forms the raw candidates below, in one full-size block.

.. list-table::
   :header-rows: 1

   * - Width
     - Ideal S/N
     - Raw candidates
     - Trials
   * - 8
     - 11.3
     - 156
     - 19
   * - 8
     - 50.9
     - 23,467
     - 346
   * - 1
     - 100
     - 11,803
     - 228
   * - 8
     - 101.8
     - 85,211
     - 700
   * - 64
     - 96
     - 302,458
     - 1,406

A full bucket sifts every one of these bursts whole, the last with 90,758 to spare. Four blocks
without raw candidates fill the bucket from empty. A burst that finds less in the
bucket than it forms loses the raw candidates of its upper trials, so its candidate is formed
from its lower trials and ``DROPPED_CLUSTERS`` rises. In the reduced configuration B is 30 %
and ``RAW_BURST`` 60 % of the 2,560 trial and time pairs of a block. A burst of width 8
exceeds B from S/N 17 (1,034 raw candidates) on, which a full bucket still sifts whole, while
one of S/N 14 forms 402.

Staging depth
~~~~~~~~~~~~~

A channel's window is 640 samples, which spans 161 words when it is not aligned to a word.
The circular buffer holds 170 words, so the loader can run up to 9 words (36 samples) ahead
of the window. The window slides at most one sample per trial, so a new word is needed at
most every fourth trial in any one channel. Over all channels the delays grow by
141.7 samples per trial, about 35 new words per trial, against 676 word reads that the
loader may make in the 483 clocks of a trial at 70 % of both devices.

SRAM bandwidth
~~~~~~~~~~~~~~

In one block the loader reads every word once, 687,126 words (2.75 MB) for the windows of
all channels across all trials, 22.8 MB/s on average or 2.3 % of the 8 Gb/s of both
devices. The ring writer makes 1.22 million byte writes per second, 0.5 % of the cycles of
each device. A cutout of L = 256 reads 256 × 65 words. Each controller issues at most 7 reads in
every 10 of its cycles, for all clients together, so any n cycles of a device hold at most
(7n + 9)/10 reads, rounded down, which keeps every read within the customer's 70 %. Writes
are not paced. The loader is also paced to 70 % at its own port, so that the cutout reader
still finds free read cycles during a refill.

Candidate latency
~~~~~~~~~~~~~~~~~

A block starts when its last sample has been written, and its clusters are released while
the engine passes their trials, at the latest at the end of the next block. A burst that
reaches the band bottom at the first sample of a block waits 576 samples (120.8 ms) for the
block's data and up to 70.7 ms for the engine. While the sifter spends a full bucket, the lag
and the block's own sifting take up to W(``RAW_BURST``) = 178.7 ms from the block's ready
time to its end (section "Sifter budget"), 108.0 ms more. A cluster is released in its own
block only if its time range ends at t0 + 503 or earlier. The time range of a cluster ends up
to 63 samples after the burst, because the widest boxcar still contains the pulse, and further
out when a bright pulse forms members at neighbouring trials. A burst at t0 + 441 is therefore
carried into the next block and waits 710 samples (148.9 ms) and 70.7 ms, 219.6 ms in all, or
327.6 ms while the sifter spends a full bucket.

An entry is released by the end of the block after the one that holds its best member
(section "Sifting"). That block's last sample is written at most 2 · TBLOCK − 1 samples after
the best member's sample, and the block is done within W(``RAW_BURST``) of that write. Every
candidate is therefore released within the times below of the write of its best member's
sample, whatever the rate of raw candidates.

.. list-table::
   :header-rows: 1

   * - Bound
     - Full
     - Reduced
   * - 2 · TBLOCK samples
     - 241.6 ms
     - 838.9 µs (2 block periods)
   * - release, bucket not spent (2 · TBLOCK + E)
     - 312.3 ms
     - 1,003.6 µs (2.39 block periods)
   * - release, full bucket spent (2 · TBLOCK + W(``RAW_BURST``))
     - 420.3 ms
     - 1,402.6 µs (3.34 block periods)
   * - leaving the device, with the output path below at ``RATE_LIMIT`` 40
     - 420.3 ms (422.9 ms at ``RATE_LIMIT`` 1)
     - 1,468.9 µs (3.50 block periods)

The bound holds across a jump of the written index (a chan reset or a count restore) as well.
The samples from the jump to the next block's t0 are not searched, and the entries left from
the block before the jump leave without waiting for the next block (section "Sifting"). The
engine moves its next t0 when it sees valid-from move, at the write of the first sample after
the jump. After a chan reset that sample lies at most 2 · TBLOCK + 2 samples after the
block's t0 (242.0 ms at full size), because the next block would otherwise have started in
step and a chan reset moves the written index by at most four. A count restore follows a
stop of both ADC clocks, treated below. If the block is still being sifted when the engine
moves its t0, its entries leave at its end, at most TBLOCK samples and W(``RAW_BURST``)
after the best member's sample. An entry carried over a jump is therefore released within 299.5 ms of that write at full size (983.1 µs or 2.34
block periods reduced), and its datagram leaves within 2.50 reduced block periods. While no
sample is written at all (both polarizations lost), no block ends and the entries in the
table wait until the sample stream resumes or a sys reset clears the table. The
write of a sample follows the arrival of a sweep at the band bottom within it by at most one
integrated sample (209.7 µs) and the latency of the channelizer and the normalizer. The latency cases of *Rate runs*
measure the release of bursts in normal operation, and their results are in the run record
*Rate runs after the new normalizer, SRAM ports, read pacing, engine and capture changes*.

The output path adds little to this. The packetizer sends a waiting candidate datagram
ahead of every cutout datagram that has not started, so a candidate waits only for the
frame on the link and for the token bucket of *Interface*, section "Output rate". With the
cutout reader's candidate queue and the packetizer's records full, a released candidate
has at most 18 candidate datagrams (11,400 tokens each), one cutout datagram (111,800) and
one health datagram (14,600) ahead of it, 331,600 tokens in all. It therefore leaves within
331,600 / ``RATE_LIMIT`` cycles of its release (66.3 µs at the default of 40, 2.65 ms at 1),
to which the charge of any register replies sent meanwhile is added.

Cutout deadline
~~~~~~~~~~~~~~~

The ring holds 32,768 samples (6.872 s). At trial 18,233 the delay of channel 255 is 18,182
samples, so with L = 256 and w = 64 the oldest sample of a cutout is overwritten
3.032 s after the sweep reaches the band bottom (3.018 s with L = 512). The reader reads the
oldest channels first and a cutout of L = 256 leaves in 1.44 ms at 40 % of the link (1,118 link
bytes for every 1,024-byte chunk), so the deadline holds while fewer than about 1,960 cutouts
are queued. At DM 1,100 (delay 20,000) the
deadline is 2.650 s with L = 256, above the 2.6 s of the later release.

Resume time
~~~~~~~~~~~

The capture runs on the forwarded clock, so no PLL lies in the resume path. The steps from
the clock's return to dual operation are derived in *Clocks and resets*, section "Loss and
return of an ADC clock", and add up to well inside the 10 ms limit without
reconfiguration. The resume case of *Rate runs* measures the whole sequence at full size,
and its result is in the run record *Capture, join and time base placed alone with
registered boundaries*. The oscillator PLL locks only at power-up. Its lock time is taken
as 15 ms at most (an assumed figure, ECP5 and ECP5-5G Family Data Sheet, sysCLOCK PLL
timing table, not confirmed here).
