# Release 1.4's top of the 1.2 GHz grade: release 1.1's function with the repairs, built anew
# at 833 ps on release 1.4's partition with the grade's settings.
include $(PTE_ROOT)/flow/pte_top/grade_1200.mk
RTL_DIR = $(PTE_ROOT)/build/release_1_4_1200/src/rtl
RTL_SOURCE = fix-src
CONSTRAINTS = pte_top_1200

# SYNTHESIS
# The failing paths all ran from the band's marker flags and from the read pointers, through
# the group decisions of every lane, into the read pointers. With the repair below, synthesis
# at high effort gave -10.2 ps of setup on the router's own timing at the routed top, and the
# highest effort -30.3 ps (-37.1 ps at medium effort and a 20 ps repair margin).
SYNTH_EFFORT = high

# CLOCK TREE
# A read pointer taking its clock 41 ps after the pointer that it captures into cost that loop
# as much. Trees bounded to 60 ps of skew in place of 100 ps gave +16.1 ps on the router's own
# timing and +14.9 ps at sign-off, against +9.3 and -2.4 ps at 80 ps.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 30 -repair_clock_nets -max_skew 60

# REPAIR
# Placement on ideal clocks met setup by +44 ps and then lost 80 ps to the tree, so placement
# repairs to 60 ps. Without the two settings above, that much repair overflowed global route.
export SETUP_SLACK_MARGIN = 60
