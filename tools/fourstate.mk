# Run from the repository: make -f tools/fourstate.mk fourstate
# LANE_NETLIST or TOP_NETLIST put a level's netlist in place of its RTL, and LANE_DB or
# TOP_DB write that netlist from a layout database. RTL_OVERRIDE names files that replace
# the RTL files of the same name. SOURCE names another copy of rtl/, models/ and tb/, such as
# the ECO's patched one.
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
include $(ROOT)/tools/tools.mk
FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 4
SEED ?= 1
RUN ?= rtl
OUT := $(ROOT)/build/checks/fourstate/$(RUN)
LANE_DB ?=
TOP_DB ?=
LANE_NETLIST ?= $(if $(LANE_DB),$(OUT)/pte_lane.v)
TOP_NETLIST ?= $(if $(TOP_DB),$(OUT)/pte_top.v)
RTL_OVERRIDE ?=
SOURCE ?= $(ROOT)

# SOURCES
RTL_ALL := $(SOURCE)/rtl/pte_pkg.sv $(filter-out %/pte_pkg.sv,$(sort $(wildcard $(SOURCE)/rtl/*.sv)))
RTL_LANE := $(filter $(SOURCE)/rtl/pte_lane%,$(RTL_ALL))
RTL_TOP := $(filter $(SOURCE)/rtl/pte_top%,$(RTL_ALL))
RTL := $(filter-out $(if $(LANE_NETLIST),$(RTL_LANE)) $(if $(TOP_NETLIST),$(RTL_TOP)),$(RTL_ALL))
RTL := $(foreach file,$(RTL),$(or $(filter %/$(notdir $(file)),$(RTL_OVERRIDE)),$(file)))
MODELS := $(SOURCE)/models/fakeregfile_64x64.v $(SOURCE)/models/fakeram_256x128.v
BENCH := $(SOURCE)/tb/pte_xcheck_tb.sv

# CELL MODELS
# The kit has RVT models only. The LVT and SLVT copies are the same models under their
# own names, made at run time in the build folder. Taps and fill have empty models.
CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_FILES := $(sort $(wildcard $(CELL_DIR)/asap7sc7p5t_*_RVT_*.v)) $(wildcard $(CELL_DIR)/empty.v)
CELLS_R := $(OUT)/cells/rvt.v
CELLS_L := $(OUT)/cells/lvt.v
CELLS_SL := $(OUT)/cells/slvt.v

.PHONY: fourstate
fourstate:
	rm -rf $(OUT)
	mkdir -p $(OUT)/cells
	test -n "$(CELL_FILES)" || { echo "fourstate: FAIL, no cell models in $(CELL_DIR)"; exit 1; }
	test -f $(SOURCE)/rtl/pte_top.sv || { echo "fourstate: FAIL, no RTL in $(SOURCE)/rtl"; exit 1; }
	cat $(CELL_FILES) > $(CELLS_R)

	@# NETLISTS
	$(if $(LANE_DB),test -f $(LANE_DB) || { echo "fourstate: FAIL as there is no database $(LANE_DB)"; exit 1; })
	$(if $(TOP_DB),test -f $(TOP_DB) || { echo "fourstate: FAIL as there is no database $(TOP_DB)"; exit 1; })
	$(if $(LANE_DB),echo 'write_verilog $(LANE_NETLIST)' > $(OUT)/write_lane.tcl)
	$(if $(LANE_DB),$(run_layout) -db $(LANE_DB) $(OUT)/write_lane.tcl > $(OUT)/write_lane.log 2>&1)
	$(if $(TOP_DB),echo 'write_verilog $(TOP_NETLIST)' > $(OUT)/write_top.tcl)
	$(if $(TOP_DB),$(run_layout) -db $(TOP_DB) $(OUT)/write_top.tcl > $(OUT)/write_top.log 2>&1)

	@# CELL MODELS
	@# Primitives are defined once, in the RVT file.
	sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(CELLS_R) > $(CELLS_L)
	sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $(CELLS_R) > $(CELLS_SL)

	@# SIMULATION
	printf '%s\n' $(RTL) $(LANE_NETLIST) $(TOP_NETLIST) $(MODELS) $(CELLS_R) $(CELLS_L) $(CELLS_SL) $(BENCH) > $(OUT)/files.f
	cd $(OUT) && timeout 900 poppy sim -f files.f --top pte_xcheck_tb --seed $(SEED) -nospecify \
		> simulation.log 2>&1; echo $$? > $(OUT)/status
	@grep -E "^XCHECK" $(OUT)/simulation.log || true
	@if [ "$$(cat $(OUT)/status)" = 0 ] && grep -q "^XCHECK PASS" $(OUT)/simulation.log; then \
		echo "fourstate: PASS $(RUN)"; \
	else \
		tail -n 5 $(OUT)/simulation.log; \
		echo "fourstate: FAIL $(RUN), exit $$(cat $(OUT)/status), see $(OUT)/simulation.log"; exit 1; \
	fi
