CHAN_BUILD := $(BUILD)/chan
CHAN_MODEL := $(BUILD)/model/libfrbmodel.a
CHAN_LINT_MODULES := chan/chan_join chan/pfb_coeffs chan/pfb_fir chan/power_integrate sys/normalize \
                     sys/norm_mult
CHAN_VFLAGS := -Irtl/include -Irtl/lib -Irtl/chan -Irtl/sys
CHAN_LINT_LIB := rtl/lib/sync_bit.v rtl/lib/reset_copy.v rtl/lib/pipe_copy.v rtl/lib/credit_tx.v \
                 rtl/lib/credit_rx.v rtl/chan/fft_mult.v

.PHONY: lint-chan fir-dev-run power-dev-run norm-dev-run norm-dev-full-run ooc-chan

# every module alone, full and reduced sizes; icarus too, because the four-state run uses it.
# the reset copies and address counters start from initial values, and the credit ports take
# a synchronous reset from the same registered copy as the asynchronous resets around them
lint-chan:
	@mkdir -p $(CHAN_BUILD)
	set -e; for config in "" "-DFRB_REDUCED"; do \
		for module in $(CHAN_LINT_MODULES); do \
			echo "lint $$module $$config"; \
			files=$$(printf '%s\n' rtl/$$module.v $(CHAN_LINT_LIB) rtl/sys/norm_mult.v | sort -u); \
			verilator --lint-only -Wall -Wno-PROCASSINIT -Wno-SYNCASYNCNET $$config $(CHAN_VFLAGS) --top-module $$(basename $$module) $$files; \
			iverilog -g2005 $$config -Irtl/include -s $$(basename $$module) -o $(CHAN_BUILD)/lint.vvp $$files; \
		done; \
	done

CI_TESTS += lint-chan
result-lint-chan:
	scripts/run_test.sh lint-chan $(MAKE) --no-print-directory lint-chan

# verilator testbench against the model: $(call chan_tb,name,top,rtl files,defines)
define chan_tb
$(CHAN_BUILD)/$(1)/tb_$(1): $(3) tb/chan_dev/$(2).cpp tb/chan_dev/$(2).v $(CHAN_MODEL)
	@mkdir -p $(CHAN_BUILD)/$(1)
	verilator --cc --exe --build -j 2 -Wno-fatal $(4) $(CHAN_VFLAGS) --top-module $(2) \
		--Mdir $(CHAN_BUILD)/$(1) -o tb_$(1) \
		-CFLAGS "-std=c++17 -O2 -I$(CURDIR)/model/include" \
		-LDFLAGS "$(CURDIR)/$(CHAN_MODEL) -pthread" \
		tb/chan_dev/$(2).v $(3) $(CURDIR)/tb/chan_dev/$(2).cpp
endef

FIR_DEV_RTL := rtl/chan/chan_join.v rtl/chan/pfb_coeffs.v rtl/chan/pfb_fir.v rtl/lib/reset_copy.v rtl/lib/pipe_copy.v
POWER_DEV_RTL := rtl/chan/power_integrate.v rtl/chan/fft_mult.v rtl/lib/sync_bit.v rtl/lib/reset_copy.v \
                 rtl/lib/pipe_copy.v rtl/lib/credit_tx.v rtl/lib/credit_rx.v
NORM_DEV_RTL := rtl/sys/normalize.v rtl/sys/norm_mult.v rtl/lib/credit_rx.v rtl/lib/credit_tx.v rtl/lib/reset_copy.v \
                rtl/lib/pipe_copy.v

$(eval $(call chan_tb,fir_dev,fir_dev,$(FIR_DEV_RTL),))
$(eval $(call chan_tb,power_dev,power_dev,$(POWER_DEV_RTL),-DFRB_REDUCED))
$(eval $(call chan_tb,norm_dev,norm_dev,$(NORM_DEV_RTL),-DFRB_REDUCED --public-flat-rw))
$(eval $(call chan_tb,norm_dev_full,norm_dev,$(NORM_DEV_RTL),--public-flat-rw -CFLAGS -DNORM_DEV_FULL))

