# Front-end model and FFT unit tests

The CI tests of the front-end model and the FFT unit (`tables`, `model-front` and
`fft-unit`) pass on d17b34b. This record keeps their figures and the planted faults that
each was seen to catch.

## Run

`make -j3 result-tables result-model-front result-fft-unit` on this branch (documents
changed only, RTL and model as d17b34b):

```
PASS tables (0 s)
PASS model-front (13 s)
PASS fft-unit (18 s)
440 frames checked bit for bit, 23 lost to a reset in flight, 0 partial frames emitted, 56809 pairs, worst latency 412 cycles
331 frames checked bit for bit, 17 lost to a reset in flight, 0 partial frames emitted, 42755 pairs, worst latency 412 cycles
```

The two rounds of `fft-unit` hold 91 and 81 bins at the 18-bit limits. The earlier figures
in the table below (767 frames, 178 bins, 438 clocks) are those of the first version of
the FFT and its testbench, on 21 December.

## Results

| CI test and program | What it checks | Result |
|---|---|---|
| `tables` | the generated tables match their generators | passes |
| `model-front`, `test_front_stages` | rnd and sat, g exact for 200,000 values of V, the FIR table's response, FIR outputs within 0.5 of the double reference, the FFT within the bounds of the front-end model document | passes |
| `model-front`, `test_front_norm` | the update rule on worked numbers, output mean 64 and rms 16 on Gaussian input, the rescale factor and its saturation, every mode transition of the front-end model document | passes |
| `model-front`, `test_front_stream` | the stream against the stage functions, bulk against stream with a burst, a gain step and an absence, validity around an absence and after a chan reset | passes |
| `model-front`, `test_front_inject` | code probabilities and draws, ziggurat moments, repeatable fills, the node synthesis, burst power against a double channelizer, the noise level, the ideal S/N rules, the chain check and the population | passes |
| `fft-unit` | `fft_real512` against the model bit for bit at the full strobe rate, at about 97 % and with long gaps, with words without `fir_ok`, every kind of frame (noise, full-scale random, impulses, tones on and between bins, DC and Nyquist at full scale, zeros, small values), resets in mid-frame with a word in the first cycle after the unit leaves reset (two clocks after `rst` falls, through its own reset copies), words offered during a reset and in those two clocks, and a restart in mid-frame | passes on 767 frames, 178 bins at the 18-bit limits, worst latency 438 clocks |

## Planted faults

Each check was seen to fail once. `test_front_stages` built against a table in the written
coefficient order reports seven failures of the passband and stopband checks. The FFT
testbench built with one twiddle entry changed reports 6,504 mismatching bins and exits with
status 1. On copies of the three-multiplier FFT, run by hand, it reported 59,504 errors with
the lowest bit of x + y left out of the rounding bias of stages 0 to 4, 59,615 with the
imaginary part for W[96] in stage 5 negated, and 17,688 with the same bias left out of the
unpacking (seed 1, four rounds).

## Speed of the model

On the shared build machine, under load, one core filled noise at about 9 ns per sample and
channelized at about 50 ns per sample and polarization. Each burst in progress adds roughly
10 to 20 ns per sample. These figures are from short runs and not a benchmark.

## What failed or went unchecked

The detection and false-rate runs belong to the detection tool and have records of their
own. No full-configuration run of the whole chain through normalization with bursts was
made for this record, and the integrated spectra and normalized samples of the model were
not compared with the RTL here.
