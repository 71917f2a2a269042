source /opt/signoff/sdc.tcl

# CORE_CLK PERIOD
# lane_rst_n keeps its functional bound below, which follows the core_clk cycle: 888 ps in
# release 1.1, and the speed grade's period when its constraints set core_clk_period, in ps,
# before they read this file.
if {![info exists core_clk_period]} {
    set core_clk_period 888
}

# CLOCKS
# The top's clock mux puts scan_clk on the partition's core_clk pin in shift mode, and the
# front end forwards the tester's shift clock on lane_clk.
create_clock -name scan_clk -period 10000 [get_ports core_clk]
create_clock -name lane_clk -period 10000 [get_ports lane_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# MODE
# test_mode holds every reset synchronizer inactive, so shifted data never clears a domain.
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes its scan input, and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
# Block views are written without port drivers, because the timing model would count the
# driver into every arc.
if {![info exists ::block_views] || !$::block_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# SCAN PORTS
# Chain 0 shifts on lane_clk, chains 1 and 2 on scan_clk.
set lane_outside [at_mean_arrival lane_clk]
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$lane_outside -max 5000 [get_ports {scan_in[0]}]
set_input_delay {*}$lane_outside -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$lane_outside -max 5000 [get_ports {scan_out[0]}]
set_output_delay {*}$lane_outside -min 0 [get_ports {scan_out[0]}]
set_input_delay {*}$scan_outside -max 5000 [get_ports {scan_in[1] scan_in[2]}]
set_input_delay {*}$scan_outside -min 0 [get_ports {scan_in[1] scan_in[2]}]
set_output_delay {*}$scan_outside -max 5000 [get_ports {scan_out[1] scan_out[2]}]
set_output_delay {*}$scan_outside -min 0 [get_ports {scan_out[1] scan_out[2]}]

# FUNCTIONAL PORTS
# Functional data pins stay timed in shift mode, since the flops' data arcs do not depend on
# scan_en. They get the same half-period budget as the chains.
set_input_delay {*}$lane_outside -max 5000 [get_ports {lane_word[*]}]
set_input_delay {*}$lane_outside -min 0 [get_ports {lane_word[*]}]
set core_inputs [get_ports {core_rst_n core_lane_en core_time[*] cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set core_outputs [get_ports {rec_valid rec_data[*] rec_reset rec_train rec_locked cfg_ack cfg_rdata[*]}]
set_input_delay {*}$scan_outside -max 5000 $core_inputs
set_input_delay {*}$scan_outside -min 0 $core_inputs
set_output_delay {*}$scan_outside -max 5000 $core_outputs
set_output_delay {*}$scan_outside -min 0 $core_outputs

# lane_rst_n is asynchronous. test_mode blocks it at the synchronizers, and any path left is
# held to the functional bound.
set_max_delay -ignore_clock_latency [expr {$core_clk_period - 188}] -from [get_ports lane_rst_n]
set_false_path -hold -from [get_ports lane_rst_n]

# LANE_CLK AND SCAN_CLK
# The tester's two shift clocks reach the partition by different routes, so their phase is
# unknown. No chain crosses between them, and the functional EB crossing is held to one shift
# period so that it stays timed.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks lane_clk] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks lane_clk] -to [get_clocks scan_clk]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks scan_clk] -to [get_clocks lane_clk]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks lane_clk]
