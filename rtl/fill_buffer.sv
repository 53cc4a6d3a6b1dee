module fill_buffer (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             port_reset_n,
  input  logic             scan_en,
  input  logic             kv_tvalid,
  input  logic [255:0]     kv_tdata,
  input  logic [31:0]      kv_tkeep,
  output logic             kv_tready,
  output logic             head_valid,
  output logic [3:0][63:0] head_data,
  output logic [3:0]       head_keep,
  input  logic             head_pop
);

  logic              in_valid;
  logic              in_ready;
  logic              taken;
  logic [1:0]        count;
  logic [1:0]        beats;
  logic [1:0]        beats_left;
  logic              read_pointer;
  logic              write_pointer;
  logic              capture_pointer;
  logic [1:0][255:0] entry_data;
  logic [1:0][3:0]   entry_keep;
  logic [1:0]        entry_clock;
  logic              ready_held;
  logic              ready_popped;

  // handshake registers
  always_ff @(posedge clk) begin
    in_valid <= kv_tvalid;
    in_ready <= kv_tready;
  end

  // The two entries are the port registers. Whenever ready is high the free
  // entry takes the port, and the registered valid tells one cycle later
  // whether it holds a beat.
  assign taken = in_valid && in_ready;
  assign beats = count + 2'(taken);
  assign capture_pointer = write_pointer ^ taken;

  // The keep bits of a lane are all set or all clear, so the entry keeps
  // the lowest bit of each lane.
  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic [255:0] stored_data;
    logic [3:0]   stored_keep;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (kv_tready && capture_pointer == 1'(i)),
      .test_en (scan_en),
      .gclk    (entry_clock[i])
    );

    always_ff @(posedge entry_clock[i]) begin
      stored_data <= kv_tdata;
      for (int j = 0; j < 4; j++) begin
        stored_keep[j] <= kv_tkeep[8*j];
      end
    end

    assign entry_data[i] = stored_data;
    assign entry_keep[i] = stored_keep;
  end

  // head of the buffer
  assign head_valid = beats != 2'd0;
  assign head_data = entry_data[read_pointer];
  assign head_keep = entry_keep[read_pointer];

  // Ready for the edge after next is raised only if a beat at the coming
  // edge and one more still fit, whatever the lanes do after this cycle.
  // Both outcomes of the pop are worked out first, because the pop comes
  // late from the tracker.
  assign beats_left = beats - 2'(head_pop);
  assign ready_held = beats + 2'(kv_tready) <= 2'd1;
  assign ready_popped = beats + 2'(kv_tready) != 2'd3;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= 2'd0;
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
      kv_tready <= 1'b0;
    end else begin
      count <= beats_left;
      read_pointer <= read_pointer ^ head_pop;
      write_pointer <= capture_pointer;
      kv_tready <= port_reset_n && (head_pop ? ready_popped : ready_held);
    end
  end

endmodule
