module spine_stall (
  input  logic            clk,
  input  logic            reset_n,
  input  logic [3:0][1:0] stall_req,
  output logic [1:0][1:0] pair_stall
);

  logic [3:0][1:0] stall_q;

  // one register for each pair drives both of its partitions
  always_ff @(posedge clk) begin
    stall_q <= stall_req;
    if (!reset_n) begin
      pair_stall <= '0;
    end else begin
      pair_stall[0] <= stall_q[0] | stall_q[1];
      pair_stall[1] <= stall_q[2] | stall_q[3];
    end
  end

endmodule
