ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
THIS := $(abspath $(lastword $(MAKEFILE_LIST)))
FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 4
JOBS ?= 3
SEED ?= 1
LIMIT_S ?= 900
OUT ?= $(ROOT)/build/release_1_4/test_top
FIX_SRC ?= $(ROOT)/build/release_1_4/src
FIX_GRADE_SRC ?= $(ROOT)/build/release_1_4_1200/src
METAL_SRC ?= $(ROOT)/build/metal/src

# A case on routed netlists, which must pass. A grade's netlists take its own copy and clock.
TOP_NETLIST ?=
LANE_NETLIST ?=
NETLIST_SRC ?= $(FIX_SRC)
NETLIST_CORE_NS ?= 0.888

# Each run has a folder of its own, so every path it reads is made absolute.
override FIX_SRC := $(abspath $(FIX_SRC))
override FIX_GRADE_SRC := $(abspath $(FIX_GRADE_SRC))
override METAL_SRC := $(abspath $(METAL_SRC))
override NETLIST_SRC := $(abspath $(NETLIST_SRC))
override TOP_NETLIST := $(abspath $(TOP_NETLIST))
override LANE_NETLIST := $(abspath $(LANE_NETLIST))
override OUT := $(abspath $(OUT))

TESTS := ahb_core_reset marker_pairing timeout_zero no_wait_time
CASES := repaired grade present $(if $(TOP_NETLIST),netlist)
CHECKS := READ_DATA OFFSET PRESENT EVENT_27 TRIG_TIME AHB_PROTOCOL SCENARIO

# SOURCES
MODELS := $(ROOT)/models/fakeregfile_64x64.v $(ROOT)/models/fakeram_256x128.v
CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
BENCH_NAMES := pte_tb_pkg.sv pte_tb_clock.sv pte_tb_ahb.sv pte_tb_lane_tx.sv pte_defects_tb.sv

