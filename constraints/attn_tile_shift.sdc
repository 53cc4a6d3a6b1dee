create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# scan_en is high while the chains shift, so every scan mux passes the previous stage
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] attn_tile_flow.sdc]
