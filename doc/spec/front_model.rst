Front-end model
===============

The front end of the bit-exact model turns ADC codes into integrated spectra and
normalized samples with the integers of *Search backend specification* (sections
"Polyphase filterbank" to "Normalization"). The declarations are in
``model/include/frb/front.h`` and the code in ``model/src/front``. The injector that makes
the ADC codes, and the ideal S/N of the detection runs, are in ``model/include/frb/inject.h``
and ``model/src/inject``. The coefficient and twiddle tables are written by
``gen/fir_coeffs.py`` and ``gen/fft_twiddles.py`` into ``gen/tables`` (for ``$readmemh``) and
into ``model/include`` (for the model), and ``make tables-check`` fails when either copy is
stale.

Stages and streams
------------------

Every stage is a free function, so unit tests and testbenches can call it alone.

.. list-table::
   :header-rows: 1

   * - Function
     - Specification section
     - Work
   * - ``rnd``, ``sat``
     - introduction
     - the rounding and saturation rules
   * - ``fir_output``, ``fir_frame``
     - Polyphase filterbank
     - one branch, or all 512 branches of a frame
   * - ``fft256_stages``, ``fft256_packed``
     - FFT and real-input unpacking
     - the eight DIF stages, and Y(k) in natural order from 512 FIR outputs
   * - ``unpack_pair``, ``unpack``, ``fft_real512``
     - FFT and real-input unpacking
     - X(k) and X(q) from Y(k) and Y(q), all bins, or FIR outputs to bins
   * - ``power``, ``integrate``
     - Power and integration
     - p, and the saturating sum of p >> 4
   * - ``norm_gain``, ``norm_output``
     - Normalization
     - g, and the output code
   * - ``rescale_factor``, ``rescale``
     - Mode changes
     - c, and the rescale of one polarization's statistics

``fft256_packed`` computes the integers of the stages on pairs of doubles, which is exact
because every value stays below 2^20 and every twiddle product below 2^36. A unit test
compares it with ``fft256_stages`` on 30,000 frames.

``FrontEnd`` takes words of the joined stream (``JoinedWord``, the fields of *Unit
interfaces*, "Joined sample stream") and fills two queues, ``spectra`` with
``IntegratedSpectrum`` records ``{j, valid_a, valid_b, I_A[256], I_B[256]}`` and ``samples``
with ``NormalizedSample`` records ``{j, x[256], degraded, warm, mode}``. Inside it a
``Channelizer`` per polarization runs the FIR and FFT, an ``Integrator`` sums the frames and a
``Normalizer`` forms the output. Sample counts must be consecutive, because the channelizer
count never skips, so a jump throws unless ``chan_reset()`` came first. ``sys_reset()`` clears
only the normalization statistics.

``channelize(source, config, j0, count, threads)`` forms the same records from any
``SampleSource`` in parallel threads. Each thread starts seven frames before its first
integration to fill the FIR history, so the records equal those of a ``FrontEnd`` fed from
sample 0. ``joined_words`` cuts a source into joined words for a testbench. A source must
give the same codes for a sample however the ranges are cut.

Decisions
---------

The specification is silent or, in one case, wrong on the points below. The model does
what is written here.

FIR coefficient order
~~~~~~~~~~~~~~~~~~~~~

The table holds ``c[j][b] = h[512 (7 − j) + b]``, not ``h[512 j + b]`` as the specification
writes it. Tap j multiplies the sample j frames older than the newest, so the newest frame
must meet the last segment of the prototype. With the written order the segments run
backwards in time, which for the symmetric prototype mirrors every segment and breaks the
channel response.

.. list-table::
   :header-rows: 1

   * - Offset from channel centre
     - Table as built
     - Written order
   * - 0.25 channel
     - +0.03 dB
     - −3.9 dB
   * - 0.375 channel
     - −0.67 dB
     - −13.7 dB
   * - 0.625 channel (next channel)
     - −22.1 dB
     - −1.5 dB
   * - 1.75 channels
     - −70 dB
     - −13.4 dB

The hex file keeps c[j][b] on line 512 j + b after its comment line, so an FIR that
addresses its coefficients as {j, b} is correct with either wording. Only the formula in the
specification needs the change.

Frames and integrations
~~~~~~~~~~~~~~~~~~~~~~~

A frame is formed only when all 512 of its FIR outputs were formed since the last chan
reset. History from before that reset counts as zero and absent, so the first seven frames
after it are not ok. A frame is ok when every sample of its eight frames was present,
which is the AND of ``fir_ok`` over every word that carries one of its outputs. The record of
integrated sample j is emitted with frame ``INT_FRAMES (j + 1) − 1`` and is valid when every
frame of the integration was formed and ok. A record whose first frames were lost to a reset
is emitted with the sum of the frames that were formed, and marked invalid.

