# Release 1.3's base layers: release 1.1's function, from the RTL copy with the ECO patches,
# at 888 ps on release 1.0's partition, with groups of spare cells placed among the top's
# registers.
export SDC_FILE = $(PTE_ROOT)/constraints/pte_top_spare.func.sdc
export TIMING_SDC = $(SDC_FILE)
RTL_DIR = $(PTE_ROOT)/build/eco/src/rtl

# SPARE CELLS
# 72 groups of 11 cells are about 2% of the 40,400 own cells of release 1.1's routed top.
# A group's site lies within 32 um of every register, which leaves 8 um of the 40 um reach
# for the group's own width and for legalization.
export SCAN_STITCH_TCL = $(PTE_ROOT)/flow/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(PTE_ROOT)/flow/pte_top/spares.tcl
export SPARE_SITES_PY = $(PTE_ROOT)/flow/spare_sites.py
export SPARE_GROUPS = 72
export SPARE_PLACE_REACH = 32
export SPARE_TIE_CELL = TIELOx1_ASAP7_75t_R
export SPARE_CELLS = inv:INVx2_ASAP7_75t_R buf:BUFx2_ASAP7_75t_R nand2_a:NAND2x1_ASAP7_75t_R \
	nand2_b:NAND2x1_ASAP7_75t_R nor2_a:NOR2x1_ASAP7_75t_R nor2_b:NOR2x1_ASAP7_75t_R \
	aoi21:AOI21x1_ASAP7_75t_R oai21:OAI21x1_ASAP7_75t_R ao22:AO22x1_ASAP7_75t_R sdfh:SDFHx1_ASAP7_75t_R

# REPAIR
# The base layers carry setup margin for a metal-only fix, which adds a spare gate and its
# wires to a path without resizing anything on it.
export SETUP_SLACK_MARGIN = 60
export ROUTED_SETUP_MARGIN = 40

# CLOCK TREE
# The tree builder's trees are bounded to the block's 100 ps of skew, as in the 1.2 GHz grade,
# which took the matcher region from 81.8 to 45.5 ps. Lane 0's band registers sit toward lane
# 1's tap, where a copy of lane 0's gate with the usual padding buffer arrived 40 ps after the
# other lanes' band registers (band skew 92.7 ps), so that copy takes none.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 30 -repair_clock_nets -max_skew 100
export CLOCK_COPY_PADS = 0:0
