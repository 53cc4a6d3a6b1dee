module xbar_half (
  input  logic             clk,
  input  logic [7:0][63:0] bank_rd_data,
  input  logic [7:0][7:0]  select,
  output logic [7:0][63:0] port_data
);

  logic [7:0][63:0] bank_data;
  logic [7:0][63:0] port_data_n;

  // bank data registers at the partition ports
  always_ff @(posedge clk) begin
    bank_data <= bank_rd_data;
  end

  // A port that reads no bank of this half selects nothing and gives zero,
  // so the final select between the halves is an OR.
  for (genvar p = 0; p < 8; p++) begin : g_port
    logic [63:0] data;

    always_comb begin
      data = 64'd0;
      for (int b = 0; b < 8; b++) begin
        data = data | ({64{select[p][b]}} & bank_data[b]);
      end
    end

    always_ff @(posedge clk) begin
      port_data_n[p] <= ~data;
    end
  end

  // The port registers hold the inverted word. The library's flops have
  // only an inverted output, so the inverter of every bit is saved.
  assign port_data = ~port_data_n;

endmodule
