set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set centre [expr {$die_width / 2.0}]

set edge $::env(DIE_EDGE)
set channel $::env(CHANNEL_WIDTH)
set column $::env(MATCHER_COLUMN)
set band $::env(BAND_HEIGHT)

proc master_size {db name} {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "floorplan: no master $name"
  }
  set dbu [[$db getTech] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc fix_macro {block name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [$block findInst $name] setPlacementStatus LOCKED
}

# PARTITIONS
# Lanes 0 to 7 from west to east along the north edge, with the matcher column in place
# of the channel between lanes 3 and 4.
lassign [master_size $db pte_lane] lane_width lane_height
set lane_y [expr {$die_top - $edge - $lane_height}]
set x $edge
set lane_x {}
for {set lane 0} {$lane < 8} {incr lane} {
  fix_macro $block u_lane$lane $x $lane_y R0
  lappend lane_x $x
  set x [expr {$x + $lane_width + ($lane == 3 ? $column : $channel)}]
}

# REGFILES
# Each lane's regfile sits in the band under its lane with its pin edge towards the die
# centre, so lanes 0 to 3 are mirrored. They stand on the band's floor, which leaves rows
# along the band's top for the clock trunk and the regional gates.
lassign [master_size $db fakeregfile_64x64] regfile_width regfile_height
set regfile_y $edge
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  if {![regexp {g_band\\?\[([0-7])\\?\]} [$inst getName] -> lane]} {
    error "floorplan: no lane in the name [$inst getName]"
  }
  set x [expr {[lindex $lane_x $lane] + ($lane_width - $regfile_width) / 2.0}]
  fix_macro $block [$inst getName] $x $regfile_y [expr {$lane < 4 ? "MY" : "R0"}]
}

# MATCHER TABLE
# The 256x128 stands upright at the east side of the column, pins west, so the matcher
# logic gathers between it and lane 3. It blocks M1 to M4 above the middle of the band,
# through which every wire between the band's two halves must pass. Its top is therefore
# level with the partitions' top, which leaves a corridor under it, and it stands 3 um from
# lane 4, which leaves a channel where crossing wires climb to M6.
lassign [master_size $db fakeram_256x128] ram_width ram_height
set ram_gap 3.0
set ram_y [expr {$lane_y + $lane_height - $ram_height}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set ram_x [expr {[lindex $lane_x 4] - $ram_gap - $ram_width}]
    fix_macro $block [$inst getName] $ram_x $ram_y R0
  }
}

# Bits of a bus in index order, then the scalar ports named.
proc ordered_ports {args} {
  set names {}
  foreach pattern $args {
    set found {}
    foreach port [get_ports -quiet $pattern] {
      lappend found [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

proc place_along {names y x_begin x_end} {
  set count [llength $names]
  set step [expr {$count > 1 ? ($x_end - $x_begin) / ($count - 1) : 0.0}]
  set x $x_begin
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

# NORTH PINS
# Each lane's word, clock and reset stand right above the partition pin that they feed.
for {set lane 0} {$lane < 8} {incr lane} {
  set partition [$block findInst u_lane$lane]
  foreach iterm [$partition getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^lane_(word|clk|rst_n)} $pin]} {
      continue
    }
    set port [regsub {^lane_(word|clk|rst_n)} $pin "lane_\\1$lane"]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    place_pin -pin_name $port -layer M5 -location [list $x $die_top] -force_to_die_boundary
  }
}

# SOUTH PINS
# core_clk, core_rst_n and scan_clk at the middle. The 256x128 stands over the middle and
# closes M1 to M4 above it, so every other south pin leaves beside it: the trigger outputs
# and then AHB-Lite to the west, the other scan pins to the east. Pins under the RAM would
# crowd the corridor beneath it, which carries the band's wires between the two halves.
set pitch 0.5
set ram_west [expr {$ram_x - $::env(MACRO_ROWS_HALO_X)}]
set ram_east [expr {$ram_x + $ram_width + $::env(MACRO_ROWS_HALO_X)}]
place_along core_rst_n 0.0 [expr {$centre - 1.0}] [expr {$centre - 1.0}]
place_along core_clk 0.0 [expr {$centre - 0.5}] [expr {$centre - 0.5}]
place_along scan_clk 0.0 $centre $centre
set trigger_pins [ordered_ports trig_out {trig_state[*]} {trig_time[*]}]
set trigger_end [expr {min($centre - 2.0, $ram_west - $pitch)}]
set trigger_begin [expr {$trigger_end - $pitch * ([llength $trigger_pins] - 1)}]
place_along $trigger_pins 0.0 $trigger_end $trigger_begin
set ahb_pins [ordered_ports hclk hresetn {ahb_*}]
set ahb_end [expr {$trigger_begin - 3.0}]
place_along $ahb_pins 0.0 [expr {$ahb_end - $pitch * ([llength $ahb_pins] - 1)}] $ahb_end
set scan_pins [ordered_ports scan_en test_mode {scan_in[*]} {scan_out[*]}]
set scan_begin [expr {max($centre + 3.0, $ram_east + $pitch)}]
place_along $scan_pins 0.0 $scan_begin [expr {$scan_begin + $pitch * ([llength $scan_pins] - 1)}]

# CORRIDOR
# The placer keeps cells out from under the 256x128, so that the corridor there keeps its
# tracks for the wires that pass between the two halves of the band. The blockage is soft
# because the row ends there carry taps.
set corridor_top [expr {$ram_y - $::env(MACRO_ROWS_HALO_Y)}]
set corridor [odb::dbBlockage_create $block [expr {round($ram_west * $dbu)}] 0 \
  [expr {round($ram_east * $dbu)}] [expr {round($corridor_top * $dbu)}]]
$corridor setSoft

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "pins: no place for [llength $unplaced] ports, such as [lrange $unplaced 0 4]"
}
