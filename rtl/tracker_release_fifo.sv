module tracker_release_fifo (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       scan_en,
  input  logic       push,
  input  logic [4:0] push_half,
  input  logic       pop,
  output logic [4:0] head_half,
  output logic [3:0] occupancy
);

  logic [7:0][4:0] entry;
  logic [2:0]      write_pointer;
  logic [2:0]      read_pointer;

  assign head_half = entry[read_pointer];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      occupancy <= 4'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      occupancy <= occupancy + 4'(push) - 4'(pop);
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic       entry_clock;
    logic [4:0] stored;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (push && write_pointer == 3'(i)),
      .test_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= push_half;
    end

    assign entry[i] = stored;
  end

endmodule
