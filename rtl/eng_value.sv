module eng_value #(
  parameter int LANES = 8
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         test_en,
  input  logic                         head_valid,
  input  logic [63:0]                  head_data,
  output logic                         take,
  input  logic                         v_valid,
  input  logic [15:0]                  v_p,
  input  logic                         v_rescale,
  input  logic                         v_first,
  input  logic                         v_last,
  output logic                         v_pop,
  input  logic                         check_ok,
  output logic [(LANES == 8 ? 2 : 3)-1:0] check_rp,
  output logic                         check_rescale,
  output logic                         check_drain,
  output logic [1:0]                   correction_count,
  output logic [1:0]                   drain_count,
  output logic                         slot,
  output logic                         add_valid,
  output logic [(LANES == 8 ? 2 : 3)-1:0] add_rp,
  output logic [32/LANES-1:0]          add_select,
  input  logic [2*LANES-1:0][23:0]     rd_data,
  output logic [2*LANES-1:0][23:0]     add_data,
  output logic [2:0]                   add_token,
  output logic [(LANES == 8 ? 2 : 3)-1:0] add_next,
  output logic                         value_hold
);

  localparam int W = 8 / LANES;
  localparam int P = 64 / LANES;
  localparam int SCW = LANES == 8 ? 3 : 4;
  localparam int RW = SCW - 1;

  logic [SCW-1:0]        row;
  logic                  row_zero;
  logic                  row_high;
  logic                  token_ok;
  logic                  parity_ok;
  logic                  row_slice;
  logic                  intake;
  logic [15:0]           ctx_p;
  logic                  ctx_first;
  logic                  ctx_rescale;
  logic                  ctx_drain;
  logic                  prev_last;
  logic                  v0_valid;
  logic                  v0_high;
  logic [RW-1:0]         v0_rp;
  logic                  v0_first;
  logic [8*LANES-1:0]    v0_row;
  logic [LANES-1:0][19:0] mag;
  logic [LANES-1:0]      sign;
  logic [1:0]            half_clock;
  logic [1:0][LANES-1:0][19:0] half_mag;
  logic [1:0][LANES-1:0] half_sign;
  logic                  add_first;

  // Rows enter so that every add falls in an even slot, which leaves the
  // odd slots of both file ports to the correction unit.
  always_ff @(posedge clk) begin
    if (reset) begin
      slot <= 1'b0;
    end else begin
      slot <= !slot;
    end
  end

  assign row_zero = row == '0;
  assign row_high = row[0];
  assign row_slice = W == 1 ? 1'b0 : row[0];
  assign token_ok = !row_zero || v_valid;
  assign parity_ok = row_high ? !slot : slot;
  assign intake = head_valid && token_ok && parity_ok && (!row_high || check_ok);
  assign value_hold = head_valid && token_ok && parity_ok && row_high && !check_ok;
  assign take = intake && (W == 1 || row[0]);
  assign v_pop = intake && row_zero;

  assign check_rp = row[SCW-1:1];
  assign check_rescale = ctx_rescale;
  assign check_drain = ctx_drain;

  // token context
  always_ff @(posedge clk) begin
    if (reset) begin
      row <= '0;
      prev_last <= 1'b0;
      correction_count <= 2'd0;
      drain_count <= 2'd0;
      v0_valid <= 1'b0;
    end else begin
      row <= row + SCW'(intake);
      v0_valid <= intake;
      if (v_pop) begin
        prev_last <= v_last;
        correction_count <= correction_count + 2'(v_rescale);
        drain_count <= drain_count + 2'(prev_last);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (v_pop) begin
      ctx_p <= v_p;
      ctx_first <= v_first;
      ctx_rescale <= v_rescale;
      ctx_drain <= prev_last;
    end
    v0_row <= head_data[8*LANES*row_slice +: 8*LANES];
    v0_high <= row_high;
    v0_rp <= row[SCW-1:1];
    v0_first <= row_zero ? v_first : ctx_first;
  end

  // value products
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    eng_value_lane u_lane (
      .value (v0_row[8*i +: 8]),
      .p     (ctx_p),
      .mag   (mag[i]),
      .sign  (sign[i])
    );
  end

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic [LANES-1:0][19:0] mag_q;
    logic [LANES-1:0]       sign_q;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (v0_valid && v0_high == 1'(h)),
      .test_en (test_en),
      .gclk    (half_clock[h])
    );

    always_ff @(posedge half_clock[h]) begin
      mag_q <= mag;
      sign_q <= sign;
    end

    assign half_mag[h] = mag_q;
    assign half_sign[h] = sign_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= v0_valid && v0_high;
    end
  end

  always_ff @(posedge clk) begin
    if (v0_valid && v0_high) begin
      add_rp <= v0_rp;
      add_first <= v0_first;
      for (int k = 0; k < P/2; k++) begin
        add_select[k] <= v0_rp == RW'(k);
      end
    end
  end

  // The read-add-write loop of the file: read, add and write in one cycle.
  for (genvar j = 0; j < 2*LANES; j++) begin : g_entry
    logic [23:0] old;
    logic [24:0] term;
    logic [24:0] total;

    assign old = add_first ? 24'd0 : rd_data[j];
    assign term = half_sign[j/LANES][j%LANES] ? ~{5'd0, half_mag[j/LANES][j%LANES]} : {5'd0, half_mag[j/LANES][j%LANES]};
    assign total = {old[23], old} + term + 25'(half_sign[j/LANES][j%LANES]);

    always_comb begin
      if (total[24] != total[23]) begin
        add_data[j] = total[24] ? 24'h800000 : 24'h7fffff;
      end else begin
        add_data[j] = total[23:0];
      end
    end
  end

  // add progress, read by the correction unit
  always_ff @(posedge clk) begin
    if (reset) begin
      add_token <= 3'd0;
      add_next <= '0;
    end else if (add_valid) begin
      if (add_rp == RW'(P/2 - 1)) begin
        add_token <= add_token + 3'd1;
        add_next <= '0;
      end else begin
        add_next <= add_rp + RW'(1);
      end
    end
  end

endmodule
