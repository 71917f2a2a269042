# Run from the repository after make eco-src: make -f tools/eco_test.mk eco-test
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 4
SEEDS ?= 1 2
OUT := $(ROOT)/build/eco/test
ECO_SRC := $(ROOT)/build/eco/src
FAULT_PATCH := $(ROOT)/tests/faults/read_gate_lane_run.patch

# SOURCES
RTL_NAMES := pte_pkg.sv $(filter-out pte_pkg.sv,$(notdir $(sort $(wildcard $(ROOT)/rtl/*.sv))))
RTL_eco := $(ECO_SRC)/rtl
RTL_release := $(ROOT)/rtl
RTL_fault := $(OUT)/fault_src/rtl
MODELS := $(ROOT)/models/fakeregfile_64x64.v $(ROOT)/models/fakeram_256x128.v
CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH := $(addprefix $(ECO_SRC)/tb/,pte_tb_pkg.sv pte_tb_clock.sv pte_tb_lane_tx.sv pte_tb_ahb.sv pte_read_clock_tb.sv)

# CASES
# The ECO must pass. Release 1.0 must fail on read clock edges alone, and the fault on read
# data alone, each with the bench's closing line, so that a build error never counts.
EXPECT_eco := PASS
EXPECT_release := READ_CLOCK
EXPECT_fault := READ_DATA
FAIL_LINES := READ_CLOCK READ_DATA SCENARIO

# run_case: case name
define run_case
	@for seed in $(SEEDS); do \
		dir=$(OUT)/$(1)_$$seed; log=$$dir/simulation.log; expect=$(EXPECT_$(1)); reasons=""; \
		mkdir -p $$dir; \
		printf '%s\n' $(addprefix $(RTL_$(1))/,$(RTL_NAMES)) $(MODELS) $(CELLS) $(BENCH) > $$dir/files.f; \
		echo "cd $$dir && poppy sim -f files.f --top pte_read_clock_tb --seed $$seed +seed=$$seed -nospecify --timescale 1ns/1ps --threads $(THREADS)"; \
		(cd $$dir && timeout 120 poppy sim -f files.f --top pte_read_clock_tb --seed $$seed +seed=$$seed \
			-nospecify --timescale 1ns/1ps --threads $(THREADS) > simulation.log 2>&1; echo $$? > status); \
		status=$$(cat $$dir/status); \
		grep -E "^(WINDOW .*disabled,|DISABLE|SLEEP|REJOIN|[0-9]+ reads checked)|FAIL" $$log; \
		if [ "$$expect" = PASS ]; then \
			[ "$$status" = 0 ] || reasons="$$reasons, exit $$status"; \
			grep -q "^READ CLOCK TEST PASS" $$log || reasons="$$reasons, no pass line"; \
		else \
			[ "$$status" != 0 ] || reasons="$$reasons, exit 0"; \
			[ "$$status" != 124 ] || reasons="$$reasons, time-out"; \
			grep -q "READ CLOCK TEST FAIL: [0-9]" $$log || reasons="$$reasons, no closing FAIL line from the bench"; \
			grep -q "$$expect FAIL" $$log || reasons="$$reasons, no $$expect failure"; \
		fi; \
		for check in $(FAIL_LINES); do \
			if [ "$$check" != "$$expect" ] && grep -q "$$check FAIL" $$log; then reasons="$$reasons, a $$check failure"; fi; \
		done; \
		if [ -z "$$reasons" ]; then echo "eco-test: $(1) seed $$seed as expected ($$expect)"; \
		else echo "eco-test: FAIL $(1) seed $$seed, expected $$expect: $${reasons#, }, see $$log"; touch $(OUT)/failed; fi; \
	done
endef

.PHONY: eco-test
eco-test:
	@test -f $(ECO_SRC)/tb/pte_read_clock_tb.sv || { echo "eco-test: FAIL, no bench in $(ECO_SRC) (make eco-src)"; exit 1; }
	@test -f $(CELLS) || { echo "eco-test: FAIL, no cell models $(CELLS)"; exit 1; }
	rm -rf $(OUT)
	mkdir -p $(OUT)

	@# FAULT COPY
	cp -r $(ECO_SRC) $(OUT)/fault_src
	patch -s -p1 -d $(OUT)/fault_src < $(FAULT_PATCH)

	@# RUNS
	$(call run_case,eco)
	$(call run_case,release)
	$(call run_case,fault)
	@if [ -e $(OUT)/failed ]; then echo "eco-test: FAIL"; exit 1; fi
	@echo "eco-test: PASS, seeds $(SEEDS) on the ECO, release 1.0 and the fault"
