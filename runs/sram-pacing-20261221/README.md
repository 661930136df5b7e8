# SRAM controller: read pacing at the device

The specification's limit on SRAM reads is now applied where each controller issues its
reads. No window of 10,000 sys clocks holds more than 7,000 read commands at either device
in the full-size rate runs, against 7,714 before. Out of context, the controller meets
167 MHz on seeds 1, 2 and 3. The whole design was not placed and routed.

## Cause

The staging loader paces its own accepted requests to 7,000 in 10,000 clocks, but the
cutout reader also reads, and nothing limited the two together. In the cutout run at
L = 256 the busiest 10,000 clocks held 7,714 read commands at each device (77.1 %). The rate
testbench printed an "all reads" figure that counted the cycles in which the loader or the
cutout reader was accepted at its port, which showed 72.3 % and had no target.

## Fix

`sram_ctrl` holds a 5-bit pacing level that gains 7 in every cycle, capped at 16. A read is
issued only when the level is at least 10, and spends 10. The level stays within 7 to 16,
so any n cycles hold at most (7n + 9)/10 reads (7,000 in 10,000, with at most three in a
row). Writes are not paced. A closed pacer is one more reason to hold the read at the head
of the highest occupied queue, so the order rules are unchanged and only the issue cycle of
a read can move.

The first version registered the pacer's state and added it to the stall, which put a
second LUT between the queue heads and `issue`. Seed 3 then reached 167.9 MHz, with the
worst path from a queue's read pointer through the LUT RAM, `sel_we` and two stall LUTs
into `head_valid`. The turnaround hold and a closed pacer now share one register
(`read_hold`), so the stall is one LUT again.

`tb/rates/back_rates.sv` counts read commands as the queues issue them (`issue & ~sel_we`
inside each controller) in a sliding window of 10,000 clocks and over the run, and fails
when either exceeds (7n + 9)/10. `tb/sram_dev/sram_dev_tb.v` checks every window of 100
cycles against 70 reads and has a case in which every client reads in every cycle for
1,000 cycles (the busiest window must then hold exactly 70). Its check that a client alone
is accepted in 64 cycles in a row now uses writes, because reads are paced.

Cycle counts that changed: none for a read that finds the pacer full, so a read alone is
still issued three cycles and returned ten cycles after it is accepted. Under sustained
reads the pacer holds the head in three of every ten cycles, so later reads are issued and
returned later than before, by as much as the queues and the clients' own pacing allow. The specification and the model fix
neither.

## Results

`make -j2 rates-back-block rates-back-cutout256 rates-back-cutout512` on an export of the
committed tree with the changed controller and testbench, Verilator at `-j 2`. The "before"
column of the device reads is the same testbench with `+no_pace`, which forces the pacers
open and gives the previous controller's issue decision exactly (its cutout times match the
previous record). The other "before" figures are from runs/sram-20261221-s6.

| Figure | Before | After | Target |
|---|---|---|---|
| engine clocks per block | 8,840,483 | 8,840,619 | at most 15,099,494 |
| loader share at the port, busiest 10,000 clocks | 70.00 % | 70.00 % | at most 70 % |
| device reads, busiest 10,000 clocks, block run | 7,004 (loader only) | 7,000 | at most 7,000 |
| device reads, busiest 10,000 clocks, L = 256 | 7,714 | 7,000 | at most 7,000 |
| device reads, busiest 10,000 clocks, L = 512 | not run | 7,000 | at most 7,000 |
| device read share over the run, block (top, bottom) | 3.87, 3.90 % | 3.87, 3.90 % | at most 70 % |
| device read share over the run, L = 256 | 8.86, 8.89 % | 8.82, 8.85 % | at most 70 % |
| one cutout, offer to last chunk sent, L = 256 and 512 | 1.418, 2.849 ms | 1.614, 3.044 ms | at most 2,825.4 and 2,811.4 ms |
| 16 cutouts, offer to last chunk sent, L = 256 and 512 | 22.97, 45.87 ms | 22.97, 45.87 ms | as above |
| output share of the link | 40 % | 40 % | at most 40 % |

The single cutout is offered during the staging refill. The loader then takes nearly every
read that the pacer allows, so the cutout reader waits for the end of the refill, about
0.2 ms longer than before. Lines from the L = 256 run:

```
RATE top device reads, busiest 10,000 clocks                  7000 <= 7000           reads     met
RATE top device reads over the run                          271103 <= 2151212        reads     met
RATE one cutout, offer to last chunk sent                 1.613928 <= 2825.4         ms        met
```

and from the same run with `+no_pace` (`make sram-pace-rates-bad`, which expects it to fail):

```
RATE top device reads, busiest 10,000 clocks                  7714 <= 7000           reads  MISSED
RATE bottom device reads, busiest 10,000 clocks               7714 <= 7000           reads  MISSED
FAIL back_rates: 0 errors, 2 targets missed
```

`make sram-dev-run` runs the unit testbench with `+no_pace` after the normal run and fails
unless the window check fires. It stops after 20 errors, in the full-demand case, with
up to 80 reads in 100 cycles at one device.

## Out-of-context results

`SEED=n flow/ooc_sram.sh`, target 167 MHz.

| Block | Seed 1 | Seed 2 | Seed 3 | Logic cells | Registers | LUT RAM |
|---|---|---|---|---|---|---|
| `sram_ctrl` before | 178.9 | 173.5 | 182.1 | 689 | 856 | 45 |
| `sram_ctrl`, pacer in the stall | 176.9 | 187.6 | 167.9 | 723 | 862 | 45 |
| `sram_ctrl` after | 192.5 | 195.9 | 181.4 | 723 | 862 | 45 |
| `cutout_reader` (unchanged) | 186.7 | 185.8 | 181.5 | 1,022 | 840 | 13 |

The pacer costs 34 logic cells and 6 flip-flops per controller. The middle row is the first
version, run with a copy of the script at one thread. The worst path of the final controller
starts at a queue's read pointer on every seed and runs through the LUT RAM and the head
multiplexer, into `read_hold` on seed 1 and into `hits` on seeds 2 and 3:

```
Info: 1.48 ns logic, 3.72 ns routing      (seed 1, g_client[2].queue.read_ptr -> read_hold)
Info: 1.48 ns logic, 4.04 ns routing      (seed 3, g_client[2].queue.read_ptr -> hits[2])
```

The cutout reader's source did not change, but it reached 186.7, 185.8 and 181.5 MHz with
1,022 logic cells, against 170.6, 186.2 and 176.1 MHz and 1,024 cells in the previous
record. The cause of the difference was not investigated.

## What failed or went unchecked

The whole design was not placed and routed. The protocol model was not extended by the
pacer and `make model` was not run. The rate runs and the four top-level tests were run on
an export of the committed tree with only the SRAM changes, not on the working tree with
other units' changes in progress. The latency, capture, resume and whole-chain rate cases
and the gate-level smoke test were not run. The cutout reader still has the lowest
priority, so during a refill it is held back by the loader as well as by the pacer.
