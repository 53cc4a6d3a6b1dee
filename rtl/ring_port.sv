module ring_port (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        ring_reset_n,
  input  logic        request_toggle,
  input  logic [7:0]  request_address,
  input  logic        request_write,
  input  logic [15:0] request_data,
  output logic        ack_toggle,
  output logic [15:0] response_data,
  output logic        response_error,
  output logic        access_valid,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [15:0] access_data,
  input  logic [15:0] read_data,
  input  logic        access_error
);

  logic request_sync;
  logic request_seen;
  logic handshake_clear;
  logic request_new;
  logic access_check;

  sync_2ff u_request_sync (
    .clk (clk),
    .d   (request_toggle),
    .q   (request_sync)
  );

  assign handshake_clear = !reset_n || !ring_reset_n;
  assign request_new = request_sync != request_seen;

  always_ff @(posedge clk) begin
    if (handshake_clear) begin
      request_seen <= 1'b0;
      access_check <= 1'b0;
      access_valid <= 1'b0;
      ack_toggle <= 1'b0;
    end else begin
      request_seen <= request_sync;
      access_check <= request_new;
      access_valid <= access_check;
      if (access_valid) begin
        ack_toggle <= request_seen;
      end
    end
  end

  // The ring side holds these from its toggle until the acknowledge. The
  // register file checks a map write for one cycle before the access.
  always_ff @(posedge clk) begin
    if (request_new) begin
      access_write <= request_write;
      access_address <= request_address;
      access_data <= request_data;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      response_data <= read_data;
      response_error <= access_error;
    end
  end

endmodule
