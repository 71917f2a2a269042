source /opt/signoff/sdc.tcl

# CORE_CLK PERIOD
# The functional bounds below follow the core_clk cycle: 888 ps in release 1.1, and the speed
# grade's period when its constraints set core_clk_period, in ps, before they read this file.
if {![info exists core_clk_period]} {
    set core_clk_period 888
}

# CLOCKS
# test_mode puts scan_clk on the core_clk and hclk roots. The front end forwards the tester's
# shift clock on each lane_clk pin.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
foreach lane {0 1 2 3 4 5 6 7} {
    create_clock -name lane_clk$lane -period 10000 [get_ports lane_clk$lane]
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
# test_mode selects scan_clk at the clock muxes and holds every reset synchronizer inactive.
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes its scan input, and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]
# core_clk and hclk reach only the clock muxes, which ignore them here, so they are held rather
# than timed.
set_case_analysis 0 [get_ports {core_clk hclk}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# SCAN PORTS
# Bits 3N shift on lane_clkN, every other chain on scan_clk.
set scan_outside [at_mean_arrival scan_clk]
foreach lane {0 1 2 3 4 5 6 7} {
    set lane_outside [at_mean_arrival lane_clk$lane]
    set bit [expr {3 * $lane}]
    set_input_delay {*}$lane_outside -max 5000 [get_ports scan_in\[$bit\]]
    set_input_delay {*}$lane_outside -min 0 [get_ports scan_in\[$bit\]]
    set_output_delay {*}$lane_outside -max 5000 [get_ports scan_out\[$bit\]]
    set_output_delay {*}$lane_outside -min 0 [get_ports scan_out\[$bit\]]
}
set scan_chain_bits {1 2 4 5 7 8 10 11 13 14 16 17 19 20 22 23 24 25 26}
set scan_inputs [get_ports [lmap bit $scan_chain_bits { string cat scan_in\[ $bit \] }]]
set scan_outputs [get_ports [lmap bit $scan_chain_bits { string cat scan_out\[ $bit \] }]]
set_input_delay {*}$scan_outside -max 5000 $scan_inputs
set_input_delay {*}$scan_outside -min 0 $scan_inputs
set_output_delay {*}$scan_outside -max 5000 $scan_outputs
set_output_delay {*}$scan_outside -min 0 $scan_outputs

# FUNCTIONAL PORTS
# Functional data pins stay timed in shift mode, since the flops' data arcs do not depend on
# scan_en. They get the same half-period budget as the chains.
foreach lane {0 1 2 3 4 5 6 7} {
    set lane_outside [at_mean_arrival lane_clk$lane]
    set_input_delay {*}$lane_outside -max 5000 [get_ports lane_word$lane\[*\]]
    set_input_delay {*}$lane_outside -min 0 [get_ports lane_word$lane\[*\]]
}
set scan_data_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set scan_data_outputs [get_ports {trig_out trig_state[*] trig_time[*] ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$scan_outside -max 5000 $scan_data_inputs
set_input_delay {*}$scan_outside -min 0 $scan_data_inputs
set_output_delay {*}$scan_outside -max 5000 $scan_data_outputs
set_output_delay {*}$scan_outside -min 0 $scan_data_outputs

# AHB-LITE CROSSING
# Both roots take scan_clk here, so the request and the held access fields become paths on one
# clock between trees about 300 ps apart. They keep the functional crossing's bound and, as every
# crossing, no hold check: the request's first stage is a synchronizer, the fields load only
# after it, and scan_en selects every flop's scan input while shifting. The scan shift bench
# drives every functional input unknown and checks each chain's output bit for bit on the
# routed netlist, which shows that no D path reaches a flop while shifting.
set ahb_launch [get_cells {u_ahb_slave.*}]
set ahb_capture [get_pins {u_ahb_bridge.access_*/D u_ahb_bridge.u_req_sync.meta*/D}]
set_max_delay -ignore_clock_latency $core_clk_period -from $ahb_launch -to $ahb_capture
set_false_path -hold -from $ahb_launch -to $ahb_capture

# RESETS
# The resets are asynchronous. test_mode blocks them at the synchronizers, and any path left
# is held to its functional bound.
set_max_delay -ignore_clock_latency $core_clk_period -from [get_ports {core_rst_n lane_rst_n*}]
set_false_path -hold -from [get_ports {core_rst_n lane_rst_n*}]
set_max_delay -ignore_clock_latency 4000 -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]