``I`` of an invalid polarization is not compared between the RTL and the model. After a
reset the RTL's FIR delay line and integration RAM may hold old data, where the model holds
zeros.

Normalization modes
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Validity and state
     - Mode
     - Statistics updated
   * - both valid, both warm or both cold, nothing frozen
     - dual (warm clear while cold)
     - both
   * - both valid, one warm and one cold, nothing frozen
     - single on the warm one
     - both, so the cold one warms up
   * - both valid, one frozen (it returned)
     - single on the other one for 16 samples, then the rescale
     - the surviving one only
   * - one valid
     - single on it
     - that one, and the other is frozen if it is warm
   * - neither valid
     - no output
     - none

A loss of either polarization during the 16 measuring samples abandons the measurement. The
frozen polarization stays frozen and is measured again when it next returns. If the
returning one is the only one left, it is no longer frozen and updates from its own data.
The warm flag of an output comes from the statistics it was formed with, before their
update. After the rescale, M and V saturate at their widths (2^40 − 1 and 2^48 − 1) instead
of wrapping.

FFT output
~~~~~~~~~~

Pairs of one frame may leave in any order and frames may overlap in time. A frame whose
input was cut by a reset must not come out marked ok. A frame that was complete when a reset
came may be lost, but one that was complete more than 2,000 clocks before the reset must have
come out in full.

Prototype filter and FFT accuracy
---------------------------------

The prototype h has 4,096 taps, ``h[n] = sinc((n − 2047.5) / 512) · (0.54 − 0.46
cos(2πn / 4095))``, scaled so that its peak is 32,767 and rounded half up. Its cut-off is half
a channel, so the channel response is −6.0 dB at the channel edge. A complex tone of
amplitude one code at a channel centre gives a bin magnitude of 255.3.

The FFT and unpacking round half up at every stage, which leaves a bias that piles up in the
lowest and highest bins. Against a double-precision 512-point DFT of the FIR output (scaled
by 1/16) the error of ``fft_real512`` stays within 7 units per component in bins 8 to 248
and within 24 units in the others. Bin 0 carries about 15 units of this bias.

Injector
--------

``Injector`` implements ``SampleSource`` for both polarizations. It holds the noise level,
the bursts, a gain and gain steps per polarization, and absent intervals (rounded out to
whole words, with codes of zero and presence clear).

Noise is drawn per frame of 512 samples from a splitmix64 stream keyed by the seed, the
polarization and the frame number, so any range can be filled from any thread with the
same result. A frame without burst signal takes one 64-bit draw per sample and finds its
code in a table of the quantized Gaussian's cumulative distribution at 64-bit resolution,
computed in long double. The code probabilities are therefore exact to about 2^−64. A frame
with burst signal draws a Gaussian from a ziggurat, adds the burst, applies the gain and
rounds half up with clipping to −128 and 127.

A burst is Gaussian noise whose power density in time and frequency follows the dispersion
law. At frequency f (GHz) it peaks at ``arrival − 4.149 ms · DM · (0.625^−2 − f^−2)``, where
``arrival`` is the ADC sample count of the peak at 625 MHz, with a Gaussian envelope of the
intrinsic full width at half maximum. ``amplitude`` is the rms in codes that the burst would
have at its peak without dispersion. The signal is built by overlap-add of blocks of 4,096
samples at a hop of 2,048 under a sine window. Each bin (76.3 kHz) of a block gets a complex
Gaussian whose variance is ``amplitude² · 2 / 4096`` times the envelope averaged over the
bin's frequency span at the block centre. The average over the bin carries the smearing
inside a channel. The envelope is cut at five standard deviations. Blocks of at most 32 bins
are summed at nodes around one carrier and interpolated (error 1.1e-4 rms against the
inverse FFT in the unit test), and wider blocks use an inverse FFT. The two polarizations
get independent draws of equal power, and each burst has its own seed.

Fixed noise level
-----------------

Noise is 16 codes rms, so the quantized codes have a variance of 256.08. Through the FIR and
FFT this gives, per channel of one polarization, a mean integrated power of 236,707 and a
variance of I of ``V = 4.377e8`` in the full configuration (1.368e7 in the reduced one).
Channel 0 is real, so its V is twice that. ``NoiseLevel::expected`` computes these values
from the coefficient table, and a reduced-configuration noise run measured a variance 1.1 %
above them. ``NoiseLevel::from`` reads the V that a ``Normalizer`` has converged to.

Ideal S/N
---------

The ideal S/N of a burst is the S/N of its noise-free data in the normalized channel
samples, after the channelizer and the smearing inside each channel, de-dispersed at its
exact DM with fractional delays, with the best boxcar of any integer width and start, in
noise of the measured sigma.

