module fill_bank_write (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [3:0]       lane_write,
  input  logic [3:0][3:0]  lane_bank,
  input  logic [3:0]       lane_half,
  input  logic [3:0][7:0]  lane_address,
  input  logic [3:0][63:0] lane_data,
  output logic [15:0]      bank_wr_en,
  output logic [15:0]      bank_wr_half,
  output logic [15:0][7:0] bank_wr_addr,
  output logic [15:0][63:0] bank_wr_data
);

  // at most one lane names a bank in a cycle, so each bank register takes
  // the OR of the lanes that select it
  for (genvar b = 0; b < 16; b++) begin : g_bank
    logic [3:0] select;
    logic       half;
    logic [7:0] address;
    logic [63:0] data;

    always_comb begin
      half = 1'b0;
      address = 8'd0;
      data = 64'd0;
      for (int j = 0; j < 4; j++) begin
        select[j] = lane_write[j] && lane_bank[j] == 4'(b);
        half = half | (select[j] & lane_half[j]);
        address = address | ({8{select[j]}} & lane_address[j]);
        data = data | ({64{select[j]}} & lane_data[j]);
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        bank_wr_en[b] <= 1'b0;
      end else begin
        bank_wr_en[b] <= |select;
      end
      bank_wr_half[b] <= half;
      bank_wr_addr[b] <= address;
      bank_wr_data[b] <= data;
    end
  end

endmodule
