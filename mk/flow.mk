FLOW_DIR ?= build/flow
COMMITTED_SEED := 1
SEED ?= $(COMMITTED_SEED)
FULL_SEEDS := 1 2 3 4
export FLOW_DIR

.PHONY: synth floorplan pnr bit synth-check flow-full flow-settings-run flow-reports-bad-run shared-builds-run \
	$(addprefix flow-seed-,$(FULL_SEEDS))

synth:
	flow/synth.sh

# the regions without placing: the floorplan packs the netlist itself when nextpnr runs it alone
floorplan:
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json $(FLOW_DIR)/frb_top.json --lpf constraints/frb.lpf \
		--run flow/floorplan.py -l $(FLOW_DIR)/floorplan.log > $(FLOW_DIR)/floorplan.txt || { cat $(FLOW_DIR)/floorplan.txt; exit 1; }
	grep '^floorplan' $(FLOW_DIR)/floorplan.txt

pnr:
	flow/pnr.sh $(SEED)

bit:
	ecppack --compress --input $(FLOW_DIR)/seed$(SEED)/frb_top.config --bit $(FLOW_DIR)/seed$(SEED)/frb_top.bit

# ci cannot afford place and route, so it stops after packing. It writes to its own folder,
# because a full run reads build/flow/frb_top.json for as long as its seeds are starting.
# The unit plan of the floorplan is not applied and does not fit the present netlist, so it
# is not run here; flow-reports-bad runs its bad case.
synth-check:
	FLOW_DIR=$(FLOW_DIR)/check flow/synth.sh
	FLOW_DIR=$(FLOW_DIR)/check flow/pack.sh

# the committed flow must pass, and every planted fault of the bad flow must be reported
FLOW_BAD := tests/cases/flow_bad
FLOW_BAD_TAGS := device package speed placer seed widelut allow frequency unplanned unclocked floorplan
flow-settings-run:
	mkdir -p $(FLOW_DIR)
	python3 scripts/check_flow.py
	! python3 scripts/check_flow.py --scripts $(FLOW_BAD) --make $(FLOW_BAD)/flow.mk \
		--lpf $(FLOW_BAD)/frb.lpf > $(FLOW_DIR)/flow_settings_bad.log
	cat $(FLOW_DIR)/flow_settings_bad.log
	for tag in $(FLOW_BAD_TAGS); do grep -q "^ERROR \[$$tag\]" $(FLOW_DIR)/flow_settings_bad.log || { echo "not reported: $$tag"; exit 1; }; done

