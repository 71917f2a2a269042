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
create_clock -name lane_clk -period 2469 [get_ports lane_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# MODE
# Functional mode runs on the functional clocks with every reset synchronizer armed.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off, and every clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
# Block views are written without port drivers, because the timing model would count the
# driver into every arc.
if {![info exists ::block_views] || !$::block_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# LANE INTERFACE
# The top gives lane_word 0 to 1100 ps after lane_clk at its pins. The top's port buffer and
# short wire on the word and on its clock may differ by 30 ps at SS and 20 ps at FF, so the
# partition takes -20 to 1130 ps.
set lane_outside [at_mean_arrival lane_clk]
set_input_delay {*}$lane_outside -max 1130 [get_ports {lane_word[*]}]
set_input_delay {*}$lane_outside -min -20 [get_ports {lane_word[*]}]

# lane_rst_n comes straight from the top's pin and is asserted at any time. The top holds it to
# one core cycle, of which it keeps 188 ps for its own port buffer and wire, so the partition
# takes the rest into the synchronizers of both domains (700 ps at 888).
set lane_reset_bound [expr {$core_clk_period - 188}]
set_max_delay -ignore_clock_latency $lane_reset_bound -from [get_ports lane_rst_n]
set_false_path -hold -from [get_ports lane_rst_n]

# CORE INTERFACE
# Every core_clk port meets a register of the band on the lane's own regional gate, up to
# 100 ps of skew away. The top spends 39.4% of the cycle driving an input and 50.7% taking an
# output (350 and 450 ps at 888), so an input arrives that share plus the skew after the mean
# edge and an output is due that share plus the skew before the next. At 888 that is 450 and
# 550 ps, which leaves the partition 411 and 311 ps of the cycle less uncertainty; at 833,
# 428 and 522 ps, leaving 378 and 284 ps.
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {core_rst_n core_lane_en core_time[*] cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set core_outputs [get_ports {rec_valid rec_data[*] rec_reset rec_train rec_locked cfg_ack cfg_rdata[*]}]
set core_input_budget [expr {round(0.394 * $core_clk_period) + 100}]
set core_output_budget [expr {round(0.507 * $core_clk_period) + 100}]
set_input_delay {*}$core_outside -max $core_input_budget $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $core_output_budget $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# SCAN PORTS
# Scan inputs reach scan pins that are timed whatever scan_en holds, so they keep half of
# their chain's period here (444 ps of core_clk at 888). Chain 0 runs on lane_clk, chains 1
# and 2 on core_clk.
set core_scan_budget [expr {round(0.5 * $core_clk_period)}]
set_input_delay {*}$lane_outside -max 1234 [get_ports {scan_in[0]}]
set_input_delay {*}$lane_outside -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$lane_outside -max 1234 [get_ports {scan_out[0]}]
set_output_delay {*}$lane_outside -min 0 [get_ports {scan_out[0]}]
set_input_delay {*}$core_outside -max $core_scan_budget [get_ports {scan_in[1] scan_in[2]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[1] scan_in[2]}]
set_output_delay {*}$core_outside -max $core_scan_budget [get_ports {scan_out[1] scan_out[2]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[1] scan_out[2]}]

# LANE_CLK TO CORE_CLK
# The EB write pointer (Gray, one step a word), rec_train and the acknowledges of the reset and
# status handshakes enter core_clk through synchronizers, and the EB words and status snapshot
# they qualify are held meanwhile. One core cycle keeps the pointer bits within a capture edge
# of each other and the held data settled before its qualifier is seen.
set_max_delay -ignore_clock_latency $core_clk_period -from [get_clocks lane_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks lane_clk] -to [get_clocks core_clk]

# CORE_CLK TO LANE_CLK
# The reset request (lane disabled, core or lane reset) and the status request enter lane_clk
# through synchronizers, and lane_clk copies LANE_CTRL from the core_clk copy, which is steady
# from the core datapath's release. lane_clk takes at least three copies of the steady value
# after that release. One core cycle bounds them all.
set_max_delay -ignore_clock_latency $core_clk_period -from [get_clocks core_clk] -to [get_clocks lane_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane_clk]
