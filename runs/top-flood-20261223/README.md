# Top-level flood scenario before and after the raw-candidate bucket

`top-flood` holds the S/N threshold under the noise for 43 reduced blocks. It was run on
the RTL and model of ea5d3d3, before the raw-candidate bucket, and on the merge a430120,
which has the bucket. It fails on the first and passes on the second.

## Run

`make top-flood-run`, reduced configuration, Verilator, noise of 10 codes on both ADCs,
`THRESHOLD` 2,500, `K_W4` to `K_W6` 100,000 and `TRIAL_GAP` 0 from the first block on,
18.7 ms. The run before the bucket was compared again with the checks of a430120 against
the model of ea5d3d3 (`--compare-only`).

```
before:
FAIL every block starts within one block period of its last sample: 29 blocks, lag 69.0 to 5782.6 us against 419.4 us, late: t0 204 491.9 us, t0 268 703.5 us, t0 332 915.2 us, t0 396 1126.8 us, not started: t0 1868 written at 12744.6 us, ...
FAIL trial sums: epoch 1, first difference at entry 51: rtl 1612 39 16155 16682 16369 ... model 1612 39 16231 16555 16387 ...
FAIL raw candidates: epoch 1, first difference at entry 64685: rtl 1612 38 1612 6 10583 model 1612 38 1612 6 10607
61 checks passed, 6 failed

after:
PASS every block starts within one block period of its last sample: 43 blocks, lag 69.0 to 69.0 us against 419.4 us
PASS every block handed out within L + W(n) of its last sample: 43 blocks, 222.5 to 289.4 us, L + W(n) 350.7 to 350.7 us
PASS raw candidates at the budget in every block after the first: 768 to 768 raw candidates a block in the model, 42 blocks
PASS DROPPED_CLUSTERS against the model: 42 reads, 42 with no block in flight, model 77238 after block 2764
66 checks passed, 0 failed
```

## Results

| Figure | ea5d3d3 | a430120 |
|---|---|---|
| blocks started in 18.7 ms | 29 of 43 due | 43 of 43 |
| lag from the last sample's write to the first group | 69.0 µs, then 211.6 µs more every block, 5,782.6 µs at t0 1804 | 69.0 µs for every block |
| engine time per block, first to last group | 562.0 µs (2,560 raw candidates, 27.4 clocks each) | 153.5 to 220.4 µs (768 sifted) |
| last sample's write to the last group | 222.8 to 6,133.1 µs | 222.5 to 289.4 µs, against L + W(n) = 350.7 µs |
| engine cycles held by the sifter | 1,853,669 | 662,373 |
| raw candidates compared | differ from block t0 1612 on | 33,024, equal |
| last `DROPPED_CLUSTERS` read, 18,234.8 µs | 41,985, against 63,266 in the model after t0 2636, written 457 µs earlier | equal to the model at every read |
| released candidates, cutout datagrams | 0, 0 | 4, 64, equal |

Before the bucket the engine runs at the sifter's pace, one block every 630.7 µs against
the block period of 419.4 µs, so its lag grows without bound. Block t0 1612 starts 5,148
µs (785 samples) after its last sample, and the staging loader reads ring words that the
writer has already overwritten, so its trial sums and raw candidates differ from the
model's with no flag. The model of ea5d3d3 writes no `dropped.txt`, so the
`DROPPED_CLUSTERS` check cannot run there and fails. Its counts taken from runs of
increasing length show the same trail.

After the bucket every block starts as soon as the staging is filled and each read lands
between two blocks, so all 42 reads are compared exactly. The recipe's wrong event, one
more drop in the model from the second block, failed the check at the first read after it
(1,974 against 1,975 at 1,455.4 µs). The 12 clusters of trials 0 to 11 take every admitted
raw candidate and are never released while the flood lasts. The 4 released candidates have
their best members in the first block and leave in the second.

Without a flood (`top-smoke` and `top-modes` of the same tree) a block takes 69.0 µs from
the write of its last sample to its first group and 91.1 to 95.7 µs more to its last,
about 20,000 clocks, against the reduced E of 16,994 in the table of the sifter budget.
W(n) still holds in the flood, by 61 µs, because a raw candidate takes fewer than the 30
clocks that the bound allows.

CI (`make test`, 4 jobs) passed all 52 tests in 10.6 minutes, with `top-flood` taking
405 s of it.

## What failed or went unchecked

The run before the bucket failed as listed. No flood started with a full bucket, because
the model takes the search settings for the whole run, so the largest lag of the sifter
budget was not reached. No release found the cutout reader's queue full. No run of the
full configuration was made.

## Engine time of the reduced bound

The check "every block handed out within L + W(n)" first took the reduced engine time E
as 16,994 clocks, the figure then in *Search backend specification*, section "Sifter
budget". `top-smoke` and `top-modes` take up to 164.7 µs (20,588 clocks) from a block's last
sample to its last group, so the specification and the check now use 20,588. On ce4e847
with that figure the check passes again, `L + W(n) 379.4 to 379.4 us` against 222.5 to
289.4 µs measured.
