module eng_walker #(
  parameter int LANES = 8,
  parameter int DELAY = 23,
  parameter int LOOK = 5
) (
  input  logic        clk,
  input  logic        reset,
  input  logic [1:0]  pair_stall,
  input  logic [1:0]  page_valid,
  input  logic [1:0]  page_half,
  input  logic [7:0]  page_bank,
  input  logic        next_valid,
  input  logic        next_buf,
  input  logic [15:0] next_count,
  output logic        walk_take,
  output logic        near_end,
  input  logic        key_credit_empty,
  input  logic        key_credit_low,
  input  logic        value_credit_empty,
  input  logic        value_credit_low,
  input  logic        value_hold,
  output logic        key_push,
  output logic        key_page_last,
  output logic [2:0]  key_meta,
  output logic        value_push,
  output logic        value_page_last,
  output logic [1:0]  req_valid,
  output logic [1:0]  req_half,
  output logic [7:0]  req_bank,
  output logic [15:0] req_addr,
  output logic [1:0]  stall_req
);

  localparam int W = 8 / LANES;
  localparam int LOOK_REQ = (LOOK + W - 1) / W;

  logic             active;
  logic             key_buf;
  logic [7:0]       key_addr;
  logic [18:0]      key_left;
  logic [2:0]       key_word;
  logic             key_first;
  logic             key_last;
  logic             pace_ok;
  logic             key_issue;
  logic             key_page_valid;
  logic [4:0]       key_page;
  logic             value_page_valid;
  logic [4:0]       value_page;
  logic [DELAY-1:0] delay_valid;
  logic [DELAY-1:0] delay_last;
  logic             due;
  logic             freeze;
  logic             key_freeze;
  logic             value_issue;
  logic [7:0]       value_addr;

  // pages in the order the tracker reports them
  eng_fifo #(.WIDTH(5), .AW(4)) u_key_pages (
    .clk        (clk),
    .reset      (reset),
    .push       (page_valid[0]),
    .push_data  ({page_bank[3:0], page_half[0]}),
    .pop        (key_issue && key_page_last),
    .head_valid (key_page_valid),
    .head_data  (key_page)
  );

  eng_fifo #(.WIDTH(5), .AW(4)) u_value_pages (
    .clk        (clk),
    .reset      (reset),
    .push       (page_valid[1]),
    .push_data  ({page_bank[7:4], page_half[1]}),
    .pop        (value_issue && value_page_last),
    .head_valid (value_page_valid),
    .head_data  (value_page)
  );

  // Every value request repeats a key request DELAY walking cycles later, so
  // its word reaches the value lanes just after the token's weight. A value
  // request that cannot go holds the whole walk, which keeps the two
  // streams aligned and the engines of a pair in step. A key stall holds the
  // key walk alone: the value requests already due finish the older tokens,
  // whose results the key lanes can be waiting for.
  assign due = delay_valid[DELAY-1];
  assign freeze = pair_stall[1] || (due && !(value_page_valid && !value_credit_empty));
  assign key_freeze = freeze || pair_stall[0];
  assign value_issue = due && !freeze;
  assign value_page_last = value_addr == 8'hff || delay_last[DELAY-1];

  assign key_last = key_left == 19'd0;
  assign key_page_last = key_addr == 8'hff || key_last;
  assign key_issue = active && !key_freeze && key_page_valid && !key_credit_empty && pace_ok;
  assign key_meta = {key_buf, key_first, key_left[18:3] == 16'd0};
  assign key_push = key_issue;
  assign value_push = value_issue;

  // The next query is announced LOOK cycles before the walk ends, which is
  // the round trip of can_start and the start through the spine, so the
  // start is here when the last request leaves.
  assign walk_take = next_valid && (!active || (key_issue && key_last));
  assign near_end = !active || key_left < 19'(LOOK_REQ);

  if (W == 1) begin : g_full_rate
    assign pace_ok = 1'b1;
  end else begin : g_half_rate
    logic key_pace;

    assign pace_ok = !key_pace;

    always_ff @(posedge clk) begin
      if (reset) begin
        key_pace <= 1'b0;
      end else if (!key_freeze) begin
        key_pace <= key_issue;
      end
    end
  end

  // key walk
  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
    end else if (walk_take) begin
      active <= 1'b1;
    end else if (key_issue && key_last) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_take) begin
      key_buf <= next_buf;
      key_addr <= 8'd0;
      key_left <= {next_count, 3'd0} - 19'd1;
      key_word <= 3'd0;
      key_first <= 1'b1;
    end else if (key_issue) begin
      key_addr <= key_addr + 8'd1;
      key_left <= key_left - 19'd1;
      key_word <= key_word + 3'd1;
      if (key_word == 3'd7) begin
        key_first <= 1'b0;
      end
    end
  end

  // value walk
  always_ff @(posedge clk) begin
    if (reset) begin
      delay_valid <= '0;
      value_addr <= 8'd0;
    end else if (!freeze) begin
      delay_valid <= {delay_valid[DELAY-2:0], key_issue};
      if (value_issue) begin
        value_addr <= delay_last[DELAY-1] ? 8'd0 : value_addr + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!freeze) begin
      delay_last <= {delay_last[DELAY-2:0], key_last};
    end
  end

  // request registers at the port
  always_ff @(posedge clk) begin
    if (reset) begin
      req_valid <= 2'b00;
      stall_req <= 2'b00;
    end else begin
      req_valid <= {value_issue, key_issue};
      stall_req <= {value_credit_low || value_hold, key_credit_low};
    end
  end

  always_ff @(posedge clk) begin
    req_half <= {value_page[0], key_page[0]};
    req_bank <= {value_page[4:1], key_page[4:1]};
    req_addr <= {value_addr, key_addr};
  end

endmodule
