FFT_RTL := rtl/lib/ram_sdp.v rtl/lib/pipe_copy.v rtl/lib/reset_copy.v rtl/chan/fft_mult.v rtl/chan/fft_delay.v rtl/chan/fft_commute.v rtl/chan/fft_stage.v \
	rtl/chan/fft_input.v rtl/chan/fft_split.v rtl/chan/fft_unpack.v rtl/chan/fft_real512.v
SEARCH_RTL := rtl/lib/reset_copy.v rtl/lib/pipe_copy.v rtl/lib/credit_tx.v rtl/lib/credit_rx.v \
	rtl/search/search_fifo.v rtl/search/search_mult.v rtl/search/degraded_runs.v rtl/search/boxcar_snr.v \
	rtl/search/sifter.v
SEARCH_DEV_DIR := $(BUILD)/fftsearch/search_dev
SEARCH_DEV := $(SEARCH_DEV_DIR)/tb_search

.PHONY: lint-fft-run lint-search-run search-dev-run ooc-fft ooc-search

# both configurations, every warning fatal but the initial values of the address and reset copies
lint-fft-run:
	verilator --lint-only -Wall -Wno-PROCASSINIT -Irtl/include --top-module fft_real512 $(FFT_RTL)
	verilator --lint-only -Wall -Wno-PROCASSINIT -DFRB_REDUCED -Irtl/include --top-module fft_real512 $(FFT_RTL)

# the reset copies start in reset and are set asynchronously
SEARCH_LINT := verilator --lint-only -Wall -Wno-PROCASSINIT -Wno-SYNCASYNCNET -Irtl/include

lint-search-run:
	$(SEARCH_LINT) --top-module boxcar_snr $(SEARCH_RTL)
	$(SEARCH_LINT) -DFRB_REDUCED --top-module boxcar_snr $(SEARCH_RTL)
	$(SEARCH_LINT) --top-module sifter $(SEARCH_RTL)
	$(SEARCH_LINT) -DFRB_REDUCED --top-module sifter $(SEARCH_RTL)

CI_TESTS += lint-fft lint-search search-dev
result-lint-fft:
	scripts/run_test.sh lint-fft $(MAKE) --no-print-directory lint-fft-run

result-lint-search:
	scripts/run_test.sh lint-search $(MAKE) --no-print-directory lint-search-run

$(SEARCH_DEV): tb/search_dev/tb_search.cpp tb/search_dev/search_dev_top.v $(SEARCH_RTL) $(BUILD)/model/libfrbmodel.a
	@mkdir -p $(SEARCH_DEV_DIR)
	verilator --cc --exe --build -j 2 -Wno-fatal -DFRB_REDUCED -Irtl/include \
		--top-module search_dev_top --Mdir $(SEARCH_DEV_DIR) -o tb_search \
		-CFLAGS "-std=c++17 -O2 -I$(CURDIR)/model/include" \
		-LDFLAGS "$(CURDIR)/$(BUILD)/model/libfrbmodel.a -pthread" \
		tb/search_dev/search_dev_top.v $(SEARCH_RTL) $(CURDIR)/tb/search_dev/tb_search.cpp

# the cluster run must run the group credits out, and the same run without the cluster
# must fail that check. a cluster that spends a full raw-candidate bucket, a block after it
# cut to the budget and releases that find no credit must follow the model, and a model
# with another budget or burst must fail. the last run plants one wrong trial sum and must
# fail
search-dev-run: $(SEARCH_DEV)
	status=0; \
	$(SEARCH_DEV) --seed=1 || status=1; \
	$(SEARCH_DEV) --seed=2 --group-gap=-1 --ready=40 || status=1; \
	$(SEARCH_DEV) --seed=3 --start=0xfffffe00 --time-invalid --ready=70 || status=1; \
	$(SEARCH_DEV) --seed=4 --reset --group-gap=-1 || status=1; \
	$(SEARCH_DEV) --seed=6 --gap=1 || status=1; \
	$(SEARCH_DEV) --seed=7 --gap=0 --blocks=20 || status=1; \
	$(SEARCH_DEV) --seed=8 --group-gap=3 --noise-only --flat --blocks=3 --cluster --expect-stall || status=1; \
	$(SEARCH_DEV) --seed=9 --group-gap=-1 --blocks=8 --cluster --cluster-block=2 --expect-budget --expect-burst || status=1; \
	$(SEARCH_DEV) --seed=10 --gap=0 --ready=0 --expect-lost || status=1; \
	if $(SEARCH_DEV) --seed=9 --group-gap=-1 --blocks=8 --cluster --cluster-block=2 --model-budget=700 > $(SEARCH_DEV_DIR)/budget.log; then \
		echo "a model budget that differs from the rtl's went unnoticed"; status=1; \
	else \
		echo "budget difference caught:"; tail -n 3 $(SEARCH_DEV_DIR)/budget.log; \
	fi; \
	if $(SEARCH_DEV) --seed=9 --group-gap=-1 --blocks=8 --cluster --cluster-block=2 --model-burst=1400 > $(SEARCH_DEV_DIR)/burst.log; then \
		echo "a model burst that differs from the rtl's went unnoticed"; status=1; \
	else \
		echo "burst difference caught:"; tail -n 3 $(SEARCH_DEV_DIR)/burst.log; \
	fi; \
	if $(SEARCH_DEV) --seed=8 --group-gap=3 --noise-only --flat --blocks=3 --expect-stall > $(SEARCH_DEV_DIR)/no-stall.log; then \
		echo "a run without back-pressure passed the stall check"; status=1; \
	else \
		echo "run without back-pressure caught:"; tail -n 4 $(SEARCH_DEV_DIR)/no-stall.log; \
	fi; \
	if $(SEARCH_DEV) --seed=5 --blocks=6 --corrupt > $(SEARCH_DEV_DIR)/corrupt.log; then \
		echo "a corrupted trial sum went unnoticed"; status=1; \
	else \
		echo "corrupted trial sum caught:"; tail -n 3 $(SEARCH_DEV_DIR)/corrupt.log; \
	fi; \
	exit $$status

result-search-dev:
	scripts/run_test.sh search-dev $(MAKE) --no-print-directory search-dev-run

# out of context place and route, not in ci
ooc-fft:
	flow/ooc_fft.sh $(SEED)

ooc-search:
	flow/ooc_search.sh $(SEED)
