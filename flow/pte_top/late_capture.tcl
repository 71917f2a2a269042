# LATE CAPTURE
# On the routed top of the 1.2 GHz grade, the registers that LATE_CAPTURE_REGISTERS matches
# capture the band's marker flags, which launch about 100 ps after them at SS, while every path
# out of them keeps over 100 ps. Each leaf net gets buffers in front of those pins alone until
# they capture LATE_CAPTURE_DELAY ps later. Only the new buffers move, and the touched nets are
# routed again incrementally.
set block [ord::get_db_block]
source $::env(GLOBAL_ROUTE_TCL)
global_route -start_incremental
estimate_parasitics -placement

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
