# Run from the repository after make metal-src: make -f tools/metal_test.mk metal-test
# TOP_NETLIST adds a case with that netlist of the top and LANE_NETLIST's partition in place of
# the RTL, expected to give NETLIST_EXPECT.
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 4
SEEDS ?= 1 2
OUT := $(ROOT)/build/metal/test
METAL_SRC := $(ROOT)/build/metal/src
ECO_SRC := $(ROOT)/build/eco/src
FAULT_PATCH_wrap := $(ROOT)/tests/faults/match_count_wrap.patch
FAULT_PATCH_clear := $(ROOT)/tests/faults/match_clear_lost.patch
TOP_NETLIST ?=
LANE_NETLIST ?= $(ROOT)/build/pte_lane/results/6_final.v
NETLIST_EXPECT ?= PASS

# SOURCES
RTL_NAMES := pte_pkg.sv $(filter-out pte_pkg.sv,$(notdir $(sort $(wildcard $(METAL_SRC)/rtl/*.sv))))
RTL_metal := $(METAL_SRC)/rtl
RTL_release := $(ECO_SRC)/rtl
RTL_wrap := $(OUT)/wrap_src/rtl
RTL_clear := $(OUT)/clear_src/rtl
MODELS := $(ROOT)/models/fakeregfile_64x64.v $(ROOT)/models/fakeram_256x128.v
CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
BENCH := $(addprefix $(METAL_SRC)/tb/,pte_tb_pkg.sv pte_tb_clock.sv pte_tb_ahb.sv pte_match_status_tb.sv)

# The RTL cases need the clock gate's cell alone. A netlist takes every cell, and the LVT and
# SLVT cells are the RVT models under their own names, as in the four-state check.
files_rtl = $(addprefix $(RTL_$(1))/,$(RTL_NAMES)) $(CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v
NETLIST_RTL := $(filter-out $(RTL_metal)/pte_lane% $(RTL_metal)/pte_top%,$(addprefix $(RTL_metal)/,$(RTL_NAMES)))
CELL_FILES := $(sort $(wildcard $(CELL_DIR)/asap7sc7p5t_*_RVT_*.v)) $(wildcard $(CELL_DIR)/empty.v)
CELLS := $(OUT)/cells/rvt.v $(OUT)/cells/lvt.v $(OUT)/cells/slvt.v
files_netlist = $(NETLIST_RTL) $(LANE_NETLIST) $(TOP_NETLIST) $(CELLS)

# CASES
# The patched RTL must pass. Release 1.1 must fail on the ID, the saturation, a clear alone and
# a clear with a trigger, and each fault on its own rule, each with the bench's closing line, so
# that a build error or a time-out never counts.
EXPECT_metal := PASS
EXPECT_release := ID SATURATION CLEAR_ALONE CLEAR_WITH_TRIGGER
EXPECT_wrap := SATURATION
EXPECT_clear := CLEAR_WITH_TRIGGER
EXPECT_netlist := $(NETLIST_EXPECT)
FAIL_LINES := ID SATURATION CLEAR_ALONE CLEAR_WITH_TRIGGER RESET SCENARIO

# run_case: case name, file list
define run_case
	@for seed in $(SEEDS); do \
		dir=$(OUT)/$(1)_$$seed; log=$$dir/simulation.log; expect="$(EXPECT_$(1))"; reasons=""; \
		mkdir -p $$dir; \
		printf '%s\n' $(2) $(MODELS) $(BENCH) > $$dir/files.f; \
		echo "cd $$dir && poppy sim -f files.f --top pte_match_status_tb --seed $$seed +seed=$$seed -nospecify --timescale 1ns/1ps --threads $(THREADS)"; \
		(cd $$dir && timeout 600 poppy sim -f files.f --top pte_match_status_tb --seed $$seed +seed=$$seed \
			-nospecify --timescale 1ns/1ps --threads $(THREADS) > simulation.log 2>&1; echo $$? > status); \
		status=$$(cat $$dir/status); \
		grep -E "^(CLEAR CYCLE|SATURATION:|RESET:|MATCH STATUS TEST)|FAIL" $$log | cut -c 1-200; \
		if [ "$$expect" = PASS ]; then \
			[ "$$status" = 0 ] || reasons="$$reasons, exit $$status"; \
			grep -q "^MATCH STATUS TEST PASS" $$log || reasons="$$reasons, no pass line"; \
		else \
			[ "$$status" != 0 ] || reasons="$$reasons, exit 0"; \
			[ "$$status" != 124 ] || reasons="$$reasons, time-out"; \
			grep -q "MATCH STATUS TEST FAIL: [0-9]" $$log || reasons="$$reasons, no closing FAIL line from the bench"; \
			for check in $$expect; do \
				grep -q "$$check FAIL" $$log || reasons="$$reasons, no $$check failure"; \
			done; \
		fi; \
		for check in $(FAIL_LINES); do \
			case " $$expect " in *" $$check "*) continue;; esac; \
			if grep -q "$$check FAIL" $$log; then reasons="$$reasons, a $$check failure"; fi; \
		done; \
		if [ -z "$$reasons" ]; then echo "metal-test: $(1) seed $$seed as expected ($$expect)"; \
		else echo "metal-test: FAIL $(1) seed $$seed, expected $$expect: $${reasons#, }, see $$log"; touch $(OUT)/failed; fi; \
	done
endef

.PHONY: metal-test
metal-test:
	@test -f $(METAL_SRC)/tb/pte_match_status_tb.sv || { echo "metal-test: FAIL, no bench in $(METAL_SRC) (make metal-src)"; exit 1; }
	@test -f $(ECO_SRC)/rtl/pte_top.sv || { echo "metal-test: FAIL, no release 1.1 RTL in $(ECO_SRC) (make eco-src)"; exit 1; }
	@test -f $(CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v || { echo "metal-test: FAIL, no cell models in $(CELL_DIR)"; exit 1; }
	rm -rf $(OUT)
	mkdir -p $(OUT)

	@# FAULT COPIES
	cp -r $(METAL_SRC) $(OUT)/wrap_src
	patch -s -p1 -d $(OUT)/wrap_src < $(FAULT_PATCH_wrap)
	cp -r $(METAL_SRC) $(OUT)/clear_src
	patch -s -p1 -d $(OUT)/clear_src < $(FAULT_PATCH_clear)

ifneq ($(TOP_NETLIST),)
	@# NETLIST CELLS
	@for file in $(TOP_NETLIST) $(LANE_NETLIST); do \
		test -f $$file || { echo "metal-test: FAIL, no netlist $$file"; exit 1; }; \
	done
	mkdir -p $(OUT)/cells
	cat $(CELL_FILES) > $(OUT)/cells/rvt.v
	sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(OUT)/cells/rvt.v > $(OUT)/cells/lvt.v
	sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $(OUT)/cells/rvt.v > $(OUT)/cells/slvt.v
endif

	@# RUNS
	$(call run_case,metal,$(call files_rtl,metal))
	$(call run_case,release,$(call files_rtl,release))
	$(call run_case,wrap,$(call files_rtl,wrap))
	$(call run_case,clear,$(call files_rtl,clear))
ifneq ($(TOP_NETLIST),)
	$(call run_case,netlist,$(files_netlist))
endif
	@if [ -e $(OUT)/failed ]; then echo "metal-test: FAIL"; exit 1; fi
	@echo "metal-test: PASS, seeds $(SEEDS) on the patched RTL, release 1.1 and both faults$(if $(TOP_NETLIST), and the netlist)"
