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
  logic                   held_valid;
  logic [12:0]            held_request;
  logic [12:0]            head_request;
  logic [DEPTH-1:0][12:0] entry;
  logic [3:0]             write_pointer;
  logic [3:0]             read_pointer;
  logic [3:0]             count;
  logic                   push;
  logic                   pop;
  logic                   held_load;

  // port register, which is also the tail of the queue
  always_ff @(posedge clk) begin
    in_valid <= req_valid;
    in_request <= {req_bank, req_half, req_addr};
  end

  // The head is the held request, or the port register when nothing is
  // held, so a request is arbitrated in the cycle it arrives. With 16
  // credits on the port, the held request and 15 entries never overflow.
  assign head_valid = held_valid || in_valid;
  assign head_request = held_valid ? held_request : in_request;
  assign head_bank = head_request[12:9];
  assign head_half = head_request[8];
  assign head_addr = head_request[7:0];

  assign push = in_valid && held_valid && (!grant || count != 4'd0);
  assign pop = held_valid && grant && count != 4'd0;
  assign held_load = held_valid ? grant : in_valid && !grant;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held_valid <= 1'b0;
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      count <= 4'd0;
    end else begin
      if (held_load) begin
        held_valid <= pop || in_valid;
      end
      if (push) begin
        write_pointer <= write_pointer == 4'(DEPTH - 1) ? 4'd0 : write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer == 4'(DEPTH - 1) ? 4'd0 : read_pointer + 4'd1;
      end
      if (push && !pop) begin
        count <= count + 4'd1;
      end else if (pop && !push) begin
        count <= count - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (held_load) begin
      held_request <= pop ? entry[read_pointer] : in_request;
    end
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

  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(in_valid && count == 4'(DEPTH)));
    end
  end

endmodule
