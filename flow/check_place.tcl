foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DB)
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL  $message"
}

# CONSTRAINTS THAT MATCH NOTHING
# Each object query of the SDC is run again per pattern. A quiet query is left alone, since
# its author allowed it to come back empty.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ${command}_unchecked
  proc $command {args} [string map [list COMMAND $command] {
    global unmatched
    set options {}
    set patterns {}
    set quiet 0
    set whole 0
    for {set i 0} {$i < [llength $args]} {incr i} {
      set word [lindex $args $i]
      switch -- $word {
        -quiet { set quiet 1 }
        -filter - -of_objects {
          set whole 1
          lappend options $word [lindex $args [incr i]]
        }
        default {
          if {[string index $word 0] eq "-"} {
            lappend options $word
          } else {
            lappend patterns {*}$word
          }
        }
      }
    }
    set found [COMMAND_unchecked {*}$args]
    if {!$quiet} {
      if {$whole || [llength $patterns] == 0} {
        if {[llength $found] == 0} {
          lappend unmatched "COMMAND $args"
        }
      } else {
        foreach pattern $patterns {
          if {[llength [COMMAND_unchecked -quiet {*}$options $pattern]] == 0} {
            lappend unmatched "COMMAND $pattern"
          }
        }
      }
    }
    return $found
  }]
}
read_sdc $::env(SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command {}
  rename ${command}_unchecked $command
}
foreach query $unmatched {
  fail "sdc: $query matches nothing"
}

# UNCONSTRAINED ENDPOINTS
# check_setup also lists pins that hold a constant from a tie cell, and reset pins whose
# recovery check is timed. Only pins with no timed path and a switching driver count.
set setup_file [file join $::env(OUT) check_setup_[file rootname [file tail $::env(SDC)]].txt]
check_setup -unconstrained_endpoints -verbose > $setup_file
set channel [open $setup_file]
set setup_report [read $channel]
close $channel
set listed 0
foreach line [split $setup_report "\n"] {
  if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
    continue
  }
  incr listed
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    fail "constrained: check_setup names $name, which is neither a pin nor a port"
    continue
  }
  if {[llength [find_timing_paths -to $pin -path_delay min_max]] > 0} {
    continue
  }
  set constant 0
  foreach net [get_nets -quiet -of_objects $pin] {
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
        set constant 1
      }
    }
  }
  if {!$constant} {
    fail "constrained: $name has no timing check"
  }
}
if {[regexp {There (?:are|is) (\d+) unconstrained} $setup_report -> count] && $count != $listed} {
  fail "constrained: check_setup counts $count endpoints and lists $listed"
}
puts "check: check_setup listed $listed endpoints"

if {$::env(CHECK_LAYOUT)} {
  # MACROS
  # Every block is fixed, on the manufacturing grid, inside the core and clear of the others.
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {LOCKED FIRM COVER}} {
      fail "macro: $name is [$inst getPlacementStatus], not fixed"
    }
    lassign [$inst getLocation] x y
    if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
      fail "macro: $name at $x $y is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro: $name reaches outside the core"
    }
    foreach other $macros {
      if {$other eq $inst || [string compare [$other getName] $name] < 0} {
        continue
      }
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        fail "macro: $name overlaps [$other getName]"
      }
    }
  }
  if {[catch {check_placement -verbose} message]} {
    fail "placement: $message"
  }
  puts "check: [llength $macros] macros"

  # SUPPLY PINS
  set supply_pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      incr supply_pins
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        fail "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      } elseif {[$net getSigType] ne $type} {
        fail "supply: [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], a [$net getSigType] net"
      }
    }
  }
  puts "check: $supply_pins supply pins"
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      fail "grid: $net, $message"
    }
  }
}

if {$failures > 0} {
  error "check: $failures faults in the placed design"
}
puts "check: placed design clean"
