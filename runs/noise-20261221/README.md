# Ten-minute noise runs at the calibrated K_w

The earlier noise runs at the calibrated K_w stopped at 5.15 minutes (dual) and 6.70 minutes
(single) because the machine time set aside for them ran out (runs/detect-2026-12-21). These
two runs searched the full 10 minutes of pure noise in each mode with a new seed. Neither
formed a candidate, so the target of at most one false candidate per minute at threshold 8
is met over 10 minutes in both modes.

## Run

The binary was `frb_detect` of commit 2553740, built with `g++ -std=c++17 -O2`, the same
build as the second set of runs/detect-2026-12-21. Both runs were started at 13:26 UTC and
ran side by side on three threads each.

```
frb_detect noise --seed 2031 --threads 3 --minutes 10 --k 65567,46373,32809,23234,16452,11673,8308
frb_detect noise --single --seed 2031 --threads 3 --minutes 10 --k 65567,46373,32809,23234,16452,11673,8308
```

## Results

| Mode | Seed | Noise searched | Raw candidates | Released | Per minute | Run time |
| --- | --- | --- | --- | --- | --- | --- |
| dual | 2031 | 10.00 min | 0 | 0 | 0 | 8,152 s |
| single (B only) | 2031 | 10.00 min | 0 | 0 | 0 | 6,376 s |

```
false candidates, dual, threshold 8.00, K_w 65567 46373 32809 23234 16452 11673 8308
searched 2860416 samples (10.00 min) after the first 4096, 4972 blocks of 18234 trials in all
raw candidates 0, released 0, dropped 0
```

```
false candidates, single (B only), threshold 8.00, K_w 65567 46373 32809 23234 16452 11673 8308
searched 2860416 samples (10.00 min) after the first 4096, 4972 blocks of 18234 trials in all
raw candidates 0, released 0, dropped 0
```

## What was not covered

The model of commit 2553740 predates the boxcar rule of commit b712c2a, under which a width
competes only if its own sweep starts at or after valid-from. valid-from is 0 in these runs,
so the two rules can decide differently only in the first seconds of each run, where the
longest sweeps reach back before sample 0. The runs were not repeated with the newer
model. The burst runs still cover 464 (dual) and 256
(single) of the 1,000 bursts that the target asks for.
