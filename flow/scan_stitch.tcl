set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_ports $::env(SCAN_CLOCK_PORTS)
set sync_first $::env(SCAN_SYNC_FIRST)

# Clock ports that reach a clock pin, through buffers, muxes and the clock pins of gates
# and flops. Enables and selects lead to no clock port, so they drop out.
proc clock_roots {iterm clock_ports} {
  set roots {}
  set pending [list [$iterm getNet]]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[lsearch -exact $clock_ports [$bterm getName]] >= 0} {
        lappend roots [$bterm getName]
      }
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      set clock_pin [$inst findITerm CLK]
      if {$clock_pin ne "NULL"} {
        lappend pending [$clock_pin getNet]
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend pending [$input getNet]
        }
      }
    }
  }
  return [lsort -unique $roots]
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: the design has no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# FLOPS BY CLOCK ROOT
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set roots [clock_roots [$inst findITerm CLK] $clock_ports]
  if {[llength $roots] != 1} {
    error "scan: [$inst getName] is clocked from {$roots}, not from one clock port"
  }
  lassign [$inst getLocation] x y
  dict lappend domains [lindex $roots 0] [list [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# CHAINS
# A domain's flops are cut into vertical strips, one per chain, and each strip is walked
# as a snake through bands of rows. No chain crosses a clock root, so no lockup latch is
# needed.
set band_height 5.4
set chains_of {}
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] index root
  dict lappend chains_of $root $index
}

# The end of a chain drives scan_out, so it may not be a synchronizer's first stage, whose
# capture would reach scan_out in the same shift, nor a flop that already drives a port.
proc fit_to_end {block name sync_first} {
  if {[string match $sync_first $name]} {
    return 0
  }
  set net [[[$block findInst $name] findITerm QN] getNet]
  return [expr {$net eq "NULL" || [llength [$net getBTerms]] == 0}]
}

set stitched {}
dict for {root indices} $chains_of {
  if {![dict exists $domains $root]} {
    error "scan: no flops on $root for chains $indices"
  }
  set flops [lsort -real -index 1 [dict get $domains $root]]
  set per_chain [expr {int(ceil([llength $flops] / double([llength $indices])))}]
  set strip_start 0
  foreach index $indices {
    set strip [lrange $flops $strip_start [expr {$strip_start + $per_chain - 1}]]
    incr strip_start $per_chain
    set bands {}
    foreach flop $strip {
      dict lappend bands [expr {int([lindex $flop 2] / $band_height)}] $flop
    }
    set order {}
    set eastward 1
    foreach band [lsort -integer [dict keys $bands]] {
      set row [lsort -real -index 1 [dict get $bands $band]]
      if {!$eastward} {
        set row [lreverse $row]
      }
      lappend order {*}[lmap flop $row {lindex $flop 0}]
      set eastward [expr {!$eastward}]
    }

    set last [expr {[llength $order] - 1}]
    while {$last >= 0 && ![fit_to_end $block [lindex $order $last] $sync_first]} {
      incr last -1
    }
    if {$last < 0} {
      error "scan: chain $index has no flop that may end it"
    }
    set order [linsert [lreplace $order $last $last] end [lindex $order $last]]
    dict set stitched $index $order
  }
}

# Removes a net that drives nothing, with its tie cell or the buffer chain back to one.
proc remove_unloaded {net} {
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
      remove_unloaded $input
    }
  }
}

# WIRING
# SDFH has only QN, so every stage inverts what it passes on.
dict for {index order} $stitched {
  set previous_net [port_net $block "scan_in\[$index\]"]
  foreach name $order {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block "${name}_scan_q"]
      [$inst findITerm QN] connect $previous_net
    }
  }

  # The RTL ties each scan_out low. Its net can keep the port's name and other constant
  # loads, so the port leaves it and the net is renamed, or a netlist written from here
  # would join the chain end onto the tie again.
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tie_net [$scan_out getNet]
  if {$tie_net ne "NULL" && $tie_net ne $previous_net} {
    $scan_out disconnect
    if {[llength [$tie_net getITerms]] + [llength [$tie_net getBTerms]] <= 1} {
      remove_unloaded $tie_net
    } elseif {[$block findBTerm [$tie_net getName]] ne "NULL"} {
      $tie_net rename "scan_tie_$index"
    }
  }
  $scan_out connect $previous_net
  puts "scan: chain $index has [llength $order] flops, from [lindex $order 0] to [lindex $order end]"
}
