#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${GATE_BUILD:-build/gate}
source_dir=${GATE_RTL:-rtl}
mkdir -p "$out"

sources=$(find "$source_dir" -name '*.v' -not -path '*/include/*' -not -name clock_reset.v -not -name sram_io.v | sort | tr '\n' ' ')
defines="-D FRB_SIM -D FRB_REDUCED -I $source_dir/include"

# clock_reset is read as in simulation, so sim_sys_clk and sim_chan_clk replace the PLL, and the
# SRAM pin cells stay black boxes to be simulated from their rtl with the pad output delay.
# The units that the testbench probes keep their boundaries and the probed nets keep their names.
# The state register of cutout_reader keeps its binary encoding because the testbench decodes it.
units="frb_top/u_cap_a frb_top/u_join frb_top/u_time frb_top/u_norm frb_top/u_ring frb_top/u_engine frb_top/u_boxcar frb_top/u_sifter frb_top/u_cutout frb_top/u_eth eth_top/packets"
top_nets="frb_top/w:sys_clk frb_top/w:chan_clk frb_top/w:sys_rst frb_top/w:chan_rst frb_top/w:cap_a_rst frb_top/w:cap_b_rst frb_top/w:eth_rx_rst frb_top/w:sys_rst_root"
unit_nets="adc_capture/w:write eth_top/w:fifo_we *boxcar_snr*/w:result_valid *boxcar_snr*/w:raw_room *ring_writer*/w:commit *ring_writer*/w:jump_pending *ring_writer*/w:close_j *cutout_reader*/w:cutout_number *cutout_reader*/w:cand_number *cutout_reader*/w:queue_empty *cutout_reader*/w:head *cutout_reader*/w:channel *cutout_reader*/w:returned *cutout_reader*/w:state packetizer/w:loading packetizer/w:record_number packetizer/w:time_invalid packetizer/w:time_origin"
yosys -l "$out/synth.log" -p "
read_verilog -nosynthesis $defines $source_dir/io/clock_reset.v
read_verilog -lib $defines $source_dir/sram/sram_io.v
read_verilog $defines $sources
hierarchy -top frb_top
select -assert-count 11 $units
setattr -set keep_hierarchy 1 $units
setattr -set keep 1 $top_nets $unit_nets
setattr -set fsm_encoding \"none\" *cutout_reader*/w:state
select -assert-count 26 $top_nets $unit_nets
synth_ecp5 -nowidelut -top frb_top
select -assert-count 26 $top_nets $unit_nets
tee -o $out/synth_stat.txt stat
write_verilog -noattr $out/frb_top_gates.v
"
