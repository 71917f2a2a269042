# Run as: LEVEL=pte_lane DESIGN=FILE.def openroad -exit -no_init -no_splash scripts/clock_report.tcl
# A top run also needs LANE_FIGURES, the OUT folder of the partition's own run. CONSTRAINTS
# names another constraint set of the level, such as a speed grade's (pte_top_1200).
set level $::env(LEVEL)
set design $::env(DESIGN)
set root [file normalize [file dirname [info script]]/..]
set constraints [expr {[info exists ::env(CONSTRAINTS)] && $::env(CONSTRAINTS) ne "" ? $::env(CONSTRAINTS) : $level}]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "$root/build/checks/clock_report/$level"}]
set lane_abstract [expr {[info exists ::env(LANE_ABSTRACT)] ? $::env(LANE_ABSTRACT) : "$root/build/pte_lane/abstract"}]
set lanes {0 1 2 3 4 5 6 7}
set timing_sessions {func:slow func:fast shift:slow shift:fast}
set sessions [concat $timing_sessions {func:typical shift:typical}]

# TARGETS (ps, %, um)
set core_insertion_limit 600.0
set core_region_skew_limit 80.0
set core_block_skew_limit 100.0
set lane_insertion_limit 350.0
set lane_skew_limit 80.0
set gated_share_limit 85.0
set slvt_share_limit 25.0
set utilization_target 58.0
set utilization_tolerance 0.5
set channel_limit 10.0

# A clock net with more sinks than this has no tree yet, and its arrivals say nothing.
set tree_fanout_limit 64

