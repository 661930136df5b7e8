# Rate runs after the new normalizer, SRAM ports, read pacing, engine and capture changes

Every case of `make rates` was run again at full size, because the normalizer, the SRAM
controller (client ports, queues and read pacing), the engine's stages and control tree, and
the capture and time base changed after runs/fullsize-20261221 and
runs/rates-sram-slots-20261221. All eleven cases pass.

## Run

```
make -j3 rates
```

From a `git archive` of commit ce43790 with an empty build folder, Verilator 5.046, 21:55 to
22:29 UTC on three cores. The rate testbenches instantiate the units directly, not
`frb_top`, so the later return to one coefficient table in `frb_top` does not touch them.

## Results

| Figure | Before | Now | Target |
| --- | --- | --- | --- |
| engine clocks per block | 8,840,614 | 8,840,619 | at most 15,099,494 |
| trial sums per second | 148.5 M | 148,501,819 | at least 86,946,487 |
| device reads, busiest 10,000 clocks (block, L = 256, L = 512) | 7,004, 7,714, not counted | 7,000, 7,000, 7,000 per device | at most 7,000 |
| loader share over the block, top / bottom | 3.87 / 3.90 % | 3.87 / 3.90 % | at most 70 % |
| ring writer byte writes per second | 1,220,722 | 1,220,721.75 | at least 1,220,703 |
| one cutout, offer to last chunk sent, L = 256 / 512 | 1.418 / 2.849 ms | 1.614 / 3.044 ms | at most 2,825.4 / 2,811.4 ms |
| 16 cutouts, L = 256 / 512 | 22.97 / 45.87 ms | 22.97 / 45.87 ms | as above |
| output share of 1 Gb/s | 40 % | 40 % | at most 40 % |
| input, both polarizations, 0 / +100 / −100 ppm | 5.0000001 Gb/s | 5.0000001 / 5.0005004 / 4.9994998 Gb/s, no FIFO fault | 5 Gb/s |
| candidate latency, worst point / first / early / bright | 219.6 / 191.4 / 99.2 / 242.7 ms | 219.6 / 191.4 / 99.2 / 242.7 ms | at most 500 ms |
| resume, clock return to first dual sample | 3.90 ms | 4.03 ms | at most 10 ms |
| integration end to last channel normalized | 41.2 µs | 139.2 to 169.9 µs | none |

```
RATE top device reads, busiest 10,000 clocks                  7000 <= 7000           reads     met
RATE one cutout, offer to last chunk sent                 3.043856 <= 2811.4         ms        met
RATE candidate latency, sample end to last bit           242.70464 <= 500            ms        met
RATE resume, clock return to first dual sample             4.02566 <= 10             ms        met
RATE integration end to last channel normalized         169.918366    (1740 samples, least 139.191 us, no target)
```

The resume grew by 0.13 ms and the normalized output of a sample by about 100 µs, because
the full-size normalizer now takes 66 cycles per record instead of 18. The latency cases
start at the ring writer and do not see that delay; it adds at most 0.17 ms to the 242.7 ms.

`make rates-bad` on the same build (22:38 to 22:46 UTC) rejected every bad input:

```
rates-bad: every bad input rejected
```

## What was not run

The SRAM read bound's bad case with the pacers forced open (`make sram-pace-rates-bad`) was
run for runs/sram-pacing-20261221, not on this commit. Only clock A was stopped in the resume
case, as before.
