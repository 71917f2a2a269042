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

# Places a buffer at the free site nearest to x and y, over the rows within a few rows of y.
# A packed row would otherwise push the buffer along it, as far as the next channel.
proc place_buffer {block rows inst x y} {
  set width [[$inst getMaster] getWidth]
  set height [[[lindex $rows 0] getSite] getHeight]
  set reach [expr {8 * $height}]
  set nearby {}
  foreach other [$block getInsts] {
    if {$other eq $inst || ![$other isPlaced]} {
      continue
    }
    set box [$other getBBox]
    if {[$box yMax] > $y - $reach - $height && [$box yMin] < $y + $reach + 2 * $height} {
      lappend nearby [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
  }
  set best ""
  foreach row $rows {
    set box [$row getBBox]
    set rise [expr {abs([$box yMin] - $y)}]
    if {$rise > $reach || [$box dx] < $width || ($best ne "" && $rise >= [lindex $best 0])} {
      continue
    }
    set spans {}
    foreach span $nearby {
      if {[lindex $span 2] < [$box yMax] && [$box yMin] < [lindex $span 3] &&
          [lindex $span 1] > [$box xMin] && [lindex $span 0] < [$box xMax]} {
        lappend spans $span
      }
    }
    set start [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
    set sites [expr {([$box xMax] - [$box xMin] - $width) / $::site_width}]
    set first [expr {($start - [$box xMin]) / $::site_width}]
    for {set step 0} {$step <= $sites} {incr step} {
      set shift [expr {abs($start - $x) + $step * $::site_width + $rise}]
      if {$best ne "" && $shift >= [lindex $best 0]} {
        break
      }
      set found ""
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
          set found $left
          break
        }
      }
      if {$found ne ""} {
        set best [list [expr {abs($found - $x) + $rise}] $row $found]
        break
      }
    }
  }
  if {$best eq ""} {
    error "trunk: no room for [$inst getName] near [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]"
  }
  lassign $best distance row left
  $inst setOrient [$row getOrient]
  $inst setLocation $left [[$row getBBox] yMin]
  $inst setPlacementStatus LOCKED
}

proc add_buffer {block rows name input_net x y {master ""}} {
  if {$master eq ""} {
    set master $::trunk_master
  }
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input_net
  set output_net [new_net $block "${name}_clk"]
  [$inst findITerm Y] connect $output_net
  foreach pin {VDD VSS} {
    [$inst findITerm $pin] connect [$block findNet $pin]
  }
  place_buffer $block $rows $inst $x $y
  return $output_net
}

# Places a leg of padding buffers that zigzags half a step either side of x, so that each
# buffer drives one step of wire, as a trunk buffer drives one tap pitch.
proc pad_leg {block rows name net count x y step} {
  for {set pad 0} {$pad < $count} {incr pad} {
    set offset [expr {$pad % 2 == 0 ? $step / 2 : -$step / 2}]
    set net [add_buffer $block $rows ${name}_$pad $net [expr {$x + $offset}] $y]
  }
  return $net
}

proc centroid {sinks} {
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $sinks {
    set sum_x [expr {$sum_x + [lindex $sink 1]}]
    set sum_y [expr {$sum_y + [lindex $sink 2]}]
  }
  return [list [expr {round($sum_x / [llength $sinks])}] [expr {round($sum_y / [llength $sinks])}]]
}

proc move_load {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# ROOT
# The clock select stands at the top of the band, placed there with the gates. It drives two
# buffers beside it and nothing else: a strong one for the trunk both ways, and one for the
# matcher and ungated legs.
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
set trunk_y $root_y
set source [add_buffer $block $rows core_clk_root $root $root_x $trunk_y [$db findMaster $::env(CLOCK_ROOT_CELL)]]
set local [add_buffer $block $rows core_clk_local $root $root_x [expr {$trunk_y - $row_height}]]

# TRUNK
# One chain runs west and one east along the top of the band. The taps next to the root hang
# on the root buffer's net, and every further tap has a buffer of its own. A nearer tap gets
# as many padding buffers as it has fewer trunk buffers than the far taps, so that each leg
# passes the same cells and keeps their ratio of FF to SS delay.
set pad_step [expr {round($::env(CLOCK_PAD_STEP) * $::dbu)}]
set legs {}
foreach side {west east} lanes {{3 2 1 0} {4 5 6 7}} {
  set previous $source
  set depth 0
  foreach lane $lanes {
    set gate [$block findInst u_lane_gate$lane.u_icg]
    set gate_x [lindex [$gate getLocation] 0]
    if {$lane != [lindex $lanes 0]} {
      incr depth
      set previous [add_buffer $block $rows core_clk_trunk_$lane $previous $gate_x $trunk_y]
    }
    dict set legs $lane [list $previous $depth $gate_x [expr {$side eq "west" ? -$pad_step : $pad_step}]]
  }
}
set depth_max 0
dict for {lane leg} $legs {
  set depth_max [expr {max($depth_max, [lindex $leg 1])}]
}

set taps [dict create]
dict for {lane leg} $legs {
  lassign $leg net depth gate_x step
  set net [pad_leg $block $rows core_clk_pad$lane $net [expr {$depth_max - $depth}] $gate_x \
    [expr {$trunk_y - $row_height}] $step]
  set gate [$block findInst u_lane_gate$lane.u_icg]
  set register [lindex [lsearch -inline -all -glob [lmap inst [$block getInsts] {$inst getName}] "u_lane_gate_en_reg$lane.*"] 0]
  foreach inst [list $gate [$block findInst $register]] {
    move_load [$inst findITerm CLK] $net
  }
  dict set taps $lane [list $net $gate_x]
  puts "trunk: lane $lane tap after [expr {$depth + 1}] trunk and [expr {$depth_max - $depth}] padding buffers"
}

# PARTITION PINS
# Each partition's core_clk pin hangs on its gate's output, and the gate is sized up for
# that load. The lane's band registers lie towards the centre of the band, away from the
# gate, often in two groups (the write side and the tap). A buffer beside the gate drives a
# buffer amid each group of four or more, which drives a row of leaf buffers, each over a
# slice of the group's registers taken in order of x. The tree builder's own trees for these
# spread sinks came out a level deeper and ran back and forth.
set gate_master [$db findMaster $::env(CLOCK_GATE_CELL)]
set band_master [$db findMaster $::env(CLOCK_BAND_CELL)]
set feed_master [$db findMaster $::env(CLOCK_FEED_CELL)]
set leaf_master [$db findMaster $::env(CLOCK_LEAF_CELL)]
set leaf_sinks $::env(CLOCK_LEAF_SINKS)
set leaf_span [expr {round($::env(CLOCK_LEAF_SPAN) * $::dbu)}]
set clone_reach [expr {round($::env(CLOCK_GATE_REACH) * $::dbu)}]
set clones [dict create]
set group_gap [expr {round($::env(CLOCK_GROUP_GAP) * $::dbu)}]
set group_least 4
for {set lane 0} {$lane < 8} {incr lane} {
  set gate [$block findInst u_lane_gate$lane.u_icg]
  $gate swapMaster $gate_master
  set gated [[$gate findITerm GCLK] getNet]
  set pin_net [new_net $block core_clk_gate${lane}_clk]
  move_load [$gate findITerm GCLK] $pin_net
  move_load [[$block findInst u_lane$lane] findITerm core_clk] $pin_net

  set sinks {}
  foreach iterm [$gated getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $iterm $x $y]
  }
  set sinks [lsort -integer -index 1 $sinks]
  set groups {}
  set group {}
  foreach sink $sinks {
    if {[llength $group] >= $group_least && [lindex $sink 1] - [lindex $group end 1] > $group_gap} {
      lappend groups $group
      set group {}
    }
    lappend group $sink
  }
  if {[llength $group] < $group_least && [llength $groups] > 0} {
    lset groups end [concat [lindex $groups end] $group]
  } else {
    lappend groups $group
  }

  lassign [$gate getLocation] gate_x gate_y
  set feed [add_buffer $block $rows core_clk_band${lane}_feed $pin_net $gate_x [expr {$gate_y - $row_height}] \
    $feed_master]
  set leaf 0
  set group_index 0
  set kept_macros {}
  foreach group $groups {
    lassign [centroid $group] centre_x centre_y

    # A group far from its own gate, toward the centre, is clocked by a copy of that gate at the
    # tap nearest to it, with the same enable and test enable. From the lane's own gate its wire
    # ran up to 220 um and arrived 60 ps after the other lanes' band registers, at SS and FF alike.
    set nearest $lane
    dict for {other tap} $taps {
      if {abs([lindex $tap 1] - $centre_x) < abs([lindex [dict get $taps $nearest] 1] - $centre_x)} {
        set nearest $other
      }
    }
    set source $feed
    if {$nearest != $lane && abs($centre_x - $gate_x) > $clone_reach} {
      if {![dict exists $clones $lane $nearest]} {
        lassign [dict get $taps $nearest] tap_net tap_x
        set clone [odb::dbInst_create $block $gate_master core_clk_band${lane}_gate_at$nearest]
        [$clone findITerm CLK] connect $tap_net
        foreach pin {ENA SE} {
          [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        foreach pin {VDD VSS} {
          [$clone findITerm $pin] connect [$block findNet $pin]
        }
        set clone_net [new_net $block core_clk_band${lane}_gate_at${nearest}_clk]
        [$clone findITerm GCLK] connect $clone_net
        place_buffer $block $rows $clone $tap_x [expr {$gate_y - 2 * $row_height}]

        # The copy drives one feed where the lane's gate also drives the partition pin, so it
        # is about 20 ps faster, and one padding buffer brings it level. CLOCK_COPY_PADS may
        # give a lane's copies another count, as LANE:COUNT entries.
        set padded $clone_net
        set copy_pads 1
        if {[info exists ::env(CLOCK_COPY_PADS)]} {
          foreach entry $::env(CLOCK_COPY_PADS) {
            lassign [split $entry :] pad_lane pad_count
            if {$pad_lane == $lane} {
              set copy_pads $pad_count
            }
          }
        }
        for {set pad 0} {$pad < $copy_pads} {incr pad} {
          set suffix [expr {$pad == 0 ? "" : "_$pad"}]
          set padded [add_buffer $block $rows core_clk_band${lane}_pad_at$nearest$suffix $padded \
            $tap_x [expr {$gate_y - 3 * $row_height}]]
        }
        dict set clones $lane $nearest [add_buffer $block $rows core_clk_band${lane}_feed_at$nearest $padded \
          $tap_x [expr {$gate_y - 4 * $row_height}] $feed_master]
        puts "trunk: lane $lane band gate copied at lane $nearest's tap"
      }
      set source [dict get $clones $lane $nearest]

      # A memory's clock pin stays on the lane's own gate. Sign-off compares every macro input
      # with the RTL, and a copied gate has no partner there.
      set registers {}
      foreach sink $group {
        if {[[[[lindex $sink 0] getInst] getMaster] isBlock]} {
          lappend kept_macros $sink
        } else {
          lappend registers $sink
        }
      }
      if {[llength $registers] == 0} {
        continue
      }
      set group $registers
      lassign [centroid $group] centre_x centre_y
    }
    set centre [add_buffer $block $rows core_clk_band${lane}_group$group_index $source $centre_x $centre_y \
      $band_master]
    incr group_index

    # A slice ends at CLOCK_LEAF_SINKS registers or CLOCK_LEAF_SPAN of width.
    set slices {}
    set slice {}
    foreach sink $group {
      set full [expr {[llength $slice] == $leaf_sinks}]
      set wide [expr {[llength $slice] > 0 && [lindex $sink 1] - [lindex $slice 0 1] > $leaf_span}]
      if {$full || $wide} {
        lappend slices $slice
        set slice {}
      }
      lappend slice $sink
    }
    lappend slices $slice
    foreach slice $slices {
      lassign [centroid $slice] leaf_x leaf_y
      set leaf_net [add_buffer $block $rows core_clk_band${lane}_leaf$leaf $centre $leaf_x $leaf_y $leaf_master]
      incr leaf
      foreach sink $slice {
        move_load [lindex $sink 0] $leaf_net
      }
    }
  }
  if {[llength $kept_macros] > 0} {
    lassign [centroid $kept_macros] centre_x centre_y
    set centre [add_buffer $block $rows core_clk_band${lane}_group$group_index $feed $centre_x $centre_y \
      $band_master]
    incr group_index
    set leaf_net [add_buffer $block $rows core_clk_band${lane}_leaf$leaf $centre $centre_x $centre_y $leaf_master]
    incr leaf
    foreach sink $kept_macros {
      move_load [lindex $sink 0] $leaf_net
    }
    puts "trunk: lane $lane keeps [llength $kept_macros] memory clock pins on its own gate"
  }
  set feed_net [[[$block findInst core_clk_band${lane}_feed] findITerm Y] getNet]
  if {[llength [$feed_net getITerms]] == 1} {
    odb::dbInst_destroy [$block findInst core_clk_band${lane}_feed]
    odb::dbNet_destroy $feed_net
  }
  odb::dbNet_destroy $gated
  puts "trunk: lane $lane band registers in [llength $groups] groups on $leaf leaves, [llength $sinks] sinks"
}

# MATCHER AND UNGATED LEGS
# The matcher gate drives the shared band stages along the whole band, and the ungated
# registers are spread as well, so their own trees are deep. Their legs start at the clock
# select and carry only the padding that brings their registers level with the lanes'. The
# matcher leg needs less than one trunk stage, so its pad stands beside the root.
set matcher_net [pad_leg $block $rows core_clk_pad_matcher $local $::env(CLOCK_MATCHER_PADS) \
  $root_x [expr {$trunk_y - 2 * $row_height}] 0]
set ungated_net [pad_leg $block $rows core_clk_pad_ungated $local [expr {max(1, $::env(CLOCK_UNGATED_PADS))}] \
  $root_x [expr {$trunk_y - 3 * $row_height}] $pad_step]
foreach iterm $root_loads {
  set name [[$iterm getInst] getName]
  if {[string match u_lane_gate* $name]} {
    continue
  }
  if {$name eq "u_match_gate.u_icg" || [string match u_match_gate_en_reg.* $name]} {
    move_load $iterm $matcher_net
  } else {
    move_load $iterm $ungated_net
  }
}

# HCLK LEG
# In shift mode scan_clk reaches the AHB-Lite registers through the hclk select, and their
# port budgets count from the mean arrival of scan_clk, which the core_clk tree sets. The
# hclk tree alone is about 300 ps shorter, so padding buffers after its select bring the
# AHB-Lite registers level with the core_clk registers and keep output hold in shift mode.
set hclk_select [[lindex [[[$block findBTerm hclk] getNet] getITerms] 0] getInst]
set hclk_root [[$hclk_select findITerm Y] getNet]
set hclk_loads {}
foreach iterm [$hclk_root getITerms] {
  if {![$iterm isOutputSignal]} {
    lappend hclk_loads $iterm
  }
}
lassign [$hclk_select getLocation] hclk_x hclk_y
set hclk_net [pad_leg $block $rows hclk_pad $hclk_root $::env(CLOCK_HCLK_PADS) $hclk_x $hclk_y $pad_step]
foreach iterm $hclk_loads {
  move_load $iterm $hclk_net
}
puts "trunk: hclk leg of $::env(CLOCK_HCLK_PADS) padding buffers ahead of [llength $hclk_loads] loads"

# PORT BUFFERS
# Each clock port drives one buffer beside its pin for each clock select that it reaches.
# scan_clk reaches both selects, and with one buffer for both its net was long enough to
# take a repair buffer, which put 36 ps on the shift-mode insertion.
set port_master [$db findMaster $::env(CLOCK_PORT_CELL)]
foreach port {core_clk hclk scan_clk} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set selects [dict create]
  foreach iterm [$net getITerms] {
    dict lappend selects [[$iterm getInst] getName] $iterm
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set index 0
  dict for {select loads} $selects {
    set buffered [add_buffer $block $rows ${port}_port_buffer$index $net $x [$box yMax] $port_master]
    foreach iterm $loads {
      move_load $iterm $buffered
    }
    incr index
  }
}

# TREE NETS
# The tree builder takes every net that reaches clock pins, except the trunk, its taps and
# the lanes' band trees, which stand as built: the ungated branch, the net behind the matcher
# gate, and the hclk and lane_clk nets.
set trunk_nets [list [$root getName] [$matcher_net getName]]
foreach net [$block getNets] {
  if {[regexp {^core_clk_(root|local|trunk|pad|gate|band)} [$net getName]]} {
    if {$net eq $ungated_net} {
      continue
    }
    lappend trunk_nets [$net getName]
  }
}
# Spare flops hold their clock pin on a tie net, which must not get a tree.
set tree_nets {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![regexp {^(SDFH|DFF|ICG)} [$master getName]]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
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
