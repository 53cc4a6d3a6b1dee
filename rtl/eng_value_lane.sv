module eng_value_lane (
  input  logic [7:0]  value,
  input  logic [15:0] p,
  output logic [19:0] mag,
  output logic        sign
);

  logic [3:0]  value_mag;
  logic [3:0]  value_exp;
  logic [19:0] product;

  assign value_mag = value[6:3] == 4'd0 ? {1'b0, value[2:0]} : {1'b1, value[2:0]};
  assign value_exp = value[6:3] == 4'd0 ? 4'd1 : value[6:3];
  assign product = 20'(p) * 20'(value_mag);
  assign mag = product >> (4'd15 - value_exp);
  assign sign = value[7];

endmodule
