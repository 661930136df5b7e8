# Where routing congests, and the paths of the placed design

Router2 did not converge on seed 1 of 912edda and on seeds 2 and 4 of c556870: the overuse
fell to a few hundred or thousand wires and then rose again. This run looked for where the
overused wires are and which paths the placement leaves long, before the next changes.

## Runs

Both ran on the synthesized netlist of c556870 with `flow/pnr.sh`'s options, nextpnr-ecp5
0.11.1, three threads each, side by side.

```
nextpnr-ecp5 ... --seed 4 --router2-heatmap <dir>/h       (stopped at iteration 23)
nextpnr-ecp5 ... --seed 2 --no-route --write s2_placed.json
python3 scripts/placed_paths.py s2_placed.json --paths 25
```

`scripts/congestion_png.py` draws the congestion count of one iteration per tile (white for
none, dark red for eight or more).

## Results

Seed 4 followed the earlier runs: 10,472 congested wires on 3,099 tiles at iteration 10,
2,478 overused wires at iteration 21 and 2,700 at iteration 23, when it was stopped. The
congestion is almost all in the upper middle of the die, columns 30 to 85 and rows 10 to
45, between the two channelizers and over the top two DSP rows. The engine's area, the
lower half, has almost none.

![congestion](congestion-seed4-iter10.png)

Cells of the placed seed 2 in columns 32 to 71 and rows 16 to 47 (logic cells, flip-flops
and RAM write ports), by unit:

| Unit | In the area | Whole unit |
|---|---|---|
| `u_norm` | 4,186 | 9,899 |
| `u_power` | 2,635 | 3,750 |
| `u_engine` | 2,093 | 39,978 |
| `u_fft_b` | 1,457 | 9,934 |
| `u_coef` | 1,126 | 1,265 |
| `u_fir_a` | 600 | 3,803 |

The coefficient table `u_coef` sat in this area and sent its 384-bit output to both FIRs,
one on each side of the die. The longest estimated paths of the placement (placer wire
model, not a sign-off) were:

| Clock | Estimate | Path |
|---|---|---|
| sys | 20.9 ns | `u_sram_t.p1_valid` to a request slot's grant, 9 nets |
| sys | 18.4 ns | `u_power.queue_head` through the queue multiplexer to the enables of `u_norm` |
| sys | 14.3 ns | `u_mon` gate counter through its compare to every frequency register |
| chan | 15.8 ns | the join's present flag through three carry chains to `u_fir_a.ok_1` |
| chan | 10.1 ns | `chan_rst_root` to the unit copies on the far side of the die, one net |
| cap_a | 11.8 ns | the capture FIFO's reset crossing placed at column 94, 90 columns from the capture |

The PLL's lock output also reached the status register without a synchronizer.

## Fixes that followed

- Each FIR reads its own `pfb_coeffs` (16 more block RAMs), so the coefficient bus stays on
  its own side.
- The FIR frame check is split over two clocks, the power unit's output queue has a
  registered head, the clock monitor's gate end is registered, the lock bit is
  synchronized, and each reset copy is two flip-flops.
- sys and chan multipliers are kept in DSP blocks of their own (runs/crossings-20261221-s6).
- `flow/pnr.sh` now writes router2's heatmaps and draws iteration 10 as `congestion.png`.

Changes to the SRAM controller's slots, the captures, the timebase, the normalizer and the
engine were made alongside and are recorded with their units. The second coefficient table,
the split power unit and the DSP blocks of one clock each were dropped again after fourteen
runs with them did not route (runs/pnr-full-20261221-s6); the registered paths stayed.

## What was not checked

The seed 4 run was stopped unrouted, so no routed delay exists for these paths. The path
figures are estimates of the placed netlist and only rank paths.
