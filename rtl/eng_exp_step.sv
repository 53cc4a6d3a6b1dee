module eng_exp_step #(
  parameter int AW = 14,
  parameter int PW = 23,
  parameter logic [PW-9:0] C = '0
) (
  input  logic [AW-1:0]   a,
  input  logic [4:0][2:0] digit,
  output logic [PW-9:0]   y
);

  logic [PW-1:0]      wide;
  logic [4:0][PW-1:0] row;
  logic [PW-1:0]      negative;
  logic [PW-1:0]      total;

  // C + ((a * f) >> 8) as one sum of Booth rows, since C * 256 has no low bits
  assign wide = PW'(a);

  for (genvar j = 0; j < 5; j++) begin : g_row
    logic [PW-1:0] multiple;

    assign multiple = (digit[j][0] ? wide : '0) | (digit[j][1] ? wide << 1 : '0);
    assign row[j] = (multiple ^ {PW{digit[j][2]}}) << (2 * j);
  end

  assign negative = PW'({digit[4][2], 1'b0, digit[3][2], 1'b0, digit[2][2], 1'b0, digit[1][2], 1'b0, digit[0][2]});

  assign total = row[0] + row[1] + row[2] + row[3] + row[4] + negative + {C, 8'd0};
  assign y = total[PW-1:8];

endmodule
