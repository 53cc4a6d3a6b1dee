module eng_accum #(
  parameter int LANES = 8
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     test_en,
  input  logic                     slot,
  input  logic                     add_valid,
  input  logic [32/LANES-1:0]      add_select,
  input  logic [2*LANES-1:0][23:0] add_data,
  input  logic [32/LANES-1:0]      pass_select,
  input  logic                     write_valid,
  input  logic [32/LANES-1:0]      write_select,
  input  logic [2*LANES-1:0][23:0] write_data,
  output logic [2*LANES-1:0][23:0] rd_data
);

  localparam int NRP = 32 / LANES;

  logic [NRP-1:0][2*LANES-1:0][23:0] entry;
  logic [NRP-1:0]                    pair_clock;
  logic [NRP-1:0]                    read_select;
  logic [2*LANES-1:0][23:0]          wr_data;

  // Even slots belong to the value lanes, odd slots to the correction unit.
  // Both selects arrive one-hot from registers, which keeps the read-add-write
  // loop short.
  assign read_select = slot ? pass_select : add_select;
  assign wr_data = slot ? write_data : add_data;

  always_comb begin
    rd_data = '0;
    for (int k = 0; k < NRP; k++) begin
      rd_data = rd_data | (entry[k] & {2*LANES*24{read_select[k]}});
    end
  end

  for (genvar k = 0; k < NRP; k++) begin : g_pair
    logic [2*LANES-1:0][23:0] pair_q;

    clock_gate u_gate (
      .clk     (clk),
      .enable  ((add_valid && add_select[k]) || (write_valid && write_select[k])),
      .test_en (test_en),
      .gclk    (pair_clock[k])
    );

    always_ff @(posedge pair_clock[k]) begin
      pair_q <= wr_data;
    end

    assign entry[k] = pair_q;
  end

  // Checks start at the first reset of at least 8 cycles, since the state
  // before it is undefined. A shorter pulse can come out of the reset
  // pipeline's own unknown state before the first reset has passed it.
  logic checking;
  logic [3:0] reset_cycles;
  initial checking = 1'b0;
  initial reset_cycles = 4'd0;

  always_ff @(posedge clk) begin
    reset_cycles <= reset ? reset_cycles + 4'(reset_cycles != 4'd15) : 4'd0;
    if (reset && reset_cycles >= 4'd7) begin
      checking <= 1'b1;
    end
    if (!reset && checking) begin
      assert (!(add_valid && slot));
      assert (!(write_valid && !slot));
    end
  end

endmodule
