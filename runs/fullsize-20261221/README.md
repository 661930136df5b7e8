# Full-size candidate latency and resume in Verilator

Both figures that were only derived are now simulated at full size, and both meet their
targets. The worst candidate latency found is 242.7 ms against 500 ms, and the slowest resume
after ADC clock A returns is 3.90 ms against 10 ms. The worst latency is 13 to 36 ms longer
than the 206.6 ms of *Search backend specification*, section "Candidate latency", because
that derivation leaves out the time extent of a cluster. The testbenches and cases are
described in *Rate runs*, sections "Candidate latency" and "Resume".

## Run

```
make -j3 rates
make rates-bad
```

Verilator 5.046, `--binary --timing -O2`, C++ at `-O2` with g++ 12.4.0, no `FRB_REDUCED`.
Every RTL file of the four testbenches was equal to commit 214ec45 (checked by SHA-256
against the commit). The new testbenches were taken from the working tree:

```
8efd724e1fdb tb/rates/back_latency.sv   0651797db3be tb/rates/front_resume.sv
```

`make -j3 rates` ran all eleven cases in 28 min 40 s on three cores, and every case passed,
the six earlier rate cases included. A latency case takes 7 to 13 minutes, the resume case
13.4 minutes. `make rates-bad` took 8 min 39 s and rejected every bad input. It ran with a
later `rtl/sram/ring_writer.v` (82caebea9ec6), whose change acts only when the written index
is 2^24 samples past valid-from.

```
RATE candidate latency, sample end to last bit          219.635936 <= 500            ms        met
RATE candidate latency, sample end to last bit           191.37476 <= 500            ms        met
RATE candidate latency, sample end to last bit           99.219184 <= 500            ms        met
RATE candidate latency, sample end to last bit          242.704608 <= 500            ms        met
RATE resume, clock return to first dual sample           3.8969336 <= 10             ms        met
RATE integration end to last channel normalized         41.1986652    (1740 samples, least 41.191 us, no target)
```

## Results

| Figure | Derived | Simulated | Target |
| --- | --- | --- | --- |
| candidate latency, worst point | 206.6 ms | 219.6 ms (narrow pulse, top trial), 242.7 ms (pulse at the clipping level, 150 trials lower) | at most 500 ms |
| resume after clock A returns | about 4.1 ms | 3.70 to 3.90 ms over 16 return phases | at most 10 ms |

| Latency case | Burst | Cluster end | Released | Latency |
| --- | --- | --- | --- | --- |
| `latency-worst` | t0 + 441, trial 18,233, S/N 102 | t0 + 504 | end of the next block | 219.636 ms |
| `latency-first` | t0, trial 18,233, S/N 101 | t0 + 63 | end of its own block | 191.375 ms |
| `latency-early` | t0 + 440, trial 18,233, S/N 99 | t0 + 503 | end of its own block | 99.219 ms |
| `latency-bright` | t0 + 331, trial 18,083, 191 codes | t0 + 505 | end of the next block | 242.705 ms |

The measured block started 120.9 ms after the end of sample t0 in `latency-first` (575
samples, the 41.2 µs front-end delay and the refill) and ran 70.5 ms. In `latency-worst` the
next block started 149.2 ms after the burst sample and ended at 219.635 ms. The candidate left
the sifter as the block ended, and the last bit of its datagram was on the pins about 1 µs
later. The bright case formed 28,099 members, and the sifter held the engine back for
208,598 cycles (1.7 ms) of its first block.

| Resume step, slowest round | Derived, per step | Simulated, time from the return |
| --- | --- | --- |
| monitor sees the clock | 6.6 µs | 6.56 µs |
| capture reset released | 20 ns later | 6.57 µs |
| tap scan, placing and lock | 67 µs | 72.24 µs (65.7 µs scan) |
| `chan_join` rejoin | below 1 µs | 72.31 µs |
| first valid integration at the normalizer | at most 0.43 ms after the rejoin | 504.3 µs (432 µs after the rejoin) |
| end of the 16 measuring samples | 3.36 ms | 3650.1 µs |
| first dual sample written | 0.21 ms | 3896.9 µs |

