# Burst run over the rest of the dual-mode population

The dual-mode burst runs had covered bursts 0 to 463 of the population of 1,024
(runs/detect-2026-12-21). This run injected bursts 464 to 1,023 at ideal S/N 12 with the
calibrated K_w, so every burst of the population has now been run in dual mode. The figures
agree with the earlier ones: every burst lies inside a released cluster, and about one in
seven is placed within one trial.

## Run

The binary was `frb_detect` of commit 2553740 (`g++ -std=c++17 -O2`), the build of the
second set of runs/detect-2026-12-21. It ran from 15:44 to 17:37 UTC on four threads.

```
frb_detect bursts --first 464 --bursts 560 --threads 4 --k 65567,46373,32809,23234,16452,11673,8308 \
    --members members-dual-464.txt
```

## Results

```
bursts 464 to 1023 of the population, 581 candidates released
recovered within one trial and one width step: 77 (13.8 %)
inside a released cluster: 560 (100.0 %)
```

| Estimator | Recovered | Trial within 1 | Width code within 1 | Median trial error | Median absolute error |
| --- | --- | --- | --- | --- | --- |
| best member | 77 (13.8 %) | 77 | 560 | −0.35 | 5.23 |
| centroid | 90 (16.1 %) | 90 | 560 | −1.14 | 3.97 |
| range midpoint, 90 % | 93 (16.6 %) | 93 | 560 | −0.05 | 3.60 |
| profile fit | 96 (17.1 %) | 110 | 514 | −0.04 | 3.54 |

Over the whole dual-mode population, with the best member that the datagram carries:

| Bursts | K_w | Recovered |
| --- | --- | --- |
| 0 to 255 | calibrated | 28 |
| 256 to 463 | early | 19 |
| 464 to 1,023 | calibrated | 77 |
| all 1,024 | mixed | 124 (12.1 %) |
| 816 at the calibrated K_w | calibrated | 105 (12.9 %) |

The target of 95 % is not met, for the cause given in runs/detect-2026-12-21 (the S/N of
these bursts is flat over several trials, and the Cramér-Rao bound of the population allows
about 28 % within one trial).

## What was not covered

Single mode still covers 256 bursts. Bursts 256 to 463 were run only at the earlier K_w. The
model of 2553740 predates the boxcar rule of b712c2a, which can change decisions only for
sweeps that start before valid-from. valid-from is 0 here, so only sweeps that reach back
before sample 0 can be decided differently.
