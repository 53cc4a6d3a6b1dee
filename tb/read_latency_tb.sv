`timescale 1ns/1ps

module read_latency_probe #(
  parameter int ENGINE = 0
) (
  input logic       clk,
  input logic       reset,
  input logic [1:0] req_valid,
  input logic [7:0] req_bank,
  input logic       key_load,
  input logic       value_load
);

  int cycle = 0;
  int request_cycle [2][$];
  int request_bank [2][$];
  int reads [2][16];
  int minimum [2][16];
  int maximum [2][16];
  int unmatched = 0;

  initial begin
    for (int port = 0; port < 2; port++) begin
      for (int bank = 0; bank < 16; bank++) begin
        reads[port][bank] = 0;
        minimum[port][bank] = 1 << 30;
        maximum[port][bank] = 0;
      end
    end
  end

  // A request seen at edge n was registered at edge n - 1, and a load seen
  // at edge m is registered at edge m, so the latency is m - n + 1.
  always @(posedge clk) begin
    cycle++;
    if (reset) begin
      request_cycle[0].delete();
      request_cycle[1].delete();
      request_bank[0].delete();
      request_bank[1].delete();
    end else begin
      for (int port = 0; port < 2; port++) begin
        if (port == 0 ? key_load : value_load) begin
          if (request_cycle[port].size() == 0) begin
            unmatched++;
          end else begin
            int latency;
            int bank;
            latency = cycle - request_cycle[port].pop_front() + 1;
            bank = request_bank[port].pop_front();
            reads[port][bank]++;
            if (latency < minimum[port][bank]) minimum[port][bank] = latency;
            if (latency > maximum[port][bank]) maximum[port][bank] = latency;
          end
        end
        if (req_valid[port]) begin
          request_cycle[port].push_back(cycle);
          request_bank[port].push_back(int'(req_bank[4*port +: 4]));
        end
      end
    end
  end

endmodule

module read_latency_tb;

  localparam int LIMIT = 10;

  attn_tile_tb bench ();

  // request register at the port, first load of each word into the lane operand registers
`define PROBE(part, engine) \
  read_latency_probe #(.ENGINE(engine)) u_probe_``part ( \
    .clk        (bench.clk), \
    .reset      (bench.dut.part.reset), \
    .req_valid  (bench.dut.part.u_walker.req_valid), \
    .req_bank   (bench.dut.part.u_walker.req_bank), \
    .key_load   (bench.dut.part.u_score.take_slice && !bench.dut.part.u_score.slice_index), \
    .value_load (bench.dut.part.u_value.intake && !bench.dut.part.u_value.row_slice) \
  );

  `PROBE(u_part_sw, 0)
  `PROBE(u_part_se, 1)
  `PROBE(u_part_nw, 2)
  `PROBE(u_part_ne, 3)


  final begin
    int common = -1;
    int missing = 0;
    int differing = 0;
    int over = 0;
    int unmatched;
    int figures = 0;

    unmatched = u_probe_u_part_sw.unmatched + u_probe_u_part_se.unmatched + u_probe_u_part_nw.unmatched
                + u_probe_u_part_ne.unmatched;
    for (int bank = 0; bank < 16; bank++) begin
      for (int port = 0; port < 2; port++) begin
        int reads [4];
        int minimum [4];
        int maximum [4];
        reads = '{u_probe_u_part_sw.reads[port][bank], u_probe_u_part_se.reads[port][bank],
                  u_probe_u_part_nw.reads[port][bank], u_probe_u_part_ne.reads[port][bank]};
        minimum = '{u_probe_u_part_sw.minimum[port][bank], u_probe_u_part_se.minimum[port][bank],
                    u_probe_u_part_nw.minimum[port][bank], u_probe_u_part_ne.minimum[port][bank]};
        maximum = '{u_probe_u_part_sw.maximum[port][bank], u_probe_u_part_se.maximum[port][bank],
                    u_probe_u_part_nw.maximum[port][bank], u_probe_u_part_ne.maximum[port][bank]};
        for (int engine = 0; engine < 4; engine++) begin
          if (reads[engine] != 0) begin
            $display("read_latency engine %0d bank %0d port %0d: %0d reads, minimum %0d, maximum %0d", engine, bank,
                     port, reads[engine], minimum[engine], maximum[engine]);
            figures++;
            if (common < 0) common = minimum[engine];
            if (minimum[engine] != common) differing++;
            if (minimum[engine] > LIMIT) over++;
          end
        end
      end
    end
    for (int engine = 0; engine < 4; engine++) begin
      for (int bank = 0; bank < 16; bank++) begin
        int reads;
        case (engine)
          0: reads = u_probe_u_part_sw.reads[0][bank] + u_probe_u_part_sw.reads[1][bank];
          1: reads = u_probe_u_part_se.reads[0][bank] + u_probe_u_part_se.reads[1][bank];
          2: reads = u_probe_u_part_nw.reads[0][bank] + u_probe_u_part_nw.reads[1][bank];
          default: reads = u_probe_u_part_ne.reads[0][bank] + u_probe_u_part_ne.reads[1][bank];
        endcase
        if (reads == 0) begin
          $display("read_latency engine %0d bank %0d: no read", engine, bank);
          missing++;
        end
      end
    end
    $display("read_latency: %0d figures, %0d engine and bank pairs unread, %0d differing, %0d over %0d, %0d loads without a request",
             figures, missing, differing, over, LIMIT, unmatched);
    if (common >= 0 && differing == 0) begin
      $display("FIGURE read_latency %0d", common);
    end
  end

endmodule
