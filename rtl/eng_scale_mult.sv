module eng_scale_mult (
  input  logic [23:0]     entry,
  input  logic [4:0][2:0] digit,
  output logic [23:0]     scaled
);

  logic [31:0]      wide;
  logic [4:0][31:0] row;
  logic [31:0]      negative;
  logic [31:0]      total;

  // Radix-4 Booth rows of the sign-extended entry, modulo 2^32. A digit is
  // {negative, two, one}.
  assign wide = 32'($signed(entry));

  for (genvar j = 0; j < 5; j++) begin : g_row
    logic [31:0] multiple;

    assign multiple = (digit[j][0] ? wide : 32'd0) | (digit[j][1] ? wide << 1 : 32'd0);
    assign row[j] = (multiple ^ {32{digit[j][2]}}) << (2 * j);
  end

  assign negative = 32'({digit[4][2], 1'b0, digit[3][2], 1'b0, digit[2][2], 1'b0, digit[1][2], 1'b0, digit[0][2]});

  assign total = row[0] + row[1] + row[2] + row[3] + row[4] + negative;

  // |entry * factor / 256| never exceeds |entry| because factor <= 256
  assign scaled = total[31:8];

endmodule
