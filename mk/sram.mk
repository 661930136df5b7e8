SRAM_BUILD := $(BUILD)/sram
SRAM_RTL := rtl/sram/sram_io.v rtl/sram/sram_ctrl.v rtl/sram/ring_writer.v rtl/sram/cutout_reader.v rtl/lib/ram_sdp.v \
	rtl/sram/sram_reset_copy.v rtl/lib/pipe_copy.v rtl/lib/reset_copy.v rtl/lib/credit_tx.v rtl/lib/credit_rx.v
SRAM_TB := tb/sram_dev/sram_dev_tb.v tb/models/sram_model.v
SRAM_LINT := verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-PROCASSINIT --timing -Irtl/include
SRAM_SEED ?= 1

.PHONY: lint-sram sram-gnt sram-hops sram-dev sram-dev-run sram-dev-ivl sram-pace-rates-bad sram-model \
	ooc-sram sram-pads

CI_TESTS += lint-sram
result-lint-sram:
	scripts/run_test.sh lint-sram $(MAKE) --no-print-directory lint-sram

lint-sram:
	$(SRAM_LINT) --top-module sram_ctrl rtl/sram/sram_io.v rtl/sram/sram_ctrl.v rtl/sram/sram_reset_copy.v \
		rtl/lib/pipe_copy.v
	$(SRAM_LINT) --top-module ring_writer rtl/sram/ring_writer.v rtl/sram/sram_reset_copy.v \
		rtl/lib/credit_rx.v
	$(SRAM_LINT) -DFRB_REDUCED --top-module ring_writer rtl/sram/ring_writer.v rtl/sram/sram_reset_copy.v \
		rtl/lib/credit_rx.v
	$(SRAM_LINT) --top-module cutout_reader rtl/sram/cutout_reader.v rtl/lib/ram_sdp.v \
		rtl/lib/credit_tx.v rtl/lib/credit_rx.v rtl/lib/reset_copy.v rtl/lib/pipe_copy.v
	$(SRAM_LINT) -DFRB_REDUCED --top-module cutout_reader rtl/sram/cutout_reader.v rtl/lib/ram_sdp.v \
		rtl/lib/credit_tx.v rtl/lib/credit_rx.v rtl/lib/reset_copy.v rtl/lib/pipe_copy.v
	mkdir -p $(SRAM_BUILD)/lint
	iverilog -g2012 -Wall -o $(SRAM_BUILD)/lint/model.vvp -s sram_model tb/models/sram_model.v
	yosys -q -p "read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v; \
		read_verilog rtl/sram/sram_io.v rtl/sram/sram_ctrl.v rtl/sram/sram_reset_copy.v rtl/lib/pipe_copy.v; \
		hierarchy -check -top sram_ctrl"

# every gnt is a flip-flop output with no client input in its cone
CI_TESTS += sram-gnt
result-sram-gnt:
	scripts/run_test.sh sram-gnt $(MAKE) --no-print-directory sram-gnt

SRAM_GNT_SOURCE ?= rtl/sram/sram_ctrl.v

sram-gnt:
	yosys -q -p "read_verilog -DFRB_OOC rtl/sram/sram_io.v rtl/sram/sram_reset_copy.v rtl/lib/pipe_copy.v \
		$(SRAM_GNT_SOURCE); hierarchy -check -top sram_ctrl; \
		proc; flatten; opt_clean; \
		select -assert-count 3 o:c?_gnt; \
		select -assert-none w:c?_gnt %cie* i:c?_* %i; \
		select -assert-none w:c?_gnt %cie* c:* %i; \
		select -assert-count 3 w:c?_gnt %cie* %ci1 t:\$$adff %i"
	@echo "sram-gnt: every gnt is registered"

# every way between a client port and the rest of the controller passes at most one LUT
CI_TESTS += sram-hops
result-sram-hops:
	scripts/run_test.sh sram-hops $(MAKE) --no-print-directory sram-hops

SRAM_HOPS_SOURCE ?= rtl/sram/sram_ctrl.v

sram-hops:
	mkdir -p $(SRAM_BUILD)/hops
	yosys -q -l $(SRAM_BUILD)/hops/synth.log -p "read_verilog -DFRB_OOC rtl/sram/sram_io.v rtl/sram/sram_reset_copy.v rtl/lib/pipe_copy.v \
		$(SRAM_HOPS_SOURCE); \
		hierarchy -check -top sram_ctrl; proc; tribuf -formal; \
		synth_ecp5 -noflatten -nowidelut -noiopad -top sram_ctrl -json $(SRAM_BUILD)/hops/sram_ctrl.json"
	python3 tb/sram_dev/check_hops.py $(SRAM_BUILD)/hops/sram_ctrl.json

CI_TESTS += sram-dev
result-sram-dev:
	scripts/run_test.sh sram-dev $(MAKE) --no-print-directory sram-dev-run

$(SRAM_BUILD)/dev/Vsram_dev_tb: $(SRAM_RTL) $(SRAM_TB) rtl/include/frb_config.vh
	mkdir -p $(SRAM_BUILD)/dev
	verilator --binary --timing --timescale 1ns/1ps -j 2 -O2 -Wno-fatal -Wno-lint -Wno-style -DFRB_REDUCED -Irtl/include \
		--top-module sram_dev_tb -Mdir $(SRAM_BUILD)/dev/obj -o ../Vsram_dev_tb $(SRAM_RTL) $(SRAM_TB)

sram-dev: $(SRAM_BUILD)/dev/Vsram_dev_tb

