# the sign-off mode files create their own clocks and hold scan_en before they source this file
if {![llength [all_clocks]]} {
    create_clock -name clk -period 943 [get_ports clk]
    create_clock -name ring_clk -period 5000 [get_ports ring_clk]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port budgets from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# at the 10 ns shift clock every port takes 40% of its period, which is longer than any functional budget
proc port_delays {direction arrival budget ports} {
    set period [get_property [get_clocks [lindex $arrival 1]] period]
    set budget [expr {max($budget, 0.4 * $period)}]
    set_${direction}_delay {*}$arrival -max $budget $ports
    set_${direction}_delay {*}$arrival -min 0 $ports
}

# command
port_delays input $core 380 [get_ports {cmd_valid cmd_data*}]
port_delays output $core 380 [get_ports cmd_ready]

# kv fill
port_delays input $core 520 [get_ports {kv_tvalid kv_tdata* kv_tkeep*}]
port_delays output $core 520 [get_ports kv_tready]

# results
port_delays input $core 425 [get_ports res_ready]
port_delays output $core 425 [get_ports {res_valid res_data*}]

# register ring
port_delays input $ring 2000 [get_ports ring_in*]
port_delays output $ring 2000 [get_ports ring_out*]

# scan, chains 0 to 4 on clk and chain 5 on ring_clk
port_delays input $core 0 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
port_delays output $core 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
port_delays input $ring 0 [get_ports {scan_in[5]}]
port_delays output $ring 0 [get_ports {scan_out[5]}]

# scan enable in the flow
if {[sta::pin_case_logic_value [sta::get_port_pin [get_ports scan_en]]] ni {0 1}} {
    # the sign-off modes hold scan_en, so only the flow times it. It is static in capture and changes once a 10 ns shift cycle, so its fan-out gets ten clk periods for setup.
    set_multicycle_path -setup 10 -from [get_ports scan_en]
    # the hold check of scan_en stays on the launching edge
    set_multicycle_path -hold 9 -from [get_ports scan_en]
    # The tester drives scan_en against the shift clock of each chain, so the ring_clk flops see it from ring_clk and the clk flops from clk. The two asynchronous references are never compared.
    set_input_delay {*}$ring -add_delay -max [expr {0.4 * [get_property [get_clocks ring_clk] period]}] [get_ports scan_en]
    set_input_delay {*}$ring -add_delay -min 0 [get_ports scan_en]
    set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks ring_clk]
    set_false_path -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks clk]
}

# resets
# rst_n and ring_rst_n are asynchronous at the pins and drive only synchronizer first stages, so their wires are bounded to one clk period
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# an unclocked reset pin has no edge to hold against
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ring handshake
# clk and ring_clk are asynchronous. From clk to ring_clk run only the acknowledge toggle into its synchronizer and the response held until that toggle is seen, so these paths are bounded to one clk period and the data never trails the toggle.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# from ring_clk to clk run only the request toggle into its synchronizer and the request held until that toggle is seen, bounded to one clk period for the same reason
set_max_delay 943 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# the synchronizers absorb any arrival at their first stage, so clk to ring_clk has no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# the synchronizers absorb any arrival at their first stage, so ring_clk to clk has no hold relation
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
