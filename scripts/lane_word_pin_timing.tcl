set level $::env(LEVEL)                 ;# pte_lane or pte_top
set design $::env(DESIGN)               ;# placed or routed .def or .odb
set platform $::env(FLOW_HOME)/platforms/asap7
set block_dir build/pte_lane/abstract

# LIBRARIES
define_corners slow fast
foreach {corner kit_corner} {slow SS fast FF} {
    foreach vt {R L SL} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            foreach file [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${kit_corner}_nldm_2{1,2}*.lib*] {
                read_liberty -corner $corner $file
            }
        }
    }
    if {$level eq "pte_top"} {
        read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_64x64.lib
        read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
        read_liberty -corner $corner $block_dir/pte_lane_$corner.lib
    }
}

# LAYOUT
if {[file extension $design] eq ".odb"} {
    read_db $design
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    if {$level eq "pte_top"} {
        read_lef $platform/lef/fakeregfile_64x64.lef
        read_lef $platform/lef/fakeram_256x128.lef
        read_lef $block_dir/pte_lane.lef
    }
    read_def $design
}

# PARASITICS
source $platform/setRC.tcl
if {[info exists ::env(SPEF_SLOW)]} {
    read_spef -corner slow $::env(SPEF_SLOW)
    read_spef -corner fast $::env(SPEF_FAST)
} else {
    estimate_parasitics -placement
}

# CLOCKS AND PORTS
# The front end launches lane_word 0 to 1.10 ns after the lane_clk edge at the pins. The
# sign-off budgets count from the mean arrival at the registers, which hides the insertion, so
# here the word is timed from the pin edge through the propagated tree. With 300 ps of lane_clk
# insertion the next word could otherwise reach the first flop before that flop captures.
if {$level eq "pte_lane"} {
    set lanes {""}
} else {
    set lanes {0 1 2 3 4 5 6 7}
}
foreach lane $lanes {
    create_clock -name lane_clk$lane -period 2469 [get_ports lane_clk$lane]
    set_input_delay -clock lane_clk$lane -max 1100 [get_ports lane_word$lane\[*\]]
    set_input_delay -clock lane_clk$lane -min 0 [get_ports lane_word$lane\[*\]]
}

# A placed database has no lane_clk tree yet, and its bare clock net says nothing about the
# insertion. There the clock takes the plan's 350 ps insertion limit as ideal latency.
foreach clock [all_clocks] {
    set root [get_nets [get_property $clock name]]
    set sinks [llength [get_pins -of_objects $root -filter "direction == input"]]
    if {$sinks > 16} {
        set_clock_latency 350 $clock
        puts "[get_property $clock name]: no tree yet ($sinks pins on the root net), 350 ps of ideal insertion"
    } else {
        set_propagated_clock $clock
    }
}
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports lane_*]

# WORST SLACK
set words [get_ports lane_word*]
set failed 0
foreach corner {slow fast} {
    foreach {side name} {max setup min hold} {
        set paths [find_timing_paths -from $words -path_delay $side -corner $corner -group_path_count 1]
        if {![llength $paths]} {
            puts "lane_word $name at $corner: no path from the word pins"
            set failed 1
            continue
        }
        set worst [lindex [lsort -real -index 0 [lmap path $paths { list [get_property $path slack] $path }]] 0]
        lassign $worst slack path
        puts [format "lane_word %s at %s: worst slack %.1f ps at %s" $name $corner $slack \
            [get_full_name [get_property $path endpoint]]]
        if {$slack < 0} {
            report_checks -from $words -path_delay $side -corner $corner -fields {slew cap}
            set failed 1
        }
    }
}

if {$failed} {
    puts "LANE_WORD PIN TIMING FAIL"
    exit 1
}
puts "LANE_WORD PIN TIMING PASS"
