module cmd_start_queue (
  input  logic            clk,
  input  logic            reset_n,
  input  logic            scan_en,
  output logic            room,
  input  logic            push,
  input  logic [15:0]     push_count,
  input  logic [1:0]      push_mask,
  input  logic [1:0][7:0] push_thr,
  input  logic [1:0][4:0] push_ratio,
  output logic            dispatch_valid,
  output logic [15:0]     dispatch_count,
  output logic [1:0]      dispatch_mask,
  output logic [1:0][7:0] dispatch_thr,
  output logic [1:0][4:0] dispatch_ratio,
  input  logic            dispatch_take,
  output logic [1:0]      stream_valid,
  output logic [1:0][15:0] stream_count,
  output logic [1:0][1:0] stream_mask,
  output logic [1:0]      next_valid,
  output logic [1:0][15:0] next_count,
  output logic [1:0][1:0] next_mask,
  input  logic [1:0]      stream_done
);

  // An entry stays until it has been dispatched and both streams have
  // written all of its words. Both happen in acceptance order, so entries
  // retire in order and the write pointer always names the oldest free one.
  logic [1:0]             valid;
  logic [1:0]             dispatched;
  logic [1:0][1:0]        written;
  logic [1:0][15:0]       count;
  logic [1:0][1:0]        mask;
  logic [1:0][1:0][7:0]   thr;
  logic [1:0][1:0][4:0]   ratio;
  logic                   write_pointer;
  logic                   dispatch_pointer;
  logic [1:0]             stream_pointer;

  assign room = !valid[write_pointer];

  assign dispatch_valid = valid[dispatch_pointer] && !dispatched[dispatch_pointer];
  assign dispatch_count = count[dispatch_pointer];
  assign dispatch_mask = mask[dispatch_pointer];
  assign dispatch_thr = thr[dispatch_pointer];
  assign dispatch_ratio = ratio[dispatch_pointer];

  // The done of a stream arrives a cycle after its last word, so the entry
  // behind the current one is shown as well for the tracker to switch to.
  for (genvar s = 0; s < 2; s++) begin : g_stream
    logic [1:0] written_here;
    logic [1:0] written_behind;

    assign written_here = written[stream_pointer[s]];
    assign written_behind = written[!stream_pointer[s]];
    assign stream_valid[s] = valid[stream_pointer[s]] && !written_here[s];
    assign stream_count[s] = count[stream_pointer[s]];
    assign stream_mask[s] = mask[stream_pointer[s]];
    assign next_valid[s] = valid[!stream_pointer[s]] && !written_behind[s];
    assign next_count[s] = count[!stream_pointer[s]];
    assign next_mask[s] = mask[!stream_pointer[s]];
  end

  // pointers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 1'b0;
      dispatch_pointer <= 1'b0;
      stream_pointer <= 2'b00;
    end else begin
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (dispatch_take) begin
        dispatch_pointer <= !dispatch_pointer;
      end
      for (int s = 0; s < 2; s++) begin
        if (stream_done[s]) begin
          stream_pointer[s] <= !stream_pointer[s];
        end
      end
    end
  end

  // entry flags
  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic push_here;
    logic entry_clock;
    logic [15:0] stored_count;
    logic [1:0] stored_mask;
    logic [1:0][7:0] stored_thr;
    logic [1:0][4:0] stored_ratio;
    logic dispatched_next;
    logic [1:0] written_next;

    assign push_here = push && write_pointer == 1'(i);

    always_comb begin
      dispatched_next = dispatched[i] || (dispatch_take && dispatch_pointer == 1'(i));
      for (int s = 0; s < 2; s++) begin
        written_next[s] = written[i][s] || (stream_done[s] && stream_pointer[s] == 1'(i));
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        valid[i] <= 1'b0;
      end else if (push_here) begin
        valid[i] <= 1'b1;
        dispatched[i] <= 1'b0;
        written[i] <= 2'b00;
      end else begin
        valid[i] <= valid[i] && !(dispatched_next && written_next == 2'b11);
        dispatched[i] <= dispatched_next;
        written[i] <= written_next;
      end
    end

    clock_gate u_gate (
      .clk     (clk),
      .enable  (push_here),
      .test_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored_count <= push_count;
      stored_mask <= push_mask;
      stored_thr <= push_thr;
      stored_ratio <= push_ratio;
    end

    assign count[i] = stored_count;
    assign mask[i] = stored_mask;
    assign thr[i] = stored_thr;
    assign ratio[i] = stored_ratio;
  end

endmodule
