set root [file normalize [file join [file dirname [info script]] ..]]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7
set out [expr {[info exists ::env(FLAT_OUT)] ? $::env(FLAT_OUT) : "$root/build/flat"}]
set step [expr {[info exists ::env(FLAT_STEP)] ? $::env(FLAT_STEP) : "all"}]
set threads [expr {[info exists ::env(FLAT_THREADS)] ? $::env(FLAT_THREADS) : 4}]
set lanes {0 1 2 3 4 5 6 7}
set lane_results $root/build/pte_lane/results
set top_results [expr {[info exists ::env(FLAT_TOP_RESULTS)] ? $::env(FLAT_TOP_RESULTS) : "$root/build/pte_top/results"}]
set constraints [expr {[info exists ::env(FLAT_CONSTRAINTS)] ? $::env(FLAT_CONSTRAINTS) : "pte_top"}]
set lane_constraints [expr {[info exists ::env(FLAT_LANE_CONSTRAINTS)] ? $::env(FLAT_LANE_CONSTRAINTS) : "pte_lane"}]

proc fail {message} {
  puts "flat: FAIL $message"
  exit 1
}

proc libraries {platform corner} {
  set found {}
  foreach vt {RVT LVT SLVT} {
    foreach lib [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
      if {![string match *_250407.lib.gz $lib]} {
        lappend found $lib
      }
    }
  }
  if {[llength $found] != 15} {
    fail "found [llength $found] cell libraries for $corner, not 15"
  }
  lappend found $platform/lib/NLDM/fakeregfile_64x64.lib $platform/lib/NLDM/fakeram_256x128.lib
  return $found
}

proc require {paths} {
  foreach path $paths {
    if {![file readable $path]} {
      fail "can't read $path"
    }
  }
}

# A grade's constraint file sets core_clk_period and sources the level's own file from its
# folder. The lines come back with each such file in place of its source line.
proc constraint_lines {path} {
  require [list $path]
  set stream [open $path]
  set lines {}
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s*source \[file join \[file dirname \[info script\]\] (\S+)\]\s*$} $line - name]} {
      set lines [concat $lines [constraint_lines [file join [file dirname $path] $name]]]
    } else {
      lappend lines $line
    }
  }
  close $stream
  return $lines
}

# The first setting wins, as a grade's comes ahead of the level file's default.
proc core_clk_period {lines} {
  foreach line $lines {
    if {[regexp {^\s*set core_clk_period (\d+(?:\.\d+)?)\s*$} $line - period]} {
      return $period
    }
  }
  return ""
}

# ESTIMATED TOP
# Runs in openroad on the top's placed DEF, where pte_lane is its abstract. The wire values
# are the platform's, with clock wires on M6 as the tree builder is given them.
if {$step eq "estimate"} {
  set lefs [list $platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/fakeregfile_64x64.lef $platform/lef/fakeram_256x128.lef \
    $root/build/pte_lane/abstract/pte_lane.lef]
  require [concat $lefs [list $::env(FLAT_DEF) $root/build/pte_lane/abstract/pte_lane_slow.lib]]
  if {[catch {
    foreach lef $lefs {
      read_lef $lef
    }
    foreach lib [libraries $platform SS] {
      read_liberty $lib
    }
    read_liberty $root/build/pte_lane/abstract/pte_lane_slow.lib
    read_def $::env(FLAT_DEF)
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M6
    estimate_parasitics -placement -spef_file $out/top_estimated.spef
    write_verilog $out/top_placed.v
  } message]} {
    fail "estimate: $message"
  }
  puts "flat: estimated [llength [get_nets *]] top nets from $::env(FLAT_DEF)"
  exit 0
}

