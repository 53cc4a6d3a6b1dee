module bank_channel (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_en,
  input  logic        rd_en,
  input  logic        rd_half,
  input  logic [7:0]  rd_addr,
  input  logic        wr_en,
  input  logic        wr_half,
  input  logic [7:0]  wr_addr,
  input  logic [63:0] wr_data,
  output logic [63:0] rd_data
);

  logic        rd_en_q;
  logic        rd_half_q;
  logic [7:0]  rd_addr_q;
  logic        wr_en_q;
  logic        wr_half_q;
  logic [7:0]  wr_addr_q;
  logic [63:0] wr_data_q;
  logic        rd_done;
  logic        rd_done_half;
  logic [1:0]  ce;
  logic [1:0]  we;
  logic [1:0][7:0]  addr;
  logic [1:0][63:0] q;
  logic        data_clock;

  // port registers, which also serve as the sram input registers
  always_ff @(posedge clk) begin
    if (reset) begin
      rd_en_q <= 1'b0;
      wr_en_q <= 1'b0;
      rd_done <= 1'b0;
    end else begin
      rd_en_q <= rd_en;
      wr_en_q <= wr_en;
      rd_done <= rd_en_q;
    end
  end

  always_ff @(posedge clk) begin
    rd_half_q <= rd_half;
    rd_addr_q <= rd_addr;
    wr_half_q <= wr_half;
    wr_addr_q <= wr_addr;
    wr_data_q <= wr_data;
    rd_done_half <= rd_half_q;
  end

  // halves
  for (genvar h = 0; h < 2; h++) begin : g_half
    assign we[h] = wr_en_q && wr_half_q == 1'(h);
    assign ce[h] = we[h] || (rd_en_q && rd_half_q == 1'(h));
    assign addr[h] = we[h] ? wr_addr_q : rd_addr_q;

    sram_256x64 u_sram (
      .clk     (clk),
      .ce_in   (ce[h]),
      .we_in   (we[h]),
      .addr_in (addr[h]),
      .wd_in   (wr_data_q),
      .rd_out  (q[h])
    );
  end

  // The macro output is only defined in the cycle after a read, so the
  // read data register is clocked only then.
  clock_gate u_data_gate (
    .clk     (clk),
    .enable  (rd_done),
    .test_en (test_en),
    .gclk    (data_clock)
  );

  always_ff @(posedge data_clock) begin
    rd_data <= rd_done_half ? q[1] : q[0];
  end

  // Checks start at the first reset of at least 8 cycles, since the state
  // before it is undefined. A shorter pulse can come out of the reset
  // pipeline's own unknown state before the first reset has passed it.
  logic checking;
  logic [3:0] reset_cycles;
  initial checking = 1'b0;
  initial reset_cycles = 4'd0;

  // the tracker never lets a read meet a write of the same half
  always_ff @(posedge clk) begin
    reset_cycles <= reset ? reset_cycles + 4'(reset_cycles != 4'd15) : 4'd0;
    if (reset && reset_cycles >= 4'd7) begin
      checking <= 1'b1;
    end
    if (!reset && checking) begin
      assert (!(rd_en_q && wr_en_q && rd_half_q == wr_half_q));
    end
  end

endmodule
