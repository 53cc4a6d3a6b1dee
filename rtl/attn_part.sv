module attn_part #(
  parameter int LANES = 4,
  parameter int LOOK = 5
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   bank_rd_en,
  input  logic [3:0]   bank_rd_half,
  input  logic [31:0]  bank_rd_addr,
  output logic [255:0] bank_rd_data,
  input  logic [3:0]   bank_wr_en,
  input  logic [3:0]   bank_wr_half,
  input  logic [31:0]  bank_wr_addr,
  input  logic [255:0] bank_wr_data,
  output logic [1:0]   xbar_req_valid,
  output logic [1:0]   xbar_req_half,
  output logic [7:0]   xbar_req_bank,
  output logic [15:0]  xbar_req_addr,
  input  logic [1:0]   xbar_rsp_valid,
  input  logic [127:0] xbar_rsp_data,
  input  logic         eng_cmd_valid,
  input  logic [1:0]   eng_cmd_kind,
  input  logic [255:0] eng_cmd_data,
  input  logic [15:0]  eng_cmd_tag,
  output logic         eng_res_valid,
  output logic [127:0] eng_res_data,
  input  logic         eng_res_ready,
  output logic         eng_res_buf_free,
  output logic         eng_res_can_start,
  input  logic [1:0]   page_full_valid,
  input  logic [1:0]   page_full_half,
  input  logic [7:0]   page_full_bank,
  output logic [1:0]   page_rel,
  input  logic [1:0]   pair_stall,
  output logic [1:0]   stall_req,
  input  logic [7:0]   cfg_thr,
  input  logic [4:0]   cfg_ratio,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  localparam int P = 64 / LANES;
  localparam int RW = LANES == 8 ? 2 : 3;
  localparam int SW = RW + 1;

  logic         rst_n_q;
  logic         reset;
  logic         cmd_valid_q;
  logic [1:0]   cmd_kind_q;
  logic [255:0] cmd_data_q;
  logic [15:0]  cmd_tag_q;
  logic [7:0]   cfg_thr_q;
  logic [4:0]   cfg_ratio_q;
  logic [1:0]   rsp_valid_q;
  logic [127:0] rsp_data_q;
  logic [1:0]   page_valid_q;
  logic [1:0]   page_half_q;
  logic [7:0]   page_bank_q;
  logic [1:0]   pair_stall_q;
  logic         res_ready_q;

  logic         walk_near_end;
  logic         walk_take;
  logic         next_valid;
  logic         next_buf;
  logic [15:0]  next_count;
  logic         release_valid;
  logic         release_buf;
  logic         slice_buf;
  logic [2:0]   slice_word;
  logic         slice_index;
  logic [8*LANES-1:0] slice_query;
  logic [1:0][7:0]  ctx_thr;
  logic [1:0][4:0]  ctx_ratio;
  logic [1:0][15:0] ctx_tag;
  logic [1:0][15:0] ctx_count;

  logic         key_push;
  logic         key_page_last;
  logic [2:0]   key_meta;
  logic         value_push;
  logic         value_page_last;
  logic         key_credit_empty;
  logic         key_credit_low;
  logic         value_credit_empty;
  logic         value_credit_low;
  logic         value_hold;
  logic         key_head_valid;
  logic [63:0]  key_head_data;
  logic [2:0]   key_head_meta;
  logic         key_take;
  logic         value_head_valid;
  logic [63:0]  value_head_data;
  logic         value_head_meta;
  logic         value_take;

  logic         token_ok;
  logic         last_ok;
  logic         admit;
  logic         admit_last;
  logic         score_valid;
  logic signed [15:0] score;
  logic signed [16:0] score_limit;
  logic         score_first;
  logic         score_last;
  logic         score_buf;
  logic         exp_in_valid;
  logic         exp_in_final;
  logic signed [17:0] exp_in_d;
  logic         exp_in_poly;
  logic         exp_in_rescale;
  logic         exp_in_first;
  logic         exp_in_last;
  logic         final_valid;
  logic         final_buf;
  logic signed [15:0] max_value;
  logic         exp_valid;
  logic         exp_final;
  logic         exp_rescale;
  logic         exp_first;
  logic         exp_last;
  logic [15:0]  exp_p;
  logic [7:0]   exp_alpha;
  logic [8:0]   exp_factor;
  logic [2:0]   token_id;

  logic         v_valid;
  logic [15:0]  v_p;
  logic         v_rescale;
  logic         v_first;
  logic         v_last;
  logic         v_pop;
  logic         c_valid;
  logic         c_rescale;
  logic [7:0]   c_alpha;
  logic [2:0]   c_id;
  logic         c_pop;

  logic         info_valid;
  logic [15:0]  info_tag;
  logic [15:0]  info_count;
  logic [15:0]  info_max;
  logic [31:0]  info_sum;
  logic [8:0]   info_factor;
  logic [2:0]   info_boundary;
  logic         head_valid;
  logic         head_drained;
  logic [8:0]   head_factor;
  logic [2:0]   head_boundary;
  logic         drain_start;
  logic         result_done;

  logic         slot;
  logic         check_ok;
  logic [RW-1:0] check_rp;
  logic         check_rescale;
  logic         check_drain;
  logic [1:0]   correction_count;
  logic [1:0]   drain_count;
  logic         add_valid;
  logic [RW-1:0] add_rp;
  logic [2*LANES-1:0][23:0] rd_data;
  logic [2*LANES-1:0][23:0] add_data;
  logic [2:0]   add_token;
  logic [RW-1:0] add_next;
  logic [32/LANES-1:0] add_select;
  logic [32/LANES-1:0] pass_select;
  logic         write_valid;
  logic [32/LANES-1:0] write_select;
  logic         rb_pair_done;
  logic [2*LANES-1:0][23:0] write_data;
  logic         rb_write;
  logic [SW-1:0] rb_segment;
  logic [LANES-1:0][23:0] rb_data;

  // port registers
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign reset = !rst_n_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      cmd_valid_q <= 1'b0;
      rsp_valid_q <= 2'b00;
      page_valid_q <= 2'b00;
      pair_stall_q <= 2'b00;
      res_ready_q <= 1'b0;
    end else begin
      cmd_valid_q <= eng_cmd_valid;
      rsp_valid_q <= xbar_rsp_valid;
      page_valid_q <= page_full_valid;
      pair_stall_q <= pair_stall;
      res_ready_q <= eng_res_ready;
    end
  end

  always_ff @(posedge clk) begin
    cmd_kind_q <= eng_cmd_kind;
    cmd_data_q <= eng_cmd_data;
    cmd_tag_q <= eng_cmd_tag;
    cfg_thr_q <= cfg_thr;
    cfg_ratio_q <= cfg_ratio;
    rsp_data_q <= xbar_rsp_data;
    page_half_q <= page_full_half;
    page_bank_q <= page_full_bank;
  end

  // scan chains are stitched by the flow
  assign scan_out = 4'd0;

  // banks
  for (genvar b = 0; b < 4; b++) begin : g_bank
    bank_channel u_bank (
      .clk     (clk),
      .reset   (reset),
      .test_en (scan_en),
      .rd_en   (bank_rd_en[b]),
      .rd_half (bank_rd_half[b]),
      .rd_addr (bank_rd_addr[8*b +: 8]),
      .wr_en   (bank_wr_en[b]),
      .wr_half (bank_wr_half[b]),
      .wr_addr (bank_wr_addr[8*b +: 8]),
      .wr_data (bank_wr_data[64*b +: 64]),
      .rd_data (bank_rd_data[64*b +: 64])
    );
  end

  // query buffers
  eng_query #(.LANES(LANES)) u_query (
    .clk           (clk),
    .reset         (reset),
    .test_en       (scan_en),
    .cmd_valid     (cmd_valid_q),
    .cmd_kind      (cmd_kind_q),
    .cmd_data      (cmd_data_q),
    .cmd_tag       (cmd_tag_q),
    .cfg_thr       (cfg_thr_q),
    .cfg_ratio     (cfg_ratio_q),
    .walk_near_end (walk_near_end),
    .walk_take     (walk_take),
    .next_valid    (next_valid),
    .next_buf      (next_buf),
    .next_count    (next_count),
    .release_valid (release_valid),
    .release_buf   (release_buf),
    .slice_buf     (slice_buf),
    .slice_word    (slice_word),
    .slice_index   (slice_index),
    .slice_data    (slice_query),
    .ctx_thr       (ctx_thr),
    .ctx_ratio     (ctx_ratio),
    .ctx_tag       (ctx_tag),
    .ctx_count     (ctx_count),
    .buf_free      (eng_res_buf_free),
    .can_start     (eng_res_can_start)
  );

  // Value requests trail the keys by a token plus the 15 cycles from a
  // token's last key slice to its weight, with two cycles of margin. At four
  // lanes a correction pass lasts a whole token, so the values wait 10 cycles
  // more. The pass for a rescale at a query's last token then ends before
  // that token's adds, and the drain is not held behind it. Eight lanes keep
  // the shorter delay, because the weight queue is full there at P + 17.
  localparam int DELAY = LANES == 8 ? P + 17 : 2 * P + 11;

  eng_walker #(.LANES(LANES), .DELAY(DELAY), .LOOK(LOOK)) u_walker (
    .clk                (clk),
    .reset              (reset),
    .pair_stall         (pair_stall_q),
    .page_valid         (page_valid_q),
    .page_half          (page_half_q),
    .page_bank          (page_bank_q),
    .next_valid         (next_valid),
    .next_buf           (next_buf),
    .next_count         (next_count),
    .walk_take          (walk_take),
    .near_end           (walk_near_end),
    .key_credit_empty   (key_credit_empty),
    .key_credit_low     (key_credit_low),
    .value_credit_empty (value_credit_empty),
    .value_credit_low   (value_credit_low),
    .value_hold         (value_hold),
    .key_push           (key_push),
    .key_page_last      (key_page_last),
    .key_meta           (key_meta),
    .value_push         (value_push),
    .value_page_last    (value_page_last),
    .req_valid          (xbar_req_valid),
    .req_half           (xbar_req_half),
    .req_bank           (xbar_req_bank),
    .req_addr           (xbar_req_addr),
    .stall_req          (stall_req)
  );

  eng_rspbuf #(.META_W(3)) u_key_buffer (
    .clk            (clk),
    .reset          (reset),
    .test_en        (scan_en),
    .push           (key_push),
    .push_page_last (key_page_last),
    .push_meta      (key_meta),
    .arrive         (rsp_valid_q[0]),
    .arrive_data    (rsp_data_q[63:0]),
    .take           (key_take),
    .head_valid     (key_head_valid),
    .head_data      (key_head_data),
    .head_meta      (key_head_meta),
    .credit_empty   (key_credit_empty),
    .credit_low     (key_credit_low),
    .page_release   (page_rel[0])
  );

  eng_rspbuf #(.META_W(1)) u_value_buffer (
    .clk            (clk),
    .reset          (reset),
    .test_en        (scan_en),
    .push           (value_push),
    .push_page_last (value_page_last),
    .push_meta      (1'b0),
    .arrive         (rsp_valid_q[1]),
    .arrive_data    (rsp_data_q[127:64]),
    .take           (value_take),
    .head_valid     (value_head_valid),
    .head_data      (value_head_data),
    .head_meta      (value_head_meta),
    .credit_empty   (value_credit_empty),
    .credit_low     (value_credit_low),
    .page_release   (page_rel[1])
  );

  // score, running maximum and exponential
  eng_score #(.LANES(LANES)) u_score (
    .clk         (clk),
    .reset       (reset),
    .head_valid  (key_head_valid),
    .head_data   (key_head_data),
    .head_meta   (key_head_meta),
    .token_ok    (token_ok),
    .last_ok     (last_ok),
    .take        (key_take),
    .admit       (admit),
    .admit_last  (admit_last),
    .slice_buf   (slice_buf),
    .slice_word  (slice_word),
    .slice_index (slice_index),
    .slice_query (slice_query),
    .ctx_thr     (ctx_thr),
    .score_valid (score_valid),
    .score       (score),
    .score_limit (score_limit),
    .score_first (score_first),
    .score_last  (score_last),
    .score_buf   (score_buf)
  );

  eng_rmax u_rmax (
    .clk         (clk),
    .reset       (reset),
    .score_valid (score_valid),
    .score       (score),
    .score_limit (score_limit),
    .score_first (score_first),
    .score_last  (score_last),
    .score_buf   (score_buf),
    .ctx_ratio   (ctx_ratio),
    .exp_valid   (exp_in_valid),
    .exp_final   (exp_in_final),
    .exp_d       (exp_in_d),
    .exp_poly    (exp_in_poly),
    .exp_rescale (exp_in_rescale),
    .exp_first   (exp_in_first),
    .exp_last    (exp_in_last),
    .final_valid (final_valid),
    .final_buf   (final_buf),
    .max_value   (max_value)
  );

  eng_exp u_exp (
    .clk         (clk),
    .reset       (reset),
    .in_valid    (exp_in_valid),
    .in_final    (exp_in_final),
    .in_d        (exp_in_d),
    .in_poly     (exp_in_poly),
    .in_rescale  (exp_in_rescale),
    .in_first    (exp_in_first),
    .in_last     (exp_in_last),
    .out_valid   (exp_valid),
    .out_final   (exp_final),
    .out_rescale (exp_rescale),
    .out_first   (exp_first),
    .out_last    (exp_last),
    .out_p       (exp_p),
    .out_alpha   (exp_alpha),
    .out_factor  (exp_factor)
  );

  // token weights and the sum
  eng_pqueue u_pqueue (
    .clk         (clk),
    .reset       (reset),
    .wr_valid    (exp_valid && !exp_final),
    .wr_p        (exp_p),
    .wr_alpha    (exp_alpha),
    .wr_rescale  (exp_rescale),
    .wr_first    (exp_first),
    .wr_last     (exp_last),
    .wr_id       (token_id),
    .v_valid     (v_valid),
    .v_p         (v_p),
    .v_rescale   (v_rescale),
    .v_first     (v_first),
    .v_last      (v_last),
    .v_pop       (v_pop),
    .c_valid     (c_valid),
    .c_rescale   (c_rescale),
    .c_alpha     (c_alpha),
    .c_id        (c_id),
    .c_pop       (c_pop),
    .admit       (admit),
    .admit_last  (admit_last),
    .result_done (result_done),
    .token_ok    (token_ok),
    .last_ok     (last_ok)
  );

  eng_sum u_sum (
    .clk           (clk),
    .reset         (reset),
    .exp_valid     (exp_valid),
    .exp_final     (exp_final),
    .exp_rescale   (exp_rescale),
    .exp_first     (exp_first),
    .exp_last      (exp_last),
    .exp_p         (exp_p),
    .exp_alpha     (exp_alpha),
    .exp_factor    (exp_factor),
    .token_id      (token_id),
    .final_valid   (final_valid),
    .final_buf     (final_buf),
    .max_value     (max_value),
    .ctx_tag       (ctx_tag),
    .ctx_count     (ctx_count),
    .release_valid (release_valid),
    .release_buf   (release_buf),
    .info_valid    (info_valid),
    .info_tag      (info_tag),
    .info_count    (info_count),
    .info_max      (info_max),
    .info_sum      (info_sum),
    .info_factor   (info_factor),
    .info_boundary (info_boundary)
  );

  // value lanes, accumulator file and correction
  eng_value #(.LANES(LANES)) u_value (
    .clk              (clk),
    .reset            (reset),
    .test_en          (scan_en),
    .head_valid       (value_head_valid),
    .head_data        (value_head_data),
    .take             (value_take),
    .v_valid          (v_valid),
    .v_p              (v_p),
    .v_rescale        (v_rescale),
    .v_first          (v_first),
    .v_last           (v_last),
    .v_pop            (v_pop),
    .check_ok         (check_ok),
    .check_rp         (check_rp),
    .check_rescale    (check_rescale),
    .check_drain      (check_drain),
    .correction_count (correction_count),
    .drain_count      (drain_count),
    .slot             (slot),
    .add_valid        (add_valid),
    .add_rp           (add_rp),
    .add_select       (add_select),
    .rd_data          (rd_data),
    .add_data         (add_data),
    .add_token        (add_token),
    .add_next         (add_next),
    .value_hold       (value_hold)
  );

  eng_accum #(.LANES(LANES)) u_accum (
    .clk         (clk),
    .reset       (reset),
    .test_en     (scan_en),
    .slot        (slot),
    .add_valid   (add_valid),
    .add_select  (add_select),
    .add_data    (add_data),
    .pass_select (pass_select),
    .write_valid (write_valid),
    .write_select (write_select),
    .write_data  (write_data),
    .rd_data     (rd_data)
  );

  eng_correct #(.LANES(LANES)) u_correct (
    .clk              (clk),
    .reset            (reset),
    .test_en          (scan_en),
    .slot             (slot),
    .add_valid        (add_valid),
    .add_rp           (add_rp),
    .add_token        (add_token),
    .add_next         (add_next),
    .c_valid          (c_valid),
    .c_rescale        (c_rescale),
    .c_alpha          (c_alpha),
    .c_id             (c_id),
    .c_pop            (c_pop),
    .info_valid       (head_valid),
    .info_drained     (head_drained),
    .info_factor      (head_factor),
    .info_boundary    (head_boundary),
    .drain_start      (drain_start),
    .check_rp         (check_rp),
    .check_rescale    (check_rescale),
    .check_drain      (check_drain),
    .correction_count (correction_count),
    .drain_count      (drain_count),
    .check_ok         (check_ok),
    .pass_select      (pass_select),
    .rd_data          (rd_data),
    .write_valid      (write_valid),
    .write_select     (write_select),
    .write_data       (write_data),
    .rb_write         (rb_write),
    .rb_segment       (rb_segment),
    .rb_pair_done     (rb_pair_done),
    .rb_data          (rb_data)
  );

  // drain output
  eng_result #(.LANES(LANES)) u_result (
    .clk           (clk),
    .reset         (reset),
    .test_en       (scan_en),
    .info_valid    (info_valid),
    .info_tag      (info_tag),
    .info_count    (info_count),
    .info_max      (info_max),
    .info_sum      (info_sum),
    .info_factor   (info_factor),
    .info_boundary (info_boundary),
    .head_valid    (head_valid),
    .head_drained  (head_drained),
    .head_factor   (head_factor),
    .head_boundary (head_boundary),
    .drain_start   (drain_start),
    .rb_write      (rb_write),
    .rb_segment    (rb_segment),
    .rb_pair_done  (rb_pair_done),
    .rb_data       (rb_data),
    .res_ready     (res_ready_q),
    .res_valid     (eng_res_valid),
    .res_data      (eng_res_data),
    .result_done   (result_done)
  );

endmodule
