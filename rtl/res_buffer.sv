module res_buffer (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         eng_res_valid,
  input  logic [127:0] eng_res_data,
  output logic         eng_res_ready,
  output logic         beat_valid,
  output logic [255:0] beat_data,
  input  logic         beat_pop
);

  logic              in_valid;
  logic [3:0][127:0] word;
  logic [3:0]        word_clock;
  logic [2:0]        write_pointer;
  logic [2:0]        fill;
  logic [1:0]        read_pointer;
  logic [2:0]        words;
  logic              ready_1;
  logic              ready_2;

  always_ff @(posedge clk) begin
    in_valid <= eng_res_valid;
  end

  // The word registers are the port registers. The next free word takes
  // the port in every cycle, and the registered valid tells one cycle later
  // whether it holds a word. Low word first, two words to a beat.
  assign fill = write_pointer + 3'(in_valid);
  assign words = fill - {read_pointer, 1'b0};
  assign beat_valid = words >= 3'd2;
  assign beat_data = read_pointer[0] ? {word[3], word[2]} : {word[1], word[0]};

  for (genvar i = 0; i < 4; i++) begin : g_word
    logic [127:0] stored;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (fill[1:0] == 2'(i) && words != 3'd4),
      .test_en (scan_en),
      .gclk    (word_clock[i])
    );

    always_ff @(posedge word_clock[i]) begin
      stored <= eng_res_data;
    end

    assign word[i] = stored;
  end

  // A word can still arrive for each of the last two cycles of ready and
  // for the current one, so ready is only raised when the buffer holds all
  // of them even if nothing leaves meanwhile.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 2'd0;
      eng_res_ready <= 1'b0;
      ready_1 <= 1'b0;
      ready_2 <= 1'b0;
    end else begin
      write_pointer <= fill;
      if (beat_pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      eng_res_ready <= (words + 3'(ready_2) + 3'(ready_1) + 3'(eng_res_ready)) <= 3'd3;
      ready_1 <= eng_res_ready;
      ready_2 <= ready_1;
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
    reset_cycles <= !reset_n ? reset_cycles + 4'(reset_cycles != 4'd15) : 4'd0;
    if (!reset_n && reset_cycles >= 4'd7) begin
      checking <= 1'b1;
    end
    if (reset_n && checking) begin
      assert (words <= 3'd4);
    end
  end

endmodule
