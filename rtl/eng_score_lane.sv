module eng_score_lane (
  input  logic               clk,
  input  logic [7:0]         query,
  input  logic [7:0]         key,
  output logic signed [26:0] product
);

  logic [3:0] query_mag;
  logic [3:0] key_mag;
  logic [3:0] query_exp;
  logic [3:0] key_exp;
  logic [7:0] mag;
  logic [4:0] shift;
  logic       sign;
  logic [35:0] wide;
  logic [25:0] scaled;

  // fp8 decode and the exact product
  assign query_mag = query[6:3] == 4'd0 ? {1'b0, query[2:0]} : {1'b1, query[2:0]};
  assign key_mag = key[6:3] == 4'd0 ? {1'b0, key[2:0]} : {1'b1, key[2:0]};
  assign query_exp = query[6:3] == 4'd0 ? 4'd1 : query[6:3];
  assign key_exp = key[6:3] == 4'd0 ? 4'd1 : key[6:3];

  always_ff @(posedge clk) begin
    mag <= query_mag * key_mag;
    shift <= 5'(query_exp) + 5'(key_exp) - 5'd2;
    sign <= query[7] ^ key[7];
  end

  // to 2^-8 units, truncated toward zero
  assign wide = 36'(mag) << shift;
  assign scaled = wide[35:10];

  always_ff @(posedge clk) begin
    product <= sign ? -$signed({1'b0, scaled}) : $signed({1'b0, scaled});
  end

endmodule
