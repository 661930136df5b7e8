# Back-end rate runs after the registered SRAM grant

The SRAM controller's clients now hand their requests to a two-entry slot each, and the
grant comes from a flip-flop (commit 5c4f313). The three full-size back-end cases of
*Rate runs* were rerun on the working tree whose SRAM files were then committed unchanged
in 5c4f313, with the valid-from change of af46652 in the ring writer. Every target is met
as before. The loader's 70 % pacing holds at its port, and the device sees at most one
command more in the busiest 10,000 clocks, because a slot can release two requests that
were accepted earlier.

## Run

```
make -j3 rates-back-block rates-back-cutout256 rates-back-cutout512
```

Verilator 5.046 at `-O2`, full configuration, 2 min 39 s on three cores.

## Results

| Figure | Before (runs/rates-20261221) | After | Target |
|---|---|---|---|
| engine clocks per block | 8,840,615 | 8,840,614 | at most 15,099,494 |
| loader share, busiest 10,000 clocks, at the port | 70.00 % | 70.00 % | at most 70 % |
| loader commands at the device, busiest 10,000 clocks | not counted | 70.01 % | none |
| all reads of one device, busiest 10,000 clocks, refill with cutouts | 77.7 % | 70.1 % (bottom), 70.0 % (top) | none |
| one cutout, L = 256 and 512, offer to last chunk sent | 1.418, 2.849 ms | 1.418, 2.849 ms | at most 2,825.4 and 2,811.4 ms |
| 16 cutouts, L = 256 and 512 | 22.97, 45.87 ms | 22.97, 45.87 ms | as above |
| output share of the link | 40 % | 40 % | at most 40 % |

```
RATE top loader share, busiest 10,000 clocks                    70 <= 70             %         met
RATE top loader device cycles, busiest 10,000                70.01    (commands leaving the slot, no target)
RATE bottom all reads, busiest 10,000 clocks                  70.1    (loader and cutout reader, no target)
RATE 16 cutouts, offer to last chunk sent                45.865448 <= 2811.4         ms        met
```

## What was not covered

The capture, latency and resume cases were not rerun. The device-side loader figure has no
target in the run; against the project's rule of 70 % in every 10,000 clocks it is one
command over.
