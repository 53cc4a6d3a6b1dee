module eng_sum (
  input  logic               clk,
  input  logic               reset,
  input  logic               exp_valid,
  input  logic               exp_final,
  input  logic               exp_rescale,
  input  logic               exp_first,
  input  logic               exp_last,
  input  logic [15:0]        exp_p,
  input  logic [7:0]         exp_alpha,
  input  logic [8:0]         exp_factor,
  input  logic [2:0]         token_id,
  input  logic               final_valid,
  input  logic               final_buf,
  input  logic signed [15:0] max_value,
  input  logic [1:0][15:0]   ctx_tag,
  input  logic [1:0][15:0]   ctx_count,
  output logic               release_valid,
  output logic               release_buf,
  output logic               info_valid,
  output logic [15:0]        info_tag,
  output logic [15:0]        info_count,
  output logic [15:0]        info_max,
  output logic [31:0]        info_sum,
  output logic [8:0]         info_factor,
  output logic [2:0]         info_boundary
);

  logic [31:0] sum;
  logic [8:0]  factor;
  logic [39:0] product;
  logic [4:0][2:0] factor_digit;
  logic [4:0][2:0] digit;
  logic        digit_valid;
  logic        digit_final;
  logic [15:0] digit_p;
  logic [39:0] wide;
  logic [4:0][39:0] row;
  logic [39:0] negative;
  logic [39:0] part_low;
  logic [39:0] part_high;
  logic        part_valid;
  logic        part_final;
  logic [15:0] part_p;
  logic        step_valid;
  logic        step_final;
  logic [15:0] step_p;
  logic [15:0] stage_tag;
  logic [15:0] stage_count;
  logic [15:0] stage_max;
  logic [2:0]  stage_boundary;

  // The sum never saturates: N is below 2^16 and p below 2^16, so l stays
  // under 2^32 - 1.
  always_comb begin
    if (exp_final) begin
      factor = exp_factor;
    end else if (exp_first) begin
      factor = 9'd0;
    end else if (exp_rescale) begin
      factor = {1'b0, exp_alpha};
    end else begin
      factor = 9'd256;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      digit_valid <= 1'b0;
      part_valid <= 1'b0;
      step_valid <= 1'b0;
    end else begin
      digit_valid <= exp_valid;
      part_valid <= digit_valid;
      step_valid <= part_valid;
    end
  end

  eng_booth u_booth (
    .factor (factor),
    .digit  (factor_digit)
  );

  always_ff @(posedge clk) begin
    digit <= factor_digit;
    digit_final <= exp_final;
    digit_p <= exp_p;
  end

  // l times the recoded factor in Booth rows modulo 2^40 over two stages,
  // then the add of p
  assign wide = 40'(sum);

  for (genvar j = 0; j < 5; j++) begin : g_row
    logic [39:0] multiple;

    assign multiple = (digit[j][0] ? wide : 40'd0) | (digit[j][1] ? wide << 1 : 40'd0);
    assign row[j] = (multiple ^ {40{digit[j][2]}}) << (2 * j);
  end

  assign negative = 40'({digit[4][2], 1'b0, digit[3][2], 1'b0, digit[2][2], 1'b0, digit[1][2], 1'b0, digit[0][2]});

  always_ff @(posedge clk) begin
    part_low <= row[0] + row[1] + row[2];
    part_high <= row[3] + row[4] + negative;
    part_final <= digit_final;
    part_p <= digit_p;
    product <= part_low + part_high;
    step_final <= part_final;
    step_p <= part_p;
    if (step_valid && !step_final) begin
      sum <= product[39:8] + 32'(step_p);
    end
  end

  // result header fields, gathered as the last token passes
  assign release_valid = final_valid;
  assign release_buf = final_buf;

  always_ff @(posedge clk) begin
    if (final_valid) begin
      stage_tag <= ctx_tag[final_buf];
      stage_count <= ctx_count[final_buf];
      stage_max <= max_value;
    end
    if (exp_valid && !exp_final && exp_last) begin
      stage_boundary <= token_id + 3'd1;
    end
    if (exp_valid && exp_final) begin
      info_factor <= exp_factor;
    end
    if (step_valid && step_final) begin
      info_sum <= product[39:8];
      info_tag <= stage_tag;
      info_count <= stage_count;
      info_max <= stage_max;
      info_boundary <= stage_boundary;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      info_valid <= 1'b0;
    end else begin
      info_valid <= step_valid && step_final;
    end
  end

endmodule
