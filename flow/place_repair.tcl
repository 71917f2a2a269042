# SETUP REPAIR
# ORFS repairs no setup before the clock tree, and long band wires and the scan ports then
# reach the tree far out of time. Hold waits for the tree.
estimate_parasitics -placement
repair_timing_helper -setup
report_worst_slack -max
report_tns

# Repair buffers join no group, and legalization would push those inside a region out of it.
# Each one that repair placed inside a region's box joins that region's group.
foreach region [[ord::get_db_block] getRegions] {
  set group [lindex [$region getGroups] 0]
  set joined 0
  foreach box [$region getBoundaries] {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
        continue
      }
      lassign [$inst getLocation] x y
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
        incr joined
      }
    }
  }
  puts "place: $joined cells join region [$region getName]"
}