if {[info exists ::env(CLOCK_SESSION)]} {
  lassign [split $::env(CLOCK_SESSION) :] mode corner
  set figures [open $::env(FIGURES) w]
  set sink_list [open [file rootname $::env(FIGURES)].sinks w]

  proc figure {key value} {
    puts $::figures "$key $value"
  }

  # LIBRARIES
  set kit_corner [dict get {slow SS fast FF typical TT} $corner]
  foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{RVT,LVT,SLVT}_${kit_corner}_nldm_2*.lib*]] {
    if {![string match *_250407* $file]} {
      read_liberty $file
    }
  }
  if {$level eq "pte_top"} {
    read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
    read_liberty $platform/lib/NLDM/fakeram_256x128.lib
    read_liberty $lane_abstract/pte_lane_$corner.lib
  }

  # LAYOUT
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  if {$level eq "pte_top"} {
    read_lef $platform/lef/fakeregfile_64x64.lef
    read_lef $platform/lef/fakeram_256x128.lef
    read_lef $lane_abstract/pte_lane.lef
  }
  read_def $design
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # CONSTRAINTS
  set ::clock_tree_built 1
  read_sdc $root/constraints/$constraints.$mode.sdc

  # OpenSTA passes no rising edge through a clock gate whose SE is held at 1, which would
  # leave every gated register without a clock in shift mode. The case on scan_en is
  # taken off, so the clock reaches them through the same cells.
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
  }

  # PARASITICS
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  source $platform/setRC.tcl
  if {[info exists ::env(SPEF_[string toupper $corner])]} {
    read_spef $::env(SPEF_[string toupper $corner])
    figure parasitics spef
  } elseif {$routed} {
    # Extraction of this flow's DEF annotates no wire, so a routed layout is read only with
    # the SPEF that the flow wrote for it.
    puts "clock_report: a routed layout needs SPEF_SLOW, SPEF_FAST and SPEF_TYPICAL"
    exit 1
  } else {
    estimate_parasitics -placement
    figure parasitics placement
  }

  # CLOCK NETWORK
  # Sinks are found from the clock port through buffers, inverters, the scan clock select
  # and the CLK pins of clock gates. A flop's clock pin or any pin of a macro ends a branch.
  # Each net keeps the gates above it, outermost first, and the stage input that drives it,
  # so that a sink's path back to the port can be read. Every stage input is a tree pin.
  proc clock_pin {iterm} {
    return [expr {[[$iterm getMTerm] getSigType] eq "CLOCK"}]
  }

  proc has_clock_pin {inst} {
    foreach iterm [$inst getITerms] {
      if {[clock_pin $iterm]} {
        return 1
      }
    }
    return 0
  }

  proc is_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
  }

  proc clock_sinks {block port} {
    set sinks {}
    set widest 0
    set widest_net ""
    set ::tree_nets($port) [dict create]
    set ::tree_pins($port) {}
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      return [list {} 0 ""]
    }
    set pending [list [list [$bterm getNet] {} ""]]
    while {[llength $pending] > 0} {
      set pending [lassign $pending entry]
      lassign $entry net gates stage
      if {[dict exists $::tree_nets($port) [$net getName]]} {
        continue
      }
      dict set ::tree_nets($port) [$net getName] [list $gates $stage]
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        incr loads
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          lappend sinks $iterm
          dict set ::sink_gates [pin_name $iterm] $gates
        } elseif {[is_gate $inst]} {
          if {[clock_pin $iterm]} {
            lappend ::tree_pins($port) $iterm
            set gclk [[$inst findITerm GCLK] getNet]
            if {$gclk ne "NULL"} {
              lappend pending [list $gclk [concat $gates [list [$inst getName]]] $iterm]
            }
          }
        } elseif {[has_clock_pin $inst]} {
          if {[clock_pin $iterm]} {
            lappend sinks $iterm
            dict set ::sink_gates [pin_name $iterm] $gates
          }
        } else {
          lappend ::tree_pins($port) $iterm
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend pending [list [$output getNet] $gates $iterm]
            }
          }
        }
      }
      if {$loads > $widest} {
        set widest $loads
        set widest_net [$net getName]
      }
    }
    return [list $sinks $widest $widest_net]
  }

  # Stage inputs from the port to a sink, the port's first stage first.
  proc stages {port iterm} {
    set path {}
    set net [[$iterm getNet] getName]
    while {[dict exists $::tree_nets($port) $net]} {
      set stage [lindex [dict get $::tree_nets($port) $net] 1]
      if {$stage eq ""} {
        return [lreverse $path]
      }
      lappend path $stage
      set net [[$stage getNet] getName]
    }
    return {}
  }

  # A sink is gated when a clock gate lies between it and the clock port.
  proc behind_gate {iterm} {
    set pending [list [$iterm getNet]]
    set seen [dict create]
    while {[llength $pending] > 0} {
      set pending [lassign $pending net]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set inst [$driver getInst]
        if {[is_gate $inst]} {
          return 1
        }
        if {[has_clock_pin $inst] || [[$inst getMaster] isBlock]} {
          continue
        }
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            lappend pending [$input getNet]
          }
        }
      }
    }
    return 0
  }

  proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }

  # Latest arrival of the clock edge at a sink, or an empty string where no clock arrives.
  proc arrival {iterm} {
    set pin [sta::find_pin [pin_name $iterm]]
    if {$pin eq "NULL" || $pin eq ""} {
      return ""
    }
    if {[catch {get_property $pin arrival_max_rise} value] || ![string is double -strict $value]
        || abs($value) > 1e20} {
      return ""
    }
    return $value
  }

  # Arrivals of a group of sinks as min and max, with the count of sinks without a clock.
  proc spread {key iterms} {
    set values {}
    set missing 0
    foreach iterm $iterms {
      set value [arrival $iterm]
      if {$value eq ""} {
        incr missing
      } else {
        lappend values [list $value [pin_name $iterm]]
        puts $::sink_list [format "%-24s %8.1f %s" $key $value [pin_name $iterm]]
      }
    }
    figure ${key}_sinks [llength $iterms]
    figure ${key}_unclocked $missing
    if {[llength $values] > 0} {
      set values [lsort -real -index 0 $values]
      figure ${key}_min [lindex $values 0 0]
      figure ${key}_max [lindex $values end 0]
      figure ${key}_earliest "{[lindex $values 0 1]}"
      figure ${key}_latest "{[lindex $values end 1]}"
    }
  }

  if {$level eq "pte_lane"} {
    set ports {core core_clk lane lane_clk}
  } else {
    set ports {core core_clk}
    foreach lane $lanes {
      lappend ports lane$lane lane_clk$lane
    }
  }
  set widest 0
  foreach {domain port} $ports {
    lassign [clock_sinks $block $port] sinks fanout net
    set sinks_of($domain) $sinks
    if {$fanout > $widest} {
      set widest $fanout
      set widest_net $net
    }
  }
  figure tree_fanout $widest
  figure tree_fanout_net $widest_net

  # The hclk tree and the scan_clk entry are traced for their pins and paths alone.
  if {$level eq "pte_top"} {
    set sinks_of(hclk) [lindex [clock_sinks $block hclk] 0]
    clock_sinks $block scan_clk
  }

  # GATE ENABLES
  # Every clock gate's enable is an endpoint with its own setup and hold check. An enable
  # with no check at all is a hole in the constraints, unless a tie cell drives it.
  set gates 0
  set setup_worst ""
  set hold_worst ""
  set failing {}
  set enable_slack [dict create]
  foreach inst [$block getInsts] {
    if {![is_gate $inst]} {
      continue
    }
    incr gates
    set enable [$inst findITerm ENA]
    set driver_tied 0
    if {[$enable getNet] ne "NULL"} {
      foreach driver [[$enable getNet] getITerms] {
        if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
          set driver_tied 1
        }
      }
    }
    set gate_name "[$inst getName] [[$inst getMaster] getName]"
    if {$driver_tied} {
      figure gate_slack "{$gate_name tied tied}"
      dict set enable_slack [$inst getName] {tied tied}
      continue
    }
    set pin [sta::find_pin [pin_name $enable]]
    if {[catch {list [get_property $pin slack_max] [get_property $pin slack_min]} slacks]
        || ![string is double -strict [lindex $slacks 0]] || ![string is double -strict [lindex $slacks 1]]
        || abs([lindex $slacks 0]) > 1e20 || abs([lindex $slacks 1]) > 1e20} {
      lappend failing "[$inst getName] unconstrained"
      figure gate_slack "{$gate_name - -}"
      dict set enable_slack [$inst getName] {- -}
      continue
    }
    lassign $slacks setup hold
    figure gate_slack "{$gate_name $setup $hold}"
    dict set enable_slack [$inst getName] $slacks
    if {$setup_worst eq "" || $setup < $setup_worst} {
      set setup_worst $setup
    }
    if {$hold_worst eq "" || $hold < $hold_worst} {
      set hold_worst $hold
    }
    if {$setup < 0 || $hold < 0} {
      lappend failing "[$inst getName] setup [format %.1f $setup] hold [format %.1f $hold]"
    }
  }
  figure gates $gates
  if {$setup_worst ne ""} {
    figure gate_setup_worst $setup_worst
    figure gate_hold_worst $hold_worst
  }
  figure gates_failing [llength $failing]
  foreach line [lrange $failing 0 9] {
    figure gate_failing "{$line}"
  }

  # ARRIVALS
  # Insertion and skew are read without the SDC's derates, which belong to path timing and
  # not to the tree's own delay.
  unset_timing_derate

  # The gate enable registers sit on the ungated trunk at their taps, ahead of the gates, as
  # the clock plan asks. They are reported apart and left out of the tree's skew.
  # Registers that USEFUL_SKEW_REGISTERS matches (instance name patterns) take their clock
  # early or late on purpose, as the clock plan writes down. They are reported apart, kept out
  # of every region's skew, and still count for insertion.
  set useful_patterns [expr {[info exists ::env(USEFUL_SKEW_REGISTERS)] ? $::env(USEFUL_SKEW_REGISTERS) : ""}]
  set flops {}
  set enable_flops {}
  set useful_flops {}
  set partition_core [dict create]
  foreach iterm $sinks_of(core) {
    set inst [$iterm getInst]
    set useful 0
    foreach pattern $useful_patterns {
      if {[string match $pattern [$inst getName]]} {
        set useful 1
      }
    }
    if {[[$inst getMaster] getName] eq "pte_lane"} {
      dict set partition_core [$inst getName] $iterm
    } elseif {[string match {u_*gate_en_reg*} [$inst getName]]} {
      lappend enable_flops $iterm
    } elseif {$useful} {
      lappend useful_flops $iterm
    } else {
      lappend flops $iterm
    }
  }
  spread core $flops
  if {[llength $enable_flops] > 0} {
    spread gate_enable $enable_flops
  }
  figure useful_skew_patterns [llength $useful_patterns]
  if {[llength $useful_patterns] > 0} {
    spread useful_skew $useful_flops
  }
  foreach lane $lanes {
    if {$level eq "pte_top"} {
      set name u_lane$lane
      if {![dict exists $partition_core $name]} {
        figure partition${lane}_core_pin_missing 1
        continue
      }
      spread partition${lane}_core_pin [list [dict get $partition_core $name]]
      figure partition${lane}_gated [behind_gate [dict get $partition_core $name]]
      set own {}
      set pin {}
      foreach iterm $sinks_of(lane$lane) {
        if {[[$iterm getInst] getName] eq $name} {
          lappend pin $iterm
        } else {
          lappend own $iterm
        }
      }
      spread partition${lane}_lane_pin $pin
      spread partition${lane}_lane_own $own
    }
  }
  if {$level eq "pte_lane"} {
    spread lane $sinks_of(lane)
  }

  # REGIONS
  # The top's registers are grouped by the regional gate above them: a lane's gate or its
  # copies at other taps, the matcher gate, or none.
  proc region_of {gates} {
    set outer [lindex $gates 0]
    if {$outer eq ""} {
      return ungated
    } elseif {[regexp {^(u_lane_gate\d+\.|core_clk_band\d+_gate_at)} $outer]} {
      return band
    } elseif {[string match u_match_gate.* $outer]} {
      return matcher
    }
    return local
  }

  if {$level eq "pte_top"} {
    set regions [dict create band {} matcher {} ungated {} local {}]
    foreach iterm $flops {
      dict lappend regions [region_of [dict get $::sink_gates [pin_name $iterm]]] $iterm
    }
    dict for {region iterms} $regions {
      if {[llength $iterms] > 0 || $region ne "local"} {
        spread region_$region $iterms
      }
    }
    set modules [dict create]
    foreach iterm [dict get $regions ungated] {
      if {![[[$iterm getInst] getMaster] isBlock]} {
        dict incr modules [lindex [split [[$iterm getInst] getName] .] 0]
      }
    }
    dict for {module count} $modules {
      figure ungated_flops "{$module $count}"
    }
  }

  # READ GATES
  # READ_GATE names the gate in front of each lane's deskew memory read clock, in the band as
  # g_band[n].READ_GATE.u_icg. Each must clock that memory's read clock pin and nothing else.
  # The pin's arrival is set against the mean arrival at the matcher region's registers, whose
  # region it stays in.
  proc plain {name} {
    return [string map [list \\ {}] $name]
  }

  if {$level eq "pte_top" && [info exists ::env(READ_GATE)] && $::env(READ_GATE) ne ""} {
    set total 0.0
    set count 0
    foreach iterm [dict get $regions matcher] {
      set value [arrival $iterm]
      if {![[[$iterm getInst] getMaster] isBlock] && $value ne ""} {
        set total [expr {$total + $value}]
        incr count
      }
    }
    if {$count > 0} {
      figure matcher_register_mean [expr {$total / $count}]
    }
    foreach lane $lanes {
      set gate ""
      foreach name [dict keys $enable_slack] {
        if {[plain $name] eq "g_band\[$lane\].$::env(READ_GATE).u_icg"} {
          set gate [$block findInst $name]
        }
      }
      if {$gate eq ""} {
        continue
      }
      set name [$gate getName]
      figure read_gate$lane "{$name [[$gate getMaster] getName] [dict get $enable_slack $name]}"
      figure read_gate${lane}_clk [arrival [$gate findITerm CLK]]
      set loads 0
      foreach iterm $sinks_of(core) {
        if {[lsearch -exact [dict get $::sink_gates [pin_name $iterm]] $name] < 0} {
          continue
        }
        incr loads
        if {[plain [[$iterm getInst] getName]] eq "g_band\[$lane\].u_deskew_rf.u_macro"} {
          figure read_gate${lane}_pin "{[pin_name $iterm] [arrival $iterm]}"
        } else {
          figure read_gate${lane}_stray "{[pin_name $iterm]}"
        }
      }
      figure read_gate${lane}_loads $loads
    }
  }

  # LEGS
  # Each stage on the path from the clock port to a partition pin, with the clock's arrival
  # at its input and output. In shift mode the path starts at scan_clk.
  proc output_of {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        return $iterm
      }
    }
    return ""
  }

  proc leg {key port iterm} {
    set path [stages $port $iterm]
    if {[llength $path] == 0} {
      figure ${key}_missing 1
      return
    }
    foreach stage $path {
      set inst [$stage getInst]
      set output [output_of $inst]
      set leaving [expr {$output eq "" ? "" : [arrival $output]}]
      lassign [$inst getLocation] x y
      figure ${key}_stage "{[$inst getName] [[$inst getMaster] getName] [[$stage getMTerm] getName]\
        [arrival $stage] $leaving [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]}"
    }
    figure ${key}_end [arrival $iterm]
  }

  set source [expr {$level eq "pte_top" && $mode eq "shift" ? "scan_clk" : "core_clk"}]
  if {$level eq "pte_top"} {
    foreach lane $lanes {
      set partition [$block findInst u_lane$lane]
      if {$partition eq "NULL"} {
        continue
      }
      leg leg$lane $source [$partition findITerm core_clk]
      leg lane_leg$lane lane_clk$lane [$partition findITerm lane_clk]
    }
    set matcher_gate [$block findInst u_match_gate.u_icg]
    if {$matcher_gate ne "NULL"} {
      leg leg_matcher $source [$matcher_gate findITerm CLK]
    }
  }

  # PARTITION PINS
  # The partition's own run starts the edge at its pins, driven as the constraints say. The
  # arrival at the first loads is that driver's share of every figure inside.
  if {$level eq "pte_lane"} {
    foreach port {core_clk lane_clk} {
      set loads {}
      foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        if {[$iterm isInputSignal] && [arrival $iterm] ne ""} {
          lappend loads [arrival $iterm]
        }
      }
      if {[llength $loads] > 0} {
        figure ${port}_pin_load [tcl::mathfunc::max {*}$loads]
      }
    }

    # The lane_clk root gate is the gate on the port's own net.
    set root_gate ""
    foreach iterm [[[$block findBTerm lane_clk] getNet] getITerms] {
      if {[$iterm isInputSignal] && [is_gate [$iterm getInst]]} {
        set root_gate [$iterm getInst]
      }
    }
    if {$root_gate ne ""} {
      figure lane_root_gate [$root_gate getName]
      figure lane_root_gate_in [arrival [$root_gate findITerm CLK]]
      figure lane_root_gate_out [arrival [$root_gate findITerm GCLK]]
      set behind {}
      set beside {}
      foreach iterm $sinks_of(lane) {
        if {[lindex [dict get $::sink_gates [pin_name $iterm]] 0] eq [$root_gate getName]} {
          lappend behind $iterm
        } else {
          lappend beside $iterm
        }
      }
      spread lane_gated $behind
      spread lane_ungated $beside
    }
  }

  # SLEW
  # Worst slew at the register and macro clock pins of each tree, and at its other pins
  # (buffers, gates and selects). A pin that no clock reaches in this mode is passed over.
  proc slew {iterm} {
    set pin [sta::find_pin [pin_name $iterm]]
    if {$pin eq "NULL" || $pin eq "" || [arrival $iterm] eq ""} {
      return ""
    }
    if {[catch {get_property $pin slew_max} value] || ![string is double -strict $value] || abs($value) > 1e20} {
      return ""
    }
    return $value
  }

  proc worst_slew {key iterms} {
    set worst ""
    set count 0
    foreach iterm $iterms {
      set value [slew $iterm]
      if {$value eq ""} {
        continue
      }
      incr count
      if {$worst eq "" || $value > [lindex $worst 0]} {
        set worst [list $value [pin_name $iterm]]
      }
    }
    if {$worst ne ""} {
      figure slew_$key "{$count $worst}"
    }
  }

  # A net above no gate on the top's core_clk tree belongs to the ungated tree when only
  # ungated registers lie behind it, and to the trunk otherwise.
  proc path_nets {port iterm} {
    set nets [list [[$iterm getNet] getName]]
    foreach stage [stages $port $iterm] {
      lappend nets [[$stage getNet] getName]
    }
    return $nets
  }

  set tree_label [dict create]
  set sink_label [dict create]
  if {$level eq "pte_top"} {
    set mixed [dict create]
    foreach iterm $sinks_of(core) {
      set inst [$iterm getInst]
      set kind [region_of [dict get $::sink_gates [pin_name $iterm]]]
      if {[[$inst getMaster] getName] eq "pte_lane"} {
        dict set sink_label [pin_name $iterm] partition_core
      } elseif {[string match {u_*gate_en_reg*} [$inst getName]]} {
        dict set sink_label [pin_name $iterm] gate_enable
        set kind enable
      } else {
        dict set sink_label [pin_name $iterm] $kind
      }
      foreach net [path_nets core_clk $iterm] {
        if {$kind ne "ungated"} {
          dict set mixed $net 1
        }
      }
    }
    foreach port [concat scan_clk [lmap lane $lanes {string cat lane_clk $lane}] hclk core_clk] {
      foreach {net entry} $::tree_nets($port) {
        set gates [lindex $entry 0]
        switch -glob $port {
          core_clk {
            set label [region_of $gates]
            if {$label eq "ungated" && [dict exists $mixed $net]} {
              set label trunk
            }
          }
          hclk {set label hclk}
          lane_clk* {set label lane_stub}
          default {set label trunk}
        }
        dict set tree_label $net $label
      }
    }
    foreach iterm $sinks_of(hclk) {
      dict set sink_label [pin_name $iterm] hclk
    }
    set tree_ports [concat core_clk scan_clk hclk [lmap lane $lanes {string cat lane_clk $lane}]]
  } else {
    foreach {domain port} {core core_clk lane lane_clk} {
      foreach net [dict keys $::tree_nets($port)] {
        dict set tree_label $net $domain
      }
      foreach iterm $sinks_of($domain) {
        dict set sink_label [pin_name $iterm] $domain
      }
    }
    set tree_ports {core_clk lane_clk}
  }
  set groups [dict create]
  foreach port $tree_ports {
    foreach iterm $::tree_pins($port) {
      set net [[$iterm getNet] getName]
      dict set groups "[dict get $tree_label $net]_tree" [pin_name $iterm] $iterm
    }
  }
  foreach domain [expr {$level eq "pte_top" ? {core hclk} : {core lane}}] {
    foreach iterm $sinks_of($domain) {
      set label [dict get $sink_label [pin_name $iterm]]
      dict set groups ${label}_pins [pin_name $iterm] $iterm
    }
  }
  if {$level eq "pte_top"} {
    foreach lane $lanes {
      foreach iterm $sinks_of(lane$lane) {
        dict set groups partition_lane_pins [pin_name $iterm] $iterm
      }
    }
  }
  dict for {key pins} $groups {
    worst_slew $key [dict values $pins]
  }

  # GATES
  # Flops counted at the nearest gate above them, and the partition that a gate clocks.
  set behind [dict create]
  foreach domain [array names sinks_of] {
    foreach iterm $sinks_of($domain) {
      set gates [dict get $::sink_gates [pin_name $iterm]]
      if {[llength $gates] == 0} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq "pte_lane"} {
        if {[[$iterm getMTerm] getName] eq "core_clk"} {
          figure gate_partition "{[lindex $gates end] [$inst getName]}"
        }
      } elseif {![[$inst getMaster] isBlock]} {
        dict incr behind [lindex $gates end]
      }
    }
  }

  # Buffers behind each gate up to the next gate, and behind each port, with the most of them
  # on one path.
  set below [dict create]
  foreach domain [array names sinks_of] {
    set port [expr {$domain eq "core" ? "core_clk" : $domain eq "lane" ? "lane_clk" : $domain eq "hclk" ? "hclk" \
      : "lane_clk[string range $domain 4 end]"}]
    foreach iterm $sinks_of($domain) {
      set owner ""
      set buffers {}
      set all {}
      foreach stage [stages $port $iterm] {
        if {[is_gate [$stage getInst]]} {
          set owner [[$stage getInst] getName]
          set buffers {}
        } else {
          lappend buffers [[$stage getInst] getName]
          lappend all [[$stage getInst] getName]
        }
      }
      foreach {key names} [list $owner $buffers $port $all] {
        if {$key eq ""} {
          continue
        }
        set known [expr {[dict exists $below $key] ? [dict get $below $key] : {{} 0}}]
        dict set below $key [list [lsort -unique [concat [lindex $known 0] $names]] \
          [expr {max([lindex $known 1], [llength $names])}]]
      }
    }
  }
  dict for {key entry} $below {
    figure gate_tree "{$key [llength [lindex $entry 0]] [lindex $entry 1]}"
  }

  foreach port [array names ::tree_pins] {
    if {$port eq "scan_clk"} {
      continue
    }
    foreach iterm $::tree_pins($port) {
      set inst [$iterm getInst]
      if {[is_gate $inst]} {
        set name [$inst getName]
        set count [expr {[dict exists $behind $name] ? [dict get $behind $name] : 0}]
        figure gate_flops "{$name $port $count}"
      }
    }
  }

  # GATED FLOPS
  # Macros are not flops, and neither are the gates themselves. The useful skew registers are
  # flops like the rest.
  set core_flops 0
  set gated_flops 0
  foreach iterm [concat $flops $useful_flops] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    incr core_flops
    incr gated_flops [behind_gate $iterm]
  }
  incr core_flops [llength $enable_flops]
  figure core_flops $core_flops
  figure core_flops_gated $gated_flops

  # CELLS AND AREA
  # Taps count as the netlist's own cells, as in the outline. The cells that layout added
  # (tree, repair and port buffers) are told apart by name, since synthesis names its
  # cells with a leading underscore or after the RTL. Spare cells (top-level names that begin
  # with spare_) wait for a metal-only fix and are all RVT, so they are left out of the cell
  # and SLVT counts, which would otherwise understate the SLVT share. Their area still counts.
  set cells 0
  set slvt 0
  set own_area 0.0
  set all_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master isFiller] || [string match DECAP* $name] || [string match FILLER* $name]} {
      continue
    }
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    set all_area [expr {$all_area + $area}]
    set inst_name [$inst getName]
    if {[string match TAPCELL* $name] || [string match _* $inst_name] || [string first . $inst_name] >= 0
        || [string first \$ $inst_name] >= 0} {
      set own_area [expr {$own_area + $area}]
    }
    if {[string match TAPCELL* $name] || [string match spare_* $inst_name]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
  figure cells $cells
  figure slvt_cells $slvt
  figure utilization_own [expr {100.0 * $own_area / $core_area}]
  figure utilization_all [expr {100.0 * $all_area / $core_area}]

  # CHANNELS
  # The channel between lanes 3 and 4 holds the matcher column and is not a plain one.
  if {$level eq "pte_top"} {
    set edges {}
    foreach lane $lanes {
      set inst [$block findInst u_lane$lane]
      if {$inst eq "NULL"} {
        figure partition${lane}_missing 1
        continue
      }
      set box [$inst getBBox]
      lappend edges [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
    }
    if {[llength $edges] == 8} {
      set edges [lsort -real -index 0 $edges]
      for {set lane 0} {$lane < 7} {incr lane} {
        if {$lane == 3} {
          continue
        }
        set width [expr {[lindex $edges [expr {$lane + 1}] 0] - [lindex $edges $lane 1]}]
        figure channel${lane} $width
      }
    }
  }

  close $figures
  close $sink_list
  exit 0
}

# SESSIONS
# One session for each mode and corner, so that no clock's latency mixes two corners. Up to
# CLOCK_JOBS of them run side by side on one thread each. The typical corner is read for
# slew alone, which sign-off bounds there.
foreach mode {func shift} {
  if {![file readable $root/constraints/$constraints.$mode.sdc]} {
    puts "clock_report: FAIL, can't read $root/constraints/$constraints.$mode.sdc"
    exit 1
  }
}
file mkdir $out
set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
set jobs [expr {[info exists ::env(CLOCK_JOBS)] ? $::env(CLOCK_JOBS) : 4}]
set running {}

proc wait_session {session channel} {
  if {[catch {close $channel}]} {
    puts "clock_report: the $session session failed, see its log in $::out"
  }
}

foreach session $sessions {
  if {[llength $running] >= 2 * $jobs} {
    set running [lassign $running first channel]
    wait_session $first $channel
  }
  lassign [split $session :] mode corner
  set file $out/figures_${mode}_$corner.txt
  file delete $file
  set ::env(CLOCK_SESSION) $session
  set ::env(FIGURES) $file
  set command [list $openroad -exit -no_init -no_splash -threads 1 [info script]]
  lappend running $session [open "|$command > $out/session_${mode}_$corner.log 2>@1" w]
}
unset ::env(CLOCK_SESSION)
foreach {session channel} $running {
  wait_session $session $channel
}

proc read_figures {file} {
  set figures [dict create]
  if {![file exists $file]} {
    return $figures
  }
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    dict lappend figures [lindex $line 0] [lindex $line 1]
  }
  close $handle
  return $figures
}

