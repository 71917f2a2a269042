# One corner's timing view of the placed partition, and its LEF from the slow session.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DB)

# The views carry no port drivers.
set block_views 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$::env(VIEW_CORNER) $::env(OUT)/${design}_$::env(VIEW_CORNER).lib
if {$::env(VIEW_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)/$design.lef
}
