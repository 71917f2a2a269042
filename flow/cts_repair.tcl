# TIMING AFTER THE TREE
# Port delays count from the mean clock arrival at the port registers, which the SDC finds
# only once the tree stands, so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
estimate_parasitics -placement
repair_timing_helper

# FORWARDED WORD HOLD
# The front end launches lane_word from the lane_clk edge at the pins, not from a register on
# our tree, so the word can change at the first flop as soon as the pin edge has passed it.
# For hold repair alone the word is timed from that edge with the tree's insertion on the
# capture side, and the committed budget is read again afterwards.
if {[llength [get_ports -quiet {lane_word[*]}]] > 0} {
  set_input_delay -clock lane_clk -min 0 [get_ports {lane_word[*]}]
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  read_sdc $::env(TIMING_SDC)
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
