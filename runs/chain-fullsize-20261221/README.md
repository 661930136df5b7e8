# Whole-chain candidate latency and resume at full size

Three Verilator runs of `frb_top` in the full configuration hold the whole chain, from the ADC
pins through both SRAM models to the RGMII pins, with the testbench of *Rate runs*, section
"Whole chain". A burst at DM 430 left the pins 174.8 ms after its sweep reached the band bottom,
and full dual operation resumed 3.76 to 3.83 ms after clock A returned, against limits of 500 ms
and 10 ms. Every candidate datagram was equal to the model's. The main run still exited with a
failure, because the testbench expected exactly one candidate and the burst left two (see "The
second candidate").

The burst of the main run has DM 430, not a DM near 1,000. The testbench simulates 0.14 to
0.16 ms per second on one core of the shared machine, so a burst at DM 1,000, which needs 4.34 s
of simulated time, would take about 8 hours. DM 430 was the largest that fitted the time
available, with the burst in block 13 of the grid instead of block 31. The latency at DM 1,000 is
derived below from the same run.

## Run

Every run used a `git archive` snapshot of commit 30c8dad, so the RTL, the SRAM model and the
model are those of that commit. The testbench files were copied in from the working tree:

```
8068800624f4 tb/rates/chain_full.sv   a8fcd58cd092 tb/rates/chain_stimulus.cpp   25371d83adab tb/rates/chain_host.py
a0c91e5dbcdf tb/rates/chain_model.py
```

The binary was built with the flags of `make rates-chain` (Verilator 5.046, `--binary --timing
-O3 --threads 1`, g++ 12 at `-O2`, no `FRB_REDUCED`) and a second time with profile feedback from
3 ms of an earlier state of the testbench (`-fprofile-use -fprofile-partial-training`), which made
a 3 ms run 16 % faster. The runs were started from the snapshot root, and the comparison with the
model was run on each log afterwards:

```
make BUILD=<build> model-lib model-tools
python3 tb/rates/chain_host.py --out <build>/frames.txt
Vchain_full +dm=430 +frames=<build>/frames.txt +latency_ms=500 +resume_ms=10 +max_ms=2400
Vchain_full +dm=30 +off_ms=20 +frames=<build>/frames.txt +latency_ms=50 +resume_ms=1 +max_ms=1000
Vchain_full +snr=0 +stop_after_ms=5 +off_ms=50 +frames=<build>/frames.txt +latency_ms=500 +resume_ms=10 +max_ms=400
python3 tb/rates/chain_model.py --log <run log> --model <build>/model/bin/frb_model --work <dir> [--wrong]
```

| Run | Simulated | Wall time | Exit | Outcome |
| --- | --- | --- | --- | --- |
| main, DM 430, clock A off for 50 ms | 2,114.3 ms | 13,813 s | 1 | every figure met, one check failed (two candidates) |
| bad input, DM 30, clock A off for 20 ms, limits 50 ms and 1 ms | 605.8 ms | 4,072 s | 1 | fails as required, three figures missed, no other error |
| resume only, clock A off for 50 ms | 274.0 ms | 1,667 s | 0 | passes |

## Results

```
RATE candidate latency, sweep at 625 MHz to last bit       174.780308 <= 500            ms        met
RATE candidate latency, sample end to last bit           174.67545 <= 500            ms        met
RATE resume, clock return to first dual sample            3.794292 <= 10             ms        met
ERROR 2114252.628 us: 2 candidate datagrams and 2 releases before the clock stop, expected one each
RATE resume, clock return to first dual sample           3.7574472 <= 10             ms        met
```

The first four lines are from the main run and the last from the resume run.

| Figure | Main run, DM 430 | Bad-input run, DM 30 | Resume run | Target |
| --- | --- | --- | --- | --- |
| burst at 625 MHz, device sample and block | 8,986, t0 8,516 + 470 | 2,074, t0 1,604 + 470 | | |
| cluster of the burst | d 7,499 to 8,075, t to t0 + 694 | d 380 to 667, t to t0 + 584 | | |
| next block, start and last group after the burst | 143.197 ms, 213.999 ms | 143.197 ms, not reached | | |
| candidate released after the burst | 174.779 ms | 145.809 ms | | |
| latency, sweep at 625 MHz to last bit | 174.780 ms | 145.810 ms | | 500 ms |
| latency, end of the burst's sample to last bit | 174.675 ms | 145.705 ms | | 500 ms |
| resume, clock return to first dual sample in the ring | 3.794 ms | 3.835 ms | 3.757 ms | 10 ms |

The sweep reaches the band bottom when the burst's centre reaches 625 MHz, at the injector's ADC
sample 588,961,830, which is at the pins 96 ns + 588,961,830 × 3.2 ns = 1,884.678 ms after the
start. The device's count began 22,566 ADC samples after the first code, so the burst lies in
integrated sample (588,961,830 − 22,566) >> 16 = 8,986, which ends 104.9 µs later. Valid-from
settled on sample 1,025, the grid starts at 1,028, and 8,986 = 1,028 + 13 × 576 + 470. The sweep
crosses the band in 4.149 ms × 430 × (0.625⁻² − 0.78125⁻²) = 1,644.2 ms, so it reached 781.25 MHz
at 240.5 ms. In trial 7,841 channel 255 lies 7,819 samples before the bottom, at sample 1,167,
142 samples after valid-from. The block holding the burst started when sample 9,091 was written
and could not release the cluster, which reached t0 + 694. The next block started 143.2 ms after
the burst and released the cluster when the engine passed trial 8,083, 31.6 ms into its run.

## Latency at DM 1,000

A carried cluster is released during the next block once the engine has passed trial
d_hi + 8, so at DM 430 it left 39.2 ms before that block's last group. A cluster that reaches
the top trial is released only with the last group. The blocks do not depend on the DM of the
burst, apart from the engine's holds while the sifter takes many members (1.7 ms in the
back-end case `latency-bright`), so a burst at DM 1,000 in the same position would leave about
214.0 ms after its sweep
reached the band bottom, the last group at 213.999 ms plus about 1 µs for the datagram. This is
derived and not simulated through the whole chain. It agrees with the back-end case
`latency-worst` (219.6 ms for a burst 29 samples earlier in its block, 6.1 ms more wait).

