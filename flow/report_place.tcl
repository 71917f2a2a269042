# Placed timing at SS with ideal clocks and wires estimated from the placement. The SDC
# brings the 27 ps setup uncertainty and the 5% derates.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DB)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -format full_clock_expanded
report_check_types -max_slew -max_capacitance -violators

puts "wns [format %.1f [worst_slack -max]] ps"
puts "tns [format %.1f [total_negative_slack -max]] ps"

# AREA AND CELLS
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set cell_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
puts "utilization [format %.1f [expr {100.0 * $cell_area / $core_area}]] % of [format %.1f $core_area] um2, $cells cells"
puts "slvt [format %.1f [expr {100.0 * $slvt / $cells}]] % of cells"
