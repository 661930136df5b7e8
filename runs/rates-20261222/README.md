# Rate runs after the structural changes

Every case of `make rates` was run again at full size, because the credit streams between
units, the SRAM issue decided a cycle ahead, the engine's credits and loader queues, the
normalizer's beat pipeline in the full configuration and the capture FIFO and join changed
the paths that the rates depend on. All eleven cases pass.

## Run

```
git archive 4197cd9 | tar -x -C <snapshot>
make -j3 rates
```

Verilator 5.046, from an empty build folder, on three cores beside a four-seed place and
route and other simulations.

## Results

| Figure | Before (ce43790) | Now | Target |
| --- | --- | --- | --- |
| engine clocks per block | 8,840,619 | 8,840,754 | at most 15,099,494 |
| trial sums per second | 148,501,819 | 148,499,551 | at least 86,946,487 |
| device reads, busiest 10,000 clocks (block, L = 256, L = 512) | 7,000 per device | 7,000 per device | at most 7,000 |
| loader share over the block, top / bottom | 3.87 / 3.90 % | 3.87 / 3.90 % | at most 70 % |
| ring writer byte writes per second | 1,220,721.75 | 1,220,721.75 | at least 1,220,703 |
| one cutout, offer to last chunk sent, L = 256 / 512 | 1.614 / 3.044 ms | 1.613 / 3.045 ms | at most 2,825.4 / 2,811.4 ms |
| 16 cutouts, L = 256 / 512 | 22.97 / 45.87 ms | 22.97 / 45.87 ms | as above |
| output share of 1 Gb/s | 40 % | 40 % | at most 40 % |
| input, both polarizations, 0 / +100 / −100 ppm | 5.0000001 / 5.0005004 / 4.9994998 Gb/s | 4.9999996 / 5.0004999 / 4.9995003 Gb/s, no FIFO fault | 5 Gb/s |
| candidate latency, worst point / first / early / bright | 219.6 / 191.4 / 99.2 / 242.7 ms | 219.7 / 191.4 / 99.3 / 242.7 ms | at most 500 ms |
| resume, clock return to first dual sample | 4.03 ms | 3.90 ms | at most 10 ms |
| integration end to last channel normalized | 139.2 to 169.9 µs | 41.3 µs | none |

```
RATE top device reads, busiest 10,000 clocks                  7000 <= 7000           reads     met
RATE one cutout, offer to last chunk sent                 3.044768 <= 2811.4         ms        met
RATE input bits per second, both polarizations      4.99999962e+09 >= 4.9999e+09       b/s      met
RATE candidate latency, sample end to last bit          242.736256 <= 500            ms        met
RATE resume, clock return to first dual sample           3.8969624 <= 10             ms        met
```

The normalizer of the full configuration now runs the beat pipeline, so a spectrum is
normalized 41.3 µs after its integration ends instead of 139 to 170 µs, and resume is
shorter by the same step. The input rate at 0 ppm counts 4.9999996 Gb/s over the run, above
the check's floor of 4.9999 Gb/s; the previous run counted 5.0000001 Gb/s, and the cause of
the difference was not looked into. `make -j3 rates-bad` ran on the same snapshot afterwards and
ended with `rates-bad: every bad input rejected`.
