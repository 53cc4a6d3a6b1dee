module eng_rspbuf #(
  parameter int META_W = 3
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              test_en,
  input  logic              push,
  input  logic              push_page_last,
  input  logic [META_W-1:0] push_meta,
  input  logic              arrive,
  input  logic [63:0]       arrive_data,
  input  logic              take,
  output logic              head_valid,
  output logic [63:0]       head_data,
  output logic [META_W-1:0] head_meta,
  output logic              credit_empty,
  output logic              credit_low,
  output logic              page_release
);

  logic [15:0][63:0]     word;
  logic [15:0]           word_clock;
  logic [15:0][META_W-1:0] meta;
  logic [15:0]           page_last;
  logic [4:0]            request_pointer;
  logic [4:0]            arrive_pointer;
  logic [4:0]            take_pointer;
  logic [4:0]            outstanding;
  logic                  stored;
  logic [15:0]           take_select;
  logic [63:0]           stored_data;

  // One pointer space in request order, since words return in order. Fewer
  // than four credits after this cycle (more than twelve words outstanding)
  // is decoded from the counter, so the late take strobe only drives the
  // final select.
  assign credit_empty = outstanding == 5'd16;

  always_comb begin
    if (push && !take) begin
      credit_low = outstanding >= 5'd12;
    end else if (take && !push) begin
      credit_low = outstanding >= 5'd14;
    end else begin
      credit_low = outstanding >= 5'd13;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      request_pointer <= 5'd0;
      arrive_pointer <= 5'd0;
      take_pointer <= 5'd0;
      outstanding <= 5'd0;
      take_select <= 16'd1;
      page_release <= 1'b0;
    end else begin
      request_pointer <= request_pointer + 5'(push);
      arrive_pointer <= arrive_pointer + 5'(arrive);
      take_pointer <= take_pointer + 5'(take);
      outstanding <= outstanding + 5'(push) - 5'(take);
      if (take) begin
        take_select <= {take_select[14:0], take_select[15]};
      end
      page_release <= arrive && page_last[arrive_pointer[3:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      meta[request_pointer[3:0]] <= push_meta;
      page_last[request_pointer[3:0]] <= push_page_last;
    end
  end

  // data entries, written once per sixteen words
  for (genvar i = 0; i < 16; i++) begin : g_word
    logic [63:0] word_q;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (arrive && arrive_pointer[3:0] == 4'(i)),
      .test_en (test_en),
      .gclk    (word_clock[i])
    );

    always_ff @(posedge word_clock[i]) begin
      word_q <= arrive_data;
    end

    assign word[i] = word_q;
  end

  // an arriving word goes straight to the lanes when the buffer is empty
  assign stored = arrive_pointer != take_pointer;
  assign head_valid = stored || arrive;
  always_comb begin
    stored_data = 64'd0;
    head_meta = '0;
    for (int i = 0; i < 16; i++) begin
      stored_data = stored_data | (word[i] & {64{take_select[i]}});
      head_meta = head_meta | (meta[i] & {META_W{take_select[i]}});
    end
  end

  assign head_data = stored ? stored_data : arrive_data;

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
      assert (!(arrive && arrive_pointer == request_pointer));
      assert (!(take && !head_valid));
      assert (!(push && credit_empty));
    end
  end

endmodule
