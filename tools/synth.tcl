set top $::env(SYNTH_TOP)
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The first library sets the units, so the slow RVT cells come first and macros last.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

# DFFHQx4 has no scan twin, and the xp cells crowd the pins.
set_dont_use $::env(SYNTH_DONT_USE)

# REGISTERS
# Registers stay one to one with the RTL, so that sign-off's RTL check and the
# equivalence check can pair them, and each stores its own value, never its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SOURCES
set blackboxes {}
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend blackboxes -blackbox $box
}
read_rtl -top $top -include $::env(SYNTH_INCLUDE) {*}$blackboxes {*}$::env(SYNTH_RTL)

# CONSTRAINTS
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# CLOCK GATES
# The wrappers' gates are kept even where an enable is constant.
set clock_gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}

# BUILD
synthesize -effort $::env(SYNTH_EFFORT)
report_results
report_cell_usage > $::env(SYNTH_REPORTS)/synth_cells.txt
report_checks -path_count 20 > $::env(SYNTH_REPORTS)/synth_paths.txt
write_netlist $::env(SYNTH_NETLIST)
