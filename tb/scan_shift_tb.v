`timescale 1ns/1ps

module scan_shift_tb;

  localparam integer MAX_CHAINS = 6;
  localparam integer PERIOD = 10;

  reg clk = 1'b0;
  reg scan_en = 1'b1;
  reg [`CHAINS-1:0] scan_in = 0;
  wire [`CHAINS-1:0] scan_out;

  integer cycles;
  integer length [0:MAX_CHAINS-1];
  integer invert [0:MAX_CHAINS-1];
  integer compared [0:MAX_CHAINS-1];
  integer wrong [0:MAX_CHAINS-1];
  integer first_wrong [0:MAX_CHAINS-1];
  integer cycle;
  integer chain;
  integer value;
  reg expected;

  // every other input floats, which shift mode never reads
`ifdef RING_CLK
  `SCAN_TOP dut (
    .clk      (clk),
    .ring_clk (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`else
  `SCAN_TOP dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  // alternating bits, then walking ones, then a pseudo-random tail
  function pattern;
    input integer chain_index;
    input integer bit_index;
    reg [31:0] state;
    integer step;
    begin
      if (bit_index < 64) begin
        pattern = (bit_index + chain_index) % 2;
      end else if (bit_index < 192) begin
        pattern = ((bit_index - 64) % (13 + chain_index)) == 0;
      end else begin
        state = 32'h9e3779b9 ^ (bit_index * 32'h85ebca6b) ^ (chain_index * 32'hc2b2ae35);
        for (step = 0; step < 3; step = step + 1) begin
          state = state ^ (state << 13);
          state = state ^ (state >> 17);
          state = state ^ (state << 5);
        end
        pattern = state[7];
      end
    end
  endfunction

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("FAIL scan_shift_tb: no +cycles");
      $finish;
    end
    for (chain = 0; chain < `CHAINS; chain = chain + 1) begin
      length[chain] = -1;
      invert[chain] = 0;
      compared[chain] = 0;
      wrong[chain] = 0;
      first_wrong[chain] = -1;
    end
    if ($value$plusargs("length0=%d", value)) length[0] = value;
    if ($value$plusargs("length1=%d", value)) length[1] = value;
    if ($value$plusargs("length2=%d", value)) length[2] = value;
    if ($value$plusargs("length3=%d", value)) length[3] = value;
    if ($value$plusargs("length4=%d", value)) length[4] = value;
    if ($value$plusargs("length5=%d", value)) length[5] = value;
    if ($value$plusargs("invert0=%d", value)) invert[0] = value;
    if ($value$plusargs("invert1=%d", value)) invert[1] = value;
    if ($value$plusargs("invert2=%d", value)) invert[2] = value;
    if ($value$plusargs("invert3=%d", value)) invert[3] = value;
    if ($value$plusargs("invert4=%d", value)) invert[4] = value;
    if ($value$plusargs("invert5=%d", value)) invert[5] = value;

    // bit t enters before edge t and leaves a chain of n flops before edge t + n
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      for (chain = 0; chain < `CHAINS; chain = chain + 1) begin
        scan_in[chain] = pattern(chain, cycle);
      end
      #(PERIOD / 2);
      for (chain = 0; chain < `CHAINS; chain = chain + 1) begin
        if (length[chain] >= 0 && cycle >= length[chain]) begin
          expected = pattern(chain, cycle - length[chain]) ^ invert[chain][0];
          compared[chain] = compared[chain] + 1;
          if (scan_out[chain] !== expected) begin
            if (wrong[chain] == 0) begin
              first_wrong[chain] = cycle - length[chain];
            end
            wrong[chain] = wrong[chain] + 1;
          end
        end
      end
      clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
    end

    for (chain = 0; chain < `CHAINS; chain = chain + 1) begin
      if (length[chain] < 0) begin
        $display("chain %0d: no length given", chain);
      end else if (wrong[chain] != 0) begin
        $display("chain %0d: %0d bits compared, %0d wrong, first at bit %0d", chain, compared[chain], wrong[chain],
                 first_wrong[chain]);
      end else begin
        $display("chain %0d: %0d bits compared, 0 wrong", chain, compared[chain]);
      end
    end
    $finish;
  end

endmodule
