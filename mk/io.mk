IO_BUILD := $(BUILD)/io
IO_LIB := rtl/lib/sync_bit.v rtl/lib/reset_sync.v rtl/lib/reset_copy.v rtl/lib/pipe_copy.v rtl/lib/gray_to_bin.v
IO_CAPTURE := rtl/io/ecp5_models.v rtl/io/adc_capture.v rtl/io/adc_align.v rtl/io/capture_fifo.v \
	rtl/io/cdc_bus.v rtl/io/cdc_pulse.v
IO_LINT := verilator --lint-only -Wall -Wno-PINCONNECTEMPTY -Wno-PROCASSINIT -Wno-SYNCASYNCNET \
	-DFRB_SIM --timescale 1ps/1ps -Irtl/include -Irtl/lib -Irtl/io rtl/io/ecp5_models.v
IVERILOG := iverilog -g2005 -Wall -Wno-timescale -Irtl/include

.PHONY: lint-io-run pins-run pins-bad-run io-capture-run io-capture-bad-run io-clocks-run io-timebase-run \
	io-capture-time-run io-cdc-run reset-loop-run reset-loop-bad-run

lint-io-run:
	for top in adc_capture clock_reset clock_monitor timebase; do \
		$(IO_LINT) --top-module $$top rtl/io/$$top.v || exit 1; \
	done

pins-run:
	python3 scripts/check_pins.py

# every planted fault of the bad plan must be reported, and the check must fail
PINS_BAD_TAGS := lvds termination iotype bank site twice clockpin frequency
pins-bad-run:
	mkdir -p $(IO_BUILD)
	! python3 scripts/check_pins.py --lpf tests/cases/pins_bad.lpf > $(IO_BUILD)/pins_bad.log
	cat $(IO_BUILD)/pins_bad.log
	for tag in $(PINS_BAD_TAGS); do grep -q "^ERROR \[$$tag\]" $(IO_BUILD)/pins_bad.log || { echo "not reported: $$tag"; exit 1; }; done

$(IO_BUILD)/tb_adc_capture.vvp: tb/unit/io/tb_adc_capture.v $(IO_CAPTURE) $(IO_LIB)
	mkdir -p $(IO_BUILD)
	$(IVERILOG) -o $@ $^

$(IO_BUILD)/tb_clock_reset.vvp: tb/unit/io/tb_clock_reset.v rtl/io/clock_reset.v rtl/io/clock_monitor.v $(IO_LIB)
	mkdir -p $(IO_BUILD)
	$(IVERILOG) -DFRB_SIM -o $@ $^

$(IO_BUILD)/tb_timebase.vvp: tb/unit/io/tb_timebase.v rtl/io/timebase.v rtl/io/cdc_bus.v rtl/io/cdc_pulse.v $(IO_LIB)
	mkdir -p $(IO_BUILD)
	$(IVERILOG) -o $@ $^

$(IO_BUILD)/tb_cdc_bus.vvp: tb/unit/io/tb_cdc_bus.v rtl/io/cdc_bus.v $(IO_LIB)
	mkdir -p $(IO_BUILD)
	$(IVERILOG) -o $@ $^

$(IO_BUILD)/tb_capture_time.vvp: tb/unit/io/tb_capture_time.v $(IO_CAPTURE) rtl/io/timebase.v rtl/chan/chan_join.v $(IO_LIB)
	mkdir -p $(IO_BUILD)
	$(IVERILOG) -o $@ $^

# three clock phases against the data, one of them with the eye edge in mid-range
io-capture-run: $(IO_BUILD)/tb_adc_capture.vvp
	for phase in 300 1100 2500; do \
		vvp -n $< +clock_phase=$$phase > $(IO_BUILD)/io-capture-$$phase.log; \
		cat $(IO_BUILD)/io-capture-$$phase.log; \
		grep -q '^PASS' $(IO_BUILD)/io-capture-$$phase.log || exit 1; \
		! grep -q '^ERROR' $(IO_BUILD)/io-capture-$$phase.log || exit 1; \
	done

# lanes skewed past half a bit without trims must fail the data check
io-capture-bad-run: $(IO_BUILD)/tb_adc_capture.vvp
	vvp -n $< +bad_trim > $(IO_BUILD)/io-capture-bad.log; cat $(IO_BUILD)/io-capture-bad.log
	grep -q '^FAIL adc_capture: [0-9]* errors' $(IO_BUILD)/io-capture-bad.log
	grep -q '^ERROR sample' $(IO_BUILD)/io-capture-bad.log

io-clocks-run: $(IO_BUILD)/tb_clock_reset.vvp
	vvp -n $< > $(IO_BUILD)/io-clocks.log; cat $(IO_BUILD)/io-clocks.log
	grep -q '^PASS' $(IO_BUILD)/io-clocks.log && ! grep -q '^ERROR' $(IO_BUILD)/io-clocks.log

io-timebase-run: $(IO_BUILD)/tb_timebase.vvp
	vvp -n $< > $(IO_BUILD)/io-timebase.log; cat $(IO_BUILD)/io-timebase.log
	grep -q '^PASS' $(IO_BUILD)/io-timebase.log && ! grep -q '^ERROR' $(IO_BUILD)/io-timebase.log

# dst_down raised at every phase of the handshake
io-cdc-run: $(IO_BUILD)/tb_cdc_bus.vvp
	vvp -n $< > $(IO_BUILD)/io-cdc.log; cat $(IO_BUILD)/io-cdc.log
	grep -q '^PASS' $(IO_BUILD)/io-cdc.log && ! grep -q '^ERROR' $(IO_BUILD)/io-cdc.log

