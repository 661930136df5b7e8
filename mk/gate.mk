GATE_BUILD := $(BUILD)/gate
GATE_RTL ?= rtl
GATE_NETLIST := $(GATE_BUILD)/frb_top_gates.v
GATE_BIN := $(GATE_BUILD)/obj/Vtb_top
GATE_TB := tb/top/tb_top.vlt tb/gate/gate.vlt tb/top/tb_top.sv tb/top/adc_driver.sv tb/top/rgmii_phy.sv \
	tb/models/sram_model.v tb/gate/ecp5_gate_models.v
GATE_TIMEOUT ?= 7200

# the installed ecp5 cell library is read where yosys keeps it, and never copied
YOSYS_ECP5 = $(shell yosys-config --datdir)/ecp5

.PHONY: gate-smoke gate-netlist

$(GATE_NETLIST): $(shell find $(GATE_RTL) -name '*.v*') tb/gate/synth_gate.sh
	mkdir -p $(GATE_BUILD)
	GATE_BUILD=$(GATE_BUILD) GATE_RTL=$(GATE_RTL) tb/gate/synth_gate.sh > $(GATE_BUILD)/synth.out

gate-netlist: $(GATE_NETLIST)

# the SRAM pin cells are compiled from the rtl in simulation form. The installed library
# declares its I/O and flip-flop wrappers twice and carries specify blocks, and its distributed
# RAM model loops through its data input, so those four warnings are waived for the whole run.
# The C++ of the netlist is compiled at -O1 in small functions, because at -Os a first build had
# compiled 3 of its 123 files after four minutes.
# The library's DP16KD has ports and no behaviour, and Verilator rejects its TRELLIS_IO, so the
# gate models are read ahead of it and Verilator keeps the first definition.
$(GATE_BIN): $(GATE_NETLIST) $(GATE_TB) mk/gate.mk
	test -f $(YOSYS_ECP5)/cells_sim.v
	rm -rf $(GATE_BUILD)/obj
	verilator --binary --timing -O2 --threads 1 -j $(TOP_JOBS) --timescale-override 1ns/1fs \
		-Wno-MODDUP -Wno-SPECIFYIGN -Wno-UNOPTFLAT -Wno-INITIALDLY \
		--output-split-cfuncs 2000 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
		-DFRB_SIM -DFRB_REDUCED -DFRB_GATE -I$(GATE_RTL)/include -I$(YOSYS_ECP5) --top-module tb_top \
		$(GATE_TB) $(GATE_NETLIST) $(GATE_RTL)/sram/sram_io.v $(GATE_RTL)/io/ecp5_models.v \
		$(YOSYS_ECP5)/cells_sim.v --Mdir $(GATE_BUILD)/obj -o Vtb_top

GATE_RUN = python3 tb/top/run_top.py --bin $(GATE_BIN) --stimulus $(TOP_STIMULUS) \
	--model $(MODEL_BUILD)/bin/frb_model --work $(GATE_BUILD) --timeout $(GATE_TIMEOUT)

# as in top-smoke, the replay comparison on the netlist's records must fail on a wrong event
gate-smoke: $(GATE_BIN)
	$(MAKE) --no-print-directory $(TOP_STIMULUS) $(MODEL_BUILD)/bin/frb_model
	$(GATE_RUN) smoke
	if $(GATE_RUN) smoke --compare-only --wrong-event time > $(GATE_BUILD)/smoke-wrong-time.log 2>&1; then \
		echo "a wrong time event went unnoticed"; exit 1; fi
	grep -m 2 -E '$(TOP_COMPARED)' $(GATE_BUILD)/smoke-wrong-time.log
