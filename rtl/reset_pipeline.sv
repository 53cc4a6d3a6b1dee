module reset_pipeline (
  input  logic       clk,
  input  logic       ring_clk,
  input  logic       rst_n,
  input  logic       ring_rst_n,
  output logic       port_reset_n,
  output logic [3:0] part_reset_n,
  output logic       xbar_reset_n,
  output logic       fill_reset_n,
  output logic       cmd_reset_n,
  output logic       res_reset_n,
  output logic       regs_reset_n,
  output logic       ring_reset_core_n,
  output logic       ring_reset_n,
  output logic       core_reset_ring_n
);

  logic       core_sync_n;
  logic       core_trunk_n;
  logic [4:0] unit_branch_n;

  // core reset into clk
  sync_2ff u_core_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_sync_n)
  );

  // the port handshakes close as soon as the synchronizer sees the reset,
  // ahead of the pipeline
  assign port_reset_n = core_sync_n;

  // the partitions register their reset once more at the port, so every
  // spine unit takes one extra stage and leaves reset on the same edge
  always_ff @(posedge clk) begin
    core_trunk_n <= core_sync_n;
    part_reset_n <= {4{core_trunk_n}};
    unit_branch_n <= {5{core_trunk_n}};
    xbar_reset_n <= unit_branch_n[0];
    fill_reset_n <= unit_branch_n[1];
    cmd_reset_n <= unit_branch_n[2];
    res_reset_n <= unit_branch_n[3];
    regs_reset_n <= unit_branch_n[4];
  end

  // ring reset into clk for the handshake flops
  sync_2ff u_ring_core_sync (
    .clk (clk),
    .d   (ring_rst_n),
    .q   (ring_reset_core_n)
  );

  // ring reset into ring_clk
  sync_2ff u_ring_sync (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_reset_n)
  );

  // core reset into ring_clk for the handshake flops
  sync_2ff u_core_ring_sync (
    .clk (ring_clk),
    .d   (rst_n),
    .q   (core_reset_ring_n)
  );

endmodule
