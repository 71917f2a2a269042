PTE_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)

export PLATFORM = asap7
export DESIGN_NAME = pte_lane
export DESIGN_NICKNAME = pte_lane

# LIBRARIES
# RVT first, so taps, ties and fill are RVT. SLVT is there for repair only, and the
# floorplan check holds it to a quarter of the cells.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# SYNTHESIS
# Release 1.4's RTL is the copy with the repairs that make fix-src writes.
RTL_DIR = $(PTE_ROOT)/build/release_1_4/src/rtl
RTL_SOURCE = fix-src
export VERILOG_FILES = $(sort $(wildcard $(PTE_ROOT)/rtl/*.sv))
export SDC_FILE = $(PTE_ROOT)/constraints/pte_lane.func.sdc

# FLOORPLAN
# The outline comes from flow/outline.py, from the netlist with scan flops and taps. The tree
# builder sizes up the clock gates by 1 to 2% of the cell area, so the outline is drawn at 57.5%
# to hold the routed partition's own cells at 58%. The width sets the die's aspect ratio.
export PARTITION_WIDTH = 68
export TARGET_UTILIZATION = 0.575
export CORE_MARGIN_UM = 1.08
export FOOTPRINT_TCL = $(PTE_ROOT)/flow/pte_lane/pins.tcl
export POST_FLOORPLAN_TCL = $(PTE_ROOT)/flow/scan_swap.tcl
export TAPCELL_TCL = $(PTE_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(PTE_ROOT)/flow/pte_lane/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export PLACE_DENSITY_LB_ADDON = 0.20
export POST_GLOBAL_PLACE_TCL = $(PTE_ROOT)/flow/scan_stitch.tcl
export POST_RESIZE_TCL = $(PTE_ROOT)/flow/place_repair.tcl

# CLOCK TREE
# The lane's trees run on M5. Repair waits for the SDC to be read again with the tree built.
export CLOCK_WIRE_LAYER = M5
export PRE_CTS_TCL = $(PTE_ROOT)/flow/cts_wire.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 60
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PTE_ROOT)/flow/cts_repair.tcl
export TIMING_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 20
# Setup repair after the tree would otherwise take port buffers out again.
export SKIP_BUFFER_REMOVAL = 1

# SCAN
# Chain 0 shifts on lane_clk, chains 1 and 2 on core_clk. A synchronizer's first stage is
# the register named meta inside pte_sync.
export SCAN_CHAINS = 0:lane_clk 1:core_clk 2:core_clk
export SCAN_CLOCK_PORTS = lane_clk core_clk
export SCAN_SYNC_FIRST = *.meta*
