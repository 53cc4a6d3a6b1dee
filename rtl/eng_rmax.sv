module eng_rmax (
  input  logic               clk,
  input  logic               reset,
  input  logic               score_valid,
  input  logic signed [15:0] score,
  input  logic signed [16:0] score_limit,
  input  logic               score_first,
  input  logic               score_last,
  input  logic               score_buf,
  input  logic [1:0][4:0]    ctx_ratio,
  output logic               exp_valid,
  output logic               exp_final,
  output logic signed [17:0] exp_d,
  output logic               exp_poly,
  output logic               exp_rescale,
  output logic               exp_first,
  output logic               exp_last,
  output logic               final_valid,
  output logic               final_buf,
  output logic signed [15:0] max_value
);

  logic signed [15:0] reference;
  logic               above;
  logic               take_score;
  logic [3:0]         count;
  logic [3:0]         count_next;
  logic [3:0]         reversed;
  logic               token_valid;
  logic               token_rescale;
  logic               token_first;
  logic               token_last;
  logic               token_poly;
  logic               token_buf;
  logic signed [17:0] token_d;
  logic               final_1;
  logic               final_2;
  logic               final_buf_1;
  logic               final_buf_2;
  logic signed [17:0] final_d;

  // The threshold loop: compare, decision and reference update in one cycle.
  // S > r + T is tested as S - T > r, both exact in 17 bits.
  assign above = score_limit > 17'(reference);
  assign take_score = score_valid && (score_first || above);

  always_ff @(posedge clk) begin
    if (take_score) begin
      reference <= score;
    end
    if (take_score) begin
      max_value <= score;
    end else if (score_valid && score > max_value) begin
      max_value <= score;
    end
  end

  // ratio schedule, bitrev4 of the token number modulo 16
  assign count_next = score_first ? 4'd0 : count + 4'd1;
  assign reversed = {count_next[0], count_next[1], count_next[2], count_next[3]};

  always_ff @(posedge clk) begin
    if (score_valid) begin
      count <= count_next;
    end
    token_poly <= 5'(reversed) < ctx_ratio[score_buf];
    token_rescale <= !score_first && above;
    token_first <= score_first;
    token_last <= score_last;
    token_buf <= score_buf;
    if (score_first) begin
      token_d <= 18'sd0;
    end else if (above) begin
      token_d <= 18'(reference) - 18'(score);
    end else begin
      token_d <= 18'(score) - 18'(reference);
    end
  end

  // the drain factor input r - m, three cycles after the query's last token
  always_ff @(posedge clk) begin
    if (reset) begin
      token_valid <= 1'b0;
      final_1 <= 1'b0;
      final_2 <= 1'b0;
      final_valid <= 1'b0;
    end else begin
      token_valid <= score_valid;
      final_1 <= token_valid && token_last;
      final_2 <= final_1;
      final_valid <= final_2;
    end
  end

  always_ff @(posedge clk) begin
    final_d <= 18'(reference) - 18'(max_value);
    final_buf_1 <= token_buf;
    final_buf_2 <= final_buf_1;
    final_buf <= final_buf_2;
  end

  assign exp_valid = token_valid || final_valid;
  assign exp_final = final_valid;
  assign exp_d = final_valid ? final_d : token_d;
  assign exp_poly = token_poly && !final_valid;
  assign exp_rescale = token_rescale;
  assign exp_first = token_first;
  assign exp_last = token_last;

  // Checks start at the first reset of at least 8 cycles, since the state
  // before it is undefined. A shorter pulse can come out of the reset
  // pipeline's own unknown state before the first reset has passed it.
  logic checking;
  logic [3:0] reset_cycles;
  initial checking = 1'b0;
  initial reset_cycles = 4'd0;

  always_ff @(posedge clk) begin
    reset_cycles <= reset ? reset_cycles + 4'(reset_cycles != 4'd15) : 4'd0;
    if (reset && reset_cycles >= 4'd7) begin
      checking <= 1'b1;
    end
    if (!reset && checking) begin
      assert (!(token_valid && final_valid));
    end
  end

endmodule
