# Line coverage and gate-level smoke test on dc6d6c3, 56acfce, 07dd292, 2dfdabd, 5d4e9a8 and 5a3a5b0

The three coverage scenarios of the top-level testbench (`smoke`, `modes`, `resets`)
reached 97.10 % of the instrumented lines of the reduced configuration (4,258 of 4,385)
against a minimum of 90 %, on the RTL with the raw-candidate bucket, the releases that never
wait, the NORM_SHIFT path without a block boundary, the status reset values and the PHY
reset register. The file list grew by 40 lines against 4197cd9 (4,345). The scenarios added
in this round (`top-status`, `top-shift`, `top-powerup`, `top-phy`, `top-flood`) are not
part of `make coverage`, so the figure does not count them.

## Run

```
git archive dc6d6c3 | tar -x -C <snapshot>
make coverage
make gate-smoke
```

The same two commands ran again on snapshots of 56acfce, 07dd292, 2dfdabd, 5d4e9a8 and 5a3a5b0.

```
07dd292:
PASS line coverage 97.11 % of 4389 lines, minimum 90 %
2dfdabd:
PASS line coverage 97.10 % of 4386 lines, minimum 90 %
```

Verilator 5.046, beside a four-seed place and route and the rate runs.

```
PASS line coverage 97.10 % of 4385 lines, minimum 90 %
```

| Run | 4197cd9 | dc6d6c3 | 56acfce | 07dd292 | 2dfdabd | 5d4e9a8 | 5a3a5b0 |
| --- | --- | --- | --- | --- | --- | --- | --- |
| covered lines | 4,219 of 4,345 | 4,258 of 4,385 | 4,257 of 4,384 | 4,262 of 4,389 | 4,259 of 4,386 | 4,272 of 4,399 | 4,285 of 4,412 |
| share | 97.10 % | 97.10 % | 97.10 % | 97.11 % | 97.10 % | 97.11 % | 97.12 % |

56acfce has the RTL of 439cf7b, with the candidate sent without its cutout and the
`cdc_bus` load held off at `dst_down`. 07dd292 adds the sifter's carried release and
reached 97.11 % (4,262 of 4,389). 2dfdabd replaces it by the release of an entry whose best
member lies before the block, whose new lines are all covered, and reached 97.10 % (4,259 of
4,386). The sifter lines not reached are the counts of a raw candidate lost on a full table
and of a release dropped for want of a credit, and the default state. The table and the list
below were those of 2dfdabd.

5d4e9a8 adds the release of the entries left from a block when the next one is out of step,
and 5a3a5b0 the timing changes of the power unit, the normalizer and `cdc_bus`. Their new
lines are all covered (`top-resets` has a chan reset whose next block is out of step with an
entry left). The gate-level smoke test passed on both with 31 checks; on the netlist the
model keeps the scenario's search settings, because the netlist keeps no net of the
`block_settings` event. The table and the list below are those of 5a3a5b0.

## Table

