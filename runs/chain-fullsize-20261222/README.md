# Whole chain with both ADC clocks stopped

The whole-chain testbench of *Rate runs*, section "Whole chain", was run at full size with both
ADC clocks stopped inside one integration, clock A first. Full dual operation resumed 3.93 ms
after the later clock (B) returned, against the limit of 10 ms, and every check of the time
base, the modes, valid-from and the count restore passed. The run still failed, because the
power integrator counted one integrated spectrum as dropped at the count restore (see "The
dropped spectrum"). The bad-input run failed as it must.

No burst near DM 1,000 was run. It needs about 8 hours on one thread, which did not fit, and
neither more threads nor a saved state can shorten it (see "Speed"). The latency of 214.0 ms at
DM 1,000 therefore stays as derived in the whole-chain record of 2026-12-21.

## Run

The RTL is that of commit b0dec9a. The runs used a `git archive` snapshot of commit 930c6fa,
which adds the both-clock case to `tb/rates/chain_full.sv` and `mk/rates.mk` and changes nothing
under `rtl/`. Verilator 5.046, `--threads 1`, g++ 12 at `-O2`, full configuration. Each command
ran from the snapshot root.

```
make BUILD=<build> rates-chain-both
make BUILD=<build> rates-chain-both-bad
make BUILD=<build> RATES_CHAIN_BOTH_ARGS=+restore_edge_ms=2.5 rates-chain-both
```

| Run | Simulated | Wall time | Exit | Outcome |
| --- | --- | --- | --- | --- |
| `rates-chain-both` | 279.3 ms | 2,324 s | 1 | every figure met, one spectrum counted as dropped |
| `rates-chain-both-bad` | 305.3 ms | 2,491 s | 1 (target passes) | resume missed, count not restored |
| restoring edge 0.5 ms later | 279.3 ms | 2,158 s | 0 | passes, nothing dropped |

The machine carried a load of 17 to 19 on 15 cores, and the runs simulated 0.12 ms per second.

## Results

```
RATE resume, later clock return to first dual sample        3.9265208 <= 10             ms        met
ERROR 279252.300 us: 1 integrated spectra dropped
```

| Step | Time or value |
| --- | --- |
| clock A stops, 1/4 into integrated sample 1,050 | 220.326 ms |
| A declared lost | 4.116 µs after its stop |
| clock B stops, 100 µs after A | 220.426 ms |
| B declared lost | 4.108 µs after its stop |
| count shown stopped, time shown invalid (armed) | 0.724 µs after B stopped |
| PPS edge in the stop, counted as a whole second | 245.4 ms |
| A returns at its former amplitude | 270.326 ms |
| samples written in the stop | none |
| first sample after the gap, valid-from | j = 1,051 after j = 1,049, valid-from 1,051 |
| samples in single mode A before B returned | 22 |
| restoring PPS edge, 2 ms after A's return | 272.326 ms |
| count jump reported, predicted from the codes | 555,670,786, 555,670,763 |
| steps of the joined count | 1, by exactly the jump |
| written index across the jump, valid-from | 1,058 to 9,539, valid-from 9,539 |
| B returns at 1.25 times its amplitude | 275.326 ms |
| B seen by the monitor, aligned, joined | 6.553 µs, 72.250 µs, 72.334 µs after its return |
| first valid integration of B | j = 9,554, 405.2 µs after its return |
| single mode A while B is measured | 16 samples, dual from j = 9,570 |
| first dual sample committed to the ring | 3,926.5 µs after B's return |
| rescale factor | 102,310 (102,400 for the gain of 1.25) |

The jump is the expected count, the origin plus two seconds of samples, less the count at the
edge, because both added PPS edges come far less than a second after the arming edge. The
prediction places the count at the edge by A's first words after its return and differs by
23 samples, the delay of the capture FIFO and the PPS synchronizer. With edges one second
apart the jump would equal the samples missed while the count stood still.

## The dropped spectrum

`power_integrate` claims a crossing bank when the final frame of an integration starts, and
tells integrations apart by the low four bits of their index. At the restore the count was in
integration 1,059, which never finished, so the last claimed integration was 1,058. The jump
of 555,670,786 samples took the count into integration 9,538, which is 8,480 = 530 × 16 above
1,058. Its final frame was therefore taken as belonging to the integration already claimed,
and when both polarizations finished it, its index did not match the claimed one and
`status_dropped` counted it. Integration 9,538 started part way through and was invalid for
both polarizations, so no normalized sample was lost, but the health counter reports a drop
that *Channelizer*, section "Crossing to sys", allows only when both banks are held by sys.
Any restore whose jump in integrations is a multiple of 16 above the last claimed integration
does this, about one in 16 restores.

The check was not eased, so `make rates-chain-both` fails on this RTL. The third run moved the
restoring edge 0.5 ms later, which leaves the integration after the jump unchanged (the jump
always ends at the expected count) and makes the last claimed one 1,061, to confirm the cause. The written index then stepped from 1,061 to 9,539,
no spectrum was dropped and the run passed, with a resume time of 4.007 ms and a jump of
555,514,537 samples, 24 from the prediction.

```
RATE resume, later clock return to first dual sample        4.0070968 <= 10             ms        met
PASS chain_full
```

The fix (3d8975d) makes the join report each jump of the count and the power unit forget
its last claim two cycles later. `make rates-chain-both` was then run again from a
`git archive` snapshot of c82c773, one thread, 2,498 s for 279.1 ms. The jump was
555,670,771 samples, the written index again stepped from 1,058 to 9,539, so integration
9,538 was again 8,480 above the last claimed one, and no spectrum was dropped:

```
chain_full: jump 555670771 at 272.326 ms, predicted 555670735, 1 step of the joined count by 555670771
chain_full: written index stepped from 1058 to 9539 after the jump, valid from 9539
RATE resume, later clock return to first dual sample        3.7980328 <= 10             ms        met
PASS chain_full
```

## Bad input

```
ERROR 305325.772 us: the count was not restored (0 jumps reported)
RATE resume, later clock return to first dual sample        3.8978728 <= 1              ms     MISSED
rates-chain-both-bad: every bad input rejected
```

With the restoring edge 40 ms after A's return, after the end of the run, and a resume limit
of 1 ms, both checks failed. No spectrum was dropped in this run, which had no restore.

## Speed

A burst at DM 1,000 needs 4.34 s of simulated time. The runs above simulated 0.12 ms/s, and
0.15 ms/s is reached on a lighter load, so such a run takes 8 to 10 hours and was not started.
Two ways to shorten it were already measured and are not repeated here.

- Threads. From the start to 4 ms of simulated time, one thread took 35.5 s and four threads
  (`RATES_CHAIN_THREADS=4`) 45.6 s on the loaded machine.
- A saved state. Verilator 5.046 stops with "Unsupported: --timing and --savable not supported
  together", and the testbench needs `--timing` for its clocks, so a run cannot be continued
  from a checkpoint.

`RATES_CHAIN_PGO=1` builds the binary with profile feedback. An instrumented build runs the
first 3 ms of a run without a burst, and the objects are compiled again with `-fprofile-use
-fprofile-partial-training`. Both binaries were timed from the start of a run without a burst,
alternately, while two long runs shared the machine. The binary with profile feedback of the
short timings was built from commit 0516b1e, whose testbench differs from that of 930c6fa only
after a clock stop, and the whole-run figures with profile feedback come from the burst run
below.

| Simulated | Plain | Profile feedback |
| --- | --- | --- |
| 6 ms | 55 s, 45 s | 38 s, 41 s |
| 12 ms | 112.3 s, 89.2 s | 68.7 s, 74.9 s |
| 0 to 100 ms, whole runs | 890 s, 899 s | 563 s |
| 100 to 200 ms, whole runs | 782 s, 768 s | 564 s |

The profile feedback saved 21 to 37 % of the wall time before the first block. The training
ends before any block, and while the engine ran (300 to 500 ms) the burst run simulated 0.144
and 0.158 ms/s. No plain binary was timed over that stretch on the same load, so the gain for a
burst at DM 1,000, whose run is mostly engine time, is not known.
The instrumented build and the second compile take about 13 minutes with one build job.

## Burst and both clocks

With profile feedback, `make rates-chain` ran a burst at DM 30 followed by the stop of both
clocks, with the defaults of the both-clock case, and passed (4,547 s for the build, 641.2 ms
of simulation in 3,844 s and the model comparison).

```
make BUILD=<build> RATES_CHAIN_PGO=1 RATES_CHAIN_JOBS=1 RATES_CHAIN_DM=30 RATES_CHAIN_ARGS=+both rates-chain
RATE candidate latency, sweep at 625 MHz to last bit       145.909858 <= 500            ms        met
RATE candidate latency, sample end to last bit          145.804988 <= 500            ms        met
RATE resume, later clock return to first dual sample        3.9265256 <= 10             ms        met
PASS chain_full
PASS candidates before the clock stop: 1 from the device, 1 from the model up to sample 2776
PASS candidate 0: device 0 546 380 667 2077 1913 2189 8 36.98 15562 00000000 135525894, model 0 546 380 667 2077 1913 2189 8 9466 15562 0 135525894
```

The candidate carried no flag. Clock A stopped at 582.294 ms, and the restore jumped the
count by 442,555,654 samples, 24 from the prediction, while the written index stepped from
2,784 to 9,539. The integration after the jump, 9,538, lay 6,754 above the last claimed one,
2,784, which is not a multiple of 16, and no spectrum was dropped.

## Burst at DM 430 with the corrected testbench (4cb30aa)

The run of runs/chain-fullsize-20261221 failed its own one-candidate check, because the
burst and the model both gave two clusters. The corrected testbench (it requires the first
datagram to hold the burst and compares every datagram with the model) was run to the end
on a `git archive` snapshot of 4cb30aa, one thread, beside the other runs of this record:

```
make BUILD=<build> RATES_CHAIN_DM=430 RATES_CHAIN_ARGS="+max_ms=2400" rates-chain
```

It simulated 2,114.4 ms in 15,085 s and passed:

```
chain_full: burst at 625 MHz in sample 8986, block t0 8516 + 470, sample ends 104.870 us after the burst
chain_full: cluster ends at t0 + 694, burst at t0 + 470
RATE candidate latency, sweep at 625 MHz to last bit        174.87786 <= 500            ms        met
RATE resume, clock return to first dual sample           3.8254728 <= 10             ms        met
PASS chain_full
PASS candidates before the clock stop: 2 from the device, 2 from the model up to sample 9825
PASS candidate 0: device 0 7841 7499 8075 9000 8663 9210 32 37.96 48396 00000000 587658758, model 0 7841 7499 8075 9000 8663 9210 32 9719 48396 0 587658758
PASS candidate 1: device 1 8114 8112 8118 9254 9190 9256 64 8.14 9 00000000 602207750, model 1 8114 8112 8118 9254 9190 9256 64 2085 9 0 602207750
exit 0
```

4cb30aa has the RTL of the four-seed run of dd8a41c with the credit modules added but not
used, so the figures are those of the design before the structural changes. The burst's
cluster (48,396 members) left the pins 174.9 ms after the sweep reached the band bottom and
a second, faint cluster 0.2 ms later, both equal to the model's. DM 1,000 in the same block
position is still derived, at about 214 ms.

## Not run or not checked

- No burst at DM 1,000 (about 8 hours; see Speed), and no whole-chain burst on the RTL after
  the structural changes.
- The restore with PPS edges one second apart (`+restore_edge_ms=0`), which needs about 1 s of
  simulated time.
- No candidate left after the restore, so the time-invalid flag of a candidate and its
  timestamp after a restore were not seen at full size.
- Clock B returning before A, stops in different integrations, and a restore while B is
  measured.
- The cutout datagrams were counted but not compared with the model.
