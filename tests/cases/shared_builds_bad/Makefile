BUILD ?= build
CI_TESTS := run-a run-b

.PHONY: ci-tests model-lib model-tools model-tests
ci-tests: $(addprefix result-,$(CI_TESTS))

$(BUILD)/tb/sim:
	mkdir -p $(BUILD)/tb && touch $@

run-a: $(BUILD)/tb/sim
	$(BUILD)/tb/sim

run-b: $(BUILD)/tb/sim
	! $(BUILD)/tb/sim +corrupt

# the binary is declared for the first test only
result-run-a: $(BUILD)/tb/sim
	scripts/run_test.sh run-a $(MAKE) --no-print-directory run-a

result-run-b:
	scripts/run_test.sh run-b $(MAKE) --no-print-directory run-b
