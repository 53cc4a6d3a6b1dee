module cmd_unit (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              port_reset_n,
  input  logic              scan_en,
  input  logic              cmd_valid,
  input  logic [255:0]      cmd_data,
  output logic              cmd_ready,
  input  logic [3:0]        buf_free,
  input  logic [3:0]        can_start,
  input  logic [3:0][7:0]   thr,
  input  logic [3:0][4:0]   ratio,
  output logic [3:0]        eng_cmd_valid,
  output logic [3:0][1:0]   eng_cmd_kind,
  output logic [3:0][255:0] eng_cmd_data,
  output logic [15:0]       eng_cmd_tag,
  output logic [3:0][7:0]   cfg_thr,
  output logic [3:0][4:0]   cfg_ratio,
  output logic [1:0]        status_set,
  output logic [3:0]        query_valid,
  output logic [3:0][15:0]  query_count,
  output logic [3:0][1:0]   query_mask,
  output logic [3:0]        query_next_valid,
  output logic [3:0][15:0]  query_next_count,
  output logic [3:0][1:0]   query_next_mask,
  input  logic [3:0]        query_done
);

  localparam logic [3:0] OPCODE_LOAD = 4'd1;
  localparam logic [3:0] OPCODE_START = 4'd2;

  logic             beat_valid;
  logic [31:0]      beat;
  logic             beat_ready;
  logic [3:0]       buf_free_q;
  logic [3:0]       can_start_q;
  logic             beat_taken;
  logic             beat_data;
  logic             beat_header;
  logic [1:0]       owed;
  logic [1:0]       owed_next;
  logic [1:0]       load_engine;
  logic             header_valid;
  logic             header_valid_next;
  logic [31:0]      header;
  logic [1:0][7:0]  header_thr;
  logic [1:0][4:0]  header_ratio;
  logic [3:0]       opcode;
  logic [1:0]       header_engine;
  logic             header_pair;
  logic [1:0]       header_mask;
  logic [15:0]      header_field;
  logic             is_load;
  logic             is_start;
  logic             start_bad;
  logic             load_go;
  logic             start_go;
  logic             drop_opcode;
  logic             drop_start;
  logic             header_done;
  logic [3:0]       load_pending;
  logic [3:0]       loaded;
  logic [3:0]       engine_ready;
  logic [1:0]       queue_room;
  logic [1:0]       queue_push;
  logic [1:0]       dispatch_valid;
  logic [1:0][15:0] dispatch_count;
  logic [1:0][1:0]  dispatch_mask;
  logic [1:0][1:0][7:0] dispatch_thr;
  logic [1:0][1:0][4:0] dispatch_ratio;
  logic [1:0]       dispatch_go;
  logic [3:0]       start_to;
  logic [3:0]       load_to;
  logic [239:0]     data_high;
  logic             data_clock;
  logic [3:0][15:0] data_low;

  // The upper query bits only load while ready is high and are kept for the
  // cycle after, when they go out to the engine.
  clock_gate u_data_gate (
    .clk     (clk),
    .enable  (cmd_ready),
    .test_en (scan_en),
    .gclk    (data_clock)
  );

  always_ff @(posedge data_clock) begin
    data_high <= cmd_data[255:16];
  end

  always_ff @(posedge clk) begin
    beat_valid <= cmd_valid;
    beat <= cmd_data[31:0];
    beat_ready <= cmd_ready;
    buf_free_q <= buf_free;
    can_start_q <= can_start;
  end

  // A beat is data while the open load still owes beats, otherwise a header.
  // Data beats are only accepted once their load has been let through, so
  // they go to the engine at once and only headers need a buffer.
  assign beat_taken = beat_valid && beat_ready;
  assign beat_data = beat_taken && owed != 2'd0;
  assign beat_header = beat_taken && owed == 2'd0;

  // header decode
  assign opcode = header[3:0];
  assign header_engine = header[5:4];
  assign header_pair = header[4];
  assign header_mask = header[9:8];
  assign header_field = header[31:16];
  assign is_load = opcode == OPCODE_LOAD;
  assign is_start = opcode == OPCODE_START;
  assign start_bad = header_mask == 2'd0 || header_field == 16'd0;

  assign load_go = header_valid && is_load && buf_free_q[header_engine] && !load_pending[header_engine];
  assign start_go = header_valid && is_start && !start_bad && queue_room[header_pair];
  assign drop_opcode = header_valid && !is_load && !is_start;
  assign drop_start = header_valid && is_start && start_bad;
  assign header_done = load_go || start_go || drop_opcode || drop_start;

  assign owed_next = load_go ? 2'd2 : owed - 2'(beat_data);
  assign header_valid_next = beat_header || (header_valid && !header_done);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      owed <= 2'd0;
      header_valid <= 1'b0;
      status_set <= 2'd0;
    end else begin
      owed <= owed_next;
      header_valid <= header_valid_next;
      status_set <= {drop_start, drop_opcode};
    end
  end

  // The threshold and ratio of a start are copied as its header leaves the
  // port, so a ring write applies to every start taken after its response.
  always_ff @(posedge clk) begin
    if (beat_header) begin
      header <= beat[31:0];
      header_thr <= beat[4] ? {thr[3], thr[2]} : {thr[1], thr[0]};
      header_ratio <= beat[4] ? {ratio[3], ratio[2]} : {ratio[1], ratio[0]};
    end
    if (load_go) begin
      load_engine <= header_engine;
    end
  end

  // Ready is high at most every other edge. The beat of the coming edge is
  // not known here, so this leaves a cycle to find a header and hold the
  // port, and it keeps a data beat in the upper query bits for the cycle in
  // which it goes to the engine.
  always_ff @(posedge clk) begin
    if (!reset_n || !port_reset_n) begin
      cmd_ready <= 1'b0;
    end else begin
      cmd_ready <= !header_valid_next && !cmd_ready;
    end
  end

  // start queues, one for each pair
  for (genvar p = 0; p < 2; p++) begin : g_pair
    assign queue_push[p] = start_go && header_pair == 1'(p);

    cmd_start_queue u_queue (
      .clk            (clk),
      .reset_n        (reset_n),
      .scan_en        (scan_en),
      .room           (queue_room[p]),
      .push           (queue_push[p]),
      .push_count     (header_field),
      .push_mask      (header_mask),
      .push_thr       (header_thr),
      .push_ratio     (header_ratio),
      .dispatch_valid (dispatch_valid[p]),
      .dispatch_count (dispatch_count[p]),
      .dispatch_mask  (dispatch_mask[p]),
      .dispatch_thr   (dispatch_thr[p]),
      .dispatch_ratio (dispatch_ratio[p]),
      .dispatch_take  (dispatch_go[p]),
      .stream_valid   (query_valid[2*p+1:2*p]),
      .stream_count   (query_count[2*p+1:2*p]),
      .stream_mask    (query_mask[2*p+1:2*p]),
      .next_valid     (query_next_valid[2*p+1:2*p]),
      .next_count     (query_next_count[2*p+1:2*p]),
      .next_mask      (query_next_mask[2*p+1:2*p]),
      .stream_done    (query_done[2*p+1:2*p])
    );

    assign dispatch_go[p] = dispatch_valid[p] && (!dispatch_mask[p][0] || engine_ready[2*p]) && (!dispatch_mask[p][1] || engine_ready[2*p+1]);
  end

  // engine status
  for (genvar e = 0; e < 4; e++) begin : g_engine
    assign engine_ready[e] = loaded[e] && !load_pending[e] && can_start_q[e];
    assign start_to[e] = dispatch_go[e/2] && dispatch_mask[e/2][e%2];
    assign load_to[e] = beat_data && load_engine == 2'(e);

    // the engine shows a load on buf_free a few cycles after its beats
    // arrive, so the spine keeps its own flag until then
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        load_pending[e] <= 1'b0;
        loaded[e] <= 1'b0;
      end else begin
        if (load_go && header_engine == 2'(e)) begin
          load_pending[e] <= 1'b1;
        end else if (!buf_free_q[e]) begin
          load_pending[e] <= 1'b0;
        end
        if (start_to[e]) begin
          loaded[e] <= 1'b0;
        end else if (load_to[e] && owed == 2'd1) begin
          loaded[e] <= 1'b1;
        end
      end
    end

    // command registers at the partition port
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        eng_cmd_valid[e] <= 1'b0;
      end else begin
        eng_cmd_valid[e] <= start_to[e] || load_to[e];
      end
    end

    always_ff @(posedge clk) begin
      if (start_to[e]) begin
        eng_cmd_kind[e] <= 2'd2;
        data_low[e] <= dispatch_count[e/2];
        cfg_thr[e] <= dispatch_thr[e/2][e%2];
        cfg_ratio[e] <= dispatch_ratio[e/2][e%2];
      end else if (load_to[e]) begin
        eng_cmd_kind[e] <= owed == 2'd2 ? 2'd0 : 2'd1;
        data_low[e] <= beat[15:0];
      end
    end

    assign eng_cmd_data[e] = {data_high, data_low[e]};
  end

  // the upper query bits are shared by the four engines and only qualified
  // by each engine's valid
  always_ff @(posedge clk) begin
    if (load_go) begin
      eng_cmd_tag <= header_field;
    end
  end

endmodule
