module eng_result #(
  parameter int LANES = 8
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          test_en,
  input  logic                          info_valid,
  input  logic [15:0]                   info_tag,
  input  logic [15:0]                   info_count,
  input  logic [15:0]                   info_max,
  input  logic [31:0]                   info_sum,
  input  logic [8:0]                    info_factor,
  input  logic [2:0]                    info_boundary,
  output logic                          head_valid,
  output logic                          head_drained,
  output logic [8:0]                    head_factor,
  output logic [2:0]                    head_boundary,
  input  logic                          drain_start,
  input  logic                          rb_write,
  input  logic [(LANES == 8 ? 3 : 4)-1:0] rb_segment,
  input  logic                          rb_pair_done,
  input  logic [LANES-1:0][23:0]        rb_data,
  input  logic                          res_ready,
  output logic                          res_valid,
  output logic [127:0]                  res_data,
  output logic                          result_done
);

  localparam int NSEG = 64 / LANES;
  localparam int SW = LANES == 8 ? 3 : 4;

  logic [1:0][15:0] tag;
  logic [1:0][15:0] count;
  logic [1:0][15:0] max;
  logic [1:0][31:0] sum;
  logic [1:0][8:0]  factor;
  logic [1:0][2:0]  boundary;
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [NSEG-1:0][LANES-1:0][23:0] entry;
  logic [NSEG-1:0]  segment_clock;
  logic [1535:0]    entries;
  logic [4:0]       pairs;
  logic [3:0]       word;
  logic [13:0]      word_select;
  logic             word_ready;
  logic             send;
  logic [127:0]     header;
  logic [127:0]     word_data;
  logic             data_clock;

  // result headers, in query order
  assign head_valid = write_pointer != read_pointer;
  assign head_factor = factor[read_pointer[0]];
  assign head_boundary = boundary[read_pointer[0]];

  always_ff @(posedge clk) begin
    if (info_valid) begin
      tag[write_pointer[0]] <= info_tag;
      count[write_pointer[0]] <= info_count;
      max[write_pointer[0]] <= info_max;
      sum[write_pointer[0]] <= info_sum;
      factor[write_pointer[0]] <= info_factor;
      boundary[write_pointer[0]] <= info_boundary;
    end
  end

  // The buffer holds a whole result, because the two engines of a pair end
  // their queries together and the spine sends one result at a time.
  for (genvar s = 0; s < NSEG; s++) begin : g_segment
    logic [LANES-1:0][23:0] segment_q;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (rb_write && rb_segment == SW'(s)),
      .test_en (test_en),
      .gclk    (segment_clock[s])
    );

    always_ff @(posedge segment_clock[s]) begin
      segment_q <= rb_data;
    end

    assign entry[s] = segment_q;
  end

  assign entries = entry;

  // word sequence: header, zero, then the entries in 128-bit words
  assign header = {16'd0, count[read_pointer[0]], sum[read_pointer[0]], 16'd0, max[read_pointer[0]], tag[read_pointer[0]], 16'd0};

  // The first word waits for the last row pair. Once the spine has begun a
  // result it serves that engine alone, so no later word may wait on a walk
  // that the pair stall can hold.
  assign word_ready = pairs >= 5'(NSEG / 2);
  assign send = res_ready && head_valid && word_ready;

  // one-hot word select, so the output multiplexer is an and-or tree
  always_comb begin
    word_data = header & {128{word_select[0]}};
    for (int j = 0; j < 12; j++) begin
      word_data = word_data | (entries[128*j +: 128] & {128{word_select[j+2]}});
    end
  end

  assign result_done = send && word == 4'd13;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      head_drained <= 1'b0;
      pairs <= 5'd0;
      word <= 4'd0;
      word_select <= 14'd1;
      res_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 2'(info_valid);
      res_valid <= send;
      if (result_done) begin
        read_pointer <= read_pointer + 2'd1;
        head_drained <= 1'b0;
        pairs <= 5'd0;
        word <= 4'd0;
      end else begin
        if (drain_start) begin
          head_drained <= 1'b1;
        end
        pairs <= pairs + 5'(rb_pair_done);
        word <= word + 4'(send);
      end
      if (send) begin
        word_select <= {word_select[12:0], word_select[13]};
      end
    end
  end

  clock_gate u_data_gate (
    .clk     (clk),
    .enable  (send),
    .test_en (test_en),
    .gclk    (data_clock)
  );

  always_ff @(posedge data_clock) begin
    res_data <= word_data;
  end

  // Checks start at the first reset of at least 8 cycles, since the state
  // before it is undefined. A shorter pulse can come out of the reset
  // pipeline's own unknown state before the first reset has passed it.
  logic checking;
  logic [3:0] reset_cycles;
  initial checking = 1'b0;
  initial reset_cycles = 4'd0;

  always_ff @(posedge clk) begin
    reset_cycles <= reset ? reset_cycles + 4'(reset_cycles != 4'd15) : 4'd0;
    if (reset && reset_cycles >= 4'd7) begin
      checking <= 1'b1;
    end
    if (!reset && checking) begin
      assert (!(info_valid && write_pointer - read_pointer == 2'd2));
    end
  end

endmodule