# RESULTS
set rows {}
set failures 0

proc result {check region session value limit relation {unit ps}} {
  global rows failures
  if {$value eq ""} {
    set verdict "FAIL not measurable"
    set shown "-"
    incr failures
  } else {
    set pass [expr {$relation eq "<=" ? $value <= $limit : $value >= $limit}]
    set verdict [expr {$pass ? "pass" : "FAIL"}]
    set shown [format "%.1f %s" $value $unit]
    if {!$pass} {
      incr failures
    }
  }
  lappend rows [format "%-28s %-13s %-12s %12s %3s %-7s %s" $check $region $session $shown $relation $limit $verdict]
}

proc get {figures key} {
  if {[dict exists $figures $key]} {
    return [lindex [dict get $figures $key] 0]
  }
  return ""
}

proc get_all {figures key} {
  if {[dict exists $figures $key]} {
    return [dict get $figures $key]
  }
  return {}
}

# A figure of a group of sinks, given only where a tree exists and every sink has a clock.
proc clocked {figures group suffix tree} {
  if {!$tree || [get $figures ${group}_unclocked] ne "0" || [get $figures ${group}_sinks] in {"" 0}} {
    return ""
  }
  return [get $figures ${group}_$suffix]
}

proc difference {high low} {
  if {$high eq "" || $low eq ""} {
    return ""
  }
  return [expr {$high - $low}]
}

