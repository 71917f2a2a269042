# Run from the repository after make fix-src: make -f tools/defects_lane_test.mk defects-lane-test
# LANE_NETLIST adds a case that runs both tests on that routed netlist of the partition in place of
# the repaired RTL, expected to pass.
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 4
SEED ?= 1
TIME_LIMIT ?= 120
OUT := $(ROOT)/build/release_1_4/test_lane
FIX_SRC := $(ROOT)/build/release_1_4/src
TEST_PATCH := $(ROOT)/eco/release_1_4/tests_lane.patch
REPAIRED_RTL ?= $(FIX_SRC)/rtl
PRESENT_RTL ?= $(ROOT)/build/metal/src/rtl
LANE_NETLIST ?=

# SOURCES
LANE_RTL := pte_pkg.sv pte_sync.sv pte_reset_sync.sv pte_clock_gate.sv \
	$(notdir $(sort $(wildcard $(FIX_SRC)/rtl/pte_lane*.sv)))
CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
BENCH := $(FIX_SRC)/tb/pte_tb_pkg.sv $(FIX_SRC)/tb/lane/pte_lane_defects_tb.sv

# The RTL needs the clock gate's cell alone. The netlist takes every cell, and its LVT and SLVT
# cells are the RVT models under their own names.
files_rtl = $(addprefix $(abspath $(1))/,$(LANE_RTL)) $(CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v
CELL_FILES := $(sort $(wildcard $(CELL_DIR)/asap7sc7p5t_*_RVT_*.v)) $(wildcard $(CELL_DIR)/empty.v)
CELLS := $(OUT)/cells/rvt.v $(OUT)/cells/lvt.v $(OUT)/cells/slvt.v
files_netlist = $(abspath $(REPAIRED_RTL))/pte_pkg.sv $(abspath $(LANE_NETLIST)) $(CELLS)

# CASES
# The present RTL must fail each test on that test's own defect, named in its closing line, so
# that a build error, a time-out or a failure of the bench itself never counts.
EXPECT_repaired := PASS
EXPECT_present := FAIL
EXPECT_netlist := PASS
DEFECT_false_comma := lock before a comma
DEFECT_ctrl_release := mixed setting

# run_case: case name, test, file list
define run_case
	@dir=$(OUT)/$(1)_$(2); log=$$dir/simulation.log; reasons=""; \
	mkdir -p $$dir; \
	printf '%s\n' $(3) $(BENCH) > $$dir/files.f; \
	echo "cd $$dir && poppy sim -f files.f --top pte_lane_defects_tb --seed $(SEED) -nospecify --timescale 1ns/1ps --threads $(THREADS) +test=$(2)"; \
	start=$$(date +%s); \
	(cd $$dir && timeout $(TIME_LIMIT) poppy sim -f files.f --top pte_lane_defects_tb --seed $(SEED) \
		-nospecify --timescale 1ns/1ps --threads $(THREADS) +test=$(2) > simulation.log 2>&1; echo $$? > status); \
	status=$$(cat $$dir/status); seconds=$$(( $$(date +%s) - start )); \
	closing=$$(grep "^LANE DEFECT TEST " $$log); \
	[ "$$(grep -c '^LANE DEFECT TEST ' $$log)" = 1 ] || reasons="$$reasons, not one closing line"; \
	[ "$$status" != 124 ] || reasons="$$reasons, time-out after $(TIME_LIMIT) s"; \
	if [ "$(EXPECT_$(1))" = PASS ]; then \
		[ "$$status" = 0 ] || reasons="$$reasons, exit $$status"; \
		[ "$$closing" = "LANE DEFECT TEST $(2) PASS" ] || reasons="$$reasons, no PASS line"; \
	else \
		[ "$$status" != 0 ] || reasons="$$reasons, exit 0"; \
		case "$$closing" in \
			"LANE DEFECT TEST $(2) FAIL $(DEFECT_$(2)) "*) ;; \
			*) reasons="$$reasons, no FAIL line on $(DEFECT_$(2))";; \
		esac; \
	fi; \
	echo "$$closing" | cut -c 1-240; \
	if [ -z "$$reasons" ]; then echo "defects-lane-test: $(1) $(2) as expected ($(EXPECT_$(1))), $$seconds s"; \
	else echo "defects-lane-test: FAIL $(1) $(2), expected $(EXPECT_$(1)): $${reasons#, }, see $$log"; touch $(OUT)/failed; fi
endef

.PHONY: defects-lane-test
defects-lane-test:
	@test -f $(FIX_SRC)/tb/lane/pte_lane_defects_tb.sv || { echo "defects-lane-test: FAIL, no bench in $(FIX_SRC) (make fix-src)"; exit 1; }
	@test -f $(REPAIRED_RTL)/pte_lane.sv || { echo "defects-lane-test: FAIL, no RTL in $(REPAIRED_RTL)"; exit 1; }
	@test -f $(PRESENT_RTL)/pte_lane.sv || { echo "defects-lane-test: FAIL, no RTL in $(PRESENT_RTL) (make metal-src)"; exit 1; }
	@test -f $(TEST_PATCH) || { echo "defects-lane-test: FAIL, no $(TEST_PATCH)"; exit 1; }
	@test -f $(CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v || { echo "defects-lane-test: FAIL, no cell models in $(CELL_DIR)"; exit 1; }
	rm -rf $(OUT)
	mkdir -p $(OUT)/patched

	@# BENCH AGAINST THE PATCH
	patch -s -p1 -d $(OUT)/patched < $(TEST_PATCH)
	@cmp -s $(OUT)/patched/tb/lane/pte_lane_defects_tb.sv $(FIX_SRC)/tb/lane/pte_lane_defects_tb.sv || \
		{ echo "defects-lane-test: FAIL, the bench in $(FIX_SRC) is not the patch's (make fix-src)"; exit 1; }

ifneq ($(LANE_NETLIST),)
	@# NETLIST CELLS
	@test -f $(LANE_NETLIST) || { echo "defects-lane-test: FAIL, no netlist $(LANE_NETLIST)"; exit 1; }
	mkdir -p $(OUT)/cells
	cat $(CELL_FILES) > $(OUT)/cells/rvt.v
	sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(OUT)/cells/rvt.v > $(OUT)/cells/lvt.v
	sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $(OUT)/cells/rvt.v > $(OUT)/cells/slvt.v
endif

	@# RUNS
	$(call run_case,repaired,false_comma,$(call files_rtl,$(REPAIRED_RTL)))
	$(call run_case,repaired,ctrl_release,$(call files_rtl,$(REPAIRED_RTL)))
	$(call run_case,present,false_comma,$(call files_rtl,$(PRESENT_RTL)))
	$(call run_case,present,ctrl_release,$(call files_rtl,$(PRESENT_RTL)))
ifneq ($(LANE_NETLIST),)
	$(call run_case,netlist,false_comma,$(files_netlist))
	$(call run_case,netlist,ctrl_release,$(files_netlist))
endif
	@if [ -e $(OUT)/failed ]; then echo "defects-lane-test: FAIL"; exit 1; fi
	@echo "defects-lane-test: PASS, both tests pass on the repaired RTL$(if $(LANE_NETLIST), and the netlist) and fail on the present RTL"
