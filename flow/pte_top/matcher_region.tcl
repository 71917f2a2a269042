set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc find_master_inst {block master_name} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      return $inst
    }
  }
  error "matcher: no instance of $master_name"
}

# MATCHER REGION
# The matcher's loop leaves the 256x128 at the bottom of its west pin edge and returns to the
# address pins near the top. Its cells and the event registers that feed it stand in the strip
# between that edge and lane 3, above the band, so that the loop runs along the edge. The band
# under the strip stays open to the other centre logic, which would otherwise crowd the wires
# that pass the 256x128.
set ram [find_master_inst $block fakeram_256x128]
set ram_box [$ram getBBox]
set lane_box [[$block findInst u_lane3] getBBox]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]

# The strip spans the row pieces that the halos leave between lane 3 and the 256x128.
set x_begin ""
set x_end ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= [$lane_box xMax] && [$box xMax] <= [$ram_box xMin]} {
    if {$x_begin eq "" || [$box xMin] < $x_begin} {
      set x_begin [$box xMin]
    }
    if {$x_end eq "" || [$box xMax] > $x_end} {
      set x_end [$box xMax]
    }
  }
}
if {$x_begin eq ""} {
  error "matcher: no rows between u_lane3 and [$ram getName]"
}
set y_begin [expr {[$core yMin] + (round($::env(BAND_HEIGHT) * $dbu) - [$core yMin] + $row_height - 1) / $row_height * $row_height}]
set y_end [expr {[$core yMin] + (([$ram_box yMax] - [$core yMin]) / $row_height) * $row_height}]

set region [odb::dbRegion_create $block matcher]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $x_begin $y_begin $x_end $y_end
set group [odb::dbGroup_create $region matcher]

# The loop is every cell between the read data and the address pins. The registers are the
# state and count, and the per-lane event registers that the loop selects from.
set address_pins [get_pins -of_objects [get_cells [$ram getName]] -filter "direction == input && name =~ addr_in*"]
set read_pins [get_pins -of_objects [get_cells [$ram getName]] -filter "direction == output"]
set behind_address {}
foreach cell [get_fanin -to $address_pins -only_cells] {
  dict set behind_address [get_full_name $cell] 1
}
set members {}
foreach cell [get_fanout -from $read_pins -only_cells] {
  set name [get_full_name $cell]
  if {$name ne "" && $name ne [$ram getName] && [dict exists $behind_address $name]} {
    lappend members $name
  }
}
foreach name [dict keys $behind_address] {
  if {[string match u_matcher.* $name] || [string match *u_predecode.events* $name]} {
    lappend members $name
  }
}
set members [lsort -unique $members]

set area 0.0
foreach name $members {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  $group addInst $inst
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}
set region_area [expr {($x_end - $x_begin) * double($y_end - $y_begin) / ($dbu * $dbu)}]
puts "matcher: [llength [$group getInsts]] cells, [format %.1f $area] um2 in [format %.1f $region_area] um2\
  from [expr {$x_begin / double($dbu)}] [expr {$y_begin / double($dbu)}] to [expr {$x_end / double($dbu)}] [expr {$y_end / double($dbu)}]"