proc sum {a b} {
  if {$a eq "" || $b eq ""} {
    return ""
  }
  return [expr {$a + $b}]
}

# A region's insertion and skew for the clock plan, kept for the plan's figure file.
set plan_rows {}

proc region {clock name label first last sinks} {
  lappend ::plan_rows "region $clock $name $label [value $first] [value $last] [value [difference $last $first]]\
    [known $sinks]"
}

proc value {number} {
  if {$number eq ""} {
    return -
  }
  return [format %.1f $number]
}

proc known {text} {
  return [expr {$text eq "" ? "-" : $text}]
}

foreach session $timing_sessions {
  lassign [split $session :] mode corner
  set label "$mode $corner"
  set figures [read_figures $out/figures_${mode}_$corner.txt]
  if {[dict size $figures] == 0} {
    result "session" $level $label "" 0 "<="
    continue
  }

  # A clock without a tree has nothing to measure yet.
  set tree [expr {[get $figures tree_fanout] ne "" && [get $figures tree_fanout] <= $tree_fanout_limit}]
  if {!$tree} {
    lappend rows "note: $label has no clock tree ([get $figures tree_fanout] sinks on [get $figures tree_fanout_net]), so its clock figures are not measurable"
  }
  set core_min [clocked $figures core min $tree]
  set core_max [clocked $figures core max $tree]

  if {$level eq "pte_lane"} {
    set lane_min [clocked $figures lane min $tree]
    set lane_max [clocked $figures lane max $tree]
    result "core_clk insertion" partition $label $core_max $core_insertion_limit "<="
    result "core_clk skew" partition $label [difference $core_max $core_min] $core_region_skew_limit "<="
    result "lane_clk insertion" partition $label $lane_max $lane_insertion_limit "<="
    result "lane_clk skew" partition $label [difference $lane_max $lane_min] $lane_skew_limit "<="
    region core_clk partition $label $core_min $core_max [get $figures core_sinks]
    region lane_clk partition $label $lane_min $lane_max [get $figures lane_sinks]
    foreach group {lane_gated lane_ungated} {
      region lane_clk $group $label [clocked $figures $group min $tree] [clocked $figures $group max $tree] \
        [get $figures ${group}_sinks]
    }
  } else {
    set lane_figures [read_figures [expr {[info exists ::env(LANE_FIGURES)] ? $::env(LANE_FIGURES) : ""}]/figures_${mode}_$corner.txt]
    set inside_core_min [get $lane_figures core_min]
    set inside_core_max [get $lane_figures core_max]
    set inside_lane_min [get $lane_figures lane_min]
    set inside_lane_max [get $lane_figures lane_max]
    if {[get $lane_figures core_unclocked] ne "0" || [get $lane_figures lane_unclocked] ne "0"
        || [get $lane_figures tree_fanout] eq "" || [get $lane_figures tree_fanout] > $tree_fanout_limit} {
      set inside_core_min ""
      set inside_core_max ""
      set inside_lane_min ""
      set inside_lane_max ""
    }
    # USEFUL SKEW
    # The registers that take their clock early or late on purpose count for insertion, and
    # their spread around the balanced registers is given beside the skew.
    set useful_max ""
    if {[get $figures useful_skew_patterns] ni {"" 0}} {
      if {[get $figures useful_skew_sinks] in {"" 0}} {
        result "useful skew registers" band $label 0 1 ">="
      } else {
        set useful_min [clocked $figures useful_skew min $tree]
        set useful_max [clocked $figures useful_skew max $tree]
        result "core_clk insertion" useful_skew $label $useful_max $core_insertion_limit "<="
        region core_clk useful_skew $label $useful_min $useful_max [get $figures useful_skew_sinks]
        if {$useful_min ne "" && $core_min ne ""} {
          lappend rows [format "note: %s %s useful skew registers from %.1f to %.1f ps (%s to %s), against the\
            balanced band's %.1f to %.1f ps; the band's spread with them is %.1f ps" $label \
            [get $figures useful_skew_sinks] $useful_min $useful_max [get $figures useful_skew_earliest] \
            [get $figures useful_skew_latest] $core_min $core_max \
            [expr {max($core_max, $useful_max) - min($core_min, $useful_min)}]]
        }
      }
    }
    set core_insertion [expr {$useful_max eq "" || $core_max eq "" ? $core_max : max($core_max, $useful_max)}]
    result "core_clk insertion" band $label $core_insertion $core_insertion_limit "<="
    result "core_clk skew" band $label [difference $core_max $core_min] $core_region_skew_limit "<="
    region core_clk band $label $core_min $core_max [get $figures core_sinks]
    set matcher_min [clocked $figures region_matcher min $tree]
    set matcher_max [clocked $figures region_matcher max $tree]
    result "core_clk insertion" matcher $label $matcher_max $core_insertion_limit "<="
    result "core_clk skew" matcher $label [difference $matcher_max $matcher_min] $core_region_skew_limit "<="
    foreach {group name} {band band_lanes matcher matcher ungated ungated} {
      region core_clk $name $label [clocked $figures region_$group min $tree] \
        [clocked $figures region_$group max $tree] [get $figures region_${group}_sinks]
    }
    region core_clk gate_enable $label [clocked $figures gate_enable min $tree] [clocked $figures gate_enable max $tree] \
      [get $figures gate_enable_sinks]
    if {$core_min ne ""} {
      lappend rows "note: $label band earliest [get $figures core_earliest] at [format %.1f $core_min] ps, latest [get $figures core_latest] at [format %.1f $core_max] ps"
    }
    set block_min $core_min
    set block_max $core_max
    foreach lane $lanes {
      set pin [clocked $figures partition${lane}_core_pin max $tree]
      set first [sum $pin $inside_core_min]
      set last [sum $pin $inside_core_max]
      result "core_clk insertion" partition$lane $label $last $core_insertion_limit "<="
      result "core_clk skew" partition$lane $label [difference $last $first] $core_region_skew_limit "<="
      region core_clk partition$lane $label $first $last [get $lane_figures core_sinks]
      foreach {value} [list $first $last] {
        if {$value eq "" || $block_min eq ""} {
          set block_min ""
          set block_max ""
        } else {
          set block_min [expr {min($block_min, $value)}]
          set block_max [expr {max($block_max, $value)}]
        }
      }

      # Top registers on a lane clock, if any, join that partition's region.
      set pin [clocked $figures partition${lane}_lane_pin max $tree]
      set first [sum $pin $inside_lane_min]
      set last [sum $pin $inside_lane_max]
      if {[get $figures partition${lane}_lane_own_sinks] ni {"" 0}} {
        set own_min [clocked $figures partition${lane}_lane_own min $tree]
        set own_max [clocked $figures partition${lane}_lane_own max $tree]
        set first [expr {$first eq "" || $own_min eq "" ? "" : min($first, $own_min)}]
        set last [expr {$last eq "" || $own_max eq "" ? "" : max($last, $own_max)}]
      }
      result "lane_clk insertion" partition$lane $label $last $lane_insertion_limit "<="
      result "lane_clk skew" partition$lane $label [difference $last $first] $lane_skew_limit "<="
      region lane_clk partition$lane $label $first $last [get $lane_figures lane_sinks]
    }
    set block_insertion [expr {$useful_max eq "" || $block_max eq "" ? $block_max : max($block_max, $useful_max)}]
    result "core_clk insertion" block $label $block_insertion $core_insertion_limit "<="
    result "core_clk skew" block $label [difference $block_max $block_min] $core_block_skew_limit "<="
    set sinks -
    if {[string is integer -strict [get $figures core_sinks]] && [string is integer -strict [get $lane_figures core_sinks]]} {
      set sinks [expr {[get $figures core_sinks] + 8 * [get $lane_figures core_sinks]}]
    }
    region core_clk block $label $block_min $block_max $sinks
  }

  # GATE ENABLES
  set gate_setup [get $figures gate_setup_worst]
  set gate_hold [get $figures gate_hold_worst]
  if {[get $figures gates_failing] ni {"" 0}} {
    foreach line [get_all $figures gate_failing] {
      lappend rows "note: $label gate $line"
    }
    if {[get $figures gates_failing] > 10} {
      lappend rows "note: $label [expr {[get $figures gates_failing] - 10}] more gates failing"
    }
  }
  if {[get $figures gates_failing] ni {"" 0} && $gate_setup ne "" && $gate_setup >= 0 && $gate_hold >= 0} {
    set gate_setup ""
  }
  result "gate enable setup" "[get $figures gates] gates" $label $gate_setup 0 ">="
  result "gate enable hold" "[get $figures gates] gates" $label $gate_hold 0 ">="

  # READ GATES
  # A read gate must exist for every lane, clock its own lane's read clock pin alone, and meet
  # setup and hold on its enable.
  if {$level eq "pte_top" && [info exists ::env(READ_GATE)] && $::env(READ_GATE) ne ""} {
    set mean [get $figures matcher_register_mean]
    foreach lane $lanes {
      set entry [get $figures read_gate$lane]
      if {$entry eq ""} {
        lappend rows "note: $label no read gate g_band\[$lane\].$::env(READ_GATE).u_icg"
        result "read gate loads" "lane $lane" $label "" 0 "<=" pins
        result "read gate enable setup" "lane $lane" $label "" 0 ">="
        result "read gate enable hold" "lane $lane" $label "" 0 ">="
        lappend plan_rows "read_gate $lane - - $label - - - - -"
        continue
      }
      lassign $entry name cell setup hold
      lassign [get $figures read_gate${lane}_pin] pin pin_arrival
      set stray [get_all $figures read_gate${lane}_stray]
      foreach load [lrange $stray 0 4] {
        lappend rows "note: $label read gate $name also clocks $load"
      }
      if {$pin eq ""} {
        lappend rows "note: $label read gate $name clocks no read clock pin of lane $lane's memory"
      }
      result "read gate loads" "lane $lane" $label [expr {$pin eq "" ? "" : [llength $stray]}] 0 "<=" pins
      if {$setup in {- tied}} {
        lappend rows "note: $label read gate $name enable is [expr {$setup eq "tied" ? "tied" : "unconstrained"}]"
        set setup ""
        set hold ""
      }
      result "read gate enable setup" "lane $lane" $label $setup 0 ">="
      result "read gate enable hold" "lane $lane" $label $hold 0 ">="
      set clock [expr {$tree ? [get $figures read_gate${lane}_clk] : ""}]
      set pin_arrival [expr {$tree ? $pin_arrival : ""}]
      set offset [difference $pin_arrival $mean]
      if {$offset ne ""} {
        lappend rows "note: $label lane $lane read clock pin $pin at [format %.1f $pin_arrival] ps,\
          [format %+.1f $offset] ps against the matcher region's mean register arrival of [format %.1f $mean] ps"
      }
      lappend plan_rows "read_gate $lane $name $cell $label [value $setup] [value $hold] [value $clock]\
        [value $pin_arrival] [value $offset]"
    }
  }
}

