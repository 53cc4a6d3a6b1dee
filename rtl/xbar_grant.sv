module xbar_grant (
  input  logic            clk,
  input  logic            reset_n,
  input  logic [7:0]      head_valid,
  input  logic [7:0]      head_half,
  input  logic [7:0][3:0] head_bank,
  input  logic [7:0][7:0] head_addr,
  output logic [7:0]      grant,
  output logic [15:0]     bank_rd_en,
  output logic [15:0]     bank_rd_half,
  output logic [15:0][7:0] bank_rd_addr,
  output logic [7:0]      route_valid,
  output logic [7:0][3:0] route_bank
);

  // Each bank keeps the port of its last winner. A port wins its bank when
  // no other head on that bank comes before it in the bank's order, which
  // takes the ports above the last winner first and the lowest port first
  // within each group. The last winner is 7 after reset, so the first grant
  // goes to the lowest port.
  // Written per port rather than per bank to keep the loop from the queue
  // heads to the pop short.
  logic [15:0][2:0] last;
  logic [15:0][7:0] bank_rd_addr_n;
  logic [7:0]       won;

  for (genvar q = 0; q < 8; q++) begin : g_port
    localparam int PARTNER = q ^ 2;

    logic [2:0] bank_last;
    logic [7:0] above;
    logic [7:0] same_bank;
    logic       match;
    logic       wins;

    assign bank_last = last[head_bank[q]];
    assign above = 8'hfe << bank_last;

    always_comb begin
      for (int p = 0; p < 8; p++) begin
        same_bank[p] = head_valid[q] && head_valid[p] && head_bank[q] == head_bank[p];
      end
    end

    // q wins its bank unless another head on it comes first
    always_comb begin
      wins = head_valid[q];
      for (int p = 0; p < 8; p++) begin
        if (p != q && same_bank[p]) begin
          if (above[p] != above[q] ? above[p] : p < q) begin
            wins = 1'b0;
          end
        end
      end
    end

    assign won[q] = wins;

    // Heads of two streams never name one half, because the maps of two
    // streams never share one and a page is read only while it is full. So
    // the one head that a winner can take along is the same port of the
    // other engine of the pair.
    assign match = same_bank[PARTNER] && head_half[q] == head_half[PARTNER] && head_addr[q] == head_addr[PARTNER];
    assign grant[q] = won[q] || (won[PARTNER] && match);
  end

  // bank command registers at the partition ports, and the last winners
  for (genvar b = 0; b < 16; b++) begin : g_bank
    logic       named;
    logic       half;
    logic [7:0] address;
    logic [2:0] winner;

    always_comb begin
      named = 1'b0;
      half = 1'b0;
      address = 8'd0;
      winner = 3'd0;
      for (int q = 0; q < 8; q++) begin
        named = named | (head_valid[q] && head_bank[q] == 4'(b));
        if (won[q] && head_bank[q] == 4'(b)) begin
          half = half | head_half[q];
          address = address | head_addr[q];
          winner = winner | 3'(q);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        bank_rd_en[b] <= 1'b0;
        last[b] <= 3'd7;
      end else begin
        bank_rd_en[b] <= named;
        if (named) begin
          last[b] <= winner;
        end
      end
      bank_rd_half[b] <= half;
      bank_rd_addr_n[b] <= ~address;
    end
  end

  // the address registers hold the inverted value, which saves the
  // inverter after each flop
  assign bank_rd_addr = ~bank_rd_addr_n;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      route_valid <= 8'd0;
    end else begin
      route_valid <= grant;
    end
    route_bank <= head_bank;
  end

endmodule
