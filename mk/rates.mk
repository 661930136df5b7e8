# full-size rate runs, outside CI; make -j3 rates runs three at a time
RATES_BUILD := $(BUILD)/rates
RATES_VERILATOR := verilator --binary --timing -O2 -j 3 -Wno-fatal -Wno-lint -Wno-style -Irtl/include -CFLAGS -O2

RATES_BACK_RTL := $(sort $(wildcard rtl/dedisp/*.v)) $(sort $(wildcard rtl/sram/*.v)) \
	$(sort $(wildcard rtl/lib/*.v)) $(sort $(wildcard rtl/eth/*.v)) rtl/io/ecp5_models.v
RATES_BACK := $(RATES_BUILD)/back/Vback_rates

RATES_CAPTURE_RTL := rtl/io/ecp5_models.v rtl/io/adc_capture.v rtl/io/adc_align.v rtl/io/capture_fifo.v rtl/io/cdc_bus.v \
	rtl/io/cdc_pulse.v rtl/lib/sync_bit.v rtl/lib/reset_sync.v rtl/lib/reset_copy.v rtl/lib/pipe_copy.v rtl/lib/gray_to_bin.v \
	rtl/chan/chan_join.v
RATES_CAPTURE := $(RATES_BUILD)/capture/Vcapture_rates
RATES_CAPTURE_MS ?= 100

RATES_LATENCY_RTL := $(RATES_BACK_RTL) $(sort $(wildcard rtl/search/*.v))
RATES_LATENCY := $(RATES_BUILD)/latency/Vback_latency
RATES_LATENCY_MS ?= 500

RATES_FRONT_RTL := rtl/io/ecp5_models.v rtl/io/adc_capture.v rtl/io/adc_align.v rtl/io/capture_fifo.v rtl/io/cdc_bus.v \
	rtl/io/cdc_pulse.v rtl/io/clock_reset.v rtl/io/clock_monitor.v rtl/lib/sync_bit.v rtl/lib/reset_sync.v \
	rtl/lib/gray_to_bin.v rtl/lib/async_fifo.v rtl/lib/ram_sdp.v rtl/lib/credit_rx.v rtl/lib/credit_tx.v \
	rtl/lib/reset_copy.v rtl/lib/pipe_copy.v $(sort $(wildcard rtl/chan/*.v)) $(sort $(wildcard rtl/sys/*.v))
RATES_FRONT := $(RATES_BUILD)/front/Vfront_resume
RATES_RESUME_MS ?= 10

# the whole chain from the ADC pins to the RGMII pins, with the model's injector on DPI
RATES_CHAIN_DIRS := top io chan sys sram dedisp search eth lib
RATES_CHAIN_RTL := $(foreach dir,$(RATES_CHAIN_DIRS),$(wildcard rtl/$(dir)/*.v))
RATES_CHAIN_FRAMES := $(RATES_BUILD)/chain/frames.txt
RATES_CHAIN_DM ?= 1000
RATES_CHAIN_ARGS ?=
RATES_CHAIN_BOTH_ARGS ?=
RATES_CHAIN_THREADS ?= 1
RATES_CHAIN_JOBS ?= 2
RATES_CHAIN_PGO ?= 0
RATES_CHAIN_TRAIN_MS ?= 3
RATES_CHAIN_VERILATE = verilator --binary --timing -O3 --threads $(RATES_CHAIN_THREADS) -j $(RATES_CHAIN_JOBS) --timescale-override 1ns/1fs \
	-DFRB_SIM -Irtl/include -Wno-fatal -Wno-lint -Wno-style --top-module chain_full \
	$(foreach dir,$(RATES_CHAIN_DIRS),-y rtl/$(dir)) tb/rates/chain_full.sv tb/models/sram_model.v \
	rtl/io/ecp5_models.v rtl/sram/sram_io.v tb/rates/chain_stimulus.cpp \
	-CFLAGS "-O2 -std=c++17 -I$(abspath model/include)" -LDFLAGS "$(abspath $(MODEL_LIB)) -pthread" -o Vchain_full
RATES_CHAIN_DEPS := tb/rates/chain_full.sv tb/rates/chain_stimulus.cpp tb/models/sram_model.v $(RATES_CHAIN_RTL) \
	rtl/include/frb_config.vh gen/tables/delay_table.hex $(MODEL_LIB)
ifeq ($(RATES_CHAIN_PGO),1)
RATES_CHAIN := $(RATES_BUILD)/chain/pgo/Vchain_full
else
RATES_CHAIN := $(RATES_BUILD)/chain/obj/Vchain_full
endif

RATES_RUNS := back-block back-cutout256 back-cutout512 capture-0ppm capture-p100ppm capture-m100ppm \
	latency-worst latency-first latency-early latency-bright resume

.PHONY: rates rates-bad rates-chain rates-chain-bad rates-chain-both rates-chain-both-bad \
	$(addprefix rates-,$(RATES_RUNS))

$(RATES_LATENCY): tb/rates/back_latency.sv tb/models/sram_model.v $(RATES_LATENCY_RTL) rtl/include/frb_config.vh \
		gen/tables/delay_table.hex
	mkdir -p $(RATES_BUILD)/latency
	$(RATES_VERILATOR) --timescale 1ns/1ps --top-module back_latency -Mdir $(RATES_BUILD)/latency/obj \
		-o ../Vback_latency tb/rates/back_latency.sv tb/models/sram_model.v $(RATES_LATENCY_RTL)

$(RATES_FRONT): tb/rates/front_resume.sv $(RATES_FRONT_RTL) rtl/include/frb_config.vh
	mkdir -p $(RATES_BUILD)/front
	$(RATES_VERILATOR) -DFRB_SIM --timescale 1ps/1fs --top-module front_resume -Mdir $(RATES_BUILD)/front/obj \
		-o ../Vfront_resume tb/rates/front_resume.sv $(RATES_FRONT_RTL)

$(RATES_BACK): tb/rates/back_rates.sv tb/models/sram_model.v $(RATES_BACK_RTL) rtl/include/frb_config.vh
	mkdir -p $(RATES_BUILD)/back
	$(RATES_VERILATOR) --timescale 1ns/1ps --top-module back_rates -Mdir $(RATES_BUILD)/back/obj -o ../Vback_rates \
		tb/rates/back_rates.sv tb/models/sram_model.v $(RATES_BACK_RTL)

$(RATES_CAPTURE): tb/rates/capture_rates.sv $(RATES_CAPTURE_RTL)
	mkdir -p $(RATES_BUILD)/capture
	$(RATES_VERILATOR) --timescale 1ps/1fs --top-module capture_rates -Mdir $(RATES_BUILD)/capture/obj \
		-o ../Vcapture_rates tb/rates/capture_rates.sv $(RATES_CAPTURE_RTL)

$(RATES_BUILD)/chain/obj/Vchain_full: $(RATES_CHAIN_DEPS)
	mkdir -p $(RATES_BUILD)/chain
	$(RATES_CHAIN_VERILATE) --Mdir $(RATES_BUILD)/chain/obj

# With RATES_CHAIN_PGO=1 the binary is built with profile feedback. An instrumented build runs
# the first RATES_CHAIN_TRAIN_MS of a run without a burst, which ends on its time limit, and
# its objects are then compiled again from the profile. Code the training did not reach keeps
# the usual optimization.
$(RATES_BUILD)/chain/pgo/Vchain_full: $(RATES_CHAIN_DEPS) $(RATES_CHAIN_FRAMES)
	rm -rf $(RATES_BUILD)/chain/pgo
	$(RATES_CHAIN_VERILATE) -CFLAGS -fprofile-generate -LDFLAGS -fprofile-generate --Mdir $(RATES_BUILD)/chain/pgo
	$@ +snr=0 +off_ms=0 +frames=$(RATES_CHAIN_FRAMES) +max_ms=$(RATES_CHAIN_TRAIN_MS) \
		> $(RATES_BUILD)/chain/train.log 2>&1; grep -q 'run stopped at' $(RATES_BUILD)/chain/train.log
	ls $(RATES_BUILD)/chain/pgo/*.gcda
	rm -f $(RATES_BUILD)/chain/pgo/*.o $(RATES_BUILD)/chain/pgo/*.a $(RATES_BUILD)/chain/pgo/*.gch $@
	$(RATES_CHAIN_VERILATE) -CFLAGS "-fprofile-use -fprofile-partial-training -Wno-missing-profile" \
		--Mdir $(RATES_BUILD)/chain/pgo

$(RATES_CHAIN_FRAMES): tb/rates/chain_host.py tb/top/run_top.py
	mkdir -p $(dir $@)
	python3 tb/rates/chain_host.py --out $@

# each run keeps its log and exit status, and the summary decides
rates-back-block: $(RATES_BACK)
	$(RATES_BACK) +mode=block > $(RATES_BUILD)/$(@:rates-%=%).log 2>&1; echo "exit $$?" >> $(RATES_BUILD)/$(@:rates-%=%).log

rates-back-cutout256 rates-back-cutout512: $(RATES_BACK)
	$(RATES_BACK) +mode=cutout +len=$(@:rates-back-cutout%=%) > $(RATES_BUILD)/$(@:rates-%=%).log 2>&1; \
		echo "exit $$?" >> $(RATES_BUILD)/$(@:rates-%=%).log

rates-capture-0ppm rates-capture-p100ppm rates-capture-m100ppm: $(RATES_CAPTURE)
	ppm=$(subst p,,$(subst m,-,$(@:rates-capture-%ppm=%))); \
		$(RATES_CAPTURE) +ppm=$$ppm +ms=$(RATES_CAPTURE_MS) > $(RATES_BUILD)/$(@:rates-%=%).log 2>&1; \
		echo "exit $$?" >> $(RATES_BUILD)/$(@:rates-%=%).log

# a burst at DM 1,000 whose cluster is carried into the next block (the worst point), one at
# the first sample of a block, and the latest one that is released in its own block
rates-latency-worst rates-latency-first rates-latency-early: $(RATES_LATENCY)
	offset=$(if $(findstring worst,$@),441,$(if $(findstring first,$@),0,440)); \
		$(RATES_LATENCY) +offset=$$offset +target_ms=$(RATES_LATENCY_MS) > $(RATES_BUILD)/$(@:rates-%=%).log 2>&1; \
		echo "exit $$?" >> $(RATES_BUILD)/$(@:rates-%=%).log

# a burst at the clipping level 150 trials below the top, whose cluster reaches 175 samples
# past it, placed two samples later than the earliest carried one
rates-latency-bright: $(RATES_LATENCY)
	$(RATES_LATENCY) +offset=331 +trial=18083 +height=191 +target_ms=$(RATES_LATENCY_MS) \
		> $(RATES_BUILD)/$(@:rates-%=%).log 2>&1; echo "exit $$?" >> $(RATES_BUILD)/$(@:rates-%=%).log

rates-resume: $(RATES_FRONT)
	$(RATES_FRONT) +limit_ms=$(RATES_RESUME_MS) > $(RATES_BUILD)/$(@:rates-%=%).log 2>&1; \
		echo "exit $$?" >> $(RATES_BUILD)/$(@:rates-%=%).log

# one burst near the top DM through the whole chain, then clock A stopped for 50 ms and
# returned at 1.25 times its amplitude; hours at full size (see the rate runs document). The
# candidates are then compared with the model's on the same codes.
rates-chain: $(RATES_CHAIN) $(RATES_CHAIN_FRAMES) $(MODEL_BUILD)/bin/frb_model
	stdbuf -oL $(RATES_CHAIN) +dm=$(RATES_CHAIN_DM) +frames=$(RATES_CHAIN_FRAMES) +latency_ms=$(RATES_LATENCY_MS) \
		+resume_ms=$(RATES_RESUME_MS) $(RATES_CHAIN_ARGS) > $(RATES_BUILD)/chain.log 2>&1; simulated=$$?; \
		python3 tb/rates/chain_model.py --log $(RATES_BUILD)/chain.log --model $(MODEL_BUILD)/bin/frb_model \
		--work $(RATES_BUILD)/chain/model >> $(RATES_BUILD)/chain.log 2>&1; compared=$$?; \
		echo "exit $$((simulated | compared))" >> $(RATES_BUILD)/chain.log
	grep -a '^RATE\|^ERROR\|^FAIL\|^PASS' $(RATES_BUILD)/chain.log
	grep -q '^PASS chain_full' $(RATES_BUILD)/chain.log && grep -q '^exit 0$$' $(RATES_BUILD)/chain.log

rates: $(addprefix rates-,$(RATES_RUNS))
	@status=0; for run in $(RATES_RUNS); do \
		log=$(RATES_BUILD)/$$run.log; \
		echo "== $$run"; grep -a '^RATE\|^ERROR\|^FAIL' $$log; \
		if grep -q '^PASS' $$log && grep -q '^exit 0$$' $$log; then echo "$$run: pass"; \
		else echo "$$run: FAIL"; status=1; fi; \
	done; exit $$status

# bad inputs that every check must reject: a changed ring byte, spectra faster than the
# writer can store them, a cutout queue cut short, ADC clocks 3 % fast, and latency and resume
# limits below the figures (the resume case warms its statistics after one sample)
rates-bad: $(RATES_BACK) $(RATES_CAPTURE) $(RATES_LATENCY) $(RATES_FRONT)
	! $(RATES_BACK) +mode=block +corrupt +limit=200000 > $(RATES_BUILD)/bad-corrupt.log 2>&1
	grep -q '^ERROR.*S(0, 32700)' $(RATES_BUILD)/bad-corrupt.log
	! $(RATES_BACK) +mode=block +period=200 +limit=200000 > $(RATES_BUILD)/bad-period.log 2>&1
	grep -q '^ERROR.*offered before the previous one was committed' $(RATES_BUILD)/bad-period.log
	! $(RATES_BACK) +mode=cutout +limit=500000 > $(RATES_BUILD)/bad-queue.log 2>&1
	grep -q '^ERROR.*queue of cutouts did not finish' $(RATES_BUILD)/bad-queue.log
	! $(RATES_CAPTURE) +ppm=30000 +ms=2 > $(RATES_BUILD)/bad-capture.log 2>&1
	grep -q '^RATE FIFO overflows.*MISSED' $(RATES_BUILD)/bad-capture.log
	! $(RATES_LATENCY) +offset=440 +target_ms=50 > $(RATES_BUILD)/bad-latency.log 2>&1
	grep -q '^RATE candidate latency.*MISSED' $(RATES_BUILD)/bad-latency.log
	! $(RATES_FRONT) +shift=0 +rounds=1 +first_off_ms=2 +limit_ms=1 > $(RATES_BUILD)/bad-resume.log 2>&1
	grep -q '^RATE resume.*MISSED' $(RATES_BUILD)/bad-resume.log
	@echo "rates-bad: every bad input rejected"

# the whole chain with a burst at DM 30, a stop of 20 ms and limits below its figures, about
# 1.5 hours, then its model comparison given the burst one sample late
rates-chain-bad: $(RATES_CHAIN) $(RATES_CHAIN_FRAMES) $(MODEL_BUILD)/bin/frb_model
	! $(RATES_CHAIN) +dm=30 +off_ms=20 +frames=$(RATES_CHAIN_FRAMES) +latency_ms=50 +resume_ms=1 \
		> $(RATES_BUILD)/bad-chain.log 2>&1
	grep -q '^RATE candidate latency, sweep.*MISSED' $(RATES_BUILD)/bad-chain.log
	grep -q '^RATE resume.*MISSED' $(RATES_BUILD)/bad-chain.log
	! python3 tb/rates/chain_model.py --log $(RATES_BUILD)/bad-chain.log --model $(MODEL_BUILD)/bin/frb_model \
		--work $(RATES_BUILD)/chain/model-wrong --wrong > $(RATES_BUILD)/bad-chain-model.log 2>&1
	grep -q '^FAIL candidate 0' $(RATES_BUILD)/bad-chain-model.log
	@echo "rates-chain-bad: every bad input rejected"

# Both ADC clocks stopped inside one integration, B 100 us after A, for 50 ms. A returns
# first, a PPS edge 2 ms later restores the count, and B returns 5 ms after A at 1.25 times its
# amplitude. No burst, so there is no candidate to compare with the model. About 300 ms of
# simulated time.
rates-chain-both: $(RATES_CHAIN) $(RATES_CHAIN_FRAMES)
	stdbuf -oL $(RATES_CHAIN) +both +snr=0 +frames=$(RATES_CHAIN_FRAMES) +resume_ms=$(RATES_RESUME_MS) \
		$(RATES_CHAIN_BOTH_ARGS) > $(RATES_BUILD)/chain-both.log 2>&1; echo "exit $$?" >> $(RATES_BUILD)/chain-both.log
	grep -a '^RATE\|^ERROR\|^FAIL\|^PASS' $(RATES_BUILD)/chain-both.log
	grep -q '^PASS chain_full' $(RATES_BUILD)/chain-both.log && grep -q '^exit 0$$' $(RATES_BUILD)/chain-both.log

# the same stop with a resume limit of 1 ms and the restoring PPS edge after the end of the run
rates-chain-both-bad: $(RATES_CHAIN) $(RATES_CHAIN_FRAMES)
	! $(RATES_CHAIN) +both +snr=0 +frames=$(RATES_CHAIN_FRAMES) +resume_ms=1 +restore_edge_ms=40 \
		> $(RATES_BUILD)/bad-chain-both.log 2>&1
	grep -q '^RATE resume, later clock.*MISSED' $(RATES_BUILD)/bad-chain-both.log
	grep -q '^ERROR.*the count was not restored' $(RATES_BUILD)/bad-chain-both.log
	@echo "rates-chain-both-bad: every bad input rejected"
