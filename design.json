{
  "top": "attn_tile",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/bank_channel.sv",
    "rtl/eng_accum.sv",
    "rtl/eng_booth.sv",
    "rtl/eng_scale_mult.sv",
    "rtl/eng_correct.sv",
    "rtl/eng_exp_step.sv",
    "rtl/eng_exp_table.sv",
    "rtl/eng_exp.sv",
    "rtl/eng_pqueue.sv",
    "rtl/eng_query.sv",
    "rtl/eng_result.sv",
    "rtl/eng_rmax.sv",
    "rtl/eng_rspbuf.sv",
    "rtl/eng_score_lane.sv",
    "rtl/eng_score.sv",
    "rtl/eng_sum.sv",
    "rtl/eng_value_lane.sv",
    "rtl/eng_value.sv",
    "rtl/eng_fifo.sv",
    "rtl/eng_walker.sv",
    "rtl/attn_part.sv",
    "rtl/cmd_start_queue.sv",
    "rtl/cmd_unit.sv",
    "rtl/fill_bank_write.sv",
    "rtl/fill_buffer.sv",
    "rtl/res_buffer.sv",
    "rtl/res_unit.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_pipeline.sv",
    "rtl/ring_node.sv",
    "rtl/ring_port.sv",
    "rtl/spine_regs.sv",
    "rtl/spine_stall.sv",
    "rtl/tracker_release_fifo.sv",
    "rtl/tracker_unit.sv",
    "rtl/xbar_grant.sv",
    "rtl/xbar_half.sv",
    "rtl/xbar_queue.sv",
    "rtl/xbar_unit.sv",
    "rtl/attn_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "attn_tile_tb",
    "files": [
      "tb/attn_tile_tb.sv",
      "tb/fakeram_256x64.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload +case=workload",
      "+test=stall +case=lockstep,result_hold:hold,result_hold_mirror:hold,own_queries:sparse +seed=11",
      "+test=stall +case=onebank,contention +seed=12",
      "+test=stall +case=idle_engine,shared_half +seed=13",
      "+test=stall +case=refill,split_pair +seed=14",
      "+test=stall +case=rescale,within_threshold,cfg_midquery,ratio +seed=15",
      "+test=ring +case=errors +seed=17",
      "+test=reset_mid +case=errors +seed=18",
      "+test=reset_min +seed=19",
      "+test=reset_sweep +reset=core +seed=20",
      "+test=reset_sweep +reset=ring +seed=21",
      "+test=reset_sweep +reset=both +seed=22"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/attn_model.py",
  "macros": [
    "attn_part",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/attn_tile/config.mk",
    "sdc": [
      "constraints/attn_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "lane_cycles_per_token",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
