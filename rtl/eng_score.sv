module eng_score #(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               head_valid,
  input  logic [63:0]        head_data,
  input  logic [2:0]         head_meta,
  input  logic               token_ok,
  input  logic               last_ok,
  output logic               take,
  output logic               admit,
  output logic               admit_last,
  output logic               slice_buf,
  output logic [2:0]         slice_word,
  output logic               slice_index,
  input  logic [8*LANES-1:0] slice_query,
  input  logic [1:0][7:0]    ctx_thr,
  output logic               score_valid,
  output logic signed [15:0] score,
  output logic signed [16:0] score_limit,
  output logic               score_first,
  output logic               score_last,
  output logic               score_buf
);

  localparam int W = 8 / LANES;
  localparam int P = 64 / LANES;
  localparam int SCW = LANES == 8 ? 3 : 4;

  logic [SCW-1:0]     slice_count;
  logic               first_slice;
  logic               take_slice;
  logic [8*LANES-1:0] key_op;
  logic [8*LANES-1:0] query_op;
  logic [3:0]         valid;
  logic [3:0]         first;
  logic [3:0]         last;
  logic [3:0][2:0]    flags;
  logic [LANES-1:0][26:0] product;
  logic signed [29:0] tree;
  logic signed [29:0] sum;
  logic signed [32:0] dot;
  logic               dot_valid;
  logic [2:0]         dot_flags;
  logic signed [46:0] part_high;
  logic signed [46:0] part_low;
  logic               part_valid;
  logic [2:0]         part_flags;
  logic signed [46:0] scaled;
  logic               scaled_valid;
  logic [2:0]         scaled_flags;
  logic signed [30:0] shifted;
  logic signed [15:0] clamped;
  logic signed [16:0] threshold;
  logic signed [16:0] limit;

  // slice intake, one token admitted at a time against the weight queue
  assign first_slice = slice_count == '0;
  assign take_slice = head_valid && (!first_slice || (token_ok && (!head_meta[0] || last_ok)));

  if (W == 1) begin : g_word_slices
    assign slice_word = slice_count;
    assign slice_index = 1'b0;
  end else begin : g_half_slices
    assign slice_word = slice_count[SCW-1:1];
    assign slice_index = slice_count[0];
  end

  assign slice_buf = head_meta[2];
  assign take = take_slice && (W == 1 || slice_index);
  assign admit = take_slice && first_slice;
  assign admit_last = admit && head_meta[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      slice_count <= '0;
      valid <= 4'd0;
    end else begin
      slice_count <= slice_count + SCW'(take_slice);
      valid <= {valid[2:0], take_slice};
    end
  end

  always_ff @(posedge clk) begin
    key_op <= head_data[8*LANES*slice_index +: 8*LANES];
    query_op <= slice_query;
    first <= {first[2:0], first_slice};
    last <= {last[2:0], slice_count == SCW'(P - 1)};
    flags <= {flags[2:0], head_meta};
  end

  // lanes
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    eng_score_lane u_lane (
      .clk     (clk),
      .query   (query_op[8*i +: 8]),
      .key     (key_op[8*i +: 8]),
      .product (product[i])
    );
  end

  always_comb begin
    tree = '0;
    for (int i = 0; i < LANES; i++) begin
      tree = tree + 30'($signed(product[i]));
    end
  end

  always_ff @(posedge clk) begin
    sum <= tree;
  end

  // dot product over the token
  always_ff @(posedge clk) begin
    if (reset) begin
      dot_valid <= 1'b0;
    end else begin
      dot_valid <= valid[3] && last[3];
    end
  end

  always_ff @(posedge clk) begin
    if (valid[3]) begin
      dot <= first[3] ? 33'(sum) : dot + 33'(sum);
    end
    dot_flags <= flags[3];
  end

  // base-2 scaling by 11818 = 11776 + 42, then the clamp
  always_ff @(posedge clk) begin
    if (reset) begin
      part_valid <= 1'b0;
      scaled_valid <= 1'b0;
      score_valid <= 1'b0;
    end else begin
      part_valid <= dot_valid;
      scaled_valid <= part_valid;
      score_valid <= scaled_valid;
    end
  end

  always_ff @(posedge clk) begin
    part_high <= ((47'(dot) <<< 4) + (47'(dot) <<< 3) - 47'(dot)) <<< 9;
    part_low <= (47'(dot) <<< 5) + (47'(dot) <<< 3) + (47'(dot) <<< 1);
    part_flags <= dot_flags;
  end

  always_ff @(posedge clk) begin
    scaled <= part_high + part_low;
    scaled_flags <= part_flags;
  end

  assign shifted = 31'(scaled >>> 16);

  always_comb begin
    if (shifted > 31'sd32767) begin
      clamped = 16'sh7fff;
    end else if (shifted < -31'sd32768) begin
      clamped = 16'sh8000;
    end else begin
      clamped = 16'(shifted);
    end
  end

  // S - T goes with the score, so the threshold loop is a single compare.
  // The three cases of the clamp are subtracted in parallel.
  assign threshold = $signed({9'd0, ctx_thr[scaled_flags[2]]});

  always_comb begin
    if (shifted > 31'sd32767) begin
      limit = 17'sd32767 - threshold;
    end else if (shifted < -31'sd32768) begin
      limit = -17'sd32768 - threshold;
    end else begin
      limit = 17'(shifted) - threshold;
    end
  end

  always_ff @(posedge clk) begin
    score <= clamped;
    score_limit <= limit;
    score_buf <= scaled_flags[2];
    score_first <= scaled_flags[1];
    score_last <= scaled_flags[0];
  end

endmodule
