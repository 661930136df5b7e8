# Top-level backlog scenario before and after candidates without cutouts

`top-backlog` releases clusters of noise faster than their cutouts can leave at the rate
limit. It was run on 98a0e77, whose RTL and model are those of 94ebc1c, where the cutout
reader takes a candidate only while its cutout queue has room, and on the merge 96ffd28,
where the reader passes every candidate on and sends it with flag bit 2 when the queue is
full. It fails on the first and passes on the second.

## Run

`make result-top-backlog`, reduced configuration, Verilator, noise of 10 codes on both ADCs,
`THRESHOLD` 960 and `TRIAL_GAP` 0 from the first block on, widths and `RATE_LIMIT` at their
reset values, 4,391 µs, `DROPPED_CLUSTERS` read every block period from 1,036 µs. The
recipe takes 98 s, of which the simulation is about 90 s.

```
98a0e77:
PASS released candidates: by epoch 40 (40 to 47)
PASS dropped releases found in the model: 17 dropped releases
FAIL candidate datagrams: epoch 1: 26 from the rtl, at least 40 expected
FAIL cutout datagrams: epoch 1: 146 from the rtl, at least 352 expected
FAIL cutouts skipped with the queue full: 0 of 40 released candidates without a cutout
FAIL no release dropped: 17 releases dropped, the first at 3189.7 us
PASS DROPPED_CLUSTERS against the model and the dropped releases: 8 reads, 0 to 137
28 checks passed, 4 failed

96ffd28:
PASS released candidates: by epoch 57 (57 to 64)
PASS dropped releases found in the model: 0 dropped releases
PASS candidate datagrams: by epoch 57 (57 to 64)
PASS cutout datagrams: by epoch 143 (96 to 496)
PASS cutouts skipped with the queue full: 33 of 57 released candidates without a cutout
PASS no release dropped: none
PASS DROPPED_CLUSTERS against the model and the dropped releases: 8 reads, 0 to 120
32 checks passed, 0 failed
```

## Results

| Figure | 98a0e77 | 96ffd28 |
|---|---|---|
| releases of the sifter by the end | 57 | 57 |
| releases dropped for want of a credit | 17, from 3,189.7 µs | 0 |
| candidate datagrams sent | 26, against at least 40 due | 57, equal to the model's |
| candidates without a cutout (bit 2) | 0 | 33 |
| cutout datagrams sent | 146 | 143, equal to the model's |
| last `DROPPED_CLUSTERS` read, 3,972.0 µs | 137, the model's 120 and 17 drops | 120, the model's 120 |
| datagrams of types 1 to 3 | 176 | 204 |
| packetizer's take of a candidate to its datagram at the PHY | not measured | 1.0 to 23.1 µs |

On 98a0e77 the cutout queue is full from the fourth block on (1,952 µs on 96ffd28, where
the same candidates arrive at the same times). The reader then holds the next candidate
until a cutout is done, so the sifter's 16 credits are spent, and releases 38 to 40 and 43
to 56 are dropped whole from 3,189.7 µs on. The candidates that wait in the reader miss the
short run's bound, so the candidate and cutout datagrams fail. The accounting itself holds
on this tree. Each of the 17 logged drops equals the model's release of the same number,
the 40 released candidates equal the model's with the drops removed, and every
`DROPPED_CLUSTERS` read equals the model's count plus the drops logged before it.

On 96ffd28 the reader takes each candidate at once, so no release is dropped and every
candidate datagram reaches the PHY within 23.1 µs of the packetizer's take. Candidates 19
to 56 found the queue full, except 24, 27, 31, 41 and 46, which took a place freed by a
pop. The last candidate was taken at 3,700.9 µs. At the end 15 of the 16 datagrams of
cutout 8 had arrived and 15 cutouts were queued, 16 outstanding against the 18 that the
check allows.

The wrong events failed as required. On 98a0e77 `--wrong-event release_drop` (the first
drop left unlogged) gave `FAIL released candidates: epoch 1, first difference at entry
38` and `read at 3552.6 us: 123, model 120 and 2 dropped releases`. On 96ffd28 the
recipe's `--wrong-event skip` gave `FAIL candidate datagrams: epoch 1, first difference at
entry 19`, flags 0x06 from the device against 0x02 expected.

`top-smoke`, `top-modes`, `top-resets`, `top-status`, `top-shift`, `top-powerup`, `top-phy`
and `top-flood` passed with the new accounting on both trees, with no dropped release and no
skipped cutout in any of them.

## What failed or went unchecked

The same scenario run for 9,425 µs (20 reads) on 96ffd28 fails the cutout comparison.

```
FAIL cutout datagrams: epoch 1, first difference at entry 288: rtl 18 00ff00100040040000000090 model 18 00ff00100040000000000090...
43 checks passed, 1 failed
```

Cutout 18 waited 5,842 µs in the queue, and all 16 of its chunks came back with
`cutout_lost`, as did those of 24, 27 and 31 after 5,784 to 5,860 µs. The reduced ring
holds 1,024 samples (6.7 ms), so a cutout that waits behind a full queue at the rate limit
is overwritten, while the model reads every cutout as soon as its window is written and
never marks it lost. The candidate datagrams, the skips (111 of 149) and `DROPPED_CLUSTERS`
(20 reads) still passed there. The CI scenario ends before any cutout that is read has
waited more than 2.5 ms. The full configuration, whose ring holds 6.9 s, was not run.

`make test` (4 jobs, build folder already warm) passed all 58 tests on 96ffd28 in about
10 minutes, `top-backlog` taking 85 s of it. It was not run on 98a0e77. The netlist of
`gate-smoke` keeps none of the nets that the two new events read, so they are left out of
the gate-level build, and `gate-smoke` was not run.
