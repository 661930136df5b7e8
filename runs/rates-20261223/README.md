# Rate runs on dc6d6c3, 439cf7b, 07dd292, 2dfdabd, 5d4e9a8 and 5a3a5b0

Every case of `make rates` was run again at full size on the RTL with the raw-candidate
bucket, the releases that never wait for the cutout reader, the 16 credits toward the
cutout reader, the NORM_SHIFT path without a block boundary, the status reset values and
the PHY reset register. All eleven cases pass. On dc6d6c3 every figure equals that of 4197cd9
(runs/rates-20261222): none of these cases forms enough raw candidates to empty the bucket,
and no release in them finds the cutout reader's queue full. On 439cf7b the extra
candidates that the cutout cases offer while the cutout queue is full go out at once without
a cutout, and their datagrams take link time between the chunks, so the 16 cutouts are sent
0.13 and 0.29 ms later.

07dd292 adds the release of every sifter entry at the end of the block after the one that
made it. All eleven cases pass again, in under 21 min beside a four-seed place and route,
with every figure equal to that of 439cf7b. 2dfdabd releases an entry at a block end by the
age of its best member instead, and all eleven cases pass again with the same figures. The
latency cases release their one cluster in its own block or the next, which neither rule
changes.

5d4e9a8 adds the release of the entries left from a block when the engine's next t0 lies
past t0 + TBLOCK, and 5a3a5b0 the timing changes of the power unit, the normalizer and
`cdc_bus`. All eleven cases pass on both with every figure unchanged (latency 219.7, 191.4,
99.3 and 242.7 ms, resume 3.90 ms), in 17.0 and 18.5 min on four cores beside a place and
route. No latency case has a jump of the written index, so the new release does not act in
them, and the engine's `enable` in `back_latency` skips blocks only while the table is empty.

## Run

```
git archive dc6d6c3 | tar -x -C <snapshot>
make -j3 rates
git archive 439cf7b | tar -x -C <snapshot>
make -j3 rates
git archive 07dd292 | tar -x -C <snapshot>
make -j3 rates
git archive 2dfdabd | tar -x -C <snapshot>
make -j3 rates
git archive 5a3a5b0 | tar -x -C <snapshot>
make -j4 rates
```

The run of 5d4e9a8 used the working tree at that commit with `make -j4 rates`.

439cf7b adds the candidate that is sent without its cutout when the cutout queue is full
and the `cdc_bus` load held off at `dst_down`. All eleven cases pass on both commits; the
run of 439cf7b took 18 min.

Verilator 5.046, from an empty build folder, 21 min on three cores beside a four-seed place
and route, line coverage and the gate-level smoke test. `make rates-bad` was not run again,
because no check of the rate testbenches changed.

## Results

| Figure | 4197cd9 | dc6d6c3 | 439cf7b | 07dd292 and 2dfdabd | Target |
| --- | --- | --- | --- | --- | --- |
| engine clocks per block | 8,840,754 | 8,840,754 | 8,840,754 | 8,840,754 | at most 15,099,494 |
| trial sums per second | 148,499,551 | 148,499,551 | 148,499,551 | 148,499,551 | at least 86,946,487 |
| device reads, busiest 10,000 clocks (block, L = 256, L = 512) | 7,000 per device | 7,000 per device | 7,000 per device | 7,000 per device | at most 7,000 |
| loader share over the block, top / bottom | 3.87 / 3.90 % | 3.87 / 3.90 % | 3.87 / 3.90 % | 3.87 / 3.90 % | at most 70 % |
| ring writer byte writes per second | 1,220,721.75 | 1,220,721.75 | 1,220,721.75 | 1,220,721.75 | at least 1,220,703 |
| one cutout, offer to last chunk sent, L = 256 / 512 | 1.613 / 3.045 ms | 1.613 / 3.045 ms | 1.613 / 3.045 ms | 1.613 / 3.045 ms | at most 2,825.4 / 2,811.4 ms |
| 16 cutouts, L = 256 / 512 | 22.97 / 45.87 ms | 22.97 / 45.87 ms | 23.10 / 46.16 ms | 23.10 / 46.16 ms | as above |
| output share of 1 Gb/s | 40 % | 40 % | 40 % | 40 % | at most 40 % |
| input, both polarizations, 0 / +100 / −100 ppm | 4.9999996 / 5.0004999 / 4.9995003 Gb/s | 4.9999996 / 5.0004999 / 4.9995003 Gb/s, no FIFO fault | 4.9999996 / 5.0004999 / 4.9995003 Gb/s, no FIFO fault | 4.9999996 / 5.0004999 / 4.9995003 Gb/s, no FIFO fault | 5 Gb/s |
| candidate latency, worst / first / early / bright | 219.7 / 191.4 / 99.3 / 242.7 ms | 219.7 / 191.4 / 99.3 / 242.7 ms | 219.7 / 191.4 / 99.3 / 242.7 ms | 219.7 / 191.4 / 99.3 / 242.7 ms | at most 500 ms |
| resume, clock return to first dual sample | 3.90 ms | 3.90 ms | 3.90 ms | 3.90 ms | at most 10 ms |

```
RATE candidate latency, sample end to last bit          219.667592 <= 500            ms        met
RATE candidate latency, sample end to last bit          242.736264 <= 500            ms        met
RATE resume, clock return to first dual sample           3.8969624 <= 10             ms        met
RATE 16 cutouts, offer to last chunk sent                45.867728 <= 2811.4         ms        met
```

## Not measured

The latency cases run one candidate on a quiet sky. A block that sifts a full bucket
(`RAW_BURST` raw candidates) lengthens the latency of its candidates to at most 327.6 ms
(*Search backend specification*, section "Sifter budget"). That bound is derived, not
simulated, because a full-size block with 393,216 raw candidates would take hours.
