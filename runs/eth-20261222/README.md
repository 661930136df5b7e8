# Ethernet unit out of context after the registered boundaries

The Ethernet unit was placed alone with `flow/ooc_eth.sh` (Yosys 0.69+post `synth_ecp5
-nowidelut`, nextpnr-ecp5 0.11.1 out of context, static placer, 167 MHz, one thread per
seed, seeds 1 to 3 side by side). "Before" is commit 4cb30aa, run again here for seed 1 with
the same tools, which reproduced the figures of runs/eth_ooc.rst.

## Cause

Every signal between the receive path, the register engine, the register file, the
packetizer and the transmitter, and every signal from other units, now leaves a register and
enters one, the cutout reader's candidate records reach the packetizer as a credit stream,
and resets are synchronous copies per module. The first run on that RTL missed 167 MHz on
all three seeds (148.0, 166.7 and 159.8 MHz). In this and every later run the limiting path
was a control path inside one module of four to six LUTs, with 4 to 5 ns of its 6 ns in
routing. Each fix below removed the path that the previous run named.

## Fix

| Run | Change before the run | sys_clk seeds 1 / 2 / 3 (MHz) | Longest sys path |
|---|---|---|---|
| 2 | registered boundaries, credit streams, reset copies | 148.0 / 166.7 / 159.8 | reply length into the three-term reply cost; source into the first-byte select |
| 3 | reply cost in two steps, first bytes by source, health words through the read groups | 163.5 / 174.9 / 170.9 | group and source select of the first bytes (five LUTs) |
| 4 | writable registers read from a block RAM copy, first bytes in three steps | 170.2 / 164.4 / 156.9 | bus check into the shared health group address; receive reset into the frame checks |
| 5 | reset copies for each group of registers, replicated launch, load and start, health address a cycle ahead | 156.1 / 158.2 / 165.2 | PHY management bit compare; engine settle count; management busy into every write enable |
| 6 | management decisions a cycle ahead, busy off the write enables, settle state registered | 166.7 / 165.5 / 178.0 | FIFO empty through the read pointer's carry chain; received byte into the address compares |
| 7 | byte compares registered with the byte, incremented FIFO pointer kept in registers | 164.4 / 170.9 / 167.9 | byte position increment into the expected MAC byte |
| 8 | expected MAC and IP bytes from shift registers | 181.1 / 165.7 / 165.9 | management phase compare into the shift register load |
| 9 | management phase decodes a cycle ahead | 181.6 / 181.4 / 175.8 | met on all three |
| 10 | `block_start` unregistered again (below), declaration order | 181.2 / 175.7 / 181.3 | register copy refill (seed 1), engine sequence compare (seed 2), payload EBR output (seed 3) |
| 11 | chunk byte four cycles after its address, body latency nine (below) | 177.3 / 177.8 / 175.1 | engine session compares into the state (seeds 1 and 3), register copy refill (seed 2) |

Run 11 is the committed RTL. Seed 1 reports:

```
Info: Max frequency for clock 'eth_rx_clk': 196.81 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock    'sys_clk': 177.27 MHz (PASS at 167.00 MHz)
Info: 	          TRELLIS_FF:    6605/  83640     7%
Info: 	        TRELLIS_COMB:    5447/  83640     6%
```

The cutout reader was then placed alone with the cutout_reader part of `flow/ooc_sram.sh`
(scratch copy, one thread, seeds 1 to 3). With the chunk byte registered on both sides it
missed 167 MHz on the EBR output through the lane multiplexer into `co_rdata` (153.0 and
157.2 MHz on seeds 1 and 2, 4.2 ns of EBR clock-to-output), a path that before ended at the
unit's port and was not timed alone. The EBR word is now registered before the lane select,
so the byte comes back four cycles after its address and the transmitter takes body bytes
nine cycles after their address. The next runs named the queue full flag into the
candidate take (a 5-bit subtraction, 158.1 MHz), the last-word compare of a channel
(164.7 MHz) and the window end of the wait (two 32-bit carry chains in series, 156.2 MHz).
The full flag and the last word are now registered a cycle ahead and the window end is
formed in a state of its own.

