`timescale 1ns/1ps

`ifndef STALL_WIDTH
`define STALL_WIDTH 2
`endif

module part_stall_tb #(
  parameter int LANES = 8
);

  localparam int STALL_BITS = `STALL_WIDTH;
  localparam int QUERIES = 16;
  localparam int STREAM_WORDS = 16384;
  localparam int SLOTS = 8;
  localparam int PAGE_WORDS = 256;
  localparam int CREDITS = 16;
  localparam int RESULT_WORDS = 14;
  localparam int RESET_CYCLES = 16;
  localparam int START_QUEUE = 2;
  localparam logic [15:0] BANKMAP_KEY = 16'hC840;
  localparam logic [15:0] BANKMAP_VALUE = 16'hD951;
  localparam logic [7:0] SLOTHALF = 8'hAA;
  localparam int FREE = 0;
  localparam int OPEN = 1;
  localparam int FULL = 2;

  typedef struct {
    int bank;
    int half;
    int words;
    int slot;
    int report_cycle;
    int last_response;
  } page_t;

  typedef struct {
    int grant_cycle;
    int bank;
    int half;
    int address;
    int page;
    bit last;
  } read_t;

  typedef struct {
    int response_cycle;
    int sample_cycle;
    int bank;
    logic [63:0] data;
    int page;
    bit last;
  } flight_t;

  typedef struct {
    int edge_cycle;
    int bank;
    int half;
    int address;
    logic [63:0] data;
  } write_t;

  typedef struct {
    int edge_cycle;
    int stream;
    int bank;
    int half;
  } report_t;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [3:0] bank_rd_en = '0;
  logic [3:0] bank_rd_half = '0;
  logic [31:0] bank_rd_addr = '0;
  wire [255:0] bank_rd_data;
  logic [3:0] bank_wr_en = '0;
  logic [3:0] bank_wr_half = '0;
  logic [31:0] bank_wr_addr = '0;
  logic [255:0] bank_wr_data = '0;
  wire [1:0] xbar_req_valid;
  wire [1:0] xbar_req_half;
  wire [7:0] xbar_req_bank;
  wire [15:0] xbar_req_addr;
  logic [1:0] xbar_rsp_valid = '0;
  logic [127:0] xbar_rsp_data = '0;
  logic eng_cmd_valid = 1'b0;
  logic [1:0] eng_cmd_kind = '0;
  logic [255:0] eng_cmd_data = '0;
  logic [15:0] eng_cmd_tag = '0;
  wire eng_res_valid;
  wire [127:0] eng_res_data;
  logic eng_res_ready = 1'b0;
  wire eng_res_buf_free;
  wire eng_res_can_start;
  logic [1:0] page_full_valid = '0;
  logic [1:0] page_full_half = '0;
  logic [7:0] page_full_bank = '0;
  wire [1:0] page_rel;
  logic [STALL_BITS-1:0] pair_stall = '0;
  wire [STALL_BITS-1:0] stall_req;
  logic [7:0] cfg_thr = '0;
  logic [4:0] cfg_ratio = '0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  wire [3:0] scan_out;

  attn_part #(.LANES(LANES)) dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .bank_rd_en        (bank_rd_en),
    .bank_rd_half      (bank_rd_half),
    .bank_rd_addr      (bank_rd_addr),
    .bank_rd_data      (bank_rd_data),
    .bank_wr_en        (bank_wr_en),
    .bank_wr_half      (bank_wr_half),
    .bank_wr_addr      (bank_wr_addr),
    .bank_wr_data      (bank_wr_data),
    .xbar_req_valid    (xbar_req_valid),
    .xbar_req_half     (xbar_req_half),
    .xbar_req_bank     (xbar_req_bank),
    .xbar_req_addr     (xbar_req_addr),
    .xbar_rsp_valid    (xbar_rsp_valid),
    .xbar_rsp_data     (xbar_rsp_data),
    .eng_cmd_valid     (eng_cmd_valid),
    .eng_cmd_kind      (eng_cmd_kind),
    .eng_cmd_data      (eng_cmd_data),
    .eng_cmd_tag       (eng_cmd_tag),
    .eng_res_valid     (eng_res_valid),
    .eng_res_data      (eng_res_data),
    .eng_res_ready     (eng_res_ready),
    .eng_res_buf_free  (eng_res_buf_free),
    .eng_res_can_start (eng_res_can_start),
    .page_full_valid   (page_full_valid),
    .page_full_half    (page_full_half),
    .page_full_bank    (page_full_bank),
    .page_rel          (page_rel),
    .pair_stall        (pair_stall),
    .stall_req         (stall_req),
    .cfg_thr           (cfg_thr),
    .cfg_ratio         (cfg_ratio),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // settings
  real clk_period = 1.0;
  string case_dir = "";
  int value_delay = 30;
  int value_jitter = 0;
  int key_delay = 0;
  int result_stall = 0;
  int seed = 1;
  int max_cycles = 20000;
  int quiet_limit = 2000;
  int tail_cycles = 300;
  bit trace = 1'b0;

  // case
  logic [63:0] query_info [QUERIES];
  logic [255:0] query_beat [2*QUERIES];
  logic [63:0] key_word [STREAM_WORDS];
  logic [63:0] value_word [STREAM_WORDS];
  logic [255:0] result_beat [7*QUERIES];
  int query_count = 0;
  int first_word [QUERIES+1];
  int total_words = 0;

  // run state
  int errors = 0;
  int cycle = 0;
  int last_move = 0;
  bit running = 1'b0;
  bit done = 1'b0;
  int done_cycle = 0;

  // command distribution
  int command_next = 0;
  int load_beats_left = 0;
  int load_query = 0;
  bit load_gap = 1'b0;
  bit load_pending = 1'b0;
  bit loaded = 1'b0;
  bit buf_free_q = 1'b0;
  bit can_start_q = 1'b0;
  int starts_accepted = 0;
  int starts_dispatched = 0;
  int starts_retired = 0;
  int accept_cycle [QUERIES];
  bit written [QUERIES][2];

  // fill and tracker
  int beat = 0;
  bit lane_done [2];
  int slot_number [2];
  int page_word [2];
  int slot_state [2][SLOTS];
  int slot_free_cycle [2][SLOTS];
  page_t pages [2][$];
  write_t writes [$];
  report_t reports [$];
  // banks 4 to 15 belong to the other partitions and are kept here
  logic [63:0] remote [16][2][PAGE_WORDS];

  // crossbar
  read_t queued [2][$];
  flight_t flight [2][$];
  int outstanding [2];
  int requests [2];
  int request_page [2];
  int request_word [2];
  int release_page [2];
  int delay [2];
  int last_grant [2];
  logic [STALL_BITS-1:0] stall_q = '0;
  int stall_cycles = 0;

  // results
  int result_stored = 0;
  bit result_in_valid = 1'b0;
  bit ready_1 = 1'b0;
  bit ready_2 = 1'b0;
  int results_done = 0;
  int result_word = 0;
  logic [127:0] result_words [RESULT_WORDS];

  // clock
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever begin
      #(clk_period / 2.0) clk = ~clk;
    end
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  function automatic int slot_bank(input int stream, input int slot);
    logic [15:0] bankmap;
    bankmap = stream == 0 ? BANKMAP_KEY : BANKMAP_VALUE;
    return int'(bankmap[4*(slot/2) +: 4]);
  endfunction

  function automatic int slot_half(input int slot);
    return int'(SLOTHALF[slot]);
  endfunction

  function automatic int tokens_of(input int query);
    return int'(query_info[query][15:0]);
  endfunction

  function automatic logic [15:0] tag_of(input int query);
    return query_info[query][31:16];
  endfunction

  // The extra lateness of a read depends on the seed and the read's index
  // alone, so two designs that issue the same reads meet the same delays.
  function automatic int scatter(input int index, input int use_case);
    logic [31:0] x;
    x = (32'(index) * 32'h9e3779b1) ^ (32'(seed) * 32'h85ebca6b) ^ (32'(use_case) * 32'hc2b2ae35);
    x = x ^ (x >> 15);
    x = x * 32'h2c1b3c6d;
    x = x ^ (x >> 12);
    return int'(x[30:0]);
  endfunction

  function automatic bit is_local(input int bank);
    return bank < 4;
  endfunction

  // case files
  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic string read_case();
    string names [5] = '{"queries.hex", "query_beats.hex", "keys.hex", "values.hex", "results.hex"};
    if (case_dir == "") return "no case given (+case=DIR)";
    foreach (names[i]) begin
      if (!file_exists({case_dir, "/", names[i]})) return $sformatf("case file %s/%s is missing", case_dir, names[i]);
    end
    for (int q = 0; q < QUERIES; q++) query_info[q] = '0;
    $readmemh({case_dir, "/queries.hex"}, query_info);
    $readmemh({case_dir, "/query_beats.hex"}, query_beat);
    $readmemh({case_dir, "/keys.hex"}, key_word);
    $readmemh({case_dir, "/values.hex"}, value_word);
    $readmemh({case_dir, "/results.hex"}, result_beat);
    first_word[0] = 0;
    while (query_count < QUERIES && tokens_of(query_count) != 0) begin
      first_word[query_count+1] = first_word[query_count] + 8 * tokens_of(query_count);
      query_count++;
    end
    total_words = first_word[query_count];
    if (query_count == 0) return "the case holds no query";
    if (total_words > STREAM_WORDS) return $sformatf("the case holds %0d words of each stream, more than %0d", total_words, STREAM_WORDS);
    return "";
  endfunction

  // status for a hang
  task automatic report_state();
    $display("state: stall_req %b pair_stall %b, requests key %0d value %0d, reads outstanding key %0d value %0d",
             stall_req, pair_stall, requests[0], requests[1], outstanding[0], outstanding[1]);
    for (int s = 0; s < 2; s++) begin
      int needed;
      needed = 0;
      for (int q = 0; q < starts_dispatched; q++) needed += (8 * tokens_of(q) + PAGE_WORDS - 1) / PAGE_WORDS;
      $display("state: %s pages reported %0d of the %0d that the dispatched queries need, released %0d, next request page %0d word %0d",
               s == 0 ? "key" : "value", pages[s].size(), needed, release_page[s], request_page[s], request_word[s]);
    end
    $display("state: starts accepted %0d dispatched %0d, fill beat %0d of %0d, results %0d of %0d, words of the next result %0d of %0d",
             starts_accepted, starts_dispatched, beat, total_words, results_done, query_count, result_word, RESULT_WORDS);
    $display("state: buf_free %b can_start %b, stall_req high in %0d cycles", eng_res_buf_free, eng_res_can_start, stall_cycles);
  endtask

  // result check against the model
  task automatic check_result();
    logic [255:0] got [7];
    logic [255:0] want [7];
    int bad_entries;
    string message;
    for (int k = 0; k < 7; k++) begin
      got[k] = {result_words[2*k+1], result_words[2*k]};
      want[k] = result_beat[7*results_done + k];
    end

    // the spine writes the engine into bits [1:0]
    got[0][1:0] = 2'b00;
    want[0][1:0] = 2'b00;
    $display("result %0d: tag %h N %0d m %0d l %0d at cycle %0d", results_done, got[0][31:16], got[0][111:96],
             $signed(got[0][47:32]), got[0][95:64], cycle);
    if (got[0][31:16] != want[0][31:16]) fail($sformatf("result %0d tag %h, expected %h", results_done, got[0][31:16], want[0][31:16]));
    if (got[0][111:96] != want[0][111:96]) fail($sformatf("result %0d N %0d, expected %0d", results_done, got[0][111:96], want[0][111:96]));
    if (got[0][47:32] != want[0][47:32]) fail($sformatf("result %0d m %0d, expected %0d", results_done, $signed(got[0][47:32]), $signed(want[0][47:32])));
    if (got[0][95:64] != want[0][95:64]) fail($sformatf("result %0d l %0d, expected %0d", results_done, got[0][95:64], want[0][95:64]));
    got[0][111:96] = '0;
    got[0][95:64] = '0;
    got[0][47:32] = '0;
    got[0][31:16] = '0;
    if (got[0] != '0) fail($sformatf("result %0d has unused header bits set: %h", results_done, got[0]));

    bad_entries = 0;
    message = "";
    for (int i = 0; i < 64; i++) begin
      logic [23:0] entry_got;
      logic [23:0] entry_want;
      entry_got = entry_of(got, i);
      entry_want = entry_of(want, i);
      if (entry_got != entry_want) begin
        if (bad_entries < 4) message = {message, $sformatf(" entry %0d %0d expected %0d;", i, $signed(entry_got), $signed(entry_want))};
        bad_entries++;
      end
    end
    if (bad_entries != 0) fail($sformatf("result %0d has %0d wrong entries:%s", results_done, bad_entries, message));
  endtask

  function automatic logic [23:0] entry_of(input logic [255:0] beats [7], input int i);
    logic [1535:0] vector;
    for (int k = 0; k < 6; k++) vector[256*k +: 256] = beats[k+1];
    return vector[24*i +: 24];
  endfunction

  // spine model
  always @(posedge clk) begin : spine
    logic [3:0] rd_en_next;
    logic [3:0] rd_half_next;
    logic [31:0] rd_addr_next;
    logic [3:0] wr_en_next;
    logic [3:0] wr_half_next;
    logic [31:0] wr_addr_next;
    logic [255:0] wr_data_next;
    logic [1:0] rsp_valid_next;
    logic [127:0] rsp_data_next;
    logic cmd_valid_next;
    logic [1:0] cmd_kind_next;
    logic [255:0] cmd_data_next;
    logic [1:0] full_valid_next;
    logic [1:0] full_half_next;
    logic [7:0] full_bank_next;
    logic ready_next;
    logic [3:0] bank_busy;
    bit moved;

    rd_en_next = '0;
    rd_half_next = bank_rd_half;
    rd_addr_next = bank_rd_addr;
    wr_en_next = '0;
    wr_half_next = bank_wr_half;
    wr_addr_next = bank_wr_addr;
    wr_data_next = bank_wr_data;
    rsp_valid_next = '0;
    rsp_data_next = xbar_rsp_data;
    cmd_valid_next = 1'b0;
    cmd_kind_next = eng_cmd_kind;
    cmd_data_next = eng_cmd_data;
    full_valid_next = '0;
    full_half_next = page_full_half;
    full_bank_next = page_full_bank;
    ready_next = 1'b0;
    moved = 1'b0;

    if (running && !done) begin
      // read requests
      for (int s = 0; s < 2; s++) begin
        if (xbar_req_valid[s]) begin
          int bank;
          int half;
          int address;
          int grant;
          moved = 1'b1;
          bank = int'(xbar_req_bank[4*s +: 4]);
          half = int'(xbar_req_half[s]);
          address = int'(xbar_req_addr[8*s +: 8]);
          requests[s]++;
          outstanding[s]++;
          if (outstanding[s] > CREDITS) begin
            fail($sformatf("%s request with %0d reads already outstanding", s == 0 ? "key" : "value", outstanding[s] - 1));
          end
          if (request_page[s] >= pages[s].size() || pages[s][request_page[s]].report_cycle >= cycle) begin
            fail($sformatf("%s request bank %0d half %0d word %0d for a page not reported full", s == 0 ? "key" : "value", bank, half, address));
          end else begin
            page_t page;
            page = pages[s][request_page[s]];
            if (bank != page.bank || half != page.half || address != request_word[s]) begin
              fail($sformatf("%s request bank %0d half %0d word %0d, expected bank %0d half %0d word %0d", s == 0 ? "key" : "value",
                             bank, half, address, page.bank, page.half, request_word[s]));
            end
          end
          // Each port answers in order, and a later read never passes an
          // earlier one.
          grant = cycle + 1 + delay[s];
          if (s == 1 && value_jitter > 0) grant += scatter(requests[s], 0) % (value_jitter + 1);
          if (grant <= last_grant[s]) grant = last_grant[s] + 1;
          last_grant[s] = grant;
          queued[s].push_back('{grant_cycle: grant, bank: bank, half: half, address: address,
                                page: request_page[s], last: request_word[s] + 1 == page_words(s, request_page[s])});
          request_word[s]++;
          if (request_word[s] >= page_words(s, request_page[s])) begin
            request_page[s]++;
            request_word[s] = 0;
          end
        end
      end

      // A word shown on the response port still holds its credit in this
      // cycle, so it leaves the count after the requests are judged.
      for (int s = 0; s < 2; s++) begin
        if (xbar_rsp_valid[s]) outstanding[s]--;
      end

      // releases
      for (int s = 0; s < 2; s++) begin
        if (page_rel[s]) begin
          moved = 1'b1;
          if (release_page[s] >= pages[s].size()) begin
            fail($sformatf("%s release with no page held", s == 0 ? "key" : "value"));
          end else begin
            page_t page;
            page = pages[s][release_page[s]];
            if (page.last_response < 0 || page.last_response >= cycle) begin
              fail($sformatf("%s release of the page in bank %0d half %0d before the data of its last word", s == 0 ? "key" : "value", page.bank, page.half));
            end
            slot_state[s][page.slot] = FREE;
            if (trace) $display("trace %0d: %s page released from bank %0d half %0d", cycle, s == 0 ? "key" : "value", page.bank, page.half);
            slot_free_cycle[s][page.slot] = cycle + 2;
            release_page[s]++;
          end
        end
      end

      // grants, one a cycle for each port and one read a cycle for each bank
      bank_busy = '0;
      for (int s = 0; s < 2; s++) begin
        if (queued[s].size() != 0 && queued[s][0].grant_cycle <= cycle && !(is_local(queued[s][0].bank) && bank_busy[queued[s][0].bank])) begin
          read_t read;
          flight_t word;
          read = queued[s].pop_front();
          word.response_cycle = cycle + 7;
          word.sample_cycle = cycle + 4;
          word.bank = read.bank;
          word.page = read.page;
          word.last = read.last;
          word.data = remote[read.bank][read.half][read.address];
          if (is_local(read.bank)) begin
            bank_busy[read.bank] = 1'b1;
            rd_en_next[read.bank] = 1'b1;
            rd_half_next[read.bank] = 1'(read.half);
            rd_addr_next[8*read.bank +: 8] = 8'(read.address);
          end
          flight[s].push_back(word);
        end
      end

      // read data and responses
      for (int s = 0; s < 2; s++) begin
        for (int i = 0; i < flight[s].size(); i++) begin
          if (flight[s][i].sample_cycle == cycle && is_local(flight[s][i].bank)) begin
            flight[s][i].data = bank_rd_data[64*flight[s][i].bank +: 64];
          end
        end
        if (flight[s].size() != 0 && flight[s][0].response_cycle == cycle + 1) begin
          flight_t word;
          word = flight[s].pop_front();
          rsp_valid_next[s] = 1'b1;
          rsp_data_next[64*s +: 64] = word.data;
          if (word.last) pages[s][word.page].last_response = cycle + 1;
          moved = 1'b1;
        end
      end

      // fill writes and page reports that fall due
      while (writes.size() != 0 && writes[0].edge_cycle == cycle) begin
        write_t write;
        write = writes.pop_front();
        wr_en_next[write.bank] = 1'b1;
        wr_half_next[write.bank] = 1'(write.half);
        wr_addr_next[8*write.bank +: 8] = 8'(write.address);
        wr_data_next[64*write.bank +: 64] = write.data;
      end
      while (reports.size() != 0 && reports[0].edge_cycle == cycle) begin
        report_t report;
        report = reports.pop_front();
        full_valid_next[report.stream] = 1'b1;
        full_half_next[report.stream] = 1'(report.half);
        full_bank_next[4*report.stream +: 4] = 4'(report.bank);
        if (trace) $display("trace %0d: %s page full in bank %0d half %0d", cycle, report.stream == 0 ? "key" : "value", report.bank, report.half);
        moved = 1'b1;
      end

      // fill of the head beat, lane by lane
      if (beat < total_words) begin
        int query;
        query = 0;
        while (first_word[query+1] <= beat) query++;
        if (query < starts_accepted && accept_cycle[query] < cycle) begin
          for (int s = 0; s < 2; s++) begin
            int slot;
            slot = slot_number[s];
            if (!lane_done[s] && (page_word[s] != 0 || (slot_state[s][slot] == FREE && slot_free_cycle[s][slot] <= cycle))) begin
              logic [63:0] data;
              bit close;
              data = s == 0 ? key_word[beat] : value_word[beat];
              if (page_word[s] == 0) slot_state[s][slot] = OPEN;
              if (is_local(slot_bank(s, slot))) begin
                writes.push_back('{edge_cycle: cycle + 1, bank: slot_bank(s, slot), half: slot_half(slot), address: page_word[s], data: data});
              end else begin
                remote[slot_bank(s, slot)][slot_half(slot)][page_word[s]] = data;
              end
              lane_done[s] = 1'b1;
              page_word[s]++;
              close = page_word[s] == PAGE_WORDS || beat + 1 == first_word[query+1];
              if (beat + 1 == first_word[query+1]) written[query][s] = 1'b1;
              if (close) begin
                pages[s].push_back('{bank: slot_bank(s, slot), half: slot_half(slot), words: page_word[s], slot: slot,
                                     report_cycle: cycle + 4, last_response: -1});
                reports.push_back('{edge_cycle: cycle + 3, stream: s, bank: slot_bank(s, slot), half: slot_half(slot)});
                slot_state[s][slot] = FULL;
                slot_number[s] = (slot + 1) % SLOTS;
                page_word[s] = 0;
              end
            end
          end
          if (lane_done[0] && lane_done[1]) begin
            lane_done[0] = 1'b0;
            lane_done[1] = 1'b0;
            beat++;
          end
        end
      end

      // start queue entries leave once dispatched and written in both streams
      while (starts_retired < starts_dispatched && written[starts_retired][0] && written[starts_retired][1]) begin
        starts_retired++;
      end

      // commands in order, load beats every other cycle
      if (load_pending && !buf_free_q) load_pending = 1'b0;
      if (load_beats_left != 0) begin
        if (load_gap) begin
          load_gap = 1'b0;
        end else begin
          cmd_valid_next = 1'b1;
          cmd_kind_next = load_beats_left == 2 ? 2'd0 : 2'd1;
          cmd_data_next = query_beat[2*load_query + 2 - load_beats_left];
          load_beats_left--;
          load_gap = 1'b1;
          if (load_beats_left == 0) loaded = 1'b1;
          moved = 1'b1;
        end
      end else if (command_next < 2 * query_count) begin
        int query;
        query = command_next / 2;
        if (command_next % 2 == 0) begin
          if (buf_free_q && !load_pending) begin
            load_query = query;
            load_beats_left = 2;
            load_gap = 1'b1;
            load_pending = 1'b1;
            if (trace) $display("trace %0d: load %0d", cycle, query);
            eng_cmd_tag <= tag_of(query);
            command_next++;
          end
        end else if (starts_accepted - starts_retired < START_QUEUE) begin
          accept_cycle[query] = cycle;
          if (trace) $display("trace %0d: start %0d accepted", cycle, query);
          starts_accepted++;
          command_next++;
        end
      end

      // dispatch of the oldest accepted start
      if (!cmd_valid_next && starts_dispatched < starts_accepted && loaded && !load_pending && can_start_q) begin
        cmd_valid_next = 1'b1;
        cmd_kind_next = 2'd2;
        cmd_data_next = '0;
        cmd_data_next[15:0] = 16'(tokens_of(starts_dispatched));
        cfg_thr <= query_info[starts_dispatched][39:32];
        cfg_ratio <= query_info[starts_dispatched][44:40];
        if (trace) $display("trace %0d: start %0d dispatched", cycle, starts_dispatched);
        starts_dispatched++;
        loaded = 1'b0;
        moved = 1'b1;
      end

      // The intake takes a word whenever valid is high. Ready stays low
      // unless the four-word buffer can hold every word already in flight.
      begin
        int words;
        words = result_stored + int'(result_in_valid);
        if (words > 4) fail($sformatf("result word with %0d words in the four-word buffer", words - 1));
        if (words >= 2 && scatter(cycle, 1) % 100 >= result_stall) words -= 2;
        ready_next = (result_stored + int'(result_in_valid) + int'(ready_2) + int'(ready_1) + int'(eng_res_ready)) <= 3;
        result_stored = words;
        ready_2 = ready_1;
        ready_1 = eng_res_ready;
        result_in_valid = eng_res_valid;
      end
      if (eng_res_valid) begin
        moved = 1'b1;
        if (results_done >= query_count) begin
          fail($sformatf("unexpected result word %h after the %0d expected results", eng_res_data, query_count));
        end else begin
          result_words[result_word] = eng_res_data;
          result_word++;
          if (result_word == RESULT_WORDS) begin
            check_result();
            results_done++;
            result_word = 0;
            if (results_done == query_count) done_cycle = cycle;
          end
        end
      end

      // pair stall, with the partner engine idle
      stall_q <= stall_req;
      pair_stall <= stall_q;
      if (stall_req != '0) stall_cycles++;
      if (trace && stall_req != stall_q) $display("trace %0d: stall_req %b, requests key %0d value %0d", cycle, stall_req, requests[0], requests[1]);

      buf_free_q = eng_res_buf_free;
      can_start_q = eng_res_can_start;
      if (moved) last_move = cycle;
    end

    bank_rd_en <= rd_en_next;
    bank_rd_half <= rd_half_next;
    bank_rd_addr <= rd_addr_next;
    bank_wr_en <= wr_en_next;
    bank_wr_half <= wr_half_next;
    bank_wr_addr <= wr_addr_next;
    bank_wr_data <= wr_data_next;
    xbar_rsp_valid <= rsp_valid_next;
    xbar_rsp_data <= rsp_data_next;
    eng_cmd_valid <= cmd_valid_next;
    eng_cmd_kind <= cmd_kind_next;
    eng_cmd_data <= cmd_data_next;
    page_full_valid <= full_valid_next;
    page_full_half <= full_half_next;
    page_full_bank <= full_bank_next;
    eng_res_ready <= ready_next;
    cycle++;
  end

  function automatic int page_words(input int stream, input int index);
    if (index >= pages[stream].size()) return PAGE_WORDS;
    return pages[stream][index].words;
  endfunction

  // end of run
  task automatic end_checks();
    for (int s = 0; s < 2; s++) begin
      if (release_page[s] != pages[s].size()) fail($sformatf("%s pages: %0d reported, %0d released", s == 0 ? "key" : "value", pages[s].size(), release_page[s]));
      if (requests[s] != total_words) fail($sformatf("%s requests: %0d, expected %0d", s == 0 ? "key" : "value", requests[s], total_words));
      if (outstanding[s] != 0) fail($sformatf("%s reads: %0d still outstanding", s == 0 ? "key" : "value", outstanding[s]));
    end
    if (stall_req != '0) fail($sformatf("stall_req %b with the engine idle", stall_req));
  endtask

  // watchdog
  always @(posedge clk) begin
    if (running && !done) begin
      if (results_done == query_count && cycle >= done_cycle + tail_cycles) begin
        done = 1'b1;
      end else if (cycle - last_move >= quiet_limit) begin
        $display("watchdog: no port has moved since cycle %0d", last_move);
        report_state();
        fail($sformatf("watchdog: no port moved for %0d cycles, %0d of %0d results received", quiet_limit, results_done, query_count));
        done = 1'b1;
      end else if (cycle >= max_cycles) begin
        report_state();
        fail($sformatf("watchdog: run exceeded %0d cycles, %0d of %0d results received", max_cycles, results_done, query_count));
        done = 1'b1;
      end
    end
  end

  // main
  initial begin
    string setup_error;
    void'($value$plusargs("case=%s", case_dir));
    void'($value$plusargs("value_delay=%d", value_delay));
    void'($value$plusargs("value_jitter=%d", value_jitter));
    void'($value$plusargs("key_delay=%d", key_delay));
    void'($value$plusargs("result_stall=%d", result_stall));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($value$plusargs("quiet_limit=%d", quiet_limit));
    trace = $test$plusargs("trace");
    delay[0] = key_delay;
    delay[1] = value_delay;
    for (int s = 0; s < 2; s++) begin
      lane_done[s] = 1'b0;
      slot_number[s] = 0;
      page_word[s] = 0;
      outstanding[s] = 0;
      requests[s] = 0;
      request_page[s] = 0;
      request_word[s] = 0;
      last_grant[s] = 0;
      release_page[s] = 0;
      for (int k = 0; k < SLOTS; k++) begin
        slot_state[s][k] = FREE;
        slot_free_cycle[s][k] = 0;
      end
    end
    for (int q = 0; q < QUERIES; q++) begin
      written[q][0] = 1'b0;
      written[q][1] = 1'b0;
      accept_cycle[q] = 0;
    end
    // A port of another width is connected without complaint under
    // -Wno-lint, so the bench compares them itself.
    if ($bits(dut.stall_req) != STALL_BITS || $bits(dut.pair_stall) != STALL_BITS) begin
      setup_error = $sformatf("the bench drives %0d stall bits, the partition has %0d and %0d", STALL_BITS, $bits(dut.stall_req), $bits(dut.pair_stall));
    end else begin
      setup_error = read_case();
    end
    if (setup_error != "") begin
      fail(setup_error);
      finish_run();
    end else begin
      $display("part_stall_tb: LANES %0d, stall width %0d, %0d queries, key delay %0d, value delay %0d with up to %0d more, result stall %0d%%, seed %0d",
               LANES, STALL_BITS, query_count, key_delay, value_delay, value_jitter, result_stall, seed);
      repeat (RESET_CYCLES) @(posedge clk);
      rst_n <= 1'b1;
      repeat (4) @(posedge clk);
      running = 1'b1;
      last_move = cycle;
      wait (done);
      if (results_done == query_count) end_checks();
      else fail($sformatf("%0d of %0d results received", results_done, query_count));
      finish_run();
    end
  end

endmodule