The resume time falls by 13.1 µs from one round to the next as the return moves later in the
integration, and jumps by one integration where the rejoin misses the FIR history of the next
integration (round 11). The worst phase therefore lies at most 13.1 µs above 3.897 ms. Every
round measured exactly 16 samples in single mode B, started dual mode with the next one, and
rescaled A by 102,289 to 102,474 (gain 1.25, expected 102,400) or 41,914 to 41,980 (gain 0.8,
expected 41,943).

## Why the latency exceeds the derivation

A cluster is released in its own block only when its time range ends at t0 + 503 or earlier.
The derivation takes the burst time for that end, but the cluster also holds the wider boxcars
that still contain the pulse, so a narrow pulse at the top trial ends its cluster 63 samples
after the burst. Bursts from t0 + 441 on are therefore carried, and the earliest of them waits
710 samples for the next block instead of 648, which is the 13 ms difference. A pulse below the
top trial also forms members at the trials above it, where its sweep is over-corrected and lies
later, so the cluster ends further out (174 samples for the bright case) and the worst point
moves earlier in the block.

A carried cluster that ends Δ samples after its burst and is released at the end of the next
block leaves about (647 + Δ) × 0.2097 ms + 71 ms after the burst, so the 500 ms limit is reached
at Δ of about 1,400 samples. With the noise of these runs (16 codes rms per channel), a pulse
of W samples and a codes per channel keeps S/N 8 at width 64 up to Δ of about W (a − 1) (190
for the bright case, which measured 174). A pulse of 8 samples at the clipping level (S/N about
540 at width 8) could therefore exceed 500 ms. This is derived here and was not simulated.

## Checks that failed first

The first resume testbench counted any dual sample as the start of the run. In a 2 ms trial,
A was lost before either polarization was warm, so nothing was frozen, A returned straight to
dual mode after 0.41 ms and the round check failed with no measuring samples and a factor of 0.
The testbench now waits for warm dual mode, which takes the 1,024 samples of `NORM_SHIFT` 10.

The first bright run, at t0 + 374, released the candidate after 233.7 ms but failed its
candidate check. The best member was trial 18,082 at width 2 with S/N 128.00, because the S/N
saturates at 128 and the earliest saturated member wins the tie. The check now accepts any
best member when the S/N is saturated, as long as the cluster's ranges hold the burst. That run
also showed the cluster end at t0 + 549, so the case was moved to t0 + 331, which the final run
carried by one sample.

A first resume run with a single return gave 3.767 ms. The 16 rounds found 3.897 ms, so one
return phase does not show the worst case.

`make rates-bad` gave these lines for the two new checks:

```
RATE candidate latency, sample end to last bit           99.219184 <= 50             ms     MISSED
RATE resume, clock return to first dual sample           3.8314056 <= 1              ms     MISSED
```

## Not covered

No run holds the whole chain. The latency run starts at the normalizer output and adds the
41.2 µs front-end delay of the resume run, and the resume run ends at the normalizer output.
A whole-chain latency run would need the 3.8 s sweep history through the front end, which runs
at about 0.45 ms of simulated time per second, so about 2.5 hours, and it was not made.

Samples before t_b − 4 were written faster than real time, and the engine skipped the block
before the measured one through its `enable` input, so members that block would have formed at
the lower trials are missing. They would join the same cluster. Health datagrams, register
traffic and queued cutouts were absent. A chunk already on the link would delay the candidate
by up to about 22 µs at 40 % (estimated, not run). Only clock A was stopped, at 0 ppm with one seed, and a loss
of both clocks with its count restore was not run at full size. The `DELAYF` model passes its
input through under Verilator, so the tap scan always found an eye of all taps. The SRAM
devices are behavioural models, so the latency run shows cycle counts and not pin timing.

## Resume rerun after the join change

The resume case was run again on commit c556870, which registers the join's read loop,
with `make rates-resume` from a `git archive` snapshot. It passed with every per-round
check:

```
RATE resume, clock return to first dual sample           3.8969304 <= 10             ms        met
```
