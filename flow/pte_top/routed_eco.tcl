# ROUTED ECO OF THE 1.2 GHz GRADE
# Run from the routed repair on the routed top, before the router's own repair. Two edits in
# one incremental routing session: the scan clock's drive into the clock muxes, and the late
# capture of the deskew controller's group decisions. Only new and resized cells move.
set block [ord::get_db_block]
source $::env(GLOBAL_ROUTE_TCL)
global_route -start_incremental
estimate_parasitics -placement

proc place_new_cells {cells} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $cells [$inst getName]] < 0} {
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

# SCAN CLOCK DRIVE
# In shift mode the clock muxes take scan_clk through the port buffers. The last of them was a
# BUFx3 driving the four muxes at 62 ps of slew, which put every shift-mode arrival about 55 ps
# after the functional one and the late captured registers 3.6 ps over the 600 ps insertion
# target. Every buffer from the scan_clk port to the muxes takes SCAN_CLOCK_DRIVE_CELL. The
# functional clock does not pass these buffers.
set drive_cell $::env(SCAN_CLOCK_DRIVE_CELL)
set scan_port [$block findBTerm scan_clk]
if {$scan_port eq "NULL"} {
  error "scan clock drive: no scan_clk port"
}
set frontier [list [$scan_port getNet]]
set resized {}
set seen {}
while {[llength $frontier] > 0} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] || [lsearch -exact $seen [$inst getName]] >= 0} {
      continue
    }
    lappend seen [$inst getName]
    if {$master ne $drive_cell} {
      replace_cell [$inst getName] $drive_cell
      lappend resized [$inst getName]
      puts "scan clock drive: [$inst getName] $master to $drive_cell"
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal]} {
        lappend frontier [$out getNet]
      }
    }
  }
}
if {[llength $seen] == 0} {
  error "scan clock drive: no buffer behind the scan_clk port"
}
if {[llength $resized] > 0} {
  place_new_cells $resized
}
set_dont_touch [get_cells $seen]
puts "scan clock drive: [llength $seen] buffers, [llength $resized] resized"

# LATE CAPTURE
# The registers that LATE_CAPTURE_REGISTERS matches capture the band's marker flags, which
# launch about 100 ps after them at SS, while every path out of them keeps over 100 ps. Each
# leaf net gets buffers in front of those pins alone until they capture LATE_CAPTURE_DELAY ps
# later.
set by_net [dict create]
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set name [[$iterm getInst] getName]
  foreach pattern $::env(LATE_CAPTURE_REGISTERS) {
    if {[string match $pattern $name]} {
      dict lappend by_net [[$iterm getNet] getName] [get_full_name $pin]
      break
    }
  }
}
if {[dict size $by_net] == 0} {
  error "late capture: no register matches $::env(LATE_CAPTURE_REGISTERS)"
}

set index 0
set total 0
set new_cells {}
dict for {net pins} $by_net {
  set probe [get_pins [lindex $pins 0]]
  set start [get_property $probe arrival_max_rise]
  set added 0
  while {[get_property $probe arrival_max_rise] - $start < $::env(LATE_CAPTURE_DELAY)} {
    if {$added == 4} {
      error "late capture: four buffers on $net gave [format %.1f [expr {[get_property $probe arrival_max_rise] - $start}]] ps"
    }
    set inst [insert_buffer -buffer_cell $::env(LATE_CAPTURE_CELL) -load_pins $pins \
      -buffer_name late_capture$index -net_name late_capture${index}_clk]
    if {[catch {$inst getName} inst_name]} {
      set inst_name $inst
    }
    lappend new_cells $inst_name
    place_new_cells $new_cells
    incr index
    incr added
  }
  puts [format "late capture: %d registers on %s, %.1f ps later behind %d buffers" [llength $pins] $net \
    [expr {[get_property $probe arrival_max_rise] - $start}] $added]
  incr total [llength $pins]
}
set_dont_touch [get_cells $new_cells]
puts "late capture: $total registers on [dict size $by_net] leaf nets behind $index buffers"

global_route -end_incremental -allow_congestion
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1
