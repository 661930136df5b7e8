# Full place and route with the hard-block floorplan

The whole design routed for the first time, with no overused wire and no hold violation,
and the bitstream packed. No clock but `rgmii_rxc` meets its target: sys reached 64.23 MHz
against 125, chan 73.58 against 107.14, and the two capture clocks 115.47 and 120.86 against
156.25. The routed critical paths are all between units or from a reset or control net
that crosses the die, and each unit still meets its clock alone.

## Cause

The earlier placements (runs/pnr-full-20261221-try3) did not route. With the same netlist,
router2 came no closer than router1: 30,000 to 35,000 overused wires after nine iterations,
rising again. The placement was the cause. With 144 of the 156 multipliers in use, each
channelizer took multiplier sites in all three DSP rows, so both channelizers spread over
the whole height of the die, and long nets crossed it everywhere.

Three further causes were read from the netlist and the placement:

* The sys and chan resets were single nets of 5,759 and 1,411 loads. nextpnr times LSR as a
  register input, so each was a path across the die.
* Yosys had merged identical control registers of the two polarizations (the FIRs' input
  valid, parts of the FFT input buffers), so one register drove logic on both sides.
* nextpnr prints no path report before routing. `scripts/placed_paths.py` estimates the
  paths of a placed netlist with the placer's wire model. On the floorplanned placement it
  showed the join outputs reaching both FIRs in one cycle, and the SRAM grant going from a
  client's request through the controller back into the engine's loaders in one cycle.

## Fixes, in the order they were tried

| Run | Netlist | Change | Placed wirelength | Router2 overuse | Estimate sys / chan / cap_a / cap_b MHz |
|---|---|---|---|---|---|
| r2 | 11f1757 | router2 on the old placement | 769,014 | 34,804 after 9 iterations, stopped | 60.4 / 49.5 / 123.1 / 147.9 |
| fp1 | 11f1757 | hard blocks of the channelizers, centre units and engine in regions | 662,629 | 3,817 at 20, 4,524 at 23, stopped | 67.6 / 44.2 / 94.1 / 196.3 |
| fp2 | 11f1757 with part of 83e8030 | reset copies per unit, `pfb_fir` and `fft_real512` kept whole | 665,612 | 2,502 at 22, 2,997 at 26, stopped | 66.5 / 60.3 / 91.4 / 144.4 |
| fp3 | 83e8030 | as fp2, with the Ethernet and boxcar changes of that commit | 693,741 | 9,628 at 14, stopped | 63.3 / 64.7 / 99.9 / 163.4 |
| fp4 | 7f2308c | join outputs registered per FIR, engine EBRs in rows 40 to 95 | 626,774 | 6,265 at 10, stopped | 52.8 / 58.1 / 148.7 / 170.3 |
| fp5 | 7f2308c | join outputs registered per FIR, engine without a region | 611,522 | 0 at 107 | 58.3 / 65.9 / 97.5 / 188.7 |

All runs used Yosys 0.69+post with `synth_ecp5 -nowidelut`, nextpnr-ecp5 0.11.1 with
`--85k --package CABGA756 --speed 8 --placer static --router router2`, seed 1 and three or
four threads. fp2 to fp5 were synthesized from snapshots taken with `git archive`. fp2 took
the RTL of 11f1757 with the reset copies and the kept modules that 83e8030 then committed,
but without the Ethernet changes of that commit. fp4 and fp5 took 83e8030 with the
`rtl/top/frb_top.v` and `rtl/lib/pipe_copy.v` that 7f2308c then committed unchanged, which
is the RTL of 7f2308c. fp5 used the floorplan now committed in `flow/floorplan.py` (the
engine has no region).

The router2 heat maps of fp3 located the congestion that stalled fp1 to fp3: the blocks of
8 by 6 tiles in the engine's area (rows 60 to 90) held 400 to 660 overused wires each at
iteration 14, the rest of the die almost none. Confining the engine's EBRs to the two lower
rows packed its 22,000 logic cells into the lower third of the die. Widening the region to
three rows (fp4) converged more slowly, and leaving the engine free (fp5) routed.

## fp5 after routing

```
Info: Router2 time 733.77s
Info: Routing complete.
Info: Max frequency for clock '$glbnet$rgmii_rxc$TRELLIS_IO_IN': 166.17 MHz (PASS at 125.00 MHz)
ERROR: Max frequency for clock '$glbnet$adc_b_clk$TRELLIS_IO_IN': 120.86 MHz (FAIL at 156.25 MHz)
ERROR: Max frequency for clock '$glbnet$adc_a_clk$TRELLIS_IO_IN': 115.47 MHz (FAIL at 156.25 MHz)
ERROR: Max frequency for clock                '$glbnet$chan_clk': 73.58 MHz (FAIL at 107.15 MHz)
ERROR: Max frequency for clock                 '$glbnet$sys_clk': 64.23 MHz (FAIL at 125.00 MHz)
```

`scripts/pnr_report.py`:

```
resource             used  available   share
TRELLIS_COMB        64965      83640   77.7%
TRELLIS_FF          49440      83640   59.1%
DP16KD                145        208   69.7%
MULT18X18D            145        156   92.9%
hold violations after routing: 0
```

`scripts/check_crossings.py` passes every pair but two:

```
chan     sys          10.47      8.00  10,11,13,14      posedge $glbnet$chan_clk -> posedge $glbnet$sys_clk FAIL
sys      chan          8.59      8.00  7,9,10,11,13,14  posedge $glbnet$sys_clk -> posedge $glbnet$chan_clk FAIL
```

`ecppack --compress` packed the routed configuration into a 1,700,694-byte bitstream in
6.5 s. The run took 35 minutes: 12.6 minutes of simulated annealing after the static
placer, and 12.2 minutes in router2.

| Clock | Worst routed path | Logic / routing ns | Next step |
|---|---|---|---|
| sys, 15.57 ns | `u_boxcar.slot` through the operand mux into a multiplier without registers and an adder into `allowed_a` | 4.54 / 11.03 | Yosys made a multiplier of `WIDTHS*lane`; replaced by a mux (10 multipliers again) |
| chan, 13.59 ns | `u_cap_a` read side through `chan_join`'s decision back to the read data enable of `u_cap_a` | 1.85 / 11.74 | the join's read loop spans both capture FIFOs and must be registered |
| cap_a, 8.66 ns | `cap_a_rst` from its synchronizer in `clock_reset` at column 102 to the FIFO at column 19 | 1.02 / 7.64 | the capture resets must be synchronized next to the captures |
| cap_b, 8.27 ns | the aligner's `off_target` compare, 4.03 ns for a net of two tiles at the die corner | 2.07 / 6.20 | local congestion next to the Ethernet and time units |
| rgmii_rxc, 6.02 ns | `rx_byte` into the receive FIFO write logic | 1.12 / 4.90 | met |

The estimated paths of the fp5 placement (`scripts/placed_paths.py`) put the SRAM grant
loop (22.7 ns) and the cutout reader's request into the top loader (21.1 ns) ahead of the
boxcar path, so the registered grant of commit 5c4f313 is the next fix on sys as well.

![placement](placement.png)

`placement.png` is fp5 after routing; `placement-fp3.png` is fp3, with the engine (grey)
confined to the lower rows.

## What failed or went unchecked

Every clock but `rgmii_rxc` misses its target, and two crossings exceed their bound. Only
seed 1 was run, on a netlist that predates the registered SRAM grant and the boxcar fix.
fp1 to fp4 were stopped before routing converged, so they have no routed figures. The
estimates of `scripts/placed_paths.py` use round cell delays and the placer's wire model,
and only rank paths.
