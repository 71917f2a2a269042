PTE_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)

export PLATFORM = asap7
export DESIGN_NAME = pte_top
export DESIGN_NICKNAME = pte_top

# LIBRARIES
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast

# SYNTHESIS
export VERILOG_FILES = $(sort $(wildcard $(PTE_ROOT)/rtl/*.sv))
export SDC_FILE = $(PTE_ROOT)/constraints/pte_top.func.sdc

# FLOORPLAN
# The die is the partitions' row along the north edge over a band for the regfiles, with
# the 256x128 standing in a column between lanes 3 and 4.
export DIE_EDGE = 4
export CHANNEL_WIDTH = 10
export MATCHER_COLUMN = 36
export BAND_HEIGHT = 38
export CORE_MARGIN_UM = 1.08
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export FOOTPRINT_TCL = $(PTE_ROOT)/flow/pte_top/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PTE_ROOT)/flow/scan_swap.tcl
export TAPCELL_TCL = $(PTE_ROOT)/flow/tapcell.tcl
export POST_TAPCELL_TCL = $(PTE_ROOT)/flow/pte_top/gates.tcl
export PDN_TCL = $(PTE_ROOT)/flow/pte_top/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export GDS_ALLOW_EMPTY = fake.*

# PLACEMENT
export PLACE_DENSITY_LB_ADDON = 0.20
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PTE_ROOT)/flow/pte_top/matcher_region.tcl
export POST_GLOBAL_PLACE_TCL = $(PTE_ROOT)/flow/scan_stitch.tcl
export POST_RESIZE_TCL = $(PTE_ROOT)/flow/place_repair.tcl

# CLOCK TREE
# The core_clk trunk is built by script along the top of the band, and the tree builder
# takes the nets behind it with M6's wire values. Padding buffers zigzag over 78 um, the
# tap pitch, so that a near leg carries as much wire per buffer as a far one. The matcher
# and ungated legs get the padding that brings their deep trees level with the lanes', and
# the hclk leg the padding that brings the AHB-Lite registers level with them in shift mode.
# Repair waits for the SDC to be read again with the tree built.
export CLOCK_WIRE_LAYER = M6
export CLOCK_ROOT_CELL = BUFx16f_ASAP7_75t_R
export CLOCK_TRUNK_CELL = BUFx16f_ASAP7_75t_R
export CLOCK_GATE_CELL = ICGx3_ASAP7_75t_R
export CLOCK_FEED_CELL = BUFx24_ASAP7_75t_R
export CLOCK_BAND_CELL = BUFx16f_ASAP7_75t_R
export CLOCK_LEAF_CELL = BUFx12f_ASAP7_75t_R
export CLOCK_LEAF_SINKS = 24
export CLOCK_LEAF_SPAN = 16
export CLOCK_GROUP_GAP = 20
export CLOCK_GATE_REACH = 100
export CLOCK_PAD_STEP = 78
export CLOCK_MATCHER_PADS = 1
export CLOCK_UNGATED_PADS = 4
export CLOCK_HCLK_PADS = 5
export CLOCK_PORT_CELL = BUFx12f_ASAP7_75t_R
export CLOCK_SRAM_CELL = BUFx4f_ASAP7_75t_R
export CLOCK_SRAM_LEAD = 20
export PRE_CTS_TCL = $(PTE_ROOT)/flow/pte_top/clock_trunk.tcl
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 30 -repair_clock_nets -max_skew 80
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PTE_ROOT)/flow/cts_repair.tcl
export TIMING_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 20
# Setup repair after the tree would otherwise take port buffers out again.
export SKIP_BUFFER_REMOVAL = 1

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(PTE_ROOT)/flow/pte_top/global_route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 20 -verbose

# SCAN
# scan_clk shifts both top chains' domains through the clock muxes at their roots, so
# the chains follow the functional clock ports.
export SCAN_CHAINS = 24:core_clk 25:core_clk 26:hclk
export SCAN_CLOCK_PORTS = core_clk hclk
export SCAN_SYNC_FIRST = *.meta*

# SPEED GRADE
# A grade's settings follow the level's own and replace those that it names.
ifneq ($(GRADE),)
include $(PTE_ROOT)/flow/pte_top/grade_$(GRADE).mk
endif
