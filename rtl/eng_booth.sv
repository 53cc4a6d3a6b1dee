module eng_booth (
  input  logic [8:0]      factor,
  output logic [4:0][2:0] digit
);

  logic [10:0] padded;

  // radix-4 recoding of an unsigned 9-bit factor, digit = {negative, two, one}
  assign padded = {1'b0, factor, 1'b0};

  always_comb begin
    for (int j = 0; j < 5; j++) begin
      case (padded[2*j +: 3])
        3'b001, 3'b010: digit[j] = 3'b001;
        3'b011: digit[j] = 3'b010;
        3'b100: digit[j] = 3'b110;
        3'b101, 3'b110: digit[j] = 3'b101;
        default: digit[j] = 3'b000;
      endcase
    end
  end

endmodule
