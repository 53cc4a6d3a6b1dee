module ring_node (
  input  logic        ring_clk,
  input  logic        ring_reset_n,
  input  logic        core_reset_n,
  input  logic [7:0]  ring_in,
  output logic [7:0]  ring_out,
  output logic        request_toggle,
  output logic [7:0]  request_address,
  output logic        request_write,
  output logic [15:0] request_data,
  input  logic        ack_toggle,
  input  logic [15:0] response_data,
  input  logic        response_error
);

  localparam int DEPTH = 12;

  logic [DEPTH-1:0][7:0] line;
  logic [2:0]            in_count;
  logic                  in_header;
  logic [2:0]            out_count;
  logic                  out_header;
  logic                  handshake_clear;
  logic                  ack_sync;
  logic                  waiting;
  logic                  result_in_reset;
  logic                  result_error;
  logic [15:0]           result_data;
  logic                  decode;
  logic                  ack_seen;
  logic                  packet_request;
  logic                  packet_for_tile;
  logic                  copy_in_reset;
  logic                  copy_error;
  logic                  copy_substitute;
  logic [15:0]           copy_data;
  logic [7:0]            out_byte;

  assign handshake_clear = !ring_reset_n || !core_reset_n;

  // Packet framing at the input tap, where in_count is the position of the
  // byte in the third stage. The first two stages have no reset, so a byte
  // that arrives while the reset synchronizer still holds the node reaches
  // the tap after it is released.
  assign in_header = in_count == 3'd0 && line[2][7];
  assign decode = in_count == 3'd4 && line[6][7:6] == 2'b10 && line[5] == 8'd0;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      in_count <= 3'd0;
    end else if (in_header) begin
      in_count <= 3'd1;
    end else if (in_count == 3'd5) begin
      in_count <= 3'd0;
    end else if (in_count != 3'd0) begin
      in_count <= in_count + 3'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    line[0] <= ring_in;
    line[1] <= line[0];
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      line[DEPTH-1:2] <= '0;
    end else begin
      line[DEPTH-2:2] <= line[DEPTH-3:1];
      line[DEPTH-1] <= out_byte;
    end
  end

  assign ring_out = line[DEPTH-1];

  // request toward the core
  sync_2ff u_ack_sync (
    .clk (ring_clk),
    .d   (ack_toggle),
    .q   (ack_sync)
  );

  assign ack_seen = waiting && ack_sync == request_toggle;

  always_ff @(posedge ring_clk) begin
    if (handshake_clear) begin
      request_toggle <= 1'b0;
      waiting <= 1'b0;
    end else if (decode && !waiting) begin
      request_toggle <= !request_toggle;
      waiting <= 1'b1;
    end else if (ack_seen) begin
      waiting <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (decode && !waiting && !handshake_clear) begin
      request_address <= line[4];
      request_write <= line[6][5];
      request_data <= {line[2], line[3]};
    end
  end

  // response of the latest request for this tile
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      result_in_reset <= 1'b1;
      result_error <= 1'b1;
    end else if (handshake_clear) begin
      result_in_reset <= 1'b1;
      result_error <= 1'b1;
    end else if (decode) begin
      result_in_reset <= waiting;
      result_error <= waiting;
    end else if (ack_seen) begin
      result_error <= response_error;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ack_seen && !handshake_clear) begin
      result_data <= response_data;
    end
  end

  // packet framing at the output tap
  assign out_header = out_count == 3'd0 && line[DEPTH-2][7];

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      out_count <= 3'd0;
    end else if (out_header) begin
      out_count <= 3'd1;
    end else if (out_count == 3'd5) begin
      out_count <= 3'd0;
    end else if (out_count != 3'd0) begin
      out_count <= out_count + 3'd1;
    end
  end

  // kind of the packet at the output tap
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      packet_request <= 1'b0;
      packet_for_tile <= 1'b0;
    end else if (out_header) begin
      packet_request <= !line[DEPTH-2][6];
      packet_for_tile <= !line[DEPTH-2][6] && line[DEPTH-3] == 8'd0;
    end
  end

  // The response is copied as byte 2 leaves, at least two ring_clk cycles
  // after the acknowledge and before the next decode can overwrite the
  // result.
  always_ff @(posedge ring_clk) begin
    if (out_count == 3'd2) begin
      copy_in_reset <= result_in_reset || waiting;
      copy_error <= result_error || waiting;
      copy_substitute <= !request_write && !result_in_reset && !result_error && !waiting;
      copy_data <= result_data;
    end
  end

  // byte substitution into the last stage
  always_comb begin
    out_byte = line[DEPTH-2];
    if (out_header) begin
      if (!line[DEPTH-2][6] && line[DEPTH-3] == 8'd0) begin
        out_byte[6] = 1'b1;
      end
    end else if (out_count == 3'd1) begin
      if (packet_request && !packet_for_tile) begin
        out_byte = line[DEPTH-2] - 8'd1;
      end
    end else if (out_count == 3'd3) begin
      if (packet_for_tile && copy_substitute) begin
        out_byte = copy_data[7:0];
      end
    end else if (out_count == 3'd4) begin
      if (packet_for_tile && copy_substitute) begin
        out_byte = copy_data[15:8];
      end
    end else if (out_count == 3'd5) begin
      if (packet_for_tile) begin
        out_byte = {6'd0, copy_in_reset, copy_error};
      end
    end
  end

endmodule
