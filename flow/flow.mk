LEVEL ?= pte_lane
# GRADE names a variant of the level: a speed grade (1200 for core_clk at 833 ps), release
# 1.3's base layers with spare cells (spare) or a top of release 1.4 (1_4, 1200_1_4). Its build
# folder and sign-off configuration carry the name, its settings come from
# flow/LEVEL/grade_GRADE.mk after the level's own, and its layout steps take tools.mk's settings
# for grades. Its constraints carry the name too, unless its settings name others.
GRADE ?=
export GRADE
THREADS ?= 8
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
include $(ROOT)/tools/tools.mk

DESIGN_NAME := $(LEVEL)
NAME := $(LEVEL)$(if $(GRADE),_$(GRADE))
CONFIG := $(ROOT)/flow/$(LEVEL)/config.mk
GRADE_CONFIG := $(if $(GRADE),$(ROOT)/flow/$(LEVEL)/grade_$(GRADE).mk)
DESIGN_CONFIG := $(CONFIG)
include $(CONFIG)
B := $(ROOT)/build/$(NAME)
RESULTS := $(B)/results
LANE_ABSTRACT := $(ROOT)/build/pte_lane/abstract
CONSTRAINTS ?= $(NAME)
SDC_FUNC := $(ROOT)/constraints/$(CONSTRAINTS).func.sdc
PYTHON ?= python3