# ONE CORNER AND MODE
# Runs in sta. Both levels' netlists are linked into one design, and the partition's SPEF is
# read once for each lane.
if {$step eq "time"} {
  set corner $::env(FLAT_CORNER)
  set mode $::env(FLAT_MODE)
  set run $out/${corner}_$mode
  file mkdir $run
  set sdc $root/constraints/$constraints.$mode.sdc
  set lane_sdc $root/constraints/$lane_constraints.$mode.sdc
  require [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) $::env(FLAT_LANE_NETLIST) \
    $::env(FLAT_LANE_SPEF) $sdc $lane_sdc]
  if {[catch {
    foreach lib [libraries $platform $corner] {
      read_liberty $lib
    }
    read_verilog $::env(FLAT_TOP_NETLIST)
    read_verilog $::env(FLAT_LANE_NETLIST)
    link_design pte_top

    # The top's SPEF goes first, and each partition's is then joined to it at the boundary
    # pins. In the other order every net across the boundary was only partly annotated.
    read_spef $::env(FLAT_TOP_SPEF)
    foreach lane $lanes {
      read_spef -path u_lane$lane $::env(FLAT_LANE_SPEF)
    }
    set ::clock_tree_built 1
    read_sdc $sdc
  } message]} {
    fail "$corner $mode: $message"
  }

  # PARTITION CROSSINGS
  # The top's constraints leave the lane_clk crossings inside each partition to the
  # partition's own, which are applied here once for each lane's clock. Their bounds follow
  # the partition's core_clk period, which must be the top's.
  set lane_lines [constraint_lines $lane_sdc]
  set top_period [core_clk_period [constraint_lines $sdc]]
  set core_clk_period [core_clk_period $lane_lines]
  if {$top_period eq "" || $core_clk_period eq "" || $top_period != $core_clk_period} {
    fail "$corner $mode: core_clk_period is '$top_period' ps in $constraints.$mode.sdc and\
      '$core_clk_period' ps in $lane_constraints.$mode.sdc"
  }
  set crossings 0
  foreach line $lane_lines {
    if {[regexp {^set_(max_delay|false_path) .*\[get_clocks lane_clk\]} $line]} {
      foreach lane $lanes {
        eval [string map [list {[get_clocks lane_clk]} "\[get_clocks lane_clk$lane\]"] $line]
        incr crossings
      }
    }
  }
  if {$crossings == 0} {
    fail "$corner $mode: no lane_clk crossing in the partition's $mode constraints"
  }
  puts "flat: $crossings crossing exceptions from $lane_constraints.$mode.sdc, core_clk_period $core_clk_period ps"

  # SHIFT CLOCK GATES
  # OpenSTA passes no rising edge through an ICG whose SE is held at 1. With scan_en held, the
  # partitions' core_clk registers behind the top's regional gates had no clock in shift mode.
  # scan_en is released instead, so the gates pass the clock and both the scan and the data
  # pins of every flop are timed, as the shift constraints intend.
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
  }

  # LINKED CELLS
  # Taps, fill and decap have no timing. Any other cell without a library is a fault.
  set black_boxes 0
  foreach cell [get_cells -hierarchical *] {
    if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] eq "NULL" &&
        ![regexp {^(TAPCELL|FILLER|DECAP)} [get_property $cell ref_name]]} {
      if {[incr black_boxes] <= 5} {
        puts "flat: [get_full_name $cell] ([get_property $cell ref_name]) has no library cell"
      }
    }
  }
  if {$black_boxes > 0} {
    fail "$corner $mode: $black_boxes cells have no library cell"
  }

  # ANNOTATION
  # Outputs that drive nothing, such as an adder's unused carry, have no parasitics and are
  # passed over. Every other driver must be annotated.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    fail "$corner $mode: no parasitic annotation summary"
  }
  set unannotated 0
  set unloaded 0
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set driver [get_pins -quiet $name]
    if {$driver ne ""} {
      set net [get_nets -quiet -of_objects $driver]
    } else {
      set driver [get_ports -quiet $name]
      set net [get_nets -quiet $name]
    }
    if {$driver ne "" && ($net eq "" ||
        [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] <= 1)} {
      incr unloaded
    } else {
      incr unannotated
      puts "flat: no parasitics on the driver $name"
    }
  }
  puts "flat: $unannotated loaded drivers without parasitics, $unloaded unloaded ones passed over"

  # SLACK
  set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
  report_checks -path_delay max -group_path_count 1 -fields {slew capacitance fanout} -digits 1 > $run/setup_worst.rpt
  report_checks -path_delay min -group_path_count 1 -fields {slew capacitance fanout} -digits 1 > $run/hold_worst.rpt

  # PARTITION BOUNDARY
  set boundary {}
  foreach lane $lanes {
    set boundary [concat $boundary [get_pins u_lane$lane/*]]
  }
  if {[llength $boundary] == 0} {
    fail "$corner $mode: no pins on u_lane0..u_lane7"
  }
  set boundary_slack {}
  foreach {check delay} {setup max hold min} {
    report_checks -path_delay $delay -through $boundary -group_path_count 20 -endpoint_path_count 1 \
      -format end -digits 1 > $run/${check}_boundary.rpt
    report_checks -path_delay $delay -through $boundary -group_path_count 1 -fields {slew capacitance fanout} \
      -digits 1 >> $run/${check}_boundary.rpt
    report_checks -path_delay $delay -slack_max 0 -group_path_count 1000 -endpoint_path_count 1 -format end \
      -digits 1 > $run/${check}_violations.rpt
    set worst [find_timing_paths -path_delay $delay -through $boundary -group_path_count 1 -sort_by_slack]
    if {[llength $worst] == 0} {
      fail "$corner $mode: no $check path through the partition boundary"
    }
    lappend boundary_slack [get_property [lindex $worst 0] slack]
  }

  # NEAR-CRITICAL ENDPOINTS
  # Every endpoint within 5% of its clock's period, one path each, for scripts/timing_triage.py.
  # A clock's own group is listed in summary form under that clock's limit. The other groups
  # mix capture clocks, so they are listed in full under the longest period's limit, and the
  # triage applies each path's own limit. The closing line "end" marks a complete file.
  set periods {}
  foreach clock [all_clocks] {
    lappend periods [get_property $clock period]
  }
  set widest_limit [expr {0.05 * [tcl::mathfunc::max {*}$periods]}]
  foreach {check delay} {setup max hold min} {
    set near $run/${check}_near.rpt
    set stream [open $near w]
    foreach clock [all_clocks] {
      puts $stream [format "clock %s period %.1f" [get_property $clock name] [get_property $clock period]]
    }
    close $stream
    foreach group [sta::path_group_names] {
      if {$group eq "unconstrained"} {
        continue
      }
      set clock [get_clocks -quiet $group]
      if {$clock ne ""} {
        set limit [expr {0.05 * [get_property $clock period]}]
        set format summary
      } elseif {$group in {{path delay} asynchronous {gated clock}}} {
        set limit $widest_limit
        set format full
      } else {
        fail "$corner $mode: path group '$group' is neither a clock nor a known exception group"
      }
      set stream [open $near a]
      puts $stream [format "group %s limit %.1f" $group $limit]
      close $stream
      report_checks -path_delay $delay -path_group [list $group] -slack_max $limit -group_path_count 1000000 \
        -endpoint_path_count 1 -format $format -digits 1 >> $near
    }
    set stream [open $near a]
    puts $stream end
    close $stream
  }

  set result [open $run/result.txt w]
  puts $result [format "%s %s %.1f %.1f %.1f %.1f %d %.1f %.1f" $corner $mode $setup_wns $setup_tns $hold_wns \
    $hold_tns $unannotated {*}$boundary_slack]
  close $result
  puts "flat: $corner $mode setup WNS [format %.1f $setup_wns] TNS [format %.1f $setup_tns], hold WNS\
    [format %.1f $hold_wns] TNS [format %.1f $hold_tns] ps"
  exit 0
}

# INPUTS
# The routed top brings its own netlist and SPEF. Until then the top is timed from its newest
# placed DEF, with wires estimated from placement.
# FLAT_TOP_STAGE set to routed or placed overrides that choice, and FLAT_LANE_NETLIST and
# FLAT_LANE_SPEF replace the partition's files. FLAT_TOP_RESULTS names another results folder
# of the top, such as an ECO's, which may hold the routed stage alone.
file mkdir $out
set lane_netlist [expr {[info exists ::env(FLAT_LANE_NETLIST)] ? $::env(FLAT_LANE_NETLIST) : "$lane_results/6_final.v"}]
set lane_spef [expr {[info exists ::env(FLAT_LANE_SPEF)] ? $::env(FLAT_LANE_SPEF) : "$lane_results/6_final.spef"}]
set stage [expr {[info exists ::env(FLAT_TOP_STAGE)] ? $::env(FLAT_TOP_STAGE) : "newest"}]
if {$stage eq "routed"} {
  require [list $lane_netlist $lane_spef]
  set routed 1
} else {
  require [list $lane_netlist $lane_spef $top_results/3_place.odb]
  set routed [expr {$stage ne "placed" && [file exists $top_results/6_final.v] && [file exists $top_results/6_final.spef]
                    && [file mtime $top_results/6_final.spef] >= [file mtime $top_results/3_place.odb]}]
}
if {$routed} {
  require [list $top_results/6_final.v $top_results/6_final.spef]
  file copy -force $top_results/6_final.v $out/top_routed.v
  file copy -force $top_results/6_final.spef $out/top_routed.spef
  set top_netlist $out/top_routed.v
  set top_spef $out/top_routed.spef
  set top_note "routed top: 6_final.v with its extracted SPEF of\
    [clock format [file mtime $top_results/6_final.spef] -format {%Y-%m-%d %H:%M} -gmt 1] UTC"
} else {
  set defs [lsort -command {apply {{a b} {expr {[file mtime $b] - [file mtime $a]}}}} \
    [glob -nocomplain $top_results/4_cts.def $top_results/3_place.def]]
  set top_def [lindex $defs 0]
  require [list $top_def]
  if {$stage eq "newest" && [file mtime $top_def] < [file mtime $top_results/3_place.odb]} {
    fail "$top_def is older than the top's placed database, which is being written again"
  }
  file copy -force $top_def $out/top.def
  set status [catch {exec env FLAT_STEP=estimate FLAT_DEF=$out/top.def FLAT_OUT=$out \
    openroad -exit -no_init -no_splash -threads $threads [info script] >& $out/estimate.log}]
  if {$status} {
    fail "the top's parasitics could not be estimated, see $out/estimate.log"
  }
  set top_netlist $out/top_placed.v
  set top_spef $out/top_estimated.spef
  set top_note "top NOT ROUTED: placed netlist from [file tail $top_def] with parasitics estimated from\
    placement, partition routed with its extracted SPEF"
  if {[file tail $top_def] eq "3_place.def"} {
    append top_note ". The top has no clock tree yet, so its clock arrivals are unbuffered nets"
  }
}
puts "flat: $top_note"
puts "flat: constraints $constraints with the partition's $lane_constraints"

# SESSIONS
# One session for each corner and mode, so that no corner's delays leak into another's.
set sessions {}
foreach corner {SS FF} {
  foreach mode {func shift} {
    file delete -force $out/${corner}_$mode
    set log $out/${corner}_$mode.log
    set pipe [open "|env FLAT_STEP=time FLAT_CORNER=$corner FLAT_MODE=$mode FLAT_OUT=$out \
      FLAT_TOP_NETLIST=$top_netlist FLAT_TOP_SPEF=$top_spef FLAT_LANE_NETLIST=$lane_netlist \
      FLAT_LANE_SPEF=$lane_spef sta -exit -no_init -no_splash -threads $threads [info script] >& $log" w]
    lappend sessions [list $corner $mode $pipe $log]
  }
}

# SUMMARY
set failures 0
set table [list $top_note "constraints $constraints with the partition's $lane_constraints" \
  [format "%-6s %-6s %10s %12s %10s %12s %14s %14s" corner mode "setup WNS" "setup TNS" "hold WNS" "hold TNS" \
  "boundary setup" "boundary hold"]]
foreach session $sessions {
  lassign $session corner mode pipe log
  set crashed [catch {close $pipe}]
  set result_file $out/${corner}_$mode/result.txt
  if {$crashed || ![file exists $result_file]} {
    lappend table "$corner $mode: no result, see $log"
    incr failures
    continue
  }
  set result [open $result_file]
  lassign [gets $result] - - setup_wns setup_tns hold_wns hold_tns unannotated boundary_setup boundary_hold
  close $result
  set verdict ""
  if {$setup_wns < 0 || $hold_wns < 0} {
    set verdict "violated"
    incr failures
  }
  if {$unannotated > 0} {
    append verdict " $unannotated loaded drivers without parasitics"
    incr failures
  }
  lappend table [format "%-6s %-6s %10.1f %12.1f %10.1f %12.1f %14.1f %14.1f  %s" $corner $mode $setup_wns \
    $setup_tns $hold_wns $hold_tns $boundary_setup $boundary_hold $verdict]
}
lappend table "times in ps; the worst paths through the partition boundary are in $out/CORNER_MODE/*_boundary.rpt"
set summary [open $out/summary.txt w]
puts $summary [join $table \n]
close $summary
puts [join $table \n]
if {$failures > 0} {
  puts "flat: FAIL, $failures corner and mode results violated or could not be read"
  exit 1
}
puts "flat: PASS"
