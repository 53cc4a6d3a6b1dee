create_clock -name clk -period 10000 [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]

# scan_en is high while the chains shift, so every scan mux passes the previous stage
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] attn_part_flow.sdc]
