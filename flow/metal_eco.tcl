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
set touched {}

proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "metal: no instance $name"
  }
  return $inst
}

proc find_iterm {name pin} {
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal: $name has no pin $pin"
  }
  return $iterm
}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

# The net that a plan line names: a new net, the net of a driver pin or port, or the tie
# net that the spare pin sits on now, for a constant low.
proc plan_net {kind value iterm} {
  set block [ord::get_db_block]
  switch $kind {
    net {
      set net [$block findNet [lindex $value 0]]
    }
    pin {
      lassign $value driver pin
      if {$driver eq "port"} {
        set bterm [$block findBTerm $pin]
        set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
      } else {
        set net [[find_iterm $driver $pin] getNet]
      }
    }
    const {
      if {[lindex $value 0] ne "0" || $iterm eq "" || ![string match spare_*_lo [[$iterm getNet] getName]]} {
        error "metal: no tie net for constant [lindex $value 0]"
      }
      set net [$iterm getNet]
    }
    default {
      error "metal: plan line of unknown kind $kind"
    }
  }
  if {$net eq "NULL"} {
    error "metal: no net for $kind $value"
  }
  return $net
}

proc metal_net {name} {
  touch [odb::dbNet_create [ord::get_db_block] $name]
}

proc metal_connect {spare pin kind args} {
  if {![string match spare_* $spare]} {
    error "metal: $spare is not a spare cell"
  }
  set iterm [find_iterm $spare $pin]
  set net [plan_net $kind $args $iterm]
  set inst [$iterm getInst]
  touch [$iterm getNet]
  foreach item [list $inst $net [$iterm getNet]] {
    if {$item ne "NULL"} {
      $item setDoNotTouch 0
    }
  }
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch 1
  touch $net
  puts "metal: $spare/$pin to [$net getName]"
}

proc metal_register {name kind args} {
  set iterm [find_iterm $name D]
  set net [plan_net $kind $args ""]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
  puts "metal: $name/D to [$net getName]"
}

# REWIRING
# Only connections change. No cell is added, removed, moved or resized, and fill stays.
set cells_before [llength [$block getInsts]]
source $::env(GLOBAL_ROUTE_TCL)
global_route -start_incremental
source $::env(PLAN)
foreach {name net} $::touched {
  $net setDoNotTouch 0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "metal: [dict size $::touched] nets to route again"
if {[llength [$block getInsts]] != $cells_before} {
  error "metal: the cell count changed"
}

# ROUTING
global_route -end_incremental -allow_congestion
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS)/metal_route_drc.rpt -verbose 1
check_placement -verbose

# OUTPUT
write_db $::env(OUT_DB)
write_sdc $::env(OUT_SDC)
