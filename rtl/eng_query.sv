module eng_query #(
  parameter int LANES = 8
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 test_en,
  input  logic                 cmd_valid,
  input  logic [1:0]           cmd_kind,
  input  logic [255:0]         cmd_data,
  input  logic [15:0]          cmd_tag,
  input  logic [7:0]           cfg_thr,
  input  logic [4:0]           cfg_ratio,
  input  logic                 walk_near_end,
  input  logic                 walk_take,
  output logic                 next_valid,
  output logic                 next_buf,
  output logic [15:0]          next_count,
  input  logic                 release_valid,
  input  logic                 release_buf,
  input  logic                 slice_buf,
  input  logic [2:0]           slice_word,
  input  logic                 slice_index,
  output logic [8*LANES-1:0]   slice_data,
  output logic [1:0][7:0]      ctx_thr,
  output logic [1:0][4:0]      ctx_ratio,
  output logic [1:0][15:0]     ctx_tag,
  output logic [1:0][15:0]     ctx_count,
  output logic                 buf_free,
  output logic                 can_start
);

  localparam logic [2:0] FREE = 3'd0;
  localparam logic [2:0] LOADING = 3'd1;
  localparam logic [2:0] LOADED = 3'd2;
  localparam logic [2:0] STARTED = 3'd3;
  localparam logic [2:0] ACTIVE = 3'd4;

  logic [1:0][2:0]   state;
  logic [1:0][2:0]   state_next;
  logic              load_buf;
  logic              load_buf_next;
  logic              walk_buf;
  logic              start_now;
  logic [1:0][1:0][255:0] element;
  logic [1:0][1:0]   half_clock;
  logic [2*64/LANES-1:0][8*LANES-1:0] slices;
  logic [5:0]        slice_number;

  assign start_now = cmd_valid && cmd_kind == 2'd2;

  // buffer states
  always_comb begin
    state_next = state;
    if (release_valid) begin
      state_next[release_buf] = FREE;
    end
    if (cmd_valid) begin
      case (cmd_kind)
        2'd0: state_next[load_buf] = LOADING;
        2'd1: state_next[load_buf] = LOADED;
        default: state_next[load_buf] = STARTED;
      endcase
    end
    if (walk_take) begin
      state_next[walk_buf] = ACTIVE;
    end
  end

  assign load_buf_next = load_buf ^ start_now;

  // Status from the current state. A load beat or a start in flight holds
  // them low for the cycle it takes the state to follow.
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= {FREE, FREE};
      load_buf <= 1'b0;
      walk_buf <= 1'b0;
      buf_free <= 1'b0;
      can_start <= 1'b0;
    end else begin
      state <= state_next;
      load_buf <= load_buf_next;
      walk_buf <= walk_buf ^ walk_take;
      buf_free <= start_now ? (state[!load_buf] == FREE) : (state[load_buf] == FREE && !cmd_valid);
      can_start <= state[load_buf] == LOADED && state[!load_buf] != STARTED && walk_near_end && !walk_take && !start_now;
    end
  end

  // A start that arrives for the walker's next buffer is handed over in the
  // same cycle, so a walk can follow the previous one without a gap.
  assign next_valid = state[walk_buf] == STARTED || (start_now && load_buf == walk_buf);
  assign next_buf = walk_buf;
  assign next_count = state[walk_buf] == STARTED ? ctx_count[walk_buf] : cmd_data[15:0];

  // start context
  always_ff @(posedge clk) begin
    if (cmd_valid && cmd_kind == 2'd0) begin
      ctx_tag[load_buf] <= cmd_tag;
    end
    if (start_now) begin
      ctx_count[load_buf] <= cmd_data[15:0];
      ctx_thr[load_buf] <= cfg_thr;
      ctx_ratio[load_buf] <= cfg_ratio > 5'd16 ? 5'd16 : cfg_ratio;
    end
  end

  // query elements, one clock gate for each beat of each buffer
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic [255:0] half_q;

      clock_gate u_gate (
        .clk     (clk),
        .enable  (cmd_valid && cmd_kind == 2'(h) && load_buf == 1'(b)),
        .test_en (test_en),
        .gclk    (half_clock[b][h])
      );

      always_ff @(posedge half_clock[b][h]) begin
        half_q <= cmd_data;
      end

      assign element[b][h] = half_q;
    end
  end

  // slice select as an and-or tree over both buffers
  assign slices = {element[1][1], element[1][0], element[0][1], element[0][0]};

  if (LANES == 8) begin : g_word_slices
    assign slice_number = {2'd0, slice_buf, slice_word};
  end else begin : g_half_slices
    assign slice_number = {1'b0, slice_buf, slice_word, slice_index};
  end

  always_comb begin
    slice_data = '0;
    for (int i = 0; i < 2*64/LANES; i++) begin
      slice_data = slice_data | (slices[i] & {8*LANES{slice_number == 6'(i)}});
    end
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
    if (!reset && checking && cmd_valid) begin
      assert (cmd_kind != 2'd3);
      assert (cmd_kind != 2'd0 || state[load_buf] == FREE);
      assert (cmd_kind != 2'd1 || state[load_buf] == LOADING);
      assert (cmd_kind != 2'd2 || state[load_buf] == LOADED);
    end
  end

endmodule
