set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]

# Bits of a bus in index order, then the scalar ports named.
proc ordered_ports {args} {
  set names {}
  foreach pattern $args {
    set found {}
    foreach port [get_ports $pattern] {
      lappend found [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

# Spreads ports evenly from x_begin to x_end on the edge at y; the pins snap to the
# nearest free M5 track.
proc place_along {names y x_begin x_end} {
  set count [llength $names]
  set step [expr {$count > 1 ? ($x_end - $x_begin) / ($count - 1) : 0.0}]
  set x $x_begin
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

# NORTH EDGE
# The front end's order: word bits 0 to 19 from west to east with the forwarded clock in
# their middle, then the lane reset.
set word_pins [ordered_ports {lane_word[*]}]
set half [expr {[llength $word_pins] / 2}]
set lane_pins [concat [lrange $word_pins 0 [expr {$half - 1}]] lane_clk [lrange $word_pins $half end] lane_rst_n]
set centre [expr {$die_width / 2.0}]
set pitch 1.0
set half_span [expr {$pitch * ([llength $lane_pins] - 1) / 2.0}]
place_along $lane_pins $die_top [expr {$centre - $half_span}] [expr {$centre + $half_span}]

# SOUTH EDGE
# core_clk sits at the centre, right above the regional gate of the band. The record goes
# out west of it, and configuration, core controls and scan east of it.
set edge_gap 2.0
set clock_gap 1.5
place_along core_clk 0.0 $centre $centre
set record_pins [ordered_ports rec_valid rec_reset rec_train rec_locked {rec_data[*]}]
place_along $record_pins 0.0 $edge_gap [expr {$centre - $clock_gap}]
set control_pins [concat \
  [ordered_ports core_rst_n core_lane_en {core_time[*]}] \
  [ordered_ports cfg_req cfg_write {cfg_addr[*]} {cfg_wdata[*]} cfg_ack {cfg_rdata[*]}] \
  [ordered_ports scan_en test_mode {scan_in[*]} {scan_out[*]}]]
place_along $control_pins 0.0 [expr {$centre + $clock_gap}] [expr {$die_width - $edge_gap}]

# Every port must now have a pin.
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "pins: no place for [llength $unplaced] ports, such as [lrange $unplaced 0 4]"
}
