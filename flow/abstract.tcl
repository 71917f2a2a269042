foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DB)

# The views carry no port drivers, and a built tree is timed as propagated.
set ::block_views 1
set ::clock_tree_built [expr {$::env(SPEF) ne ""}]
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$::env(VIEW_CORNER) $::env(OUT)/${design}_$::env(VIEW_CORNER).lib
if {$::env(VIEW_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)/$design.lef
}
