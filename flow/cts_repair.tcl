# TIMING AFTER THE TREE
# Port delays count from the mean clock arrival at the port registers, which the SDC finds
# only once the tree stands, so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
estimate_parasitics -placement

# SRAM CLOCK PINS
# The tree builder balances an SRAM's clock pin apart from the registers around it, and left
# the 256x128 and most regfile read clocks about 40 ps ahead of the core_clk registers. A pin
# more than CLOCK_SRAM_LEAD ps ahead of their mean arrival gets one buffer in front of it.
if {[info exists ::env(CLOCK_SRAM_CELL)]} {
  set block [ord::get_db_block]
  set total 0.0
  set count 0
  set srams {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
      continue
    }
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isBlock] && [string match fake* [[$inst getMaster] getName]]} {
      lappend srams [list $pin $arrival]
    } elseif {![[$inst getMaster] isBlock]} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  set mean [expr {$total / $count}]
  set index 0
  foreach entry $srams {
    lassign $entry pin arrival
    if {$mean - $arrival > $::env(CLOCK_SRAM_LEAD)} {
      set name [get_full_name $pin]
      insert_buffer -buffer_cell $::env(CLOCK_SRAM_CELL) -load_pins [list $name] \
        -buffer_name sram_clock_delay$index -net_name sram_clock_delay${index}_clk
      puts "sram clock: [format %.1f $arrival] ps at $name against a mean of [format %.1f $mean] ps, buffered"
      incr index
    }
  }
  detailed_placement
  estimate_parasitics -placement
}
# EARLY CLOCK TAPS
# Each register that CLOCK_EARLY_REGISTERS matches takes its clock CLOCK_EARLY_LEVELS tree
# buffers nearer the root, so that it launches ahead of its leaf. The clock plan gives the
# reason and the figures for each.
if {[info exists ::env(CLOCK_EARLY_REGISTERS)] && $::env(CLOCK_EARLY_REGISTERS) ne ""} {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set matched 0
    foreach pattern $::env(CLOCK_EARLY_REGISTERS) {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    set iterm [$inst findITerm CLK]
    set net [$iterm getNet]
    for {set level 0} {$level < $::env(CLOCK_EARLY_LEVELS)} {incr level} {
      set buffer [[$net getFirstOutput] getInst]
      if {![string match BUF* [[$buffer getMaster] getName]]} {
        error "early clock: $name meets [$buffer getName] [expr {$level + 1}] levels up, not a tree buffer"
      }
      set net [[$buffer findITerm A] getNet]
    }
    $iterm disconnect
    $iterm connect $net
    puts "early clock: $name now on [$net getName]"
    incr moved
  }
  if {$moved == 0} {
    error "early clock: no register matches $::env(CLOCK_EARLY_REGISTERS)"
  }
  estimate_parasitics -placement
}
repair_timing_helper

# FORWARDED WORD HOLD
# The front end launches lane_word from the lane_clk edge at the pins, not from a register on
# our tree, so the word can change at the first flop as soon as the pin edge has passed it.
# For hold repair alone the word is timed from that edge with the tree's insertion on the
# capture side, and the committed budget is read again afterwards.
if {[llength [get_ports -quiet {lane_word[*]}]] > 0} {
  set_input_delay -clock lane_clk -min 0 [get_ports {lane_word[*]}]
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  read_sdc $::env(TIMING_SDC)
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
