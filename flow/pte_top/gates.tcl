set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]

proc overlaps {block inst x y} {
  set master [$inst getMaster]
  set x_end [expr {$x + [$master getWidth]}]
  set y_end [expr {$y + [$master getHeight]}]
  foreach other [$block getInsts] {
    if {$other eq $inst || ![$other isPlaced]} {
      continue
    }
    set box [$other getBBox]
    if {[$box xMin] < $x_end && $x < [$box xMax] && [$box yMin] < $y_end && $y < [$box yMax]} {
      return 1
    }
  }
  return 0
}

# Puts the cell on the row that holds y, at the first free site from x towards the west.
# Where a macro's halo cuts the row at x, the nearest piece of row to the west serves.
proc fix_cell {block rows inst x y} {
  set width [[$inst getMaster] getWidth]
  set best ""
  foreach row $rows {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax] || $x < [$box xMin]} {
      continue
    }
    set start [expr {min($x, [$box xMax] - $width)}]
    if {$best eq "" || $start > [lindex $best 1]} {
      set best [list $row $start]
    }
  }
  if {$best eq ""} {
    set scale [$block getDbUnitsPerMicron]
    error "gates: no row at [expr {$x / double($scale)}] [expr {$y / double($scale)}] for [$inst getName]"
  }
  lassign $best row x
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set x [expr {[$box xMin] + (($x - [$box xMin]) / $site_width) * $site_width}]
  while {$x >= [$box xMin] && [overlaps $block $inst $x [$box yMin]]} {
    incr x -$site_width
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus LOCKED
  return $x
}

proc find_one {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "gates: [llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}

# The register that drives a gate's enable goes right beside the gate, so that both are
# clocked from the same point of the trunk.
proc place_pair {block rows gate_name register_pattern x y} {
  set gate [find_one $block $gate_name]
  set register [find_one $block $register_pattern]
  set gate_x [fix_cell $block $rows $gate $x $y]
  fix_cell $block $rows $register [expr {$gate_x - [[$register getMaster] getWidth]}] $y
}

# LANE GATES
# In the second row below the partitions' halo, under the partition's core_clk pin.
set halo [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
for {set lane 0} {$lane < 8} {incr lane} {
  set partition [$block findInst u_lane$lane]
  set pin_box [[$partition findITerm core_clk] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {[$pin_box yMin] - $halo - 2 * $row_height}]
  place_pair $block $rows "u_lane_gate$lane.u_icg" "u_lane_gate_en_reg$lane.*" $x $y
}

# CLOCK ROOT
# The clock select stands at the top of the band beside the 256x128, where the trunk starts,
# so that no riser stage lies between the root and the trunk. The matcher gate and its enable
# register sit one row below it.
set matcher_gate [find_one $block u_match_gate.u_icg]
set select ""
foreach iterm [[[$matcher_gate findITerm CLK] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set select [$iterm getInst]
  }
}
if {$select eq ""} {
  error "gates: no driver on the clock pin of u_match_gate.u_icg"
}
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set gate_box [[[$block findInst u_lane0] findITerm core_clk] getBBox]
set y [expr {[$gate_box yMin] - $halo - 4 * $row_height}]
set select_x [fix_cell $block $rows $select $x $y]
place_pair $block $rows u_match_gate.u_icg "u_match_gate_en_reg.*" $select_x [expr {$y - $row_height}]
