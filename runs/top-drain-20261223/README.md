# Top-level drain scenario before and after the release by the best member's age

`top-drain` holds the S/N threshold under the noise for 19 reduced blocks, then stops the
noise on both ADCs and runs six block periods more, and requires every candidate datagram to
leave within four block periods of the writing of its best member's sample. It was run on
the RTL and model of 407fdd3, before the mend, on the merge 3f5f975, with a first form of the
mend, and on 2dfdabd, with the final one. It fails on the first and passes on the others.

## Cause and fix

The sifter released an entry only when no later trial of the block and no sum of the next
block could reach it. The raw-candidate bucket admits raw candidates in trial order, so
under a flood the entries of the lowest trials took members in every block, never met the
time condition and stayed in the table until the flood ended. At 407fdd3 the entries of
trials 0 to 11 were held for the whole flood and left 16.25 to 16.39 block periods after
their best member's sample was written, and no candidate left between the first block and
the end of the flood.

The first form of the mend (07dd292, merged in 3f5f975) gave each entry a carried bit, set
from the used bits after the release pass at the end of a block, and released a carried
entry at the end of the next block whatever its time range. The CI suite from a clean clone
at e0d653f then failed `model-back-cutout` (58 passed, 1 failed): in the reduced
configuration, whose blocks are 64 samples long, a burst of width 64 late in a block formed
an entry that was still reachable at the end of the next block, so it was split and the
case formed three candidates for two bursts:

```
model/tests/test_back_cutout.cpp:102: 3 candidates, 3 cutouts
test_back_cutout: 1 failures
```

The limit is measured from the candidate's best member, so the final rule (2dfdabd) reads the
best member instead: at the end of a block an entry whose best member lies before the block's
t0 is released whatever its time range. Every candidate leaves by the end of the block after
the one that holds its best member, and the burst of width 64 keeps its one cluster. The
specification derives 3.34 reduced block periods from the write of the best member's sample
to the release while a full bucket is spent, and 3.50 with the output path at the default
`RATE_LIMIT` (*Search backend specification*, section "Candidate latency").

## Run

`make top-drain-run`, reduced configuration, Verilator, noise of 10 codes on both ADCs,
`THRESHOLD` 2,500, `K_W4` to `K_W6` 100,000, `TRIAL_GAP` 0 and `RATE_LIMIT` 100 from the
first block on, the noise stopped at 8,550 µs, 11.1 ms in all.

```
before (407fdd3):
FAIL candidates sent at least every 4 block periods during the flood: 4 candidate datagrams before the stop at 8550 us, longest gap 17.39 block periods (1256.7 to 8550.0 us)
FAIL every candidate within 4 block periods of its best member: 20 candidates, 12 late, largest 16.39 block periods (candidate 15, d 11 t 386 width code 6, sent at 9495.1 us)
25 checks passed, 2 failed

after, first form (3f5f975):
PASS every release sent by the end of the run: 136 candidate datagrams, 136 releases in the model
PASS candidates sent at least every 4 block periods during the flood: 112 candidate datagrams before the stop at 8550 us, longest gap 1.43 block periods (650.3 to 1250.6 us)
PASS every candidate within 4 block periods of its best member: 136 candidates, 0 late, largest 2.61 block periods (candidate 95, d 11 t 908 width code 6, sent at 7134.4 us)
26 checks passed, 0 failed

after, final rule (2dfdabd):
PASS every release sent by the end of the run: 99 candidate datagrams, 99 releases in the model
PASS candidates sent at least every 4 block periods during the flood: 78 candidate datagrams before the stop at 8550 us, longest gap 2.97 block periods (5474.6 to 6721.9 us)
PASS every candidate within 4 block periods of its best member: 99 candidates, 0 late, largest 2.57 block periods (candidate 65, d 11 t 908 width code 6, sent at 7118.4 us)
26 checks passed, 0 failed
```

## Results

| Figure | 407fdd3 | 3f5f975 | 2dfdabd | Limit |
| --- | --- | --- | --- | --- |
| candidate datagrams | 20 | 136 | 99 | |
| late candidates | 12 | 0 | 0 | 0 |
| largest latency from the best member's write | 16.39 block periods | 2.61 block periods | 2.57 block periods | 4 |
| longest time without a candidate during the flood | 17.39 block periods | 1.43 block periods | 2.97 block periods | 4 |
| released candidates, candidate and cutout datagrams against the model | equal | equal | equal | equal |

All three runs are bit exact against the model of their own commit, and the comparison with a
wrong time event planted in the model's replay fails on each.

## Detection runs of the model

The mend changes the model's sifter, so the first 24 bursts of the dual-mode population
were run through the model of 407fdd3, of 07dd292 and of 2dfdabd:

```
frb_detect bursts --first 0 --bursts 24 --threads 3 --k 65567,46373,32809,23234,16452,11673,8308 --members members.txt
```

The result tables and the member files (every raw candidate of every released cluster) of
all three are identical byte for byte, so neither form of the mend changed anything in these
bursts. The run times were 224, 237 and 414 s (the last on two threads). The full
populations and the noise runs were not run again.

## Not checked

The flood is ended at the ADC input and not by a write of `THRESHOLD`, because the model
takes the search settings for the whole run. The run covers the reduced configuration only.
The latency across a jump of the written index and while no sample is written is derived
and not simulated.