Between runs 9 and 10, `block_start` lost its entry register, because with it the threshold
changed a cycle after the first group of a block and `top-smoke` found raw candidates that
differ from the model (`rtl 12 2 71 0 2504 model 12 1 74 3 2036`).

## Results

| | Before (4cb30aa) | After (run 11) |
|---|---|---|
| `eth_top` sys_clk seed 1 / 2 / 3 | 166.2 (missed) / 169.1 / 177.4 MHz | 177.3 / 177.8 / 175.1 MHz |
| `eth_top` eth_rx_clk seed 1 / 2 / 3 | 239.0 / 190.3 / 217.6 MHz | 196.8 / 172.9 / 215.1 MHz |
| `eth_top` TRELLIS_COMB after packing | 6,063 | 5,447 |
| `eth_top` TRELLIS_FF | 4,817 | 6,605 |
| `eth_top` DP16KD | 2 | 3 |
| `eth_top` distributed RAM (TRELLIS_RAMW) | 3 | 57 |
| `cutout_reader` alone, seed 1 / 2 / 3 | 186.7 / 185.8 / 181.5 MHz | 169.3 / 172.7 / 172.2 MHz |

Seeds 2 and 3 of `eth_top` "before" are those of runs/eth_ooc.rst, and the cutout reader's
are those of runs/sram-pacing-20261221; they were not run again. The cutout reader's
"before" did not time its chunk byte, which left the unit at a port.

Cells per module, Yosys `synth_ecp5 -nowidelut -noflatten` on the same sources (LUT4 /
CCU2C / flip-flops):

| Module | Before | After |
|---|---|---|
| `eth_rx_mac` | 69 / 4 / 75 | 69 / 4 / 75 |
| `eth_rx_fifo` | 26 / 6 / 31 | 30 / 6 / 40 |
| `eth_rx_frame` | 606 / 143 / 751 | 551 / 140 / 1,010 |
| `reg_engine` | 600 / 69 / 806 | 552 / 69 / 965 |
| `reg_file` | 1,393 / 128 / 1,322 | 886 / 123 / 1,462, and one DP16KD |
| `mdio_master` | 101 / 7 / 99 | 71 / 7 / 105 |
| `packetizer` | 1,275 / 151 / 1,081 | 963 / 133 / 1,812, and 54 DPR16X4 for its record queue |
| `eth_tx` with `eth_crc32` | 486 / 117 / 634 | 422 / 117 / 731 |
| `eth_top` (entry registers) | 0 / 0 / 0 | 4 / 16 / 457 |
| whole unit | 4,617 / 625 / 4,849 | 3,609 / 615 / 6,760 |
| `cutout_reader` (alone) | 403 / 226 / 840, 13 DPR16X4 | 386 / 245 / 1,228, 59 DPR16X4 |

The LUTs went mainly with the register file's second read multiplexer for the health
datagram (its words now come through the read groups of the bus), the read multiplexer of
the 26 writable registers (now a block RAM copy), the packetizer's 384-bit copy of the first
body bytes and its load (now selected from the registers of each source), the duplicate
datagram counter and candidate number counter, and the receive byte position decode. The
credit queues cost distributed RAM: 54 DPR16X4 in the packetizer and 46 more in the cutout
reader. The unit is still above the 4,000 LUTs of the estimate.

## What failed or went unchecked

- The whole device was not placed and routed with this RTL, so the effect on the full-device
  clocks is unknown.
- `block_start` enters the register file without a register. The rule is met once the search
  units register the settings at their own block boundary.
- Register-driven control nets of 90 to 128 loads remain (reset copies of the width factors
  and host addresses, copies of the candidate load and the launch, the receive frame slot),
  and `block_start` drives 172 loads.
- The cutout reader was placed alone from a scratch copy of the cutout_reader part of
  `flow/ooc_sram.sh`, because that script stops at the SRAM controller when it misses.
  `flow/ooc_sram.sh` itself was not run.
- `make rates`, `make gate-smoke` and `make coverage` were not run. The back-end rate
  testbenches were changed for the new ports and pass a Verilator lint only.