| File | Lines | Covered | Share | Excluded |
| --- | ---: | ---: | ---: | ---: |
| rtl/chan/chan_join.v | 158 | 158 | 100.0 % |  |
| rtl/chan/fft_commute.v | 15 | 15 | 100.0 % |  |
| rtl/chan/fft_delay.v | 14 | 14 | 100.0 % |  |
| rtl/chan/fft_input.v | 92 | 92 | 100.0 % | 2 |
| rtl/chan/fft_real512.v | 11 | 11 | 100.0 % |  |
| rtl/chan/fft_split.v | 34 | 31 | 91.2 % |  |
| rtl/chan/fft_stage.v | 59 | 56 | 94.9 % |  |
| rtl/chan/fft_unpack.v | 51 | 51 | 100.0 % |  |
| rtl/chan/pfb_coeffs.v | 30 | 30 | 100.0 % |  |
| rtl/chan/pfb_fir.v | 108 | 105 | 97.2 % |  |
| rtl/chan/power_integrate.v | 260 | 258 | 99.2 % | 2 |
| rtl/dedisp/dedisp_adder_level.v | 4 | 4 | 100.0 % |  |
| rtl/dedisp/dedisp_engine.v | 161 | 159 | 98.8 % | 2 |
| rtl/dedisp/dedisp_fanout.v | 2 | 2 | 100.0 % |  |
| rtl/dedisp/dedisp_group.v | 5 | 5 | 100.0 % |  |
| rtl/dedisp/dedisp_loader.v | 66 | 66 | 100.0 % | 2 |
| rtl/dedisp/dedisp_stage.v | 35 | 35 | 100.0 % |  |
| rtl/dedisp/dedisp_stepper.v | 107 | 106 | 99.1 % |  |
| rtl/eth/eth_crc32.v | 4 | 4 | 100.0 % |  |
| rtl/eth/eth_rx_fifo.v | 30 | 30 | 100.0 % |  |
| rtl/eth/eth_rx_frame.v | 209 | 199 | 95.2 % |  |
| rtl/eth/eth_rx_mac.v | 63 | 53 | 84.1 % |  |
| rtl/eth/eth_top.v | 17 | 17 | 100.0 % |  |
| rtl/eth/eth_tx.v | 155 | 151 | 97.4 % |  |
| rtl/eth/mdio_master.v | 53 | 25 | 47.2 % |  |
| rtl/eth/packetizer.v | 249 | 247 | 99.2 % |  |
| rtl/eth/reg_engine.v | 182 | 174 | 95.6 % |  |
| rtl/eth/reg_file.v | 310 | 278 | 89.7 % |  |
| rtl/io/adc_align.v | 135 | 131 | 97.0 % |  |
| rtl/io/adc_capture.v | 42 | 42 | 100.0 % |  |
| rtl/io/capture_fifo.v | 36 | 36 | 100.0 % |  |
| rtl/io/cdc_bus.v | 28 | 28 | 100.0 % | 2 |
| rtl/io/cdc_pulse.v | 11 | 11 | 100.0 % |  |
| rtl/io/clock_monitor.v | 45 | 45 | 100.0 % |  |
| rtl/io/clock_reset.v | 20 | 20 | 100.0 % | 4 |
| rtl/io/timebase.v | 118 | 118 | 100.0 % |  |
| rtl/lib/credit_rx.v | 18 | 18 | 100.0 % | 2 |
| rtl/lib/credit_tx.v | 10 | 10 | 100.0 % |  |
| rtl/lib/pipe_copy.v | 3 | 3 | 100.0 % |  |
| rtl/lib/ram_sdp.v | 9 | 9 | 100.0 % |  |
| rtl/lib/reset_copy.v | 9 | 9 | 100.0 % |  |
| rtl/lib/reset_sync.v | 5 | 5 | 100.0 % |  |
| rtl/lib/sync_bit.v | 4 | 4 | 100.0 % |  |
| rtl/search/boxcar_snr.v | 258 | 257 | 99.6 % |  |
| rtl/search/degraded_runs.v | 67 | 65 | 97.0 % |  |
| rtl/search/search_fifo.v | 13 | 13 | 100.0 % | 2 |
| rtl/search/sifter.v | 193 | 190 | 98.4 % | 4 |
| rtl/sram/cutout_reader.v | 147 | 146 | 99.3 % |  |
| rtl/sram/ring_writer.v | 122 | 121 | 99.2 % |  |
| rtl/sram/sram_ctrl.v | 135 | 135 | 100.0 % | 14 |
| rtl/sram/sram_reset_copy.v | 5 | 5 | 100.0 % |  |
| rtl/sys/normalize.v | 483 | 476 | 98.6 % |  |
| rtl/top/frb_top.v | 12 | 12 | 100.0 % |  |
| total | 4412 | 4285 | 97.12 % | 104 |

Scenarios: smoke passed, modes passed, resets passed
Files whose instrumented lines are all simulation-only: rtl/chan/fft_mult.v, rtl/dedisp/dedisp_buffer.v, rtl/eth/eth_mdio_pad.v, rtl/eth/eth_oddr.v, rtl/io/ecp5_models.v, rtl/search/search_mult.v, rtl/sram/sram_io.v, rtl/sys/norm_mult.v
Files without instrumented lines: rtl/dedisp/dedisp_tree.v, rtl/eth/eth_iddr.v, rtl/lib/async_fifo.v, rtl/lib/gray_to_bin.v

Lines never reached:
  rtl/chan/fft_split.v: 12-13, 15
  rtl/chan/fft_stage.v: 22-23, 25
  rtl/chan/pfb_fir.v: 152-153, 155
  rtl/chan/power_integrate.v: 471, 632
  rtl/dedisp/dedisp_engine.v: 237-238
  rtl/dedisp/dedisp_stepper.v: 177
  rtl/eth/eth_rx_frame.v: 234, 272, 299, 312, 316, 318, 320, 328, 330, 340
  rtl/eth/eth_rx_mac.v: 76-79, 88, 96, 102, 118-120
  rtl/eth/eth_tx.v: 339-342
  rtl/eth/mdio_master.v: 79-87, 89-90, 94-99, 103-113
  rtl/eth/packetizer.v: 531-532
  rtl/eth/reg_engine.v: 182-183, 222-223, 227, 245-246, 248
  rtl/eth/reg_file.v: 113, 115, 206, 209-214, 250-256, 259-272, 468-469
  rtl/io/adc_align.v: 131, 326, 328, 332
  rtl/search/boxcar_snr.v: 387
  rtl/search/degraded_runs.v: 108, 110
  rtl/search/sifter.v: 460, 517, 526
  rtl/sram/cutout_reader.v: 413
  rtl/sram/ring_writer.v: 241
  rtl/sys/normalize.v: 166-168, 377-379, 521
