module xbar_queue (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       scan_en,
  input  logic       req_valid,
  input  logic       req_half,
  input  logic [3:0] req_bank,
  input  logic [7:0] req_addr,
  output logic       head_valid,
  output logic       head_half,
  output logic [3:0] head_bank,
  output logic [7:0] head_addr,
  input  logic       grant
);

  localparam int DEPTH = 15;

  // a request is {bank, half, address}
  logic                   in_valid;
  logic [12:0]            in_request;
  logic [12:0]            port_request;
  logic                   held_valid;
  logic [12:0]            head_request;
  logic [12:0]            after_grant;
  logic                   held_granted;
  logic [DEPTH-1:0][12:0] entry;
  logic [3:0]             write_pointer;
  logic [3:0]             read_pointer;
  logic [3:0]             count;
  logic                   popped;
  logic                   push_granted;
  logic                   push_kept;
  logic [3:0]             count_granted;
  logic [3:0]             count_kept;
  logic [3:0]             write_next;
  logic [3:0]             read_next;

  // port register, which is also the tail of the queue
  assign port_request = {req_bank, req_half, req_addr};

  always_ff @(posedge clk) begin
    in_valid <= req_valid;
    in_request <= port_request;
  end

  // The head is the held request, or the port register when nothing is
  // held, so a request is arbitrated in the cycle it arrives. With 16
  // credits on the port, the held request and 15 entries never overflow.
  // The head has registers of their own, loaded with the held request or
  // with the port like the port register, so no select lies between them
  // and the arbiters. The port valid has no reset, so the head valid takes
  // it during reset as well.
  assign head_bank = head_request[12:9];
  assign head_half = head_request[8];
  assign head_addr = head_request[7:0];

  // Every next value is worked out for both outcomes of the grant, which
  // arrives late, so the grant only picks one of two. A granted held request
  // is followed by the oldest entry, or else by the port register.
  assign popped = held_valid && count != 4'd0;
  assign push_granted = in_valid && popped;
  assign push_kept = in_valid && held_valid;
  assign count_granted = popped ? count + 4'(in_valid) - 4'd1 : count;
  assign count_kept = count + 4'(push_kept);
  assign write_next = write_pointer == 4'(DEPTH - 1) ? 4'd0 : write_pointer + 4'd1;
  assign read_next = read_pointer == 4'(DEPTH - 1) ? 4'd0 : read_pointer + 4'd1;

  assign held_granted = popped || (held_valid && in_valid);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held_valid <= 1'b0;
      head_valid <= req_valid;
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      count <= 4'd0;
    end else if (grant) begin
      held_valid <= held_granted;
      head_valid <= held_granted || req_valid;
      if (push_granted) begin
        write_pointer <= write_next;
      end
      if (popped) begin
        read_pointer <= read_next;
      end
      count <= count_granted;
    end else begin
      held_valid <= head_valid;
      head_valid <= head_valid || req_valid;
      if (push_kept) begin
        write_pointer <= write_next;
      end
      count <= count_kept;
    end
  end

  // Without a grant a valid head stays, and the port register becomes the
  // held request. What is loaded while the head is not valid is never read.
  assign after_grant = count != 4'd0 ? entry[read_pointer] : in_request;

  always_ff @(posedge clk) begin
    head_request <= grant ? (held_granted ? after_grant : port_request) : (head_valid ? head_request : port_request);
  end

  // every arriving request is written under the write pointer, which only
  // moves when the request was not granted at once
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clock;
    logic [12:0] stored;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (in_valid && write_pointer == 4'(i)),
      .test_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= in_request;
    end

    assign entry[i] = stored;
  end

  // Checks start at the first reset of at least 8 cycles, since the state
  // before it is undefined. A shorter pulse can come out of the reset
  // pipeline's own unknown state before the first reset has passed it.
  logic checking;
  logic [3:0] reset_cycles;
  initial checking = 1'b0;
  initial reset_cycles = 4'd0;

  always_ff @(posedge clk) begin
    reset_cycles <= !reset_n ? reset_cycles + 4'(reset_cycles != 4'd15) : 4'd0;
    if (!reset_n && reset_cycles >= 4'd7) begin
      checking <= 1'b1;
    end
    if (reset_n && checking) begin
      assert (!(in_valid && count == 4'(DEPTH)));
    end
  end

endmodule
