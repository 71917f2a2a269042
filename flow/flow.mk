LEVEL ?= pte_lane
THREADS ?= 8
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
include $(ROOT)/tools/tools.mk

DESIGN_NAME := $(LEVEL)
CONFIG := $(ROOT)/flow/$(LEVEL)/config.mk
DESIGN_CONFIG := $(CONFIG)
include $(CONFIG)
B := $(ROOT)/build/$(LEVEL)
RESULTS := $(B)/results
LANE_ABSTRACT := $(ROOT)/build/pte_lane/abstract
SDC_FUNC := $(ROOT)/constraints/$(LEVEL).func.sdc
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

# Synthesis maps to RVT and LVT only. SLVT is left to repair after placement.
SYNTH_LIBS := $(call vt_libs,RVT LVT,SS) $(MACRO_LIBS_$(LEVEL)) $(call LANE_VIEW_$(LEVEL),slow)
SYNTH_LEFS := $(LEF)/asap7_tech_1x_201209.lef $(LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
              $(LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(MACRO_LEFS_$(LEVEL))
SYNTH_RTL := $(ROOT)/rtl/pte_pkg.sv $(filter-out %/pte_pkg.sv,$(sort $(wildcard $(ROOT)/rtl/*.sv)))
SYNTH_BLACKBOXES_pte_top := pte_lane
SYNTH_BLACKBOXES := $(SYNTH_BLACKBOXES_$(LEVEL))
SYNTH_NETLIST := $(B)/synth/$(DESIGN_NAME).v

corner_libs = $(call vt_libs,RVT LVT SLVT,$(1)) $(MACRO_LIBS_$(LEVEL))
SLOW_LIBS := $(call corner_libs,SS) $(call LANE_VIEW_$(LEVEL),slow)
FAST_LIBS := $(call corner_libs,FF) $(call LANE_VIEW_$(LEVEL),fast)
TYPICAL_LIBS := $(call corner_libs,TT) $(call LANE_VIEW_$(LEVEL),typical)

# ORFS
# Each stage runs ORFS's do- steps, which don't look at dates, and flow.mk decides what to
# redo from the keys below.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CONFIG) \
	FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(THREADS) $(ORFS_TOOL_VARS) \
	RESULTS_DIR=$(RESULTS) LOG_DIR=$(B)/logs REPORTS_DIR=$(B)/reports OBJECTS_DIR=$(B)/objects \
	SYNTH_NETLIST_FILES=$(SYNTH_NETLIST) \
	DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*' \
	SLOW_LIB_FILES='$(SLOW_LIBS)' FAST_LIB_FILES='$(FAST_LIBS)' \
	ADDITIONAL_LEFS='$(filter-out %_R_1x_220121a.lef,$(CELL_LEFS)) $(MACRO_LEFS_$(LEVEL))'
OUTLINE = DIE_AREA="$$(sed -n 1p $(B)/outline.txt)" CORE_AREA="$$(sed -n 2p $(B)/outline.txt)"

# KEYS
# A key holds the hashes of a stage's inputs and is rewritten only when they change, so
# that make redoes a stage for new content and never for a new date.
define write_key
	@mkdir -p $(dir $@)
	@cd $(ROOT) && { sha256sum $(patsubst $(ROOT)/%,%,$(1)); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "flow: new inputs for $(basename $(notdir $@))"; fi
endef

.PHONY: synth floorplan place abstract check clean FORCE
FORCE:

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
abstract: $(B)/abstract/$(DESIGN_NAME).lef

# SYNTHESIS
$(B)/keys/synth.key: FORCE
	$(call write_key,$(SYNTH_RTL) $(SDC_FUNC) $(SYNTH_SCRIPT) $(ROOT)/tools/tools.mk $(CONFIG) \
		$(filter $(ROOT)/%,$(SYNTH_LIBS)),$(SYNTH_VERSION) $(LAYOUT_VERSION) $(SYNTH_LIBS) $(SYNTH_EFFORT))

$(RESULTS)/1_synth.odb: $(B)/keys/synth.key
	@mkdir -p $(B)/synth $(B)/logs $(B)/reports $(RESULTS)
	$(call run_synthesis,$(B)/reports,$(SYNTH_NETLIST),$(B)/logs/1_0_synth.log)
	@grep -h "FLOW-040" $(B)/logs/1_0_synth.log || true
	$(ORFS) do-yosys do-1_synth
	$(call write_def,1_synth)

# FLOORPLAN
FLOORPLAN_INPUTS = $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc $(CONFIG) $(ROOT)/flow/outline.py \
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
	$(call write_key,$(B)/keys/floorplan.key $(ROOT)/flow/scan_stitch.tcl,$(LAYOUT_VERSION))

$(RESULTS)/3_place.odb: $(B)/keys/place.key
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized \
		do-3_5_place_dp do-3_place do-3_place.sdc
	$(call write_def,3_3_place_gp)
	$(call write_def,3_place)
	$(call picture,3_place)
	LIBS='$(SLOW_LIBS)' DB=$(RESULTS)/3_place.odb SDC=$(RESULTS)/3_place.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
		$(run_layout) $(ROOT)/flow/report_place.tcl > $(B)/reports/3_place_timing.txt 2>&1
	@grep -E "^(wns|tns|utilization|slvt)" $(B)/reports/3_place_timing.txt

# ABSTRACT
# One session per corner, so that each view keeps its own corner's delays. The SDC is read
# without its port drivers, which the model would count into every arc.
$(B)/abstract/$(DESIGN_NAME).lef: $(RESULTS)/3_place.odb
	@mkdir -p $(B)/abstract
	$(call abstract_view,slow,$(SLOW_LIBS))
	$(call abstract_view,fast,$(FAST_LIBS))
	$(call abstract_view,typical,$(TYPICAL_LIBS))

define abstract_view
	VIEW_CORNER=$(1) LIBS='$(2)' DB=$(RESULTS)/3_place.odb SDC=$(SDC_FUNC) OUT=$(B)/abstract PLATFORM_DIR=$(PLATFORM_DIR) \
		$(run_layout) $(ROOT)/flow/abstract.tcl > $(B)/logs/abstract_$(1).log 2>&1
endef

# CHECK
check: $(RESULTS)/3_place.odb
	$(PYTHON) $(ROOT)/scripts/check_floorplan.py --level $(LEVEL) --def $(RESULTS)/3_place.def \
		--netlist $(RESULTS)/1_2_yosys.v --config $(CONFIG) \
		$(foreach lef,$(LEF)/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS_$(LEVEL)),--lef $(lef))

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
