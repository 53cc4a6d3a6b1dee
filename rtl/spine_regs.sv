module spine_regs #(
  parameter int LANES = 8
) (
  input  logic            clk,
  input  logic            reset_n,
  input  logic            access_valid,
  input  logic            access_write,
  input  logic [7:0]      access_address,
  input  logic [15:0]     access_data,
  output logic [15:0]     read_data,
  output logic            access_error,
  input  logic [1:0]      status_set,
  input  logic            token_valid,
  input  logic [1:0]      token_engine,
  input  logic [15:0]     token_count,
  output logic [3:0][7:0] thr,
  output logic [3:0][4:0] ratio,
  output logic [3:0][15:0] bankmap,
  output logic [3:0][7:0] slothalf,
  input  logic [31:0]     slot_busy,
  input  logic [31:0][1:0] slot_owner
);

  localparam logic [15:0] ID_VALUE = 16'h4154;

  logic [1:0]       status;
  logic [3:0][15:0] tokens;
  logic [15:0]      token_sum;
  logic [1:0]       index;
  logic             hit_id;
  logic             hit_status;
  logic             hit_lanes;
  logic             hit_thr;
  logic             hit_ratio;
  logic             hit_bankmap;
  logic             hit_slothalf;
  logic             hit_tokens;
  logic             read_only;
  logic             refused;
  logic             overlap;
  logic             write;
  logic [3:0][31:0] named;
  logic [31:0]      named_other;
  logic [31:0]      proposed;
  logic [15:0]      proposed_banks;
  logic [7:0]       proposed_halves;

  // address decode
  assign index = access_address[1:0];
  assign hit_id = access_address == 8'h00;
  assign hit_status = access_address == 8'h01;
  assign hit_lanes = access_address == 8'h02;
  assign hit_thr = access_address[7:2] == 6'b000100;
  assign hit_ratio = access_address[7:2] == 6'b000101;
  assign hit_bankmap = access_address[7:2] == 6'b000110;
  assign hit_slothalf = access_address[7:2] == 6'b000111;
  assign hit_tokens = access_address[7:2] == 6'b001000;
  assign read_only = hit_id || hit_lanes || hit_tokens;
  assign access_error = !(hit_id || hit_status || hit_lanes || hit_thr || hit_ratio || hit_bankmap || hit_slothalf || hit_tokens) || (access_write && (read_only || refused));
  assign write = access_valid && access_write && !access_error;

  always_comb begin
    read_data = 16'd0;
    if (hit_id) begin
      read_data = ID_VALUE;
    end
    if (hit_status) begin
      read_data[1:0] = status;
    end
    if (hit_lanes) begin
      read_data = 16'(LANES);
    end
    if (hit_thr) begin
      read_data[7:0] = thr[index];
    end
    if (hit_ratio) begin
      read_data[4:0] = ratio[index];
    end
    if (hit_bankmap) begin
      read_data = bankmap[index];
    end
    if (hit_slothalf) begin
      read_data[7:0] = slothalf[index];
    end
    if (hit_tokens) begin
      read_data = tokens[index];
    end
  end

  // Halves that each stream's map names, one bit for each {bank, half}. A
  // map write is refused when the stream would get a half that another map
  // names or that still holds a page of another stream.
  assign proposed_banks = hit_bankmap ? access_data : bankmap[index];
  assign proposed_halves = hit_slothalf ? access_data[7:0] : slothalf[index];

  always_comb begin
    proposed = 32'd0;
    named_other = 32'd0;
    for (int k = 0; k < 8; k++) begin
      proposed[{proposed_banks[4*(k/2) +: 4], proposed_halves[k]}] = 1'b1;
    end
    for (int i = 0; i < 4; i++) begin
      if (index != 2'(i)) begin
        named_other = named_other | named[i];
      end
    end
    for (int h = 0; h < 32; h++) begin
      if (slot_busy[h] && slot_owner[h] != index) begin
        named_other[h] = 1'b1;
      end
    end
  end

  assign overlap = (proposed & named_other) != 32'd0;

  // the access registers are held, so the check can take a cycle of its own
  always_ff @(posedge clk) begin
    refused <= (hit_bankmap || hit_slothalf) && overlap;
  end

  // status, where a new error wins over a clear
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      status <= 2'd0;
    end else if (write && hit_status) begin
      status <= (status & ~access_data[1:0]) | status_set;
    end else begin
      status <= status | status_set;
    end
  end

  // engine and stream configuration, with stream e on both halves of banks
  // e, 4 + e, 8 + e and 12 + e after reset
  for (genvar e = 0; e < 4; e++) begin : g_config
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        thr[e] <= 8'h40;
        ratio[e] <= 5'h08;
        bankmap[e] <= {4'(12 + e), 4'(8 + e), 4'(4 + e), 4'(e)};
        slothalf[e] <= 8'haa;
        named[e] <= (32'h3 << (2 * e)) | (32'h3 << (2 * e + 8)) | (32'h3 << (2 * e + 16)) | (32'h3 << (2 * e + 24));
      end else if (write && index == 2'(e)) begin
        if (hit_thr) begin
          thr[e] <= access_data[7:0];
        end
        if (hit_ratio) begin
          ratio[e] <= access_data[4:0];
        end
        if (hit_bankmap) begin
          bankmap[e] <= access_data;
        end
        if (hit_slothalf) begin
          slothalf[e] <= access_data[7:0];
        end
        if (hit_bankmap || hit_slothalf) begin
          named[e] <= proposed;
        end
      end
    end
  end

  // retired tokens, one header at most in a cycle
  assign token_sum = tokens[token_engine] + token_count;

  for (genvar e = 0; e < 4; e++) begin : g_tokens
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        tokens[e] <= 16'd0;
      end else if (token_valid && token_engine == 2'(e)) begin
        tokens[e] <= token_sum;
      end
    end
  end

endmodule
