module eng_exp (
  input  logic               clk,
  input  logic               reset,
  input  logic               in_valid,
  input  logic               in_final,
  input  logic signed [17:0] in_d,
  input  logic               in_poly,
  input  logic               in_rescale,
  input  logic               in_first,
  input  logic               in_last,
  output logic               out_valid,
  output logic               out_final,
  output logic               out_rescale,
  output logic               out_first,
  output logic               out_last,
  output logic [15:0]        out_p,
  output logic [7:0]         out_alpha,
  output logic [8:0]         out_factor
);

  localparam logic [15:0] C0 = 16'd32768;
  localparam logic [14:0] C1 = 15'd22787;
  localparam logic [13:0] C2 = 14'd7439;

  logic [3:0]       valid;
  logic [3:0]       final_token;
  logic [2:0]       poly;
  logic [3:0]       rescale;
  logic [3:0]       first;
  logic [3:0]       last;
  logic [4:0][2:0]  in_digit;
  logic [1:0][4:0][2:0] digit;
  logic [2:0][4:0]  shift;
  logic [2:0]       zero;
  logic [2:0][15:0] table_base;
  logic signed [9:0] whole;
  logic [7:0]       in_frac;
  logic [15:0]      lookup;
  logic [19:0]      c3_frac;
  logic [13:0]      a2;
  logic [14:0]      a1;
  logic [15:0]      a0;
  logic [14:0]      a1_next;
  logic [15:0]      a0_next;
  logic [15:0]      base;
  logic [15:0]      e;

  assign whole = 10'(in_d >>> 8);
  assign in_frac = in_d[7:0];

  eng_exp_table u_table (
    .frac (in_frac),
    .base (lookup)
  );

  eng_booth u_booth (
    .factor ({1'b0, in_frac}),
    .digit  (in_digit)
  );

  // C3 * f with C3 = 2534 = 2^11 + 2^9 - 2^5 + 2^3 - 2^1
  assign c3_frac = (20'(in_frac) << 11) + (20'(in_frac) << 9) - (20'(in_frac) << 5) + (20'(in_frac) << 3) - (20'(in_frac) << 1);

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= 4'd0;
    end else begin
      valid <= {valid[2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    final_token <= {final_token[2:0], in_final};
    poly <= {poly[1:0], in_poly};
    rescale <= {rescale[2:0], in_rescale};
    first <= {first[2:0], in_first};
    last <= {last[2:0], in_last};
    digit <= {digit[0], in_digit};
    shift <= {shift[1:0], 5'(-whole)};
    zero <= {zero[1:0], whole < -10'sd16};
    table_base <= {table_base[1:0], lookup};
  end

  // polynomial in Horner form, one multiply-add per stage
  eng_exp_step #(.AW(14), .PW(23), .C(C1)) u_step_1 (
    .a     (a2),
    .digit (digit[0]),
    .y     (a1_next)
  );

  eng_exp_step #(.AW(15), .PW(24), .C(C0)) u_step_0 (
    .a     (a1),
    .digit (digit[1]),
    .y     (a0_next)
  );

  always_ff @(posedge clk) begin
    a2 <= C2 + 14'(c3_frac >> 8);
    a1 <= a1_next;
    a0 <= a0_next;
  end

  // a0 peaks at 65351, so its clamp to 65535 never acts
  assign base = poly[2] ? a0 : table_base[2];
  assign e = zero[2] ? 16'd0 : base >> shift[2];

  always_ff @(posedge clk) begin
    out_p <= rescale[2] ? 16'd32768 : e;
    out_alpha <= e[14:7];
    out_factor <= e[15:7];
  end

  assign out_valid = valid[3];
  assign out_final = final_token[3];
  assign out_rescale = rescale[3];
  assign out_first = first[3];
  assign out_last = last[3];

endmodule
