`timescale 1ns/1ps

module attn_tile_tb;

  typedef struct packed {
    logic [7:0] kind;
    logic [255:0] beat;
    logic [31:0] number;
  } command_line_t;

  typedef struct packed {
    logic [31:0] keep;
    logic [255:0] data;
    logic [31:0] starts;
  } fill_line_t;

  localparam int RING_HISTORY = 4096;
  localparam int RESET_GRACE_CYCLES = 24;
  localparam int RING_GRACE_CYCLES = 4;

  localparam int RESPONSE_OK = 0;
  localparam int RESPONSE_ERROR = 1;
  localparam int RESPONSE_CORE_RESET = 2;
  localparam int RESPONSE_NONE = 3;
  localparam int RESPONSE_PARTIAL = 4;
  localparam int RESPONSE_BAD = 5;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS = 8'h01;
  localparam logic [7:0] ADDRESS_LANES = 8'h02;
  localparam logic [7:0] ADDRESS_THR = 8'h10;
  localparam logic [7:0] ADDRESS_RATIO = 8'h14;
  localparam logic [7:0] ADDRESS_BANKMAP = 8'h18;
  localparam logic [7:0] ADDRESS_SLOTHALF = 8'h1c;
  localparam logic [7:0] ADDRESS_TOKENS = 8'h20;

  // ports
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic cmd_valid = 1'b0;
  logic [255:0] cmd_data = '0;
  wire cmd_ready;
  logic kv_tvalid = 1'b0;
  logic [255:0] kv_tdata = '0;
  logic [31:0] kv_tkeep = '0;
  wire kv_tready;
  wire res_valid;
  logic res_ready = 1'b0;
  wire [255:0] res_data;
  logic [7:0] ring_in = '0;
  wire [7:0] ring_out;
  logic scan_en = 1'b0;
  logic [5:0] scan_in = '0;
  wire [5:0] scan_out;

  attn_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .kv_tvalid(kv_tvalid),
    .kv_tready(kv_tready),
    .kv_tdata(kv_tdata),
    .kv_tkeep(kv_tkeep),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // settings
  real clk_period = 0.943;
  real ring_period = 5.0;
  real reset_min_ns = 22.632;
  string test_name = "workload";
  string case_list = "";
  string case_root = "tests/cases";
  string reset_list = "core";
  int seed = 1;
  int max_cycles = 400000;
  int stall_limit = 6000;
  int sweep_from = 4;
  int sweep_to = 17;
  int reset_rounds = 6;
  int hold_after = 4;
  int hold_cycles = 776;
  int ready_percent = 10;

  // run state
  int errors = 0;
  int cycle = 0;
  int start_cycle = 0;
  int last_progress_cycle = 0;
  int core_low_edges = 0;
  int core_release_cycle = 0;
  bit first_command_seen = 1'b1;
  bit first_fill_seen = 1'b1;
  string phase = "reset";

  // current case
  string case_name = "";
  command_line_t commands[$];
  fill_line_t fills[$];
  logic [1791:0] expected [4][$];
  int expected_line [4][$];
  int case_results = 0;
  int meta_status = -1;
  int command_index = 0;
  int fill_index = 0;

  // port monitor state
  bit cmd_fire = 1'b0;
  bit kv_fire = 1'b0;
  int command_beats_left = 0;
  int case_starts = 0;
  int stream_limit [4];
  int stream_sent [4];
  int result_beat = 0;
  logic [1791:0] result_buffer = '0;
  bit result_hold = 1'b0;
  logic [255:0] result_hold_data = '0;
  int results_received [4];
  int first_result_cycle [4];
  int last_result_cycle [4];
  int tokens_after_first [4];

  // drivers
  bit abort = 1'b0;
  bit command_busy = 1'b0;
  bit fill_busy = 1'b0;
  int command_stall_percent = 0;
  int fill_stall_percent = 0;
  int result_stall_percent = 0;
  int result_low_cycles = 0;
  int result_ready_percent = 0;
  bit hold_armed = 1'b0;
  int hold_from = 0;
  int hold_to = 0;
  bit first_beat_now = 1'b0;
  bit null_beat_first = 1'b0;
  bit fill_rule_reported = 1'b0;

  // register model
  logic [15:0] model_thr [4];
  logic [15:0] model_ratio [4];
  logic [15:0] model_bankmap [4];
  logic [15:0] model_slothalf [4];
  logic [15:0] model_tokens [4];
  logic [1:0] model_status = 2'b00;
  logic [15:0] model_lanes = 16'h0000;
  bit lanes_known = 1'b0;

  // ring
  logic [7:0] ring_in_history [RING_HISTORY];
  logic [7:0] ring_out_history [RING_HISTORY];
  int ring_position [RING_HISTORY];
  int ring_packet_start [RING_HISTORY];
  int ring_edges = 0;
  int ring_fall_edge = 0;
  int ring_low_edges = 0;
  int ring_rise_edge = 0;
  realtime ring_rise_time = 0.0;
  realtime ring_rise_margin = 0.0;
  int ring_parse_position = -1;
  int ring_parse_start = 0;
  int ring_ticket_next = 0;
  int ring_ticket_serving = 0;
  bit ring_busy = 1'b0;
  bit ring_noise = 1'b0;
  bit ring_noise_busy = 1'b0;
  int ring_packets_checked = 0;
  int ring_last_start = -1;
  event released;
  int ring_bytes_checked = 0;

  initial begin
    for (int j = 0; j < 4; j++) begin
      stream_limit[j] = 0;
      stream_sent[j] = 0;
      results_received[j] = 0;
      first_result_cycle[j] = 0;
      last_result_cycle[j] = 0;
      tokens_after_first[j] = 0;
    end
    for (int k = 0; k < RING_HISTORY; k++) begin
      ring_in_history[k] = '0;
      ring_out_history[k] = '0;
      ring_position[k] = -1;
      ring_packet_start[k] = 0;
    end
    model_reset();
  end

  // clocks
  initial begin
    real high_time;
    void'($value$plusargs("period_ns=%f", clk_period));
    high_time = $floor(clk_period * 500.0) / 1000.0;
    forever begin
      #(clk_period - high_time) clk = 1'b1;
      #(high_time) clk = 1'b0;
    end
  end

  initial begin
    #1.3;
    forever begin
      #(ring_period / 2.0) ring_clk = ~ring_clk;
    end
  end

  // reporting
  task automatic enter_phase(input string name);
    phase = name;
    $display("%s at cycle %0d", name, cycle);
  endtask

  task automatic fail(input string message);
    errors++;
    if (errors <= 60) begin
      $display("BENCH FAIL [%s] cycle %0d ring %0d: %s", phase, cycle, ring_edges, message);
    end
  endtask

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle - start_cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  function automatic bit chance(input int percent);
    return $urandom_range(99, 0) < percent;
  endfunction

  function automatic logic [255:0] random_wide();
    logic [255:0] value;
    for (int k = 0; k < 8; k++) begin
      value[32*k +: 32] = $urandom;
    end
    return value;
  endfunction

  function automatic logic [63:0] random_word();
    return {$urandom, $urandom};
  endfunction

  function automatic int stall_cycles(input int percent);
    if (percent == 0 || !chance(percent)) begin
      return 0;
    end
    if (chance(4)) begin
      return $urandom_range(40, 10);
    end
    return $urandom_range(4, 1);
  endfunction

  // register model
  function automatic logic [15:0] bankmap_default(input int j);
    return 16'(((12 + j) << 12) | ((8 + j) << 8) | ((4 + j) << 4) | j);
  endfunction

  function automatic logic [15:0] bankmap_reversed(input int j);
    return 16'((j << 12) | ((4 + j) << 8) | ((8 + j) << 4) | (12 + j));
  endfunction

  task automatic model_reset();
    for (int e = 0; e < 4; e++) begin
      model_thr[e] = 16'h0040;
      model_ratio[e] = 16'h0008;
      model_bankmap[e] = bankmap_default(e);
      model_slothalf[e] = 16'h00aa;
      model_tokens[e] = 16'h0000;
    end
    model_status = 2'b00;
  endtask

  function automatic bit register_readable(input logic [7:0] address);
    return address <= 8'h02 || (address >= 8'h10 && address <= 8'h1f) || (address >= 8'h20 && address <= 8'h23);
  endfunction

  function automatic bit register_writable(input logic [7:0] address);
    return address == ADDRESS_STATUS || (address >= 8'h10 && address <= 8'h1f);
  endfunction

  // bit 2b + h stands for half h of bank b
  function automatic logic [31:0] map_halves(input logic [15:0] bankmap, input logic [15:0] slothalf);
    logic [31:0] halves;
    logic [3:0] bank;
    halves = '0;
    for (int k = 0; k < 8; k++) begin
      bank = bankmap[4*(k/2) +: 4];
      halves[2*bank + slothalf[k]] = 1'b1;
    end
    return halves;
  endfunction

  // an idle tile holds no page, so only the maps decide a refusal
  function automatic bit map_write_refused(input logic [7:0] address, input logic [15:0] data);
    logic [15:0] bankmap;
    logic [15:0] slothalf;
    logic [31:0] others;
    int j;
    if (address < ADDRESS_BANKMAP || address > 8'h1f) return 1'b0;
    j = address[1:0];
    bankmap = model_bankmap[j];
    slothalf = model_slothalf[j];
    if (address < ADDRESS_SLOTHALF) bankmap = data;
    else slothalf = {8'h00, data[7:0]};
    others = '0;
    for (int k = 0; k < 4; k++) begin
      if (k != j) others |= map_halves(model_bankmap[k], model_slothalf[k]);
    end
    return (map_halves(bankmap, slothalf) & others) != 0;
  endfunction

  function automatic bit write_refused(input logic [7:0] address, input logic [15:0] data);
    return !register_writable(address) || map_write_refused(address, data);
  endfunction

  function automatic logic [15:0] register_expected(input logic [7:0] address);
    if (address == ADDRESS_ID) return 16'h4154;
    if (address == ADDRESS_STATUS) return {14'b0, model_status};
    if (address == ADDRESS_LANES) return model_lanes;
    if (address >= 8'h10 && address <= 8'h13) return model_thr[address[1:0]];
    if (address >= 8'h14 && address <= 8'h17) return model_ratio[address[1:0]];
    if (address >= 8'h18 && address <= 8'h1b) return model_bankmap[address[1:0]];
    if (address >= 8'h1c && address <= 8'h1f) return model_slothalf[address[1:0]];
    if (address >= 8'h20 && address <= 8'h23) return model_tokens[address[1:0]];
    return 16'h0000;
  endfunction

  task automatic model_write(input logic [7:0] address, input logic [15:0] data);
    if (address == ADDRESS_STATUS) model_status = model_status & ~data[1:0];
    if (address >= 8'h10 && address <= 8'h13) model_thr[address[1:0]] = {8'h00, data[7:0]};
    if (address >= 8'h14 && address <= 8'h17) model_ratio[address[1:0]] = {11'h000, data[4:0]};
    if (address >= 8'h18 && address <= 8'h1b) model_bankmap[address[1:0]] = data;
    if (address >= 8'h1c && address <= 8'h1f) model_slothalf[address[1:0]] = {8'h00, data[7:0]};
  endtask

  function automatic string register_name(input logic [7:0] address);
    if (address == ADDRESS_ID) return "ID";
    if (address == ADDRESS_STATUS) return "STATUS";
    if (address == ADDRESS_LANES) return "LANES";
    if (address >= 8'h10 && address <= 8'h13) return $sformatf("THR[%0d]", address[1:0]);
    if (address >= 8'h14 && address <= 8'h17) return $sformatf("RATIO[%0d]", address[1:0]);
    if (address >= 8'h18 && address <= 8'h1b) return $sformatf("BANKMAP[%0d]", address[1:0]);
    if (address >= 8'h1c && address <= 8'h1f) return $sformatf("SLOTHALF[%0d]", address[1:0]);
    if (address >= 8'h20 && address <= 8'h23) return $sformatf("TOKENS[%0d]", address[1:0]);
    return $sformatf("address %02h", address);
  endfunction

  // case files
  task automatic clear_case();
    meta_status = -1;
    commands.delete();
    fills.delete();
    for (int e = 0; e < 4; e++) begin
      expected[e].delete();
      expected_line[e].delete();
    end
    case_results = 0;
  endtask

  function automatic bit skip_line(input string line);
    if (line.len() == 0) return 1'b1;
    if (line.substr(0, 0) == "#") return 1'b1;
    for (int k = 0; k < line.len(); k++) begin
      if (line[k] != " " && line[k] != "\n" && line[k] != "\r" && line[k] != "\t") return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    int fd;
    int count;
    int number;
    int engine;
    string line;
    string path;
    string key;
    command_line_t command;
    fill_line_t fill;
    logic [255:0] value;
    logic [31:0] keep;
    logic [7:0] address;
    logic [15:0] data;
    logic [1791:0] result;
    logic [255:0] beat [7];
    int meta_results;
    bit readable;

    clear_case();
    case_name = name;
    meta_results = -1;
    meta_status = -1;

    path = {case_root, "/", name, "/cmd.txt"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      finish_run();
    end
    number = 0;
    while ($fgets(line, fd) > 0) begin
      number++;
      if (skip_line(line)) continue;
      command = '0;
      command.kind = line[0];
      readable = 1'b0;
      if (line[0] == "C") begin
        readable = $sscanf(line, "C %h", value) == 1;
        command.beat = value;
      end else if (line[0] == "R") begin
        readable = $sscanf(line, "R %h %h", address, data) == 2;
        key = "";
        void'($sscanf(line, "R %h %h %s", address, data, key));
        if (key != "" && key != "E") readable = 1'b0;
        command.beat = {232'h0, data, address};
        command.number = (key == "E") ? 1 : 0;
      end else if (line[0] == "W") begin
        readable = $sscanf(line, "W %d", count) == 1;
        command.number = count;
      end
      if (!readable) begin
        fail($sformatf("%s line %0d cannot be read: %s", path, number, line));
        continue;
      end
      commands.push_back(command);
    end
    $fclose(fd);

    path = {case_root, "/", name, "/fill.txt"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      finish_run();
    end
    number = 0;
    while ($fgets(line, fd) > 0) begin
      number++;
      if (skip_line(line)) continue;
      fill = '0;
      if ($sscanf(line, "%h %h %d", keep, value, count) != 3) begin
        fail($sformatf("%s line %0d cannot be read: %s", path, number, line));
        continue;
      end
      for (int j = 0; j < 4; j++) begin
        if (keep[8*j +: 8] != 8'h00 && keep[8*j +: 8] != 8'hff) begin
          fail($sformatf("%s line %0d: keep %08h is not whole lanes", path, number, keep));
        end
      end
      fill.keep = keep;
      fill.data = value;
      fill.starts = count;
      fills.push_back(fill);
    end
    $fclose(fd);

    path = {case_root, "/", name, "/res.txt"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      finish_run();
    end
    number = 0;
    while ($fgets(line, fd) > 0) begin
      number++;
      if (skip_line(line)) continue;
      count = $sscanf(line, "%d %h %h %h %h %h %h %h", engine, beat[0], beat[1], beat[2], beat[3], beat[4], beat[5], beat[6]);
      if (count != 8 || engine < 0 || engine > 3) begin
        fail($sformatf("%s line %0d cannot be read", path, number));
        continue;
      end
      if (beat[0][1:0] != 2'(engine)) begin
        fail($sformatf("%s line %0d: engine %0d but header engine %0d", path, number, engine, beat[0][1:0]));
      end
      for (int k = 0; k < 7; k++) begin
        result[256*k +: 256] = beat[k];
      end
      expected[engine].push_back(result);
      expected_line[engine].push_back(number);
      case_results++;
    end
    $fclose(fd);

    path = {case_root, "/", name, "/meta.txt"};
    fd = $fopen(path, "r");
    if (fd != 0) begin
      while ($fgets(line, fd) > 0) begin
        if (skip_line(line)) continue;
        if ($sscanf(line, "%s %d", key, count) == 2 && key == "results") meta_results = count;
        if ($sscanf(line, "%s %d", key, count) == 2 && key == "status") meta_status = count;
      end
      $fclose(fd);
    end
    if (meta_results >= 0 && meta_results != case_results) begin
      fail($sformatf("case %s: meta.txt gives %0d results, res.txt holds %0d", name, meta_results, case_results));
    end
    $display("case %s: %0d command lines, %0d fill beats, %0d results", name, commands.size(), fills.size(), case_results);
  endtask

  // probe queries
  // a probe loads an all-zero query, so every score is 0, p is 32768 and the
  // result is the sum of the decoded value rows, which the bench forms itself
  function automatic int fp8_fixed(input logic [7:0] code);
    int magnitude;
    int exponent;
    if (code[6:3] == 4'd0) begin
      magnitude = code[2:0];
      exponent = 1;
    end else begin
      magnitude = 8 + code[2:0];
      exponent = code[6:3];
    end
    return code[7] ? -(magnitude << exponent) : (magnitude << exponent);
  endfunction

  function automatic int saturate24(input longint value);
    if (value > 64'sd8388607) return 8388607;
    if (value < -64'sd8388608) return -8388608;
    return int'(value);
  endfunction

  int probe_starts = 0;

  task automatic add_probe(input int pair, input int mask, input int tokens);
    logic [255:0] header;
    logic [255:0] data;
    logic [15:0] tags [2];
    logic [63:0] value_word;
    logic [31:0] keep;
    logic [1791:0] result;
    int accumulator [64];
    int engine;
    command_line_t command;
    fill_line_t fill;

    for (int b = 0; b < 2; b++) begin
      tags[b] = 16'($urandom);
      if (!mask[b]) continue;
      engine = 2 * pair + b;
      header = '0;
      header[3:0] = 4'd1;
      header[5:4] = 2'(engine);
      header[31:16] = tags[b];
      command = '0;
      command.kind = "C";
      command.beat = header;
      commands.push_back(command);
      command.beat = '0;
      commands.push_back(command);
      commands.push_back(command);
    end
    header = '0;
    header[3:0] = 4'd2;
    header[4] = pair[0];
    header[9:8] = 2'(mask);
    header[31:16] = 16'(tokens);
    command.beat = header;
    commands.push_back(command);
    probe_starts++;

    for (int i = 0; i < 64; i++) accumulator[i] = 0;
    keep = (32'h0000_00ff << (16 * pair)) | (32'h0000_ff00 << (16 * pair));
    for (int t = 0; t < tokens; t++) begin
      for (int w = 0; w < 8; w++) begin
        value_word = random_word();
        for (int i = 0; i < 8; i++) begin
          accumulator[8*w + i] = saturate24(longint'(accumulator[8*w + i]) + fp8_fixed(value_word[8*i +: 8]));
        end
        data = random_wide();
        data[128*pair + 64 +: 64] = value_word;
        fill.keep = keep;
        fill.data = data;
        fill.starts = probe_starts;
        fills.push_back(fill);
      end
    end

    for (int b = 0; b < 2; b++) begin
      if (!mask[b]) continue;
      engine = 2 * pair + b;
      result = '0;
      result[1:0] = 2'(engine);
      result[31:16] = tags[b];
      result[95:64] = 32'(32768 * tokens);
      result[111:96] = 16'(tokens);
      for (int i = 0; i < 64; i++) begin
        result[256 + 24*i +: 24] = 24'(accumulator[i]);
      end
      expected[engine].push_back(result);
      expected_line[engine].push_back(0);
      case_results++;
    end
  endtask

  function automatic int count_starts();
    int starts;
    int data_beats;
    starts = 0;
    data_beats = 0;
    foreach (commands[k]) begin
      if (commands[k].kind != "C") continue;
      if (data_beats > 0) begin
        data_beats--;
      end else if (commands[k].beat[3:0] == 4'd1) begin
        data_beats = 2;
      end else if (commands[k].beat[3:0] == 4'd2 && commands[k].beat[31:16] != 0 && commands[k].beat[9:8] != 0) begin
        starts++;
      end
    end
    return starts;
  endfunction

  task automatic new_probe_case(input int queries, input int max_tokens);
    int pair;
    clear_case();
    case_name = "probe";
    probe_starts = 0;
    for (int q = 0; q < queries; q++) begin
      pair = $urandom_range(1, 0);
      add_probe(pair, $urandom_range(3, 1), $urandom_range(max_tokens, 1));
    end
  endtask

  // result checking
  task automatic report_mismatch(input int engine, input int index, input int line, input logic [1791:0] want, input logic [1791:0] got);
    string where;
    int shown;
    logic [23:0] entry_want;
    logic [23:0] entry_got;
    where = $sformatf("case %s engine %0d result %0d (res.txt line %0d, tag %04h)", case_name, engine, index, line, want[31:16]);
    if (got[1:0] != want[1:0]) fail($sformatf("%s: engine field %0d, expected %0d", where, got[1:0], want[1:0]));
    if (got[31:16] != want[31:16]) fail($sformatf("%s: tag %04h, expected %04h", where, got[31:16], want[31:16]));
    if (got[47:32] != want[47:32]) fail($sformatf("%s: m %0d, expected %0d", where, $signed(got[47:32]), $signed(want[47:32])));
    if (got[95:64] != want[95:64]) fail($sformatf("%s: l %0d, expected %0d", where, got[95:64], want[95:64]));
    if (got[111:96] != want[111:96]) fail($sformatf("%s: N %0d, expected %0d", where, got[111:96], want[111:96]));
    if ({got[255:112], got[63:48], got[15:2]} != {want[255:112], want[63:48], want[15:2]}) begin
      fail($sformatf("%s: unused header bits %h, expected %h", where, got[255:0], want[255:0]));
    end
    shown = 0;
    for (int i = 0; i < 64; i++) begin
      entry_want = want[256 + 24*i +: 24];
      entry_got = got[256 + 24*i +: 24];
      if (entry_want != entry_got) begin
        if (shown < 6) begin
          fail($sformatf("%s: entry %0d (beat %0d) %0d, expected %0d", where, i, 1 + (24*i) / 256, $signed(entry_got), $signed(entry_want)));
        end
        shown++;
      end
    end
    if (shown > 6) fail($sformatf("%s: %0d entries differ in all", where, shown));
  endtask

  task automatic check_result(input logic [1791:0] got);
    int engine;
    int line;
    logic [1791:0] want;
    engine = got[1:0];
    if (expected[engine].size() == 0) begin
      fail($sformatf("unexpected result from engine %0d, tag %04h, N %0d", engine, got[31:16], got[111:96]));
      return;
    end
    want = expected[engine].pop_front();
    line = expected_line[engine].pop_front();
    if (got != want) begin
      report_mismatch(engine, results_received[engine], line, want, got);
    end
    if (results_received[engine] == 0) begin
      first_result_cycle[engine] = cycle;
    end else begin
      tokens_after_first[engine] += got[111:96];
    end
    last_result_cycle[engine] = cycle;
    results_received[engine]++;
    model_tokens[engine] = model_tokens[engine] + got[111:96];
  endtask

  // clk-side monitor
  always @(posedge clk) begin
    cycle++;
    cmd_fire = cmd_valid && cmd_ready;
    kv_fire = kv_tvalid && kv_tready;
    if (!rst_n) begin
      if (core_low_edges >= RESET_GRACE_CYCLES) begin
        if (cmd_ready) fail("cmd_ready high while rst_n is low");
        if (kv_tready) fail("kv_tready high while rst_n is low");
        if (res_valid) fail("res_valid high while rst_n is low");
      end
      core_low_edges++;
      command_beats_left = 0;
      result_beat = 0;
      result_hold = 1'b0;
    end else begin
      if (core_low_edges > 0) begin
        core_release_cycle = cycle;
        first_command_seen = 1'b0;
        first_fill_seen = 1'b0;
      end
      if (cycle - core_release_cycle > 64) begin
        first_command_seen = 1'b1;
        first_fill_seen = 1'b1;
      end
      if (cmd_fire && !first_command_seen) $display("first command beat after core reset taken %0d cycles after rst_n rose", cycle - core_release_cycle + 1);
      if (kv_fire && !first_fill_seen) $display("first fill beat after core reset taken %0d cycles after rst_n rose", cycle - core_release_cycle + 1);
      first_command_seen |= cmd_fire;
      first_fill_seen |= kv_fire;
      core_low_edges = 0;
      if (cmd_fire || kv_fire || (res_valid && res_ready)) last_progress_cycle = cycle;
      monitor_command();
      monitor_fill();
      monitor_result();
    end
  end

  task automatic monitor_command();
    logic [3:0] opcode;
    logic [15:0] tokens;
    if (!cmd_fire) return;
    if (command_beats_left > 0) begin
      command_beats_left--;
      return;
    end
    opcode = cmd_data[3:0];
    tokens = cmd_data[31:16];
    if (opcode == 4'd1) begin
      command_beats_left = 2;
    end else if (opcode == 4'd2) begin
      if (tokens != 0 && cmd_data[9:8] != 2'b00) begin
        case_starts++;
        stream_limit[2*cmd_data[4]] += 8 * tokens;
        stream_limit[2*cmd_data[4] + 1] += 8 * tokens;
      end else begin
        model_status[1] = 1'b1;
      end
    end else begin
      model_status[0] = 1'b1;
    end
  endtask

  task automatic monitor_fill();
    if (!kv_fire) return;
    for (int j = 0; j < 4; j++) begin
      if (kv_tkeep[8*j]) stream_sent[j]++;
    end
  endtask

  task automatic monitor_result();
    if (result_hold) begin
      if (!res_valid) fail("res_valid fell before its beat was taken");
      else if (res_data != result_hold_data) fail("res_data changed while res_valid waited for res_ready");
    end
    result_hold = res_valid && !res_ready;
    result_hold_data = res_data;
    if (!(res_valid && res_ready)) return;
    if (hold_armed) begin
      hold_armed = 1'b0;
      hold_from = cycle + hold_after;
      hold_to = hold_from + hold_cycles;
      $display("res_ready held low from cycle %0d for %0d cycles", hold_from, hold_cycles);
    end
    result_buffer[256*result_beat +: 256] = res_data;
    result_beat++;
    if (result_beat == 7) begin
      result_beat = 0;
      check_result(result_buffer);
    end
  endtask

  // result ready
  // the hold window counts rising edges, and the next one is cycle + 1
  always @(negedge clk) begin
    if (cycle + 1 >= hold_from && cycle + 1 < hold_to) begin
      res_ready = 1'b0;
    end else if (result_ready_percent > 0) begin
      res_ready = chance(result_ready_percent);
    end else if (result_low_cycles > 0) begin
      res_ready = 1'b0;
      result_low_cycles--;
    end else if (result_stall_percent == 0) begin
      res_ready = 1'b1;
    end else if (chance(2)) begin
      res_ready = 1'b0;
      result_low_cycles = $urandom_range(50, 8);
    end else begin
      res_ready = !chance(result_stall_percent);
    end
  end

  // command and fill drivers
  function automatic bit fill_rule_holds(input logic [31:0] keep);
    for (int j = 0; j < 4; j++) begin
      if (keep[8*j] && stream_sent[j] >= stream_limit[j]) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic drive_commands();
    command_line_t command;
    int idle;
    bit first;
    int kind;
    first = first_beat_now;
    @(negedge clk);
    for (command_index = 0; command_index < commands.size() && !abort; command_index++) begin
      command = commands[command_index];
      if (command.kind == "W") begin
        for (int k = 0; k < command.number && !abort; k++) @(negedge clk);
      end else if (command.kind == "R") begin
        if (command.number[0] != write_refused(command.beat[7:0], command.beat[23:8])) begin
          fail($sformatf("case %s: the ring write of %04h to %s is marked %s in cmd.txt, but the register map says it is %s",
                         case_name, command.beat[23:8], register_name(command.beat[7:0]), command.number[0] ? "refused" : "accepted",
                         command.number[0] ? "accepted" : "refused"));
        end
        while (!rst_n && !abort) @(negedge clk);
        if (abort) break;
        register_write(command.beat[7:0], command.beat[23:8], 1'b0, kind);
        @(negedge clk);
      end else begin
        idle = first ? 0 : stall_cycles(command_stall_percent);
        first = 1'b0;
        for (int k = 0; k < idle && !abort; k++) @(negedge clk);
        if (abort) break;
        cmd_data = command.beat;
        cmd_valid = 1'b1;
        do @(negedge clk); while (!cmd_fire && !abort);
        cmd_valid = 1'b0;
        cmd_data = random_wide();
      end
    end
    cmd_valid = 1'b0;
    command_busy = 1'b0;
  endtask

  task automatic drive_fill();
    fill_line_t fill;
    logic [255:0] data;
    int idle;
    @(negedge clk);
    if (null_beat_first && !abort) begin
      kv_tkeep = '0;
      kv_tdata = random_wide();
      kv_tvalid = 1'b1;
      do @(negedge clk); while (!kv_fire && !abort);
      kv_tvalid = 1'b0;
    end
    for (fill_index = 0; fill_index < fills.size() && !abort; fill_index++) begin
      fill = fills[fill_index];
      while (case_starts < fill.starts && !abort) @(negedge clk);
      idle = stall_cycles(fill_stall_percent);
      for (int k = 0; k < idle && !abort; k++) @(negedge clk);
      if (abort) break;
      if (!fill_rule_holds(fill.keep)) begin
        if (!fill_rule_reported) begin
          fail($sformatf("fill rule: case %s fill beat %0d would carry a word of a query whose start was not accepted (starts %0d, lane limits %0d %0d %0d %0d, sent %0d %0d %0d %0d)",
                         case_name, fill_index, case_starts, stream_limit[0], stream_limit[1], stream_limit[2], stream_limit[3],
                         stream_sent[0], stream_sent[1], stream_sent[2], stream_sent[3]));
        end
        fill_rule_reported = 1'b1;
        while (!fill_rule_holds(fill.keep) && !abort) @(negedge clk);
      end
      if (abort) break;
      data = random_wide();
      for (int j = 0; j < 4; j++) begin
        if (fill.keep[8*j]) data[64*j +: 64] = fill.data[64*j +: 64];
      end
      kv_tkeep = fill.keep;
      kv_tdata = data;
      kv_tvalid = 1'b1;
      do @(negedge clk); while (!kv_fire && !abort);
      kv_tvalid = 1'b0;
      kv_tkeep = $urandom;
      kv_tdata = random_wide();
    end
    kv_tvalid = 1'b0;
    fill_busy = 1'b0;
  endtask

  task automatic start_case(input bit first_now, input bit null_first);
    wait (!abort);
    first_beat_now = first_now;
    null_beat_first = null_first;
    case_starts = 0;
    command_index = 0;
    fill_index = 0;
    fill_rule_reported = 1'b0;
    for (int j = 0; j < 4; j++) begin
      stream_limit[j] = 0;
      stream_sent[j] = 0;
      results_received[j] = 0;
      tokens_after_first[j] = 0;
    end
    command_busy = 1'b1;
    fill_busy = 1'b1;
    last_progress_cycle = cycle;
    fork
      drive_commands();
      drive_fill();
    join_none
  endtask

  function automatic int results_pending();
    return expected[0].size() + expected[1].size() + expected[2].size() + expected[3].size();
  endfunction

  task automatic report_stuck(input string what);
    fail($sformatf("%s: no progress for %0d cycles in case %s (command line %0d of %0d, fill beat %0d of %0d, results pending %0d %0d %0d %0d, cmd_ready %b kv_tready %b res_valid %b)",
                   what, cycle - last_progress_cycle, case_name, command_index, commands.size(), fill_index, fills.size(),
                   expected[0].size(), expected[1].size(), expected[2].size(), expected[3].size(), cmd_ready, kv_tready, res_valid));
  endtask

  task automatic wait_case();
    while (command_busy || fill_busy || results_pending() != 0 || result_beat != 0) begin
      @(negedge clk);
      if (cycle - last_progress_cycle > stall_limit) begin
        report_stuck("timeout");
        finish_run();
      end
    end
    if (meta_status >= 0 && meta_status != model_status) begin
      fail($sformatf("case %s: meta.txt expects STATUS %0d, the commands sent set %0d", case_name, meta_status, model_status));
    end
    $display("case %s complete at cycle %0d", case_name, cycle);
  endtask

  // ring monitor
  always @(posedge ring_clk) begin
    int n;
    int s;
    int position;
    int start;
    logic [7:0] want;
    logic [7:0] first_byte;
    logic [7:0] hop;
    bit judge;
    n = ring_edges;
    ring_in_history[n % RING_HISTORY] = ring_in;
    ring_out_history[n % RING_HISTORY] = ring_out;
    if (!ring_rst_n) begin
      if (ring_low_edges == 0) ring_fall_edge = n;
      if (ring_low_edges >= RING_GRACE_CYCLES && ring_out != 8'h00) begin
        fail($sformatf("ring_out %02h during ring reset", ring_out));
      end
      ring_low_edges++;
      ring_parse_position = -1;
      ring_position[n % RING_HISTORY] = -2;
    end else begin
      if (ring_low_edges > 0) begin
        ring_rise_edge = n;
        ring_rise_margin = $realtime - ring_rise_time;
      end
      ring_low_edges = 0;
      if (ring_parse_position >= 0 && ring_parse_position < 5) begin
        ring_parse_position++;
      end else if (ring_in[7]) begin
        ring_parse_position = 0;
        ring_parse_start = n;
      end else begin
        ring_parse_position = -1;
      end
      ring_position[n % RING_HISTORY] = ring_parse_position;
      ring_packet_start[n % RING_HISTORY] = ring_parse_start;
      if (n >= 12) begin
        s = n - 12;
        judge = 1'b1;
        want = ring_in_history[s % RING_HISTORY];
        position = ring_position[s % RING_HISTORY];
        // bytes taken during a ring reset, or in the delay line when it fell, are cleared
        if (ring_fall_edge > s || position == -2) begin
          want = 8'h00;
        end else if (position >= 0) begin
          start = ring_packet_start[s % RING_HISTORY];
          first_byte = ring_in_history[start % RING_HISTORY];
          hop = ring_in_history[(start + 1) % RING_HISTORY];
          if (first_byte[7:6] == 2'b10) begin
            if (hop == 8'h00) judge = 1'b0;
            else if (position == 1) want = hop - 8'h01;
          end
        end
        if (judge) begin
          ring_bytes_checked++;
          if (ring_out != want) begin
            fail($sformatf("ring_out %02h, expected %02h (ring_in byte of edge %0d, packet byte %0d%s)", ring_out, want, s, position,
                           (s >= ring_rise_edge && s < ring_rise_edge + 16) ? $sformatf(", taken at ring edge %0d after ring_rst_n rose %0.3f ns before the first edge", s - ring_rise_edge + 1, ring_rise_margin) : ""));
          end
        end
      end
    end
    ring_edges = n + 1;
  end

  function automatic logic [7:0] idle_byte();
    return 8'($urandom_range(127, 0));
  endfunction

  always @(posedge ring_rst_n) ring_rise_time = $realtime;

  always @(negedge ring_clk) begin
    if (!ring_busy) ring_in = ring_rst_n ? idle_byte() : 8'h00;
  end

  task automatic ring_send(input logic [47:0] packet, input bit at_release, output int start_edge);
    int ticket;
    ticket = ring_ticket_next;
    ring_ticket_next++;
    wait (ring_ticket_serving == ticket);
    ring_busy = 1'b1;
    if (at_release) begin
      @(released);
    end else begin
      @(negedge ring_clk);
    end
    start_edge = ring_edges;
    ring_last_start = start_edge;
    for (int k = 0; k < 6; k++) begin
      ring_in = ring_rst_n ? packet[8*k +: 8] : 8'h00;
      @(posedge ring_clk);
      @(negedge ring_clk);
    end
    ring_in = ring_rst_n ? idle_byte() : 8'h00;
    ring_busy = 1'b0;
    ring_ticket_serving++;
  endtask

  task automatic ring_collect(input int start_edge, output logic [47:0] slot);
    wait (ring_edges > start_edge + 17);
    for (int k = 0; k < 6; k++) begin
      slot[8*k +: 8] = ring_out_history[(start_edge + 12 + k) % RING_HISTORY];
    end
  endtask

  // cut gives the number of response bytes that left before a ring reset
  function automatic int classify_response(input bit write, input logic [7:0] address, input logic [15:0] data, input logic [47:0] slot, input int cut);
    logic [7:0] response [6];
    bit idle;
    for (int k = 0; k < 6; k++) response[k] = slot[8*k +: 8];
    idle = 1'b1;
    for (int k = 0; k < cut; k++) begin
      if (response[k][7]) idle = 1'b0;
    end
    if (idle) return RESPONSE_NONE;
    if (response[0] != {2'b11, write, 5'b00000}) return RESPONSE_BAD;
    if (cut > 1 && response[1] != 8'h00) return RESPONSE_BAD;
    if (cut > 2 && response[2] != address) return RESPONSE_BAD;
    if (cut < 6) return RESPONSE_PARTIAL;
    if (response[5] == 8'h03) return RESPONSE_CORE_RESET;
    if (write && {response[4], response[3]} != data) return RESPONSE_BAD;
    if (response[5] == 8'h00) return RESPONSE_OK;
    if (response[5] == 8'h01) return RESPONSE_ERROR;
    return RESPONSE_BAD;
  endfunction

  function automatic string response_name(input int kind);
    case (kind)
      RESPONSE_OK: return "ok";
      RESPONSE_ERROR: return "error";
      RESPONSE_CORE_RESET: return "core-in-reset";
      RESPONSE_NONE: return "none";
      RESPONSE_PARTIAL: return "cut";
      default: return "malformed";
    endcase
  endfunction

  task automatic ring_transaction(input bit write, input logic [7:0] address, input logic [15:0] data, input bit at_release,
                                  output int kind, output logic [15:0] read_data, output logic [47:0] slot, output int start_edge);
    logic [47:0] packet;
    packet = {8'h00, data[15:8], data[7:0], address, 8'h00, 2'b10, write, 5'b00000};
    ring_send(packet, at_release, start_edge);
    ring_collect(start_edge, slot);
    kind = classify_response(write, address, data, slot, 6);
    read_data = slot[39:24];
    ring_packets_checked++;
  endtask

  // retries cover the cycles in which the ring node has not yet seen the end of a core reset
  task automatic register_read(input logic [7:0] address, input int retries, output logic [15:0] value, output int kind);
    logic [47:0] slot;
    int start_edge;
    for (int attempt = 0; attempt <= retries; attempt++) begin
      ring_transaction(1'b0, address, 16'h0000, 1'b0, kind, value, slot, start_edge);
      if (kind != RESPONSE_CORE_RESET) break;
    end
    if (kind == RESPONSE_CORE_RESET) begin
      fail($sformatf("read of %s still answered core-in-reset after %0d retries", register_name(address), retries));
    end else if (kind == RESPONSE_BAD || kind == RESPONSE_NONE) begin
      fail($sformatf("read of %s: %s response %012h", register_name(address), response_name(kind), slot));
    end
  endtask

  task automatic register_check(input logic [7:0] address, input int retries);
    logic [15:0] value;
    int kind;
    register_read(address, retries, value, kind);
    if (!register_readable(address)) begin
      if (kind != RESPONSE_ERROR) fail($sformatf("read of unknown %s gave a %s response", register_name(address), response_name(kind)));
      return;
    end
    if (kind != RESPONSE_OK) begin
      if (kind == RESPONSE_ERROR) fail($sformatf("read of %s returned the error bit", register_name(address)));
      return;
    end
    if (address == ADDRESS_LANES && !lanes_known) begin
      model_lanes = value;
      lanes_known = 1'b1;
      if (value != 16'd4 && value != 16'd8) fail($sformatf("LANES reads %0d, expected 4 or 8", value));
    end
    if (value != register_expected(address)) begin
      fail($sformatf("%s reads %04h, expected %04h", register_name(address), value, register_expected(address)));
    end
  endtask

  task automatic register_write(input logic [7:0] address, input logic [15:0] data, input bit at_release, output int kind);
    logic [47:0] slot;
    logic [15:0] echo;
    int start_edge;
    bit refused;
    string wanted;
    refused = write_refused(address, data);
    ring_transaction(1'b1, address, data, at_release, kind, echo, slot, start_edge);
    // the ring node may not have seen the end of a core reset yet
    for (int attempt = 0; attempt < 4 && kind == RESPONSE_CORE_RESET && core_recent_reset(); attempt++) begin
      ring_transaction(1'b1, address, data, 1'b0, kind, echo, slot, start_edge);
    end
    if (abort) return;
    if (kind == RESPONSE_OK && !refused) begin
      model_write(address, data);
    end else if (!(kind == RESPONSE_ERROR && refused)) begin
      wanted = refused ? "the error bit" : "ok";
      fail($sformatf("write of %04h to %s: %s response %012h, expected %s", data, register_name(address), response_name(kind), slot, wanted));
    end
  endtask

  // requests go out one idle byte apart and are answered in flight
  task automatic check_group(input logic [7:0] base);
    fork
      register_check(base, 0);
      register_check(base + 8'd1, 0);
      register_check(base + 8'd2, 0);
      register_check(base + 8'd3, 0);
    join
  endtask

  task automatic check_all_registers(input int retries);
    register_check(ADDRESS_ID, retries);
    fork
      register_check(ADDRESS_STATUS, 0);
      register_check(ADDRESS_LANES, 0);
      check_group(ADDRESS_THR);
      check_group(ADDRESS_RATIO);
      check_group(ADDRESS_BANKMAP);
      check_group(ADDRESS_SLOTHALF);
      check_group(ADDRESS_TOKENS);
    join
  endtask

  // forwarded requests and responses from other tiles
  task automatic ring_noise_packet();
    logic [47:0] packet;
    int start_edge;
    if (chance(60)) begin
      packet = {8'h00, 8'($urandom), 8'($urandom), 8'($urandom), 8'($urandom_range(255, 1)), 2'b10, 6'($urandom)};
    end else begin
      packet = {6'h00, 2'($urandom), 8'($urandom), 8'($urandom), 8'($urandom), 8'h00, 2'b11, 1'($urandom), 5'b00000};
    end
    ring_send(packet, 1'b0, start_edge);
  endtask

  initial begin
    forever begin
      wait (ring_noise);
      ring_noise_busy = 1'b1;
      while (ring_noise) begin
        ring_noise_packet();
        for (int k = $urandom_range(12, 0); k > 0 && ring_noise; k--) @(negedge ring_clk);
      end
      ring_noise_busy = 1'b0;
    end
  end

  task automatic stop_noise();
    ring_noise = 1'b0;
    wait (!ring_noise_busy);
  endtask

  // resets
  function automatic bit core_recent_reset();
    return cycle - core_release_cycle < 400;
  endfunction

  task automatic core_reset_fall();
    rst_n = 1'b0;
    abort = 1'b1;
    clear_case();
    model_reset();
    wait (!command_busy && !fill_busy);
    abort = 1'b0;
  endtask

  task automatic wait_core_ready();
    register_check(ADDRESS_ID, 8);
  endtask

  task automatic settle_after_core_reset();
    for (int e = 0; e < 4; e++) begin
      results_received[e] = 0;
      tokens_after_first[e] = 0;
    end
  endtask

  task automatic initial_reset();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (40) @(posedge clk);
    #(clk_period / 4.0);
    ring_rst_n = 1'b1;
    rst_n = 1'b1;
    start_cycle = cycle;
    wait_core_ready();
  endtask

  task automatic end_checks();
    stop_noise();
    repeat (64) @(negedge clk);
    if (result_beat != 0) fail($sformatf("result cut after %0d beats", result_beat));
    fork
      register_check(ADDRESS_STATUS, 0);
      check_group(ADDRESS_TOKENS);
    join
  endtask

  // tests
  task automatic test_workload();
    real total;
    int engines;
    enter_phase("workload");
    register_check(ADDRESS_LANES, 0);
    $display("FIGURE lanes %0d", model_lanes);
    load_case(case_list);
    result_stall_percent = 0;
    command_stall_percent = 0;
    fill_stall_percent = 0;
    start_case(1'b0, 1'b0);
    wait_case();
    total = 0.0;
    engines = 0;
    for (int e = 0; e < 4; e++) begin
      if (results_received[e] >= 2 && tokens_after_first[e] > 0) begin
        $display("engine %0d: %0d results, %0d tokens after the first in %0d cycles", e, results_received[e], tokens_after_first[e],
                 last_result_cycle[e] - first_result_cycle[e]);
        total += real'(last_result_cycle[e] - first_result_cycle[e]) / real'(tokens_after_first[e]);
        engines++;
      end
    end
    if (engines == 0) begin
      fail("workload gives no engine with two results, so token_cycles cannot be measured");
    end else begin
      $display("FIGURE token_cycles %0.2f", total / engines);
    end
    end_checks();
  endtask

  task automatic next_case_name(inout string list, output string name);
    int comma;
    comma = -1;
    for (int k = 0; k < list.len(); k++) begin
      if (list[k] == ",") begin
        comma = k;
        break;
      end
    end
    if (comma < 0) begin
      name = list;
      list = "";
    end else begin
      name = list.substr(0, comma - 1);
      list = list.substr(comma + 1, list.len() - 1);
    end
  endtask

  task automatic core_reset_pulse(input int extra_cycles);
    @(posedge clk);
    #(clk_period / 4.0);
    core_reset_fall();
    #(reset_min_ns + extra_cycles * clk_period - (clk_period / 4.0));
    rst_n = 1'b1;
    settle_after_core_reset();
    wait_core_ready();
  endtask

  // a case named NAME:hold or NAME:sparse runs its commands and fill at full rate
  // against that sink, the others against the random stalls
  task automatic split_sink(inout string name, output string sink);
    sink = "";
    for (int k = 0; k < name.len(); k++) begin
      if (name[k] == ":") begin
        sink = name.substr(k + 1, name.len() - 1);
        name = name.substr(0, k - 1);
        break;
      end
    end
  endtask

  task automatic set_sink(input string sink);
    result_ready_percent = 0;
    hold_armed = 1'b0;
    if (sink == "") begin
      command_stall_percent = 30;
      fill_stall_percent = 30;
      result_stall_percent = 40;
      return;
    end
    command_stall_percent = 0;
    fill_stall_percent = 0;
    result_stall_percent = 0;
    result_low_cycles = 0;
    hold_from = 0;
    hold_to = 0;
    if (sink == "hold") begin
      hold_armed = 1'b1;
    end else if (sink == "sparse") begin
      result_ready_percent = ready_percent;
    end else begin
      fail($sformatf("unknown sink %s", sink));
    end
  endtask

  task automatic test_stall();
    string list;
    string name;
    string sink;
    bit first;
    list = case_list;
    first = 1'b1;
    while (list.len() > 0) begin
      next_case_name(list, name);
      split_sink(name, sink);
      if (!first) begin
        enter_phase("reset between cases");
        core_reset_pulse($urandom_range(20, 0));
      end
      first = 1'b0;
      set_sink(sink);
      enter_phase(name);
      load_case(name);
      ring_noise = 1'b1;
      start_case(1'b0, 1'b0);
      wait_case();
      end_checks();
    end
  endtask

  task automatic own_error_headers();
    command_line_t command;
    logic [255:0] header;
    command = '0;
    command.kind = "C";
    for (int opcode = 0; opcode < 16; opcode++) begin
      if (opcode == 1 || opcode == 2) continue;
      header = '0;
      header[3:0] = 4'(opcode);
      command.beat = header;
      commands.push_back(command);
    end
    header = '0;
    header[3:0] = 4'd2;
    header[9:8] = 2'b01;
    command.beat = header;
    commands.push_back(command);
    header[4] = 1'b1;
    header[9:8] = 2'b00;
    header[31:16] = 16'd5;
    command.beat = header;
    commands.push_back(command);
  endtask

  task automatic write_group(input logic [7:0] base);
    int kind [4];
    fork
      register_write(base, 16'($urandom), 1'b0, kind[0]);
      register_write(base + 8'd1, 16'($urandom), 1'b0, kind[1]);
      register_write(base + 8'd2, 16'($urandom), 1'b0, kind[2]);
      register_write(base + 8'd3, 16'($urandom), 1'b0, kind[3]);
    join
  endtask

  task automatic refused_access(input logic [7:0] address, input bit unknown);
    int kind;
    if (unknown) register_check(address, 0);
    register_write(address, 16'($urandom), 1'b0, kind);
  endtask

  task automatic test_ring();
    logic [7:0] unknown [8] = '{8'h03, 8'h0f, 8'h24, 8'h27, 8'h2f, 8'h40, 8'h80, 8'hff};
    logic [7:0] read_only [6] = '{ADDRESS_ID, ADDRESS_LANES, ADDRESS_TOKENS, ADDRESS_TOKENS + 8'd1, ADDRESS_TOKENS + 8'd2, ADDRESS_TOKENS + 8'd3};
    int kind;

    enter_phase("ring reset values");
    check_all_registers(0);

    enter_phase("ring unknown and read-only");
    fork
      refused_access(unknown[0], 1'b1);
      refused_access(unknown[1], 1'b1);
      refused_access(unknown[2], 1'b1);
      refused_access(unknown[3], 1'b1);
      refused_access(unknown[4], 1'b1);
      refused_access(unknown[5], 1'b1);
      refused_access(unknown[6], 1'b1);
      refused_access(unknown[7], 1'b1);
      refused_access(read_only[0], 1'b0);
      refused_access(read_only[1], 1'b0);
      refused_access(read_only[2], 1'b0);
      refused_access(read_only[3], 1'b0);
      refused_access(read_only[4], 1'b0);
      refused_access(read_only[5], 1'b0);
    join
    check_all_registers(0);

    enter_phase("ring write and read back");
    fork
      write_group(ADDRESS_THR);
      write_group(ADDRESS_RATIO);
    join
    if (!map_write_refused(ADDRESS_BANKMAP + 8'd2, 16'hc840)) fail("bench map model accepts KN on the halves of KS");
    register_write(ADDRESS_BANKMAP + 8'd2, 16'hc840, 1'b0, kind);
    register_write(ADDRESS_SLOTHALF + 8'd0, 16'h0000, 1'b0, kind);
    register_write(ADDRESS_SLOTHALF + 8'd1, 16'hff00, 1'b0, kind);
    register_write(ADDRESS_SLOTHALF + 8'd2, 16'h00ff, 1'b0, kind);
    register_write(ADDRESS_SLOTHALF + 8'd3, 16'h00ff, 1'b0, kind);
    register_write(ADDRESS_BANKMAP + 8'd2, 16'hc840, 1'b0, kind);
    register_write(ADDRESS_BANKMAP + 8'd3, 16'hd951, 1'b0, kind);
    register_write(ADDRESS_SLOTHALF + 8'd0, 16'h00ff, 1'b0, kind);
    register_write(ADDRESS_BANKMAP + 8'd0, 16'h048c, 1'b0, kind);
    check_all_registers(0);
    for (int k = 0; k < 8; k++) begin
      if (chance(50)) register_write(ADDRESS_BANKMAP + 8'($urandom_range(3, 0)), 16'($urandom), 1'b0, kind);
      else register_write(ADDRESS_SLOTHALF + 8'($urandom_range(3, 0)), 16'($urandom), 1'b0, kind);
    end
    check_all_registers(0);
    enter_phase("reset after map writes");
    core_reset_pulse(0);
    check_all_registers(0);

    enter_phase("ring forwarding");
    ring_noise = 1'b1;
    for (int k = 0; k < 12; k++) begin
      register_check(ADDRESS_THR + 8'($urandom_range(3, 0)), 0);
    end
    stop_noise();

    // requests for this tile one idle byte apart
    enter_phase("ring back-to-back requests");
    fork
      register_check(ADDRESS_ID, 0);
      register_check(ADDRESS_BANKMAP + 8'd1, 0);
      register_check(ADDRESS_SLOTHALF + 8'd2, 0);
      register_check(ADDRESS_RATIO + 8'd3, 0);
      register_check(ADDRESS_LANES, 0);
    join
    for (int k = 0; k < 24; k++) begin
      ring_noise_packet();
    end

    enter_phase("errors");
    command_stall_percent = 30;
    fill_stall_percent = 30;
    result_stall_percent = 40;
    if (case_list.len() > 0) begin
      load_case(case_list);
    end else begin
      new_probe_case(0, 1);
    end
    own_error_headers();
    probe_starts = count_starts();
    add_probe($urandom_range(1, 0), 3, 3);
    ring_noise = 1'b1;
    start_case(1'b0, 1'b0);
    wait_case();
    stop_noise();
    repeat (64) @(negedge clk);
    if (model_status != 2'b11) fail($sformatf("bench sent error headers but predicts STATUS %b", model_status));
    register_check(ADDRESS_STATUS, 0);
    register_write(ADDRESS_STATUS, 16'h0000, 1'b0, kind);
    register_check(ADDRESS_STATUS, 0);
    register_write(ADDRESS_STATUS, 16'h0001, 1'b0, kind);
    register_check(ADDRESS_STATUS, 0);
    register_write(ADDRESS_STATUS, 16'hfffe, 1'b0, kind);
    register_check(ADDRESS_STATUS, 0);
    end_checks();
    check_all_registers(0);
  endtask

  task automatic wait_mid_traffic();
    int received;
    received = 0;
    while (received == 0 || results_pending() == 0) begin
      @(negedge clk);
      received = results_received[0] + results_received[1] + results_received[2] + results_received[3];
      if (results_pending() == 0 && !command_busy && !fill_busy) break;
    end
    repeat ($urandom_range(12, 0)) @(negedge clk);
    $display("mid traffic at cycle %0d: command line %0d of %0d, fill beat %0d of %0d, %0d results received, %0d pending",
             cycle, command_index, commands.size(), fill_index, fills.size(), received, results_pending());
    if (results_pending() == 0) fail($sformatf("case %s ended before the reset could fall in mid traffic", case_name));
  endtask

  task automatic release_ring_reset();
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    -> released;
  endtask

  task automatic release_core_reset();
    @(negedge ring_clk);
    rst_n = 1'b1;
    -> released;
  endtask

  task automatic test_reset_mid();
    int kind;
    logic [15:0] value;
    logic [47:0] slot;
    int start_edge;

    enter_phase("ring reset mid traffic");
    for (int j = 0; j < 4; j++) begin
      register_write(ADDRESS_BANKMAP + 8'(j), bankmap_reversed(j), 1'b0, kind);
    end
    command_stall_percent = 20;
    fill_stall_percent = 20;
    result_stall_percent = 30;
    load_case(case_list);
    start_case(1'b0, 1'b0);
    ring_noise = 1'b1;
    wait_mid_traffic();
    @(negedge ring_clk);
    #(ring_period / 4.0);
    ring_rst_n = 1'b0;
    stop_noise();
    repeat ($urandom_range(12, 8)) @(negedge ring_clk);
    fork
      release_ring_reset();
      begin
        ring_transaction(1'b0, ADDRESS_BANKMAP, 16'h0000, 1'b1, kind, value, slot, start_edge);
        if (kind != RESPONSE_OK || value != model_bankmap[0]) begin
          fail($sformatf("read in the first ring cycle after ring reset: %s response %012h, BANKMAP[0] expected %04h",
                         response_name(kind), slot, model_bankmap[0]));
        end
      end
    join
    if (!(command_busy || fill_busy || results_pending() > 0)) begin
      fail("core traffic ended during the ring reset, so it ran beside the reset for too short a time");
    end
    fork
      check_group(ADDRESS_BANKMAP);
      check_group(ADDRESS_THR);
      check_group(ADDRESS_RATIO);
    join
    wait_case();
    end_checks();

    enter_phase("core reset mid traffic");
    load_case(case_list);
    start_case(1'b0, 1'b0);
    ring_noise = 1'b1;
    wait_mid_traffic();
    stop_noise();
    @(posedge clk);
    #(clk_period / 4.0);
    core_reset_fall();
    settle_after_core_reset();
    load_case(case_list);
    wait (core_low_edges >= RESET_GRACE_CYCLES);
    // the first command beat and a fill beat without kept lanes wait at the ports during reset
    start_case(1'b1, 1'b1);
    ring_transaction(1'b0, ADDRESS_ID, 16'h0000, 1'b0, kind, value, slot, start_edge);
    if (kind != RESPONSE_CORE_RESET) fail($sformatf("read during core reset: %s response %012h, expected core-in-reset", response_name(kind), slot));
    ring_transaction(1'b1, ADDRESS_THR + 8'd2, 16'h0011, 1'b0, kind, value, slot, start_edge);
    if (kind != RESPONSE_CORE_RESET) fail($sformatf("write during core reset: %s response %012h, expected core-in-reset", response_name(kind), slot));
    fork
      release_core_reset();
      begin
        ring_transaction(1'b1, ADDRESS_BANKMAP + 8'd3, bankmap_reversed(3), 1'b1, kind, value, slot, start_edge);
        if (kind == RESPONSE_OK) model_write(ADDRESS_BANKMAP + 8'd3, bankmap_reversed(3));
        else if (kind != RESPONSE_CORE_RESET) fail($sformatf("write in the first ring cycle after core reset: %s response %012h", response_name(kind), slot));
        $display("write in the first ring cycle after core reset: %s response", response_name(kind));
      end
    join
    wait_core_ready();
    wait_case();
    end_checks();
    check_all_registers(0);
  endtask

  // which: 0 core, 1 ring, 2 both
  task automatic apply_reset(input int which, input real length_ns);
    if (which != 1) begin
      fork
        core_reset_fall();
      join_none
    end
    if (which != 0) ring_rst_n = 1'b0;
    #(length_ns);
    if (which != 1) rst_n = 1'b1;
    if (which != 0) ring_rst_n = 1'b1;
    -> released;
    if (which != 1) settle_after_core_reset();
  endtask

  function automatic string reset_kind_name(input int which);
    return which == 0 ? "core" : (which == 1 ? "ring" : "both");
  endfunction

  task automatic test_reset_min();
    int which;
    int kind;
    logic [15:0] value;
    logic [15:0] threshold;
    logic [47:0] slot;
    int start_edge;
    command_stall_percent = 20;
    fill_stall_percent = 20;
    result_stall_percent = 30;
    for (int round = 0; round < reset_rounds; round++) begin
      which = round % 3;
      enter_phase($sformatf("minimum %s reset, round %0d", reset_kind_name(which), round));

      // a probe query ignores THR and RATIO, so both may be moved here
      threshold = 16'($urandom_range(255, 0));
      register_write(ADDRESS_THR + 8'(round % 4), threshold, 1'b0, kind);
      register_write(ADDRESS_BANKMAP + 8'd1, (model_bankmap[1] == bankmap_default(1)) ? bankmap_reversed(1) : bankmap_default(1), 1'b0, kind);

      new_probe_case(4, 24);
      start_case(1'b0, 1'b0);
      ring_noise = 1'b1;
      repeat ($urandom_range(400, 40)) @(negedge clk);
      stop_noise();
      #($urandom_range(4000, 0) / 1000.0);
      fork
        apply_reset(which, reset_min_ns);
        begin
          ring_transaction(1'b0, ADDRESS_BANKMAP + 8'd1, 16'h0000, 1'b1, kind, value, slot, start_edge);
          if (which == 1 && (kind != RESPONSE_OK || value != model_bankmap[1])) begin
            fail($sformatf("read in the first ring cycle after ring reset: %s response %012h, BANKMAP[1] expected %04h",
                           response_name(kind), slot, model_bankmap[1]));
          end else if (which != 1 && !(kind == RESPONSE_CORE_RESET || (kind == RESPONSE_OK && value == bankmap_default(1)))) begin
            fail($sformatf("read in the first ring cycle after %s reset: %s response %012h, BANKMAP[1] expected %04h or core-in-reset",
                           reset_kind_name(which), response_name(kind), slot, bankmap_default(1)));
          end
        end
      join
      if (which != 1) begin
        wait_core_ready();
      end else begin
        wait_case();
      end
      end_checks();
      check_all_registers(0);

      new_probe_case(2, 3);
      start_case(1'b0, 1'b0);
      wait_case();
    end
    end_checks();
  endtask

  task automatic sweep_reset(input int which);
    int steps;
    int kind;
    int cut;
    int start_edge;
    int response_kind;
    logic [15:0] old_value;
    logic [15:0] new_value;
    logic [15:0] value;
    logic [47:0] slot;
    logic [47:0] packet;
    real offset;
    int outcomes [12];
    for (int k = 0; k < 12; k++) outcomes[k] = 0;
    steps = int'($ceil(real'(sweep_to - sweep_from) * ring_period / clk_period));
    for (int step = 0; step < steps; step++) begin
      enter_phase($sformatf("%s reset sweep, step %0d of %0d", reset_kind_name(which), step, steps));
      old_value = model_bankmap[0];
      new_value = (old_value == bankmap_default(0)) ? bankmap_reversed(0) : bankmap_default(0);
      packet = {8'h00, new_value[15:8], new_value[7:0], ADDRESS_BANKMAP, 8'h00, 8'b1010_0000};
      offset = (step + $urandom_range(900, 0) / 1000.0) * clk_period;
      ring_last_start = -1;
      fork
        ring_send(packet, 1'b0, start_edge);
        begin
          wait (ring_last_start >= 0);
          wait (ring_edges > ring_last_start + sweep_from);
          #(offset);
          apply_reset(which, reset_min_ns);
        end
      join
      ring_collect(start_edge, slot);

      // bytes that leave after the ring reset fell are judged by the ring monitor
      cut = 6;
      if (which != 0 && ring_fall_edge > start_edge) begin
        cut = ring_fall_edge - (start_edge + 12);
        if (cut < 0) cut = 0;
        if (cut > 6) cut = 6;
      end
      response_kind = classify_response(1'b1, ADDRESS_BANKMAP, new_value, slot, cut);
      if (response_kind == RESPONSE_BAD || response_kind == RESPONSE_ERROR) begin
        fail($sformatf("write met by the reset: %s response %012h", response_name(response_kind), slot));
      end

      // the first cycle after a ring reset has its own test, so the read-back waits two cycles
      new_probe_case(1, 1);
      start_case(1'b0, 1'b0);
      repeat (2) @(negedge ring_clk);
      register_read(ADDRESS_BANKMAP, which == 1 ? 0 : 6, value, kind);
      if (kind != RESPONSE_OK) begin
        fail("no read-back of BANKMAP[0] after the reset");
      end else if (which != 1) begin
        if (value != bankmap_default(0)) begin
          fail($sformatf("BANKMAP[0] reads %04h after core reset, expected %04h (write response %s)", value, bankmap_default(0), response_name(response_kind)));
        end
      end else begin
        if (response_kind == RESPONSE_OK && value != new_value) begin
          fail($sformatf("write answered ok but BANKMAP[0] reads %04h, expected %04h", value, new_value));
        end else if (response_kind == RESPONSE_CORE_RESET && value != old_value) begin
          fail($sformatf("write answered core-in-reset but BANKMAP[0] reads %04h, expected %04h", value, old_value));
        end else if (value != old_value && value != new_value) begin
          fail($sformatf("half-done write: BANKMAP[0] reads %04h, neither %04h nor %04h", value, old_value, new_value));
        end
        model_bankmap[0] = value;
      end
      outcomes[response_kind * 2 + ((which == 1 && value == new_value) ? 1 : 0)]++;
      wait_case();
    end
    for (int k = 0; k < 12; k++) begin
      if (outcomes[k] > 0 && which == 1 && k % 2 == 1) begin
        $display("ring reset sweep: %0d steps with a %s response and the write done", outcomes[k], response_name(k / 2));
      end else if (outcomes[k] > 0 && which == 1) begin
        $display("ring reset sweep: %0d steps with a %s response and the write not done", outcomes[k], response_name(k / 2));
      end else if (outcomes[k] > 0) begin
        $display("%s reset sweep: %0d steps with a %s response", reset_kind_name(which), outcomes[k], response_name(k / 2));
      end
    end
  endtask

  task automatic test_reset_sweep();
    command_stall_percent = 0;
    fill_stall_percent = 0;
    result_stall_percent = 0;
    if (reset_list == "core") sweep_reset(0);
    else if (reset_list == "ring") sweep_reset(1);
    else if (reset_list == "both") sweep_reset(2);
    else fail($sformatf("unknown reset %s", reset_list));
    end_checks();
  endtask

  // watchdog
  always @(posedge clk) begin
    if (cycle == max_cycles) begin
      fail($sformatf("watchdog: run exceeded %0d cycles", max_cycles));
      finish_run();
    end
  end

  // main
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_list));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("reset=%s", reset_list));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($value$plusargs("sweep_from=%d", sweep_from));
    void'($value$plusargs("sweep_to=%d", sweep_to));
    void'($value$plusargs("rounds=%d", reset_rounds));
    void'($value$plusargs("hold_after=%d", hold_after));
    void'($value$plusargs("hold_cycles=%d", hold_cycles));
    void'($value$plusargs("ready_percent=%d", ready_percent));
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($urandom(seed));
    reset_min_ns = 24.0 * clk_period;
    if (4.0 * ring_period > reset_min_ns) reset_min_ns = 4.0 * ring_period;
    $display("test %s case %s seed %0d clk %0.3f ns ring_clk %0.3f ns minimum reset %0.3f ns", test_name, case_list, seed, clk_period, ring_period, reset_min_ns);

    initial_reset();
    case (test_name)
      "workload": test_workload();
      "stall": test_stall();
      "ring": test_ring();
      "reset_mid": test_reset_mid();
      "reset_min": test_reset_min();
      "reset_sweep": test_reset_sweep();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("ring: %0d bytes and %0d packets checked", ring_bytes_checked, ring_packets_checked);
    finish_run();
  end

endmodule
