module eng_correct #(
  parameter int LANES = 8
) (
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            test_en,
  input  logic                            slot,
  input  logic                            add_valid,
  input  logic [(LANES == 8 ? 2 : 3)-1:0] add_rp,
  input  logic [2:0]                      add_token,
  input  logic [(LANES == 8 ? 2 : 3)-1:0] add_next,
  input  logic                            c_valid,
  input  logic                            c_rescale,
  input  logic [7:0]                      c_alpha,
  input  logic [2:0]                      c_id,
  output logic                            c_pop,
  input  logic                            info_valid,
  input  logic                            info_drained,
  input  logic [8:0]                      info_factor,
  input  logic [2:0]                      info_boundary,
  output logic                            drain_start,
  input  logic [(LANES == 8 ? 2 : 3)-1:0] check_rp,
  input  logic                            check_rescale,
  input  logic                            check_drain,
  input  logic [1:0]                      correction_count,
  input  logic [1:0]                      drain_count,
  output logic                            check_ok,
  output logic [32/LANES-1:0]             pass_select,
  input  logic [2*LANES-1:0][23:0]        rd_data,
  output logic                            write_valid,
  output logic [32/LANES-1:0]             write_select,
  output logic [2*LANES-1:0][23:0]        write_data,
  output logic                            rb_write,
  output logic [(LANES == 8 ? 3 : 4)-1:0] rb_segment,
  output logic                            rb_pair_done,
  output logic [LANES-1:0][23:0]          rb_data
);

  localparam int NRP = 32 / LANES;
  localparam int RW = LANES == 8 ? 2 : 3;

  logic            c_armed;
  logic [2:0]      c_boundary;
  logic [RW-1:0]   c_rp;
  logic [4:0][2:0] c_digit;
  logic [4:0][2:0] alpha_digit;
  logic [NRP-1:0]  c_pending;
  logic [1:0]      c_done;
  logic            c_free;
  logic            c_arm;
  logic            d_armed;
  logic [2:0]      d_boundary;
  logic [RW-1:0]   d_rp;
  logic [4:0][2:0] d_digit;
  logic [4:0][2:0] info_digit;
  logic [NRP-1:0]  d_pending;
  logic [1:0]      d_done;
  logic [2:0]      next_token;
  logic [RW-1:0]   next_pair;
  logic            c_ready;
  logic            d_ready;
  logic            d_older;
  logic            c_pick;
  logic            d_pick;
  logic            read_go;
  logic            read_drain;
  logic [RW-1:0]   read_rp;
  logic [4:0][2:0] read_digit;
  logic            c_read;
  logic            d_read;
  logic            op_high;
  logic            op_low;
  logic            op_drain;
  logic [RW-1:0]   op_rp;
  logic [4:0][2:0] op_digit;
  logic            operand_clock;
  logic [LANES-1:0][23:0] low_row;
  logic [LANES-1:0][23:0] high_row;
  logic [LANES-1:0][23:0] mult_in;
  logic [LANES-1:0][23:0] mult_out;
  logic            product_clock;
  logic [LANES-1:0][23:0] high_product;
  logic            corr_clear;
  logic            drain_clear;

  // Reads are chosen in the even slot and issued from registers in the odd
  // one. The choice counts the add of the even slot as already done.
  assign next_token = add_valid && add_rp == RW'(NRP - 1) ? add_token + 3'd1 : add_token;

  always_comb begin
    if (!add_valid) begin
      next_pair = add_next;
    end else if (add_rp == RW'(NRP - 1)) begin
      next_pair = '0;
    end else begin
      next_pair = add_rp + RW'(1);
    end
  end

  // A pass for the boundary in front of token x may read row pair k once
  // the adds of token x - 1 have passed it.
  function automatic logic pair_ready(input logic [2:0] boundary, input logic [RW-1:0] pair);
    logic [2:0] distance;
    distance = boundary - next_token;
    pair_ready = distance == 3'd0 || (distance == 3'd1 && pair < next_pair);
  endfunction

  assign d_ready = d_armed && pair_ready(d_boundary, d_rp);
  assign c_ready = c_armed && pair_ready(c_boundary, c_rp);

  // the pass at the older boundary goes first, since the value lanes meet it
  // first
  assign d_older = 3'(d_boundary - next_token) <= 3'(c_boundary - next_token);
  assign d_pick = !slot && d_ready && (!c_ready || d_older);
  assign c_pick = !slot && c_ready && !d_pick;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_go <= 1'b0;
    end else begin
      read_go <= d_pick || c_pick;
    end
  end

  always_ff @(posedge clk) begin
    read_drain <= d_pick;
    read_rp <= d_pick ? d_rp : c_rp;
    read_digit <= d_pick ? d_digit : c_digit;
    for (int k = 0; k < NRP; k++) begin
      pass_select[k] <= d_pick ? d_rp == RW'(k) : c_rp == RW'(k);
    end
  end

  assign d_read = read_go && read_drain;
  assign c_read = read_go && !read_drain;

  // factors are recoded once, when their pass is armed
  eng_booth u_alpha_booth (
    .factor ({1'b0, c_alpha}),
    .digit  (alpha_digit)
  );

  eng_booth u_drain_booth (
    .factor (info_factor),
    .digit  (info_digit)
  );

  // correction scan over the weight queue
  assign c_free = !c_armed || (c_read && read_rp == RW'(NRP - 1));
  assign c_arm = c_valid && c_rescale && c_free;
  assign c_pop = c_valid && (!c_rescale || c_free);
  assign drain_start = info_valid && !info_drained && !d_armed;

  always_ff @(posedge clk) begin
    if (reset) begin
      c_armed <= 1'b0;
      c_pending <= '0;
      c_done <= 2'd0;
      d_armed <= 1'b0;
      d_pending <= '0;
      d_done <= 2'd0;
    end else begin
      if (c_read) begin
        c_pending[read_rp] <= 1'b0;
        if (read_rp == RW'(NRP - 1)) begin
          c_armed <= 1'b0;
          c_done <= c_done + 2'd1;
        end
      end
      if (c_arm) begin
        c_armed <= 1'b1;
        c_pending <= '1;
      end
      if (drain_start) begin
        d_armed <= 1'b1;
        d_pending <= '1;
      end else if (d_read) begin
        d_pending[read_rp] <= 1'b0;
        if (read_rp == RW'(NRP - 1)) begin
          d_armed <= 1'b0;
          d_done <= d_done + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (c_arm) begin
      c_boundary <= c_id;
      c_digit <= alpha_digit;
      c_rp <= '0;
    end else if (c_read) begin
      c_rp <= c_rp + RW'(1);
    end
    if (drain_start) begin
      d_boundary <= info_boundary;
      d_digit <= info_digit;
      d_rp <= '0;
    end else if (d_read) begin
      d_rp <= d_rp + RW'(1);
    end
  end

  // scoreboard for the value lanes
  assign corr_clear = !check_rescale || c_done == correction_count || (c_armed && !c_pending[check_rp]);
  assign drain_clear = !check_drain || d_done == drain_count || (d_armed && !d_pending[check_rp]);
  assign check_ok = corr_clear && drain_clear;

  // The row pair read in the odd slot is held, the high row multiplied in
  // the next slot and the low row in the slot after, straight into the
  // write port, so a pass still writes two slots after its read.
  clock_gate u_operand_gate (
    .clk     (clk),
    .enable  (read_go),
    .test_en (test_en),
    .gclk    (operand_clock)
  );

  always_ff @(posedge operand_clock) begin
    low_row <= rd_data[LANES-1:0];
    high_row <= rd_data[2*LANES-1:LANES];
    op_drain <= read_drain;
    op_rp <= read_rp;
    op_digit <= read_digit;
    write_select <= pass_select;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      op_high <= 1'b0;
      op_low <= 1'b0;
    end else begin
      op_high <= read_go;
      op_low <= op_high;
    end
  end

  assign mult_in = op_low ? low_row : high_row;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    eng_scale_mult u_mult (
      .entry  (mult_in[i]),
      .digit  (op_digit),
      .scaled (mult_out[i])
    );
  end

  clock_gate u_product_gate (
    .clk     (clk),
    .enable  (op_high && !op_drain),
    .test_en (test_en),
    .gclk    (product_clock)
  );

  always_ff @(posedge product_clock) begin
    high_product <= mult_out;
  end

  assign write_valid = op_low && !op_drain;
  assign write_data = {high_product, mult_out};

  // drained rows go to the result buffer, high row first
  assign rb_write = (op_high || op_low) && op_drain;
  assign rb_segment = {op_rp, op_high};
  assign rb_pair_done = op_low && op_drain;
  assign rb_data = mult_out;

endmodule
