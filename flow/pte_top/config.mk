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
export BAND_HEIGHT = 36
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
export POST_GLOBAL_PLACE_TCL = $(PTE_ROOT)/flow/scan_stitch.tcl

# SCAN
# scan_clk shifts both top chains' domains through the clock muxes at their roots, so
# the chains follow the functional clock ports.
export SCAN_CHAINS = 24:core_clk 25:core_clk 26:hclk
export SCAN_CLOCK_PORTS = core_clk hclk
export SCAN_SYNC_FIRST = *.meta*
