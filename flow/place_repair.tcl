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

# PORT BUFFERS
# Port buffering skips some ports (a reset input here), and a scan chain stitched after it can
# end on a flop whose output also feeds logic. Each such port gets a buffer of its own beside
# its pin, so that no port meets logic directly.
set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_master [[ord::get_db] findMaster BUFx3_ASAP7_75t_R]
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [lsearch -exact $clock_ports [$bterm getName]] >= 0} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  # The port keeps its net and name, and the cells move to a new net behind the buffer.
  set inst [odb::dbInst_create $block $port_master "port_buffer_$buffered"]
  set inner_net [odb::dbNet_create $block "port_buffer_${buffered}_net"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner_net
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $inner_net
  } else {
    [$inst findITerm A] connect $inner_net
    [$inst findITerm Y] connect $net
  }
  foreach pin {VDD VSS} {
    [$inst findITerm $pin] connect [$block findNet $pin]
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$port_master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$port_master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts "place: port [$bterm getName] buffered"
  incr buffered
}
