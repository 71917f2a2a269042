# Run as: ACTIVITY=FILE.saif OUT=FILE.tsv sta -exit -no_init -no_splash scripts/standby_power.tcl
set root [file normalize [file join [file dirname [info script]] ..]]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7
set activity $::env(ACTIVITY)
set out $::env(OUT)
set scope [expr {[info exists ::env(SCOPE)] ? $::env(SCOPE) : "pte_tb/dut"}]
set top_netlist [expr {[info exists ::env(TOP_NETLIST)] ? $::env(TOP_NETLIST) : "$root/build/pte_top/results/6_final.v"}]
set top_spef [expr {[info exists ::env(TOP_SPEF)] ? $::env(TOP_SPEF) : "$root/build/pte_top/results/6_final.spef"}]
set lane_netlist [expr {[info exists ::env(LANE_NETLIST)] ? $::env(LANE_NETLIST) : "$root/build/pte_lane/results/6_final.v"}]
set lane_spef [expr {[info exists ::env(LANE_SPEF)] ? $::env(LANE_SPEF) : "$root/build/pte_lane/results/6_final.spef"}]
set constraints [expr {[info exists ::env(CONSTRAINTS)] ? $::env(CONSTRAINTS) : "pte_top"}]
set lanes {0 1 2 3 4 5 6 7}

proc fail {message} {
  puts "standby_power: FAIL $message"
  exit 1
}

foreach path [list $activity $top_netlist $top_spef $lane_netlist $lane_spef $root/constraints/$constraints.func.sdc] {
  if {![file readable $path]} {
    fail "can't read $path"
  }
}

# LIBRARIES
# Typical corner, with every Vt the layouts use.
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach lib [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${vt}_TT_nldm_2*.lib*]] {
    if {![string match *_250407.lib.gz $lib]} {
      lappend libraries $lib
    }
  }
}
if {[llength $libraries] != 15} {
  fail "found [llength $libraries] typical cell libraries, not 15"
}

# The memories come from copies without the arcs into their outputs (scripts/power_macro_libs.py),
# so that the logic behind their read data takes its activity from the run.
set macro_libs $::env(MACRO_LIBS)
foreach macro {fakeregfile_64x64 fakeram_256x128} {
  if {![file readable $macro_libs/$macro.lib]} {
    fail "can't read $macro_libs/$macro.lib"
  }
  lappend libraries $macro_libs/$macro.lib
}

# DESIGN
# Both levels' routed netlists are linked into one design, and the partition's SPEF is read
# once for each lane after the top's.
if {[catch {
  foreach lib $libraries {
    read_liberty $lib
  }
  read_verilog $top_netlist
  read_verilog $lane_netlist
  link_design pte_top
  read_spef $top_spef
  foreach lane $lanes {
    read_spef -path u_lane$lane $lane_spef
  }
  set ::clock_tree_built 1
  read_sdc $root/constraints/$constraints.func.sdc
  read_saif -scope $scope $activity
} message]} {
  fail $message
}

# The clock tree ahead of the gates toggles at the constraints' rate and the rest at the run's,
# so the two periods must agree.
set core_period [get_property [get_clocks core_clk] period]
if {[info exists ::env(PERIOD_NS)] && abs($core_period - 1000.0 * $::env(PERIOD_NS)) > 0.5} {
  fail "core_clk is $core_period ps in $constraints.func.sdc, but the run's period is $::env(PERIOD_NS) ns"
}
puts "standby_power: core_clk $core_period ps from $constraints.func.sdc"

# ANNOTATION
# Every pin must take its activity from the run, but for the clock tree ahead of the gates,
# where OpenSTA keeps the clock's own rate, and pins held constant.
set counts [dict create saif 0 clock 0 constant 0 other 0]
set missing {}
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical] || [get_property $inst liberty_cell] eq "NULL"} {
    continue
  }
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] ni {input output} || [get_nets -quiet -of_objects $pin] eq ""} {
      continue
    }
    set origin [lindex [get_property $pin activity] 2]
    if {$origin eq "clock" && [sta::is_clock $pin]} {
      dict incr counts clock
    } elseif {$origin in {saif constant}} {
      dict incr counts $origin
    } else {
      dict incr counts other
      if {[llength $missing] < 10} {
        lappend missing "[get_full_name $pin] ($origin)"
      }
    }
  }
}
puts "standby_power: pins with activity from the run [dict get $counts saif], at the clock's rate\
  [dict get $counts clock], constant [dict get $counts constant], other [dict get $counts other]"
if {[dict get $counts saif] == 0 || [dict get $counts other] > 0} {
  puts "standby_power: no activity from the run, for example: [join $missing {, }]"
  fail "[dict get $counts other] pins have no activity from $activity"
}

