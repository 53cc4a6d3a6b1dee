module tracker_unit (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,
  input  logic                 head_valid,
  input  logic [3:0]           head_keep,
  output logic                 head_pop,
  output logic [3:0]           lane_write,
  output logic [3:0][3:0]      lane_bank,
  output logic [3:0]           lane_half,
  output logic [3:0][7:0]      lane_address,
  input  logic [3:0][15:0]     bankmap,
  input  logic [3:0][7:0]      slothalf,
  output logic [31:0]          slot_busy,
  output logic [31:0][1:0]     slot_owner,
  input  logic [3:0]           query_valid,
  input  logic [3:0][15:0]     query_count,
  input  logic [3:0][1:0]      query_mask,
  input  logic [3:0]           query_next_valid,
  input  logic [3:0][15:0]     query_next_count,
  input  logic [3:0][1:0]      query_next_mask,
  output logic [3:0]           query_done,
  output logic [3:0][1:0]      page_full_valid,
  output logic [3:0][1:0]      page_full_half,
  output logic [3:0][1:0][3:0] page_full_bank,
  input  logic [3:0][1:0]      page_rel
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] OPEN = 2'd1;
  localparam logic [1:0] FULL = 2'd2;

  // slot table, one entry for each half, indexed {bank, half}
  logic [31:0][1:0] slot_state;
  logic [31:0][1:0] slot_mask;
  logic [31:0][1:0] slot_stream;

  // stream state
  logic [3:0][2:0]  word_in_token;
  logic [3:0][15:0] token_count;
  logic [3:0][15:0] token_next;
  logic [3:0][2:0]  slot_number;
  logic [3:0][2:0]  slot_number_plus;
  logic [3:0][4:0]  open_half;
  logic [3:0][7:0]  page_address;
  logic [3:0]       page_start;
  logic [3:0][4:0]  next_half;
  logic [3:0][4:0]  half_same;
  logic [3:0][4:0]  half_after;
  logic [3:0][4:0]  target;
  logic [3:0]       slot_free;
  logic [3:0]       room;
  logic [3:0]       pending;
  logic [3:0]       needed;
  logic [3:0]       writable;
  logic [3:0]       can_write;
  logic [3:0]       last_word;
  logic [3:0]       close;
  logic [3:0]       lane_done;
  logic [3:0]       current_valid;
  logic [3:0][15:0] current_count;
  logic [3:0][1:0]  current_mask;

  // close pipeline, three stages to cover the lane and bank write registers
  // and the port register in the partition, so full is set on the edge that
  // writes the SRAM
  logic [3:0]       close_a_valid;
  logic [3:0][4:0]  close_a_half;
  logic [3:0][1:0]  close_a_mask;
  logic [3:0]       close_b_valid;
  logic [3:0][4:0]  close_b_half;
  logic [3:0][1:0]  close_b_mask;
  logic [3:0]       close_c_valid;
  logic [3:0][4:0]  close_c_half;
  logic [3:0][1:0]  close_c_mask;

  // release
  logic [3:0][1:0]      release_q;
  logic [3:0][1:0][4:0] release_half;
  logic [3:0][1:0][3:0] occupancy;
  logic [3:0][1:0]      report;
  logic [7:0]           release_any;
  logic [7:0][4:0]      release_at;

  // lane decisions
  for (genvar j = 0; j < 4; j++) begin : g_lane
    logic [1:0] closing;

    assign page_address[j] = {token_count[j][4:0], word_in_token[j]};
    assign slot_number_plus[j] = slot_number[j] + 3'd1;
    assign page_start[j] = page_address[j] == 8'd0;

    // The half of the next slot is kept in a register. Both choices for it
    // are ready early, so only the open of this cycle picks one late.
    assign half_same[j] = {bankmap[j][4*slot_number[j][2:1] +: 4], slothalf[j][slot_number[j]]};
    assign half_after[j] = {bankmap[j][4*slot_number_plus[j][2:1] +: 4], slothalf[j][slot_number_plus[j]]};
    assign target[j] = page_start[j] ? next_half[j] : open_half[j];
    assign slot_free[j] = slot_state[next_half[j]] == FREE;
    // the start queue learns of a finished query one cycle late, and the
    // query behind it is taken meanwhile
    assign current_valid[j] = query_done[j] ? query_next_valid[j] : query_valid[j];
    assign current_count[j] = query_done[j] ? query_next_count[j] : query_count[j];
    assign current_mask[j] = query_done[j] ? query_next_mask[j] : query_mask[j];

    assign token_next[j] = token_count[j] + 16'd1;
    assign last_word[j] = word_in_token[j] == 3'd7 && token_next[j] == current_count[j];

    // An engine holds at most eight unreleased pages of a stream, which
    // bounds its release queue. A page on its way to full counts as well.
    for (genvar i = 0; i < 2; i++) begin : g_reader
      assign closing[i] = (close_a_valid[j] && close_a_mask[j][i]) || (close_b_valid[j] && close_b_mask[j][i]) || (close_c_valid[j] && close_c_mask[j][i]);
    end

    assign room[j] = (!current_mask[j][0] || 4'(closing[0]) + occupancy[2*(j/2)][j%2] <= 4'd7) && (!current_mask[j][1] || 4'(closing[1]) + occupancy[2*(j/2)+1][j%2] <= 4'd7);

    assign needed[j] = head_keep[j] && !lane_done[j];
    assign pending[j] = head_valid && needed[j];
    assign writable[j] = current_valid[j] && (!page_start[j] || (slot_free[j] && room[j]));
    assign can_write[j] = pending[j] && writable[j];

    assign lane_bank[j] = target[j][4:1];
    assign lane_half[j] = target[j][0];
    assign lane_address[j] = page_address[j];
    assign close[j] = lane_write[j] && (last_word[j] || page_address[j] == 8'hff);
  end

  // a lane waits while a lower lane writes the same bank in this cycle
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      lane_write[j] = can_write[j];
      for (int i = 0; i < 4; i++) begin
        if (i < j && lane_write[i] && lane_bank[i] == lane_bank[j]) begin
          lane_write[j] = 1'b0;
        end
      end
    end
  end

  // The beat leaves when every lane that it still needs writes in this
  // cycle, that is when each of them can write and no two of them name one
  // bank. This is the same as all lanes finished, written flat because the
  // keep bits come late from the fill.
  always_comb begin
    head_pop = head_valid;
    for (int j = 0; j < 4; j++) begin
      if (needed[j] && !writable[j]) begin
        head_pop = 1'b0;
      end
      for (int i = 0; i < j; i++) begin
        if (needed[i] && needed[j] && lane_bank[i] == lane_bank[j]) begin
          head_pop = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      query_done <= 4'd0;
    end else begin
      query_done <= lane_write & last_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_done <= 4'd0;
    end else if (head_pop) begin
      lane_done <= 4'd0;
    end else begin
      lane_done <= lane_done | lane_write;
    end
  end

  // stream counters
  for (genvar j = 0; j < 4; j++) begin : g_stream
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        word_in_token[j] <= 3'd0;
        token_count[j] <= 16'd0;
        slot_number[j] <= 3'd0;
      end else if (lane_write[j]) begin
        word_in_token[j] <= word_in_token[j] + 3'd1;
        if (last_word[j]) begin
          token_count[j] <= 16'd0;
        end else if (word_in_token[j] == 3'd7) begin
          token_count[j] <= token_next[j];
        end
        if (page_start[j]) begin
          slot_number[j] <= slot_number_plus[j];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (lane_write[j] && page_start[j]) begin
        open_half[j] <= next_half[j];
        next_half[j] <= half_after[j];
      end else begin
        next_half[j] <= half_same[j];
      end
    end
  end

  // close pipeline
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      close_a_valid <= 4'd0;
      close_b_valid <= 4'd0;
      close_c_valid <= 4'd0;
    end else begin
      close_a_valid <= close;
      close_b_valid <= close_a_valid;
      close_c_valid <= close_b_valid;
    end
    close_a_half <= target;
    close_a_mask <= current_mask;
    close_b_half <= close_a_half;
    close_b_mask <= close_a_mask;
    close_c_half <= close_b_half;
    close_c_mask <= close_b_mask;
  end

  // page reports and release queues, for engine e and its stream s
  for (genvar e = 0; e < 4; e++) begin : g_engine
    for (genvar s = 0; s < 2; s++) begin : g_port
      assign release_any[2*e+s] = release_q[e][s];
      assign release_at[2*e+s] = release_half[e][s];
      assign report[e][s] = close_c_valid[2*(e/2)+s] && close_c_mask[2*(e/2)+s][e%2];

      tracker_release_fifo u_release (
        .clk       (clk),
        .reset_n   (reset_n),
        .scan_en   (scan_en),
        .push      (report[e][s]),
        .push_half (close_c_half[2*(e/2)+s]),
        .pop       (release_q[e][s]),
        .head_half (release_half[e][s]),
        .occupancy (occupancy[e][s])
      );

      always_ff @(posedge clk) begin
        if (!reset_n) begin
          page_full_valid[e][s] <= 1'b0;
        end else begin
          page_full_valid[e][s] <= report[e][s];
        end
        release_q[e][s] <= page_rel[e][s];
        page_full_half[e][s] <= close_c_half[2*(e/2)+s][0];
        page_full_bank[e][s] <= close_c_half[2*(e/2)+s][4:1];
      end
    end
  end

  // slot table
  for (genvar h = 0; h < 32; h++) begin : g_slot
    logic       open_here;
    logic [1:0] open_stream;
    logic [1:0] open_mask;
    logic       full_here;
    logic [1:0] clear;
    logic [1:0] mask_next;

    always_comb begin
      open_here = 1'b0;
      open_stream = 2'd0;
      open_mask = 2'd0;
      full_here = 1'b0;
      clear = 2'd0;
      for (int j = 0; j < 4; j++) begin
        if (lane_write[j] && page_start[j] && next_half[j] == 5'(h)) begin
          open_here = 1'b1;
          open_stream = open_stream | 2'(j);
          open_mask = open_mask | current_mask[j];
        end
        if (close_c_valid[j] && close_c_half[j] == 5'(h)) begin
          full_here = 1'b1;
        end
      end
      for (int k = 0; k < 8; k++) begin
        if (release_any[k] && release_at[k] == 5'(h)) begin
          clear[(k/2)%2] = 1'b1;
        end
      end
      mask_next = slot_mask[h] & ~clear;
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        slot_state[h] <= FREE;
      end else if (open_here) begin
        slot_state[h] <= OPEN;
      end else if (full_here) begin
        slot_state[h] <= FULL;
      end else if (slot_state[h] == FULL && mask_next == 2'd0) begin
        slot_state[h] <= FREE;
      end
    end

    always_ff @(posedge clk) begin
      if (open_here) begin
        slot_stream[h] <= open_stream;
        slot_mask[h] <= open_mask;
      end else begin
        slot_mask[h] <= mask_next;
      end
    end

    // halves that another stream cannot be given while they hold a page
    assign slot_busy[h] = slot_state[h] != FREE;
    assign slot_owner[h] = slot_stream[h];
  end

endmodule