# STRUCTURE
# Counts and areas do not depend on mode or corner, so the first session gives them.
set figures [read_figures $out/figures_func_slow.txt]
if {$level eq "pte_lane"} {
  # The partition's core_clk pin carries the regional gated clock of the top, so every
  # core_clk flop inside counts as gated.
  set flops [get $figures core_flops]
  set share [expr {$flops eq "" || $flops == 0 ? "" : 100.0}]
  result "gated core_clk flops" partition - $share $gated_share_limit ">=" %
  set cells [get $figures cells]
  set share [expr {$cells eq "" || $cells == 0 ? "" : 100.0 * [get $figures slvt_cells] / $cells}]
  result "SLVT cells" partition - $share $slvt_share_limit "<=" %
  result "utilization" partition - [get $figures utilization_own] [expr {$utilization_target + $utilization_tolerance}] "<=" %
  if {[get $figures utilization_all] ne ""} {
    lappend rows "note: utilization with the cells that layout added is [format %.1f [get $figures utilization_all]] %"
  }
} else {
  set lane_figures [read_figures [expr {[info exists ::env(LANE_FIGURES)] ? $::env(LANE_FIGURES) : ""}]/figures_func_slow.txt]
  set lane_flops [get $lane_figures core_flops]
  set lane_cells [get $lane_figures cells]
  set share ""
  if {$lane_flops ne "" && [get $figures core_flops] ne ""} {
    set flops [expr {[get $figures core_flops] + 8 * $lane_flops}]
    set gated [get $figures core_flops_gated]
    foreach lane $lanes {
      if {[get $figures partition${lane}_gated] eq "1"} {
        incr gated $lane_flops
      }
    }
    set share [expr {100.0 * $gated / $flops}]
    lappend rows "note: $gated of $flops core_clk flops are gated, with [get $figures core_flops_gated] of the top's own [get $figures core_flops]"
  }
  result "gated core_clk flops" block - $share $gated_share_limit ">=" %
  set share ""
  if {$lane_cells ne "" && [get $figures cells] ne ""} {
    set share [expr {100.0 * ([get $figures slvt_cells] + 8 * [get $lane_figures slvt_cells])
                     / ([get $figures cells] + 8 * $lane_cells)}]
  }
  result "SLVT cells" block - $share $slvt_share_limit "<=" %
  foreach channel {0 1 2 4 5 6} {
    result "channel width" "lanes $channel-[expr {$channel + 1}]" - [get $figures channel$channel] $channel_limit "<=" um
  }
}

