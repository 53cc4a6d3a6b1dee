create_clock -name clk -period 943 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]

# scan_en is low in functional operation, so every scan mux passes its functional input
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] attn_tile_flow.sdc]
