# Line coverage of the top-level testbench on 4197cd9

The three scenarios of the top-level testbench together reached 97.10 % of the RTL's
instrumented lines in the reduced configuration (4,219 of 4,345), against a minimum of 90 %,
and every scenario passed its comparison with the model. The normalizer now builds the same
datapath in both configurations, so its lines are those that ship; the previous run
(runs/coverage-20261221-s6, 96.54 % of 4,134 lines) did not instrument the full-size
normalizer.

## Run

```
git archive 4197cd9 | tar -x -C <snapshot>
make coverage
```

Verilator 5.046 with `--coverage-line`, on three cores beside other runs.

```
smoke 0
modes 0
resets 0
PASS line coverage 97.10 % of 4345 lines, minimum 90 %
```

The lowest file is `rtl/eth/mdio_master.v`, because the top-level scenarios issue no
management transfer; MDIO has its own unit testbench (`eth-mdio`).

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
| rtl/chan/power_integrate.v | 253 | 251 | 99.2 % | 2 |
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
| rtl/eth/reg_file.v | 308 | 276 | 89.6 % |  |
| rtl/io/adc_align.v | 135 | 131 | 97.0 % |  |
| rtl/io/adc_capture.v | 42 | 42 | 100.0 % |  |
| rtl/io/capture_fifo.v | 36 | 36 | 100.0 % |  |
| rtl/io/cdc_bus.v | 20 | 20 | 100.0 % |  |
| rtl/io/cdc_pulse.v | 11 | 11 | 100.0 % |  |
| rtl/io/clock_monitor.v | 45 | 45 | 100.0 % |  |
| rtl/io/clock_reset.v | 12 | 12 | 100.0 % | 4 |
| rtl/io/timebase.v | 118 | 118 | 100.0 % |  |
| rtl/lib/credit_rx.v | 18 | 18 | 100.0 % | 2 |
| rtl/lib/credit_tx.v | 10 | 10 | 100.0 % |  |
| rtl/lib/pipe_copy.v | 3 | 3 | 100.0 % |  |
| rtl/lib/ram_sdp.v | 9 | 9 | 100.0 % |  |
| rtl/lib/reset_copy.v | 9 | 9 | 100.0 % |  |
| rtl/lib/reset_sync.v | 5 | 5 | 100.0 % |  |
| rtl/lib/sync_bit.v | 4 | 4 | 100.0 % |  |
| rtl/search/boxcar_snr.v | 239 | 238 | 99.6 % |  |
| rtl/search/degraded_runs.v | 67 | 65 | 97.0 % |  |
| rtl/search/search_fifo.v | 13 | 13 | 100.0 % | 2 |
| rtl/search/sifter.v | 177 | 175 | 98.9 % | 2 |
| rtl/sram/cutout_reader.v | 148 | 147 | 99.3 % |  |
| rtl/sram/ring_writer.v | 122 | 121 | 99.2 % |  |
| rtl/sram/sram_ctrl.v | 135 | 135 | 100.0 % | 14 |
| rtl/sram/sram_reset_copy.v | 5 | 5 | 100.0 % |  |
| rtl/sys/normalize.v | 477 | 470 | 98.5 % |  |
| rtl/top/frb_top.v | 10 | 10 | 100.0 % |  |
| total | 4345 | 4219 | 97.10 % | 100 |