# PLAN FIGURES
# The clock plan's tables are generated from this file. A figure that can't be measured is
# written as "-", which the generator refuses.
set plan [open $out/plan_figures.txt w]
puts $plan "# Written by scripts/clock_report.tcl (make clocks LEVEL=$level CONSTRAINTS=$constraints)"
puts $plan "source $level $design [known [get [read_figures $out/figures_func_slow.txt] parasitics]]"
foreach {name limit} [list core_insertion $core_insertion_limit core_region_skew $core_region_skew_limit \
    core_block_skew $core_block_skew_limit lane_insertion $lane_insertion_limit lane_skew $lane_skew_limit \
    gated_share $gated_share_limit] {
  puts $plan "limit $name $limit"
}
foreach row $plan_rows {
  puts $plan $row
}
set lane_out [expr {[info exists ::env(LANE_FIGURES)] ? $::env(LANE_FIGURES) : ""}]
set structure [read_figures $out/figures_func_slow.txt]
set lane_structure [read_figures $lane_out/figures_func_slow.txt]
foreach session $sessions {
  lassign [split $session :] mode corner
  set label "$mode $corner"
  set figures [read_figures $out/figures_${mode}_$corner.txt]
  dict for {key entries} $figures {
    if {[string match slew_* $key]} {
      lassign [lindex $entries 0] count worst pin
      puts $plan "slew [string range $key 5 end] $label $count [value $worst] $pin"
    }
  }
  if {$session ni $timing_sessions} {
    if {[dict size $figures] == 0} {
      result "session" $level $label "" 0 "<="
      continue
    }
    set worst ""
    dict for {key entries} $figures {
      if {[string match slew_*_pins $key]} {
        lassign [lindex $entries 0] count value pin
        if {$worst eq "" || $value > [lindex $worst 0]} {
          set worst [list $value $pin]
        }
      }
    }
    if {$worst ne ""} {
      lappend rows "note: $label worst slew at a register or macro clock pin [format %.1f [lindex $worst 0]] ps, at [lindex $worst 1]"
    }
    continue
  }

  # Legs of the top, with the partition's tree from its own run. The root ends at the root
  # buffer's output and the trunk at the regional gate's clock pin.
  set lane_figures [read_figures $lane_out/figures_${mode}_$corner.txt]
  foreach lane [expr {$level eq "pte_top" ? $lanes : {}}] {
    set root_out ""
    set tap ""
    set index 0
    foreach stage [get_all $figures leg${lane}_stage] {
      lassign $stage name cell pin input output x y
      puts $plan "stage $lane $label $index $name $cell $pin [value $input] [value $output] $x $y"
      incr index
      if {$name eq "core_clk_root"} {
        set root_out $output
      }
      if {[string match ICG* $cell]} {
        set tap $input
      }
    }
    set end [get $figures leg${lane}_end]
    set tree_min [get $lane_figures core_min]
    set tree_max [get $lane_figures core_max]
    puts $plan "leg $lane $label [value $root_out] [value [difference $tap $root_out]] [value [difference $end $tap]]\
      [value $end] [value $tree_min] [value $tree_max] [value [sum $end $tree_max]]"

    set stub [get $figures lane_leg${lane}_end]
    set gate_out [get $lane_figures lane_root_gate_out]
    puts $plan "lane_leg $lane $label [value $stub] [value $gate_out]\
      [value [difference [get $lane_figures lane_gated_min] $gate_out]]\
      [value [difference [get $lane_figures lane_gated_max] $gate_out]] [value [sum $stub [get $lane_figures lane_max]]]"
  }
  set index 0
  foreach stage [get_all $figures leg_matcher_stage] {
    lassign $stage name cell pin input output x y
    puts $plan "stage matcher $label $index $name $cell $pin [value $input] [value $output] $x $y"
    incr index
  }
  if {$level eq "pte_lane"} {
    foreach port {core_clk lane_clk} {
      puts $plan "pin_load $port $label [value [get $figures ${port}_pin_load]]"
    }
  }

  # Every gate's enable, with the flops at the gate itself and, for a regional gate, those of
  # the partition that it clocks.
  set partition_of [dict create]
  foreach entry [get_all $structure gate_partition] {
    dict set partition_of {*}$entry
  }
  set flops_of [dict create]
  foreach entry [get_all $structure gate_flops] {
    lassign $entry name port count
    if {[dict exists $partition_of $name]} {
      set inside [get $lane_structure core_flops]
      set count [expr {[string is integer -strict $inside] ? $count + $inside : "-"}]
    }
    dict set flops_of $name [list $port $count]
  }
  foreach entry [get_all $figures gate_slack] {
    lassign $entry name cell setup hold
    lassign [expr {[dict exists $flops_of $name] ? [dict get $flops_of $name] : {- -}}] port count
    if {$setup ni {- tied}} {
      set setup [value $setup]
      set hold [value $hold]
    }
    puts $plan "gate $name $cell $port $count $label $setup $hold"
  }
}

