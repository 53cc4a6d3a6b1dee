`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CLK_HIGH = 0.471;
  localparam real CLK_LOW = 0.472;
  localparam integer RESET_CYCLES = 24;

  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg rst_n = 1'b0;
  reg ring_rst_n = 1'b0;
  reg cmd_valid = 1'b0;
  reg [255:0] cmd_data = 256'd0;
  wire cmd_ready;
  reg kv_tvalid = 1'b0;
  reg [255:0] kv_tdata = 256'd0;
  reg [31:0] kv_tkeep = 32'd0;
  wire kv_tready;
  wire res_valid;
  reg res_ready = 1'b1;
  wire [255:0] res_data;
  reg [7:0] ring_in = 8'd0;
  wire [7:0] ring_out;
  reg scan_en = 1'b0;
  reg [5:0] scan_in = 6'd0;
  wire [5:0] scan_out;

  integer idle_cycles;
  integer core_checks = 0;
  integer ring_checks = 0;
  integer unknown = 0;
  reg core_running = 1'b0;
  reg ring_running = 1'b0;

  attn_tile dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .cmd_valid  (cmd_valid),
    .cmd_ready  (cmd_ready),
    .cmd_data   (cmd_data),
    .kv_tvalid  (kv_tvalid),
    .kv_tready  (kv_tready),
    .kv_tdata   (kv_tdata),
    .kv_tkeep   (kv_tkeep),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // clocks as in the bench, ring edges drifting over the core's
  always begin
    #CLK_LOW clk = 1'b1;
    #CLK_HIGH clk = 1'b0;
  end

  initial begin
    #1.3;
    forever begin
      #2.5 ring_clk = 1'b1;
      #2.5 ring_clk = 1'b0;
    end
  end

  task report;
    input [8*48-1:0] name;
    input [255:0] value;
    begin
      if (unknown < 40) begin
        $display("unknown %0s = %b at %0.3f ns", name, value[15:0], $realtime);
      end
      unknown = unknown + 1;
    end
  endtask

  // control ports of a partition, and the data that its valid qualifies
`define CHECK_PART(part) \
      `CHECK(part.eng_res_valid) \
      `CHECK(part.eng_res_buf_free) \
      `CHECK(part.eng_res_can_start) \
      `CHECK(part.xbar_req_valid) \
      `CHECK(part.stall_req) \
      `CHECK(part.page_rel) \
      `CHECK(part.bank_rd_en) \
      `CHECK(part.bank_wr_en) \
      `CHECK(part.eng_cmd_valid) \
      `CHECK(part.page_full_valid) \
      `CHECK(part.pair_stall) \
      `CHECK(part.xbar_rsp_valid) \
      `CHECK(part.eng_res_ready) \
      `CHECK(part.rst_n) \
      `CHECK_WHEN(part.eng_res_valid, part.eng_res_data) \
      `CHECK_WHEN(part.xbar_req_valid[0], part.xbar_req_bank[3:0]) \
      `CHECK_WHEN(part.xbar_req_valid[0], part.xbar_req_addr[7:0]) \
      `CHECK_WHEN(part.xbar_req_valid[1], part.xbar_req_bank[7:4]) \
      `CHECK_WHEN(part.xbar_req_valid[1], part.xbar_req_addr[15:8])

`define CHECK(signal) \
      if ((^dut.signal) === 1'bx) report(`"signal`", dut.signal);

`define CHECK_WHEN(valid, signal) \
      if (dut.valid === 1'b1 && (^dut.signal) === 1'bx) report(`"signal`", dut.signal);

  // core outputs and the partitions' ports
  always @(posedge clk) begin
    if (core_running) begin
      core_checks = core_checks + 1;
      `CHECK(cmd_ready)
      `CHECK(kv_tready)
      `CHECK(res_valid)
      `CHECK_WHEN(res_valid, res_data)
      `CHECK_PART(u_part_sw)
      `CHECK_PART(u_part_se)
      `CHECK_PART(u_part_nw)
      `CHECK_PART(u_part_ne)
    end
  end

  always @(posedge ring_clk) begin
    if (ring_running) begin
      ring_checks = ring_checks + 1;
      `CHECK(ring_out)
    end
  end

  initial begin
    if (!$value$plusargs("idle_cycles=%d", idle_cycles)) begin
      idle_cycles = 200;
    end

    // both resets from time zero for the minimum length, 24 clk cycles
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    core_running = 1'b1;
    ring_running = 1'b1;

    repeat (idle_cycles) @(posedge clk);
    #0.1;
    $display("checked %0d clk edges and %0d ring_clk edges after the reset, %0d unknown values", core_checks, ring_checks,
             unknown);
    $display("scan_out = %b (not judged)", scan_out);
    $finish;
  end

endmodule