# GROUPS
# An instance with a clock on one of its outputs belongs to the clock tree, with gates and
# the scan clock select, and a register is grouped by the clock at its clock pin. Each group
# is kept apart by partition and by clock.
set register_clock [dict create]
foreach clock [all_clocks] {
  foreach register [all_registers -clock $clock -cells] {
    dict lappend register_clock [get_full_name $register] [get_name $clock]
  }
}

# TOP REGIONS
# The top's core_clk cells are told apart by the regional gate that they hang on: a lane's gate
# (its band), the matcher gate, or none (the trunk with the gates themselves, and the ungated
# flops). The search follows the clock from each gate's output down to the registers.
# A copy of a lane's gate at another lane's tap clocks part of that lane's band too.
set region [dict create]
set gates [list u_match_gate.u_icg matcher]
foreach lane $lanes {
  lappend gates u_lane_gate$lane.u_icg band$lane
  foreach copy [get_cells -quiet core_clk_band${lane}_gate_at*] {
    lappend gates [get_full_name $copy] band$lane
  }
}
foreach {gate name} $gates {
  set output [get_pins -quiet $gate/GCLK]
  if {$output eq ""} {
    fail "no regional gate $gate"
  }
  set pending [get_nets -of_objects $output]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach pin [get_pins -quiet -of_objects $net] {
      set inst [get_cells -of_objects $pin]
      if {[get_property $pin direction] ne "input" || [get_property $inst is_hierarchical]} {
        continue
      }
      set inst_name [get_full_name $inst]
      if {[dict exists $region $inst_name]} {
        continue
      }
      dict set region $inst_name $name
      foreach load_output [get_pins -of_objects $inst] {
        if {[get_property $load_output direction] eq "output" && [sta::is_clock $load_output]} {
          lappend pending [get_nets -of_objects $load_output]
        }
      }
    }
  }
}

proc partition {name} {
  if {[regexp {^u_lane([0-7])/} $name - lane]} {
    return lane$lane
  }
  return top
}

proc clock_names {clocks} {
  set names {}
  foreach clock $clocks {
    lappend names [regsub {^lane_clk[0-7]$} [get_name $clock] lane_clk]
  }
  set names [lsort -unique $names]
  if {[llength $names] == 0} {
    return none
  }
  return [join $names +]
}

set totals [dict create]
set instances 0
set scene [sta::cmd_scene]
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical] || [get_property $inst liberty_cell] eq "NULL"} {
    continue
  }
  set name [get_full_name $inst]
  set kind rest
  set clocks {}
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] eq "output" && [sta::is_clock $pin]} {
      set kind clock_tree
      set clocks [concat $clocks [get_property $pin clocks]]
    }
  }
  if {$kind eq "rest"} {
    if {[string match fake* [get_property $inst ref_name]]} {
      set kind memories
    } elseif {[dict exists $register_clock $name]} {
      set kind registers
      set clocks [get_clocks [dict get $register_clock $name]]
    }
  }
  set domain [expr {$kind in {clock_tree registers} ? [clock_names $clocks] : "-"}]
  if {$domain eq "core_clk" && [partition $name] eq "top"} {
    set domain core_clk/[expr {[dict exists $region $name] ? [dict get $region $name] : "trunk"}]
  } elseif {$kind eq "memories"} {
    set domain $name
  }
  set key [list [partition $name] $kind $domain]
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  if {[dict exists $totals $key]} {
    lassign [dict get $totals $key] count internal0 switching0 leakage0 total0
    dict set totals $key [list [incr count] [expr {$internal0 + $internal}] [expr {$switching0 + $switching}] \
      [expr {$leakage0 + $leakage}] [expr {$total0 + $total}]]
  } else {
    dict set totals $key [list 1 $internal $switching $leakage $total]
  }
  incr instances
}

set table [open $out w]
puts $table "partition\tgroup\tclock\tcells\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach key [lsort [dict keys $totals]] {
  puts $table [join [concat $key [dict get $totals $key]] \t]
}
close $table

# MEMORY CLOCK PINS
# A memory model charges its clock pin's energy on every edge that the pin sees. A pin that
# takes the clock's own rate (origin clock) is charged whether or not a gate above it is shut.
set table [open [file rootname $out].clocks.tsv w]
puts $table "instance\tpin\tclock\tdensity_per_ns\tduty\torigin"
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical] || ![string match fake* [get_property $inst ref_name]]} {
    continue
  }
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] ne "input" || ![sta::is_clock $pin]} {
      continue
    }
    lassign [get_property $pin activity] density duty origin
    puts $table [join [list [get_full_name $inst] [lindex [split [get_full_name $pin] /] end] \
      [clock_names [get_property $pin clocks]] [format %.4f [expr {$density * 1e-9}]] [format %.3f $duty] \
      $origin] \t]
  }
}
close $table
report_power > [file rootname $out].report
puts "standby_power: $instances cells in [dict size $totals] groups written to $out"