# the run with the read pacers opened must fail the controller's own window check
sram-dev-run: sram-dev
	$(SRAM_BUILD)/dev/Vsram_dev_tb +sram_seed=$(SRAM_SEED)
	! $(SRAM_BUILD)/dev/Vsram_dev_tb +sram_seed=$(SRAM_SEED) +no_pace > $(SRAM_BUILD)/dev/no_pace.log 2>&1
	grep -q "more than 7 reads in 10 cycles" $(SRAM_BUILD)/dev/no_pace.log
	@echo "sram-dev: more than 7 reads in 10 cycles caught with the pacers opened"

# the same at full size in the rate testbench, outside CI, with the controllers' own check
# reporting without stopping
sram-pace-rates-bad: $(RATES_BACK)
	! $(RATES_BACK) +mode=cutout +len=256 +no_pace +read_window_warn > $(RATES_BUILD)/back-no-pace.log 2>&1
	grep -q "reads issued in 10 cycles" $(RATES_BUILD)/back-no-pace.log
	grep -q '^RATE top device reads, busiest 10,000 clocks .*MISSED' $(RATES_BUILD)/back-no-pace.log
	grep -q '^RATE bottom device reads, busiest 10,000 clocks .*MISSED' $(RATES_BUILD)/back-no-pace.log
	@echo "sram-pace-rates-bad: reads above 70 % caught"

# four-state run without the ring part
CI_TESTS += sram-dev-ivl
result-sram-dev-ivl:
	scripts/run_test.sh sram-dev-ivl $(MAKE) --no-print-directory sram-dev-ivl

sram-dev-ivl:
	mkdir -p $(SRAM_BUILD)/ivl
	iverilog -g2012 -DFRB_REDUCED -Irtl/include -s sram_dev_tb -o $(SRAM_BUILD)/ivl/sram_dev.vvp \
		$(SRAM_TB) $(SRAM_RTL)
	vvp -n $(SRAM_BUILD)/ivl/sram_dev.vvp +sram_seed=$(SRAM_SEED) +no_ring | tee $(SRAM_BUILD)/ivl/sram_dev.log
	grep -q "sram_dev: pass" $(SRAM_BUILD)/ivl/sram_dev.log

# Protocol model, outside CI, at one credit per port with resets and at two credits per
# reader without them. Each design switch turned off must give its own counterexample.
SRAM_MODEL := $(SRAM_BUILD)/model
SRAM_MODEL_WIDE := s/^  CREDITS: 1;/  CREDITS: 2;/;s/^  RESETS: true;/  RESETS: false;/
SRAM_MODEL_SWITCHES := sram_order:TURNAROUND:bus.contention sram_order:RAW_STALL:data.edge.of.a.write \
	sram_order:LOST_AT_RETURN:unmarked.cutout.sample sram_order:CREDIT_GNT:queue.overflow \
	sram_order:OWN_ISSUE:issue.from.an.empty.queue sram_order_wide:PACER:below.the.pacer.s.reserve \
	sram_order:TRACK_IN_QUEUE:returned.across.a.reset sram_order:RING_HEAD:unmarked.cutout.sample

model: sram-model

sram-model:
	mkdir -p $(SRAM_MODEL)
	cp formal/sram_order.m $(SRAM_MODEL)/sram_order.m
	sed "$(SRAM_MODEL_WIDE)" formal/sram_order.m > $(SRAM_MODEL)/sram_order_wide.m
	grep -q '^  CREDITS: 2;' $(SRAM_MODEL)/sram_order_wide.m
	grep -q '^  RESETS: false;' $(SRAM_MODEL)/sram_order_wide.m
	for model in sram_order sram_order_wide; do \
		rumur --threads 2 --output $(SRAM_MODEL)/$$model.c $(SRAM_MODEL)/$$model.m > /dev/null || exit 1; \
		cc -O2 -mcx16 -pthread -o $(SRAM_MODEL)/$$model $(SRAM_MODEL)/$$model.c || exit 1; \
		timeout 300 $(SRAM_MODEL)/$$model > $(SRAM_MODEL)/$$model.log; status=$$?; \
		echo "$$model:"; grep -a -A4 '^Status' $(SRAM_MODEL)/$$model.log; \
		test $$status -eq 0 || exit 1; \
		grep -q 'No error found' $(SRAM_MODEL)/$$model.log || exit 1; \
	done
	for entry in $(SRAM_MODEL_SWITCHES); do \
		base=$${entry%%:*}; rest=$${entry#*:}; switch=$${rest%%:*}; expected=$${rest#*:}; \
		sed "s/^  $$switch: true;/  $$switch: false;/" $(SRAM_MODEL)/$$base.m > $(SRAM_MODEL)/without_$$switch.m; \
		grep -q "^  $$switch: false;" $(SRAM_MODEL)/without_$$switch.m || exit 1; \
		rumur --threads 2 --output $(SRAM_MODEL)/without_$$switch.c $(SRAM_MODEL)/without_$$switch.m \
			> /dev/null || exit 1; \
		cc -O2 -mcx16 -pthread -o $(SRAM_MODEL)/without_$$switch $(SRAM_MODEL)/without_$$switch.c || exit 1; \
		if timeout 300 $(SRAM_MODEL)/without_$$switch > $(SRAM_MODEL)/without_$$switch.log; then \
			echo "$$switch off: no counterexample"; exit 1; fi; \
		grep -a -A2 'error trace for the error' $(SRAM_MODEL)/without_$$switch.log | tail -n 1 \
			| tee $(SRAM_MODEL)/found; \
		grep -q "$$expected" $(SRAM_MODEL)/found || { echo "$$switch off: other error"; exit 1; }; \
	done

ooc-sram:
	flow/ooc_sram.sh

# both controllers behind the board's pins, outside CI
sram-pads:
	flow/pads_sram.sh
