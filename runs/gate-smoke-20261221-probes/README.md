# Smoke test of the top-level testbench on the synthesized netlist, after the replay probes

The `top-smoke` scenario passed all 30 checks on the synthesized netlist of `frb_top` in the
reduced configuration, at its full length of 3.2 ms. Every record it wrote (normalized samples
and their times, trial sums, raw and released candidates, joins, events, SRAM contents and the
frames on the PHY with their times) is byte for byte the same as that of the RTL run on the
same source. The testbench had gained probes inside `u_cutout`, `u_ring` and `frb_top` that the
previous synthesis script did not keep, and the MDIO pin brought a cell that Verilator rejects
in the installed library. Both are described below.

## Run

```
git archive 83e8030 rtl | tar -x -C build/gate/c83e8030
make gate-smoke BUILD=build/gate/c83e8030/build GATE_BUILD=build/gate/c83e8030/final \
    GATE_RTL=build/gate/c83e8030/rtl TOP_JOBS=2
```

The RTL is commit 83e8030, taken out with `git archive` because other work was changing the
working tree. The testbench, the model and the stimulus are those of the same commit, with
`tb/gate` and `mk/gate.mk` as changed here. Yosys 0.69 and Verilator 5.046. The run above
started from an empty folder and took 33 min 38 s: synthesis 4 min 0 s on one core, the
Verilator build 848 s on two threads, the simulation 922 s for 3.2 ms, then the comparison and
its check with a wrong event. An earlier run of the same netlist, before the recipe gained
that check, gave the same results with a build of 737 s and a simulation of 904 s, and both
synthesis runs wrote the same netlist.

## Probes kept in the netlist

The testbench records the replay events of the model from signals inside the design. Those
that are not ports of a kept unit were lost or renamed by synthesis, so the script now keeps
them. The gate run skips no check and no record.

| Part | In the netlist | Read by the testbench for |
| --- | --- | --- |
| `u_cutout` (`cutout_reader`) | kept as a module, like the nine units of the last record | `reader_view` |
| `cutout_number`, `channel`, `returned`, `state` of `cutout_reader` | kept with their names, `state` with `fsm_encoding` none | the cutout, channel and word at each change of valid-from |
| `commit`, `jump_pending`, `close_j` of `ring_writer` | kept with their names | `ring_jump` |
| `cand_valid`, `cand_ready`, `cand_number`, `time_invalid`, `time_origin` of `frb_top` | kept with their names | `cand_take` |

The testbench decodes `state` by its RTL values (7 for a fetch, 8 for the hand-off), so the
register must not be recoded. Yosys found it as a state machine in the previous run's log, and
`fsm_encoding` none makes `fsm` leave it alone. The script checks all 10 kept instances and all
21 kept nets before synthesis and the 21 nets again after it, and stops otherwise.

The 25 `reset_copy` instances stay modules through their own `keep_hierarchy`, as in the flow.
Keeping one more unit and these nets stops some optimization across their boundaries, so the
netlist is still not exactly the one that `flow/synth.sh` hands to placement.

## Results

```
PASS normalized samples: 473 compared in 1 epochs
PASS ring contents: 118784 bytes, 0 wrong
PASS raw candidates: by epoch 1098 (1098 to 1098)
PASS released candidates: by epoch 3 (2 to 3)
PASS cutout datagrams: by epoch 48 (32 to 48)
30 checks passed, 0 failed
- Verilator: $finish at 3ms; walltime 921.602 s; speed 3.506 us/s
```

| Figure | RTL | Netlist, first build | Netlist |
| --- | --- | --- | --- |
| checks passed | 30 of 30 | no binary | 30 of 30 |
| normalized samples equal to the model | 473 | - | 473 |
| raw candidates | 1,098 | - | 1,098 |
| released candidates and candidate datagrams | 3 | - | 3 |
| cutout datagrams | 48 | - | 48 |
| `reader_view` and `cand_take` events | 8 and 3 | - | 8 and 3 |
| wall time of the simulation | not measured | - | 922 s for 3.2 ms |

The netlist has 101,721 cells, among them 35,434 `LUT4`, 53,993 `TRELLIS_FF`, 10,358 `CCU2C`,
1,201 `TRELLIS_DPR16X4`, 145 `DP16KD`, 145 `MULT18X18D` and one `TRELLIS_IO`. Synthesis gave
91 warnings, of the same kinds as before, the 32 on `pfb_fir.\lane` among them.

## First build and its fix

The first Verilator build of the netlist stopped at the MDIO pin:

```
%Error-UNSUPPORTED: build/gate/c83e8030/out/frb_top_gates.v:314186:6: Unsupported: tristate in top-level IO: 'T'
```

The `BBPU` of `eth_mdio_pad` becomes a `TRELLIS_IO` in `BIDIR` mode. The installed model of
that cell compares its `T` input with `z`, and Verilator then takes `T` for a tristate port.
`tb/gate/ecp5_gate_models.v` now has its own `TRELLIS_IO`, read ahead of the library, which
drives the pad when `T` is low and leaves it at high impedance otherwise, as the RTL does in
simulation. The pull-up of the pin is not modelled, in the RTL nor here, and the top-level
testbench does not use the management interface. The build was then made again from the same
netlist.

## Checks of the check

A copy of the RTL in which `commit` of `ring_writer.v` was renamed made the synthesis script
stop with `ERROR: Assertion failed: selection contains 20 elements instead of the asserted 21`
and exit status 1.

On the netlist's records, `--compare-only --corrupt-expected` and `--compare-only --wrong-event
time` each gave `FAIL candidate datagrams: epoch 1, first difference at entry 0` and exit
status 1. `make gate-smoke` now runs the second of these after the comparison, as `top-smoke`
does, and fails unless one of the compared lists fails.

## Not run

The previous script was not run on this RTL. The probes it lacked were found by reading the
testbench against it. Only `top-smoke` was run on the netlist, so the `ring_jump`,
`sys_ring` and `chan_restart` events, which only a count restore or a reset produces, were
compiled but never written. `top-modes` and `top-resets` were not run, and no netlist of the
full configuration was simulated. The simulation has no timing, so it shows that synthesis
kept the logic and not that the design meets its clocks. The new `TRELLIS_IO` model was not
exercised alone.
