# ROUTED REPAIR
# The router's own repair on the routed top, with extracted wires at both corners: setup at the
# slow one and hold at the fast one. It reroutes what it changes, and the fillers go back last.
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_effort $::env(LAYOUT_EFFORT)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

extract_parasitics -for_timing -ext_model_file $rules
report_worst_slack -max
report_worst_slack -min
report_tns

remove_fillers
if {[info exists ::env(ROUTED_ECO_TCL)] && $::env(ROUTED_ECO_TCL) ne ""} {
  source $::env(ROUTED_ECO_TCL)
  extract_parasitics -for_timing -ext_model_file $rules
  report_worst_slack -max
  report_worst_slack -min
}
repair_routed_timing -extract_args "-ext_model_file $rules" -setup_margin $::env(ROUTED_SETUP_MARGIN) \
  -hold_margin $::env(ROUTED_HOLD_MARGIN) -all_gains
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract_parasitics -for_timing -ext_model_file $rules
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $::env(OUT_DB)