# LIBRARIES
NLDM := $(PLATFORM_DIR)/lib/NLDM
LEF := $(PLATFORM_DIR)/lef
vt_libs = $(filter-out %FAKE.lib %_250407.lib.gz,$(wildcard $(foreach vt,$(1),$(NLDM)/asap7sc7p5t_*_$(vt)_$(2)_nldm_2*.lib*)))
CELL_LEFS := $(LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
             $(LEF)/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEFS_pte_lane :=
MACRO_LEFS_pte_top := $(LEF)/fakeregfile_64x64.lef $(LEF)/fakeram_256x128.lef $(LANE_ABSTRACT)/pte_lane.lef
MACRO_LIBS_pte_lane :=
MACRO_LIBS_pte_top := $(NLDM)/fakeregfile_64x64.lib $(NLDM)/fakeram_256x128.lib
LANE_VIEW_pte_top = $(LANE_ABSTRACT)/pte_lane_$(1).lib
LAYOUT_GDS_pte_top := $(ROOT)/build/pte_lane/final.gds

# Synthesis maps to RVT and LVT only. SLVT is left to repair after placement.
SYNTH_LIBS := $(call vt_libs,RVT LVT,SS) $(MACRO_LIBS_$(LEVEL)) $(call LANE_VIEW_$(LEVEL),slow)
SYNTH_LEFS := $(LEF)/asap7_tech_1x_201209.lef $(LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
              $(LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(MACRO_LEFS_$(LEVEL))
# A grade may take its RTL from the copy with the ECO patches applied (RTL_DIR in its settings).
RTL_DIR ?= $(ROOT)/rtl
SYNTH_RTL := $(RTL_DIR)/pte_pkg.sv $(filter-out %/pte_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
SYNTH_BLACKBOXES_pte_top := pte_lane
SYNTH_BLACKBOXES := $(SYNTH_BLACKBOXES_$(LEVEL))
SYNTH_NETLIST := $(B)/synth/$(DESIGN_NAME).v

corner_libs = $(call vt_libs,RVT LVT SLVT,$(1)) $(MACRO_LIBS_$(LEVEL))
SLOW_LIBS := $(call corner_libs,SS) $(call LANE_VIEW_$(LEVEL),slow)
FAST_LIBS := $(call corner_libs,FF) $(call LANE_VIEW_$(LEVEL),fast)
TYPICAL_LIBS := $(call corner_libs,TT) $(call LANE_VIEW_$(LEVEL),typical)

# The patched copy of the RTL is made by the project's make eco-src, or by the target that
# the settings name.
RTL_SOURCE ?= eco-src
ifneq ($(RTL_DIR),$(ROOT)/rtl)
$(RTL_DIR)/pte_top.sv: $(wildcard $(ROOT)/rtl/*.sv) $(wildcard $(ROOT)/eco/*.patch $(ROOT)/eco/*/*.patch)
	$(MAKE) -C $(ROOT) $(RTL_SOURCE)

$(B)/keys/synth.key: $(RTL_DIR)/pte_top.sv
endif

# ORFS
# Each stage runs ORFS's do- steps, which don't look at dates, and flow.mk decides what to
# redo from the keys below.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CONFIG) \
	FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(THREADS) $(ORFS_TOOL_VARS) \
	RESULTS_DIR=$(RESULTS) LOG_DIR=$(B)/logs REPORTS_DIR=$(B)/reports OBJECTS_DIR=$(B)/objects \
	SYNTH_NETLIST_FILES=$(SYNTH_NETLIST) \
	DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*' \
	SLOW_LIB_FILES='$(SLOW_LIBS)' FAST_LIB_FILES='$(FAST_LIBS)' \
	ADDITIONAL_LEFS='$(filter-out %_R_1x_220121a.lef,$(CELL_LEFS)) $(MACRO_LEFS_$(LEVEL))' \
	ADDITIONAL_GDS='$(LAYOUT_GDS_$(LEVEL))'
OUTLINE = DIE_AREA="$$(sed -n 1p $(B)/outline.txt)" CORE_AREA="$$(sed -n 2p $(B)/outline.txt)"

# KEYS
# A key holds the hashes of a stage's inputs and is rewritten only when they change, so
# that make redoes a stage for new content and never for a new date.
define write_key
	@mkdir -p $(dir $@)
	@cd $(ROOT) && { sha256sum $(patsubst $(ROOT)/%,%,$(1)); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "flow: new inputs for $(basename $(notdir $@))"; fi
endef

.PHONY: synth floorplan place cts grt route final abstract check image clean FORCE
FORCE:

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb
final: $(B)/final.gds
abstract: $(B)/abstract/$(DESIGN_NAME).lef

# SYNTHESIS
$(B)/keys/synth.key: FORCE
	$(call write_key,$(SYNTH_RTL) $(SDC_FUNC) $(SDC_BASE) $(SYNTH_SCRIPT) $(ROOT)/tools/tools.mk $(CONFIG) \
		$(GRADE_CONFIG) $(filter $(ROOT)/%,$(SYNTH_LIBS)),$(SYNTH_VERSION) $(LAYOUT_VERSION) $(SYNTH_LIBS) $(SYNTH_EFFORT))

$(RESULTS)/1_synth.odb: $(B)/keys/synth.key
	@mkdir -p $(B)/synth $(B)/logs $(B)/reports $(RESULTS)
	$(call run_synthesis,$(B)/reports,$(SYNTH_NETLIST),$(B)/logs/1_0_synth.log)
	@grep -h "FLOW-040" $(B)/logs/1_0_synth.log || true
	cp $(SYNTH_NETLIST) $(B)/synth.v
	$(if $(SDC_BASE),cp $(SDC_BASE) $(RESULTS)/)
	$(ORFS) do-yosys do-1_synth
	$(call write_def,1_synth)

# FLOORPLAN
FLOORPLAN_INPUTS = $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc $(CONFIG) $(GRADE_CONFIG) $(ROOT)/flow/outline.py \
	$(if $(GRADE),$(ROOT)/tools/tools.mk $(ROOT)/tools/layout_session.tcl) \
	$(ROOT)/flow/scan_swap.tcl $(ROOT)/flow/tapcell.tcl $(wildcard $(ROOT)/flow/$(LEVEL)/*.tcl) \
	$(filter $(ROOT)/%,$(MACRO_LEFS_$(LEVEL)))

$(B)/keys/floorplan.key: $(RESULTS)/1_synth.odb FORCE
	$(call write_key,$(FLOORPLAN_INPUTS),$(LAYOUT_VERSION) $(SLOW_LIBS) $(FAST_LIBS))

$(RESULTS)/2_floorplan.odb: $(B)/keys/floorplan.key
	$(PYTHON) $(ROOT)/flow/outline.py $(OUTLINE_ARGS_$(LEVEL)) --output $(B)/outline.txt
	$(ORFS) $(OUTLINE) do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
		do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	$(call write_def,2_floorplan)
	$(call picture,2_floorplan)

OUTLINE_ARGS_pte_lane = --level partition --netlist $(RESULTS)/1_2_yosys.v \
	$(foreach lef,$(CELL_LEFS),--lef $(lef)) --width $(PARTITION_WIDTH) \
	--utilization $(TARGET_UTILIZATION) --margin $(CORE_MARGIN_UM)
OUTLINE_ARGS_pte_top = --level top --lef $(LANE_ABSTRACT)/pte_lane.lef --block pte_lane \
	--edge $(DIE_EDGE) --channel $(CHANNEL_WIDTH) --column $(MATCHER_COLUMN) --band $(BAND_HEIGHT) \
	--margin $(CORE_MARGIN_UM)

# PLACEMENT
$(B)/keys/place.key: $(RESULTS)/2_floorplan.odb FORCE
	$(call write_key,$(B)/keys/floorplan.key $(ROOT)/flow/scan_stitch.tcl $(ROOT)/flow/place_repair.tcl \
		$(ROOT)/flow/check_place.tcl $(SDC_MODES) $(SDC_BASE),$(LAYOUT_VERSION))

$(RESULTS)/3_place.odb: $(B)/keys/place.key
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized \
		do-3_5_place_dp do-3_place do-3_place.sdc
	$(call write_def,3_3_place_gp)
	$(call write_def,3_place)
	$(call picture,3_place)
	LIBS='$(SLOW_LIBS)' DB=$(RESULTS)/3_place.odb SDC=$(RESULTS)/3_place.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
		$(run_layout) $(ROOT)/flow/report_place.tcl > $(B)/reports/3_place_timing.txt 2>&1
	@grep -E "^(wns|tns|utilization|slvt)" $(B)/reports/3_place_timing.txt
	@grep -h "Final overflow" $(B)/logs/3_3_place_gp.log
	$(foreach sdc,$(SDC_MODES),$(call check_place,$(sdc),$(if $(filter $(SDC_FUNC),$(sdc)),1,0)))

# The placed design fails on a query of the SDC that matches nothing, an endpoint without a
# timing check, a macro out of place and a supply pin off its net.
SDC_MODES := $(SDC_FUNC) $(filter-out $(SDC_FUNC),$(wildcard $(ROOT)/constraints/$(CONSTRAINTS).*.sdc))
# A grade's constraints read the level's own from their folder, so these count among its inputs
# and go beside the flow's copy of the grade's file.
SDC_BASE := $(if $(GRADE),$(wildcard $(ROOT)/constraints/$(LEVEL).*.sdc))

define check_place
	@LIBS='$(SLOW_LIBS)' DB=$(RESULTS)/3_place.odb SDC=$(1) CHECK_LAYOUT=$(2) OUT=$(B)/reports \
		$(run_layout) $(ROOT)/flow/check_place.tcl > $(B)/logs/3_check_$(basename $(notdir $(1))).log 2>&1 || \
		{ grep -h "^FAIL" $(B)/logs/3_check_$(basename $(notdir $(1))).log; rm -f $@; exit 1; }
	@grep -h "^check:" $(B)/logs/3_check_$(basename $(notdir $(1))).log

endef

# CLOCK TREE
$(B)/keys/cts.key: $(RESULTS)/3_place.odb FORCE
	$(call write_key,$(B)/keys/place.key $(ROOT)/flow/cts_wire.tcl $(ROOT)/flow/cts_repair.tcl,$(LAYOUT_VERSION))

$(RESULTS)/4_cts.odb: $(B)/keys/cts.key
	$(ORFS) do-4_1_cts do-4_cts
	$(call write_def,4_cts)
	@grep -hE "^(worst slack|tns) (max|min)" $(B)/logs/4_1_cts.log | tail -3

# GLOBAL ROUTE
# Detailed routing starts only from a global route without overflow.
$(B)/keys/grt.key: $(RESULTS)/4_cts.odb FORCE
	$(call write_key,$(B)/keys/cts.key,$(LAYOUT_VERSION))

$(RESULTS)/5_1_grt.odb: $(B)/keys/grt.key
	$(ORFS) do-5_1_grt
	@echo "global route overflow $$($(grt_overflow))"
	@$(call stage_figures,5_global_route.rpt)

# The last congestion table of the log gives the overflow in its last column.
grt_overflow = awk '/GRT-0096/ {table = 1} table && /^Total/ {overflow = $$NF; table = 0} END {print overflow}' $(B)/logs/5_1_grt.log

# DETAILED ROUTE
$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb
	@overflow=$$($(grt_overflow)); [ "$$overflow" = 0 ] || \
		{ echo "flow: global route overflow '$$overflow', so detailed routing does not start"; exit 1; }
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	@grep -hE "Total number of violations|DRT-0199" $(B)/logs/5_2_route.log | tail -2
	$(if $(ROUTED_REPAIR_TCL),$(routed_repair))

# ROUTED REPAIR
# Where the tools give a repair on the routed database, it works on the route in place, before
# fill and the final report.
ROUTED_SETUP_MARGIN ?= 5
ROUTED_ECO_TCL ?=
ROUTED_HOLD_MARGIN ?= 15
ROUTED_FILL_CELLS := $(foreach vt,R L SL,$(addsuffix $(vt),FILLERxp5_ASAP7_75t_ FILLER_ASAP7_75t_ \
	DECAPx1_ASAP7_75t_ DECAPx2_ASAP7_75t_ DECAPx4_ASAP7_75t_ DECAPx6_ASAP7_75t_ DECAPx10_ASAP7_75t_))

define routed_repair
	SLOW_LIBS='$(SLOW_LIBS)' FAST_LIBS='$(FAST_LIBS)' DB=$(RESULTS)/5_route.odb SDC=$(RESULTS)/5_route.sdc \
		PLATFORM_DIR=$(PLATFORM_DIR) FILL_CELLS='$(ROUTED_FILL_CELLS)' ROUTED_SETUP_MARGIN=$(ROUTED_SETUP_MARGIN) \
		ROUTED_HOLD_MARGIN=$(ROUTED_HOLD_MARGIN) ROUTED_ECO_TCL=$(ROUTED_ECO_TCL) \
		GLOBAL_ROUTE_TCL=$(PRE_GLOBAL_ROUTE_TCL) OUT_DB=$(RESULTS)/5_route_repaired.odb \
		$(run_layout) $(ROUTED_REPAIR_TCL) > $(B)/logs/5_4_routed_repair.log 2>&1
	mv $(RESULTS)/5_route_repaired.odb $(RESULTS)/5_route.odb
	@grep -hE "^(worst slack|tns)" $(B)/logs/5_4_routed_repair.log | tail -6
endef

# FINAL
# final.def and final.gds are the names that the sign-off configurations read.
$(B)/final.gds: $(RESULTS)/5_route.odb $(LAYOUT_GDS_$(LEVEL))
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	cp $(RESULTS)/6_final.def $(B)/final.def
	cp $(RESULTS)/6_final.gds $(B)/final.gds
	@$(call stage_figures,6_finish.rpt)
	$(if $(filter pte_lane,$(LEVEL)),$(call abstract_views,$(RESULTS)/6_final.odb,$(RESULTS)/6_final.spef))

stage_figures = grep -hE "^(worst slack|tns) (max|min)|^hold violation count|^Design area" $(B)/reports/$(1) | head -8

# ABSTRACT
# One session per corner, so that each view keeps its own corner's delays. The SDC is read
# without its port drivers, which the model would count into every arc. The placed views
# serve the top's placement, and the final stage writes them again from the routed database
# with its extracted wires.
$(B)/abstract/$(DESIGN_NAME).lef: $(RESULTS)/3_place.odb
	$(call abstract_views,$(RESULTS)/3_place.odb,)

define abstract_views
	@mkdir -p $(B)/abstract
	$(call abstract_view,slow,$(SLOW_LIBS),$(1),$(2))
	$(call abstract_view,fast,$(FAST_LIBS),$(1),$(2))
	$(call abstract_view,typical,$(TYPICAL_LIBS),$(1),$(2))
endef

define abstract_view
	VIEW_CORNER=$(1) LIBS='$(2)' DB=$(3) SPEF='$(4)' SDC=$(SDC_FUNC) OUT=$(B)/abstract \
		PLATFORM_DIR=$(PLATFORM_DIR) \
		$(run_layout) $(ROOT)/flow/abstract.tcl > $(B)/logs/abstract_$(1).log 2>&1
endef

# CHECK
check: $(RESULTS)/3_place.odb
	$(PYTHON) $(ROOT)/scripts/check_floorplan.py --level $(LEVEL) --def $(RESULTS)/3_place.def \
		--netlist $(RESULTS)/1_2_yosys.v --config $(CONFIG) \
		$(foreach lef,$(LEF)/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS_$(LEVEL)),--lef $(lef))

# PICTURE
# The routed layout as the README shows it, drawn from the final DEF of this level.
image: $(B)/final.def
	@mkdir -p $(ROOT)/doc/images
	QT_QPA_PLATFORM=offscreen LEFS='$(LEF)/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS_$(LEVEL))' \
		DEF=$(B)/final.def IMAGE=$(ROOT)/doc/images/$(NAME).png WIDTH=1440 \
		openroad -exit -no_init -no_splash $(ROOT)/flow/picture.tcl > $(B)/logs/image.log 2>&1

clean:
	rm -rf $(B)

# DEF AND PICTURE
define write_def
	DB=$(RESULTS)/$(1).odb DEF=$(RESULTS)/$(1).def $(run_layout) $(ROOT)/flow/write_def.tcl > $(B)/logs/$(1)_def.log 2>&1
endef

define picture
	QT_QPA_PLATFORM=offscreen LEFS='$(LEF)/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS_$(LEVEL))' \
		DEF=$(RESULTS)/$(1).def IMAGE=$(B)/reports/$(1).png \
		openroad -exit -no_init -no_splash $(ROOT)/flow/picture.tcl > $(B)/logs/$(1)_picture.log 2>&1
endef
