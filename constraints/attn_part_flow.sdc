# the sign-off mode files create the clock, drive its port and hold scan_en before they source this file
if {![llength [all_clocks]]} {
    create_clock -name clk -period 943 [get_ports clk]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# drivers and loads
# clk is left undriven here because write_timing_model counts a clock port's driver into every arc of the abstract (about 25 ps)
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# fakeram_256x64 has a typical view only, so it is derated by 10% at every corner
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# port budgets from the mean clock arrival at the port registers
# each share is the part of the period that the spine side takes
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

proc port_delays {direction arrival share ports} {
    set period [get_property [get_clocks [lindex $arrival 1]] period]
    set_${direction}_delay {*}$arrival -max [expr {$share * $period}] $ports
    set_${direction}_delay {*}$arrival -min 0 $ports
}

# bank read
port_delays input $core 0.60 [get_ports {bank_rd_en* bank_rd_half* bank_rd_addr*}]
port_delays output $core 0.40 [get_ports bank_rd_data*]

# bank fill
port_delays input $core 0.50 [get_ports bank_wr_*]

# engine reads
port_delays output $core 0.60 [get_ports xbar_req_*]
port_delays input $core 0.55 [get_ports xbar_rsp_*]

# engine command and results
port_delays input $core 0.55 [get_ports {eng_cmd_* eng_res_ready}]
port_delays output $core 0.50 [get_ports {eng_res_valid eng_res_data* eng_res_buf_free eng_res_can_start}]

# page and stall
port_delays input $core 0.55 [get_ports {page_full_* pair_stall*}]
port_delays output $core 0.50 [get_ports {page_rel* stall_req*}]

# configuration and reset
port_delays input $core 0.55 [get_ports {cfg_* rst_n}]

# scan
port_delays input $core 0.55 [get_ports {scan_en scan_in*}]
port_delays output $core 0.50 [get_ports scan_out*]

# scan enable in the flow
if {[sta::pin_case_logic_value [sta::get_port_pin [get_ports scan_en]]] ni {0 1}} {
    # the sign-off modes hold scan_en, so only the flow times it. It is static in capture and changes once a 10 ns shift cycle, so its fan-out gets ten clk periods for setup.
    set_multicycle_path -setup 10 -from [get_ports scan_en]
    # the hold check of scan_en stays on the launching edge
    set_multicycle_path -hold 9 -from [get_ports scan_en]
}
