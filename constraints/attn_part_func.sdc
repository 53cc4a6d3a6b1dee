create_clock -name clk -period 943 [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]

# scan_en is low in functional operation, so every scan mux passes its functional input
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] attn_part_flow.sdc]
