ETH_BUILD := $(BUILD)/eth
ETH_RTL := $(sort $(wildcard rtl/eth/*.v)) rtl/lib/sync_bit.v rtl/lib/reset_copy.v rtl/lib/pipe_copy.v \
	rtl/lib/credit_rx.v
ETH_SIM_MODELS := rtl/io/ecp5_models.v
ETH_LINT := verilator --lint-only -Wall -Wno-PINCONNECTEMPTY -Wno-PROCASSINIT -Wno-SYNCASYNCNET \
	-DFRB_SIM --timescale 1ps/1ps -Irtl/include -Irtl/lib -Irtl/eth

.PHONY: lint-eth-run eth-dev-run eth-dev-bad-run eth-mdio-run eth-mdio-bad-run model-eth ooc-eth

lint-eth-run:
	$(ETH_LINT) --top-module eth_top $(ETH_SIM_MODELS) $(ETH_RTL)
	$(ETH_LINT) -DFRB_REDUCED --top-module eth_top $(ETH_SIM_MODELS) $(ETH_RTL)

ETH_TB := $(ETH_BUILD)/tb/Veth_top
ETH_MODEL_LIB := $(BUILD)/model/libfrbmodel.a

$(ETH_TB): tb/eth_dev/tb_eth.cpp $(ETH_RTL) $(ETH_SIM_MODELS) $(ETH_MODEL_LIB)
	@mkdir -p $(ETH_BUILD)/tb
	verilator --cc --exe --build -j 2 --top-module eth_top -DFRB_REDUCED --timescale 1ps/1ps \
		--public-flat-rw --x-assign unique --x-initial unique -Wno-fatal \
		-Irtl/include -Irtl/lib -Irtl/eth $(ETH_SIM_MODELS) $(ETH_RTL) $(abspath tb/eth_dev/tb_eth.cpp) \
		-CFLAGS "-std=c++17 -O2 -DFRB_REDUCED -I$(abspath model/include)" \
		-LDFLAGS "$(abspath $(ETH_MODEL_LIB)) -pthread" \
		--Mdir $(ETH_BUILD)/tb -o Veth_top

# the phy clock runs fast, slow and far off against sys
eth-dev-run: $(ETH_TB)
	set -e; for ppm in 100 -100 -300; do $(ETH_TB) +ppm=$$ppm; done

# a candidate whose flags differ from the model's must fail the payload check
eth-dev-bad-run: $(ETH_TB)
	! $(ETH_TB) +corrupt > $(ETH_BUILD)/eth-dev-bad.log
	cat $(ETH_BUILD)/eth-dev-bad.log
	grep -q '^FAIL eth_dev' $(ETH_BUILD)/eth-dev-bad.log
	grep -q 'candidate payload differs from the model' $(ETH_BUILD)/eth-dev-bad.log

# phy management against a phy model, at a short and the longest phy output delay
ETH_MDIO_TB := $(ETH_BUILD)/tb_mdio.vvp

$(ETH_MDIO_TB): tb/eth_dev/tb_mdio.v rtl/eth/mdio_master.v rtl/eth/eth_mdio_pad.v rtl/eth/reg_file.v rtl/lib/reset_copy.v \
		rtl/lib/sync_bit.v
	@mkdir -p $(ETH_BUILD)
	iverilog -g2005 -Wall -Wno-timescale -Irtl/include -o $@ $^

eth-mdio-run: $(ETH_MDIO_TB)
	set -e; for delay in 10000 300000; do \
		vvp -n $< +phy_delay_ps=$$delay > $(ETH_BUILD)/eth-mdio-$$delay.log; \
		cat $(ETH_BUILD)/eth-mdio-$$delay.log; \
		grep -q '^PASS mdio_master' $(ETH_BUILD)/eth-mdio-$$delay.log; \
		if grep -q '^ERROR' $(ETH_BUILD)/eth-mdio-$$delay.log; then exit 1; fi; \
	done

# a phy that drives each bit 520 ns after the rising edge, past the sample point, must fail
eth-mdio-bad-run: $(ETH_MDIO_TB)
	vvp -n $< +phy_delay_ps=520000 > $(ETH_BUILD)/eth-mdio-bad.log; cat $(ETH_BUILD)/eth-mdio-bad.log
	grep -q '^FAIL mdio_master' $(ETH_BUILD)/eth-mdio-bad.log
	grep -q '^ERROR read data of register 4' $(ETH_BUILD)/eth-mdio-bad.log

CI_TESTS += lint-eth eth-dev eth-dev-bad eth-mdio eth-mdio-bad

result-lint-eth:
	scripts/run_test.sh lint-eth $(MAKE) --no-print-directory lint-eth-run

result-eth-dev: $(ETH_TB)
	scripts/run_test.sh eth-dev $(MAKE) --no-print-directory eth-dev-run

result-eth-dev-bad: $(ETH_TB)
	scripts/run_test.sh eth-dev-bad $(MAKE) --no-print-directory eth-dev-bad-run

result-eth-mdio: $(ETH_MDIO_TB)
	scripts/run_test.sh eth-mdio $(MAKE) --no-print-directory eth-mdio-run

result-eth-mdio-bad: $(ETH_MDIO_TB)
	scripts/run_test.sh eth-mdio-bad $(MAKE) --no-print-directory eth-mdio-bad-run

# register protocol model, outside CI. Each design choice turned off must give its
# counterexample.
ETH_MODEL := $(ETH_BUILD)/model
ETH_MODEL_CHOICES := OLD_SESSION_DEAD:old.session.executed STORED_REPLY:request.executed.twice \
	HOST_CHECKS_EPOCH:self-reset.executed.twice

model: model-eth

model-eth:
	mkdir -p $(ETH_MODEL)
	rumur --threads 2 --deadlock-detection stuck formal/reg_protocol.m --output $(ETH_MODEL)/reg_protocol.c
	cc -O2 -mcx16 -pthread -o $(ETH_MODEL)/reg_protocol $(ETH_MODEL)/reg_protocol.c
	timeout 300 $(ETH_MODEL)/reg_protocol > $(ETH_MODEL)/reg_protocol.log; \
		status=$$?; grep -a -A4 '^Status' $(ETH_MODEL)/reg_protocol.log; test $$status -eq 0
	grep -q 'No error found' $(ETH_MODEL)/reg_protocol.log
	for entry in $(ETH_MODEL_CHOICES); do \
		choice=$${entry%%:*}; expected=$${entry#*:}; \
		sed "s/^  $$choice: true;/  $$choice: false;/" formal/reg_protocol.m > $(ETH_MODEL)/without_$$choice.m; \
		grep -q "^  $$choice: false;" $(ETH_MODEL)/without_$$choice.m || exit 1; \
		rumur --threads 2 --deadlock-detection stuck $(ETH_MODEL)/without_$$choice.m \
			--output $(ETH_MODEL)/without_$$choice.c > /dev/null || exit 1; \
		cc -O2 -mcx16 -pthread -o $(ETH_MODEL)/without_$$choice $(ETH_MODEL)/without_$$choice.c || exit 1; \
		if timeout 300 $(ETH_MODEL)/without_$$choice > $(ETH_MODEL)/without_$$choice.log; then \
			echo "$$choice off: no counterexample"; exit 1; fi; \
		grep -a -A2 'error trace for the error' $(ETH_MODEL)/without_$$choice.log | tail -n 1 | tee $(ETH_MODEL)/found; \
		grep -q "$$expected" $(ETH_MODEL)/found || { echo "$$choice off: other error"; exit 1; }; \
	done

ooc-eth:
	flow/ooc_eth.sh
