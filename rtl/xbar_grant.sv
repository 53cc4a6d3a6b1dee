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

  // Each bank keeps a round-robin mask of the ports above its last winner.
  // A port wins its bank when no other head on that bank comes before it in
  // the bank's order, which takes the masked ports first and the lowest port
  // first within each group.
  // Written per port rather than per bank to keep the loop from the queue
  // heads to the pop short.
  logic [7:0]       priority_mask [16];
  logic [7:0]       won;

  for (genvar q = 0; q < 8; q++) begin : g_port
    logic [7:0] order;
    logic [7:0] same_bank;
    logic [7:0] same;
    logic       wins;
    logic       granted;

    assign order = priority_mask[head_bank[q]];

    always_comb begin
      for (int p = 0; p < 8; p++) begin
        same_bank[p] = head_valid[q] && head_valid[p] && head_bank[q] == head_bank[p];
        same[p] = same_bank[p] && head_half[q] == head_half[p] && head_addr[q] == head_addr[p];
      end
    end

    // q wins its bank unless another head on it comes first
    always_comb begin
      wins = head_valid[q];
      for (int p = 0; p < 8; p++) begin
        if (p != q && same_bank[p]) begin
          if (order[p] && !order[q]) begin
            wins = 1'b0;
          end
          if (order[p] == order[q] && p < q) begin
            wins = 1'b0;
          end
        end
      end
    end

    assign won[q] = wins;

    // every head that names the winner's bank, half and address is served
    // by the same read
    always_comb begin
      granted = 1'b0;
      for (int p = 0; p < 8; p++) begin
        granted = granted | (won[p] & same[p]);
      end
    end

    assign grant[q] = granted;
  end

  // bank command registers at the partition ports, and the next masks
  for (genvar b = 0; b < 16; b++) begin : g_bank
    logic       named;
    logic       half;
    logic [7:0] address;
    logic [7:0] mask_next;

    always_comb begin
      named = 1'b0;
      half = 1'b0;
      address = 8'd0;
      mask_next = 8'd0;
      for (int q = 0; q < 8; q++) begin
        named = named | (head_valid[q] && head_bank[q] == 4'(b));
        if (won[q] && head_valid[q] && head_bank[q] == 4'(b)) begin
          half = half | head_half[q];
          address = address | head_addr[q];
          mask_next = mask_next | (8'hfe << q);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        bank_rd_en[b] <= 1'b0;
        priority_mask[b] <= 8'hff;
      end else begin
        bank_rd_en[b] <= named;
        if (named) begin
          priority_mask[b] <= mask_next;
        end
      end
      bank_rd_half[b] <= half;
      bank_rd_addr[b] <= address;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      route_valid <= 8'd0;
    end else begin
      route_valid <= grant;
    end
    route_bank <= head_bank;
  end

endmodule
