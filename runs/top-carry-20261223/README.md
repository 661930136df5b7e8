# Top-level carry scenario before and after the release of entries left at a jump

`top-carry` carries one cluster over a chan reset and requires every candidate datagram to
leave within 3.50 block periods of the writing of its best member's sample, the bound for
leaving the device in *Search backend specification*, section "Candidate latency". It was run
on e0bc1f2, whose RTL and model are those of fa8be6a, and on the merge 296ee86, which brings
in the release of the entries left from a block when the next one is out of step (5d4e9a8). It
fails on the first and passes on the second.

## Cause and fix

A saturated burst at trial 39 forms one raw candidate at t0 + 3 of block N (t0 = 140). Its
time range ends at t0 + 3, within reach of the next block's sums, so it stays in the table at
the end of block N. The chan reset lands with t0 + 125 next to be written, the written index
steps from t0 + 125 to t0 + 129, and the next block starts at t0 + 132 instead of t0 + 64. At
fa8be6a the entry waited for the end of that block, which is ready only when t0 + 195 is
written and then sifts 1,126 raw candidates with all 16 entries in use. Its candidate left
3.84 block periods after its best member's sample was written.

With the mend the sifter releases every entry left after a block end once the engine's next
t0 lies past t0 + TBLOCK of that block. The engine moves it at the write of t0 + 129, so the
burst's candidate now leaves 2.08 block periods after its best member's sample.

## Run

`make top-carry-run`, reduced configuration, Verilator, noise of 10 codes on both ADCs,
`THRESHOLD` 32,767 from 40 µs, then `THRESHOLD` 1,500, `K_W4` to `K_W6` 119,000 and
`TRIAL_GAP` 0 written at 1,600 µs, the chan reset at 1,821 µs and `RATE_LIMIT` at 40, 4.3 ms in
all. The run takes 1 min 31 s with the builds up to date.

```
before (e0bc1f2):
PASS burst entry carried past the end of block N: candidate 0, t 143 to 143, gap 8, block N ended at 1580.4 us, sent at 2639.2 us
PASS chan reset: written index jumps and valid-from passes t0 + 128: written t0 + 124 at the reset, then t0 + 125, t0 + 129, t0 + 130, t0 + 131, valid-from t0 + 129
PASS block t0 + 132 sifts from a full bucket with all 16 entries in use: bucket 1536 at its first group, 1126 raw candidates sifted in the model, 16 entries in use
FAIL every candidate within 3.50 block periods of its best member: 18 candidates, 1 late, largest 3.84 block periods (candidate 0, d 39 t 143 width code 0, sent at 2639.2 us), burst 3.84
PASS no candidate overdue at the end of the run: 6 releases due by 2832.0 us, 0 not sent
31 checks passed, 1 failed

after (296ee86):
PASS burst entry carried past the end of block N: candidate 0, t 143 to 143, gap 8, block N ended at 1580.4 us, sent at 1899.2 us
PASS every candidate within 3.50 block periods of its best member: 18 candidates, 0 late, largest 2.46 block periods (candidate 2, d 12 t 344 width code 6, sent at 3422.6 us), burst 2.08
PASS no candidate overdue at the end of the run: 6 releases due by 2832.0 us, 0 not sent
32 checks passed, 0 failed
```

A second check, that the burst's own datagram leaves within the 2.50 block periods that the
same section gives for an entry carried over a jump, was added after these runs. It was run
on the RTL of e0bc1f2 with the scenario of b002efd and fails there (3.84 block periods, 31
checks passed, 2 failed), and passes on b002efd (2.08 block periods, 33 checks passed).

With `--wrong-event search` on the records of either run the comparison fails:

```
FAIL raw candidates: epoch 1, first difference at entry 1: rtl 272 0 284 4 2178 model 336 0 336 6 12216
FAIL released candidates: epoch 1, first difference at entry 1: rtl 1 335 6 12449 1 1 270 399 110 0 model 15 390 6 11664 15 15 284 399 64 0
```

## Results

| Figure | e0bc1f2 | 296ee86 | Limit |
| --- | --- | --- | --- |
| burst's candidate, from its best member's write | 3.84 block periods | 2.08 block periods | 2.50 |
| largest latency of any candidate | 3.84 block periods | 2.46 block periods | 3.50 |
| candidate datagrams | 18 | 18 | |
| raw candidates sifted in the block after the jump | 1,126 | 1,126 | |
| lists against the model | equal | equal | equal |

## Not checked

The block after the jump starts with a full bucket but sifts 1,126 raw candidates, not
`RAW_BURST`, because the widths of 16 and more take part in only 1,300 of its 2,560 trial and
time pairs after valid-from (1,131 in the model with `K_W4` to `K_W6` at 119,999). The latency
of a jump followed by a full bucket spent is therefore derived only. A count restore, the
other cause of a jump, is not part of this scenario, and the full configuration was not run.