## The candidate against the model

`tb/rates/chain_model.py` runs the model on the same injected codes and joins up to the last
integrated sample before clock A stopped (9,824 for the main run, 3 min 18 s) and compares every
candidate datagram, timestamps included.

```
PASS candidates before the clock stop: 2 from the device, 2 from the model up to sample 9824
PASS candidate 0: device 0 7841 7499 8075 9000 8664 9210 32 38.02 48465 00000000 587658755, model 0 7841 7499 8075 9000 8664 9210 32 9732 48465 0 587658755
PASS candidate 1: device 1 8114 8112 8118 9254 9190 9256 64 8.14 9 00000000 602207747, model 1 8114 8112 8118 9254 9190 9256 64 2083 9 0 602207747
```

The bad-input run's single candidate was equal as well, and with the burst given to the model
one integrated sample late the comparison failed as it must:

```
FAIL candidate 0: device 0 546 380 667 2077 1913 2188 8 36.95 15557 00000000 135525891, model 0 548 380 667 2079 1913 2195 8 9726 15754 0 135656963
```

The origin was 133,629, 25 samples below the count of the sample at the ADC pins at the PPS
edge, which is the delay of the capture FIFO and the PPS synchronizer. Both candidates carried
no flag.

## The second candidate

The burst (ideal S/N 40) left a second cluster of 9 members at trials 8,112 to 8,118, 37 trials
beyond the main cluster and so outside the trial gap of 8, at S/N 8.14 and width 64, where the
over-corrected sweep still sums above the threshold. It was released 0.17 ms after the first
candidate, and the model released the same cluster. The testbench required exactly one
candidate before the clock stop, so the run failed on that check alone. The check now requires
only that the releases and the datagrams agree in number and that the first datagram holds the
burst, and the model comparison covers the rest. The changed testbench (72142ca32c84) was
built and started with `make rates-chain`, but no full run was made with it, so the case has
not yet passed as a whole. `make rates-chain` and `make rates-chain-bad` run it apart from
`make rates` and `make rates-bad`, because of its length.

## Resume

Every run declared clock A lost about 4.1 µs after it stopped, wrote only single mode B samples
while it was away, measured exactly 16 samples after A's first valid integration and started dual
mode with the next one. The rescale factors were 101,963, 102,318 and 102,294 against 102,400 for
the gain of 1.25.

| Step after the return | Main run | Bad-input run | Resume run |
| --- | --- | --- | --- |
| monitor sees the clock | 6.564 µs | 6.567 µs | 6.559 µs |
| capture aligned | 72.247 µs | 72.244 µs | 72.242 µs |
| A joins | 72.331 µs | 72.328 µs | 72.326 µs |
| first valid integration of A at the normalizer | 401.7 µs | 441.9 µs | 364.8 µs |
| first dual sample leaves the normalizer | 3,794.268 µs | 3,834.519 µs | 3,757.423 µs |
| first dual sample committed to the ring | 3,794.292 µs | 3,834.543 µs | 3,757.447 µs |

The figures lie within the 3.70 to 3.90 ms that the front-end case of *Rate runs* found over 16
return phases, and the ring writer adds 24 ns.

## Speed

The top-level testbench built at full size ran at 0.10 ms per second. The new testbench drives
both ADCs from one loop, keeps `rgmii_rxc` in phase with `sys` and writes no records, and ran at
0.15 ms/s on the same machine. Driving the ADC data on the edge instead of in the middle of the
bit gave no gain that could be measured on the loaded machine, and two threads were slower than
one. A profile showed most of the time in Verilator's scheduling of the separate time steps,
mainly those of the SRAM pad and device delays.

| Part of the main run | Simulated | Wall time | Speed |
| --- | --- | --- | --- |
| warm-up, no block yet | 0 to 300 ms | 1,847 s | 0.162 ms/s |
| blocks running | 300 to 2,000 ms | 11,235 s | 0.151 ms/s |
| whole run | 2,114.3 ms | 13,813 s | 0.153 ms/s |

## Not covered

No burst near DM 1,000 went through the whole chain, so the release at the end of the next block
is derived above. Only one block position (470 samples into the block) was run, with a burst of
1 ms intrinsic width at ideal S/N 40. All clocks ran at 0 ppm with both ADCs in phase, and the
data changed in the step of the edge that takes it, so alignment and the drift of the capture
FIFOs were not exercised here (the capture cases of *Rate runs* and the top-level testbench
cover them). The SRAM devices started all zero, which reads with good parity, so random power-up
contents were not run. Only clock A was stopped, once per run, and a loss of both clocks was not
run. The cutout datagrams (128 in the main run) were counted but not compared with the model.
