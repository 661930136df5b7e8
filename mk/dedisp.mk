DEDISP_SOURCES := $(sort $(wildcard rtl/dedisp/*.v)) rtl/lib/credit_tx.v rtl/lib/pipe_copy.v rtl/lib/reset_copy.v
DEDISP_LINT := verilator --lint-only -Wall -Wno-PROCASSINIT -Irtl/include --top-module dedisp_engine
DEDISP_SEEDS ?= 1 2 3

.PHONY: lint-dedisp-run ooc-dedisp dedisp-full-run dedisp-xcheck-run

lint-dedisp-run:
	test -n "$(DEDISP_SOURCES)"
	$(DEDISP_LINT) $(DEDISP_SOURCES)
	$(DEDISP_LINT) -DFRB_REDUCED $(DEDISP_SOURCES)

CI_TESTS += lint-dedisp
result-lint-dedisp:
	scripts/run_test.sh lint-dedisp $(MAKE) --no-print-directory lint-dedisp-run

# the engine-unit runs never use up the credits inside a trial, so steps are never held
# apart there. the first run takes groups slowly enough that they are, and the second grants
# reads slowly enough that the stepper pauses for the loader queues
DEDISP_HOLD_BUILD := $(BUILD)/dedisp/hold

.PHONY: dedisp-hold-run
dedisp-hold-run: $(BUILD)/model/libfrbmodel.a
	@mkdir -p $(DEDISP_HOLD_BUILD)
	verilator --cc --exe --build -j 2 -Wno-fatal -Wno-lint -Wno-style -DFRB_REDUCED -Irtl/include \
		--top-module dedisp_engine --Mdir $(DEDISP_HOLD_BUILD) -o tb_engine \
		-CFLAGS "-std=c++17 -O2 -I$(CURDIR)/model/include" \
		-LDFLAGS "$(CURDIR)/$(BUILD)/model/libfrbmodel.a -pthread" \
		$(DEDISP_SOURCES) tb/unit/engine/tb_engine.cpp
	$(DEDISP_HOLD_BUILD)/tb_engine --seed=4 --grant-delay=-1 --latency=-1 --ready=10
	$(DEDISP_HOLD_BUILD)/tb_engine --seed=5 --grant-delay=20 --latency=-1 --ready=50 --blocks=2

CI_TESTS += dedisp-hold
result-dedisp-hold:
	scripts/run_test.sh dedisp-hold $(MAKE) --no-print-directory dedisp-hold-run

# timing of the engine alone at full size on three seeds side by side, outside ci
ooc-dedisp:
	flow/ooc_dedisp.sh $(DEDISP_SEEDS)

# one full-size block against the model, outside ci (about a minute)
$(BUILD)/dedisp/full/Vdedisp_engine: $(DEDISP_SOURCES) tb/dedisp_dev/tb_full.cpp model/src/back/ring.cpp model/src/back/engine.cpp
	verilator --cc --exe --build -O2 -j 2 -Irtl/include --top-module dedisp_engine --Mdir $(BUILD)/dedisp/full \
	    -CFLAGS "-O2 -std=c++17 -I$(CURDIR)/model/include" $(DEDISP_SOURCES) $(CURDIR)/tb/dedisp_dev/tb_full.cpp \
	    $(CURDIR)/model/src/back/ring.cpp $(CURDIR)/model/src/back/engine.cpp

dedisp-full-run: $(BUILD)/dedisp/full/Vdedisp_engine
	$< 32700

# four-state check that no control output is unknown after reset, outside ci (about three minutes)
dedisp-xcheck-run:
	mkdir -p $(BUILD)/dedisp
	iverilog -g2012 -DFRB_REDUCED -Irtl/include -o $(BUILD)/dedisp/xcheck.vvp -s tb_xcheck tb/dedisp_dev/tb_xcheck.v $(DEDISP_SOURCES) rtl/lib/credit_rx.v
	vvp -n $(BUILD)/dedisp/xcheck.vvp | tee $(BUILD)/dedisp/xcheck.log
	grep -q '^PASS' $(BUILD)/dedisp/xcheck.log