The noise-free data is the expected burst power per channel and integrated sample
(``burst_power``). It sums the variance of every bin of every block through the channel
response of the coefficient table and places it in time with the channelizer latency of
1,792 samples. ``normalized_burst`` scales it to codes, ``16 (g_A² + g_B²) P / sqrt(V_A +
V_B)`` in dual mode and ``16 g_p² P / sqrt(V_p)`` in single mode p. ``ideal_snr`` delays
channel k by ``DM / 0.054846 · (625^−2 − f_k^−2) / (625^−2 − 781.25^−2)`` samples with linear
interpolation, sums the channels, and takes the largest boxcar sum divided by ``σ ·
sqrt(256 w)``. σ is the measured rms of a normalized sample in pure noise, 16 codes unless the
caller passes its own figure. Channels and samples are taken as independent. A noise run in
the reduced configuration measured a correlation of 0.8 % between the powers of adjacent
channels and 0.5 % between consecutive samples, so the noise of a de-dispersed boxcar is
about 1 % above the independent figure.

The S/N goes with the square of the amplitude, so ``amplitude_for_snr`` evaluates a burst
once at amplitude one and scales it. The model was checked against one realization through
a double-precision channelizer, where the burst energy came within 1 % and the arrival
within 0.04 samples of the expected data. Through the whole bit-exact chain in the reduced
configuration, a burst at ideal S/N 40 measured 37.4 against noise of ±1.0. The chain loses
part of a burst to the running mean, which rises during it by about ``w / 2^(A+1)`` of its
height for a burst of w samples.

Injected population
-------------------

The detection runs use this population, drawn by ``injected_population(kFull)``.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Bursts
     - 1,024
   * - Seed
     - 12345
   * - DM
     - uniform over 0 to 1,000
   * - Intrinsic width (FWHM)
     - log-uniform over 0.1 to 10 ms
   * - Arrival at 625 MHz
     - ``(24,576 + 1,024 i + φ_i) · 65,536`` ADC samples for burst i
   * - Arrival phase φ_i
     - uniform over 0 to 1 of an integrated sample
   * - Burst seed
     - ``mix64(12345 ^ mix64(i + 1))``
   * - Amplitude
     - ``amplitude_for_snr`` for ideal S/N 12 in the mode of the run, with the expected
       noise level of 16 codes and σ = 16 codes

DM, width and phase are drawn in that order for each burst from one splitmix64 stream keyed
by the seed. The first arrival leaves 24,576 integrated samples for the statistics to warm
up and the ring to fill behind the deepest trial. Arrivals are 1,024 samples (0.21 s) apart,
so the population takes 3.8 minutes of data. Up to 18 sweeps overlap in time, but no two
bursts lie within a cluster window of each other, and the bursts raise the mean power of a
channel by about 0.03 %. Injection costs the same at any spacing, while the channelizer
cost grows with the length of the data, which is why the spacing is short. For DM 512 and a
width of 2 ms the amplitude for ideal S/N 12 is 2.79 codes, with a best boxcar of 34
samples.

Tests
-----

``make test`` runs three CI tests of this area. ``fft-unit`` builds the testbench with
Verilator and fails when ``rtl/chan/fft_real512.v`` is missing or does not build.

.. list-table::
   :header-rows: 1

   * - CI test and program
     - What it checks
   * - ``tables``
     - the generated tables match their generators
   * - ``model-front``, ``test_front_stages``
     - rnd and sat, g exact for 200,000 values of V, the FIR table's response, FIR outputs
       within 0.5 of the double reference, the FFT within the bounds above
   * - ``model-front``, ``test_front_norm``
     - the update rule on worked numbers, output mean 64 and rms 16 on Gaussian input, the
       rescale factor and its saturation, every mode transition of the table above
   * - ``model-front``, ``test_front_stream``
     - the stream against the stage functions, bulk against stream with a burst, a gain step
       and an absence, validity around an absence and after a chan reset
   * - ``model-front``, ``test_front_inject``
     - code probabilities and draws, ziggurat moments, repeatable fills, the node synthesis,
       burst power against a double channelizer, the noise level, the ideal S/N rules, the
       chain check and the population
   * - ``fft-unit``
     - ``fft_real512`` against the model bit for bit at the full strobe rate, at about 97 %
       and with long gaps, with words without ``fir_ok``, every kind of frame (noise,
       full-scale random, impulses, tones on and between bins, DC and Nyquist at full scale,
       zeros, small values), resets in mid-frame with a word in the first cycle after the
       unit leaves reset (two clocks after ``rst`` falls, through its own reset copies),
       words offered during a reset and in those two clocks, and a restart in mid-frame

Each check was seen to fail once on a planted fault, and the results and faults are in the
run record *Front-end model and FFT unit tests*.

Not run: the detection and false-rate runs (they belong to the detection tool), any
full-configuration run of the whole chain through normalization with bursts, and a
comparison of the integrated spectra and normalized samples with the RTL.
