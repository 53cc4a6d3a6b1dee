module xbar_unit (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,
  input  logic [7:0]        req_valid,
  input  logic [7:0]        req_half,
  input  logic [7:0][3:0]   req_bank,
  input  logic [7:0][7:0]   req_addr,
  output logic [15:0]       bank_rd_en,
  output logic [15:0]       bank_rd_half,
  output logic [15:0][7:0]  bank_rd_addr,
  input  logic [15:0][63:0] bank_rd_data,
  output logic [7:0]        rsp_valid,
  output logic [7:0][63:0]  rsp_data
);

  // read port p is port p % 2 (key, value) of engine p / 2
  logic [7:0]       head_valid;
  logic [7:0]       head_half;
  logic [7:0][3:0]  head_bank;
  logic [7:0][7:0]  head_addr;
  logic [7:0]       grant;
  logic [7:0]       valid_2;
  logic [7:0][3:0]  bank_2;
  logic [7:0]       valid_3;
  logic [7:0][3:0]  bank_3;
  logic [7:0]       valid_4;
  logic [7:0][3:0]  bank_4;
  logic [7:0]       valid_5;
  logic [7:0][3:0]  bank_5;
  logic [7:0]       valid_6;
  logic [7:0][7:0]  select_south;
  logic [7:0][7:0]  select_north;
  logic [7:0]       valid_7;
  logic [7:0][63:0] data_south;
  logic [7:0][63:0] data_north;
  logic [7:0][63:0] rsp_data_n;

  // cycle 1, request queues at the middle of the spine
  for (genvar p = 0; p < 8; p++) begin : g_queue
    xbar_queue u_queue (
      .clk        (clk),
      .reset_n    (reset_n),
      .scan_en    (scan_en),
      .req_valid  (req_valid[p]),
      .req_half   (req_half[p]),
      .req_bank   (req_bank[p]),
      .req_addr   (req_addr[p]),
      .head_valid (head_valid[p]),
      .head_half  (head_half[p]),
      .head_bank  (head_bank[p]),
      .head_addr  (head_addr[p]),
      .grant      (grant[p])
    );
  end

  // cycle 2, grant and bank command registers
  xbar_grant u_grant (
    .clk          (clk),
    .reset_n      (reset_n),
    .head_valid   (head_valid),
    .head_half    (head_half),
    .head_bank    (head_bank),
    .head_addr    (head_addr),
    .grant        (grant),
    .bank_rd_en   (bank_rd_en),
    .bank_rd_half (bank_rd_half),
    .bank_rd_addr (bank_rd_addr),
    .route_valid  (valid_2),
    .route_bank   (bank_2)
  );

  // cycles 3 to 5 in the bank's partition
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_3 <= 8'd0;
      valid_4 <= 8'd0;
      valid_5 <= 8'd0;
      valid_6 <= 8'd0;
      valid_7 <= 8'd0;
      rsp_valid <= 8'd0;
    end else begin
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      valid_5 <= valid_4;
      valid_6 <= valid_5;
      valid_7 <= valid_6;
      rsp_valid <= valid_7;
    end
    bank_3 <= bank_2;
    bank_4 <= bank_3;
    bank_5 <= bank_4;
  end

  // cycle 6 selects, registered with the bank data
  for (genvar p = 0; p < 8; p++) begin : g_select
    always_ff @(posedge clk) begin
      for (int b = 0; b < 8; b++) begin
        select_south[p][b] <= valid_5[p] && bank_5[p] == 4'(b);
        select_north[p][b] <= valid_5[p] && bank_5[p] == 4'(b + 8);
      end
    end
  end

  // cycles 6 and 7, one half for banks 0 to 7 and one for banks 8 to 15
  xbar_half u_south (
    .clk          (clk),
    .bank_rd_data (bank_rd_data[7:0]),
    .select       (select_south),
    .port_data    (data_south)
  );

  xbar_half u_north (
    .clk          (clk),
    .bank_rd_data (bank_rd_data[15:8]),
    .select       (select_north),
    .port_data    (data_north)
  );

  // cycle 8, response registers beside the requesting partition, which hold
  // the inverted word like the port registers
  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      rsp_data_n[p] <= ~(data_south[p] | data_north[p]);
    end
  end

  assign rsp_data = ~rsp_data_n;

endmodule