# The RTL needs the clock gate's cell alone.
rtl_files = $(1)/pte_pkg.sv $(filter-out $(1)/pte_pkg.sv,$(sort $(wildcard $(1)/*.sv))) \
	$(CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v

# A routed netlist holds LVT and SLVT cells, which run here as the RVT models under their
# own names.
CELLS := $(OUT)/cells/rvt.v $(OUT)/cells/lvt.v $(OUT)/cells/slvt.v

# CASES
# The present RTL is release 1.3's, whose ID the repaired copy's bench expects. It must fail
# each test on that test's own rules, with the bench's closing line, so that a build error, a
# set-up that did not come about or a time-out never counts.
FILES_repaired := $(call rtl_files,$(FIX_SRC)/rtl)
BENCH_repaired := $(FIX_SRC)/tb
CORE_NS_repaired := 0.888

FILES_grade := $(call rtl_files,$(FIX_GRADE_SRC)/rtl)
BENCH_grade := $(FIX_GRADE_SRC)/tb
CORE_NS_grade := 0.833

FILES_present := $(call rtl_files,$(METAL_SRC)/rtl)
BENCH_present := $(FIX_SRC)/tb
CORE_NS_present := 0.888
EXPECT_present_ahb_core_reset := READ_DATA
EXPECT_present_marker_pairing := OFFSET
EXPECT_present_timeout_zero := PRESENT EVENT_27
EXPECT_present_no_wait_time := TRIG_TIME

FILES_netlist := $(LANE_NETLIST) $(TOP_NETLIST) $(CELLS)
BENCH_netlist := $(NETLIST_SRC)/tb
CORE_NS_netlist := $(NETLIST_CORE_NS)

expect = $(or $(EXPECT_$(1)_$(2)),PASS)
simulation = poppy sim -f files.f --top pte_defects_tb --seed $(SEED) +seed=$(SEED) +test=$(2) \
	+core_ns=$(CORE_NS_$(1)) -nospecify --timescale 1ns/1ps --threads $(THREADS)

# RUNS
# Each run writes one verdict line. The run itself never stops make, so every case reports.
define run_rule
$(OUT)/$(1)/$(2)/verdict:
	@mkdir -p $$(@D)
	@printf '%s\n' $(FILES_$(1)) $(MODELS) $(addprefix $(BENCH_$(1))/,$(BENCH_NAMES)) > $$(@D)/files.f
	@echo "cd $$(@D) && $(call simulation,$(1),$(2))"
	@cd $$(@D) && start=$$$$(date +%s); \
	timeout $(LIMIT_S) $(call simulation,$(1),$(2)) > simulation.log 2>&1; \
	status=$$$$?; seconds=$$$$(( $$$$(date +%s) - start )); \
	expect="$(call expect,$(1),$(2))"; reasons=""; \
	closing=$$$$(grep -m 1 "^TOP DEFECT TEST $(2) " simulation.log | cut -c 1-200); \
	if [ $$$$status = 124 ]; then reasons="$$$$reasons, time-out after $(LIMIT_S) s"; fi; \
	if grep -q "FAIL watchdog" simulation.log; then reasons="$$$$reasons, bench watchdog"; fi; \
	if [ "$$$$expect" = PASS ]; then \
		[ $$$$status = 0 ] || reasons="$$$$reasons, exit $$$$status"; \
		grep -q "^TOP DEFECT TEST $(2) PASS$$$$" simulation.log || reasons="$$$$reasons, no PASS line"; \
	else \
		[ $$$$status != 0 ] || reasons="$$$$reasons, exit 0"; \
		grep -q "^TOP DEFECT TEST $(2) FAIL " simulation.log || reasons="$$$$reasons, no closing FAIL line"; \
		for check in $$$$expect; do \
			grep -q "$$$$check FAIL" simulation.log || reasons="$$$$reasons, no $$$$check failure"; \
		done; \
	fi; \
	for check in $(CHECKS); do \
		case " $$$$expect " in *" $$$$check "*) continue;; esac; \
		if grep -q "$$$$check FAIL" simulation.log; then reasons="$$$$reasons, a $$$$check failure"; fi; \
	done; \
	if [ -z "$$$$reasons" ]; then \
		echo "ok $(1) $(2) $$$${seconds} s: $$$$closing" > verdict; \
		if [ "$$$$expect" = PASS ]; then echo "$(2) PASS" > outcome; else echo "$(2) FAIL ($$$$expect)" > outcome; fi; \
	else \
		echo "FAIL $(1) $(2) $$$${seconds} s, expected $$$$expect: $$$${reasons#, }; $$$${closing:-no closing line}, see $$$$PWD/simulation.log" > verdict; \
		echo "$(2) unexpected" > outcome; \
	fi; \
	cat verdict
endef

$(foreach case,$(CASES),$(foreach test,$(TESTS),$(eval $(call run_rule,$(case),$(test)))))

.PHONY: defects-top-test runs
runs: $(foreach case,$(CASES),$(foreach test,$(TESTS),$(OUT)/$(case)/$(test)/verdict))

defects-top-test:
	@for source in $(FIX_SRC) $(FIX_GRADE_SRC); do \
		test -f $$source/tb/pte_defects_tb.sv || { echo "defects-top-test: FAIL, no bench in $$source (make fix-src)"; exit 1; }; \
	done
	@for rtl in $(FIX_SRC)/rtl $(FIX_GRADE_SRC)/rtl $(METAL_SRC)/rtl; do \
		test -f $$rtl/pte_top.sv || { echo "defects-top-test: FAIL, no RTL in $$rtl"; exit 1; }; \
	done
	@for file in $(MODELS) $(CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(TOP_NETLIST) $(LANE_NETLIST); do \
		test -f $$file || { echo "defects-top-test: FAIL, no $$file"; exit 1; }; \
	done
	@if [ -n "$(TOP_NETLIST)" ] && [ -z "$(LANE_NETLIST)" ]; then \
		echo "defects-top-test: FAIL, TOP_NETLIST needs LANE_NETLIST"; exit 1; \
	fi
	rm -rf $(OUT)
	mkdir -p $(OUT)

ifneq ($(TOP_NETLIST),)
	@# NETLIST CELLS
	mkdir -p $(OUT)/cells
	cat $(sort $(wildcard $(CELL_DIR)/asap7sc7p5t_*_RVT_*.v)) $(CELL_DIR)/empty.v > $(OUT)/cells/rvt.v
	sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(OUT)/cells/rvt.v > $(OUT)/cells/lvt.v
	sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $(OUT)/cells/rvt.v > $(OUT)/cells/slvt.v
endif

	@# RUNS
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -f $(THIS) -j $(JOBS) runs || { echo "defects-top-test: FAIL, the runs did not complete"; exit 1; }; \
	echo "defects-top-test: runs took $$(( $$(date +%s) - start )) s"

	@# VERDICTS
	@for case in $(CASES); do \
		outcomes=""; unexpected=0; \
		for test in $(TESTS); do \
			dir=$(OUT)/$$case/$$test; \
			grep -q '^ok ' $$dir/verdict 2>/dev/null || unexpected=1; \
			outcomes="$$outcomes, $$(cat $$dir/outcome 2>/dev/null || echo "$$test no result")"; \
		done; \
		if [ $$unexpected = 0 ]; then echo "defects-top-test: $$case as expected: $${outcomes#, }"; \
		else echo "defects-top-test: FAIL $$case, not as expected: $${outcomes#, }"; fi; \
	done | tee $(OUT)/verdicts.txt
	@! grep -q '^defects-top-test: FAIL' $(OUT)/verdicts.txt || { echo "defects-top-test: FAIL"; exit 1; }
	@echo "defects-top-test: PASS, the four tests on the repaired RTL of both grades and on release 1.3's$(if $(TOP_NETLIST), and the netlists)"
