source [file join [file dirname [info script]] .. cts_wire.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set ::dbu [$block getDbUnitsPerMicron]
set ::trunk_master [$db findMaster $::env(CLOCK_TRUNK_CELL)]
set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set ::site_width [[[lindex $rows 0] getSite] getWidth]

proc new_net {block name} {
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

# Places a trunk buffer at the free site nearest to x in the row pieces at y, the nearest
# piece first.
proc place_buffer {block rows inst x y} {
  set width [[$inst getMaster] getWidth]
  set pieces {}
  foreach row $rows {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && [$box dx] >= $width} {
      set start [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
      lappend pieces [list [expr {abs($start - $x)}] $row $start]
    }
  }
  foreach piece [lsort -integer -index 0 $pieces] {
    lassign $piece distance row start
    set box [$row getBBox]
    set spans {}
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {$other ne $inst && [$other isPlaced] && [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax] &&
          [$other_box xMax] > [$box xMin] && [$other_box xMin] < [$box xMax]} {
        lappend spans [list [$other_box xMin] [$other_box xMax]]
      }
    }
    set sites [expr {([$box xMax] - [$box xMin] - $width) / $::site_width}]
    set first [expr {($start - [$box xMin]) / $::site_width}]
    for {set step 0} {$step <= $sites} {incr step} {
      foreach site [list [expr {$first - $step}] [expr {$first + $step}]] {
        if {$site < 0 || $site > $sites} {
          continue
        }
        set left [expr {[$box xMin] + $site * $::site_width}]
        set clear 1
        foreach span $spans {
          if {[lindex $span 0] < $left + $width && $left < [lindex $span 1]} {
            set clear 0
            break
          }
        }
        if {$clear} {
          $inst setOrient [$row getOrient]
          $inst setLocation $left [$box yMin]
          $inst setPlacementStatus LOCKED
          return
        }
      }
    }
  }
  error "trunk: no room for [$inst getName] near [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]"
}

proc add_buffer {block rows name input_net x y} {
  set inst [odb::dbInst_create $block $::trunk_master $name]
  [$inst findITerm A] connect $input_net
  set output_net [new_net $block "${name}_clk"]
  [$inst findITerm Y] connect $output_net
  foreach pin {VDD VSS} {
    [$inst findITerm $pin] connect [$block findNet $pin]
  }
  place_buffer $block $rows $inst $x $y
  return $output_net
}

# ROOT
# A strong buffer beside the clock mux drives the trunk riser, the matcher gate's leg and
# the ungated registers' leg.
set matcher_gate [$block findInst u_match_gate.u_icg]
set root [[$matcher_gate findITerm CLK] getNet]
set root_driver ""
foreach iterm [$root getITerms] {
  if {[$iterm isOutputSignal]} {
    set root_driver [$iterm getInst]
  }
}
lassign [$root_driver getLocation] root_x root_y
set root_loads {}
foreach iterm [$root getITerms] {
  if {![$iterm isOutputSignal]} {
    lappend root_loads $iterm
  }
}
set source [add_buffer $block $rows core_clk_root $root $root_x [expr {$root_y + $row_height}]]

# Places a leg of padding buffers that runs from x towards the west and back, so that the
# leg has as many buffers as the far legs and some of their wire.
proc pad_leg {block rows name net count x y step} {
  set half [expr {($count + 1) / 2}]
  for {set pad 0} {$pad < $count} {incr pad} {
    set offset [expr {$pad < $half ? $pad + 1 : $count - $pad}]
    set net [add_buffer $block $rows ${name}_$pad $net [expr {$x - $offset * $step}] $y]
  }
  return $net
}

# TRUNK
# One chain runs west and one east along the top of the band, a buffer at each partition
# tap. The nearer a tap, the more of the same buffers its leg carries, so that every leg
# passes as many trunk buffers as the far ones, and keeps their ratio of FF to SS delay.
set tap_y [lindex [[$block findInst u_lane_gate0.u_icg] getLocation] 1]
set trunk_y [expr {$tap_y - 2 * $row_height}]
set pad_step [expr {round($::env(CLOCK_PAD_STEP) * $::dbu)}]
set riser [add_buffer $block $rows core_clk_riser $source $root_x $trunk_y]
set legs {}
foreach side {west east} lanes {{3 2 1 0} {4 5 6 7}} {
  set previous $riser
  set depth 0
  foreach lane $lanes {
    incr depth
    set gate [$block findInst u_lane_gate$lane.u_icg]
    set gate_x [lindex [$gate getLocation] 0]
    set previous [add_buffer $block $rows core_clk_trunk_$lane $previous $gate_x $trunk_y]
    dict set legs $lane [list $previous $depth $gate_x]
  }
}
set depth_max 0
dict for {lane leg} $legs {
  set depth_max [expr {max($depth_max, [lindex $leg 1])}]
}

dict for {lane leg} $legs {
  lassign $leg net depth gate_x
  set net [pad_leg $block $rows core_clk_pad$lane $net [expr {$depth_max - $depth}] $gate_x \
    [expr {$trunk_y - $row_height}] $pad_step]
  set gate [$block findInst u_lane_gate$lane.u_icg]
  set register [lindex [lsearch -inline -all -glob [lmap inst [$block getInsts] {$inst getName}] "u_lane_gate_en_reg$lane.*"] 0]
  foreach inst [list $gate [$block findInst $register]] {
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $net
  }
  puts "trunk: lane $lane tap after [expr {$depth_max + 1}] buffers"
}

# MATCHER AND UNGATED LEGS
# The matcher gate and the ungated registers sit near the root, and their legs carry as
# many buffers as a partition leg, so that the band's regions start level. The ungated
# registers' own tree is shallower than those behind the gates, and their leg carries
# CLOCK_UNGATED_EXTRA more buffers for it.
set matcher_net [pad_leg $block $rows core_clk_pad_matcher $source [expr {$depth_max + 1}] \
  $root_x [expr {$root_y + 3 * $row_height}] $pad_step]
set ungated_net [pad_leg $block $rows core_clk_pad_ungated $source [expr {$depth_max + $::env(CLOCK_UNGATED_EXTRA) + 1}] \
  $root_x [expr {$root_y + 5 * $row_height}] [expr {-$pad_step}]]
foreach iterm $root_loads {
  set name [[$iterm getInst] getName]
  if {[string match u_lane_gate* $name]} {
    continue
  }
  $iterm disconnect
  if {$name eq "u_match_gate.u_icg" || [string match u_match_gate_en_reg.* $name]} {
    $iterm connect $matcher_net
  } else {
    $iterm connect $ungated_net
  }
}

# TREE NETS
# The tree builder takes every net that reaches clock pins, except the trunk and its taps,
# which stand as built: the ungated branch, the nets behind every gate, and the hclk and
# lane_clk nets.
set trunk_nets [list [$root getName] [$matcher_net getName]]
foreach net [$block getNets] {
  if {[string match core_clk_trunk_* [$net getName]] || [string match core_clk_pad* [$net getName]] ||
      [string match core_clk_riser* [$net getName]] || [string match core_clk_root* [$net getName]]} {
    if {$net eq $ungated_net} {
      continue
    }
    lappend trunk_nets [$net getName]
  }
}
set tree_nets {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![regexp {^(SDFH|DFF|ICG)} [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[[$iterm getMTerm] getName] ni {CLK clk core_clk lane_clk}} {
      continue
    }
    set name [[$iterm getNet] getName]
    if {[lsearch -exact $trunk_nets $name] < 0} {
      dict set tree_nets $name 1
    }
  }
}
set tree_nets [dict keys $tree_nets]
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$tree_nets}"
puts "trunk: [llength $tree_nets] nets for the tree builder"
