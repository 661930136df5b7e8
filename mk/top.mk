TOP_BUILD := $(BUILD)/top
TOP_RTL ?= rtl
TOP_DIRS := top io chan sys sram dedisp search eth lib
TOP_SOURCES = $(foreach dir,$(TOP_DIRS),$(wildcard $(TOP_RTL)/$(dir)/*.v)) $(TOP_RTL)/include/frb_config.vh
TOP_TB := tb/top/tb_top.vlt tb/top/tb_top.sv tb/top/adc_driver.sv tb/top/rgmii_phy.sv tb/models/sram_model.v
TOP_BIN := $(TOP_BUILD)/obj/Vtb_top
TOP_STIMULUS := $(TOP_BUILD)/top_stimulus
TOP_JOBS ?= 4
TOP_VFLAGS ?=

.PHONY: top-build top-smoke-run top-modes-run top-resets-run top-flood-run top-xcheck-run top-status-run \
	top-shift-run top-powerup-run top-phy-run top-backlog-run top-drain-run top-carry-run

# The rtl and the sram model carry no timescale and mean nanoseconds. Files read after a
# testbench file would inherit its picoseconds, so one unit is forced on every module and the
# testbench writes its delays with explicit units. Warnings stay fatal, and tb_top.vlt waives
# only those of the testbench files.
$(TOP_BIN): $(TOP_SOURCES) $(TOP_TB) mk/top.mk $(TOP_BUILD)/vflags.txt
	rm -rf $(TOP_BUILD)/obj
	verilator --binary --timing -O2 --threads 1 -j $(TOP_JOBS) --timescale-override 1ns/1fs \
		-DFRB_SIM -DFRB_REDUCED -I$(TOP_RTL)/include --top-module tb_top $(TOP_VFLAGS) \
		$(foreach dir,$(TOP_DIRS),-y $(TOP_RTL)/$(dir)) \
		$(TOP_TB) $(TOP_RTL)/io/ecp5_models.v $(TOP_RTL)/sram/sram_io.v \
		--Mdir $(TOP_BUILD)/obj -o Vtb_top

# rewritten only when the extra verilator flags change, so a change rebuilds the binary
$(TOP_BUILD)/vflags.txt: top-always
	@mkdir -p $(dir $@)
	@echo '$(TOP_VFLAGS)' | cmp -s - $@ || echo '$(TOP_VFLAGS)' > $@

.PHONY: top-always
top-always:

$(TOP_STIMULUS): tb/top/top_stimulus.cpp $(MODEL_LIB)
	@mkdir -p $(TOP_BUILD)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) $< $(MODEL_LIB) -o $@

top-build: $(TOP_BIN) $(TOP_STIMULUS) $(MODEL_BUILD)/bin/frb_model

# the scenarios share one binary, so parallel runs take turns to bring it up to date
TOP_LOCKED_BUILD := mkdir -p $(TOP_BUILD) && flock $(TOP_BUILD)/build.lock $(MAKE) --no-print-directory top-build
TOP_RUN := python3 tb/top/run_top.py --bin $(TOP_BIN) --stimulus $(TOP_STIMULUS) \
	--model $(MODEL_BUILD)/bin/frb_model --work $(TOP_BUILD)

# the replay comparison must fail when the model gets one event a step off, on the records of
# the run just made, and it must be a comparison that fails
TOP_COMPARED := ^FAIL (normalized samples|trial sums|raw candidates|released candidates|candidate datagrams|cutout datagrams|DROPPED_CLUSTERS)
define top_wrong
	if $(TOP_RUN) $(1) --compare-only --wrong-event $(2) > $(TOP_BUILD)/$(1)-wrong-$(2).log 2>&1; then \
		echo "a wrong $(2) event went unnoticed"; exit 1; fi
	grep -m 2 -E '$(TOP_COMPARED)' $(TOP_BUILD)/$(1)-wrong-$(2).log
endef

top-smoke-run:
	$(TOP_LOCKED_BUILD)
	$(TOP_RUN) smoke
	$(call top_wrong,smoke,time)

top-modes-run:
	$(TOP_LOCKED_BUILD)
	$(TOP_RUN) modes
	$(call top_wrong,modes,jump)

top-resets-run:
	$(TOP_LOCKED_BUILD)
	$(TOP_RUN) resets
	$(call top_wrong,resets,sys_reset)
	$(call top_wrong,resets,chan_reset)

top-status-run:
	$(TOP_LOCKED_BUILD)
	$(TOP_RUN) status
	$(call top_wrong,status,sys_reset)

top-shift-run:
	$(TOP_LOCKED_BUILD)
	$(TOP_RUN) shift
	$(call top_wrong,shift,norm_shift)

# short runs from power-up, compared on their register replies and phy_rst_n only
top-powerup-run:
	$(TOP_LOCKED_BUILD)
	$(TOP_RUN) powerup

top-phy-run:
	$(TOP_LOCKED_BUILD)
	$(TOP_RUN) phy

top-flood-run:
	$(TOP_LOCKED_BUILD)
	$(TOP_RUN) flood
	$(call top_wrong,flood,dropped)

top-backlog-run:
	$(TOP_LOCKED_BUILD)
	$(TOP_RUN) backlog
	$(call top_wrong,backlog,skip)

top-drain-run:
	$(TOP_LOCKED_BUILD)
	$(TOP_RUN) drain
	$(call top_wrong,drain,time)

top-carry-run:
	$(TOP_LOCKED_BUILD)
	$(TOP_RUN) carry
	$(call top_wrong,carry,search)

CI_TESTS += top-smoke top-modes top-resets top-status top-shift top-powerup top-phy top-flood top-backlog top-drain top-carry
result-top-smoke:
	scripts/run_test.sh top-smoke $(MAKE) --no-print-directory top-smoke-run
result-top-modes:
	scripts/run_test.sh top-modes $(MAKE) --no-print-directory top-modes-run
result-top-resets:
	scripts/run_test.sh top-resets $(MAKE) --no-print-directory top-resets-run
result-top-status:
	scripts/run_test.sh top-status $(MAKE) --no-print-directory top-status-run
result-top-shift:
	scripts/run_test.sh top-shift $(MAKE) --no-print-directory top-shift-run
result-top-powerup:
	scripts/run_test.sh top-powerup $(MAKE) --no-print-directory top-powerup-run
result-top-phy:
	scripts/run_test.sh top-phy $(MAKE) --no-print-directory top-phy-run
result-top-flood:
	scripts/run_test.sh top-flood $(MAKE) --no-print-directory top-flood-run
result-top-backlog:
	scripts/run_test.sh top-backlog $(MAKE) --no-print-directory top-backlog-run
result-top-drain:
	scripts/run_test.sh top-drain $(MAKE) --no-print-directory top-drain-run
result-top-carry:
	scripts/run_test.sh top-carry $(MAKE) --no-print-directory top-carry-run

# four-state run under icarus; the ecp5 models come first because they carry their own
# timescale, and the testbench's nanoseconds then reach every rtl file read after it
TOP_XCHECK := $(TOP_BUILD)/xcheck/tb_xcheck.vvp

$(TOP_XCHECK): $(TOP_SOURCES) tb/top/tb_xcheck.sv tb/models/sram_model.v
	@mkdir -p $(dir $@)
	iverilog -g2012 -DFRB_SIM -DFRB_REDUCED -I$(TOP_RTL)/include -o $@ -s tb_xcheck \
		$(TOP_RTL)/io/ecp5_models.v tb/top/tb_xcheck.sv tb/models/sram_model.v $(TOP_RTL)/sram/sram_io.v \
		$(foreach dir,$(TOP_DIRS),-y $(TOP_RTL)/$(dir))

top-xcheck-run: $(TOP_XCHECK)
	vvp -n $(TOP_XCHECK) > $(TOP_BUILD)/xcheck/xcheck.log; cat $(TOP_BUILD)/xcheck/xcheck.log
	grep -q '^PASS tb_xcheck' $(TOP_BUILD)/xcheck/xcheck.log
	! grep -q '^ERROR' $(TOP_BUILD)/xcheck/xcheck.log

CI_TESTS += top-xcheck
result-top-xcheck:
	scripts/run_test.sh top-xcheck $(MAKE) --no-print-directory top-xcheck-run
