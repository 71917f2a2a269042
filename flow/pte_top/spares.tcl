source $::env(SCAN_STITCH_TCL)

# SPARE GROUPS
# Groups go where the registers are, after global placement and after the chains are
# stitched, so that no spare flop joins a chain. Every input is tied low, outputs stay open,
# and the clock pin of the spare flop is tied too, so the tree builder never sees it.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set sites_in [file join $::env(RESULTS_DIR) spare_registers.txt]
set sites_out [file join $::env(RESULTS_DIR) spare_sites.txt]

set channel [open $sites_in w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  puts $channel [format "%s %.3f %.3f" [$inst getName] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
close $channel
exec python3 $::env(SPARE_SITES_PY) --registers $sites_in --groups $::env(SPARE_GROUPS) \
  --reach $::env(SPARE_PLACE_REACH) --seed 1 --out $sites_out >@ stdout

set core [$block getCoreArea]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set channel [open $sites_out]
set group 0
foreach line [split [read $channel] "\n"] {
  if {[llength $line] != 2} {
    continue
  }
  lassign $line x y
  set x [expr {int(round($x * $dbu / $site_width)) * $site_width}]
  set y [expr {[$core yMin] + int(round(($y * $dbu - [$core yMin]) / $row_height)) * $row_height}]
  set tie [odb::dbInst_create $block [$db findMaster $::env(SPARE_TIE_CELL)] spare_g${group}_tielo]
  set low [odb::dbNet_create $block spare_g${group}_lo]
  [$tie findITerm L] connect $low
  set cells [list $tie]
  foreach entry $::env(SPARE_CELLS) {
    lassign [split $entry :] role cell
    set inst [odb::dbInst_create $block [$db findMaster $cell] spare_g${group}_$role]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    lappend cells $inst
  }
  # A group whose site lies in a fenced region joins that region, or legalization would push
  # its cells out of the fence and far apart.
  set region_group ""
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        set region_group [lindex [$region getGroups] 0]
      }
    }
  }
  # Two columns of cells a row apart, so that a group also fits the channels beside the
  # macros, where a row of eleven cells would be spread over the channel's length.
  set index 0
  foreach inst $cells {
    if {$region_group ne ""} {
      $region_group addInst $inst
    }
    set column [expr {$index % 2}]
    set row [expr {$index / 2 - [llength $cells] / 4}]
    set cell_x [expr {$column == 0 ? $x - [[$inst getMaster] getWidth] : $x}]
    set cell_y [expr {$y + $row * $row_height}]
    if {$cell_y < [$core yMin]} {
      set cell_y [expr {$cell_y + [llength $cells] / 2 * $row_height}]
    }
    $inst setLocation [expr {$cell_x - $cell_x % $site_width}] $cell_y
    $inst setPlacementStatus PLACED
    incr index
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1
  incr group
}
close $channel
global_connect
puts "spares: $group groups of [expr {[llength $::env(SPARE_CELLS)] + 1}] cells"
