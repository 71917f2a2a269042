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