# both captures, polarization joining and the time base, for the pps window with real fifo levels
io-capture-time-run: $(IO_BUILD)/tb_capture_time.vvp
	vvp -n $< > $(IO_BUILD)/io-capture-time.log; cat $(IO_BUILD)/io-capture-time.log
	grep -q '^PASS' $(IO_BUILD)/io-capture-time.log && ! grep -q '^ERROR' $(IO_BUILD)/io-capture-time.log

# Loops through asynchronous resets, found by the check pass that synth_ecp5 runs after
# flattening. The passes are those of its coarse stage up to that check, which takes seconds
# where the whole stage takes a minute.
IO_LOOP_RTL ?= rtl
IO_LOOP_SOURCES = $(shell find $(IO_LOOP_RTL) -name '*.v' -not -path '*/include/*' | sort)
IO_LOOP_CHECK = yosys -q -l $(2) -p "read_verilog -D SYNTHESIS -I $(IO_LOOP_RTL)/include $(1); \
	synth_ecp5 -nowidelut -top $(3) -run begin:coarse; proc -latches warn; flatten; tribuf -logic; \
	deminout; opt_expr; opt_clean; check" > /dev/null

reset-loop-run:
	mkdir -p $(IO_BUILD)
	rm -f $(IO_BUILD)/reset-loop.log
	$(call IO_LOOP_CHECK,$(IO_LOOP_SOURCES),$(IO_BUILD)/reset-loop.log,frb_top)
	grep -q 'Executing CHECK pass' $(IO_BUILD)/reset-loop.log
	grep -q '^End of script' $(IO_BUILD)/reset-loop.log
	! grep -A12 'found logic loop' $(IO_BUILD)/reset-loop.log

# a request flop cleared by the reset that it requests must be reported
reset-loop-bad-run:
	mkdir -p $(IO_BUILD)
	rm -f $(IO_BUILD)/reset-loop-bad.log
	$(call IO_LOOP_CHECK,tests/cases/reset_loop.v rtl/lib/reset_sync.v,$(IO_BUILD)/reset-loop-bad.log,reset_loop)
	grep -q '^End of script' $(IO_BUILD)/reset-loop-bad.log
	grep -A6 'found logic loop' $(IO_BUILD)/reset-loop-bad.log
	grep -A6 'found logic loop' $(IO_BUILD)/reset-loop-bad.log | grep -q 'sync.arst'

# The read side of the capture is a unit boundary: rd_en may drive only flip-flops, and
# rd_data, rd_taken, rd_level and aligned may be driven only by flip-flops.
CAPTURE_CUT_SOURCES := rtl/io/adc_capture.v rtl/io/capture_fifo.v rtl/io/adc_align.v rtl/io/cdc_bus.v \
	rtl/io/cdc_pulse.v rtl/lib/sync_bit.v rtl/lib/reset_copy.v rtl/lib/pipe_copy.v rtl/lib/gray_to_bin.v

.PHONY: capture-cut-run
capture-cut-run:
	mkdir -p $(IO_BUILD)
	yosys -q -l $(IO_BUILD)/capture-cut.log -p "read_verilog -D SYNTHESIS -I rtl/include $(CAPTURE_CUT_SOURCES); \
		read_verilog -lib +/ecp5/cells_bb.v; hierarchy -top adc_capture; proc; flatten; opt_clean -purge; \
		select -set inputs i:rd_en; select -set outputs o:rd_data o:rd_taken o:rd_level o:aligned %u %u %u; \
		select -assert-count 1 @inputs; select -assert-count 4 @outputs; \
		select -set entry @inputs %co1 c:* %i; select -set exit @outputs %ci1 c:* %i; \
		select -assert-min 1 @entry; select -assert-min 4 @exit; \
		select -assert-none @exit t:\$$dff t:\$$adff %u %d; select -assert-none @entry t:\$$dff t:\$$adff %u %d"
	grep -q '^End of script' $(IO_BUILD)/capture-cut.log

CI_TESTS += lint-io pins pins-bad io-capture io-capture-bad io-clocks io-timebase io-capture-time \
	io-cdc reset-loop reset-loop-bad capture-cut

result-lint-io:
	scripts/run_test.sh lint-io $(MAKE) --no-print-directory lint-io-run

result-pins:
	scripts/run_test.sh pins $(MAKE) --no-print-directory pins-run

result-pins-bad:
	scripts/run_test.sh pins-bad $(MAKE) --no-print-directory pins-bad-run

result-io-capture: $(IO_BUILD)/tb_adc_capture.vvp
	scripts/run_test.sh io-capture $(MAKE) --no-print-directory io-capture-run

result-io-capture-bad: $(IO_BUILD)/tb_adc_capture.vvp
	scripts/run_test.sh io-capture-bad $(MAKE) --no-print-directory io-capture-bad-run

result-io-clocks:
	scripts/run_test.sh io-clocks $(MAKE) --no-print-directory io-clocks-run

result-io-timebase:
	scripts/run_test.sh io-timebase $(MAKE) --no-print-directory io-timebase-run

result-io-capture-time:
	scripts/run_test.sh io-capture-time $(MAKE) --no-print-directory io-capture-time-run

result-io-cdc:
	scripts/run_test.sh io-cdc $(MAKE) --no-print-directory io-cdc-run

result-capture-cut:
	scripts/run_test.sh capture-cut $(MAKE) --no-print-directory capture-cut-run

result-reset-loop:
	scripts/run_test.sh reset-loop $(MAKE) --no-print-directory reset-loop-run

result-reset-loop-bad:
	scripts/run_test.sh reset-loop-bad $(MAKE) --no-print-directory reset-loop-bad-run

# place and route of the io units alone, outside ci
.PHONY: io-pnr
io-pnr:
	flow/io_pnr.sh
