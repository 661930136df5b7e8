# Smoke test of the top-level testbench on the synthesized netlist of dc6d6c3, 56acfce, 07dd292 and 2dfdabd

The `top-smoke` scenario passed all 30 checks on the synthesized netlist of `frb_top` in the
reduced configuration, with the raw-candidate bucket, the releases that never wait, the
NORM_SHIFT path without a block boundary, the status reset values and the PHY reset
register. The gate build defines `FRB_GATE`, which leaves out the testbench probes of
internal nets that only the newer scenarios read; this was its first build. The comparison
with a wrong time event planted in the model's replay failed, as it must.

## Run

```
git archive dc6d6c3 | tar -x -C <snapshot>
make gate-smoke
```

Yosys 0.69+post, Verilator 5.046, from an empty build folder, 18 min beside a four-seed
place and route and the rate runs.

```
PASS normalized samples: 473 compared in 1 epochs
PASS ring contents: 118784 bytes, 0 wrong
PASS trial sums: by epoch 26 (20 to 28)
PASS candidate datagrams: by epoch 3 (2 to 3)
PASS cutout datagrams: by epoch 48 (32 to 48)
PASS pps window: early 1, late 0, offsets -5 to 1
30 checks passed, 0 failed
FAIL candidate datagrams: epoch 1, first difference at entry 0: rtl 0 ...
```

The last line is the planted wrong event. Only `top-smoke` runs at gate level, so the
reset, restore, status, NORM_SHIFT and flood scenarios were not run on the netlist.

On 56acfce (the RTL of 439cf7b, with the candidate sent without its cutout and the
`cdc_bus` load held off at `dst_down`) the scenario passed all 31 of its checks, one more
than on dc6d6c3, and the planted wrong event failed again (16 min).

On 07dd292 (the sifter's carried release added) the scenario again passed all 31 checks,
with 3 released candidates and 48 cutout datagrams equal to the model's, and the planted
wrong event failed again. On 2dfdabd (the release by the best member's age instead) the
result was the same: 31 checks passed and the planted wrong event failed.
