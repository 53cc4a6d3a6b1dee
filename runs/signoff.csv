name,figure,value
attn_part,bench_cycles,7080
attn_part,bench_lanes,4
attn_part,bench_token_cycles,16
attn_part,cell_area_um2,8409.63
attn_part,core_area_um2,26532
attn_part,die_area_um2,27259.9
attn_part,excepted_endpoints,0
attn_part,exceptions,2
attn_part,hold_slack_ns,0.003804
attn_part,period_ns,0.943
attn_part,power_mw,58.6809
attn_part,setup_slack_ns,0.008514
attn_part,synth_cells,44769
attn_part,timed_endpoints,42120
attn_part,wire_length_um,324869
attn_tile,bench_cycles,7080
attn_tile,bench_lanes,4
attn_tile,bench_token_cycles,16
attn_tile,cell_area_um2,9552.67
attn_tile,core_area_um2,145632
attn_tile,die_area_um2,147300
attn_tile,excepted_endpoints,192
attn_tile,exceptions,8
attn_tile,hold_slack_ns,0.003769
attn_tile,lane_cycles_per_token,64
attn_tile,max_delays_ns,0.943
attn_tile,period_ns,0.943
attn_tile,power_mw,267.774
attn_tile,setup_slack_ns,0.016592
attn_tile,synth_cells,49197
attn_tile,timed_endpoints,53150
attn_tile,wire_length_um,1.01246e+06
