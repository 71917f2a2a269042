ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
include $(ROOT)/tools/tools.mk
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
THREADS ?= 4
SEED ?= 1
LEVEL ?= pte_lane
RUN ?= $(LEVEL)
OUT := $(ROOT)/build/scan/$(RUN)
TIMEOUT_pte_lane := 900
TIMEOUT_pte_top := 3600

# NETLISTS
# The partition's routed netlist is bound into every lane of the top. The top's database is
# the newest of its stages, and its netlist is written from it. NETLIST or DB replace the
# level's own, and RUN then names the build folder. TOP_BUILD names another build of the top,
# such as the ECO's, whose stitching record is in its logs.
LANE_RESULTS := $(ROOT)/build/pte_lane/results
TOP_BUILD ?= $(ROOT)/build/pte_top
TOP_RESULTS := $(TOP_BUILD)/results
LANE_NETLIST ?= $(LANE_RESULTS)/6_final.v
LANE_RECORD := $(ROOT)/build/pte_lane/logs/3_3_place_gp.log
TOP_RECORD ?= $(TOP_BUILD)/logs/3_3_place_gp.log
TOP_STAGES := $(wildcard $(addprefix $(TOP_RESULTS)/,6_final.odb 5_route.odb 5_1_grt.odb 4_cts.odb 3_place.odb))
DB_pte_top = $(firstword $(shell ls -t $(TOP_STAGES) 2>/dev/null))
DB ?= $(DB_$(LEVEL))
NETLIST_pte_lane = $(LANE_NETLIST)
NETLIST_pte_top = $(OUT)/pte_top.v
NETLIST ?= $(NETLIST_$(LEVEL))
NETLISTS_pte_lane = $(NETLIST)
NETLISTS_pte_top = $(NETLIST) $(LANE_NETLIST)
RECORDS_pte_lane = --record $(LANE_RECORD)
RECORDS_pte_top = --record $(OUT)/top_record.log $(foreach lane,0 1 2 3 4 5 6 7,--record $(LANE_RECORD):$(shell echo $$((3 * $(lane)))))
MODELS_pte_top := $(ROOT)/models/fakeregfile_64x64.v $(ROOT)/models/fakeram_256x128.v
TOP_PARAMETER_pte_lane := 0
TOP_PARAMETER_pte_top := 1
BENCH := $(ROOT)/tb/pte_scan_tb.sv

# CELL MODELS
CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_FILES := $(sort $(wildcard $(CELL_DIR)/asap7sc7p5t_*_RVT_*.v)) $(wildcard $(CELL_DIR)/empty.v)

.PHONY: scanshift
scanshift:
	rm -rf $(OUT)
	mkdir -p $(OUT)/cells
	@test -n "$(TIMEOUT_$(LEVEL))" || { echo "scanshift: FAIL, LEVEL is pte_lane or pte_top, not '$(LEVEL)'"; exit 1; }
	@test -n "$(CELL_FILES)" || { echo "scanshift: FAIL, no cell models in $(CELL_DIR)"; exit 1; }

	@# TOP NETLIST
	@# The stitching record must be no newer than the database, or the top is being placed
	@# again and the two need not match.
ifeq ($(LEVEL),pte_top)
	@test -f $(TOP_RECORD) || { echo "scanshift: FAIL, no stitching record $(TOP_RECORD)"; exit 1; }
	cp $(TOP_RECORD) $(OUT)/top_record.log
endif
ifeq ($(NETLIST),$(OUT)/pte_top.v)
	@test -f "$(DB)" || { echo "scanshift: FAIL as there is no database '$(DB)'"; exit 1; }
	cp $(DB) $(OUT)/pte_top.odb
	@cmp -s $(TOP_RECORD) $(OUT)/top_record.log && test ! $(DB) -ot $(TOP_RECORD) || \
		{ echo "scanshift: FAIL as $(DB) is older than the stitching record (the top is being placed again)"; exit 1; }
	echo 'write_verilog $(NETLIST)' > $(OUT)/write_top.tcl
	$(run_layout) -db $(OUT)/pte_top.odb $(OUT)/write_top.tcl > $(OUT)/write_top.log 2>&1
endif
	@for netlist in $(NETLISTS_$(LEVEL)); do test -s $$netlist || { echo "scanshift: FAIL, no netlist $$netlist"; exit 1; }; done
	@echo "scanshift: $(LEVEL) from $(NETLISTS_$(LEVEL))$(if $(filter $(OUT)/pte_top.v,$(NETLIST)), written from $(DB))"

	@# CHAIN LIST
	$(PYTHON) $(ROOT)/scripts/chain_list.py --top $(LEVEL) $(addprefix --netlist ,$(NETLISTS_$(LEVEL))) \
		$(RECORDS_$(LEVEL)) --list $(OUT)/chains.list --report $(OUT)/chains.txt > $(OUT)/chain_list.log 2>&1; \
		echo $$? > $(OUT)/chain_list.status
	@grep -E "^chain_list: (FAULT|FAIL)|^Traceback" $(OUT)/chain_list.log || true
	@test -s $(OUT)/chains.list || { tail -n 3 $(OUT)/chain_list.log; echo "scanshift: FAIL, no chain list"; exit 1; }

	@# CELL MODELS
	@# The kit's flop models have no delay once their specify blocks are off. The run-time copy
	@# gives every flop and latch output 10 ps, so that a flop on a deeper clock leaf can't catch
	@# its neighbour's new value in the same time step, whatever order the simulator takes.
	@# The LVT and SLVT cells are the same models under their own names.
	sed -e 's/^\(\s*buf\) (\(QN\?\), \(int_fwire_IQN\?\));/\1 #(0.01) (\2, \3);/' $(CELL_FILES) > $(OUT)/cells/rvt.v
	@test "$$(grep -c 'buf #(0.01)' $(OUT)/cells/rvt.v)" -gt 20 || { echo "scanshift: FAIL, flop outputs not found in the cell models"; exit 1; }
	sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(OUT)/cells/rvt.v > $(OUT)/cells/lvt.v
	sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $(OUT)/cells/rvt.v > $(OUT)/cells/slvt.v

	@# SIMULATION
	printf '%s\n' $(NETLISTS_$(LEVEL)) $(MODELS_$(LEVEL)) $(OUT)/cells/rvt.v $(OUT)/cells/lvt.v \
		$(OUT)/cells/slvt.v $(BENCH) > $(OUT)/files.f
	cd $(OUT) && timeout $(TIMEOUT_$(LEVEL)) poppy sim -f files.f --top pte_scan_tb -G TOP=$(TOP_PARAMETER_$(LEVEL)) \
		--timescale 1ns/1ps -nospecify --threads $(THREADS) --seed $(SEED) +chains=$(OUT)/chains.list \
		> simulation.log 2>&1; echo $$? > $(OUT)/simulation.status
	@grep -E "^SCAN" $(OUT)/simulation.log || true
	@if [ "$$(cat $(OUT)/simulation.status)" = 0 ] && grep -q "^SCAN PASS" $(OUT)/simulation.log && \
		[ "$$(cat $(OUT)/chain_list.status)" = 0 ]; then \
		echo "scanshift: PASS $(RUN)"; \
	else \
		tail -n 4 $(OUT)/simulation.log; \
		echo "scanshift: FAIL $(RUN), chain list exit $$(cat $(OUT)/chain_list.status), simulation exit $$(cat $(OUT)/simulation.status) (124 is the time-out)"; \
		exit 1; \
	fi
