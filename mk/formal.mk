FORMAL_BUILD := $(BUILD)/formal

.PHONY: credit-formal

# the credit count of a boundary is proved, at a depth of 6 and at the 16 of the candidate
# stream, and order is checked to a bound; a source that starts with one credit too many,
# and a queue store cut to DEPTH words, must fail
credit-formal:
	rm -rf $(FORMAL_BUILD)/credit
	mkdir -p $(FORMAL_BUILD)/credit
	cp formal/credit/credit_link.sby formal/credit/credit_link.sv $(FORMAL_BUILD)/credit/
	sed -i 's|^\.\./\.\./rtl/lib/|$(abspath rtl/lib)/|' $(FORMAL_BUILD)/credit/credit_link.sby
	cd $(FORMAL_BUILD)/credit && sby -f credit_link.sby good order wide > sby.log 2>&1; \
		grep 'DONE' sby.log; grep -q 'credit_link_good.*DONE (PASS' sby.log && \
		grep -q 'credit_link_order.*DONE (PASS' sby.log && \
		grep -q 'credit_link_wide.*DONE (PASS' sby.log
	cd $(FORMAL_BUILD)/credit && sby -f credit_link.sby bad > sby_bad.log 2>&1; \
		grep 'DONE' sby_bad.log; grep -q 'credit_link_bad.*DONE (FAIL' sby_bad.log
	mkdir -p $(FORMAL_BUILD)/credit/short
	sed 's/store \[0:(1 << ABITS) - 1\]/store [0:DEPTH-1]/' rtl/lib/credit_rx.v > $(FORMAL_BUILD)/credit/short/credit_rx.v
	grep -q 'store \[0:DEPTH-1\]' $(FORMAL_BUILD)/credit/short/credit_rx.v
	sed 's|^$(abspath rtl/lib)/credit_rx.v|$(abspath $(FORMAL_BUILD))/credit/short/credit_rx.v|' \
		$(FORMAL_BUILD)/credit/credit_link.sby > $(FORMAL_BUILD)/credit/short/credit_link.sby
	cp formal/credit/credit_link.sv $(FORMAL_BUILD)/credit/short/
	cd $(FORMAL_BUILD)/credit/short && sby -f credit_link.sby order > sby_short.log 2>&1; \
		grep 'DONE' sby_short.log; grep -q 'credit_link_order.*DONE (FAIL' sby_short.log

CI_TESTS += credit-formal
result-credit-formal:
	scripts/run_test.sh credit-formal $(MAKE) --no-print-directory credit-formal
