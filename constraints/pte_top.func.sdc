source /opt/signoff/sdc.tcl

# CORE_CLK PERIOD
# Release 1.1 runs core_clk at 888 ps (1.125 GHz). A speed grade's constraints set
# core_clk_period, in ps, before they read this file, and every budget below that follows the
# core_clk cycle is derived from it.
if {![info exists core_clk_period]} {
    set core_clk_period 888
}

# CLOCKS
create_clock -name core_clk -period $core_clk_period [get_ports core_clk]
create_clock -name hclk -period 4000 [get_ports hclk]
foreach lane {0 1 2 3 4 5 6 7} {
    create_clock -name lane_clk$lane -period 2469 [get_ports lane_clk$lane]
}
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have a typical view only, so their own delays carry 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x128}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x128}]

# MODE
# test_mode low selects core_clk and hclk at the clock muxes and arms every reset synchronizer.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off, and every clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]
# scan_clk reaches only the clock muxes, which ignore it here, so it is held rather than timed.
set_case_analysis 0 [get_ports scan_clk]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# LANE INTERFACE
# Each word changes 0 to 1100 ps after its own lane_clk edge. No register of the top runs on
# lane_clk, so the budget counts from the pin edge into the partition's view.
foreach lane {0 1 2 3 4 5 6 7} {
    set lane_outside [at_mean_arrival lane_clk$lane]
    set_input_delay {*}$lane_outside -max 1100 [get_ports lane_word$lane\[*\]]
    set_input_delay {*}$lane_outside -min 0 [get_ports lane_word$lane\[*\]]
}

# The lane resets are asynchronous pins of the front end. Each is held to one core cycle into
# the synchronizers of both domains of its partition.
set_max_delay -ignore_clock_latency $core_clk_period -from [get_ports lane_rst_n*]
set_false_path -hold -from [get_ports lane_rst_n*]

# CORE INTERFACE
set core_outside [at_mean_arrival core_clk]
set trigger_outputs [get_ports {trig_out trig_state[*] trig_time[*]}]
# The chip takes the trigger outputs 45% of the core cycle after the mean edge (400 ps at 888).
set_output_delay {*}$core_outside -max [expr {round(0.45 * $core_clk_period)}] $trigger_outputs
set_output_delay {*}$core_outside -min 0 $trigger_outputs

# core_rst_n is asserted at any time. It is held to one core cycle into the core_clk and
# hclk synchronizers.
set_max_delay -ignore_clock_latency $core_clk_period -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# AHB-LITE INTERFACE
set ahb_outside [at_mean_arrival hclk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$ahb_outside -max 2000 $ahb_inputs
set_input_delay {*}$ahb_outside -min 0 $ahb_inputs
set_output_delay {*}$ahb_outside -max 1800 $ahb_outputs
set_output_delay {*}$ahb_outside -min 0 $ahb_outputs

# hresetn is asserted at any time and reaches only the hclk synchronizer, so it is held to one
# hclk cycle.
set_max_delay -ignore_clock_latency 4000 -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]

# SCAN PORTS
# Scan inputs reach scan pins that are timed whatever scan_en holds, so they keep a budget
# here although the chains carry nothing in this mode. The lane_clk and hclk chains keep half
# their period. The core_clk chains keep 100 ps, because the far lanes' chain ends lie up to
# 370 um from the scan pins east of centre. Bits 3N to 3N+2 are lane N's chains (lane_clk,
# then two on core_clk), bits 24 and 25 the top's core_clk chains and bit 26 its hclk chain.
foreach lane {0 1 2 3 4 5 6 7} {
    set lane_outside [at_mean_arrival lane_clk$lane]
    set bit [expr {3 * $lane}]
    set_input_delay {*}$lane_outside -max 1234 [get_ports scan_in\[$bit\]]
    set_input_delay {*}$lane_outside -min 0 [get_ports scan_in\[$bit\]]
    set_output_delay {*}$lane_outside -max 1234 [get_ports scan_out\[$bit\]]
    set_output_delay {*}$lane_outside -min 0 [get_ports scan_out\[$bit\]]
}
set core_chain_bits {1 2 4 5 7 8 10 11 13 14 16 17 19 20 22 23 24 25}
set core_scan_inputs [get_ports [lmap bit $core_chain_bits { string cat scan_in\[ $bit \] }]]
set core_scan_outputs [get_ports [lmap bit $core_chain_bits { string cat scan_out\[ $bit \] }]]
set_input_delay {*}$core_outside -max 100 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 100 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$ahb_outside -max 2000 [get_ports {scan_in[26]}]
set_input_delay {*}$ahb_outside -min 0 [get_ports {scan_in[26]}]
set_output_delay {*}$ahb_outside -max 2000 [get_ports {scan_out[26]}]
set_output_delay {*}$ahb_outside -min 0 [get_ports {scan_out[26]}]

# HCLK TO CORE_CLK
# An access crosses as a four-phase request whose address and write data are held until the
# acknowledge returns. One core cycle bounds the request and the held fields, so they settle
# before the synchronized request is seen.
set_max_delay -ignore_clock_latency $core_clk_period -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# CORE_CLK TO HCLK
# The acknowledge enters hclk through a synchronizer and qualifies the read data and response
# held beside it. One core cycle bounds them as in the other direction.
set_max_delay -ignore_clock_latency $core_clk_period -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