# cut-down logs with planted faults; a log that stops before the end of routing must fail too
flow-reports-bad-run:
	mkdir -p $(FLOW_DIR)
	! python3 scripts/check_crossings.py tests/cases/crossings_bad.log > $(FLOW_DIR)/crossings_bad.log
	cat $(FLOW_DIR)/crossings_bad.log
	for tag in bound unlisted clock; do grep -q "^ERROR \[$$tag\]" $(FLOW_DIR)/crossings_bad.log || { echo "not reported: $$tag"; exit 1; }; done
	! python3 scripts/check_crossings.py tests/cases/crossings_unrouted.log > $(FLOW_DIR)/crossings_unrouted.log
	grep -q "^ERROR \[log\] .* no end of routing" $(FLOW_DIR)/crossings_unrouted.log
	python3 scripts/check_crossings.py tests/cases/crossings_remap.log --netlist tests/cases/crossings_remap.json \
		> $(FLOW_DIR)/crossings_remap.log
	grep -Eq "^sys +sys +6\.90 .*one domain .*PASS$$" $(FLOW_DIR)/crossings_remap.log
	grep -Eq "^chan +chan +7\.40 .*one domain .*PASS$$" $(FLOW_DIR)/crossings_remap.log
	! python3 scripts/check_crossings.py tests/cases/crossings_remap.log > $(FLOW_DIR)/crossings_remap_alone.log
	grep -q "^ERROR \[netlist\]" $(FLOW_DIR)/crossings_remap_alone.log
	! python3 scripts/check_crossings.py tests/cases/crossings_remap_bad.log --netlist tests/cases/crossings_remap_bad.json \
		> $(FLOW_DIR)/crossings_remap_bad.log
	cat $(FLOW_DIR)/crossings_remap_bad.log
	for tag in intra masked hidden bound; do grep -q "^ERROR \[$$tag\]" $(FLOW_DIR)/crossings_remap_bad.log || { echo "not reported: $$tag"; exit 1; }; done
	! grep -q "^ERROR \[bound\] sys -> chan" $(FLOW_DIR)/crossings_remap_bad.log
	grep -q "^ERROR \[intra\] paths between multipliers" $(FLOW_DIR)/crossings_remap_bad.log
	python3 scripts/check_pulls.py tests/cases/pulls_good.config
	! python3 scripts/check_pulls.py tests/cases/pulls_bad.config > $(FLOW_DIR)/pulls_bad.log
	cat $(FLOW_DIR)/pulls_bad.log
	grep -q '^ERROR phy_mdio on C22: PULLMODE UP in the LPF' $(FLOW_DIR)/pulls_bad.log
	! python3 scripts/pnr_report.py --log tests/cases/pnr_bad/pnr.log tests/cases/pnr_bad/report.json \
		> $(FLOW_DIR)/pnr_report_bad.log
	cat $(FLOW_DIR)/pnr_report_bad.log
	grep -q "^ERROR clock .*spi_clk has no constraint" $(FLOW_DIR)/pnr_report_bad.log
	grep -q "^ERROR hold violations after routing: 2" $(FLOW_DIR)/pnr_report_bad.log
	mkdir -p $(FLOW_DIR)/floorplan_bad
	yosys -q -p "read_verilog tests/cases/floorplan_bad.v; synth_ecp5 -nowidelut -top frb_top -json $(FLOW_DIR)/floorplan_bad/frb_top.json"
	! FLOW_DIR=$(FLOW_DIR)/floorplan_bad nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
		--json $(FLOW_DIR)/floorplan_bad/frb_top.json --run flow/floorplan.py > $(FLOW_DIR)/floorplan_bad.log 2>&1
	grep '^ERROR' $(FLOW_DIR)/floorplan_bad.log
	grep -q "^ERROR \[missing\] u_sifter " $(FLOW_DIR)/floorplan_bad.log
	grep -q "^ERROR \[chain\] a carry chain of u_cap_a " $(FLOW_DIR)/floorplan_bad.log
	grep -q "^ERROR \[blocks\] engine needs 220 DP16KD" $(FLOW_DIR)/floorplan_bad.log

# a binary that two tests build in their own sub-makes must be built once, before both
shared-builds-run:
	mkdir -p $(FLOW_DIR)
	python3 scripts/check_shared_builds.py
	! python3 scripts/check_shared_builds.py --makefile tests/cases/shared_builds_bad/Makefile \
		> $(FLOW_DIR)/shared_builds_bad.log
	cat $(FLOW_DIR)/shared_builds_bad.log
	grep -q '^SHARED build/tb/sim: built inside result-run-b' $(FLOW_DIR)/shared_builds_bad.log

CI_TESTS += synth-check flow-settings flow-reports-bad shared-builds
result-synth-check:
	scripts/run_test.sh synth-check $(MAKE) --no-print-directory synth-check

result-flow-settings:
	scripts/run_test.sh flow-settings $(MAKE) --no-print-directory flow-settings-run

result-flow-reports-bad:
	scripts/run_test.sh flow-reports-bad $(MAKE) --no-print-directory flow-reports-bad-run

result-shared-builds:
	scripts/run_test.sh shared-builds $(MAKE) --no-print-directory shared-builds-run

# the committed seed must pass, and so must one of the other three
$(addprefix flow-seed-,$(FULL_SEEDS)): flow-seed-%:
	THREADS=3 flow/pnr.sh $* > $(FLOW_DIR)/seed$*.out 2>&1; echo $$? > $(FLOW_DIR)/seed$*.rc

flow-full:
	flow/synth.sh
	$(MAKE) --no-print-directory -j4 $(addprefix flow-seed-,$(FULL_SEEDS))
	@for s in $(FULL_SEEDS); do \
		echo "seed $$s exit $$(cat $(FLOW_DIR)/seed$$s.rc)"; \
		cat $(FLOW_DIR)/seed$$s/summary.txt $(FLOW_DIR)/seed$$s/crossings.txt $(FLOW_DIR)/seed$$s/pulls.txt || true; \
	done
	test "$$(cat $(FLOW_DIR)/seed$(COMMITTED_SEED).rc)" = 0
	test "$$(for s in $(filter-out $(COMMITTED_SEED),$(FULL_SEEDS)); do cat $(FLOW_DIR)/seed$$s.rc; done | grep -cx 0)" -ge 1
	$(MAKE) --no-print-directory bit SEED=$(COMMITTED_SEED)

full: flow-full
