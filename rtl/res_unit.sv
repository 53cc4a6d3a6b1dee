module res_unit (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              port_reset_n,
  input  logic              scan_en,
  input  logic [3:0]        eng_res_valid,
  input  logic [3:0][127:0] eng_res_data,
  output logic [3:0]        eng_res_ready,
  output logic              res_valid,
  input  logic              res_ready,
  output logic [255:0]      res_data,
  output logic              token_valid,
  output logic [1:0]        token_engine,
  output logic [15:0]       token_count
);

  logic [3:0]         available;
  logic [3:0][255:0]  beat;
  logic [3:0]         pop;
  logic               active;
  logic [1:0]         current;
  logic [3:0]         priority_mask;
  logic [2:0]         beat_index;
  logic [3:0]         masked;
  logic [3:0]         pick;
  logic [3:0]         pick_onehot;
  logic [1:0]         pick_engine;
  logic [1:0]         source;
  logic               next_valid;
  logic [255:0]       next_data;
  logic               advance;
  logic               data_clock;
  logic               res_header;
  logic               ready_q;
  logic               shown_valid;
  logic               shown_header;

  for (genvar e = 0; e < 4; e++) begin : g_engine
    res_buffer u_buffer (
      .clk           (clk),
      .reset_n       (reset_n),
      .scan_en       (scan_en),
      .eng_res_valid (eng_res_valid[e]),
      .eng_res_data  (eng_res_data[e]),
      .eng_res_ready (eng_res_ready[e]),
      .beat_valid    (available[e]),
      .beat_data     (beat[e]),
      .beat_pop      (pop[e])
    );
  end

  // round robin among the engines with a beat ready, at result boundaries
  assign masked = available & priority_mask;
  assign pick = masked != 4'd0 ? masked : available;
  assign pick_onehot = pick & (~pick + 4'd1);

  always_comb begin
    pick_engine = 2'd0;
    for (int e = 0; e < 4; e++) begin
      if (pick_onehot[e]) begin
        pick_engine = 2'(e);
      end
    end
  end

  assign source = active ? current : pick_engine;
  assign next_valid = active ? available[current] : available != 4'd0;

  always_comb begin
    next_data = beat[source];
    if (beat_index == 3'd0) begin
      next_data[1:0] = source;
    end
  end

  // The output register moves whenever it is empty or taken at this edge.
  // This is the one place where res_ready is used before its register,
  // because a registered ready cannot stop valid in time.
  assign advance = res_ready || !res_valid;

  for (genvar e = 0; e < 4; e++) begin : g_pop
    assign pop[e] = advance && next_valid && source == 2'(e);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      res_valid <= 1'b0;
      res_header <= 1'b0;
      active <= 1'b0;
      current <= 2'd0;
      priority_mask <= 4'hf;
      beat_index <= 3'd0;
    end else if (!port_reset_n) begin
      res_valid <= 1'b0;
    end else if (advance) begin
      res_valid <= next_valid;
      res_header <= next_valid && beat_index == 3'd0;
      if (next_valid) begin
        current <= source;
        if (beat_index == 3'd6) begin
          beat_index <= 3'd0;
          active <= 1'b0;
          priority_mask <= 4'hf << (source + 2'd1);
        end else begin
          beat_index <= beat_index + 3'd1;
          active <= 1'b1;
        end
      end
    end
  end

  clock_gate u_data_gate (
    .clk     (clk),
    .enable  (advance),
    .test_en (scan_en),
    .gclk    (data_clock)
  );

  always_ff @(posedge data_clock) begin
    res_data <= next_data;
  end

  // tokens of each header that left, from the registered ready
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q <= 1'b0;
      shown_valid <= 1'b0;
      shown_header <= 1'b0;
    end else begin
      ready_q <= res_ready;
      shown_valid <= res_valid;
      shown_header <= res_header;
    end
    token_engine <= res_data[1:0];
    token_count <= res_data[111:96];
  end

  assign token_valid = ready_q && shown_valid && shown_header;

endmodule
