# Burst runs over the rest of the single-mode population

Single mode had covered bursts 0 to 255 of the population of 1,024, and dual-mode bursts 256
to 463 had been run only at an earlier K_w (runs/bursts-20261221). This run injected single-mode
bursts 256 to 1,023 and dual-mode bursts 256 to 463 at ideal S/N 12 with the calibrated K_w,
so every burst of the population has now been run in both modes at the calibrated K_w.

## Run

`frb_detect` was built with `make build/model/bin/frb_detect` (`g++ -std=c++17 -O2`) from a
`git archive` of commit 30c8dad. Both runs started at 19:11 UTC; the dual run ended at
20:42 (5,472 s on two threads) and the single run at 21:47 (9,381 s on four threads).

```
frb_detect bursts --single --first 256 --bursts 768 --threads 4 --k 65567,46373,32809,23234,16452,11673,8308 \
    --members members-single-256.txt
frb_detect bursts --first 256 --bursts 208 --threads 2 --k (as above) --members members-dual-256.txt
```

## Results

```
single: bursts 256 to 1023 of the population, 793 candidates released
recovered within one trial and one width step: 97 (12.6 %)
inside a released cluster: 767 (99.9 %)
dual: bursts 256 to 463 of the population, 209 candidates released
recovered within one trial and one width step: 19 (9.1 %)
inside a released cluster: 208 (100.0 %)
```

| Mode, bursts | Best member | Centroid | Range midpoint, 90 % | Profile fit |
| --- | --- | --- | --- | --- |
| single, 256 to 1,023 | 97 (12.6 %) | 102 (13.3 %) | 128 (16.7 %) | 122 (15.9 %) |
| dual, 256 to 463 | 19 (9.1 %) | 41 (19.7 %) | 37 (17.8 %) | 31 (14.9 %) |

Over the whole population at the calibrated K_w, with the best member that the datagram
carries:

| Mode | Bursts 0 to 255 | 256 to 463 | 464 to 1,023 | All 1,024 |
| --- | --- | --- | --- | --- |
| dual | 28 | 19 | 77 | 124 (12.1 %) |
| single | 32 | 97 (256 to 1,023) | | 129 (12.6 %) |

The dual figures of bursts 0 to 255 and 464 to 1,023 are those of runs/detect-2026-12-21 and
runs/bursts-20261221. The target of 95 % is not met, for the cause recorded in
runs/detect-2026-12-21: the S/N of these bursts is flat over several trials, and the
Cramér-Rao bound of the population allows about 28 % within one trial.

One single-mode burst was not inside any released cluster: burst 595 (DM 486.1, width
1.455 ms), whose best candidate reached S/N 8.29 at trial 8,848, 14 trials from its true
trial 8,862.4. No dual-mode burst was missed.

## What was not covered

The model of 30c8dad contains the boxcar rule of b712c2a, which the earlier burst runs of
2553740 did not; the rule can change decisions only for sweeps that start before
valid-from, which is 0 here. The member files were not committed.
