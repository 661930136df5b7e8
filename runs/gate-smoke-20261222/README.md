# Smoke test of the top-level testbench on the synthesized netlist of c82c773

The `top-smoke` scenario passed all 30 checks on the synthesized netlist of `frb_top` in the
reduced configuration, with the RTL after the structural changes (credit streams between
units, local reset copies, three-multiplier FFT products, the normalizer's beat pipeline in
both configurations) and the claim fix of the power unit. The comparison with a wrong time
event planted in the model's replay failed, as it must. The first attempt, on 473e425, did
not build, because the testbench probes two result flags of the boxcar unit that synthesis
had renamed; `tb/gate/synth_gate.sh` now keeps them (71db045).

## Run

```
git archive c82c773 | tar -x -C <snapshot>     (with tb/gate/synth_gate.sh of 71db045)
make gate-smoke
```

Yosys 0.69+post, Verilator 5.046, from an empty build folder, beside other runs.

```
PASS normalized samples: 473 compared in 1 epochs
PASS ring contents: 118784 bytes, 0 wrong
PASS trial sums: by epoch 26 (20 to 28)
PASS candidate datagrams: by epoch 3 (2 to 3)
PASS cutout datagrams: by epoch 48 (32 to 48)
PASS trial sums taken back to back: 0 cycles held by the boxcar unit, largest gap 3 cycles, 3147 cycles held while the sifter was busy
PASS pps window: early 1, late 0, offsets -5 to 1
30 checks passed, 0 failed
FAIL candidate datagrams: epoch 1, first difference at entry 0: rtl 0 ...
```

The last line is the planted wrong event. The commits after c82c773 (the FFT input, the
normalizer's pass index, the register engine's header test, the bus crossings) were not run
at gate level.
