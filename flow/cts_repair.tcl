# TIMING AFTER THE TREE
# Port delays count from the mean clock arrival at the port registers, which the SDC finds
# only once the tree stands, so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
