// Self-checking top-level testbench of Korcula-RRX
`timescale 1ns/1ps

// check failures, counted for the end line
`define BENCH_ERROR(message) report_error(`__FILE__, `__LINE__, $sformatf message)
`define BENCH_FATAL(message) report_fatal(`__FILE__, `__LINE__, $sformatf message)

module korcula_rrx_tb;

  localparam logic [4:0] NODE = 5'h0B;
  localparam real RING_HALF_NS = 13.02;
  localparam int HISTORY = 64;
  localparam int TAGS = 4096;
  localparam int MAX_BEATS = 8192;
  localparam int MAX_WORDS = 4 * 160;

  // register map
  localparam logic [7:0] SEG_COUNT = 8'h20;
  localparam logic [7:0] SEG_LEN = 8'h21;
  localparam logic [7:0] READBACK_SEG = 8'h27;
  localparam logic [7:0] COMMAND = 8'h30;
  localparam logic [7:0] STATUS = 8'h31;
  localparam logic [7:0] TAP_GROUPS = 8'h32;
  localparam logic [7:0] START = 8'h01;
  localparam logic [7:0] ABORT = 8'h02;
  localparam logic [7:0] READBACK = 8'h04;

  // STATUS bits
  localparam int BUSY = 0;
  localparam int DONE = 1;
  localparam int PASS = 2;
  localparam int UNDERRUN = 3;
  localparam int ABORTED = 4;
  localparam int STREAMING = 5;
  localparam int REFUSED = 6;
  localparam int READY = 7;

  // The phases cases clamp in every segment more than this many beats before
  // their end, so a cut there follows clamps in each segment.
  localparam int CUT_MARGIN = 8;

  // refusal expectations
  localparam int ACCEPT = 0;
  localparam int REFUSE = 1;

  // beat spacing
  localparam int SPREAD = 0;
  localparam int DENSE = 1;
  localparam int GAPPY = 2;

  typedef enum int {HIGH, LOW, STALLS, HOLD_VERDICT, UNTIL} ready_mode_t;

  typedef struct packed {
    logic        reset_n;
    logic        valid;
    logic [7:0]  data;
    logic        mark;
    logic [11:0] tag;
  } ring_entry_t;

  logic        clk_core = 1'b0;
  logic        clk_ring = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_ring_n = 1'b0;
  logic        beat_valid = 1'b0;
  logic [95:0] beat_data = '0;
  logic [9:0]  ipatov_index = '0;
  logic [24:0] ipatov_amplitude = '0;
  logic [63:0] report_data;
  logic        report_valid;
  logic        report_ready = 1'b0;
  logic [31:0] readback_data;
  logic        readback_valid;
  logic        readback_ready = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic        scan_en = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  korcula_rrx dut (
    .clk_core         (clk_core),
    .clk_ring         (clk_ring),
    .rst_core_n       (rst_core_n),
    .rst_ring_n       (rst_ring_n),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .ipatov_index     (ipatov_index),
    .ipatov_amplitude (ipatov_amplitude),
    .report_data      (report_data),
    .report_valid     (report_valid),
    .report_ready     (report_ready),
    .readback_data    (readback_data),
    .readback_valid   (readback_valid),
    .readback_ready   (readback_ready),
    .ring_in_data     (ring_in_data),
    .ring_in_valid    (ring_in_valid),
    .ring_out_data    (ring_out_data),
    .ring_out_valid   (ring_out_valid),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  string       test_name = "workload";
  int unsigned seed = 1;
  real         period_ns = 7.011;

  // error count and end line
  // Checks do not call $error, because Verilator ends a run at its first
  // $error and the count and end line would be lost. A run that reaches
  // ERROR_LIMIT errors ends there, so a broken ring does not fill the log.
  localparam int ERROR_LIMIT = 100;
  int error_count = 0;

  function automatic void finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      if (error_count == 1) $display("BENCH FAIL 1 error");
      else $display("BENCH FAIL %0d errors", error_count);
      $fatal(1, "run failed");
    end
  endfunction

  function automatic void report_error(string file, int line, string message);
    error_count++;
    $display("ERROR: %s:%0d: %s (%0.3f us)", file, line, message, $realtime / 1000.0);
    if (error_count >= ERROR_LIMIT) begin
      $display("run ended at the limit of %0d errors", ERROR_LIMIT);
      finish_run();
    end
  endfunction

  function automatic void report_fatal(string file, int line, string message);
    report_error(file, line, message);
    finish_run();
  endfunction

  // random numbers
  // Streams: 0 general, 1 and 2 the ready stalls, 3 idle ring bytes, 4 the
  // Ipatov port noise.
  localparam int STREAMS = 5;
  logic [31:0] random_state[STREAMS];

  function automatic logic [31:0] random_word(int stream);
    logic [31:0] x;
    x = random_state[stream];
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    random_state[stream] = x;
    return x;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word(0) % 32'(high - low + 1));
  endfunction

  // case data
  string       cases_dir = "tests/cases/";
  string       case_name;
  int          num_taps;
  int          seg_count;
  int          seg_beats;
  int          num_beats;
  logic [31:0] case_meta[0:3];
  logic [7:0]  case_regs[0:42];
  logic [31:0] case_ipatov[0:1];
  logic [95:0] case_beats[0:MAX_BEATS-1];
  logic [63:0] case_report[0:4];
  logic [31:0] case_cir[0:MAX_WORDS-1];

  // Row U of the underrun files holds the words of a run whose first U beats
  // were underruns: seg_count + 1 report words and seg_count x num_taps taps.
  localparam int UNDERRUN_ROWS = 64;
  logic [63:0] underrun_report[0:UNDERRUN_ROWS*5-1];
  logic [31:0] underrun_cir[0:UNDERRUN_ROWS*MAX_WORDS-1];

  task automatic load_underrun_rows();
    string path;
    path = {cases_dir, case_name};
    for (int i = 0; i < UNDERRUN_ROWS * (seg_count + 1); i++) underrun_report[i] = 'x;
    $readmemh({path, ".underrun_report.hex"}, underrun_report);
    $readmemh({path, ".underrun_cir.hex"}, underrun_cir);
    if ($isunknown(underrun_report[UNDERRUN_ROWS * (seg_count + 1) - 1]))
      `BENCH_FATAL(("case %s: underrun report rows missing", case_name));
  endtask

  task automatic load_case(string name);
    string path;
    path = {cases_dir, name};
    case_name = name;
    for (int i = 0; i < 4; i++) case_meta[i] = 'x;
    for (int i = 0; i < 5; i++) case_report[i] = 'x;
    $readmemh({path, ".meta.hex"}, case_meta);
    $readmemh({path, ".regs.hex"}, case_regs);
    $readmemh({path, ".ipatov.hex"}, case_ipatov);
    $readmemh({path, ".beats.hex"}, case_beats);
    $readmemh({path, ".report.hex"}, case_report);
    $readmemh({path, ".cir.hex"}, case_cir);
    num_taps = int'(case_meta[0]);
    seg_count = int'(case_meta[1]);
    seg_beats = int'(case_meta[2]);
    num_beats = int'(case_meta[3]);
    if ($isunknown(case_meta[3]) || num_beats != seg_count * seg_beats || num_beats > MAX_BEATS ||
        seg_count * num_taps > MAX_WORDS || seg_count < 1 || seg_count > 4)
      `BENCH_FATAL(("case %s: unusable meta file", name));
    $display("case %s: %0d taps, %0d x %0d beats", name, num_taps, seg_count, seg_beats);
  endtask

  // core cycle count and sampled reset
  int unsigned core_cycle = 0;
  logic [1:0]  core_reset_seen = 2'b00;
  real         core_rise_time = 0.0;

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    core_reset_seen <= {core_reset_seen[0], rst_core_n};
    core_rise_time = $realtime;
  end

  // report and readback consumers
  // Outputs are sampled and inputs driven at the falling edge, half a cycle away
  // from the edge at which the design samples.
  bit          checking = 1'b0;
  ready_mode_t report_mode = HIGH;
  ready_mode_t readback_mode = HIGH;
  int          stall_left[2];
  logic [63:0] report_words[$];
  logic [31:0] readback_words[$];
  bit          abort_sent = 1'b0;
  bit          report_held = 1'b0;
  logic [63:0] report_held_data;
  bit          readback_held = 1'b0;
  logic [31:0] readback_held_data;
  int          verdict_offer_cycle = -1;
  int          ready_stop = 0;

  function automatic logic stall_pattern(int port);
    int draw;
    if (stall_left[port] > 0) begin
      stall_left[port]--;
      return 1'b0;
    end
    draw = int'(random_word(1 + port) % 1000);
    if (draw < 15) begin
      stall_left[port] = 8 + int'(random_word(1 + port) % 300);
      return 1'b0;
    end
    return draw >= 250;
  endfunction

  function automatic logic ready_for(ready_mode_t mode, int port, logic valid, logic [3:0] kind);
    case (mode)
      HIGH:         return 1'b1;
      LOW:          return 1'b0;
      STALLS:       return stall_pattern(port);
      HOLD_VERDICT: return !(valid === 1'b1 && kind == 4'h2);
      UNTIL:        return (port == 0 ? report_words.size() : readback_words.size()) < ready_stop;
    endcase
    return 1'b1;
  endfunction

  always @(negedge clk_core) begin
    if (checking) begin
      if ($isunknown(report_valid) || $isunknown(readback_valid))
        `BENCH_ERROR(("report_valid or readback_valid unknown at cycle %0d", core_cycle));
      if (!core_reset_seen[1] && (report_valid || readback_valid))
        `BENCH_ERROR(("report_valid %b readback_valid %b in core reset at cycle %0d", report_valid, readback_valid, core_cycle));
      if (report_held && core_reset_seen == 2'b11 && !abort_sent &&
          (report_valid !== 1'b1 || report_data !== report_held_data))
        `BENCH_ERROR(("report word %h changed or withdrawn before it was taken (cycle %0d)", report_held_data, core_cycle));
      if (readback_held && core_reset_seen == 2'b11 &&
          (readback_valid !== 1'b1 || readback_data !== readback_held_data))
        `BENCH_ERROR(("readback word %h changed or withdrawn before it was taken (cycle %0d)", readback_held_data, core_cycle));
    end

    report_ready = ready_for(report_mode, 0, report_valid, report_data[63:60]);
    readback_ready = ready_for(readback_mode, 1, readback_valid, 4'h0);

    // An edge at which the core is in reset transfers nothing.
    if (checking && report_valid === 1'b1) begin
      if (verdict_offer_cycle < 0 && report_data[63:60] == 4'h2) verdict_offer_cycle = int'(core_cycle);
      if (report_ready && core_reset_seen[0]) report_words.push_back(report_data);
    end
    if (checking && readback_valid === 1'b1 && readback_ready && core_reset_seen[0])
      readback_words.push_back(readback_data);

    report_held = checking && report_valid === 1'b1 && !report_ready;
    report_held_data = report_data;
    readback_held = checking && readback_valid === 1'b1 && !readback_ready;
    readback_held_data = readback_data;
  end

  // ring stimulus queue
  ring_entry_t ring_queue[$];
  bit          ring_hold_reset = 1'b1;
  int          ring_marks = 0;
  logic [11:0] ring_in_tag = '0;

  always @(negedge clk_ring) begin
    ring_entry_t entry;
    if (ring_queue.size() > 0) begin
      entry = ring_queue.pop_front();
    end else begin
      entry = '0;
      entry.reset_n = !ring_hold_reset;
    end
    rst_ring_n = entry.reset_n;
    ring_in_valid = entry.valid;
    ring_in_data = entry.valid ? entry.data : 8'(random_word(3));
    ring_in_tag = entry.tag;
    if (entry.mark) ring_marks++;
  end

  // sampled ring input
  logic        history_valid[HISTORY];
  logic [7:0]  history_data[HISTORY];
  logic [11:0] history_tag[HISTORY];
  int          history_position[HISTORY];
  logic [7:0]  history_header_out[HISTORY];
  int unsigned ring_edge = 0;
  int          ring_run = 0;
  int          ring_clean_edges = 0;
  real         ring_rise_time = 0.0;
  real         data_sample_time[TAGS];

  initial begin
    for (int i = 0; i < HISTORY; i++) begin
      history_valid[i] = 1'b0;
      history_data[i] = '0;
      history_tag[i] = '0;
      history_position[i] = -1;
      history_header_out[i] = '0;
    end
  end

  always @(posedge clk_ring) begin
    int slot;
    slot = int'(ring_edge % HISTORY);
    history_valid[slot] = 1'b0;
    history_position[slot] = -1;
    history_data[slot] = ring_in_data;
    history_tag[slot] = ring_in_tag;
    if (!rst_ring_n) begin
      ring_run = 0;
      ring_clean_edges = 0;
    end else begin
      if (ring_in_valid) begin
        history_valid[slot] = 1'b1;
        history_position[slot] = ring_run % 3;
        if (ring_run % 3 == 2 && ring_in_tag != 0) data_sample_time[ring_in_tag] = $realtime;
        ring_run++;
      end else begin
        ring_run = 0;
      end
      ring_clean_edges++;
    end
    ring_edge++;
    ring_rise_time = $realtime;
  end

  // ring output check
  bit         ring_checking = 1'b0;
  bit         ring_zero_window = 1'b0;
  logic [7:0] response_header[TAGS];
  logic [7:0] response_data[TAGS];
  bit         response_header_seen[TAGS];
  bit         response_done[TAGS];

  function automatic int slot_of(int edge_index);
    return ((edge_index % HISTORY) + HISTORY) % HISTORY;
  endfunction

  always @(negedge clk_ring) begin
    int    entry, header, position;
    logic  expect_valid, complete, ours;
    logic [7:0] in_byte, in_header;
    if (!ring_checking && ring_edge > 0 && ring_clean_edges == 0) ring_checking = 1'b1;
    if (ring_checking) begin
      entry = slot_of(int'(ring_edge) - 4);
      expect_valid = ring_clean_edges >= 4 && history_valid[entry];
      if (ring_clean_edges == 0) ring_zero_window = 1'b1;
      if (ring_out_valid !== expect_valid)
        `BENCH_ERROR(("ring_out_valid %b, expected %b (ring edge %0d)", ring_out_valid, expect_valid, ring_edge));
      if (ring_zero_window && ring_out_valid === 1'b0 && ring_out_data !== 8'h00)
        `BENCH_ERROR(("ring_out_data %h after a ring reset, expected 00", ring_out_data));
      if (ring_out_valid === 1'b1) ring_zero_window = 1'b0;
      if (expect_valid && ring_out_valid === 1'b1) begin
        position = history_position[entry];
        in_byte = history_data[entry];
        header = slot_of(int'(ring_edge) - 4 - position);
        in_header = history_data[header];
        complete = history_valid[slot_of(int'(ring_edge) - 4 - position + 1)] &&
                   history_valid[slot_of(int'(ring_edge) - 4 - position + 2)] &&
                   history_position[slot_of(int'(ring_edge) - 4 - position + 2)] == 2;
        ours = complete && in_header[4:0] == NODE && !in_header[6];
        if (!ours || position == 1) begin
          if (ring_out_data !== in_byte)
            `BENCH_ERROR(("ring byte %h left as %h, expected unchanged (position %0d)", in_byte, ring_out_data, position));
        end else if (position == 0) begin
          if (ring_out_data[7] !== in_byte[7] || ring_out_data[6] !== 1'b1 || ring_out_data[4:0] !== in_byte[4:0])
            `BENCH_ERROR(("served header %h left as %h", in_byte, ring_out_data));
          history_header_out[header] = ring_out_data;
        end else begin
          if (!in_header[7] && ring_out_data !== in_byte)
            `BENCH_ERROR(("write data %h left as %h, expected unchanged", in_byte, ring_out_data));
          if (in_header[7] && history_header_out[header][5] && ring_out_data !== 8'h00)
            `BENCH_ERROR(("refused read returned %h, expected 00", ring_out_data));
        end
        if (history_tag[entry] != 0) begin
          if (position == 0) begin
            response_header[history_tag[entry]] = ring_out_data;
            response_header_seen[history_tag[entry]] = 1'b1;
          end
          if (position == 2) begin
            response_data[history_tag[entry]] = ring_out_data;
            response_done[history_tag[entry]] = 1'b1;
          end
        end
      end
    end
  end

  // ring packets
  int next_tag = 1;

  task automatic ring_push(logic reset_n, logic valid, logic [7:0] data, logic mark, int tag);
    ring_entry_t entry;
    entry.reset_n = reset_n;
    entry.valid = valid;
    entry.data = data;
    entry.mark = mark;
    entry.tag = 12'(tag);
    ring_queue.push_back(entry);
  endtask

  task automatic ring_idle(int cycles);
    for (int i = 0; i < cycles; i++) ring_push(1'b1, 1'b0, 8'h00, 1'b0, 0);
  endtask

  task automatic ring_send(logic [7:0] header, logic [7:0] address, logic [7:0] data, bit mark, output int tag);
    tag = next_tag;
    next_tag = next_tag % (TAGS - 1) + 1;
    response_done[tag] = 1'b0;
    response_header_seen[tag] = 1'b0;
    ring_push(1'b1, 1'b1, header, 1'b0, tag);
    ring_push(1'b1, 1'b1, address, 1'b0, tag);
    ring_push(1'b1, 1'b1, data, mark, tag);
  endtask

  task automatic ring_wait(int tag, int cycles, output bit ok, output logic [7:0] header, output logic [7:0] data);
    ok = 1'b0;
    for (int i = 0; i < cycles && !response_done[tag]; i++) @(negedge clk_ring);
    @(negedge clk_ring);
    ok = response_done[tag];
    header = response_header[tag];
    data = response_data[tag];
  endtask

  task automatic ring_access(logic [7:0] header, logic [7:0] address, logic [7:0] data,
                             output logic [7:0] header_out, output logic [7:0] data_out);
    int tag;
    bit ok;
    ring_send(header, address, data, 1'b0, tag);
    ring_wait(tag, 60 + ring_queue.size(), ok, header_out, data_out);
    if (!ok) `BENCH_ERROR(("ring packet %h %h %h never came back", header, address, data));
  endtask

  // registers
  logic [7:0] shadow[0:42];
  bit         shadow_known[0:42];
  int         expected_tap_groups = -1;

  function automatic bit status_legal(logic [7:0] word);
    if ($isunknown(word)) return 1'b0;
    if (word[BUSY] && (word[DONE] || word[ABORTED])) return 1'b0;
    if (word[DONE] && word[ABORTED]) return 1'b0;
    if ((word[PASS] || word[UNDERRUN]) && !word[DONE]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit check_refusal(logic [7:0] header_out, int refusal, string what);
    if (header_out[6] !== 1'b1)
      `BENCH_ERROR(("%s: header %h not marked served", what, header_out));
    if (refusal == ACCEPT && header_out[5] !== 1'b0) `BENCH_ERROR(("%s: refused, expected accepted", what));
    if (refusal == REFUSE && header_out[5] !== 1'b1) `BENCH_ERROR(("%s: accepted, expected refused", what));
    return header_out[5];
  endfunction

  task automatic write_register(logic [7:0] address, logic [7:0] data, int refusal, output bit refused);
    logic [7:0] header_out, data_out;
    ring_access({3'b000, NODE}, address, data, header_out, data_out);
    refused = check_refusal(header_out, refusal, $sformatf("write %h to %h", data, address));
    if (data_out !== data) `BENCH_ERROR(("write %h to %h returned data %h", data, address, data_out));
    if (!refused && address < 8'h2B) begin
      shadow[address] = data;
      shadow_known[address] = 1'b1;
    end
  endtask

  task automatic write(logic [7:0] address, logic [7:0] data);
    bit refused;
    write_register(address, data, ACCEPT, refused);
  endtask

  task automatic read_register(logic [7:0] address, int refusal, output logic [7:0] value);
    logic [7:0] header_out;
    bit refused;
    ring_access({3'b100, NODE}, address, 8'h5A, header_out, value);
    refused = check_refusal(header_out, refusal, $sformatf("read of %h", address));
    if (refused) begin
      if (value !== 8'h00) `BENCH_ERROR(("refused read of %h returned %h", address, value));
    end else if (address < 8'h10 || address == COMMAND) begin
      if (value !== 8'h00) `BENCH_ERROR(("read of %h returned %h, expected 00", address, value));
    end else if (address < 8'h2B) begin
      if (shadow_known[address] && value !== shadow[address])
        `BENCH_ERROR(("read of %h returned %h, expected %h", address, value, shadow[address]));
    end else if (address == STATUS) begin
      assert (status_legal(value)) else `BENCH_ERROR(("illegal STATUS %b", value));
    end else if (address == TAP_GROUPS) begin
      if (expected_tap_groups >= 0 && value !== 8'(expected_tap_groups))
        `BENCH_ERROR(("TAP_GROUPS reads %0d, the case has %0d taps", value, num_taps));
    end
  endtask

  task automatic read_status(output logic [7:0] word);
    read_register(STATUS, ACCEPT, word);
  endtask

  task automatic wait_status(logic [7:0] mask, logic [7:0] value, int reads, output logic [7:0] word, input string what);
    for (int i = 0; i < reads; i++) begin
      read_status(word);
      if ((word & mask) === value) return;
    end
    `BENCH_ERROR(("STATUS never showed %s (last %b)", what, word));
  endtask

  // background STATUS reads
  bit status_watch = 1'b0;
  int status_reads = 0;

  // Every fourth packet is for node 5'h0C, which must pass untouched.
  task automatic watch_status();
    logic [7:0] word, header_out, data_out, data;
    while (status_watch) begin
      read_status(word);
      status_reads++;
      if (status_reads % 4 == 0) begin
        data = 8'(random_word(3));
        ring_access(8'h0C, COMMAND, data, header_out, data_out);
        if (header_out !== 8'h0C || data_out !== data)
          `BENCH_ERROR(("packet for node 0C left as %h .. %h", header_out, data_out));
      end
    end
  endtask

  task automatic expect_status(logic [7:0] value, string what);
    logic [7:0] word;
    wait_status(8'hFF, value, 30, word, what);
  endtask

  task automatic command(logic [7:0] code, int refusal, output bit refused);
    write_register(COMMAND, code, refusal, refused);
  endtask

  task automatic issue(logic [7:0] code);
    bit refused;
    command(code, ACCEPT, refused);
  endtask

  // core side
  int first_beat_cycle;
  int last_beat_cycle;
  real first_beat_time;
  real last_beat_time;

  task automatic core_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  function automatic bit beat_slot(int mode, int cycle);
    case (mode)
      SPREAD:  return (cycle * 7) % 16 < 7;
      DENSE:   return 1'b1;
      default: return random_word(0) % 4 != 0;
    endcase
  endfunction

  task automatic send_beats(int mode, int first, int count);
    int sent, cycle;
    sent = 0;
    cycle = 0;
    while (sent < count) begin
      @(negedge clk_core);
      release_ipatov();
      if (beat_slot(mode, cycle)) begin
        beat_valid = 1'b1;
        beat_data = case_beats[first + sent];
        if (first + sent == 0) begin
          hold_ipatov();
          first_beat_cycle = int'(core_cycle);
          first_beat_time = $realtime;
        end
        last_beat_cycle = int'(core_cycle);
        last_beat_time = $realtime;
        sent++;
      end else begin
        beat_valid = 1'b0;
        beat_data = {random_word(0), random_word(0), random_word(0)};
      end
      cycle++;
    end
    @(negedge clk_core);
    release_ipatov();
    beat_valid = 1'b0;
  endtask

  task automatic stray_beats(int count, logic [95:0] data);
    for (int i = 0; i < count; i++) begin
      @(negedge clk_core);
      beat_valid = 1'b1;
      beat_data = data;
    end
    @(negedge clk_core);
    beat_valid = 1'b0;
  endtask

  // The Ipatov port counts only in the cycle in which the measurement's first
  // beat is on the beat port. It carries a fresh random value in every other
  // cycle of the run, and the case's values only in that one cycle.
  bit ipatov_held = 1'b0;

  task automatic scramble_ipatov();
    ipatov_index = 10'(random_word(4));
    ipatov_amplitude = 25'(random_word(4));
  endtask

  // Both the noise process and send_beats wake at the falling edge. Whichever
  // runs last in the first beat's cycle, the port ends with the case's values,
  // and in the cycle after it send_beats draws a new value itself.
  always @(negedge clk_core) if (!ipatov_held) scramble_ipatov();

  task automatic hold_ipatov();
    ipatov_held = 1'b1;
    ipatov_index = case_ipatov[0][9:0];
    ipatov_amplitude = case_ipatov[1][24:0];
  endtask

  task automatic release_ipatov();
    if (ipatov_held) begin
      ipatov_held = 1'b0;
      scramble_ipatov();
    end
  endtask

  task automatic program_case();
    logic [7:0] groups;
    expected_tap_groups = num_taps / 8;
    read_register(TAP_GROUPS, ACCEPT, groups);
    for (int address = 0; address < 43; address++) write(8'(address), case_regs[address]);
  endtask

  task automatic start_measurement();
    logic [7:0] word;
    report_words.delete();
    verdict_offer_cycle = -1;
    issue(START);
    wait_status(8'h01, 8'h01, 20, word, "busy after a start");
    if ((word & 8'h7E) != 8'h00) `BENCH_ERROR(("STATUS %b right after a start, expected only busy and ready", word));
    core_cycles(80);
  endtask

  task automatic wait_words(int count, int cycles);
    for (int i = 0; i < cycles && report_words.size() < count; i++) @(negedge clk_core);
    if (report_words.size() < count)
      `BENCH_ERROR(("%0d of %0d report words after %0d cycles", report_words.size(), count, cycles));
  endtask

  task automatic check_report();
    wait_words(seg_count + 1, 20000);
    core_cycles(40);
    if (report_words.size() != seg_count + 1)
      `BENCH_ERROR(("case %s: %0d report words, expected %0d", case_name, report_words.size(), seg_count + 1));
    for (int i = 0; i <= seg_count && i < report_words.size(); i++)
      if (report_words[i] !== case_report[i])
        `BENCH_ERROR(("case %s: report word %0d is %h, expected %h", case_name, i, report_words[i], case_report[i]));
    for (int i = 0; i < seg_count && i < report_words.size(); i++)
      if (report_words[i][52:48] !== 5'd0)
        `BENCH_ERROR(("case %s: segment word %h has bits 52:48 set", case_name, report_words[i]));
    check_pass_rule();
    check_rule_fields();
  endtask

  // A segment passes only when found and both checks are set and clipped is
  // clear, and the verdict's pass bits follow from its segment words.
  task automatic check_pass_rule();
    logic [3:0] passes;
    logic [63:0] verdict;
    if (report_words.size() != seg_count + 1) return;  // check_report has flagged it
    passes = 4'd0;
    for (int s = 0; s < seg_count; s++) begin
      passes[s] = report_words[s][54];
      if (report_words[s][54] !== (&report_words[s][57:55] && !report_words[s][53]))
        `BENCH_ERROR(("case %s: segment word %h breaks the pass rule", case_name, report_words[s]));
    end
    verdict = report_words[seg_count];
    if (verdict[59:56] !== passes || verdict[55] !== (passes == 4'((1 << seg_count) - 1) && !verdict[54]))
      `BENCH_ERROR(("case %s: verdict %h does not follow its segment words", case_name, verdict));
  endtask

  // flags and verdict bits of the clip rule cases
  task automatic check_rule_fields();
    case (case_name)
      "saturate": begin
        check_fields(0, 5'b11101);
        check_verdict_fields(5'b00000);
      end
      "clipfail": begin
        check_fields(0, 5'b11101);
        check_verdict_fields(5'b00000);
      end
      "overflow": begin
        check_fields(0, 5'b01101);
        check_verdict_fields(5'b00000);
      end
      "clipcheck": begin
        check_fields(0, 5'b10101);
        check_fields(1, 5'b11001);
        check_verdict_fields(5'b00000);
      end
      "clipmix": begin
        check_fields(0, 5'b11110);
        check_fields(1, 5'b11101);
        check_fields(2, 5'b11110);
        check_fields(3, 5'b11110);
        check_verdict_fields(5'b11010);
      end
      "railpass": begin
        check_fields(0, 5'b11110);
        check_verdict_fields(5'b00011);
      end
      default: ;
    endcase
  endtask

  // bits 57:53 of segment word s: found, index check, amplitude check, passed, clipped
  task automatic check_fields(int s, logic [4:0] expected);
    if (report_words.size() <= s) return;  // check_report has flagged it
    if (report_words[s][57:53] !== expected)
      `BENCH_ERROR(("case %s: segment %0d bits 57:53 are %b, expected %b", case_name, s, report_words[s][57:53], expected));
  endtask

  // bits 59:55 of the verdict: segment pass bits and measurement pass
  task automatic check_verdict_fields(logic [4:0] expected);
    if (report_words.size() <= seg_count) return;  // check_report has flagged it
    if (report_words[seg_count][59:55] !== expected)
      `BENCH_ERROR(("case %s: verdict bits 59:55 are %b, expected %b", case_name, report_words[seg_count][59:55], expected));
  endtask

  // clipped bit of each segment word, segment s in bit s
  task automatic check_clipped(logic [3:0] expected);
    if (report_words.size() < seg_count) return;  // check_report has flagged it
    for (int s = 0; s < seg_count; s++)
      if (report_words[s][53] !== expected[s])
        `BENCH_ERROR(("case %s: segment %0d clipped bit %b, expected %b", case_name, s, report_words[s][53], expected[s]));
  endtask

  function automatic bit on_rail(logic [31:0] tap);
    return tap[31:16] inside {16'h7FFF, 16'h8000} || tap[15:0] inside {16'h7FFF, 16'h8000};
  endfunction

  task automatic check_done(bit refused, bit underrun);
    logic [7:0] word, expected;
    logic [63:0] verdict;
    verdict = case_report[seg_count];
    expected = {1'b1, refused, 2'b00, underrun, verdict[55] && !underrun, 2'b10};
    wait_status(8'h03, 8'h02, 20, word, "done");
    if (word !== expected) `BENCH_ERROR(("STATUS %b after the verdict, expected %b", word, expected));
  endtask

  task automatic measure(int mode);
    start_measurement();
    send_beats(mode, 0, num_beats);
    check_report();
    check_done(1'b0, 1'b0);
  endtask

  task automatic readback_segment(int segment);
    logic [7:0] word;
    logic [31:0] expected;
    write(READBACK_SEG, 8'(segment));
    readback_words.delete();
    issue(READBACK);
    for (int i = 0; i < 40000 && readback_words.size() < num_taps; i++) @(negedge clk_core);
    core_cycles(20);
    if (readback_words.size() != num_taps)
      `BENCH_ERROR(("case %s segment %0d: %0d readback words, expected %0d", case_name, segment,
                    readback_words.size(), num_taps));
    for (int k = 0; k < num_taps && k < readback_words.size(); k++) begin
      expected = case_cir[segment * num_taps + k];
      if (readback_words[k] !== expected)
        `BENCH_ERROR(("case %s segment %0d tap %0d reads back %h, expected %h", case_name, segment, k,
                      readback_words[k], expected));
    end
    wait_status(8'h20, 8'h00, 20, word, "the readback finished");
  endtask

  task automatic readback_all();
    for (int s = 0; s < seg_count; s++) readback_segment(s);
  endtask

  task automatic run_case(string name, int mode, bit readback);
    load_case(name);
    program_case();
    measure(mode);
    if (readback) readback_all();
  endtask

  task automatic expect_silence(int cycles, string what);
    int reports, readbacks;
    reports = report_words.size();
    readbacks = readback_words.size();
    core_cycles(cycles);
    if (report_words.size() != reports || readback_words.size() != readbacks)
      `BENCH_ERROR(("%s: %0d report and %0d readback words appeared", what,
                    report_words.size() - reports, readback_words.size() - readbacks));
  endtask

  // resets
  // Beats in the release cycle and the two after it must be ignored by the idle core.
  task automatic core_reset(int cycles);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    core_cycles(cycles);
    rst_core_n = 1'b1;
    for (int i = 0; i < 3; i++) begin
      beat_valid = 1'b1;
      beat_data = {random_word(0), random_word(0), random_word(0)};
      @(negedge clk_core);
    end
    beat_valid = 1'b0;
  endtask

  task automatic wait_core_word_cleared();
    logic [7:0] word;
    wait_status(8'h3F, 8'h00, 20, word, "the core word cleared by reset");
  endtask

  task automatic wait_ready();
    logic [7:0] word;
    wait_status(8'h80, 8'h80, 60, word, "ready");
  endtask

  task automatic ring_reset(int cycles);
    for (int i = 0; i < cycles; i++) ring_push(1'b0, 1'b0, 8'h00, 1'b0, 0);
  endtask

  task automatic wait_ring_drained();
    while (ring_queue.size() > 0) @(negedge clk_ring);
  endtask

  task automatic bring_up();
    rst_core_n = 1'b0;
    ring_hold_reset = 1'b1;
    report_mode = HIGH;
    readback_mode = HIGH;
    repeat (4) @(negedge clk_ring);
    core_cycles(4);
    checking = 1'b1;
    ring_hold_reset = 1'b0;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    wait_ready();
    expect_status(8'h80, "idle after reset");
  endtask

  // sustained workload
  // Other tap counts run their own copy of the case on a build overridden to
  // match, named by +case and +taps.
  string workload_case = "workload";
  int    workload_taps = 0;
  int    latency_limit = 1200;
  real   rate_limit_mhz = 62.4;

  task automatic test_workload();
    int latency, bound;
    real rate;
    load_case(workload_case);
    if (workload_taps > 0 && num_taps != workload_taps)
      `BENCH_FATAL(("case %s has %0d taps, the run is for %0d", case_name, num_taps, workload_taps));
    program_case();
    start_measurement();
    send_beats(SPREAD, 0, num_beats);
    check_report();
    check_done(1'b0, 1'b0);
    rate = real'(num_beats) * 1000.0 / (last_beat_time - first_beat_time + period_ns);
    latency = verdict_offer_cycle - last_beat_cycle;
    bound = 40 + seg_count * (num_taps + 30);
    $display("FIGURE pulse_rate_mhz %0.2f", rate);
    $display("FIGURE verdict_latency_cycles %0d", latency);
    if (verdict_offer_cycle < 0 || latency > bound)
      `BENCH_ERROR(("verdict offered %0d cycles after the last beat, bound %0d", latency, bound));
    if (latency > latency_limit)
      `BENCH_ERROR(("verdict offered %0d cycles after the last beat, limit %0d", latency, latency_limit));
    if (rate < rate_limit_mhz)
      `BENCH_ERROR(("beats taken at %0.2f MHz, limit %0.2f MHz", rate, rate_limit_mhz));
    readback_all();
  endtask

  // back-to-back measurements
  task automatic test_b2b();
    int tag;
    bit ok;
    logic [7:0] header_out, data_out, word;
    logic [7:0] next_regs[0:42];

    load_case("b2b");
    program_case();
    start_measurement();
    send_beats(DENSE, 0, num_beats);
    wait_words(seg_count + 1, 20000);
    ring_send({3'b000, NODE}, COMMAND, START, 1'b0, tag);
    check_report();
    ring_wait(tag, 60, ok, header_out, data_out);
    if (!ok) `BENCH_ERROR(("start right after the verdict never came back"));
    void'(check_refusal(header_out, ACCEPT, "start right after the verdict"));
    report_words.delete();
    wait_status(8'h01, 8'h01, 20, word, "busy");
    if (word !== 8'h81) `BENCH_ERROR(("STATUS %b after the second start, expected 10000001", word));
    core_cycles(80);

    load_case("noisefloor");
    next_regs = case_regs;
    load_case("b2b");
    fork
      send_beats(DENSE, 0, num_beats);
      for (int address = 0; address < 43; address++) write(8'(address), next_regs[address]);
    join
    check_report();
    check_done(1'b0, 1'b0);
    readback_all();

    load_case("noisefloor");
    measure(DENSE);
    readback_all();

    // a clean measurement started right after one clipped in every segment
    start_behind("phases", 4'b1111, "clean");
    check_clipped(4'b0000);
    readback_all();

    // taps on both rails right after a measurement failed by its clipped segment 1
    start_behind("clipmix", 4'b0010, "railpass");
    check_clipped(4'b0000);
    readback_all();
    if (readback_words.size() > 30 && readback_words[30] !== 32'h80007FFF)
      `BENCH_ERROR(("railpass: tap 30 reads back %h, expected 80007fff", readback_words[30]));
  endtask

  // The second case is started right after the verdict of the first, with
  // its registers written while the first takes its beats.
  task automatic start_behind(string first, logic [3:0] first_clipped, string second);
    int tag;
    bit ok;
    logic [7:0] header_out, data_out, word;
    logic [7:0] next_regs[0:42];

    load_case(second);
    next_regs = case_regs;
    load_case(first);
    program_case();
    start_measurement();
    fork
      send_beats(DENSE, 0, num_beats);
      for (int address = 0; address < 43; address++) write(8'(address), next_regs[address]);
    join
    wait_words(seg_count + 1, 20000);
    ring_send({3'b000, NODE}, COMMAND, START, 1'b0, tag);
    check_report();
    check_clipped(first_clipped);
    ring_wait(tag, 60, ok, header_out, data_out);
    if (!ok) `BENCH_ERROR(("start right after the verdict of %s never came back", first));
    void'(check_refusal(header_out, ACCEPT, $sformatf("start right after the verdict of %s", first)));
    load_case(second);
    report_words.delete();
    wait_status(8'h01, 8'h01, 20, word, "busy");
    core_cycles(80);
    send_beats(DENSE, 0, num_beats);
    check_report();
    check_done(1'b0, 1'b0);
  endtask

  // ready stalls
  task automatic test_stalls();
    report_mode = STALLS;
    readback_mode = STALLS;
    run_case("workload", DENSE, 1'b1);
    run_case("b2b", GAPPY, 1'b1);

    report_mode = LOW;
    load_case("workload");
    program_case();
    start_measurement();
    send_beats(DENSE, 0, num_beats);
    core_cycles(1500);
    if (report_words.size() != 0) `BENCH_ERROR(("report words taken while ready was low"));
    report_mode = STALLS;
    check_report();
    check_done(1'b0, 1'b0);

    readback_mode = LOW;
    write(READBACK_SEG, 8'h02);
    readback_words.delete();
    issue(READBACK);
    core_cycles(100);
    expect_streaming();
    readback_mode = STALLS;
    for (int i = 0; i < 40000 && readback_words.size() < num_taps; i++) @(negedge clk_core);
    core_cycles(20);
    if (readback_words.size() != num_taps) `BENCH_ERROR(("%0d readback words under stalls", readback_words.size()));
    for (int k = 0; k < num_taps && k < readback_words.size(); k++)
      if (readback_words[k] !== case_cir[2 * num_taps + k])
        `BENCH_ERROR(("stalled readback tap %0d: %h, expected %h", k, readback_words[k], case_cir[2 * num_taps + k]));
  endtask

  task automatic expect_streaming();
    logic [7:0] word;
    read_status(word);
    if (word[STREAMING] !== 1'b1) `BENCH_ERROR(("STATUS %b during a stalled readback, expected the readback bit", word));
  endtask

  // ready at the exact ring edge after a core reset
  // The core raises ready at core edge 13, counted from the first edge at
  // which rst_core_n is sampled high, and the ring sees it from the second
  // ring edge after that (R2). We release the reset so that a ring edge falls
  // in the middle of core cycle 13 to 14 (after) or 12 to 13 (before), where a
  // ready one cycle later or earlier shows a ring edge later or earlier.
  localparam real RING_PERIOD_NS = 2.0 * RING_HALF_NS;
  localparam int READY_EDGE = 13;

  typedef enum int {RING_AFTER, RING_BEFORE} ring_phase_t;

  function automatic bit same_time(real a, real b);
    return a - b < 0.001 && b - a < 0.001;
  endfunction

  task automatic ready_edge_probe(ring_phase_t phase, int sample_edge, logic [7:0] address);
    real rise, first_ring_edge, offset, target;
    bit released, ok, expect_ready;
    int tag;
    logic [7:0] header_out, data_out;
    string what;

    wait_ring_drained();
    @(negedge clk_core);
    rst_core_n = 1'b0;
    core_cycles(4);

    released = 1'b0;
    for (int i = 0; i < 60 && !released; i++) begin
      rise = core_rise_time + real'(READY_EDGE + 1) * period_ns;
      first_ring_edge = ring_rise_time;
      while (first_ring_edge <= rise) first_ring_edge += RING_PERIOD_NS;
      offset = phase == RING_AFTER ? first_ring_edge - rise : rise - (first_ring_edge - RING_PERIOD_NS);
      if (offset > 0.3 * period_ns && offset < 0.7 * period_ns) begin
        rst_core_n = 1'b1;
        released = 1'b1;
      end else begin
        @(negedge clk_core);
      end
    end
    if (!released) begin
      `BENCH_ERROR(("ready probe: no release phase found in 60 core cycles"));
      rst_core_n = 1'b1;
      wait_ready();
      return;
    end

    @(posedge clk_core);
    if (!same_time($realtime + real'(READY_EDGE) * period_ns, rise))
      `BENCH_ERROR(("ready probe: core edge 13 at %0.3f ns, predicted %0.3f ns",
                    $realtime + real'(READY_EDGE) * period_ns, rise));

    // The packet goes into the queue at a ring rising edge, so its header
    // leaves at the next falling edge and its data byte is sampled three ring
    // edges later.
    target = first_ring_edge + real'(sample_edge - 1) * RING_PERIOD_NS;
    do @(posedge clk_ring); while ($realtime < target - 3.0 * RING_PERIOD_NS - 1.0);
    if (address == STATUS) ring_send({3'b100, NODE}, STATUS, 8'h5A, 1'b0, tag);
    else ring_send({3'b000, NODE}, COMMAND, ABORT, 1'b0, tag);
    data_sample_time[tag] = -1.0;
    ring_wait(tag, 20, ok, header_out, data_out);

    expect_ready = sample_edge >= 2;
    what = $sformatf("%s at R%0d, ring edge %0.3f ns %s core edge 13", address == STATUS ? "STATUS read" : "abort",
                     sample_edge, offset, phase == RING_AFTER ? "after" : "before");
    if (!ok) `BENCH_ERROR(("ready probe: %s never came back", what));
    else if (!same_time(data_sample_time[tag], target))
      `BENCH_ERROR(("ready probe: %s had its data byte sampled at %0.3f ns, expected %0.3f ns", what,
                    data_sample_time[tag], target));
    else if (address == STATUS) begin
      if (header_out[6:5] !== 2'b10) `BENCH_ERROR(("ready probe: %s came back with header %h", what, header_out));
      assert (status_legal(data_out)) else `BENCH_ERROR(("illegal STATUS %b", data_out));
      if (data_out[READY] !== expect_ready)
        `BENCH_ERROR(("ready probe: %s reads %b, expected ready %b", what, data_out, expect_ready));
    end else begin
      void'(check_refusal(header_out, expect_ready ? ACCEPT : REFUSE, $sformatf("ready probe: %s", what)));
    end
    $display("ready probe: %s: header %h data %h", what, header_out, data_out);

    wait_ready();
    repeat (8) @(negedge clk_ring);
  endtask

  // Starts a case and takes its words up to the given segment's, which has
  // clipped and stays offered while the detector goes on.
  task automatic offer_clipped_word(string name, int segment);
    load_case(name);
    program_case();
    start_measurement();
    ready_stop = segment;
    report_mode = UNTIL;
    send_beats(DENSE, 0, num_beats);
    for (int i = 0; i < 4000 && !(report_valid === 1'b1 && report_words.size() == segment); i++)
      @(negedge clk_core);
    if (report_valid !== 1'b1 || report_data !== case_report[segment] || report_data[53] !== 1'b1)
      `BENCH_ERROR(("%s: clipped word of segment %0d not offered (valid %b, %h)", name, segment, report_valid, report_data));
  endtask

  // Core reset whose ring packet has its data byte sampled in the middle of
  // the first core cycle out of reset, between core edges 1 and 2 counted as
  // in the ready probe. The packet goes into the queue at a ring rising edge,
  // so its data byte is sampled three ring edges later, and the release is
  // picked to put core edge 1 30% to 70% of a core period ahead of that.
  task automatic access_after_core_reset(logic [7:0] address, logic [7:0] data, int refusal);
    real target, edge_one, offset;
    bit placed, ok, refused;
    int tag;
    logic [7:0] header_out, data_out;
    string what;

    wait_ring_drained();
    @(negedge clk_core);
    rst_core_n = 1'b0;
    core_cycles(20);

    placed = 1'b0;
    for (int i = 0; i < 60 && !placed; i++) begin
      @(posedge clk_ring);
      target = $realtime + 3.0 * RING_PERIOD_NS;
      edge_one = core_rise_time + real'($rtoi((target - core_rise_time) / period_ns)) * period_ns;
      offset = target - edge_one;
      placed = offset > 0.3 * period_ns && offset < 0.7 * period_ns;
    end
    if (!placed) begin
      `BENCH_ERROR(("access after a core reset: no ring edge found in the middle of a core cycle"));
      rst_core_n = 1'b1;
      wait_ready();
      return;
    end

    ring_send({3'b000, NODE}, address, data, 1'b0, tag);
    data_sample_time[tag] = -1.0;
    do @(negedge clk_core); while (!same_time(core_rise_time + 2.0 * period_ns, edge_one) && $realtime < edge_one);
    rst_core_n = 1'b1;
    @(posedge clk_core);
    if (!same_time($realtime + period_ns, edge_one))
      `BENCH_ERROR(("access after a core reset: core edge 1 at %0.3f ns, predicted %0.3f ns", $realtime + period_ns, edge_one));
    ring_wait(tag, 20, ok, header_out, data_out);

    if (address == COMMAND) what = $sformatf("command %h", data);
    else what = $sformatf("write of %h to %h", data, address);
    what = $sformatf("%s, %0.3f ns after core edge 1", what, offset);
    if (!ok) `BENCH_ERROR(("access after a core reset: %s never came back", what));
    else if (!same_time(data_sample_time[tag], target))
      `BENCH_ERROR(("access after a core reset: %s had its data byte sampled at %0.3f ns, expected %0.3f ns", what,
                    data_sample_time[tag], target));
    refused = check_refusal(header_out, refusal, $sformatf("access after a core reset: %s", what));
    if (data_out !== data) `BENCH_ERROR(("access after a core reset: %s returned data %h", what, data_out));
    if (!refused && address < 8'h2B) begin
      shadow[address] = data;
      shadow_known[address] = 1'b1;
    end
    $display("access after a core reset: %s: header %h", what, header_out);
    report_mode = HIGH;
    wait_ready();
  endtask

  // core reset
  task automatic test_core_reset();
    logic [7:0] word;
    int tag;
    bit ok, refused;
    logic [7:0] header_out, data_out;

    load_case("b2b");
    program_case();
    start_measurement();
    send_beats(DENSE, 0, 45);
    fork
      send_beats(DENSE, 45, num_beats - 45);
      begin
        core_cycles(10);
        core_reset(400);
      end
      begin
        repeat (8) @(negedge clk_ring);
        wait_status(8'h80, 8'h00, 40, word, "not ready in core reset");
        // The core's word is zero in reset, and a change reaches STATUS
        // within ten ring cycles, so bits 5:0 read zero long before the
        // reset ends.
        repeat (12) @(negedge clk_ring);
        read_status(word);
        if (rst_core_n !== 1'b0) `BENCH_ERROR(("the core reset ended before the STATUS read"));
        if (word[5:0] !== 6'b000000) `BENCH_ERROR(("STATUS %b in a core reset: bits 5:0 are not zero", word));
      end
    join
    wait_ready();
    expect_status(8'h80, "idle after a core reset");
    expect_silence(10, "after a core reset in mid-segment");
    measure(DENSE);
    readback_all();

    start_measurement();
    send_beats(DENSE, 0, num_beats);
    core_cycles(60);
    core_reset(5);
    wait_ready();
    expect_status(8'h80, "idle after a core reset in detection");
    expect_silence(400, "after a core reset in detection");
    measure(DENSE);

    report_mode = LOW;
    start_measurement();
    send_beats(DENSE, 0, num_beats);
    for (int i = 0; i < 2000 && report_valid !== 1'b1; i++) @(negedge clk_core);
    if (report_valid !== 1'b1) `BENCH_ERROR(("no report word offered"));
    core_reset(3);
    report_mode = HIGH;
    wait_ready();
    expect_silence(400, "after a core reset with a word offered");
    measure(DENSE);
    readback_mode = LOW;
    write(READBACK_SEG, 8'h01);
    issue(READBACK);
    for (int i = 0; i < 2000 && readback_valid !== 1'b1; i++) @(negedge clk_core);
    if (readback_valid !== 1'b1) `BENCH_ERROR(("no readback word offered"));
    core_reset(3);
    readback_mode = HIGH;
    wait_ready();
    expect_silence(400, "after a core reset with a readback word offered");

    measure(DENSE);
    readback_words.delete();
    issue(READBACK);
    for (int i = 0; i < 2000 && readback_words.size() < 40; i++) @(negedge clk_core);
    core_reset(3);
    if (readback_words.size() >= num_taps) `BENCH_ERROR(("readback finished before the core reset"));
    wait_ready();
    expect_silence(400, "after a core reset in a running readback");
    measure(SPREAD);
    readback_all();

    // core reset once every segment has clamped, then a case clipped in segment 3 alone
    load_case("phases2");
    program_case();
    start_measurement();
    send_beats(DENSE, 0, num_beats - CUT_MARGIN);
    core_reset(5);
    wait_ready();
    expect_status(8'h80, "idle after a core reset in a clipped measurement");
    expect_silence(400, "after a core reset in a clipped measurement");
    run_case("lateclip", SPREAD, 1'b1);
    check_clipped(4'b1000);

    // core reset with the word of a clipped segment offered, and a readback
    // command in the first core cycle out of reset
    offer_clipped_word("clipmix", 1);
    access_after_core_reset(COMMAND, READBACK, REFUSE);
    expect_status(8'hC0, "ready and refused after a readback in the first cycle out of reset");
    run_case("railpass", DENSE, 1'b1);
    check_clipped(4'b0000);

    load_case("small");
    program_case();
    // The sweep steps by one cycle while the request, the take and the
    // acknowledge are still in flight.
    for (int delay = 0; delay <= 48; delay += delay < 24 ? 1 : 6) begin
      string outcome;
      write(SEG_COUNT, case_regs[SEG_COUNT]);
      report_words.delete();
      ring_send({3'b000, NODE}, COMMAND, START, 1'b1, tag);
      wait (ring_marks > 0);
      ring_marks = 0;
      core_cycles(delay);
      core_reset(2 + delay % 7);
      ring_wait(tag, 60, ok, header_out, data_out);
      if (!ok) `BENCH_ERROR(("start before a core reset never came back"));
      wait_ready();
      wait_core_word_cleared();
      read_status(word);
      outcome = header_out[5] ? "refused at the ring" : word[REFUSED] ? "withdrawn" : "taken and ended";
      $display("core reset %0d cycles after the start: %s", delay, outcome);
      expect_silence(20, "after a start cut by a core reset");
      measure(SPREAD);
    end

    for (int order = 0; order < 2; order++) begin
      @(negedge clk_core);
      rst_core_n = 1'b0;
      ring_hold_reset = 1'b1;
      repeat (4) @(negedge clk_ring);
      if (order == 0) begin
        ring_hold_reset = 1'b0;
        repeat (3) @(negedge clk_ring);
        @(negedge clk_core);
        rst_core_n = 1'b1;
      end else begin
        @(negedge clk_core);
        rst_core_n = 1'b1;
        core_cycles(order * 7);
        ring_hold_reset = 1'b0;
      end
      wait_ready();
      expect_status(8'h80, "idle after both resets");
      write(SEG_COUNT, case_regs[SEG_COUNT]);
      measure(DENSE);
      readback_all();
    end

    for (int order = 0; order < 2; order++) begin
      ring_send({3'b000, NODE}, COMMAND, START, 1'b1, tag);
      wait (ring_marks > 0);
      ring_marks = 0;
      @(negedge clk_core);
      core_cycles(order * 5);
      rst_core_n = 1'b0;
      ring_hold_reset = 1'b1;
      repeat (3) @(negedge clk_ring);
      if (order == 0) begin
        ring_hold_reset = 1'b0;
        core_cycles(30);
        rst_core_n = 1'b1;
      end else begin
        @(negedge clk_core);
        rst_core_n = 1'b1;
        core_cycles(30);
        ring_hold_reset = 1'b0;
      end
      wait_ready();
      expect_status(8'h80, "idle after both resets cut a start");
      write(SEG_COUNT, case_regs[SEG_COUNT]);
      measure(SPREAD);
    end

    // The refused abort sets STATUS.refused and the accepted one clears it.
    ready_edge_probe(RING_AFTER, 1, STATUS);
    ready_edge_probe(RING_AFTER, 2, STATUS);
    ready_edge_probe(RING_BEFORE, 1, STATUS);
    ready_edge_probe(RING_BEFORE, 2, STATUS);
    ready_edge_probe(RING_AFTER, 1, COMMAND);
    ready_edge_probe(RING_AFTER, 2, COMMAND);
    expect_status(8'h80, "idle after the ready probes");
    measure(DENSE);
    readback_all();
  endtask

  // ring reset
  task automatic test_ring_reset();
    logic [7:0] word, header_out, data_out;
    int tag, taken;
    bit ok;

    load_case("b2b");
    program_case();
    start_measurement();
    fork
      send_beats(DENSE, 0, num_beats);
      begin
        ring_idle(2);
        ring_reset(3);
        ring_send({3'b000, NODE}, READBACK_SEG, 8'h03, 1'b0, tag);
        ring_wait(tag, 60, ok, header_out, data_out);
        if (!ok) `BENCH_ERROR(("write in the first ring cycle after reset never came back"));
        void'(check_refusal(header_out, ACCEPT, "write in the first ring cycle after reset"));
        shadow[READBACK_SEG] = 8'h03;
        read_register(READBACK_SEG, ACCEPT, word);
        ring_reset(2);
        ring_send({3'b100, NODE}, STATUS, 8'h00, 1'b0, tag);
        ring_wait(tag, 60, ok, header_out, word);
        if (!ok) `BENCH_ERROR(("STATUS read in the first ring cycle after reset never came back"));
        void'(check_refusal(header_out, ACCEPT, "STATUS read in the first ring cycle after reset"));
        assert (status_legal(word)) else `BENCH_ERROR(("illegal STATUS %b after a ring reset", word));
        if ((word & 8'h7E) != 8'h00) `BENCH_ERROR(("STATUS %b after a ring reset in a measurement, expected zero or busy", word));
      end
    join
    check_report();
    check_done(1'b0, 1'b0);
    readback_all();

    // The registers are written once, because a ring reset must leave them as written.
    taken = 0;
    for (int offset = -3; offset <= 16; offset++) begin
      int length;
      logic [7:0] idle_word;
      length = 2 + (offset + 3) % 3;
      write(READBACK_SEG, 8'(offset & 3));
      read_status(idle_word);
      report_words.delete();
      verdict_offer_cycle = -1;
      tag = next_tag;
      next_tag = next_tag % (TAGS - 1) + 1;
      response_done[tag] = 1'b0;
      for (int position = 0; position < 2 + offset + length || position < 3; position++) begin
        bit in_reset;
        in_reset = position >= 2 + offset && position < 2 + offset + length;
        if (position < 3)
          ring_push(!in_reset, 1'b1, position == 0 ? {3'b000, NODE} : position == 1 ? COMMAND : START, 1'b0, tag);
        else
          ring_push(!in_reset, 1'b0, 8'h00, 1'b0, 0);
      end
      wait_ring_drained();
      repeat (20) @(negedge clk_ring);
      read_status(word);
      $display("ring reset %0d cycles after the start's data byte: %s", offset, word[BUSY] ? "taken" : "lost");
      if (word[BUSY]) begin
        taken++;
        if (word !== 8'h81) `BENCH_ERROR(("STATUS %b after a start taken across a ring reset, expected 10000001", word));
        if (offset <= 0) `BENCH_ERROR(("start taken although its data byte met the ring reset"));
        core_cycles(80);
        send_beats(DENSE, 0, num_beats);
        check_report();
        check_done(1'b0, 1'b0);
      end else begin
        if (word !== idle_word)
          `BENCH_ERROR(("STATUS %b after a start lost to a ring reset, expected %b as before", word, idle_word));
        repeat (10) @(negedge clk_ring);
        read_status(word);
        if (word[BUSY]) `BENCH_ERROR(("busy rose late after a ring reset at offset %0d", offset));
        expect_silence(50, "after a start that was not taken");
        if (offset >= 12) `BENCH_ERROR(("start not taken with the ring reset %0d cycles after it", offset));
      end
    end
    $display("ring reset sweep: %0d of 20 starts taken", taken);
    readback_all();
  endtask

  // abort
  task automatic test_abort();
    logic [7:0] word;
    bit refused;

    load_case("b2b");
    program_case();
    start_measurement();
    send_beats(DENSE, 0, 50);
    abort_sent = 1'b1;
    issue(ABORT);
    fork
      send_beats(DENSE, 50, num_beats - 50);
      wait_status(8'h13, 8'h10, 20, word, "aborted");
    join
    expect_silence(500, "after an abort in mid-segment");
    expect_status(8'h90, "aborted and idle");
    abort_sent = 1'b0;
    measure(DENSE);
    readback_all();

    report_mode = LOW;
    start_measurement();
    send_beats(DENSE, 0, num_beats);
    for (int i = 0; i < 2000 && report_valid !== 1'b1; i++) @(negedge clk_core);
    if (report_valid !== 1'b1) `BENCH_ERROR(("no report word offered"));
    abort_sent = 1'b1;
    issue(ABORT);
    wait_status(8'h13, 8'h10, 20, word, "aborted in detection");
    if (report_valid !== 1'b0) `BENCH_ERROR(("report word still offered after an abort"));
    report_mode = HIGH;
    expect_silence(500, "after an abort in detection");
    abort_sent = 1'b0;
    measure(DENSE);

    report_mode = HOLD_VERDICT;
    start_measurement();
    send_beats(DENSE, 0, num_beats);
    for (int i = 0; i < 2000 && !(report_valid === 1'b1 && report_data[63:60] == 4'h2); i++) @(negedge clk_core);
    issue(ABORT);
    repeat (20) @(negedge clk_ring);
    read_status(word);
    if (word[ABORTED] || !word[BUSY]) `BENCH_ERROR(("STATUS %b after an abort with the verdict offered", word));
    report_mode = HIGH;
    check_report();
    check_done(1'b0, 1'b0);

    issue(ABORT);
    repeat (20) @(negedge clk_ring);
    check_done(1'b0, 1'b0);

    readback_mode = LOW;
    write(READBACK_SEG, 8'h01);
    readback_words.delete();
    issue(READBACK);
    core_cycles(50);
    issue(ABORT);
    repeat (20) @(negedge clk_ring);
    expect_streaming();
    readback_mode = STALLS;
    for (int i = 0; i < 20000 && readback_words.size() < num_taps; i++) @(negedge clk_core);
    core_cycles(20);
    if (readback_words.size() != num_taps) `BENCH_ERROR(("%0d readback words after an abort", readback_words.size()));
    for (int k = 0; k < num_taps && k < readback_words.size(); k++)
      if (readback_words[k] !== case_cir[num_taps + k])
        `BENCH_ERROR(("readback tap %0d after an abort: %h, expected %h", k, readback_words[k], case_cir[num_taps + k]));
    readback_mode = HIGH;
    check_done(1'b0, 1'b0);

    // abort once every segment has clamped, then a case clipped in segment 3 alone
    load_case("phases");
    program_case();
    start_measurement();
    send_beats(DENSE, 0, num_beats - CUT_MARGIN);
    abort_sent = 1'b1;
    issue(ABORT);
    fork
      send_beats(DENSE, num_beats - CUT_MARGIN, CUT_MARGIN);
      wait_status(8'h13, 8'h10, 20, word, "aborted in a clipped measurement");
    join
    expect_silence(500, "after an abort in a clipped measurement");
    abort_sent = 1'b0;
    run_case("lateclip", DENSE, 1'b1);
    check_clipped(4'b1000);

    // abort with the word of a clipped segment offered, then taps on the rails
    offer_clipped_word("clipmix", 1);
    abort_sent = 1'b1;
    issue(ABORT);
    wait_status(8'h13, 8'h10, 20, word, "aborted with a clipped word offered");
    if (report_valid !== 1'b0) `BENCH_ERROR(("clipped word still offered after an abort"));
    report_mode = HIGH;
    expect_silence(500, "after an abort with a clipped word offered");
    abort_sent = 1'b0;
    run_case("railpass", SPREAD, 1'b1);
    check_clipped(4'b0000);

    load_case("small");
    program_case();
    measure(SPREAD);
    readback_all();
  endtask

  // limits
  task automatic test_limits();
    load_case("small");
    program_case();
    for (int i = 0; i < 200; i++) begin
      @(negedge clk_core);
      beat_valid = random_word(0) % 3 != 0;
      beat_data = {random_word(0), random_word(0), random_word(0)};
    end
    @(negedge clk_core);
    beat_valid = 1'b0;
    expect_silence(20, "beats while idle");
    expect_status(8'h80, "idle after beats while idle");

    run_case("saturate", DENSE, 1'b1);
    check_clipped(4'b0001);
    check_rails();
    run_case("phases", DENSE, 1'b1);
    check_clipped(4'b1111);
    run_case("phases2", GAPPY, 1'b1);
    check_clipped(4'b1111);
    run_case("clipfail", DENSE, 1'b1);
    check_clipped(4'b0001);
    run_case("clipcheck", GAPPY, 1'b1);
    check_clipped(4'b0011);
    run_case("empty", SPREAD, 1'b1);

    load_case("ties");
    program_case();
    start_measurement();
    send_beats(DENSE, 0, num_beats);
    stray_beats(100, case_beats[3]);
    check_report();
    check_done(1'b0, 1'b0);
    readback_all();

    run_case("noisefloor", GAPPY, 1'b1);
    run_case("counterwrap", SPREAD, 1'b1);
    run_case("earlypeak", DENSE, 1'b1);
    check_nopath();
    check_overflow();
    check_level();

    // No case has three segments. We run the first three of the workload,
    // whose segment words and CIR stay the same, and recompute the verdict.
    load_case("workload");
    seg_count = 3;
    num_beats = 3 * seg_beats;
    case_report[3] = case_report[4];
    case_report[3][59] = 1'b0;
    case_report[3][55] = &case_report[4][58:56];
    case_report[3][53:52] = 2'd2;
    program_case();
    write(SEG_COUNT, {case_regs[SEG_COUNT][7:3], 3'd3});
    measure(DENSE);
    readback_all();
  endtask

  // A clamp sets the clipped bit for good, and a value that lands on a rail
  // without a clamp leaves it clear, here right after a clipped measurement.
  task automatic check_rails();
    int rails;
    run_case("rebound", DENSE, 1'b1);
    check_clipped(4'b0001);
    foreach (readback_words[k])
      if (on_rail(readback_words[k])) `BENCH_ERROR(("rebound: tap %0d ends on a rail (%h)", k, readback_words[k]));
    run_case("rail", SPREAD, 1'b1);
    check_clipped(4'b0000);
    rails = 0;
    foreach (readback_words[k]) rails += on_rail(readback_words[k]);
    if (rails == 0) `BENCH_ERROR(("rail: no tap ends on a rail"));
  endtask

  // No path: the threshold lies above the peak, so found is clear, while the
  // index and amplitude checks hold.
  task automatic check_nopath();
    logic [63:0] segment, verdict;
    run_case("nopath", GAPPY, 1'b1);
    if (report_words.size() != 2) return;  // check_report has flagged it
    segment = report_words[0];
    verdict = report_words[1];
    if (segment[57] !== 1'b0) `BENCH_ERROR(("nopath: segment word %h has found set", segment));
    if (segment[56] !== 1'b1) `BENCH_ERROR(("nopath: segment word %h fails the index check", segment));
    if (segment[55] !== 1'b1) `BENCH_ERROR(("nopath: segment word %h fails the amplitude check", segment));
    if (segment[54] !== 1'b0) `BENCH_ERROR(("nopath: segment word %h passes without a path", segment));
    if (segment[47:40] !== segment[39:32])
      `BENCH_ERROR(("nopath: first path %0d, expected the peak index %0d", segment[47:40], segment[39:32]));
    if (verdict[55] !== 1'b0 || verdict[56] !== 1'b0)
      `BENCH_ERROR(("nopath: verdict %h passes", verdict));
  endtask

  // Threshold overflow: the noise term reaches 2^32, so no tap lies above the
  // threshold, while its low word and the peak term lie below the noise taps.
  task automatic check_overflow();
    logic [63:0] segment;
    run_case("overflow", DENSE, 1'b1);
    check_clipped(4'b0001);
    if (report_words.size() != 2) return;  // check_report has flagged it
    segment = report_words[0];
    if (segment[57] !== 1'b0) `BENCH_ERROR(("overflow: segment word %h has found set", segment));
    if (segment[56:55] !== 2'b11) `BENCH_ERROR(("overflow: segment word %h fails the index or amplitude check", segment));
    if (segment[47:40] !== segment[39:32])
      `BENCH_ERROR(("overflow: first path %0d, expected the peak index %0d", segment[47:40], segment[39:32]));
  endtask

  // The amplitude check compares powers, so twice the signal and twice the
  // Ipatov amplitude give four times each peak power and the same answers.
  task automatic check_level();
    logic [63:0] single[$], twice[$];
    run_case("level", DENSE, 1'b1);
    single = report_words;
    run_case("doublelevel", SPREAD, 1'b1);
    twice = report_words;
    if (single.size() != 3 || twice.size() != 3) begin
      `BENCH_ERROR(("level: %0d and %0d report words, expected 3 each", single.size(), twice.size()));
      return;
    end
    for (int s = 0; s < 2; s++) begin
      if (twice[s][55] !== single[s][55])
        `BENCH_ERROR(("level: segment %0d amplitude check %b at the double level, %b at the single", s,
                      twice[s][55], single[s][55]));
      if (34'(twice[s][31:0]) !== 34'(single[s][31:0]) * 34'd4)
        `BENCH_ERROR(("level: segment %0d peak power %0d at the double level, expected 4 x %0d", s,
                      twice[s][31:0], single[s][31:0]));
    end
    if (twice[2][59:55] !== single[2][59:55])
      `BENCH_ERROR(("level: verdict pass bits %b at the double level, %b at the single", twice[2][59:55], single[2][59:55]));
  endtask

  // underruns
  // The beats must start after the core has taken the start, or the first of
  // them would be ignored and the measurement would never end, and before the
  // first polarity block is ready, FIRST_BLOCK cycles after the take, so at
  // most FIRST_BLOCK beats are underruns.
  // The measurement registers stay locked until the core has taken the start,
  // so write packets sent right behind the start are refused until then, and
  // the first one that is accepted shows that the start has been taken. Each
  // writes the value the register already holds.
  localparam int PROBES = 8;
  localparam int FIRST_BLOCK = 54;

  task automatic test_underrun();
    int tag, probe[PROBES], taken, underruns, row, start_cycle;
    bit ok;
    logic [7:0] header_out, data_out;
    logic [63:0] verdict, expected;

    load_case("underrun");
    load_underrun_rows();
    program_case();
    report_words.delete();
    verdict_offer_cycle = -1;
    ring_marks = 0;
    ring_send({3'b000, NODE}, COMMAND, START, 1'b1, tag);
    for (int i = 0; i < PROBES; i++)
      ring_send({3'b000, NODE}, SEG_COUNT, case_regs[SEG_COUNT], 1'b0, probe[i]);
    taken = -1;
    start_cycle = -1;
    for (int cycle = 0; cycle < 4000 && taken < 0; cycle++) begin
      @(negedge clk_core);
      if (start_cycle < 0 && ring_marks > 0) start_cycle = int'(core_cycle);
      for (int i = PROBES - 1; i >= 0; i--)
        if (response_header_seen[probe[i]] && !response_header[probe[i]][5]) taken = i;
    end
    if (!response_header_seen[tag] || response_header[tag][6:5] !== 2'b10)
      `BENCH_FATAL(("underrun: start not accepted at the ring (header %h)", response_header[tag]));
    if (taken < 0) `BENCH_FATAL(("underrun: the registers stayed locked after the start"));
    $display("underrun: write %0d behind the start was the first accepted", taken);
    send_beats(DENSE, 0, num_beats);
    for (int i = 0; i < PROBES; i++) begin
      ring_wait(probe[i], 60, ok, header_out, data_out);
      if (!ok) `BENCH_ERROR(("underrun: write %0d behind the start never came back", i));
    end
    ring_wait(tag, 5, ok, header_out, data_out);
    void'(check_refusal(header_out, ACCEPT, "start ahead of the underrun beats"));

    wait_words(seg_count + 1, 20000);
    core_cycles(40);
    if (report_words.size() != seg_count + 1) begin
      `BENCH_ERROR(("underrun: %0d report words, expected %0d", report_words.size(), seg_count + 1));
      return;
    end
    verdict = report_words[seg_count];
    underruns = int'(verdict[51:44]);
    $display("underrun: %0d underruns, first beat %0d core cycles after the start's data byte was driven",
             underruns, first_beat_cycle - start_cycle);
    if (underruns < 1 || underruns > FIRST_BLOCK)
      `BENCH_ERROR(("underrun: count %0d, expected 1 to %0d", underruns, FIRST_BLOCK));
    if (verdict[54] !== 1'b1) `BENCH_ERROR(("underrun: verdict %h without the underrun flag", verdict));
    if (verdict[55] !== 1'b0) `BENCH_ERROR(("underrun: verdict %h passes with underruns", verdict));
    row = underruns < UNDERRUN_ROWS ? underruns : UNDERRUN_ROWS - 1;
    for (int i = 0; i <= seg_count; i++) begin
      expected = underrun_report[row * (seg_count + 1) + i];
      if (report_words[i] !== expected)
        `BENCH_ERROR(("underrun: report word %0d is %h, expected %h (row %0d)", i, report_words[i], expected, row));
    end
    check_done(1'b0, 1'b1);
    for (int k = 0; k < seg_count * num_taps; k++) case_cir[k] = underrun_cir[row * seg_count * num_taps + k];
    readback_all();
  endtask

  // starts sent to a busy core
  task automatic random_beats(int count);
    for (int i = 0; i < count; i++) begin
      @(negedge clk_core);
      beat_valid = 1'b1;
      beat_data = {random_word(0), random_word(0), random_word(0)};
    end
    @(negedge clk_core);
    beat_valid = 1'b0;
  endtask

  task automatic test_busy();
    logic [7:0] word, expected;
    bit refused;

    // A start sent to a measurement that waits for beats is refused by the
    // core, and an abort behind it is carried out. The core's refused bit
    // stays set through the abort. In the second round the abort follows
    // the start's packet at once.
    load_case("small");
    program_case();
    for (int round = 0; round < 2; round++) begin
      start_measurement();
      command(START, ACCEPT, refused);
      if (round == 0) begin
        wait_status(8'h40, 8'h40, 20, word, "refused after a start sent to a busy core");
        if (word !== 8'hC1) `BENCH_ERROR(("STATUS %b after a start sent to a busy core, expected 11000001", word));
      end
      issue(ABORT);
      wait_status(8'h11, 8'h10, 20, word, "aborted after a refused start");
      if (word !== 8'hD0) `BENCH_ERROR(("STATUS %b after an abort behind a refused start, expected 11010000", word));
      random_beats(2 * num_beats);
      expect_silence(300, "after an abort behind a refused start");
      if (report_words.size() != 0) `BENCH_ERROR(("%0d report words after an abort behind a refused start", report_words.size()));
      measure(DENSE);
      readback_all();
    end

    // A start sent while a readback waits on readback_ready is refused, and
    // the stream goes on with the same measurement's taps.
    load_case("b2b");
    program_case();
    measure(DENSE);
    write(READBACK_SEG, 8'h01);
    report_words.delete();
    readback_words.delete();
    ready_stop = num_taps / 2;
    readback_mode = UNTIL;
    issue(READBACK);
    for (int i = 0; i < 4000 && readback_words.size() < ready_stop; i++) @(negedge clk_core);
    core_cycles(20);
    if (readback_words.size() != ready_stop || readback_valid !== 1'b1)
      `BENCH_ERROR(("readback held after %0d words: %0d taken, valid %b", ready_stop, readback_words.size(), readback_valid));
    expected = {3'b111, 2'b00, case_report[seg_count][55], 2'b10};
    fork
      random_beats(300);
      begin
        command(START, ACCEPT, refused);
        wait_status(8'h40, 8'h40, 20, word, "refused after a start during a readback");
        if (word !== expected) `BENCH_ERROR(("STATUS %b after a start during a held readback, expected %b", word, expected));
      end
    join
    if (readback_words.size() != ready_stop) `BENCH_ERROR(("readback words taken while readback_ready was low"));
    readback_mode = HIGH;
    for (int i = 0; i < 4000 && readback_words.size() < num_taps; i++) @(negedge clk_core);
    expect_silence(100, "after the held readback");
    if (readback_words.size() != num_taps)
      `BENCH_ERROR(("held readback: %0d words, expected %0d", readback_words.size(), num_taps));
    for (int k = 0; k < num_taps && k < readback_words.size(); k++)
      if (readback_words[k] !== case_cir[num_taps + k])
        `BENCH_ERROR(("held readback tap %0d: %h, expected %h", k, readback_words[k], case_cir[num_taps + k]));
    if (report_words.size() != 0) `BENCH_ERROR(("%0d report words after a start refused during a readback", report_words.size()));
    expected[STREAMING] = 1'b0;
    wait_status(8'h20, 8'h00, 20, word, "the readback finished");
    if (word !== expected) `BENCH_ERROR(("STATUS %b after the held readback, expected %b", word, expected));

    load_case("small");
    program_case();
    measure(SPREAD);
    readback_all();
  endtask

  // ring reset and the measurement registers
  // Each phase sends a packet for node 5'h0C at positions 3 to 5, an idle
  // cycle, and a write to this node at 7 to 9, and holds the ring in reset
  // at positions r and r + 1. A write takes effect one edge after its data
  // byte, so it must land when the reset misses its bytes and that edge, and
  // must not land otherwise.
  localparam int OTHER_AT = 3;
  localparam int OURS_AT = 7;
  localparam int SEQUENCE = 16;
  logic [7:0] register_values[0:42];

  task automatic read_measurement_registers();
    int tags[43];
    bit ok;
    logic [7:0] header_out;
    for (int address = 0; address < 43; address++)
      ring_send({3'b100, NODE}, 8'(address), 8'hA5, 1'b0, tags[address]);
    for (int address = 0; address < 43; address++) begin
      ring_wait(tags[address], 200, ok, header_out, register_values[address]);
      if (!ok) `BENCH_ERROR(("read of %h never came back", address));
      else if (header_out[6:5] !== 2'b10) `BENCH_ERROR(("read of %h came back with header %h", address, header_out));
    end
  endtask

  task automatic test_ring_reset_registers();
    int phase;
    load_case("small");
    program_case();
    phase = 0;
    for (int reset_at = OTHER_AT - 1; reset_at <= OURS_AT + 4; reset_at++) begin
      logic [7:0] address, data, old, other_header, other_address, other_data, value;
      bit must_land, right;
      string outcome;
      address = 8'h10 + 8'((phase * 7) % 27);
      old = shadow[address];
      data = old == 8'h5A ? 8'hA5 : 8'h5A;
      // the other node's packet goes to a KEY byte or a readable register
      other_header = {3'b000, 5'h0C + 5'(phase % 3)};
      other_address = phase % 2 == 0 ? 8'(phase) : 8'h2A - 8'(phase);
      other_data = ~case_regs[other_address];
      must_land = reset_at + 1 < OURS_AT || reset_at > OURS_AT + 3;
      for (int position = 0; position < SEQUENCE; position++) begin
        bit reset_n, valid;
        logic [7:0] byte_value;
        reset_n = !(position == reset_at || position == reset_at + 1);
        valid = 1'b1;
        case (position - OTHER_AT)
          0: byte_value = other_header;
          1: byte_value = other_address;
          2: byte_value = other_data;
          default: valid = 1'b0;
        endcase
        case (position - OURS_AT)
          0: begin valid = 1'b1; byte_value = {3'b000, NODE}; end
          1: begin valid = 1'b1; byte_value = address; end
          2: begin valid = 1'b1; byte_value = data; end
          default: ;
        endcase
        ring_push(reset_n, valid, valid ? byte_value : 8'h00, 1'b0, 0);
      end
      wait_ring_drained();
      repeat (8) @(negedge clk_ring);
      read_measurement_registers();
      value = register_values[address];
      if (must_land) right = value === data;
      else right = value === old;
      outcome = value === data ? "written" : value === old ? "not written" : "corrupted";
      $display("ring reset at position %0d, write of %h to %h at %0d to %0d: %s", reset_at, data, address,
               OURS_AT, OURS_AT + 2, outcome);
      if (!right)
        `BENCH_ERROR(("ring reset at position %0d: register %h reads %h after a write of %h, held %h before (%s)", reset_at,
                      address, value, data, old, must_land ? "must be written" : "must not be written"));
      for (int a = 0; a < 43; a++) begin
        if (a == int'(address)) continue;
        if (register_values[a] !== (a < 16 ? 8'h00 : shadow[a]))
          `BENCH_ERROR(("ring reset at position %0d: register %h reads %h, expected %h", reset_at, 8'(a), register_values[a],
                        a < 16 ? 8'h00 : shadow[a]));
      end
      // A write that landed is undone, so the final measurement runs on the
      // case's registers.
      if (value === data) write(address, old);
      phase++;
    end

    // The measurement runs on the registers as written before the resets,
    // which also checks the KEY, which cannot be read back.
    start_measurement();
    send_beats(DENSE, 0, num_beats);
    check_report();
    check_done(1'b0, 1'b0);
    readback_all();
  endtask

  // registers and ring framing
  task automatic test_registers();
    logic [7:0] word, value, header_out, data_out;
    logic [7:0] bad_codes[6] = '{8'h00, 8'h03, 8'h05, 8'h08, 8'h81, 8'hFF};
    logic [7:0] unknown[10] = '{8'h2B, 8'h34, 8'h2C, 8'h2D, 8'h2E, 8'h2F, 8'h33, 8'h40, 8'h8F, 8'hFF};
    bit refused, ok, command_locked;
    int tag, tags[4];

    load_case("small");
    expected_tap_groups = num_taps / 8;
    read_register(TAP_GROUPS, ACCEPT, value);
    write_register(TAP_GROUPS, 8'h00, REFUSE, refused);
    read_register(TAP_GROUPS, ACCEPT, value);
    write_register(STATUS, 8'hFF, REFUSE, refused);
    expect_status(8'h80, "idle");
    read_register(COMMAND, ACCEPT, value);

    for (int address = 0; address < 43; address++) write(8'(address), 8'(random_word(0)));
    for (int address = 0; address < 43; address++) read_register(8'(address), ACCEPT, value);
    for (int address = 16; address < 43; address++) write(8'(address), ~shadow[address]);
    for (int address = 0; address < 43; address++) read_register(8'(address), ACCEPT, value);

    foreach (bad_codes[i]) command(bad_codes[i], REFUSE, refused);
    foreach (unknown[i]) begin
      read_register(unknown[i], REFUSE, value);
      write_register(unknown[i], 8'hA5, REFUSE, refused);
    end

    // other nodes and served packets
    for (int i = 0; i < 8; i++) begin
      logic [7:0] header;
      header = 8'(random_word(0)) & 8'hBF;
      if (header[4:0] == NODE) header[4:0] = 5'h0A;
      if (i == 6) header = {3'b010, NODE};
      if (i == 7) header = {3'b011, NODE};
      ring_access(header, SEG_COUNT, 8'h07, header_out, data_out);
      if (header_out !== header || data_out !== 8'h07)
        `BENCH_ERROR(("packet %h %h %h left as %h .. %h", header, SEG_COUNT, 8'h07, header_out, data_out));
    end
    read_register(SEG_COUNT, ACCEPT, value);

    // back-to-back packets and incomplete tails
    ring_send({3'b000, NODE}, 8'h12, 8'h3C, 1'b0, tags[0]);
    ring_send({3'b100, NODE}, 8'h12, 8'h00, 1'b0, tags[1]);
    ring_send({3'b000, NODE}, 8'h13, 8'hC3, 1'b0, tags[2]);
    ring_send({3'b100, NODE}, 8'h13, 8'h00, 1'b0, tags[3]);
    ring_push(1'b1, 1'b1, {3'b000, NODE}, 1'b0, 0);
    ring_push(1'b1, 1'b1, SEG_COUNT, 1'b0, 0);
    ring_idle(1);
    ring_wait(tags[3], 80, refused, header_out, data_out);
    for (int i = 0; i < 4; i++) begin
      bit ok;
      ring_wait(tags[i], 5, ok, header_out, data_out);
      if (!ok || header_out[5:0] !== {1'b0, NODE} || !header_out[6])
        `BENCH_ERROR(("back-to-back packet %0d: ok %b header %h", i, ok, header_out));
      if (i == 1 && data_out !== 8'h3C) `BENCH_ERROR(("back-to-back read returned %h, expected 3C", data_out));
      if (i == 3 && data_out !== 8'hC3) `BENCH_ERROR(("back-to-back read returned %h, expected C3", data_out));
    end
    shadow[8'h12] = 8'h3C;
    shadow[8'h13] = 8'hC3;
    ring_push(1'b1, 1'b1, {3'b000, NODE}, 1'b0, 0);
    ring_idle(2);
    ring_push(1'b1, 1'b1, SEG_COUNT, 1'b0, 0);
    ring_push(1'b1, 1'b1, 8'h00, 1'b0, 0);
    ring_idle(2);
    ring_push(1'b1, 1'b1, {3'b000, NODE}, 1'b0, 0);
    ring_push(1'b1, 1'b1, SEG_COUNT, 1'b0, 0);
    ring_idle(1);
    ring_push(1'b1, 1'b1, 8'h00, 1'b0, 0);
    ring_idle(1);
    for (int address = 16; address < 43; address++) read_register(8'(address), ACCEPT, value);

    // refused starts
    program_case();
    foreach (bad_codes[i]) begin
      logic [7:0] count, length;
      count = i == 0 ? 8'h00 : i == 1 ? 8'h05 : i == 2 ? 8'h07 : i == 3 ? 8'hF8 : case_regs[SEG_COUNT];
      length = i == 4 ? 8'h00 : i == 5 ? 8'hC0 : case_regs[SEG_LEN];
      write(SEG_COUNT, count);
      write(SEG_LEN, length);
      command(START, REFUSE, refused);
      expect_status(8'hC0, "refused after a bad start");
    end
    write(SEG_COUNT, case_regs[SEG_COUNT] | 8'h08);
    write(SEG_LEN, case_regs[SEG_LEN] | 8'hC0);
    measure(SPREAD);

    // commands that meet a measurement or a readback
    start_measurement();
    command(START, ACCEPT, refused);
    wait_status(8'h41, 8'h41, 20, word, "busy and refused");
    command(READBACK, ACCEPT, refused);
    expect_status(8'hC1, "busy and refused");
    for (int address = 16; address < 43; address++) write(8'(address), 8'(random_word(0)));
    send_beats(SPREAD, 0, num_beats);
    check_report();
    check_done(1'b1, 1'b0);

    program_case();
    start_measurement();
    report_mode = LOW;
    send_beats(DENSE, 0, num_beats);
    readback_words.delete();
    command(READBACK, ACCEPT, refused);
    expect_status(8'hC1, "a readback refused in detection");
    for (int i = 0; i < 2000 && report_valid !== 1'b1; i++) @(negedge clk_core);
    command(READBACK, ACCEPT, refused);
    command(START, ACCEPT, refused);
    expect_status(8'hC1, "commands refused with a report word offered");
    report_mode = HIGH;
    check_report();
    check_done(1'b1, 1'b0);
    if (readback_words.size() != 0) `BENCH_ERROR(("a refused readback streamed %0d words", readback_words.size()));

    // A command and a write right behind a start meet the same lock, so they
    // must both be refused or both be accepted at the ring.
    program_case();
    report_words.delete();
    ring_send({3'b000, NODE}, COMMAND, START, 1'b0, tags[0]);
    ring_send({3'b000, NODE}, COMMAND, READBACK, 1'b0, tags[1]);
    ring_send({3'b000, NODE}, SEG_COUNT, 8'h02, 1'b0, tags[2]);
    ring_wait(tags[2], 80, ok, header_out, data_out);
    ring_wait(tags[0], 5, ok, header_out, data_out);
    void'(check_refusal(header_out, ACCEPT, "start followed by a readback"));
    ring_wait(tags[1], 5, ok, header_out, data_out);
    command_locked = header_out[5];
    $display("readback right behind a start: %s at the ring", command_locked ? "refused" : "accepted");
    ring_wait(tags[2], 5, ok, header_out, data_out);
    if (!header_out[5]) shadow[SEG_COUNT] = 8'h02;
    read_register(SEG_COUNT, ACCEPT, value);
    wait_status(8'h41, 8'h41, 20, word, "busy and refused");
    core_cycles(80);
    send_beats(SPREAD, 0, num_beats);
    check_report();
    check_done(1'b1, 1'b0);

    program_case();
    report_words.delete();
    ring_send({3'b000, NODE}, COMMAND, START, 1'b0, tags[0]);
    ring_send({3'b000, NODE}, SEG_COUNT, 8'h02, 1'b0, tags[1]);
    ring_wait(tags[1], 80, ok, header_out, data_out);
    ring_wait(tags[0], 5, ok, header_out, data_out);
    void'(check_refusal(header_out, ACCEPT, "start followed by a write"));
    ring_wait(tags[1], 5, ok, header_out, data_out);
    void'(check_refusal(header_out, command_locked ? REFUSE : ACCEPT, "write right behind a start"));
    if (!header_out[5]) shadow[SEG_COUNT] = 8'h02;
    read_register(SEG_COUNT, ACCEPT, value);
    wait_status(8'h41, 8'h01, 20, word, "busy");
    core_cycles(80);
    send_beats(SPREAD, 0, num_beats);
    check_report();
    check_done(1'b0, 1'b0);

    program_case();
    readback_mode = LOW;
    write(READBACK_SEG, 8'h00);
    readback_words.delete();
    issue(READBACK);
    core_cycles(50);
    command(START, ACCEPT, refused);
    command(READBACK, ACCEPT, refused);
    read_status(word);
    if (word !== {5'b11100, case_report[seg_count][55], 2'b10})
      `BENCH_ERROR(("STATUS %b with refused commands during a readback", word));
    readback_mode = STALLS;
    for (int i = 0; i < 20000 && readback_words.size() < num_taps; i++) @(negedge clk_core);
    core_cycles(20);
    if (readback_words.size() != num_taps) `BENCH_ERROR(("%0d readback words", readback_words.size()));
    for (int k = 0; k < num_taps && k < readback_words.size(); k++)
      if (readback_words[k] !== case_cir[k])
        `BENCH_ERROR(("readback tap %0d: %h, expected %h", k, readback_words[k], case_cir[k]));
    expect_status({5'b11000, case_report[seg_count][55], 2'b10}, "done after the readback");

    write(READBACK_SEG, 8'h03);
    readback_words.delete();
    issue(READBACK);
    for (int i = 0; i < 2000 && readback_words.size() < num_taps; i++) @(negedge clk_core);
    expect_silence(50, "after a readback of an unmeasured segment");
    if (readback_words.size() != num_taps)
      `BENCH_ERROR(("%0d readback words from an unmeasured segment, expected %0d", readback_words.size(), num_taps));

    // not ready in core reset
    @(negedge clk_core);
    rst_core_n = 1'b0;
    wait_status(8'h80, 8'h00, 40, word, "not ready");
    command(START, REFUSE, refused);
    wait_status(8'hC0, 8'h40, 20, word, "refused in core reset");
    @(negedge clk_core);
    rst_core_n = 1'b1;
    wait_ready();
    write(SEG_COUNT, case_regs[SEG_COUNT]);
    measure(DENSE);
    readback_all();

    // a write in the first core cycle out of a core reset that cut a clipped measurement
    offer_clipped_word("clipfail", 0);
    access_after_core_reset(READBACK_SEG, 8'h02, ACCEPT);
    read_register(READBACK_SEG, ACCEPT, value);
    expect_status(8'h80, "idle after a write in the first cycle out of reset");
    measure(DENSE);
    check_clipped(4'b0001);
  endtask

  // run
  initial begin
    real high_ns, ring_offset_ns, watchdog_us;
    logic [7:0] status_word;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("case=%s", workload_case));
    void'($value$plusargs("taps=%d", workload_taps));
    void'($value$plusargs("latency_limit=%d", latency_limit));
    void'($value$plusargs("rate_limit_mhz=%f", rate_limit_mhz));
    if ($value$plusargs("cases=%s", cases_dir) && cases_dir.len() > 0 && cases_dir[cases_dir.len() - 1] != "/")
      cases_dir = {cases_dir, "/"};
    for (int i = 0; i < STREAMS; i++) random_state[i] = 32'h9E3779B9 * (seed + 1) + 32'h1234567 * (i + 1);
    for (int i = 0; i < 41; i++) void'(random_word(i % 4));
    for (int i = 0; i < 10; i++) void'(random_word(4));
    for (int i = 0; i < 43; i++) shadow_known[i] = 1'b0;
    for (int i = 0; i < TAGS; i++) begin
      response_done[i] = 1'b0;
      response_header_seen[i] = 1'b0;
    end
    stall_left[0] = 0;
    stall_left[1] = 0;

    high_ns = real'($rtoi(period_ns * 500.0)) / 1000.0;
    ring_offset_ns = 1.0 + real'(random_word(0) % 24000) / 1000.0;
    $display("test %s, seed %0d, clk_core %0.3f ns, clk_ring offset %0.3f ns", test_name, seed, period_ns, ring_offset_ns);

    fork
      forever begin
        #(period_ns - high_ns) clk_core = 1'b1;
        #(high_ns) clk_core = 1'b0;
      end
      begin
        #(ring_offset_ns);
        forever begin
          #(RING_HALF_NS) clk_ring = 1'b1;
          #(RING_HALF_NS) clk_ring = 1'b0;
        end
      end
    join_none

    watchdog_us = 500.0;
    fork
      begin
        #(watchdog_us * 1000.0);
        `BENCH_ERROR(("watchdog: test %s still running after %0.0f us", test_name, watchdog_us));
        finish_run();
      end
    join_none

    bring_up();
    if (test_name inside {"workload", "b2b", "stalls", "abort", "limits"}) begin
      status_watch = 1'b1;
      fork
        watch_status();
      join_none
    end
    case (test_name)
      "workload":   test_workload();
      "b2b":        test_b2b();
      "stalls":     test_stalls();
      "core_reset": test_core_reset();
      "ring_reset": begin
        test_ring_reset();
        test_ring_reset_registers();
      end
      "abort": begin
        test_abort();
        test_busy();
      end
      "limits":     test_limits();
      "registers":  test_registers();
      "underrun":   test_underrun();
      "busy":       test_busy();
      "overflow":   check_overflow();
      "ring_reset_registers": test_ring_reset_registers();
      default:      `BENCH_FATAL(("unknown test %s", test_name));
    endcase

    status_watch = 1'b0;
    report_mode = HIGH;
    readback_mode = HIGH;
    expect_silence(100, "at the end");
    read_status(status_word);
    $display("test %s finished at %0.1f us after %0d background STATUS reads", test_name, $realtime / 1000.0, status_reads);
    finish_run();
  end

endmodule

`undef BENCH_ERROR
`undef BENCH_FATAL
