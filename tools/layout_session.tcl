source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set_effort $::env(LAYOUT_EFFORT)
