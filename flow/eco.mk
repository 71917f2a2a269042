# ECO on the routed top of release 1.0. The patched RTL is synthesized for sign-off's
# equivalence check, flow/eco.tcl edits the routed database, and the flow's final report and
# GDS merge finish it in build/pte_top_eco. The partition is release 1.0's.
ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
START := $(ECO_ROOT)/build/pte_top
override B := $(ECO_ROOT)/build/pte_top_eco
override RESULTS := $(B)/results

.PHONY: eco eco-synth eco-layout
eco: $(B)/final.gds

LEVEL := pte_top
include $(ECO_ROOT)/flow/flow.mk

# PATCHED RTL
ECO_SRC := $(ROOT)/build/eco/src
override SYNTH_RTL = $(ECO_SRC)/rtl/pte_pkg.sv $(filter-out %/pte_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))

$(ECO_SRC)/rtl/pte_top.sv: $(ROOT)/rtl/pte_top.sv $(wildcard $(ROOT)/eco/*.patch)
	$(MAKE) -C $(ROOT) eco-src

# SYNTHESIS
# The same script and libraries as release 1.0. Only sign-off's equivalence check reads
# this netlist: the layout keeps release 1.0's cells.
$(B)/keys/eco_synth.key: $(ECO_SRC)/rtl/pte_top.sv FORCE
	$(call write_key,$(SYNTH_RTL) $(SDC_FUNC) $(SYNTH_SCRIPT) $(ROOT)/tools/tools.mk \
		$(filter $(ROOT)/%,$(SYNTH_LIBS)),$(SYNTH_VERSION) $(SYNTH_LIBS) $(SYNTH_EFFORT))

$(B)/synth.v: $(B)/keys/eco_synth.key
	@mkdir -p $(B)/synth $(B)/logs $(B)/reports
	$(call run_synthesis,$(B)/reports,$(B)/synth/pte_top.v,$(B)/logs/eco_synth.log)
	cp $(B)/synth/pte_top.v $@

eco-synth: $(B)/synth.v

# LAYOUT
ECO_FILL_CELLS := $(foreach vt,R L SL,$(addsuffix $(vt),FILLERxp5_ASAP7_75t_ FILLER_ASAP7_75t_ \
	DECAPx1_ASAP7_75t_ DECAPx2_ASAP7_75t_ DECAPx4_ASAP7_75t_ DECAPx6_ASAP7_75t_ DECAPx10_ASAP7_75t_))

# The placement estimate read the enables' hold about 6 ps better than sign-off's extraction
# (23.1 against 17.6 ps at FF on lane 6), so they get 10 ps more than the flow's margin.
ENABLE_HOLD_MARGIN := $(shell echo $$(( $(HOLD_SLACK_MARGIN) + 10 )))

ECO_GATE_CELLS := ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R \
	ICGx6p67DC_ASAP7_75t_R ICGx8DC_ASAP7_75t_R
ECO_HOLD_CELL := BUFx2_ASAP7_75t_R

# Setup recovery on the block's worst path, as instance:cell; each grows into free sites.
ECO_RESIZE := rebuffer9023:BUFx12f_ASAP7_75t_SL

$(B)/keys/eco_layout.key: $(START)/final.def FORCE
	$(call write_key,$(START)/final.def $(ROOT)/flow/eco.tcl $(ROOT)/flow/eco.mk $(ROOT)/flow/pte_top/global_route.tcl \
		$(SDC_FUNC) $(wildcard $(ROOT)/eco/*.patch),$(LAYOUT_VERSION) $(SLOW_LIBS) $(FAST_LIBS))

$(RESULTS)/6_1_fill.odb: $(B)/keys/eco_layout.key $(B)/synth.v
	@mkdir -p $(RESULTS) $(B)/logs $(B)/reports
	SLOW_LIBS='$(SLOW_LIBS)' FAST_LIBS='$(FAST_LIBS)' START_DB=$(START)/results/6_final.odb \
		TIMING_SDC=$(SDC_FUNC) PLATFORM_DIR=$(PLATFORM_DIR) GLOBAL_ROUTE_TCL=$(ROOT)/flow/pte_top/global_route.tcl \
		ECO_GATE_CELLS='$(ECO_GATE_CELLS)' \
		ECO_RESIZE='$(ECO_RESIZE)' HOLD_BUFFER_CELL=$(ECO_HOLD_CELL) HOLD_SLACK_MARGIN=$(ENABLE_HOLD_MARGIN) \
		MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
		FILL_CELLS='$(ECO_FILL_CELLS)' REPORTS=$(B)/reports OUT_DB=$@.new OUT_SDC=$(RESULTS)/6_1_fill.sdc \
		$(run_layout) $(ROOT)/flow/eco.tcl > $(B)/logs/eco.log 2>&1 || { tail -20 $(B)/logs/eco.log; exit 1; }
	@grep -h "^eco:" $(B)/logs/eco.log
	cp $(RESULTS)/6_1_fill.sdc $(RESULTS)/5_route.sdc
	mv $@.new $@

eco-layout: $(RESULTS)/6_1_fill.odb

# FINAL
$(B)/final.gds: $(RESULTS)/6_1_fill.odb $(LAYOUT_GDS_pte_top)
	$(ORFS) do-6_final.sdc do-6_report do-gds
	cp $(RESULTS)/6_final.def $(B)/final.def
	cp $(RESULTS)/6_final.gds $(B)/final.gds
	@$(call stage_figures,6_finish.rpt)