foreach entry [get_all $structure gate_tree] {
  puts $plan "tree [join $entry]"
}
foreach entry [get_all $structure ungated_flops] {
  puts $plan "ungated [join $entry]"
}

# Flops behind a gate, as in the structure figures above.
if {$level eq "pte_top"} {
  set lane_flops [get $lane_structure core_flops]
  if {[string is integer -strict $lane_flops]} {
    set gated [get $structure core_flops_gated]
    foreach lane $lanes {
      if {[get $structure partition${lane}_gated] eq "1"} {
        incr gated $lane_flops
      }
    }
    puts $plan "gated core_clk block [expr {[get $structure core_flops] + 8 * $lane_flops}] $gated"
  } else {
    puts $plan "gated core_clk block - -"
  }
  puts $plan "gated core_clk top [known [get $structure core_flops]] [known [get $structure core_flops_gated]]"
} else {
  puts $plan "gated core_clk partition [known [get $structure core_flops]] [known [get $structure core_flops_gated]]"
  puts $plan "gated lane_clk partition [known [get $structure lane_sinks]] [known [get $structure lane_gated_sinks]]"
}
close $plan

# Every figure of the plan must be measurable, or the plan can't be written from this run.
set unmeasured 0
set handle [open $out/plan_figures.txt]
foreach line [split [read $handle] \n] {
  if {[lsearch -exact [split $line] -] >= 0} {
    incr unmeasured
    if {$unmeasured <= 10} {
      lappend rows "note: not measurable for the clock plan: $line"
    }
  }
}
close $handle
result "unmeasurable plan lines" $level - $unmeasured 0 "<=" lines

# REPORT
set parasitics [get [read_figures $out/figures_func_slow.txt] parasitics]
set report [open $out/clock_report.txt w]
foreach handle [list stdout $report] {
  puts $handle "clock report of $level from $design, constraints $constraints, parasitics: $parasitics"
  puts $handle [format "%-28s %-13s %-12s %12s %3s %-7s %s" check region session figure "" limit result]
  foreach row $rows {
    puts $handle $row
  }
  puts $handle [expr {$failures == 0 ? "clock_report: PASS" : "clock_report: FAIL, $failures figures missed or not measurable"}]
}
close $report
exit [expr {$failures == 0 ? 0 : 1}]
