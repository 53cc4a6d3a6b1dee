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

  logic [3:0]       write;
  logic [3:0][3:0]  bank;
  logic [3:0]       half;
  logic [3:0][7:0]  address;
  logic [3:0][63:0] data;
  logic [15:0][7:0] bank_wr_addr_n;
  logic [15:0][63:0] bank_wr_data_n;

  // The lane registers sit beside the fill and take the tracker's decision,
  // so the long wire to the bank registers starts at a flop and leaves only
  // the bank decode and a four-way OR.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write <= '0;
    end else begin
      write <= lane_write;
    end
    bank <= lane_bank;
    half <= lane_half;
    address <= lane_address;
    data <= lane_data;
  end

  // at most one lane names a bank in a cycle, so each bank register takes
  // the OR of the lanes that select it
  for (genvar b = 0; b < 16; b++) begin : g_bank
    logic [3:0]  select;
    logic        bank_half;
    logic [7:0]  bank_address;
    logic [63:0] bank_data;

    always_comb begin
      bank_half = 1'b0;
      bank_address = 8'd0;
      bank_data = 64'd0;
      for (int j = 0; j < 4; j++) begin
        select[j] = write[j] && bank[j] == 4'(b);
        bank_half = bank_half | (select[j] & half[j]);
        bank_address = bank_address | ({8{select[j]}} & address[j]);
        bank_data = bank_data | ({64{select[j]}} & data[j]);
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        bank_wr_en[b] <= 1'b0;
      end else begin
        bank_wr_en[b] <= |select;
      end
      bank_wr_half[b] <= bank_half;
      bank_wr_addr_n[b] <= ~bank_address;
      bank_wr_data_n[b] <= ~bank_data;
    end
  end

  // The address and data registers hold the inverted value. The library's
  // flops have only an inverted output, so the inverter of every bit is
  // saved.
  assign bank_wr_addr = ~bank_wr_addr_n;
  assign bank_wr_data = ~bank_wr_data_n;

endmodule