fir-dev-run: $(CHAN_BUILD)/fir_dev/tb_fir_dev
	$(CHAN_BUILD)/fir_dev/tb_fir_dev

power-dev-run: $(CHAN_BUILD)/power_dev/tb_power_dev
	$(CHAN_BUILD)/power_dev/tb_power_dev

norm-dev-run: $(CHAN_BUILD)/norm_dev/tb_norm_dev
	$(CHAN_BUILD)/norm_dev/tb_norm_dev

# one root unit in the full size
norm-dev-full-run: $(CHAN_BUILD)/norm_dev_full/tb_norm_dev_full
	$(CHAN_BUILD)/norm_dev_full/tb_norm_dev_full

CI_TESTS += fir-dev power-dev norm-dev norm-dev-full
result-fir-dev:
	scripts/run_test.sh fir-dev $(MAKE) --no-print-directory fir-dev-run
result-power-dev:
	scripts/run_test.sh power-dev $(MAKE) --no-print-directory power-dev-run
result-norm-dev:
	scripts/run_test.sh norm-dev $(MAKE) --no-print-directory norm-dev-run
result-norm-dev-full:
	scripts/run_test.sh norm-dev-full $(MAKE) --no-print-directory norm-dev-full-run

# Every port of the join but its clock and reset is a unit boundary: an input may drive only
# flip-flops and an output may be driven only by one. Outputs are checked first.
JOIN_CUT_CHECK = yosys -q -l $(3) -p "read_verilog -D SYNTHESIS $(1); hierarchy -top $(2); proc; flatten; \
	opt_clean; select -set inputs i:* i:clk i:rst %u %d; select -set outputs o:*; \
	select -assert-min 6 @inputs; select -assert-min 2 @outputs; \
	select -set entry @inputs %co1 c:* %i; select -set exit @outputs %ci1 c:* %i; \
	select -assert-min 2 @entry; select -assert-min 2 @exit; \
	select -assert-none @exit t:\$$dff t:\$$adff %u %d; select -assert-none @entry t:\$$dff t:\$$adff %u %d"

.PHONY: join-cut-run join-cut-bad-run

join-cut-run:
	@mkdir -p $(CHAN_BUILD)
	$(call JOIN_CUT_CHECK,rtl/chan/chan_join.v,chan_join,$(CHAN_BUILD)/join-cut.log)
	grep -q '^End of script' $(CHAN_BUILD)/join-cut.log

# a join whose read enables come from logic, and one that compares the levels before their
# registers, must each be refused
join-cut-bad-run:
	@mkdir -p $(CHAN_BUILD)
	! $(call JOIN_CUT_CHECK,tests/cases/join_same_cycle.v,join_same_cycle,$(CHAN_BUILD)/join-cut-bad.log)
	grep -q 'Assertion failed: selection is not empty: @exit' $(CHAN_BUILD)/join-cut-bad.log
	grep -q 'join_same_cycle/\$$and' $(CHAN_BUILD)/join-cut-bad.log
	! $(call JOIN_CUT_CHECK,tests/cases/join_entry_compare.v,join_entry_compare,$(CHAN_BUILD)/join-cut-bad-entry.log)
	grep -q 'Assertion failed: selection is not empty: @entry' $(CHAN_BUILD)/join-cut-bad-entry.log
	grep -q 'join_entry_compare/\$$ge' $(CHAN_BUILD)/join-cut-bad-entry.log

CI_TESTS += join-cut join-cut-bad
result-join-cut:
	scripts/run_test.sh join-cut $(MAKE) --no-print-directory join-cut-run
result-join-cut-bad:
	scripts/run_test.sh join-cut-bad $(MAKE) --no-print-directory join-cut-bad-run

# out-of-context timing of each unit, not in ci
ooc-chan:
	flow/ooc_chan.sh
