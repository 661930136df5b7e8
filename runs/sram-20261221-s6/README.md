# SRAM controller: client ports and queues in place of the request slots

On seed 3 of the full flow (runs/pnr-full-20261221-seeds) the worst sys path ran from
`u_sram_t.p1_valid` into the grant of a request slot, 1.84 ns of logic and 10.00 ns of
routing. The controller now has a port next to each client and a queue next to the pads,
joined only by registers. Out of context, every block of `flow/ooc_sram.sh` meets 167 MHz on
seeds 1, 2 and 3. The whole design was not placed and routed.

## Cause

A two-entry slot took the client's request into its entries and held the head that the
arbiter read, so it sat on both sides of the long way. Three groups of paths ran between the
pads and the clients:

| From | To | Logic on the way |
|---|---|---|
| `p1_valid`, `p1_we`, `hits`, slot heads | slot `gnt`, head and spare enables | priority, `stall`, `issue`, `pop`, `head_free`, `spare_next`: 5 to 6 LUTs |
| slot heads | `p1_*` and the `hits` compare | 3:1 multiplexer, 20-bit compare: 2 to 4 LUTs |
| `r_valid`, `r_client`, `r_data` | the clients' return logic | the client decode, then the client's own logic (the loader's in-flight count) |

The out-of-context run of the old controller shows the first group as its worst path too
(seed 1): `slot1.head_valid` → `sel_we` → `slot1.head_free` → `slot1.spare_next` →
`slot1.gnt`, 5.43 ns.

## Fix

`sram_port` holds the client's `gnt`, a credit count, a request register and a return
register. `sram_queue` holds a receive register, eight commands in LUT RAM, the write data
in a second LUT RAM written only for writes, and a registered head flag. The port starts
with eight credits. A request takes one, and the credit comes back through a register in
the queue and one in the port when the queue issues it. The credit loop is six cycles, so
eight credits let a client alone be accepted in every cycle. The read return is decoded per
client at the controller and registered in each port (`rdata` with the return strobe as
enable, so Yosys cannot merge the copies).

`make sram-hops` (new, in CI) checks the netlist with the hierarchy kept:

```
check_hops: 1349 cells, 219 nets between the ports and the controller, by logic cells on their paths: 0: 216, 1: 3
check_hops: every way between a port and the controller passes at most one logic cell
```

Cycle counts that changed: a request is issued at the earliest three cycles after it is
accepted (one before), and read data returns ten cycles after it is accepted (seven before).
The specification and the model fix neither. The cutout reader's request is now a flag in
place of a compare with its word count, with the same value in every cycle, because the
reader missed 167 MHz on seeds 1 and 3 before any change.

A first version kept the write data with the command in one LUT RAM. In the whole design
Yosys kept those RAM bits for the loader and the cutout reader, although their write data
is constant, so the write data got a RAM of its own that a client without writes never
writes and Yosys removes.

`make result-lint-sram result-sram-gnt result-sram-hops result-sram-dev result-sram-dev-ivl`
and the four top-level tests (`result-top-smoke`, `-modes`, `-resets`, `-xcheck`) pass on the
final source.

## Out-of-context results

`SEED=n flow/ooc_sram.sh`, Yosys 0.69+post, nextpnr-ecp5 0.11.1, target 167 MHz.

| Block | Seed 1 | Seed 2 | Seed 3 | Logic cells | Registers | LUT RAM |
|---|---|---|---|---|---|---|
| `sram_ctrl` before | 184.3 | 199.6 | 198.7 | 475 | 670 | 0 |
| `sram_ctrl` after | 178.9 | 173.5 | 182.1 | 689 | 856 | 45 |
| `cutout_reader` before | 165.1 FAIL | 179.2 | 161.7 FAIL | 1,024 | 839 | 13 |
| `cutout_reader` after | 170.6 | 186.2 | 176.1 | 1,024 | 840 | 13 |

Logic cells are nextpnr's `TRELLIS_COMB`, which include the four RAM LUTs of each LUT RAM
cell. The controller's worst path before, on seed 1, was the one that crossed the die:

```
slot1.head_valid -> sel_we -> slot1.head_free -> slot1.spare_next -> slot1.gnt, 5.43 ns
```

After the change it runs on every seed from a queue's read pointer through the LUT RAM and
the 20-bit word compare into `hits`, next to the pads (seed 1: 1.48 ns logic, 4.11 ns
routing). The cutout reader's worst path was its request, from `len_code` through the word
count compare to the enable of `issued` (6.06 ns on seed 1); after the change it is the
chunk count compare into the enable of `channel` (5.86 ns on seed 1).

`flow/synth.sh` on a copy of the working tree, once with the old SRAM files and once with
the new ones, gives these cells of `frb_top` itself, which hold both controllers, the ring
writer and the cutout reader (every other unit is unchanged):

| Netlist | LUT4 | CCU2C | LUT RAM (DPR16X4) | Flip-flops |
|---|---|---|---|---|
| two-entry slots | 13,856 | 5,697 | 408 | 23,533 |
| ports and queues | 13,936 | 5,693 | 462 | 23,928 |

Each LUT RAM cell takes six LUTs in nextpnr (four for the RAM, two for its write port), so
the change costs about 400 logic cells and 395 flip-flops, most of them in the queues next
to the pads. The first version, with the write data in the command RAM, took 90 LUT RAM cells
more than the slots instead of 54.

## Rates

`make -j2 rates-back-block rates-back-cutout256 rates-back-cutout512` with a build folder
of its own and Verilator at `-j 2`, on the first version of the change and again on the
final one, with the same figures. Every target is met.

| Figure | Before (runs/rates-sram-slots-20261221) | After | Target |
|---|---|---|---|
| engine clocks per block | 8,840,614 | 8,840,483 | at most 15,099,494 |
| loader share, busiest 10,000 clocks, at the port | 70.00 % | 70.00 % | at most 70 % |
| loader commands at the device, busiest 10,000 clocks | 70.01 % | 70.04 % | none |
| all reads as printed, busiest 10,000 clocks (L = 256) | 70.0 % top, 70.1 % bottom | 72.32 %, 72.38 % | none |
| read commands at the device, busiest 10,000 clocks (L = 256) | 7,713 | 7,714 | none |
| one cutout, offer to last chunk sent, L = 256 and 512 | 1.418, 2.849 ms | 1.418, 2.849 ms | at most 2,825.4 and 2,811.4 ms |
| 16 cutouts, L = 256 and 512 | 22.97, 45.87 ms | 22.97, 45.87 ms | as above |
| output share of the link | 40 % | 40 % | at most 40 % |

The printed "all reads" figure counts the cycles in which the loader or the cutout reader
was accepted at its port, so a cycle in which both were accepted counts once. A copy of the
testbench kept outside the repository, run on the old controller and on the first version of
the new one, counted the read commands leaving each controller (`pop[1] | pop[2]`) in the
same sliding window, which gives both device figures of the table. With the two-entry slots
the busiest window held 7,000 loader and 704 cutout acceptances and 7,713 read commands at
the device, 77.1 %, although 70.0 % was printed. With the queues the device figure is 7,714,
and the printed figure rises to 72.3 % because the cutout reader's acceptances fall less
often in the loader's cycles. The combined reads therefore never stayed within 70 % at the
device, and the slots did not lower them. The loader's own share is unchanged. The device
sees up to eight more loader commands in a window than the port accepted (four were seen),
against two with the slots.

## What failed or went unchecked

The whole design was not placed and routed, so the routed delay of the new hops is not
known. The sys reset still reaches both the ports and the queues as one net. The
protocol model was not extended by the ports and queues, and `make model` was not run.
The capture, latency and resume rate cases and the gate-level smoke test were not run.
The loader and the cutout reader together take 77.1 % of a device's cycles in the busiest
10,000 clocks, before and after this change, which the 70 % figure printed so far did not
show.
