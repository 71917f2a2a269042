# LIBRARIES AND START DATABASE
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(START_DB)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster [lindex $::env(ECO_GATE_CELLS) 0]]

proc read_clock_pin {lane} {
  return [get_pins "g_band\\\[$lane\\\].u_deskew_rf.u_macro/rclk"]
}

proc buffered_from_port {net port} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# The test enable comes from the scan enable pin nearest to the gate, so that the net which
# gains the gate as a load, and is routed again, lies in the band rather than by the trunk.
proc nearest_test_net {location} {
  lassign $location x y
  set best ""
  foreach inst [[ord::get_db_block] getInsts] {
    set iterm [$inst findITerm SE]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![buffered_from_port [$iterm getNet] scan_en]} {
      continue
    }
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list [$iterm getNet] $distance]
    }
  }
  return [lindex $best 0]
}

proc pin_net {inst_name pin_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  return [[$inst findITerm $pin_name] getNet]
}

# READ CLOCK GATES
# Each memory's read clock pin is fed through buffers that serve it alone: the leaf buffer
# for lane 0, a leaf and a padding buffer for the lanes whose pin was early. The gate takes
# the place of that chain and about its delay, with the lane gate's own enable and test
# enable, so the pin's arrival stays close to release 1.0's.
estimate_parasitics -placement
set start_arrival {}
set start_slew {}
for {set lane 0} {$lane < 8} {incr lane} {
  lappend start_arrival [get_property [read_clock_pin $lane] arrival_max_rise]
  lappend start_slew [get_property [read_clock_pin $lane] slew_max]
}
source $::env(GLOBAL_ROUTE_TCL)
global_route -start_incremental
remove_fillers
set new_gates {}
set touched_nets {}
for {set lane 0} {$lane < 8} {incr lane} {
  set read_net [pin_net "g_band\[$lane\].u_deskew_rf.u_macro" rclk]
  set chain {}
  set net $read_net
  while {[llength [$net getITerms]] == 2} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  if {[llength $chain] == 0} {
    error "eco: lane $lane read clock net [$read_net getName] has no buffer of its own"
  }
  set feed_net $net
  set location [[lindex $chain 0] getLocation]
  set enable_net [pin_net "u_lane_gate$lane.u_icg" ENA]
  set test_net [nearest_test_net $location]
  foreach driver $chain {
    puts "eco: lane $lane removes [$driver getName] ([[$driver getMaster] getName]) at [$driver getLocation]"
    set output_net [[$driver findITerm Y] getNet]
    foreach iterm [$driver getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        $iterm disconnect
      }
    }
    odb::dbInst_destroy $driver
    if {$output_net ne $read_net} {
      odb::dbNet_destroy $output_net
    }
  }

  set gate [odb::dbInst_create $block $gate_master "g_band\\\[$lane\\\].u_read_gate.u_icg"]
  [$gate findITerm CLK] connect $feed_net
  [$gate findITerm GCLK] connect $read_net
  [$gate findITerm ENA] connect $enable_net
  [$gate findITerm SE] connect $test_net
  $gate setLocation {*}$location
  $gate setPlacementStatus PLACED
  lappend new_gates $gate
  lappend touched_nets $read_net $feed_net $enable_net $test_net
}
global_connect

# SETUP RECOVERY
# Cells named in ECO_RESIZE take a larger size on their own spot, into free sites beside them.
# The new enable wires beside lane 0's regional gate cost the block's worst path, from lane
# 0's rec_reset to the deskew controller, about 0.1 ps at sign-off, and one repeater of that
# path gains it back.
foreach entry $::env(ECO_RESIZE) {
  lassign [split $entry :] name cell
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name to resize"
  }
  puts "eco: $name [[$inst getMaster] getName] to $cell at [$inst getLocation]"
  $inst swapMaster [[ord::get_db] findMaster $cell]
}

# LEGAL PLACES
# Only new cells move. Every cell of the start database is locked where it stands.
proc place_new_cells {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![info exists ::new_cells([$inst getName])]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  estimate_parasitics -placement
}

foreach gate $new_gates {
  set ::new_cells([$gate getName]) 1
}
place_new_cells

# GATE SIZES
# Each gate takes the size that brings its pin's arrival nearest to release 1.0's among the
# sizes that give the pin no more slew than release 1.0 did. The smaller gates meet the arrival
# but leave the pin over sign-off's 60 ps clock slew bar at TT.
foreach gate $new_gates {
  set lane [lindex [regexp -inline {\[([0-7])\\\]} [$gate getName]] 1]
  set best ""
  set sharpest ""
  foreach cell $::env(ECO_GATE_CELLS) {
    $gate swapMaster [[ord::get_db] findMaster $cell]
    estimate_parasitics -placement
    set pin [read_clock_pin $lane]
    set offset [expr {abs([get_property $pin arrival_max_rise] - [lindex $start_arrival $lane])}]
    set slew [get_property $pin slew_max]
    if {$slew <= [lindex $start_slew $lane] && ($best eq "" || $offset < [lindex $best 1])} {
      set best [list $cell $offset]
    }
    if {$sharpest eq "" || $slew < [lindex $sharpest 1]} {
      set sharpest [list $cell $slew]
    }
  }
  if {$best eq ""} {
    set best $sharpest
  }
  $gate swapMaster [[ord::get_db] findMaster [lindex $best 0]]
}
place_new_cells
foreach gate $new_gates {
  set lane [lindex [regexp -inline {\[([0-7])\\\]} [$gate getName]] 1]
  set pin [read_clock_pin $lane]
  puts [format "eco: lane %d %s, read clock %.1f ps and slew %.1f ps against %.1f and %.1f ps in release 1.0 (placement estimate, SS)" \
    $lane [[$gate getMaster] getName] [get_property $pin arrival_max_rise] [get_property $pin slew_max] \
    [lindex $start_arrival $lane] [lindex $start_slew $lane]]
}

# ENABLE HOLD
# The enables leave the lane gates' registers on the ungated trunk, well ahead of the read
# gates' clocks, so each enable gets hold buffers until it meets the flow's hold margin.
set margin $::env(HOLD_SLACK_MARGIN)
foreach gate $new_gates {
  set name [$gate getName]
  set lane [lindex [regexp -inline {\[([0-7])\\\]} $name] 1]
  for {set count 0} {$count < 12} {incr count} {
    set slack [get_property [get_pins $name/ENA] slack_min]
    if {$slack >= $margin} {
      break
    }
    set buffer "read_gate${lane}_enable_hold$count"
    set location [$gate getLocation]
    set inst [insert_buffer -buffer_cell $::env(HOLD_BUFFER_CELL) -load_pins [list $name/ENA] \
      -buffer_name $buffer -net_name ${buffer}_net \
      -location [list [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]]]
    if {[catch {$inst getName} inst_name]} {
      set inst_name $inst
    }
    set ::new_cells($inst_name) 1
    place_new_cells
  }
  puts [format "eco: %s enable hold %.1f ps after %d buffers" $name [get_property [get_pins $name/ENA] slack_min] $count]
}
foreach corner {slow fast} {
  foreach gate $new_gates {
    report_checks -corner $corner -path_delay min_max -to [get_pins [$gate getName]/ENA] -format end
  }
}

# ROUTING
global_route -end_incremental -allow_congestion
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS)/eco_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# OUTPUT
write_db $::env(OUT_DB)
write_sdc $::env(OUT_SDC)
