# Smoke test of the top-level testbench on the synthesized netlist of dc6d6c3, 56acfce, 07dd292, 2dfdabd, 5d4e9a8 and 5a3a5b0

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

At 5d4e9a8 (the release of the entries left when the next block is out of step) the first
build of the gate testbench stopped, because the new `block_settings` probe reads nets of the
sifter that the netlist does not keep. The probe is now left out under `FRB_GATE` (421bc14),
so on the netlist the model keeps the scenario's search settings, which `top-smoke` writes
before its first block. With that fix the scenario passed all 31 checks on 5d4e9a8 and again
on 5a3a5b0 (the timing changes of the power unit, the normalizer and `cdc_bus`, 14 min), and
the planted wrong event failed on both.
