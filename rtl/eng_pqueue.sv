module eng_pqueue (
  input  logic        clk,
  input  logic        reset,
  input  logic        wr_valid,
  input  logic [15:0] wr_p,
  input  logic [7:0]  wr_alpha,
  input  logic        wr_rescale,
  input  logic        wr_first,
  input  logic        wr_last,
  output logic [2:0]  wr_id,
  output logic        v_valid,
  output logic [15:0] v_p,
  output logic        v_rescale,
  output logic        v_first,
  output logic        v_last,
  input  logic        v_pop,
  output logic        c_valid,
  output logic        c_rescale,
  output logic [7:0]  c_alpha,
  output logic [2:0]  c_id,
  input  logic        c_pop,
  input  logic        admit,
  input  logic        admit_last,
  input  logic        result_done,
  output logic        token_ok,
  output logic        last_ok
);

  logic [3:0][15:0] p;
  logic [3:0][7:0]  alpha;
  logic [3:0]       rescale;
  logic [3:0]       first;
  logic [3:0]       last;
  logic [2:0]       write_pointer;
  logic [2:0]       value_pointer;
  logic [2:0]       scan_pointer;
  logic [2:0]       free_pointer;
  logic             free;
  logic [2:0]       tokens;
  logic [1:0]       results;

  // The value lanes and the correction scan read the queue in order, each
  // with its own pointer, and an entry is free once both have passed it.
  assign free = free_pointer != value_pointer && free_pointer != scan_pointer;

  assign wr_id = write_pointer;
  assign v_valid = value_pointer != write_pointer;
  assign v_p = p[value_pointer[1:0]];
  assign v_rescale = rescale[value_pointer[1:0]];
  assign v_first = first[value_pointer[1:0]];
  assign v_last = last[value_pointer[1:0]];
  assign c_valid = scan_pointer != write_pointer;
  assign c_rescale = rescale[scan_pointer[1:0]];
  assign c_alpha = alpha[scan_pointer[1:0]];
  assign c_id = scan_pointer;

  // admission counts tokens from their first key slice until the entry is
  // free, and last tokens until their result has left
  assign token_ok = tokens < 3'd4;
  assign last_ok = results < 2'd2;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 3'd0;
      value_pointer <= 3'd0;
      scan_pointer <= 3'd0;
      free_pointer <= 3'd0;
      tokens <= 3'd0;
      results <= 2'd0;
    end else begin
      write_pointer <= write_pointer + 3'(wr_valid);
      value_pointer <= value_pointer + 3'(v_pop);
      scan_pointer <= scan_pointer + 3'(c_pop);
      free_pointer <= free_pointer + 3'(free);
      tokens <= tokens + 3'(admit) - 3'(free);
      results <= results + 2'(admit_last) - 2'(result_done);
    end
  end

  always_ff @(posedge clk) begin
    if (wr_valid) begin
      p[write_pointer[1:0]] <= wr_p;
      alpha[write_pointer[1:0]] <= wr_alpha;
      rescale[write_pointer[1:0]] <= wr_rescale;
      first[write_pointer[1:0]] <= wr_first;
      last[write_pointer[1:0]] <= wr_last;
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
      assert (!(wr_valid && write_pointer - free_pointer == 3'd4));
      assert (!(v_pop && !v_valid));
      assert (!(c_pop && !c_valid));
    end
  end

endmodule
