module attn_tile (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [255:0] cmd_data,
  input  logic         kv_tvalid,
  output logic         kv_tready,
  input  logic [255:0] kv_tdata,
  input  logic [31:0]  kv_tkeep,
  output logic         res_valid,
  input  logic         res_ready,
  output logic [255:0] res_data,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [7:0]   ring_in,
  output logic [7:0]   ring_out,
  input  logic         scan_en,
  input  logic [5:0]   scan_in,
  output logic [5:0]   scan_out
);

  // lanes of every attn_part, reported in the LANES register
  localparam int LANES = 4;

  // resets
  logic                 port_reset_n;
  logic [3:0]           part_reset_n;
  logic                 xbar_reset_n;
  logic                 fill_reset_n;
  logic                 cmd_reset_n;
  logic                 res_reset_n;
  logic                 regs_reset_n;
  logic                 ring_reset_core_n;
  logic                 ring_reset_n;
  logic                 core_reset_ring_n;

  // banks, numbered 4p + b
  logic [15:0]          bank_rd_en;
  logic [15:0]          bank_rd_half;
  logic [15:0][7:0]     bank_rd_addr;
  logic [15:0][63:0]    bank_rd_data;
  logic [15:0]          bank_wr_en;
  logic [15:0]          bank_wr_half;
  logic [15:0][7:0]     bank_wr_addr;
  logic [15:0][63:0]    bank_wr_data;

  // read ports, numbered 2e + s for the key (s = 0) and value port of engine e
  logic [7:0]           req_valid;
  logic [7:0]           req_half;
  logic [7:0][3:0]      req_bank;
  logic [7:0][7:0]      req_addr;
  logic [7:0]           rsp_valid;
  logic [7:0][63:0]     rsp_data;

  // engines
  logic [3:0]           eng_cmd_valid;
  logic [3:0][1:0]      eng_cmd_kind;
  logic [3:0][255:0]    eng_cmd_data;
  logic [15:0]          eng_cmd_tag;
  logic [3:0][7:0]      cfg_thr;
  logic [3:0][4:0]      cfg_ratio;
  logic [3:0]           eng_res_valid;
  logic [3:0][127:0]    eng_res_data;
  logic [3:0]           eng_res_ready;
  logic [3:0]           eng_res_buf_free;
  logic [3:0]           eng_res_can_start;
  logic [3:0][1:0]      page_full_valid;
  logic [3:0][1:0]      page_full_half;
  logic [3:0][1:0][3:0] page_full_bank;
  logic [3:0][1:0]      page_rel;
  logic [3:0][1:0]      stall_req;
  logic [1:0][1:0]      pair_stall;
  logic [3:0][3:0]      part_scan_out;

  // fill
  logic                 head_valid;
  logic [3:0][63:0]     head_data;
  logic [3:0]           head_keep;
  logic                 head_pop;
  logic [3:0]           lane_write;
  logic [3:0][3:0]      lane_bank;
  logic [3:0]           lane_half;
  logic [3:0][7:0]      lane_address;

  // command to tracker
  logic [3:0]           query_valid;
  logic [3:0][15:0]     query_count;
  logic [3:0][1:0]      query_mask;
  logic [3:0]           query_next_valid;
  logic [3:0][15:0]     query_next_count;
  logic [3:0][1:0]      query_next_mask;
  logic [3:0]           query_done;

  // registers and ring
  logic [3:0][7:0]      thr;
  logic [3:0][4:0]      ratio;
  logic [3:0][15:0]     bankmap;
  logic [3:0][7:0]      slothalf;
  logic [31:0]          slot_busy;
  logic [31:0][1:0]     slot_owner;
  logic [1:0]           status_set;
  logic                 token_valid;
  logic [1:0]           token_engine;
  logic [15:0]          token_count;
  logic                 request_toggle;
  logic [7:0]           request_address;
  logic                 request_write;
  logic [15:0]          request_data;
  logic                 ack_toggle;
  logic [15:0]          response_data;
  logic                 response_error;
  logic                 access_valid;
  logic                 access_write;
  logic [7:0]           access_address;
  logic [15:0]          access_data;
  logic [15:0]          read_data;
  logic                 access_error;

  // partitions
  attn_part u_part_sw (
    .clk               (clk),
    .rst_n             (part_reset_n[0]),
    .bank_rd_en        (bank_rd_en[3:0]),
    .bank_rd_half      (bank_rd_half[3:0]),
    .bank_rd_addr      (bank_rd_addr[3:0]),
    .bank_rd_data      (bank_rd_data[3:0]),
    .bank_wr_en        (bank_wr_en[3:0]),
    .bank_wr_half      (bank_wr_half[3:0]),
    .bank_wr_addr      (bank_wr_addr[3:0]),
    .bank_wr_data      (bank_wr_data[3:0]),
    .xbar_req_valid    (req_valid[1:0]),
    .xbar_req_half     (req_half[1:0]),
    .xbar_req_bank     (req_bank[1:0]),
    .xbar_req_addr     (req_addr[1:0]),
    .xbar_rsp_valid    (rsp_valid[1:0]),
    .xbar_rsp_data     (rsp_data[1:0]),
    .eng_cmd_valid     (eng_cmd_valid[0]),
    .eng_cmd_kind      (eng_cmd_kind[0]),
    .eng_cmd_data      (eng_cmd_data[0]),
    .eng_cmd_tag       (eng_cmd_tag),
    .eng_res_valid     (eng_res_valid[0]),
    .eng_res_data      (eng_res_data[0]),
    .eng_res_ready     (eng_res_ready[0]),
    .eng_res_buf_free  (eng_res_buf_free[0]),
    .eng_res_can_start (eng_res_can_start[0]),
    .page_full_valid   (page_full_valid[0]),
    .page_full_half    (page_full_half[0]),
    .page_full_bank    (page_full_bank[0]),
    .page_rel          (page_rel[0]),
    .pair_stall        (pair_stall[0]),
    .stall_req         (stall_req[0]),
    .cfg_thr           (cfg_thr[0]),
    .cfg_ratio         (cfg_ratio[0]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3:0]),
    .scan_out          (part_scan_out[0])
  );

  attn_part u_part_se (
    .clk               (clk),
    .rst_n             (part_reset_n[1]),
    .bank_rd_en        (bank_rd_en[7:4]),
    .bank_rd_half      (bank_rd_half[7:4]),
    .bank_rd_addr      (bank_rd_addr[7:4]),
    .bank_rd_data      (bank_rd_data[7:4]),
    .bank_wr_en        (bank_wr_en[7:4]),
    .bank_wr_half      (bank_wr_half[7:4]),
    .bank_wr_addr      (bank_wr_addr[7:4]),
    .bank_wr_data      (bank_wr_data[7:4]),
    .xbar_req_valid    (req_valid[3:2]),
    .xbar_req_half     (req_half[3:2]),
    .xbar_req_bank     (req_bank[3:2]),
    .xbar_req_addr     (req_addr[3:2]),
    .xbar_rsp_valid    (rsp_valid[3:2]),
    .xbar_rsp_data     (rsp_data[3:2]),
    .eng_cmd_valid     (eng_cmd_valid[1]),
    .eng_cmd_kind      (eng_cmd_kind[1]),
    .eng_cmd_data      (eng_cmd_data[1]),
    .eng_cmd_tag       (eng_cmd_tag),
    .eng_res_valid     (eng_res_valid[1]),
    .eng_res_data      (eng_res_data[1]),
    .eng_res_ready     (eng_res_ready[1]),
    .eng_res_buf_free  (eng_res_buf_free[1]),
    .eng_res_can_start (eng_res_can_start[1]),
    .page_full_valid   (page_full_valid[1]),
    .page_full_half    (page_full_half[1]),
    .page_full_bank    (page_full_bank[1]),
    .page_rel          (page_rel[1]),
    .pair_stall        (pair_stall[0]),
    .stall_req         (stall_req[1]),
    .cfg_thr           (cfg_thr[1]),
    .cfg_ratio         (cfg_ratio[1]),
    .scan_en           (scan_en),
    .scan_in           (part_scan_out[0]),
    .scan_out          (part_scan_out[1])
  );

  attn_part u_part_nw (
    .clk               (clk),
    .rst_n             (part_reset_n[2]),
    .bank_rd_en        (bank_rd_en[11:8]),
    .bank_rd_half      (bank_rd_half[11:8]),
    .bank_rd_addr      (bank_rd_addr[11:8]),
    .bank_rd_data      (bank_rd_data[11:8]),
    .bank_wr_en        (bank_wr_en[11:8]),
    .bank_wr_half      (bank_wr_half[11:8]),
    .bank_wr_addr      (bank_wr_addr[11:8]),
    .bank_wr_data      (bank_wr_data[11:8]),
    .xbar_req_valid    (req_valid[5:4]),
    .xbar_req_half     (req_half[5:4]),
    .xbar_req_bank     (req_bank[5:4]),
    .xbar_req_addr     (req_addr[5:4]),
    .xbar_rsp_valid    (rsp_valid[5:4]),
    .xbar_rsp_data     (rsp_data[5:4]),
    .eng_cmd_valid     (eng_cmd_valid[2]),
    .eng_cmd_kind      (eng_cmd_kind[2]),
    .eng_cmd_data      (eng_cmd_data[2]),
    .eng_cmd_tag       (eng_cmd_tag),
    .eng_res_valid     (eng_res_valid[2]),
    .eng_res_data      (eng_res_data[2]),
    .eng_res_ready     (eng_res_ready[2]),
    .eng_res_buf_free  (eng_res_buf_free[2]),
    .eng_res_can_start (eng_res_can_start[2]),
    .page_full_valid   (page_full_valid[2]),
    .page_full_half    (page_full_half[2]),
    .page_full_bank    (page_full_bank[2]),
    .page_rel          (page_rel[2]),
    .pair_stall        (pair_stall[1]),
    .stall_req         (stall_req[2]),
    .cfg_thr           (cfg_thr[2]),
    .cfg_ratio         (cfg_ratio[2]),
    .scan_en           (scan_en),
    .scan_in           (part_scan_out[1]),
    .scan_out          (part_scan_out[2])
  );

  attn_part u_part_ne (
    .clk               (clk),
    .rst_n             (part_reset_n[3]),
    .bank_rd_en        (bank_rd_en[15:12]),
    .bank_rd_half      (bank_rd_half[15:12]),
    .bank_rd_addr      (bank_rd_addr[15:12]),
    .bank_rd_data      (bank_rd_data[15:12]),
    .bank_wr_en        (bank_wr_en[15:12]),
    .bank_wr_half      (bank_wr_half[15:12]),
    .bank_wr_addr      (bank_wr_addr[15:12]),
    .bank_wr_data      (bank_wr_data[15:12]),
    .xbar_req_valid    (req_valid[7:6]),
    .xbar_req_half     (req_half[7:6]),
    .xbar_req_bank     (req_bank[7:6]),
    .xbar_req_addr     (req_addr[7:6]),
    .xbar_rsp_valid    (rsp_valid[7:6]),
    .xbar_rsp_data     (rsp_data[7:6]),
    .eng_cmd_valid     (eng_cmd_valid[3]),
    .eng_cmd_kind      (eng_cmd_kind[3]),
    .eng_cmd_data      (eng_cmd_data[3]),
    .eng_cmd_tag       (eng_cmd_tag),
    .eng_res_valid     (eng_res_valid[3]),
    .eng_res_data      (eng_res_data[3]),
    .eng_res_ready     (eng_res_ready[3]),
    .eng_res_buf_free  (eng_res_buf_free[3]),
    .eng_res_can_start (eng_res_can_start[3]),
    .page_full_valid   (page_full_valid[3]),
    .page_full_half    (page_full_half[3]),
    .page_full_bank    (page_full_bank[3]),
    .page_rel          (page_rel[3]),
    .pair_stall        (pair_stall[1]),
    .stall_req         (stall_req[3]),
    .cfg_thr           (cfg_thr[3]),
    .cfg_ratio         (cfg_ratio[3]),
    .scan_en           (scan_en),
    .scan_in           (part_scan_out[2]),
    .scan_out          (part_scan_out[3])
  );

  // the spine's own chains are stitched in by the flow
  assign scan_out = {2'b00, part_scan_out[3]};

  // spine
  reset_pipeline u_reset (
    .clk               (clk),
    .ring_clk          (ring_clk),
    .rst_n             (rst_n),
    .ring_rst_n        (ring_rst_n),
    .port_reset_n      (port_reset_n),
    .part_reset_n      (part_reset_n),
    .xbar_reset_n      (xbar_reset_n),
    .fill_reset_n      (fill_reset_n),
    .cmd_reset_n       (cmd_reset_n),
    .res_reset_n       (res_reset_n),
    .regs_reset_n      (regs_reset_n),
    .ring_reset_core_n (ring_reset_core_n),
    .ring_reset_n      (ring_reset_n),
    .core_reset_ring_n (core_reset_ring_n)
  );

  xbar_unit u_xbar (
    .clk          (clk),
    .reset_n      (xbar_reset_n),
    .scan_en      (scan_en),
    .req_valid    (req_valid),
    .req_half     (req_half),
    .req_bank     (req_bank),
    .req_addr     (req_addr),
    .bank_rd_en   (bank_rd_en),
    .bank_rd_half (bank_rd_half),
    .bank_rd_addr (bank_rd_addr),
    .bank_rd_data (bank_rd_data),
    .rsp_valid    (rsp_valid),
    .rsp_data     (rsp_data)
  );

  fill_buffer u_fill (
    .clk          (clk),
    .reset_n      (fill_reset_n),
    .port_reset_n (port_reset_n),
    .scan_en      (scan_en),
    .kv_tvalid    (kv_tvalid),
    .kv_tdata     (kv_tdata),
    .kv_tkeep     (kv_tkeep),
    .kv_tready    (kv_tready),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .head_keep    (head_keep),
    .head_pop     (head_pop)
  );

  tracker_unit u_tracker (
    .clk              (clk),
    .reset_n          (fill_reset_n),
    .scan_en          (scan_en),
    .head_valid       (head_valid),
    .head_keep        (head_keep),
    .head_pop         (head_pop),
    .lane_write       (lane_write),
    .lane_bank        (lane_bank),
    .lane_half        (lane_half),
    .lane_address     (lane_address),
    .bankmap          (bankmap),
    .slothalf         (slothalf),
    .slot_busy        (slot_busy),
    .slot_owner       (slot_owner),
    .query_valid      (query_valid),
    .query_count      (query_count),
    .query_mask       (query_mask),
    .query_next_valid (query_next_valid),
    .query_next_count (query_next_count),
    .query_next_mask  (query_next_mask),
    .query_done       (query_done),
    .page_full_valid  (page_full_valid),
    .page_full_half   (page_full_half),
    .page_full_bank   (page_full_bank),
    .page_rel         (page_rel)
  );

  fill_bank_write u_bank_write (
    .clk          (clk),
    .reset_n      (fill_reset_n),
    .lane_write   (lane_write),
    .lane_bank    (lane_bank),
    .lane_half    (lane_half),
    .lane_address (lane_address),
    .lane_data    (head_data),
    .bank_wr_en   (bank_wr_en),
    .bank_wr_half (bank_wr_half),
    .bank_wr_addr (bank_wr_addr),
    .bank_wr_data (bank_wr_data)
  );

  cmd_unit u_cmd (
    .clk              (clk),
    .reset_n          (cmd_reset_n),
    .port_reset_n     (port_reset_n),
    .scan_en          (scan_en),
    .cmd_valid        (cmd_valid),
    .cmd_data         (cmd_data),
    .cmd_ready        (cmd_ready),
    .buf_free         (eng_res_buf_free),
    .can_start        (eng_res_can_start),
    .thr              (thr),
    .ratio            (ratio),
    .eng_cmd_valid    (eng_cmd_valid),
    .eng_cmd_kind     (eng_cmd_kind),
    .eng_cmd_data     (eng_cmd_data),
    .eng_cmd_tag      (eng_cmd_tag),
    .cfg_thr          (cfg_thr),
    .cfg_ratio        (cfg_ratio),
    .status_set       (status_set),
    .query_valid      (query_valid),
    .query_count      (query_count),
    .query_mask       (query_mask),
    .query_next_valid (query_next_valid),
    .query_next_count (query_next_count),
    .query_next_mask  (query_next_mask),
    .query_done       (query_done)
  );

  spine_stall u_stall (
    .clk        (clk),
    .reset_n    (cmd_reset_n),
    .stall_req  (stall_req),
    .pair_stall (pair_stall)
  );

  res_unit u_res (
    .clk           (clk),
    .reset_n       (res_reset_n),
    .port_reset_n  (port_reset_n),
    .scan_en       (scan_en),
    .eng_res_valid (eng_res_valid),
    .eng_res_data  (eng_res_data),
    .eng_res_ready (eng_res_ready),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .token_valid   (token_valid),
    .token_engine  (token_engine),
    .token_count   (token_count)
  );

  spine_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk            (clk),
    .reset_n        (regs_reset_n),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_data    (access_data),
    .read_data      (read_data),
    .access_error   (access_error),
    .status_set     (status_set),
    .token_valid    (token_valid),
    .token_engine   (token_engine),
    .token_count    (token_count),
    .thr            (thr),
    .ratio          (ratio),
    .bankmap        (bankmap),
    .slothalf       (slothalf),
    .slot_busy      (slot_busy),
    .slot_owner     (slot_owner)
  );

  ring_port u_ring_port (
    .clk             (clk),
    .reset_n         (regs_reset_n),
    .ring_reset_n    (ring_reset_core_n),
    .request_toggle  (request_toggle),
    .request_address (request_address),
    .request_write   (request_write),
    .request_data    (request_data),
    .ack_toggle      (ack_toggle),
    .response_data   (response_data),
    .response_error  (response_error),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_data     (access_data),
    .read_data       (read_data),
    .access_error    (access_error)
  );

  ring_node u_ring (
    .ring_clk        (ring_clk),
    .ring_reset_n    (ring_reset_n),
    .core_reset_n    (core_reset_ring_n),
    .ring_in         (ring_in),
    .ring_out        (ring_out),
    .request_toggle  (request_toggle),
    .request_address (request_address),
    .request_write   (request_write),
    .request_data    (request_data),
    .ack_toggle      (ack_toggle),
    .response_data   (response_data),
    .response_error  (response_error)
  );

endmodule
