# Units placed alone after this round's mends

Each unit whose RTL changed in this round was placed and routed alone in the full
configuration with its out-of-context script, against its clock raised by a third (167 MHz
for sys units).

## Run

```
flow/ooc_search.sh 1 2      boxcar_snr and sifter, at 887f2a4, ef348ae, 07dd292, 2dfdabd and 5d4e9a8
flow/ooc_chan.sh            normalize, seed 1, at a801de3
flow/ooc_chan.sh power_integrate normalize    seed 1, at 5a3a5b0
flow/ooc_sram.sh            cutout_reader, seed 1, at db17b4f
```

## Results

| Unit | Commit | Change | Seed 1 | Seed 2 | Before |
| --- | --- | --- | --- | --- | --- |
| `boxcar_snr` | 887f2a4 | per-block budget stage | 177.2 | 169.8 | 175.1 to 183.4 (runs/search-20261222) |
| `boxcar_snr` | ef348ae | bucket (saturating add) | 167.1 | 170.6 | as above |
| `sifter` | 887f2a4 | releases that never wait | 174.6 | 179.2 | 173.0 to 181.3 |
| `sifter` | 07dd292 | carried entries released at the block end | 180.9 | 176.5 | 174.6 to 179.2 |
| `sifter` | 2dfdabd | entries released at the block end by the best member's age | 169.6 | 167.4 | as above |
| `sifter` | 5d4e9a8 | entries left from a block released when the next one is out of step | 175.8 | 177.4 | 169.6, 167.4 |
| `power_integrate` | 5a3a5b0 | pairing index without an enable, registered bank start | chan 169.9, sys 177.6 | not run | chan 170.0 to 170.9 (runs/chan-20261222) |
| `normalize` | 5a3a5b0 | factor loaded a clock after the decision | 181.5 | not run | 183.5 (a801de3) |
| `normalize` | a801de3 | warm level, mode reset, shift output | 183.5 | not run | 177.5 to 179.2 (runs/normalize-20261222) |
| `cutout_reader` | db17b4f | candidate sent without its cutout | 175.4 | not run | 172.7 (runs/eth-20261222) |

Frequencies are in MHz. At 5d4e9a8 the sifter's worst paths are the release index through
the row RAM into the scan registers (seed 1, 0.54 ns logic, 4.75 ns routing) and the release
mask into its pick (seed 2, 1.70 / 3.54 ns), not the new compare of the engine's t0. The
power unit and the normalizer of 5a3a5b0 carry the timing changes of runs/pnr-full-20261223
(eighth and ninth runs). At 07dd292 and 2dfdabd only the sifter changed, and `boxcar_snr`
gave the same 167.1 and 170.6 MHz again. At 2dfdabd the sifter's worst path on both seeds
is the trial-reach compare from `block_gap` into `release_trials` (2.35 to 2.40 ns logic,
3.55 to 3.57 ns routing), not the new compare of the best member's time. The critical paths of `boxcar_snr` at ef348ae are the valid-from
room compare and the S/N scale, which the bucket did not touch. A first version of the
cutout reader's full flag reached 166.9 MHz and missed 167; the flag is now set only by a
push onto 15 entries without a pop, which gave 175.4 MHz (402 LUT4, 67 DPR16X4, 232
CCU2C, 1,236 flip-flops against 395, 59, 248 and 1,236).

## Not run

Seed 3 of every unit, seed 2 of the normalizer and the cutout reader, and the other units,
whose RTL did not change.
