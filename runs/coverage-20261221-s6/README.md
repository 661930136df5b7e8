# Line coverage of the top-level testbench on dd8a41c

The three scenarios of the top-level testbench together reached 96.54 % of the RTL's
instrumented lines in the reduced configuration (3,991 of 4,134), against a minimum of 90 %,
and every scenario passed its comparison with the model.

## Run

```
git archive dd8a41c | tar -x -C <snapshot>
make coverage
```

Verilator 5.046 with `--coverage-line`, 22:41 to 22:43 UTC on three cores.

```
smoke 0
modes 0
resets 0
PASS line coverage 96.54 % of 4134 lines, minimum 90 %
```

Lines of code that the reduced configuration does not elaborate are not instrumented. The
largest such part is the full-size normalizer datapath of `normalize` (its `g_serial`
branch), which only `norm-dev-full` and the full-size rate runs execute. The lowest file is
`rtl/eth/mdio_master.v` (34.9 %), because the top-level scenarios issue no management
transfer; MDIO has its own unit testbench (`eth-mdio`).

## Table

| File | Lines | Covered | Share | Excluded |
| --- | ---: | ---: | ---: | ---: |
| rtl/chan/chan_join.v | 115 | 115 | 100.0 % |  |
| rtl/chan/fft_commute.v | 15 | 15 | 100.0 % |  |
| rtl/chan/fft_delay.v | 15 | 15 | 100.0 % |  |
| rtl/chan/fft_input.v | 77 | 77 | 100.0 % | 2 |
| rtl/chan/fft_real512.v | 11 | 11 | 100.0 % |  |
| rtl/chan/fft_split.v | 24 | 21 | 87.5 % |  |
| rtl/chan/fft_stage.v | 26 | 23 | 88.5 % |  |
| rtl/chan/fft_unpack.v | 49 | 49 | 100.0 % |  |
| rtl/chan/pfb_coeffs.v | 28 | 28 | 100.0 % |  |
| rtl/chan/pfb_fir.v | 104 | 101 | 97.1 % |  |
| rtl/chan/power_integrate.v | 215 | 212 | 98.6 % | 2 |
| rtl/dedisp/dedisp_adder_level.v | 4 | 4 | 100.0 % |  |
| rtl/dedisp/dedisp_engine.v | 150 | 148 | 98.7 % |  |
| rtl/dedisp/dedisp_fanout.v | 2 | 2 | 100.0 % |  |
| rtl/dedisp/dedisp_group.v | 5 | 5 | 100.0 % |  |
| rtl/dedisp/dedisp_loader.v | 64 | 64 | 100.0 % |  |
| rtl/dedisp/dedisp_stage.v | 35 | 35 | 100.0 % |  |
| rtl/dedisp/dedisp_stepper.v | 107 | 106 | 99.1 % |  |
| rtl/eth/eth_crc32.v | 4 | 4 | 100.0 % |  |
| rtl/eth/eth_rx_fifo.v | 24 | 24 | 100.0 % |  |
| rtl/eth/eth_rx_frame.v | 241 | 231 | 95.9 % |  |
| rtl/eth/eth_rx_mac.v | 63 | 57 | 90.5 % |  |
| rtl/eth/eth_tx.v | 213 | 209 | 98.1 % |  |
| rtl/eth/mdio_master.v | 43 | 15 | 34.9 % |  |
| rtl/eth/packetizer.v | 227 | 223 | 98.2 % |  |
| rtl/eth/reg_engine.v | 192 | 184 | 95.8 % |  |
| rtl/eth/reg_file.v | 268 | 236 | 88.1 % |  |
| rtl/io/adc_align.v | 165 | 145 | 87.9 % |  |
| rtl/io/adc_capture.v | 57 | 57 | 100.0 % |  |
| rtl/io/cdc_bus.v | 18 | 18 | 100.0 % |  |
| rtl/io/cdc_pulse.v | 11 | 11 | 100.0 % |  |
| rtl/io/clock_monitor.v | 45 | 45 | 100.0 % |  |
| rtl/io/clock_reset.v | 12 | 12 | 100.0 % | 4 |
| rtl/io/timebase.v | 110 | 110 | 100.0 % |  |
| rtl/lib/async_fifo.v | 29 | 29 | 100.0 % |  |
| rtl/lib/pipe_copy.v | 3 | 3 | 100.0 % |  |
| rtl/lib/ram_sdp.v | 9 | 9 | 100.0 % |  |
| rtl/lib/reset_copy.v | 9 | 9 | 100.0 % |  |
| rtl/lib/reset_sync.v | 5 | 5 | 100.0 % |  |
| rtl/lib/sync_bit.v | 4 | 4 | 100.0 % |  |
| rtl/search/boxcar_snr.v | 237 | 236 | 99.6 % |  |
| rtl/search/degraded_runs.v | 70 | 64 | 91.4 % |  |
| rtl/search/search_fifo.v | 13 | 13 | 100.0 % | 2 |
| rtl/search/sifter.v | 163 | 161 | 98.8 % |  |
| rtl/sram/cutout_reader.v | 148 | 147 | 99.3 % |  |
| rtl/sram/ring_writer.v | 84 | 83 | 98.8 % |  |
| rtl/sram/sram_ctrl.v | 165 | 165 | 100.0 % |  |
| rtl/sys/normalize.v | 449 | 444 | 98.9 % |  |
| rtl/top/frb_top.v | 7 | 7 | 100.0 % |  |
| total | 4134 | 3991 | 96.54 % | 75 |

Scenarios: smoke passed, modes passed, resets passed
Files whose instrumented lines are all simulation-only: rtl/chan/fft_mult.v, rtl/dedisp/dedisp_buffer.v, rtl/eth/eth_mdio_pad.v, rtl/eth/eth_oddr.v, rtl/io/ecp5_models.v, rtl/search/search_mult.v, rtl/sram/sram_io.v, rtl/sys/norm_mult.v
Files without instrumented lines: rtl/dedisp/dedisp_tree.v, rtl/eth/eth_iddr.v, rtl/eth/eth_top.v, rtl/lib/gray_to_bin.v

Lines never reached:
  rtl/chan/fft_split.v: 12-13, 15
  rtl/chan/fft_stage.v: 20-21, 23
  rtl/chan/pfb_fir.v: 141-142, 144
  rtl/chan/power_integrate.v: 369-370, 508
  rtl/dedisp/dedisp_engine.v: 220-221
  rtl/dedisp/dedisp_stepper.v: 174
  rtl/eth/eth_rx_frame.v: 252, 290, 317, 330, 334, 336, 338, 346, 348, 358
  rtl/eth/eth_rx_mac.v: 76-79, 88, 96
  rtl/eth/eth_tx.v: 376-379
  rtl/eth/mdio_master.v: 57-65, 67-68, 72-77, 81-91
  rtl/eth/packetizer.v: 326-329
  rtl/eth/reg_engine.v: 161-162, 202-203, 207, 225-226, 228
  rtl/eth/reg_file.v: 102, 104, 194, 197-202, 238-244, 247-260, 413-414
  rtl/io/adc_align.v: 172, 179, 181, 210, 246-247, 282-287, 299-301, 304-306, 310-311
  rtl/search/boxcar_snr.v: 301
  rtl/search/degraded_runs.v: 131-134, 136-137
  rtl/search/sifter.v: 319, 383
  rtl/sram/cutout_reader.v: 360
  rtl/sram/ring_writer.v: 176
  rtl/sys/normalize.v: 129-131, 283, 394
