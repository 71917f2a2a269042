# Run from the repository: make -f tools/equivalence.mk equivalence LEVEL=pte_lane
include $(dir $(lastword $(MAKEFILE_LIST)))../flow/flow.mk
.DEFAULT_GOAL := eqcheck

# INPUTS
# The placed database is the last netlist of the flow in CI. EQ_NETLIST can name a
# netlist file in its place, such as the synthesis netlist.
EQ_DB ?= $(RESULTS)/3_place.odb
EQ_NETLIST ?=
EQ_WALL_S ?= 420
EQ_THREADS ?= 4
EQ_CLOCKS_pte_lane := lane_clk core_clk
EQ_CLOCKS_pte_top := core_clk hclk scan_clk $(foreach lane,0 1 2 3 4 5 6 7,lane_clk$(lane))
EQ_SCAN_OUTPUTS := scan_out
EQ_CONSTANTS := scan_en test_mode
EQ_BOXES := $(foreach box,$(SYNTH_BLACKBOXES),--blackbox $(box))

# The checker refuses a path through a symbolic link and inputs in its own folder, so it
# runs in the real build folder with its inputs one folder below.
EQ_DIR = $(shell readlink -f $(ROOT)/build)/checks/eqcheck/$(LEVEL)
EQ_LIBS := $(SLOW_LIBS)
EQ_FLOW_SCRIPT := $(SYNTH_SCRIPT)

.PHONY: equivalence
equivalence: SYNTH_SCRIPT = $(EQ_DIR)/synth_stages.tcl
equivalence:
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in

	@# NETLIST
	if [ -n "$(EQ_NETLIST)" ]; then \
		cp $(EQ_NETLIST) $(EQ_DIR)/layout.v; \
	else \
		test -f $(EQ_DB) || { echo "eqcheck: FAIL $(LEVEL), no database $(EQ_DB)"; exit 1; }; \
		echo 'write_verilog $(EQ_DIR)/layout.v' > $(EQ_DIR)/write_netlist.tcl; \
		$(run_layout) -db $(EQ_DB) $(EQ_DIR)/write_netlist.tcl > $(EQ_DIR)/write_netlist.log 2>&1 \
			|| { echo "eqcheck: FAIL $(LEVEL), no netlist, see $(EQ_DIR)/write_netlist.log"; exit 1; }; \
	fi

	@# HINTS
	@# A second synthesis run of the flow's own script, which also writes its inner stages
	@# for the checker to follow. Without them the proof of pte_lane ran out of time.
	sed 's|^synthesize |synthesize -stages $(EQ_DIR)/in/stages |' $(EQ_FLOW_SCRIPT) > $(EQ_DIR)/synth_stages.tcl
	grep -q -- '-stages' $(EQ_DIR)/synth_stages.tcl || { echo "eqcheck: FAIL $(LEVEL), no synthesize command in $(EQ_FLOW_SCRIPT)"; exit 1; }
	mkdir -p $(EQ_DIR)/synth
	$(call run_synthesis,$(EQ_DIR)/synth,$(EQ_DIR)/synth/$(LEVEL).v,$(EQ_DIR)/synth/synth.log) \
		|| { echo "eqcheck: FAIL $(LEVEL), synthesis for the hints stopped, see $(EQ_DIR)/synth/synth.log"; exit 1; }

	@# REFERENCE
	TMPDIR=/tmp $(SYNTH_EXE) ref --top $(LEVEL) $(foreach lib,$(EQ_LIBS),--lib $(lib)) $(EQ_BOXES) \
		$(foreach port,$(EQ_SCAN_OUTPUTS),--remove-port $(port)) --findings $(EQ_DIR)/in/ref.findings \
		-o $(EQ_DIR)/in/ref.v $(SYNTH_RTL) > $(EQ_DIR)/reference.log 2>&1 \
		|| { echo "eqcheck: FAIL $(LEVEL), no reference, see $(EQ_DIR)/reference.log"; exit 1; }

	@# JOB
	cd $(EQ_DIR) && $(PYTHON) $(ROOT)/tools/eqcheck_job.py --top $(LEVEL) --netlist layout.v \
		--netlist-out in/net.v --reference in/ref.v --boxes in/ref.v.boxes \
		$(foreach port,$(EQ_SCAN_OUTPUTS),--remove-port $(port)) \
		$(foreach clock,$(EQ_CLOCKS_$(LEVEL)),--clock $(clock)) \
		$(foreach name,$(EQ_CONSTANTS),--constant $(name)) \
		$(foreach lib,$(EQ_LIBS),--lib $(lib)) --hints in/stages --wall $(EQ_WALL_S) --threads $(EQ_THREADS) --job job.yaml

	@# PROOF
	@# Only exit 0 is a proof. Exit 2 (no answer) can hide a real difference.
	cd $(EQ_DIR) && { eqcheck --config job.yaml > run.log 2>&1; echo $$? > status; }
	@grep -E "Verdict|Found difference|diagnosis" $(EQ_DIR)/run.log | sed 's/^\[[^]]*\] //' || true
	@if [ "$$(cat $(EQ_DIR)/status)" = 0 ] && grep -q "Verdict: EQUIVALENT" $(EQ_DIR)/run.log; then \
		echo "eqcheck: PASS $(LEVEL)"; \
	else \
		echo "eqcheck: FAIL $(LEVEL), exit $$(cat $(EQ_DIR)/status), see $(EQ_DIR)/run.log"; exit 1; \
	fi
