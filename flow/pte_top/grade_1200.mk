# The 1.2 GHz grade of the top: release 1.1's function, from the RTL copy with the ECO
# patches, with core_clk at 833 ps on release 1.0's partition.
export SDC_FILE = $(PTE_ROOT)/constraints/pte_top_1200.func.sdc
export TIMING_SDC = $(SDC_FILE)
RTL_DIR = $(PTE_ROOT)/build/eco/src/rtl

# CLOCK TREE
# The tree builder's trees are bounded to the grade's 100 ps of block skew, of which it may
# spend some on the data paths.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 30 -repair_clock_nets -max_skew 100

# deskew_auto selects how every lane's marker is taken, so it fans out to all eight lanes'
# group decisions in the matcher leg. Its own leaf on the ungated leg launched it 45 ps after
# those registers capture, so it takes its clock two tree levels nearer the root.
export CLOCK_EARLY_REGISTERS = u_regs.deskew_auto*
export CLOCK_EARLY_LEVELS = 2

# REPAIR
export SETUP_SLACK_MARGIN = 20
