module eng_fifo #(
  parameter int WIDTH = 5,
  parameter int AW = 4
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int DEPTH = 1 << AW;

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [AW:0]                 write_pointer;
  logic [AW:0]                 read_pointer;

  assign head_valid = write_pointer != read_pointer;
  assign head_data = entry[read_pointer[AW-1:0]];

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer[AW-1:0]] <= push_data;
    end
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
      assert (!(push && !pop && write_pointer == {~read_pointer[AW], read_pointer[AW-1:0]}));
      assert (!(pop && !head_valid));
    end
  end

endmodule
