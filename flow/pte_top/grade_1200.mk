# The 1.2 GHz grade of the top: release 1.1's function, from the RTL copy with the ECO
# patches, with core_clk at 833 ps on release 1.0's partition.
export SDC_FILE = $(PTE_ROOT)/constraints/pte_top_1200.func.sdc
export TIMING_SDC = $(SDC_FILE)
RTL_DIR = $(PTE_ROOT)/build/eco/src/rtl

# CLOCK TREE
# The tree builder's trees are bounded to the grade's 100 ps of block skew rather than 80 ps,
# which took the tree stage's worst setup from -54.7 to -15.2 ps on the same placement.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 30 -repair_clock_nets -max_skew 100

# deskew_auto selects how every lane's marker is taken, so it fans out to all eight lanes'
# group decisions in the matcher leg. Its own leaf on the ungated leg launched it 45 ps after
# those registers capture, so it takes its clock one tree level nearer the root. Two levels
# moved it 109 ps, which spread the block's registers over 123 ps against the 100 ps target.
export CLOCK_EARLY_REGISTERS = u_regs.deskew_auto*
export CLOCK_EARLY_LEVELS = 1

# REPAIR
export SETUP_SLACK_MARGIN = 20

# ROUTED ECO
# Sign-off found every failing endpoint of the routed top among the deskew controller's group
# decisions (most, the scan state and the pending offsets), captured from the band's marker
# flags, while every path out of them kept 109 ps. Before the routed repair they take their
# clock at least 40 ps later. That put them 3.6 ps over the 600 ps insertion target in shift
# mode, where scan_clk reached the clock muxes through a BUFx3 at 62 ps of slew, so the
# buffers from the scan_clk port to the muxes are sized up in the same stage.
export ROUTED_ECO_TCL = $(PTE_ROOT)/flow/pte_top/routed_eco.tcl
export SCAN_CLOCK_DRIVE_CELL = BUFx12f_ASAP7_75t_R
export LATE_CAPTURE_REGISTERS = u_deskew_ctrl.most* u_deskew_ctrl.scanning* u_deskew_ctrl.scan_done* \
	u_deskew_ctrl.scan_lane* u_deskew_ctrl.offset_pending*
export LATE_CAPTURE_DELAY = 40
export LATE_CAPTURE_CELL = BUFx4f_ASAP7_75t_R

# The routed repair's own timing read the last failing endpoint (u_deskew_ctrl.most[5][0])
# 10.6 ps better than sign-off did (+6.3 against -4.4 ps), so it repairs setup to 15 ps.
export ROUTED_SETUP_MARGIN = 15
