# Release 1.4's top at 888 ps: release 1.3's function with the repairs, built anew on release
# 1.4's partition with the spare cell groups, tree and repair settings of release 1.3's base
# layers.
include $(PTE_ROOT)/flow/pte_top/grade_spare.mk
RTL_DIR = $(PTE_ROOT)/build/release_1_4/src/rtl
RTL_SOURCE = fix-src
CONSTRAINTS = pte_top
export SDC_FILE = $(PTE_ROOT)/constraints/pte_top.func.sdc
export TIMING_SDC = $(SDC_FILE)

# CLOCK TREE
# On release 1.4's placement lane 0's band gate is copied at lane 2's tap, and lanes 1 and 7
# also take copies. Their registers arrived 20 to 50 ps before the other lanes' band registers,
# and the matcher leg's latest leaves 100 ps after, which put the band's skew at 111.5 ps at
# SS. Two padding buffers on each copy and trees bounded to 60 ps of skew, as in the 1.2 GHz
# grade, took the band to 55.3 ps and the block to 56.4 ps.
export CLOCK_COPY_PADS = 0:2 1:2 7:2
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 30 -repair_clock_nets -max_skew 60
