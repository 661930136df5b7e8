# Smoke test of the top-level testbench on the synthesized netlist of dd8a41c

The `top-smoke` scenario passed all 30 checks on the synthesized netlist of `frb_top` in the
reduced configuration, with the RTL of commit dd8a41c (the new normalizer, SRAM ports and
read pacing, engine control tree, capture and time base changes). The comparison with a
wrong time event planted in the model's replay failed, as it must.

## Run

```
git archive dd8a41c | tar -x -C <snapshot>
make coverage
make gate-smoke
```

Yosys 0.69+post, Verilator 5.046, from an empty build folder; the gate run ended at 23:07 UTC,
24 minutes after the coverage run before it.

```
PASS normalized samples: 473 compared in 1 epochs
PASS ring contents: 118784 bytes, 0 wrong
PASS trial sums: by epoch 27 (20 to 28)
PASS candidate datagrams: by epoch 3 (2 to 3)
PASS cutout datagrams: by epoch 48 (32 to 48)
PASS pps window: early 1, late 0, offsets -6 to -1
30 checks passed, 0 failed
FAIL candidate datagrams: epoch 1, first difference at entry 0: rtl 0 ...2300000000005... model 0 ...22fff00000005...
```

The last line is the planted wrong event.

## What was not covered

Only `top-smoke` runs on the netlist, so the reset and restore probes of `top-modes` and
`top-resets` are compiled but not exercised there. The netlist is that of synthesis, before
placement and routing, and the simulation has no timing.
