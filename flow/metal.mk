# Metal-only ECO on the routed top of release 1.3's base layers. The changed RTL is
# synthesized for sign-off's equivalence check and for finding the changed logic, and
# flow/metal_eco.tcl rewires spare cells on the routed database. The flow's final report and
# GDS merge finish it in build/pte_top_metal.
METAL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
START := $(METAL_ROOT)/build/pte_top_spare
override B := $(METAL_ROOT)/build/pte_top_metal
override RESULTS := $(B)/results

.PHONY: metal metal-synth metal-patch metal-layout
metal: $(RESULTS)/6_final.gds

LEVEL := pte_top
GRADE := spare
include $(METAL_ROOT)/flow/flow.mk

# CHANGED RTL
METAL_SRC ?= $(ROOT)/build/metal/src
override SYNTH_RTL = $(METAL_SRC)/rtl/pte_pkg.sv $(filter-out %/pte_pkg.sv,$(sort $(wildcard $(METAL_SRC)/rtl/*.sv)))

# The project's make metal-src makes the copy where it is missing or older than its sources.
ifeq ($(METAL_SRC),$(ROOT)/build/metal/src)
.PHONY: metal-src-copy
metal-src-copy:
	$(MAKE) -C $(ROOT) build/metal/src.done

$(B)/keys/metal_synth.key: metal-src-copy
endif

# SYNTHESIS
# The base layers' script and libraries. Sign-off's equivalence check and the patch search
# read this netlist; the layout keeps the base layers' cells.
$(B)/keys/metal_synth.key: FORCE
	$(call write_key,$(SYNTH_RTL) $(SDC_FUNC) $(SYNTH_SCRIPT) $(ROOT)/tools/tools.mk \
		$(filter $(ROOT)/%,$(SYNTH_LIBS)),$(SYNTH_VERSION) $(SYNTH_LIBS) $(SYNTH_EFFORT))

$(B)/synth.v: $(B)/keys/metal_synth.key
	@mkdir -p $(B)/synth $(B)/logs $(B)/reports
	$(call run_synthesis,$(B)/reports,$(B)/synth/pte_top.v,$(B)/logs/metal_synth.log)
	cp $(B)/synth/pte_top.v $@

metal-synth: $(B)/synth.v

# PATCH
# The changed registers, their new logic cut at nets that the routed top already has, and
# the nearest free spare for each gate of it.
METAL_LIBS := $(call vt_libs,RVT LVT SLVT,SS) $(MACRO_LIBS_pte_top) $(call LANE_VIEW_pte_top,slow)

$(B)/keys/metal_patch.key: $(START)/final.def $(B)/synth.v FORCE
	$(call write_key,$(START)/final.def $(START)/results/6_final.v $(B)/synth.v $(ROOT)/flow/metal_patch.py \
		$(ROOT)/scripts/liberty_cells.py,$(METAL_LIBS) $(shell yosys -V))

$(B)/patch/plan.tcl: $(B)/keys/metal_patch.key
	@mkdir -p $(B)/patch
	$(PYTHON) $(ROOT)/flow/metal_patch.py --routed $(START)/results/6_final.v --changed $(B)/synth.v \
		--def $(START)/final.def $(foreach lib,$(METAL_LIBS),--lib $(lib)) --hold scan_en=0 --inserted scan_out \
		--work $(B)/patch --plan $@.new > $(B)/logs/metal_patch.log 2>&1 || { tail -5 $(B)/logs/metal_patch.log; exit 1; }
	@grep -h "^metal patch:" $(B)/logs/metal_patch.log
	mv $@.new $@

metal-patch: $(B)/patch/plan.tcl

# LAYOUT
$(B)/keys/metal_layout.key: $(B)/patch/plan.tcl FORCE
	$(call write_key,$(START)/final.def $(B)/patch/plan.tcl $(ROOT)/flow/metal_eco.tcl $(ROOT)/flow/metal.mk \
		$(ROOT)/flow/pte_top/global_route.tcl $(SDC_FUNC),$(LAYOUT_VERSION) $(SLOW_LIBS) $(FAST_LIBS))

$(RESULTS)/6_1_fill.odb: $(B)/keys/metal_layout.key
	@mkdir -p $(RESULTS) $(B)/logs $(B)/reports
	SLOW_LIBS='$(SLOW_LIBS)' FAST_LIBS='$(FAST_LIBS)' START_DB=$(START)/results/6_final.odb \
		TIMING_SDC=$(SDC_FUNC) PLATFORM_DIR=$(PLATFORM_DIR) GLOBAL_ROUTE_TCL=$(ROOT)/flow/pte_top/global_route.tcl \
		PLAN=$(B)/patch/plan.tcl MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
		REPORTS=$(B)/reports OUT_DB=$@.new OUT_SDC=$(RESULTS)/6_1_fill.sdc \
		$(run_layout) $(ROOT)/flow/metal_eco.tcl > $(B)/logs/metal_eco.log 2>&1 || { tail -20 $(B)/logs/metal_eco.log; exit 1; }
	@grep -hE "^metal: [0-9]+ nets|DRT-0199|Number of violations" $(B)/logs/metal_eco.log | tail -3
	cp $(RESULTS)/6_1_fill.sdc $(RESULTS)/5_route.sdc
	mv $@.new $@

metal-layout: $(RESULTS)/6_1_fill.odb

# FINAL
# The final stage has a target of its own, since flow.mk's final.gds would bring its whole
# flow along.
$(RESULTS)/6_final.gds: $(RESULTS)/6_1_fill.odb $(LAYOUT_GDS_pte_top)
	$(ORFS) do-6_final.sdc do-6_report do-gds
	cp $(RESULTS)/6_final.def $(B)/final.def
	cp $(RESULTS)/6_final.gds $(B)/final.gds
	@$(call stage_figures,6_finish.rpt)

# PICTURE
# The routed ECO as the README shows it, with a box round each spare group and a dot on each
# spare that the ECO uses.
.PHONY: metal-image
metal-image: $(RESULTS)/6_final.gds
	@mkdir -p $(ROOT)/doc/images
	QT_QPA_PLATFORM=offscreen LEFS='$(LEF)/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS_pte_top)' \
		DEF=$(B)/final.def IMAGE=$(B)/reports/final_plain.png WIDTH=1440 \
		openroad -exit -no_init -no_splash $(ROOT)/flow/picture.tcl > $(B)/logs/image.log 2>&1
	$(or $(PYTHON_EXE),python3) $(ROOT)/scripts/mark_spares.py --image $(B)/reports/final_plain.png \
		--def $(B)/final.def --content-width 1440 --plan $(B)/patch/plan.tcl --out $(ROOT)/doc/images/pte_top_metal.png
