`timescale 1ns / 1ps

module join_partition_tb;

  import part_model_pkg::*;

  localparam int LANES = 8;
  localparam int SLOTS = 2 * LANES;
  localparam int DISP_CREDITS = 8;
  localparam int RES_CREDITS = 4;
  localparam int DONE_CREDITS = 4;
  localparam int RESET_CYCLES = 16;        // minimum rst_n length
  localparam int RESET_SETTLE = 3;          // edges in reset before the outputs must be quiet
  localparam int CLEAR_GAP = 4;             // idle cycles after cfg_clear, as the top's pipeline gives at least that
  localparam int CFG_GAP = 4;
  localparam int DRAIN_CYCLES = 20000;
  localparam int WATCHDOG_CYCLES = 400000;
  localparam int BIST_LIMIT = 12500;        // a quarter of the engine's RUNBIST budget
  localparam int REPORT_LIMIT = 20;
  localparam int DONE_LATENCY = 7;          // disp_valid to done_valid without contention
  localparam int RESULT_LATENCY = 8;        // disp_valid to the first res_valid, match in row 2b

  // MESSAGES
  typedef enum logic [1:0] {
    MSG_TUPLE,
    MSG_TICK,
    MSG_CLEAR,
    MSG_GAP
  } message_kind_t;

  typedef struct packed {
    message_kind_t kind;
    logic [127:0]  tuple;
    logic          stream;
    logic [6:0]    bucket;
    logic [31:0]   wm;
  } message_t;

  // CLOCK
  real period_ns = 0.64;
  logic clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.64;
    end
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // DUT PORTS
  logic         rst_n = 1'b0;
  logic         disp_valid = 1'b0;
  logic [127:0] disp_tuple = '0;
  logic         disp_stream = 1'b0;
  logic [6:0]   disp_bucket = '0;
  logic [31:0]  disp_wm = '0;
  logic         disp_tick = 1'b0;
  logic         disp_credit;
  logic         res_valid;
  logic [255:0] res_data;
  logic         res_credit = 1'b0;
  logic         done_valid;
  logic [4:0]   done_count;
  logic         done_credit = 1'b0;
  logic [31:0]  cfg_window = 32'h0000_1000;
  logic [31:0]  cfg_band = '0;
  logic         cfg_clear = 1'b0;
  logic         evt_stall;
  logic         bist_start = 1'b0;
  logic         bist_busy;
  logic         bist_done;
  logic         bist_fail;
  logic [4:0]   bist_fail_macro;
  logic [15:0]  scan_in = '0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_out;

  join_partition dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .disp_valid      (disp_valid),
    .disp_tuple      (disp_tuple),
    .disp_stream     (disp_stream),
    .disp_bucket     (disp_bucket),
    .disp_wm         (disp_wm),
    .disp_tick       (disp_tick),
    .disp_credit     (disp_credit),
    .res_valid       (res_valid),
    .res_data        (res_data),
    .res_credit      (res_credit),
    .done_valid      (done_valid),
    .done_count      (done_count),
    .done_credit     (done_credit),
    .cfg_window      (cfg_window),
    .cfg_band        (cfg_band),
    .cfg_clear       (cfg_clear),
    .evt_stall       (evt_stall),
    .bist_start      (bist_start),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .bist_fail_macro (bist_fail_macro),
    .scan_in         (scan_in),
    .scan_en         (scan_en),
    .scan_out        (scan_out)
  );

  // BENCH STATE
  part_model model = new(LANES);

  message_t outbox[$];
  result_t  expected_results[$];
  int       expected_result_tuple[$];   // tuple number of each expected result
  bit       expected_result_first[$];
  int       expected_counts[$];
  int       expected_count_tuple[$];
  int       sent_edge[$];               // edge at which the partition takes each tuple
  int       done_edges[$];              // edge of every completion record since the last reset
  int       expected_result_edge[$];

  int  cycle = 0;
  int  errors = 0;
  int  reset_left = 0;
  bit  hold_reset = 1'b0;
  bit  protocol_restarted = 1'b0;
  int  reset_edges = 0;
  int  disp_credits = DISP_CREDITS;
  int  part_res_credits = RES_CREDITS;
  int  part_done_credits = DONE_CREDITS;
  int  res_owed = 0;
  int  done_owed = 0;
  bit  res_hold = 1'b0;
  bit  done_hold = 1'b0;
  int  res_hold_percent = 0;
  int  done_hold_percent = 0;
  int  send_percent = 100;
  int  tuples_sent = 0;
  int  ticks_sent = 0;
  int  results_seen = 0;
  int  done_seen = 0;
  int  stall_events = 0;
  int  credit_starved_cycles = 0;
  int  done_latency_min = 0;
  int  done_latency_max = 0;
  int  result_latency_min = 0;
  int  result_latency_max = 0;
  int  max_count_seen = 0;
  int  payload_serial = 0;
  int  last_count = 0;
  int  last_recorded_tuple = -1;
  int  done_grant = 0;                  // credits returned while records are withheld
  int  model_counts[int];               // model result count of each tuple sent
  int  record_edge[int];                // edge of each tuple's completion record
  int  first_result_edge[int];          // edge of each tuple's first result
  bit  odd_keys = 1'b0;
  int  seed = 1;
  string test_name = "random";

  // ERROR REPORT
  function automatic void report_error(string text);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  function automatic void note_latency(int value, ref int low, ref int high);
    if (low == 0 || value < low) begin
      low = value;
    end
    if (value > high) begin
      high = value;
    end
  endfunction

  // Restart the bench side of the protocol together with the partition, as the top does.
  function automatic void restart_protocol();
    expected_results.delete();
    expected_result_tuple.delete();
    expected_result_first.delete();
    expected_result_edge.delete();
    expected_counts.delete();
    expected_count_tuple.delete();
    sent_edge.delete();
    done_edges.delete();
    disp_credits = DISP_CREDITS;
    part_res_credits = RES_CREDITS;
    part_done_credits = DONE_CREDITS;
    res_owed = 0;
    done_owed = 0;
    model.reset();
  endfunction

  // OUTPUT CHECKS
  function automatic void check_outputs();
    int recorded_tuple;

    recorded_tuple = last_recorded_tuple;
    if ($isunknown({disp_credit, res_valid, done_valid, evt_stall})) begin
      report_error($sformatf("unknown control output: disp_credit %b res_valid %b done_valid %b evt_stall %b",
                             disp_credit, res_valid, done_valid, evt_stall));
      return;
    end

    if (disp_credit) begin
      disp_credits++;
      if (disp_credits > DISP_CREDITS) begin
        report_error("disp_credit returned more credits than were used");
        disp_credits = DISP_CREDITS;
      end
    end

    if (evt_stall) begin
      stall_events++;
    end

    if (done_valid) begin
      done_seen++;
      if (part_done_credits == 0) begin
        report_error("completion record sent without a credit");
      end else begin
        part_done_credits--;
      end
      done_owed++;
      if (expected_counts.size() == 0) begin
        report_error($sformatf("unexpected completion record, count %0d", done_count));
      end else begin
        if (done_count != expected_counts[0]) begin
          report_error($sformatf("tuple %0d: completion count %0d, expected %0d",
                                 done_seen - 1, done_count, expected_counts[0]));
        end
        note_latency(cycle - sent_edge[0], done_latency_min, done_latency_max);
        last_recorded_tuple = expected_count_tuple.pop_front();
        record_edge[last_recorded_tuple] = cycle;
        void'(expected_counts.pop_front());
        void'(sent_edge.pop_front());
        done_edges.push_back(cycle);
        if (int'(done_count) > max_count_seen) begin
          max_count_seen = int'(done_count);
        end
      end
    end

    if (res_valid) begin
      results_seen++;
      if (part_res_credits == 0) begin
        report_error("result sent without a credit");
      end else begin
        part_res_credits--;
      end
      res_owed++;
      if (expected_results.size() == 0) begin
        report_error($sformatf("unexpected result %h", res_data));
      end else begin
        if (res_data !== expected_results[0]) begin
          report_error($sformatf("tuple %0d: result\n      got      %h\n      expected %h",
                                 expected_result_tuple[0], res_data, expected_results[0]));
        end
        if (expected_result_tuple[0] > recorded_tuple) begin
          report_error($sformatf("tuple %0d: result left before the completion record", expected_result_tuple[0]));
        end
        if (expected_result_first[0]) begin
          note_latency(cycle - expected_result_edge[0], result_latency_min, result_latency_max);
          first_result_edge[expected_result_tuple[0]] = cycle;
        end
        void'(expected_results.pop_front());
        void'(expected_result_tuple.pop_front());
        void'(expected_result_first.pop_front());
        void'(expected_result_edge.pop_front());
      end
    end
  endfunction

  function automatic void check_quiet();
    if (disp_credit !== 1'b0 || res_valid !== 1'b0 || done_valid !== 1'b0) begin
      report_error($sformatf("output active in reset: disp_credit %b res_valid %b done_valid %b",
                             disp_credit, res_valid, done_valid));
    end
  endfunction

  // SEND ONE MESSAGE
  function automatic void send_message(message_t message);
    result_queue_t results;

    disp_valid <= 1'b1;
    disp_tuple <= message.tuple;
    disp_stream <= message.stream;
    disp_bucket <= message.bucket;
    disp_wm <= message.wm;
    disp_tick <= (message.kind == MSG_TICK);
    disp_credits--;

    if (message.kind == MSG_TICK) begin
      model.tick();
      ticks_sent++;
      return;
    end

    results = model.process(message.tuple, message.stream, int'(message.bucket), message.wm);
    expected_counts.push_back(results.size());
    model_counts[tuples_sent] = results.size();
    expected_count_tuple.push_back(tuples_sent);
    last_count = results.size();
    sent_edge.push_back(cycle + 1);
    foreach (results[i]) begin
      expected_results.push_back(results[i]);
      expected_result_tuple.push_back(tuples_sent);
      expected_result_first.push_back(i == 0);
      expected_result_edge.push_back(cycle + 1);
    end
    tuples_sent++;
  endfunction

  // BENCH SIDE OF THE TOP
  always @(posedge clk) begin
    bit in_reset;
    bit next_reset;

    cycle = cycle + 1;
    in_reset = !rst_n;
    reset_edges = in_reset ? reset_edges + 1 : 0;

    if (in_reset) begin
      if (reset_edges > RESET_SETTLE) begin
        check_quiet();
      end
    end else begin
      check_outputs();
    end

    // credit returns
    res_credit <= 1'b0;
    done_credit <= 1'b0;
    if (!in_reset && res_owed > 0 && !res_hold && ($urandom_range(99) >= res_hold_percent)) begin
      res_credit <= 1'b1;
      res_owed--;
      part_res_credits++;
    end
    if (!in_reset && done_owed > 0 && done_hold && done_grant > 0) begin
      done_credit <= 1'b1;
      done_owed--;
      done_grant--;
      part_done_credits++;
    end else if (!in_reset && done_owed > 0 && !done_hold && ($urandom_range(99) >= done_hold_percent)) begin
      done_credit <= 1'b1;
      done_owed--;
      part_done_credits++;
    end

    // reset control
    next_reset = hold_reset || (reset_left > 0);
    if (reset_left > 0) begin
      reset_left--;
    end
    rst_n <= !next_reset;
    if (!next_reset) begin
      protocol_restarted = 1'b0;
    end

    // dispatch
    disp_valid <= 1'b0;
    disp_tick <= 1'b0;
    cfg_clear <= 1'b0;
    if (next_reset) begin
      if (!protocol_restarted) begin
        restart_protocol();
        protocol_restarted = 1'b1;
      end
      res_credit <= 1'b0;
      done_credit <= 1'b0;
    end else if (outbox.size() > 0) begin
      case (outbox[0].kind)
        MSG_GAP: begin
          void'(outbox.pop_front());
        end
        MSG_CLEAR: begin
          cfg_clear <= 1'b1;
          model.clear();
          void'(outbox.pop_front());
        end
        default: begin
          if (disp_credits == 0) begin
            credit_starved_cycles++;
          end else if ($urandom_range(99) < send_percent) begin
            send_message(outbox.pop_front());
          end
        end
      endcase
    end
  end

  // WATCHDOG
  initial begin
    repeat (WATCHDOG_CYCLES) begin
      @(posedge clk);
    end
    report_error("watchdog expired");
    finish_run();
  end

  // STIMULUS HELPERS
  // With odd keys a read bit 0 stuck at 1 in a window macro, or in the result-queue macros that hold the
  // keys (local 16 and 18), changes no result, so traffic stays exact beside an injected SRAM fault.
  function automatic logic [127:0] make_tuple(logic [31:0] key, logic [31:0] ts, logic [31:0] band);
    payload_serial++;
    if (odd_keys) begin
      key[0] = 1'b1;
    end
    return {32'(payload_serial), band, ts, key};
  endfunction

  function automatic logic [6:0] bucket_of(logic [31:0] key);
    logic [31:0] mixed;
    mixed = key * 32'h9E37_79B1;
    return mixed[31:25];
  endfunction

  function automatic void queue_tuple(logic [127:0] tuple, logic stream, logic [6:0] bucket, logic [31:0] wm);
    message_t message;
    message.kind = MSG_TUPLE;
    message.tuple = tuple;
    message.stream = stream;
    message.bucket = bucket;
    message.wm = wm;
    outbox.push_back(message);
  endfunction

  function automatic void queue_kind(message_kind_t kind);
    message_t message;
    message = '0;
    message.kind = kind;
    outbox.push_back(message);
  endfunction

  function automatic void queue_gap(int cycles);
    repeat (cycles) begin
      queue_kind(MSG_GAP);
    end
  endfunction

  task automatic wait_cycles(int cycles);
    repeat (cycles) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_sent();
    while (outbox.size() > 0) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_drained();
    int waited;
    waited = 0;
    while (outbox.size() > 0 || expected_counts.size() > 0 || expected_results.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > DRAIN_CYCLES) begin
        report_error($sformatf("not drained: %0d messages unsent, %0d records and %0d results missing",
                               outbox.size(), expected_counts.size(), expected_results.size()));
        finish_run();
      end
    end
    wait_cycles(2);
  endtask

  task automatic apply_reset(int cycles);
    reset_left = cycles;
    @(posedge clk);
    while (reset_left > 0) begin
      @(posedge clk);
    end
  endtask

  task automatic set_cfg(logic [31:0] window, logic [31:0] band);
    wait_drained();
    cfg_window <= window;
    cfg_band <= band;
    model.set_cfg(window, band);
    wait_cycles(CFG_GAP);
  endtask

  task automatic clear_windows();
    wait_drained();
    queue_kind(MSG_CLEAR);
    queue_gap(CLEAR_GAP);
    wait_sent();
  endtask

  // The case states its own answer, so the model is checked here as well as the partition.
  task automatic expect_count(logic [127:0] tuple, logic stream, logic [6:0] bucket, logic [31:0] wm,
                              int count, string label);
    queue_tuple(tuple, stream, bucket, wm);
    wait_sent();
    if (last_count != count) begin
      report_error($sformatf("%s: the model gives %0d results, the case needs %0d", label, last_count, count));
    end
  endtask

  task automatic wait_credits_home();
    while (res_owed > 0 || done_owed > 0) begin
      @(posedge clk);
    end
    wait_cycles(2);
  endtask

  // TIMED CASES
  // Messages are placed at cycles counted from the case's first message, and every tuple
  // placed gets its number in the run, so that its count and edges can be checked.
  int plan_cycle = 0;
  int plan_tuples = 0;
  int plan_starved = 0;

  task automatic plan_start();
    wait_drained();
    wait_credits_home();
    plan_cycle = 0;
    plan_tuples = tuples_sent;
    plan_starved = credit_starved_cycles;
  endtask

  function automatic int plan_tuple(int at, logic [127:0] tuple, logic stream, logic [6:0] bucket,
                                    logic [31:0] wm);
    queue_gap(at - plan_cycle);
    queue_tuple(tuple, stream, bucket, wm);
    plan_cycle = at + 1;
    plan_tuples++;
    return plan_tuples - 1;
  endfunction

  function automatic void plan_tick(int at);
    queue_gap(at - plan_cycle);
    queue_kind(MSG_TICK);
    plan_cycle = at + 1;
  endfunction

  function automatic void check_on_time(string label);
    if (credit_starved_cycles != plan_starved) begin
      report_error($sformatf("%s: a message waited %0d cycles for a dispatch credit", label,
                             credit_starved_cycles - plan_starved));
    end
  endfunction

  function automatic int outbox_tuples();
    int count;
    count = 0;
    foreach (outbox[i]) begin
      count += (outbox[i].kind == MSG_TUPLE);
    end
    return count;
  endfunction

  function automatic void check_count(int tuple, int count, string label);
    if (!model_counts.exists(tuple)) begin
      report_error($sformatf("%s: tuple %0d was never sent", label, tuple));
    end else if (model_counts[tuple] != count) begin
      report_error($sformatf("%s: the model gives %0d results, the case needs %0d", label, model_counts[tuple],
                             count));
    end
  endfunction

  function automatic void check_record_gap(int first, int second, int cycles, string label);
    if (!record_edge.exists(first) || !record_edge.exists(second)) begin
      report_error($sformatf("%s: completion record missing", label));
    end else if (record_edge[second] - record_edge[first] != cycles) begin
      report_error($sformatf("%s: completion records %0d cycles apart, expected %0d", label,
                             record_edge[second] - record_edge[first], cycles));
    end
  endfunction

  // WATERMARK AND TICKS
  logic [31:0] watermark = '0;

  // The top ticks every partition when watermark bits [31:30] change, ahead of the tuple that moved it.
  function automatic void queue_timed(logic [31:0] key, logic [31:0] ts, logic [31:0] band, logic stream,
                                      logic [6:0] bucket);
    logic [31:0] next_watermark;
    next_watermark = ts_later(watermark, ts);
    if (next_watermark[31:30] != watermark[31:30]) begin
      queue_kind(MSG_TICK);
    end
    watermark = next_watermark;
    queue_tuple(make_tuple(key, ts, band), stream, bucket, watermark);
  endfunction

  function automatic logic [31:0] ts_later(logic [31:0] a, logic [31:0] b);
    logic [31:0] diff;
    diff = a - b;
    return diff[31] ? b : a;
  endfunction

  // BIST
  localparam int BIST_RUN_CYCLES = 2565;    // bist_start high to bist_done high at the pins
  localparam int BIST_FIRST_READ = 256;     // operations of up(w0) before the first read
  localparam int BIST_ABORTS [5] = '{100, 300, 1500, 2200, 2564};   // run cycles at which bist_start falls

  int expected_macro = -1;                  // from +fail_macro, for a run with +sram_fault

  function automatic void check_bist_failure(string when);
    if (expected_macro < 0) begin
      if (bist_fail !== 1'b0) begin
        report_error($sformatf("%s: March C- failed on good models, first macro %0d", when, bist_fail_macro));
      end
    end else if (bist_fail !== 1'b1) begin
      report_error($sformatf("%s: bist_fail %b with macro %0d stuck", when, bist_fail, expected_macro));
    end else if (bist_fail_macro !== 5'(expected_macro)) begin
      report_error($sformatf("%s: first failing macro %0d, expected %0d", when, bist_fail_macro, expected_macro));
    end
  endfunction

  task automatic run_bist(int abort_after, output int cycles, output bit finished);
    bit wrong;

    hold_reset = 1'b1;
    wait_cycles(RESET_SETTLE + 2);
    if (bist_busy !== 1'b0 || bist_done !== 1'b0 || bist_fail !== 1'b0) begin
      report_error($sformatf("BIST outputs not idle before start: busy %b done %b fail %b",
                             bist_busy, bist_done, bist_fail));
    end

    // The count starts at the first edge that takes bist_start, so a run ends at BIST_RUN_CYCLES + 1.
    bist_start <= 1'b1;
    cycles = 0;
    finished = 1'b0;
    wrong = 1'b0;
    while (!finished) begin
      @(posedge clk);
      cycles++;
      if (!wrong && bist_fail !== 1'b0 && (cycles <= BIST_FIRST_READ || expected_macro < 0)) begin
        report_error($sformatf("bist_fail high at cycle %0d of the run", cycles));
        wrong = 1'b1;
      end
      if (!wrong && bist_fail === 1'b1 && bist_fail_macro !== 5'(expected_macro)) begin
        report_error($sformatf("first failing macro %0d at cycle %0d, expected %0d", bist_fail_macro, cycles,
                               expected_macro));
        wrong = 1'b1;
      end
      if (bist_done === 1'b1) begin
        finished = 1'b1;
      end else if (abort_after > 0 && cycles >= abort_after) begin
        break;
      end else if (cycles > BIST_LIMIT) begin
        report_error($sformatf("BIST not done after %0d cycles", cycles));
        break;
      end else if (cycles > 3 && bist_busy !== 1'b1) begin
        report_error($sformatf("bist_busy low at cycle %0d of the run", cycles));
        break;
      end
    end

    if (finished) begin
      if (cycles != BIST_RUN_CYCLES + 1) begin
        report_error($sformatf("March C- took %0d cycles, not %0d", cycles - 1, BIST_RUN_CYCLES));
      end
      check_bist_failure("end of run");
      repeat (20) begin
        @(posedge clk);
        if (bist_done !== 1'b1 || bist_busy !== 1'b0) begin
          report_error($sformatf("BIST result not held: busy %b done %b", bist_busy, bist_done));
          break;
        end
        check_bist_failure("result held");
      end
    end else if (abort_after > BIST_FIRST_READ + 10) begin
      check_bist_failure("before the abort");
    end

    bist_start <= 1'b0;
    wait_cycles(4);
    if (bist_busy !== 1'b0 || bist_done !== 1'b0 || bist_fail !== 1'b0) begin
      report_error($sformatf("BIST outputs not cleared after bist_start fell: busy %b done %b fail %b",
                             bist_busy, bist_done, bist_fail));
    end
    hold_reset = 1'b0;
    wait_cycles(2);
  endtask

  task automatic test_bist();
    int cycles;
    bit finished;

    if ($value$plusargs("fail_macro=%d", expected_macro)) begin
      $display("expecting BIST to report local macro %0d", expected_macro);
    end
    odd_keys = 1'b1;

    // traffic and full windows
    set_cfg(32'd1000, 32'd0);
    queue_traffic(150, 50, 4, 2, 0);
    wait_drained();
    for (int i = 0; i < 64; i++) begin
      queue_timed(32'h0B00 + 32'(i % 4), traffic_ts + 32'(i), 32'd3, i[0], 7'(i % 4));
    end
    wait_drained();

    // Zero writes to rows 254 and 255 of every R window macro, the last operations ahead of the first March
    for (int i = 0; i < SLOTS; i++) begin
      queue_tuple('0, 1'b0, 7'd127, '0);
    end
    wait_drained();

    // full run
    run_bist(0, cycles, finished);
    if (!finished) begin
      report_error("first March C- run did not finish");
    end
    $display("FIGURE part_bist_cycles %0d", cycles);

    // abort and restart
    run_bist(700, cycles, finished);
    if (finished) begin
      report_error("aborted March C- run reported done");
    end
    run_bist(0, cycles, finished);
    if (!finished) begin
      report_error("March C- run after an abort did not finish");
    end

    // Aborts in up(w0), in elements 1, 3 and 4, and in the drain, each followed by traffic, then a whole run
    foreach (BIST_ABORTS[i]) begin
      run_bist(BIST_ABORTS[i], cycles, finished);
      if (finished) begin
        report_error($sformatf("March C- run aborted after %0d cycles reported done", BIST_ABORTS[i]));
      end
      queue_traffic(20, 50, 4, 2, 0);
      wait_drained();
    end
    run_bist(0, cycles, finished);
    if (!finished) begin
      report_error("March C- run after the aborts did not finish");
    end

    // windows restart empty
    watermark = '0;
    for (int i = 0; i < 8; i++) begin
      expect_count(make_tuple(32'h0B00 + 32'(i % 4), 32'd170, 32'd3), !i[0], 7'(i % 4), 32'd170,
                   0, "probe after BIST");
    end

    for (int i = 0; i < 200; i++) begin
      queue_timed(32'h0C00 + 32'($urandom_range(7)), 32'(200 + i), 32'd3, 1'($urandom_range(1)),
                  7'($urandom_range(3)));
    end
  endtask

  // ONE FAULTY MACRO IN EACH RUN
  // Entry k of the +sram_fault list names the macro that is stuck in the k-th March, by lane and window
  // ("[3].u_lane.u_ram_s") or by queue RAM ("g_ram[2]"). An empty entry is a March without a fault.
  function automatic int index_after(string name, string prefix);
    int value;
    int at;
    for (int start = 0; start + prefix.len() <= name.len(); start++) begin
      if (name.substr(start, start + prefix.len() - 1) == prefix) begin
        value = 0;
        at = start + prefix.len();
        while (at < name.len() && name.getc(at) >= "0" && name.getc(at) <= "9") begin
          value = value * 10 + int'(name.getc(at) - "0");
          at++;
        end
        return (at > start + prefix.len()) ? value : -1;
      end
    end
    return -1;
  endfunction

  function automatic int local_macro(string name);
    int index;
    string window;
    if (name.len() == 0) begin
      return -1;
    end
    index = index_after(name, "g_ram[");
    if (index >= 0 && index < 4) begin
      return 2 * LANES + index;
    end
    index = index_after(name, "[");
    window = (name.len() > 7) ? name.substr(name.len() - 7, name.len() - 1) : "";
    if (index >= 0 && index < LANES && window == "u_ram_r") begin
      return 2 * index;
    end else if (index >= 0 && index < LANES && window == "u_ram_s") begin
      return 2 * index + 1;
    end
    report_error($sformatf("no local macro number for \"%s\"", name));
    return -1;
  endfunction

  task automatic test_bist_walk();
    string list;
    int from;
    int expected[$];
    int cycles;
    bit finished;

    if (!$value$plusargs("sram_fault=%s", list)) begin
      report_error("bist_walk needs +sram_fault");
      return;
    end
    from = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list.getc(i) == ",") begin
        expected.push_back(local_macro(list.substr(from, i - 1)));
        from = i + 1;
      end
    end

    set_cfg(32'd1000, 32'd0);
    queue_traffic(100, 50, 4, 2, 0);
    wait_drained();

    foreach (expected[i]) begin
      expected_macro = expected[i];
      run_bist(0, cycles, finished);
      if (!finished) begin
        report_error($sformatf("March C- %0d of the walk did not finish", i + 1));
      end
    end
    $display("%0d March C- runs, each with its own faulty macro", expected.size());

    // windows restart empty
    watermark = '0;
    for (int i = 0; i < 100; i++) begin
      queue_timed(32'h0D00 + 32'($urandom_range(7)), 32'(200 + i), 32'd3, 1'($urandom_range(1)),
                  7'($urandom_range(3)));
    end
  endtask

  // FULL BUCKETS
  task automatic fill_bucket(logic stream, logic [6:0] bucket, logic [31:0] key, int matching,
                             logic [31:0] ts, logic [31:0] band, logic [31:0] window, logic [31:0] band_limit);
    int order [SLOTS];
    int pick;
    int swap;

    foreach (order[i]) begin
      order[i] = i;
    end
    for (int i = SLOTS - 1; i > 0; i--) begin
      pick = $urandom_range(i);
      swap = order[i];
      order[i] = order[pick];
      order[pick] = swap;
    end

    for (int slot = 0; slot < SLOTS; slot++) begin
      if (order[slot] < matching) begin
        queue_tuple(make_tuple(key, ts - 32'(slot), band + 32'($urandom_range(band_limit))), stream, bucket, ts);
      end else begin
        case ($urandom_range(2))
          0: queue_tuple(make_tuple(key ^ 32'h100, ts - 32'(slot), band), stream, bucket, ts);
          1: queue_tuple(make_tuple(key, ts - 32'(slot), band + 32'd1000 + 32'($urandom_range(9))), stream, bucket, ts);
          default: queue_tuple(make_tuple(key, ts - window - 32'd40 - 32'(slot), band), stream, bucket, ts);
        endcase
      end
    end
  endtask

  task automatic test_matches();
    logic [31:0] key;
    logic [6:0] bucket;

    set_cfg(32'd1000, 32'd20);

    // three to sixteen matches, both directions
    for (int count = 3; count <= SLOTS; count++) begin
      for (int direction = 0; direction < 2; direction++) begin
        key = 32'hA000 + 32'(count * 2 + direction);
        bucket = 7'(count * 5 + direction * 64);
        fill_bucket(direction[0], bucket, key, count, 32'd5000, 32'd100, 32'd1000, 32'd20);
        expect_count(make_tuple(key, 32'd5010, 32'd110), !direction[0], bucket, 32'd5010, count, "full bucket");
      end
    end
    wait_drained();

    // oldest slots overwritten, so slot order differs from age order
    key = 32'hA100;
    bucket = 7'd100;
    for (int i = 0; i < SLOTS + 5; i++) begin
      queue_tuple(make_tuple(key, 32'(6000 + i), 32'd50), 1'b0, bucket, 32'(6000 + i));
    end
    expect_count(make_tuple(key, 32'd6030, 32'd50), 1'b1, bucket, 32'd6030, SLOTS, "overwritten bucket");

    // back-to-back sixteen-match probes fill the match buffer
    stall_events = 0;
    key = 32'hA200;
    bucket = 7'd101;
    for (int i = 0; i < SLOTS; i++) begin
      queue_tuple(make_tuple(key, 32'(7000 + i), 32'd60), 1'b1, bucket, 32'(7000 + i));
    end
    wait_drained();
    for (int i = 0; i < 8; i++) begin
      queue_tuple(make_tuple(key, 32'(7020 + i), 32'd60), 1'b0, bucket, 32'(7020 + i));
    end
    wait_drained();
    if (stall_events == 0) begin
      report_error("eight sixteen-match probes in a row never held back a row read");
    end

    // mixed counts in neighbouring buckets
    for (int i = 0; i < 300; i++) begin
      key = 32'hA300 + 32'($urandom_range(5));
      queue_tuple(make_tuple(key, 32'(8000 + i), 32'd70 + 32'($urandom_range(30))), 1'($urandom_range(1)),
                  7'(110 + key[1:0]), 32'(8000 + i));
    end
    wait_drained();

    bucket_sweep(1'b0);
    bucket_sweep(1'b1);
  endtask

  // Every bucket of one window is filled round by round, so that the inserts into one bucket are
  // interleaved with those of all others, then probed full, and probed again after a clear with one
  // new entry at two pointer positions, where a stale slot that still counts as valid would match.
  task automatic bucket_sweep(logic stream);
    logic [31:0] base;
    int probe;

    base = stream ? 32'hA500_0000 : 32'hA400_0000;
    set_cfg(32'h0010_0000, 32'd0);
    for (int round = 0; round <= SLOTS; round++) begin
      for (int bucket = 0; bucket < BUCKETS; bucket++) begin
        queue_tuple(make_tuple(base + 32'(bucket), 32'd9000, 32'd5), stream, 7'(bucket), 32'd9000);
      end
    end
    wait_drained();
    for (int bucket = 0; bucket < BUCKETS; bucket++) begin
      probe = tuples_sent + outbox.size();
      queue_tuple(make_tuple(base + 32'(bucket), 32'd9000, 32'd5), !stream, 7'(bucket), 32'd9000);
      if (bucket % 16 == 0) begin
        wait_sent();
        check_count(probe, SLOTS, "full bucket sweep");
      end
    end

    for (int pass = 0; pass < 2; pass++) begin
      clear_windows();
      for (int bucket = 0; bucket < BUCKETS; bucket++) begin
        queue_tuple(make_tuple(base + 32'(bucket), 32'd9000, 32'd5), stream, 7'(bucket), 32'd9000);
        probe = tuples_sent + outbox.size();
        queue_tuple(make_tuple(base + 32'(bucket), 32'd9000, 32'd5), !stream, 7'(bucket), 32'd9000);
        if (bucket % 16 == 0) begin
          wait_sent();
          check_count(probe, 1, "bucket sweep after a clear");
        end
      end
    end
    wait_drained();
  endtask

  // INSERT BEFORE PROBE
  task automatic test_hazard();
    logic [31:0] key;
    logic [6:0] bucket;

    set_cfg(32'd1000, 32'd0);

    // alternating streams, one bucket, one key
    for (int i = 0; i < 40; i++) begin
      queue_tuple(make_tuple(32'hB000, 32'(1000 + i), 32'd9), i[0], 7'd12, 32'(1000 + i));
    end
    wait_drained();

    // the match is the tuple just before
    for (int i = 0; i < 32; i++) begin
      key = 32'hB100 + 32'(i);
      queue_tuple(make_tuple(key, 32'(2000 + i), 32'd9), i[0], 7'(20 + i), 32'(2000 + i));
      expect_count(make_tuple(key, 32'(2000 + i), 32'd9), !i[0], 7'(20 + i), 32'(2000 + i), 1, "adjacent pair");
    end
    wait_drained();

    // runs of one stream, then the other
    for (int run = 0; run < 6; run++) begin
      for (int i = 0; i < 3 + run % 3; i++) begin
        queue_tuple(make_tuple(32'hB200, 32'(3000 + run * 8 + i), 32'd9), run[0], 7'd60, 32'(3000 + run * 8 + i));
      end
    end
    wait_drained();

    // two buckets interleaved, with keys that share a bucket
    for (int i = 0; i < 48; i++) begin
      key = 32'hB300 + 32'(i % 3);
      queue_tuple(make_tuple(key, 32'(4000 + i), 32'd9), 1'(i / 2), 7'(70 + i % 2), 32'(4000 + i));
    end
    wait_drained();

    // every arrival phase from an idle partition
    for (int gap = 0; gap < 6; gap++) begin
      for (int direction = 0; direction < 2; direction++) begin
        key = 32'hB400 + 32'(gap * 2 + direction);
        bucket = 7'(80 + gap * 2 + direction);
        wait_drained();
        queue_tuple(make_tuple(key, 32'd5000, 32'd9), direction[0], bucket, 32'd5000);
        queue_gap(gap);
        queue_tuple(make_tuple(key, 32'd5001, 32'd9), !direction[0], bucket, 32'd5001);
        queue_gap(gap);
        queue_tuple(make_tuple(key, 32'd5002, 32'd9), direction[0], bucket, 32'd5002);
      end
    end
    wait_drained();

    // pointer wrap while the other stream probes
    for (int i = 0; i < 2 * SLOTS + 3; i++) begin
      queue_tuple(make_tuple(32'hB500, 32'(6000 + i), 32'd9), 1'b0, 7'd99, 32'(6000 + i));
      queue_tuple(make_tuple(32'hB500 + 32'(i % 2), 32'(6000 + i), 32'd9), 1'b1, 7'd99, 32'(6000 + i));
    end

    set_cfg(32'h0010_0000, 32'd0);
    test_overwrite_then_probe();
    test_matched_row_no_stall();
    test_same_stream_back_to_back();
  endtask

  task automatic test_overwrite_then_probe();
    logic [127:0] newest;
    int probe;

    // overwrite, then probe next cycle
    plan_start();
    for (int i = 0; i < SLOTS; i++) begin
      void'(plan_tuple(2 * i, make_tuple(32'hB600, 32'd7000, 32'd9), 1'b0, 7'd110, 32'd7000));
    end
    newest = make_tuple(32'hB600, 32'd7000, 32'd9);
    void'(plan_tuple(2 * SLOTS, newest, 1'b0, 7'd110, 32'd7000));
    probe = plan_tuple(2 * SLOTS + 1, make_tuple(32'hB600, 32'd7000, 32'd9), 1'b1, 7'd110, 32'd7000);
    wait_drained();
    check_on_time("overwrite then probe");
    check_count(probe, SLOTS, "overwrite then probe");
    if (model.entry[model.slot_index(1'b0, 110, 0)] !== newest) begin
      report_error("overwrite then probe: the model does not hold the newest insert in slot 0");
    end

    // probe right after an insert
    plan_start();
    void'(plan_tuple(0, make_tuple(32'hB601, 32'd7000, 32'd9), 1'b0, 7'd111, 32'd7000));
    probe = plan_tuple(1, make_tuple(32'hB601, 32'd7000, 32'd9), 1'b1, 7'd111, 32'd7000);
    wait_drained();
    check_on_time("probe right after an insert");
    check_count(probe, 1, "probe right after an insert");
  endtask

  task automatic test_matched_row_no_stall();
    int stalls;
    int inserts [40];

    // matched rows at full rate
    plan_start();
    stalls = stall_events;
    void'(plan_tuple(0, make_tuple(32'hB700, 32'd7000, 32'd9), 1'b1, 7'd112, 32'd7000));
    inserts[0] = plan_tuple(2, make_tuple(32'hB700, 32'd7000, 32'd9), 1'b0, 7'd112, 32'd7000);
    inserts[1] = plan_tuple(4, make_tuple(32'hB700, 32'd7000, 32'd9), 1'b0, 7'd112, 32'd7000);
    wait_drained();
    check_on_time("two matching rows");
    check_count(inserts[0], 1, "two matching rows");
    check_count(inserts[1], 1, "two matching rows");
    check_record_gap(inserts[0], inserts[1], 2, "two matching rows");

    plan_start();
    void'(plan_tuple(0, make_tuple(32'hB701, 32'd7000, 32'd9), 1'b1, 7'd113, 32'd7000));
    foreach (inserts[i]) begin
      inserts[i] = plan_tuple(2 + 2 * i, make_tuple(32'hB701, 32'd7000, 32'd9), 1'b0, 7'd113, 32'd7000);
    end
    wait_drained();
    check_on_time("forty matching rows");
    foreach (inserts[i]) begin
      check_count(inserts[i], 1, "forty matching rows");
      if (i > 0) begin
        check_record_gap(inserts[i - 1], inserts[i], 2, $sformatf("forty matching rows, tuple %0d", i));
      end
    end
    if (stall_events != stalls) begin
      report_error($sformatf("matching rows held back %0d row reads", stall_events - stalls));
    end
  endtask

  task automatic test_same_stream_back_to_back();
    int probe;

    plan_start();
    void'(plan_tuple(0, make_tuple(32'hB800, 32'd7000, 32'd9), 1'b0, 7'd114, 32'd7000));
    void'(plan_tuple(1, make_tuple(32'hB800, 32'd7000, 32'd9), 1'b0, 7'd114, 32'd7000));
    probe = plan_tuple(4, make_tuple(32'hB800, 32'd7000, 32'd9), 1'b1, 7'd114, 32'd7000);
    wait_drained();
    check_on_time("one stream back to back");
    check_count(probe, 2, "one stream back to back");
  endtask

  // LIMIT EDGES
  int case_number = 0;

  // The stored tuple fills every slot of a bucket, so each lane's compare decides one result in
  // each row. A count below 0 leaves the answer to the model.
  task automatic limit_case(logic [31:0] stored_ts, logic [31:0] stored_band, logic [31:0] probe_ts,
                            logic [31:0] probe_band, logic [31:0] probe_wm, int count, string label);
    logic [31:0] key;
    logic [6:0] bucket;

    case_number++;
    key = 32'hC000_0000 + 32'(case_number);
    bucket = 7'(case_number);
    repeat (SLOTS) begin
      queue_tuple(make_tuple(key, stored_ts, stored_band), case_number[0], bucket, stored_ts);
    end
    if (count < 0) begin
      queue_tuple(make_tuple(key, probe_ts, probe_band), !case_number[0], bucket, probe_wm);
    end else begin
      expect_count(make_tuple(key, probe_ts, probe_band), !case_number[0], bucket, probe_wm, count * SLOTS, label);
    end
  endtask

  // BOUND COMPARES BIT BY BIT
  typedef enum {
    BAND_LOW,
    BAND_HIGH,
    TIME_LOW,
    TIME_HIGH,
    EXPIRY
  } bound_t;

  // Each case asks one bound compare whether a >= b (the slot against a lower bound, or an upper bound
  // against the slot) and keeps the other terms true where the values allow, so that it alone decides.
  task automatic bound_case(bound_t bound, int bit_index, logic [31:0] a, logic [31:0] b);
    logic [31:0] window;
    logic [31:0] band_limit;
    logic [31:0] slot_ts;
    logic [31:0] slot_band;
    logic [31:0] probe_ts;
    logic [31:0] probe_band;
    logic [31:0] probe_wm;
    int count;

    window = 32'd1000;
    band_limit = '0;
    slot_ts = 32'h2000_0000;
    slot_band = 32'd7;
    probe_ts = slot_ts;
    probe_band = slot_band;
    probe_wm = slot_ts;
    count = -1;
    case (bound)
      BAND_LOW: begin
        slot_band = a;
        band_limit = (a > b) ? a - b : '0;
        probe_band = b + band_limit;
        count = (a >= b);
      end
      BAND_HIGH: begin
        slot_band = b;
        band_limit = (a > b) ? a - b : '0;
        probe_band = a - band_limit;
        count = (a >= b);
      end
      // A watermark below the probe's own timestamp, which the top never sends, is the only way to
      // reach the lower time bound without the expiry bound in front of it.
      TIME_LOW: begin
        window = 32'd1 << ((bit_index < 30) ? bit_index : 30);
        slot_ts = a;
        probe_ts = b + window;
        probe_wm = b;
      end
      TIME_HIGH: begin
        window = 32'd1 << ((bit_index < 30) ? bit_index : 30);
        slot_ts = b;
        probe_ts = a - window;
        probe_wm = probe_ts;
      end
      default: begin
        window = 32'd2 << ((bit_index < 29) ? bit_index : 29);
        slot_ts = a;
        probe_ts = b;
        probe_wm = b + window;
      end
    endcase

    if (window != cfg_window || band_limit != cfg_band) begin
      set_cfg(window, band_limit);
    end
    limit_case(slot_ts, slot_band, probe_ts, probe_band, probe_wm, count, $sformatf("%s bit %0d", bound.name(),
               bit_index));
  endtask

  // Per bit: the decision at that bit with equal or opposing lower bits, and equality.
  task automatic bound_sweep(bound_t bound, logic [31:0] pattern);
    logic [31:0] above;
    logic [31:0] below;
    logic [31:0] step;

    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      step = 32'd1 << bit_index;
      below = step - 32'd1;
      above = pattern & ~(below | step);
      bound_case(bound, bit_index, above | step, above);
      bound_case(bound, bit_index, above, above | step);
      bound_case(bound, bit_index, above | step, above | below);
      bound_case(bound, bit_index, above | below, above | step);
      bound_case(bound, bit_index, above | step | (pattern & below), above | step | (pattern & below));
    end
  endtask

  task automatic test_limits();
    set_cfg(32'd100, 32'd10);

    // band
    limit_case(32'd1000, 32'd500, 32'd1000, 32'd510, 32'd1000, 1, "band +B");
    limit_case(32'd1000, 32'd500, 32'd1000, 32'd511, 32'd1000, 0, "band +B+1");
    limit_case(32'd1000, 32'd500, 32'd1000, 32'd490, 32'd1000, 1, "band -B");
    limit_case(32'd1000, 32'd500, 32'd1000, 32'd489, 32'd1000, 0, "band -B-1");
    limit_case(32'd1000, 32'h0, 32'd1000, 32'hFFFF_FFFF, 32'd1000, 0, "band without wrap");
    limit_case(32'd1000, 32'hFFFF_FFFA, 32'd1000, 32'h0000_0004, 32'd1000, 0, "band across zero");

    // time
    limit_case(32'd1000, 32'd7, 32'd1100, 32'd7, 32'd1100, 1, "time +W");
    limit_case(32'd1000, 32'd7, 32'd1101, 32'd7, 32'd1101, 0, "time +W+1");
    limit_case(32'd1100, 32'd7, 32'd1000, 32'd7, 32'd1100, 1, "time -W");
    limit_case(32'd1101, 32'd7, 32'd1000, 32'd7, 32'd1101, 0, "time -W-1");

    // expiry against the watermark
    limit_case(32'd1900, 32'd7, 32'd1950, 32'd7, 32'd2000, 1, "slot at wm-W");
    limit_case(32'd1899, 32'd7, 32'd1950, 32'd7, 32'd2000, 0, "slot at wm-W-1");
    limit_case(32'd1960, 32'd7, 32'd1900, 32'd7, 32'd2000, 1, "late probe, slot above floor");
    limit_case(32'd1899, 32'd7, 32'd1900, 32'd7, 32'd2000, 0, "late probe, slot below floor");

    // timestamp wrap
    limit_case(32'hFFFF_FFF0, 32'd7, 32'h0000_0010, 32'd7, 32'h0000_0010, 1, "stored before wrap");
    limit_case(32'h0000_0010, 32'd7, 32'hFFFF_FFF0, 32'd7, 32'h0000_0010, 1, "late probe before wrap");
    limit_case(32'hFFFF_FFCC, 32'd7, 32'h0000_0030, 32'd7, 32'h0000_0030, 1, "+W across wrap");
    limit_case(32'hFFFF_FFCB, 32'd7, 32'h0000_0030, 32'd7, 32'h0000_0030, 0, "+W+1 across wrap");
    limit_case(32'hFFFF_FFEC, 32'd7, 32'hFFFF_FFF0, 32'd7, 32'h0000_0050, 1, "floor across wrap");
    limit_case(32'hFFFF_FFEB, 32'd7, 32'hFFFF_FFF0, 32'd7, 32'h0000_0050, 0, "below floor across wrap");
    limit_case(32'h7FFF_FFD0, 32'd7, 32'h8000_0010, 32'd7, 32'h8000_0010, 1, "sign boundary");
    limit_case(32'h8000_0010, 32'd7, 32'h0000_0010, 32'd7, 32'h8000_0010, 0, "half range apart");

    // zero band, full band
    set_cfg(32'd100, 32'd0);
    limit_case(32'd1000, 32'd300, 32'd1000, 32'd300, 32'd1000, 1, "band 0, equal");
    limit_case(32'd1000, 32'd300, 32'd1000, 32'd301, 32'd1000, 0, "band 0, one apart");
    set_cfg(32'd100, 32'hFFFF_FFFF);
    limit_case(32'd1000, 32'h0, 32'd1000, 32'hFFFF_FFFF, 32'd1000, 1, "full band limit");
    set_cfg(32'd100, 32'hFFFF_FFFE);
    limit_case(32'd1000, 32'h0, 32'd1000, 32'hFFFF_FFFF, 32'd1000, 0, "full band limit less one");

    // zero window
    set_cfg(32'd0, 32'd0);
    limit_case(32'd1000, 32'd5, 32'd1000, 32'd5, 32'd1000, 1, "window 0, same time");
    limit_case(32'd1000, 32'd5, 32'd1001, 32'd5, 32'd1001, 0, "window 0, one apart");

    // widest window
    set_cfg(32'h4000_0000, 32'd0);
    limit_case(32'h1000_0000, 32'd5, 32'h5000_0000, 32'd5, 32'h5000_0000, 1, "time +2^30");
    limit_case(32'h1000_0000, 32'd5, 32'h5000_0001, 32'd5, 32'h5000_0001, 0, "time +2^30+1");
    limit_case(32'hF000_0000, 32'd5, 32'h3000_0000, 32'd5, 32'h3000_0000, 1, "time +2^30 across wrap");
    limit_case(32'h5000_0000, 32'd5, 32'h1000_0000, 32'd5, 32'h5000_0000, 1, "time -2^30");
    limit_case(32'h1000_0000, 32'd5, 32'h2000_0000, 32'd5, 32'h5000_0001, 0, "floor at wm-2^30");

    // keys one bit apart
    set_cfg(32'd100, 32'd10);
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      repeat (SLOTS) begin
        queue_tuple(make_tuple(32'h5A5A_C3C3, 32'd3000, 32'd7), 1'b0, 7'd126, 32'd3000);
      end
      expect_count(make_tuple(32'h5A5A_C3C3 ^ (32'd1 << bit_index), 32'd3000, 32'd7), 1'b1, 7'd126, 32'd3000, 0,
                   "key one bit apart");
    end

    bound_sweep(BAND_LOW, 32'h96C3_5A1E);
    bound_sweep(BAND_HIGH, 32'h3C5A_E169);
    bound_sweep(TIME_LOW, 32'hA5E1_3C96);
    bound_sweep(TIME_HIGH, 32'h5A96_1EC3);
    bound_sweep(EXPIRY, 32'hE13C_96A5);
  endtask

  // EPOCH TICK AND CLEAR
  task automatic test_tick();
    set_cfg(32'd1000, 32'd0);

    // entry age across ticks
    queue_tuple(make_tuple(32'hD000, 32'd5000, 32'd1), 1'b0, 7'd9, 32'd5000);
    queue_kind(MSG_TICK);
    expect_count(make_tuple(32'hD000, 32'd5001, 32'd1), 1'b1, 7'd9, 32'd5001, 1, "kept after one tick");
    queue_kind(MSG_TICK);
    expect_count(make_tuple(32'hD000, 32'd5002, 32'd1), 1'b1, 7'd9, 32'd5002, 0, "dropped at the second tick");
    expect_count(make_tuple(32'hD000, 32'd5003, 32'd1), 1'b0, 7'd9, 32'd5003, 2, "newer entries kept");
    queue_kind(MSG_TICK);
    expect_count(make_tuple(32'hD000, 32'd5004, 32'd1), 1'b0, 7'd9, 32'd5004, 1, "third tick");
    wait_drained();

    // an insert restarts the age
    queue_tuple(make_tuple(32'hD100, 32'd5000, 32'd1), 1'b1, 7'd10, 32'd5000);
    queue_kind(MSG_TICK);
    queue_tuple(make_tuple(32'hD100, 32'd5001, 32'd1), 1'b1, 7'd10, 32'd5001);
    queue_kind(MSG_TICK);
    expect_count(make_tuple(32'hD100, 32'd5002, 32'd1), 1'b0, 7'd10, 32'd5002, 1, "reinsert survives");
    wait_drained();

    // half a bucket refreshed between ticks
    for (int i = 0; i < SLOTS; i++) begin
      queue_tuple(make_tuple(32'hD200, 32'(6000 + i), 32'd1), 1'b0, 7'd11, 32'(6000 + i));
    end
    queue_kind(MSG_TICK);
    for (int i = 0; i < LANES; i++) begin
      queue_tuple(make_tuple(32'hD200, 32'(6020 + i), 32'd1), 1'b0, 7'd11, 32'(6020 + i));
    end
    queue_kind(MSG_TICK);
    expect_count(make_tuple(32'hD200, 32'd6030, 32'd1), 1'b1, 7'd11, 32'd6030, LANES, "refreshed half");
    wait_drained();

    // entry stored across a whole lap of the timestamp
    watermark = 32'd5000;
    queue_tuple(make_tuple(32'hD300, 32'd5000, 32'd1), 1'b0, 7'd12, 32'd5000);
    for (int step = 1; step <= 16; step++) begin
      queue_timed(32'hD400 + 32'(step), 32'd5000 + (32'(step) << 28) - 32'd1, 32'd1, step[0], 7'(40 + step));
    end
    queue_timed(32'hD300, 32'd5100, 32'd1, 1'b1, 7'd12);
    wait_sent();
    if (last_count != 0) begin
      report_error($sformatf("the model matches an entry one timestamp lap old (%0d results)", last_count));
    end
    wait_drained();

    // ticks between back-to-back tuples
    for (int i = 0; i < 20; i++) begin
      queue_tuple(make_tuple(32'hD500, 32'(7000 + i), 32'd1), i[0], 7'd13, 32'(7000 + i));
      if (i % 3 == 2) begin
        queue_kind(MSG_TICK);
      end
    end
    wait_drained();

    // clear
    for (int i = 0; i < 60; i++) begin
      queue_tuple(make_tuple(32'hD600 + 32'(i % 3), 32'(8000 + i), 32'd1), i[0], 7'(20 + i % 3), 32'(8000 + i));
    end
    clear_windows();
    for (int i = 0; i < 3; i++) begin
      if (model.valid_count(1'b0, 20 + i) != 0 || model.valid_count(1'b1, 20 + i) != 0) begin
        report_error("the model keeps valid entries after a clear");
      end
      expect_count(make_tuple(32'hD600 + 32'(i), 32'd8070, 32'd1), 1'b0, 7'(20 + i), 32'd8070, 0, "after clear");
      expect_count(make_tuple(32'hD600 + 32'(i), 32'd8071, 32'd1), 1'b1, 7'(20 + i), 32'd8071, 1, "new entry after clear");
    end
    for (int i = 0; i < 60; i++) begin
      queue_tuple(make_tuple(32'hD600 + 32'(i % 3), 32'(8100 + i), 32'd1), i[0], 7'(20 + i % 3), 32'(8100 + i));
    end
    clear_windows();
    for (int i = 0; i < 40; i++) begin
      queue_tuple(make_tuple(32'hD600 + 32'(i % 3), 32'(8200 + i), 32'd1), !i[0], 7'(20 + i % 3), 32'(8200 + i));
    end

    // tick behind a probe
    set_cfg(32'h0010_0000, 32'd0);
    for (int delay = 1; delay <= 3; delay++) begin
      test_tick_behind_probe(delay);
    end

    tick_sweep(1'b0);
    tick_sweep(1'b1);
  endtask

  // Every bucket of one window ages through three ticks, refreshed by halves in between, so that
  // each slot of each bucket is once kept, once refreshed and once dropped.
  task automatic tick_sweep(logic stream);
    logic [31:0] base;

    base = stream ? 32'hD900_0000 : 32'hD800_0000;
    for (int round = 0; round < SLOTS; round++) begin
      for (int bucket = 0; bucket < BUCKETS; bucket++) begin
        queue_tuple(make_tuple(base + 32'(bucket), 32'd9000, 32'd1), stream, 7'(bucket), 32'd9000);
      end
    end
    queue_kind(MSG_TICK);
    probe_every_bucket(base, !stream, SLOTS, "kept after one tick");

    for (int half = 0; half < 2; half++) begin
      for (int round = 0; round < LANES; round++) begin
        for (int bucket = 0; bucket < BUCKETS; bucket++) begin
          queue_tuple(make_tuple(base + 32'(bucket), 32'd9000, 32'd1), stream, 7'(bucket), 32'd9000);
        end
      end
      queue_kind(MSG_TICK);
      probe_every_bucket(base, !stream, LANES, "refreshed half after a tick");
    end
  endtask

  task automatic probe_every_bucket(logic [31:0] base, logic stream, int count, string label);
    int probe;

    for (int bucket = 0; bucket < BUCKETS; bucket++) begin
      probe = tuples_sent + outbox_tuples();
      queue_tuple(make_tuple(base + 32'(bucket), 32'd9000, 32'd1), stream, 7'(bucket), 32'd9000);
      if (bucket % 16 == 15) begin
        wait_sent();
        check_count(probe, count, label);
      end
    end
    wait_drained();
  endtask

  task automatic test_tick_behind_probe(int delay);
    logic [31:0] key;
    logic [6:0] bucket;
    int first_probe;
    int second_probe;
    int last_insert;
    string label;

    key = 32'hD700 + 32'(delay);
    bucket = 7'(96 + delay);
    label = $sformatf("tick %0d cycles behind a probe", delay);
    plan_start();
    for (int i = 0; i < LANES + 1; i++) begin
      void'(plan_tuple(2 * i, make_tuple(key, 32'd9000, 32'd1), 1'b0, bucket, 32'd9000));
    end
    plan_tick(18);
    first_probe = plan_tuple(20, make_tuple(key, 32'd9000, 32'd1), 1'b1, bucket, 32'd9000);
    plan_tick(20 + delay);
    second_probe = plan_tuple(30, make_tuple(key, 32'd9000, 32'd1), 1'b1, bucket, 32'd9000);
    last_insert = plan_tuple(32, make_tuple(key, 32'd9000, 32'd1), 1'b0, bucket, 32'd9000);
    wait_drained();
    check_on_time(label);
    check_count(first_probe, LANES + 1, label);
    check_count(second_probe, 0, label);
    check_count(last_insert, 2, label);
  endtask

  // CREDITS
  task automatic wait_queue_full(string label);
    int starved;
    int waited;
    starved = 0;
    waited = 0;
    while (starved < 200) begin
      @(posedge clk);
      waited++;
      starved = (disp_credits == 0 && outbox.size() > 0) ? starved + 1 : 0;
      if (waited > 5000) begin
        report_error($sformatf("%s: the input queue never stayed full", label));
        return;
      end
    end
  endtask

  task automatic test_credits();
    int results_before;
    int records_before;

    set_cfg(32'd1000, 32'd0);

    // results withheld
    for (int i = 0; i < SLOTS; i++) begin
      queue_tuple(make_tuple(32'hE000, 32'(1000 + i), 32'd1), 1'b0, 7'd5, 32'(1000 + i));
    end
    wait_drained();
    res_hold = 1'b1;
    results_before = results_seen;
    for (int i = 0; i < 30; i++) begin
      queue_tuple(make_tuple(32'hE000, 32'(1020 + i), 32'd1), 1'b1, 7'd5, 32'(1020 + i));
    end
    wait_queue_full("results withheld");
    if (results_seen - results_before != RES_CREDITS) begin
      report_error($sformatf("%0d results while results were withheld, not the %0d credits",
                             results_seen - results_before, RES_CREDITS));
    end
    res_hold = 1'b0;
    wait_drained();

    // records withheld
    done_hold = 1'b1;
    records_before = done_seen;
    for (int i = 0; i < 150; i++) begin
      queue_tuple(make_tuple(32'hE100 + 32'(i), 32'(2000 + i), 32'd1), i[0], 7'(i), 32'(2000 + i));
    end
    wait_queue_full("records withheld");
    if (done_seen - records_before != DONE_CREDITS) begin
      report_error($sformatf("%0d records while records were withheld, not the %0d credits",
                             done_seen - records_before, DONE_CREDITS));
    end
    done_hold = 1'b0;
    wait_drained();

    // both withheld, with results
    res_hold = 1'b1;
    done_hold = 1'b1;
    for (int i = 0; i < 80; i++) begin
      queue_tuple(make_tuple(32'hE200 + 32'(i % 4), 32'(3000 + i), 32'd1), i[1], 7'(30 + i % 4), 32'(3000 + i));
    end
    wait_queue_full("both withheld");
    done_hold = 1'b0;
    wait_cycles(100);
    res_hold = 1'b0;
    wait_drained();

    // random withholding
    for (int phase = 0; phase < 4; phase++) begin
      res_hold_percent = 20 * phase + 10;
      done_hold_percent = 70 - 20 * phase;
      for (int i = 0; i < 150; i++) begin
        queue_tuple(make_tuple(32'hE300 + 32'($urandom_range(7)), 32'(4000 + phase * 200 + i), 32'd1),
                    1'($urandom_range(1)), 7'(40 + $urandom_range(3)), 32'(4000 + phase * 200 + i));
      end
      wait_drained();
    end
    res_hold_percent = 0;
    done_hold_percent = 0;

    test_result_behind_record();
    test_records_stop_loading();
  endtask

  task automatic test_result_behind_record();
    int start;
    int records;
    int results;
    int probe;

    // result behind its record
    plan_start();
    start = cycle;
    records = done_seen;
    results = results_seen;
    done_hold = 1'b1;
    void'(plan_tuple(0, make_tuple(32'hE400, 32'd5000, 32'd1), 1'b1, 7'd60, 32'd5000));
    for (int i = 0; i < 3; i++) begin
      void'(plan_tuple(2 + 2 * i, make_tuple(32'hE401, 32'd5000, 32'd1), 1'b0, 7'd61, 32'd5000));
    end
    probe = plan_tuple(8, make_tuple(32'hE400, 32'd5000, 32'd1), 1'b0, 7'd60, 32'd5000);
    wait_cycles(40 - (cycle - start));
    check_count(probe, 1, "result behind its record");
    if (done_seen - records != DONE_CREDITS || results_seen != results) begin
      report_error($sformatf("result behind its record: %0d records and %0d results before a credit came back",
                             done_seen - records, results_seen - results));
    end

    done_grant = 1;
    wait_drained();
    if (!record_edge.exists(probe) || !first_result_edge.exists(probe) ||
        record_edge[probe] <= start + 40 || first_result_edge[probe] <= record_edge[probe]) begin
      report_error("result behind its record: record and result not in order after the credit came back");
    end
    done_hold = 1'b0;
    done_grant = 0;
    wait_credits_home();
  endtask

  task automatic test_records_stop_loading();
    localparam int SENT = DONE_CREDITS + 8 + DISP_CREDITS + 6;
    int records;
    int waiting;

    // loading stops without record credits
    plan_start();
    records = done_seen;
    done_hold = 1'b1;
    for (int i = 0; i < SENT; i++) begin
      void'(plan_tuple(2 * i, make_tuple(32'hE500 + 32'(i), 32'd5000, 32'd1), i[0], 7'(i * 5), 32'd5000));
    end
    wait_cycles(2 * SENT + 100);
    waiting = 0;
    foreach (outbox[i]) begin
      waiting += (outbox[i].kind == MSG_TUPLE);
    end
    if (done_seen - records != DONE_CREDITS || disp_credits != 0 || waiting != SENT - DONE_CREDITS - 8 - DISP_CREDITS) begin
      report_error($sformatf("records withheld: %0d records, %0d dispatch credits left, %0d of %0d tuples taken",
                             done_seen - records, disp_credits, SENT - waiting, SENT));
    end

    // credits back one a cycle
    done_hold = 1'b0;
    wait_drained();
    if (done_seen - records != SENT) begin
      report_error($sformatf("records withheld: %0d records after release, %0d tuples sent", done_seen - records,
                             SENT));
    end
  endtask

  // TRAFFIC GENERATORS
  logic [31:0] traffic_ts = 32'd1000;
  int          fresh_key = 0;
  int          group_key = 0;

  // Hot keys give the matches; the rest are fresh keys that never match.
  task automatic queue_traffic(int count, int hot_percent, int hot_keys, int ts_step, int late_percent,
                               int group_percent = 0);
    logic [31:0] key;
    logic [31:0] ts;
    logic [6:0] bucket;
    logic stream;
    int run_left;

    run_left = 0;
    stream = 1'b0;
    for (int i = 0; i < count; i++) begin
      if (run_left == 0) begin
        run_left = $urandom_range(5, 1);
        stream = !stream;
      end
      run_left--;

      if ($urandom_range(99) < hot_percent) begin
        key = 32'hF000_0000 + 32'($urandom_range(hot_keys - 1));
      end else begin
        fresh_key++;
        key = 32'h1000_0000 + 32'(fresh_key);
      end
      bucket = bucket_of(key);
      if ($urandom_range(99) < 5) begin
        bucket = 7'($urandom_range(127));
      end

      traffic_ts = traffic_ts + 32'($urandom_range(ts_step));
      ts = traffic_ts;
      if ($urandom_range(99) < late_percent) begin
        ts = traffic_ts - 32'($urandom_range(4 * ts_step + 8));
      end
      queue_timed(key, ts, 32'd100 + 32'($urandom_range(6)), stream, bucket);

      // a group of two to sixteen entries and the probe that meets them all
      if ($urandom_range(99) < group_percent) begin
        group_key++;
        key = 32'h2000_0000 + 32'(group_key);
        bucket = bucket_of(key);
        repeat ($urandom_range(SLOTS, 2)) begin
          queue_timed(key, traffic_ts, 32'd100, stream, bucket);
          i++;
        end
        queue_timed(key, traffic_ts, 32'd100, !stream, bucket);
        i++;
      end
    end
  endtask

  // RESET IN MID-TRAFFIC
  task automatic test_reset();
    logic [31:0] key;
    logic [6:0] bucket;

    set_cfg(32'd1000, 32'd5);
    for (int round = 0; round < 12; round++) begin
      res_hold_percent = (round % 3 == 1) ? 60 : 0;
      res_hold = (round % 4 == 3);
      done_hold = (round % 6 == 5);
      key = 32'hF000_0000 + 32'(round % 4);
      bucket = bucket_of(key);
      queue_traffic(80, 60, 4, 3, 0);
      wait_cycles($urandom_range(90, 3));

      // reset, then a matching pair from the first cycle after it
      outbox.delete();
      reset_left = RESET_CYCLES;
      res_hold = 1'b0;
      done_hold = 1'b0;
      res_hold_percent = 0;
      queue_tuple(make_tuple(key, traffic_ts, 32'd100), round[0], bucket, traffic_ts);
      queue_tuple(make_tuple(key, traffic_ts, 32'd100), !round[0], bucket, traffic_ts);
      wait_sent();
      if (last_count != 1) begin
        report_error($sformatf("the model gives %0d results for the pair after reset", last_count));
      end
      wait_drained();
    end

    // reset in each cycle of one tuple's way through the partition
    for (int offset = 0; offset < 12; offset++) begin
      key = 32'hF100_0000 + 32'(offset);
      bucket = bucket_of(key);
      queue_tuple(make_tuple(key, traffic_ts, 32'd100), 1'b0, bucket, traffic_ts);
      queue_tuple(make_tuple(key, traffic_ts, 32'd100), 1'b1, bucket, traffic_ts);
      wait_sent();
      wait_cycles(offset);
      reset_left = RESET_CYCLES;
      queue_tuple(make_tuple(key, traffic_ts, 32'd100), 1'b1, bucket, traffic_ts);
      queue_tuple(make_tuple(key, traffic_ts, 32'd100), 1'b0, bucket, traffic_ts);
      wait_drained();
    end

    // a reset with nothing in flight, then traffic at once
    reset_left = RESET_CYCLES;
    queue_traffic(100, 50, 6, 2, 0);
  endtask

  // Each block of period tuples holds one probe that meets the block's first stored tuples, at the block's end
  // or, with a pair, right after them and followed by an adjacent matching pair.
  task automatic queue_pattern(int count, int period, int stored, bit pair);
    logic [31:0] key;
    int probe_position;

    probe_position = pair ? stored : period - 1;
    for (int i = 0; i < count; i++) begin
      traffic_ts = traffic_ts + 32'd1;
      if (i % period == 0) begin
        group_key++;
      end
      key = 32'h2000_0000 + 32'(group_key);
      if (i % period < stored) begin
        queue_timed(key, traffic_ts, 32'd100, 1'b0, bucket_of(key));
      end else if (i % period == probe_position) begin
        queue_timed(key, traffic_ts, 32'd100, 1'b1, bucket_of(key));
      end else if (pair && (i % period == stored + 1 || i % period == stored + 2)) begin
        key = 32'h3000_0000 + 32'(group_key);
        queue_timed(key, traffic_ts, 32'd100, 1'(i % period == stored + 1), bucket_of(key));
      end else begin
        fresh_key++;
        key = 32'h1000_0000 + 32'(fresh_key);
        queue_timed(key, traffic_ts, 32'd100, 1'(i / 3), bucket_of(key));
      end
    end
  endtask

  // SUSTAINED WORKLOAD
  task automatic measure_rate(int count, int hot_percent, int hot_keys, int group_percent, int period,
                              int stored, bit pair, string label, output real rate, output real results_per_tuple);
    int first_done;
    int first_results;
    int skip;
    int span;

    wait_drained();
    first_done = done_edges.size();
    first_results = results_seen;
    if (period > 0) begin
      queue_pattern(count, period, stored, pair);
    end else begin
      queue_traffic(count, hot_percent, hot_keys, 1, 0, group_percent);
    end
    wait_drained();
    count = done_edges.size() - first_done;

    // skip the start, while the empty input queue still takes tuples faster
    skip = 40;
    span = done_edges[$] - done_edges[first_done + skip];
    rate = real'(count - 1 - skip) / real'(span);
    results_per_tuple = real'(results_seen - first_results) / real'(count);
    $display("%s: %0d tuples, %0.3f results a tuple, %0.4f tuples a cycle", label, count, results_per_tuple, rate);
    if (rate < 0.5) begin
      report_error($sformatf("%s: %0.4f tuples a cycle, below one every two cycles", label, rate));
    end
  endtask

  task automatic test_workload();
    real rate;
    real results_per_tuple;
    real worst_rate;

    // latency without contention
    set_cfg(32'd64, 32'd10);
    done_latency_min = 0;
    done_latency_max = 0;
    result_latency_min = 0;
    result_latency_max = 0;
    for (int i = 0; i < 4; i++) begin
      queue_tuple(make_tuple(32'h7000 + 32'(i), 32'd900, 32'd100), i[0], 7'(i), 32'd900);
      wait_drained();
      queue_tuple(make_tuple(32'h7000 + 32'(i), 32'd901, 32'd100), !i[0], 7'(i), 32'd901);
      wait_drained();
    end
    $display("FIGURE part_done_cycles %0d", done_latency_max);
    $display("FIGURE part_first_result_cycles %0d", result_latency_max);
    if (done_latency_min != DONE_LATENCY || done_latency_max != DONE_LATENCY ||
        result_latency_min != RESULT_LATENCY || result_latency_max != RESULT_LATENCY) begin
      report_error($sformatf("latency without contention: record %0d to %0d, first result %0d to %0d cycles",
                             done_latency_min, done_latency_max, result_latency_min, result_latency_max));
    end

    // first match in row 2b+1
    for (int i = 0; i < 2; i++) begin
      for (int slot = 0; slot < LANES; slot++) begin
        queue_tuple(make_tuple(32'h7100, 32'd910, 32'd100), i[0], 7'(8 + i), 32'd910);
      end
      queue_tuple(make_tuple(32'h7101, 32'd910, 32'd100), i[0], 7'(8 + i), 32'd910);
      wait_drained();
      result_latency_min = 0;
      result_latency_max = 0;
      queue_tuple(make_tuple(32'h7101, 32'd911, 32'd100), !i[0], 7'(8 + i), 32'd911);
      wait_drained();
      if (result_latency_max != RESULT_LATENCY + 1) begin
        report_error($sformatf("first result %0d cycles after a probe whose match is in row 2b+1",
                               result_latency_max));
      end
    end

    // sustained traffic with results flowing
    stall_events = 0;
    measure_rate(600, 0, 1, 0, 0, 0, 0, "no matches", rate, results_per_tuple);
    worst_rate = rate;
    if (stall_events != 0) begin
      report_error($sformatf("%0d row reads held back with no match anywhere", stall_events));
    end
    measure_rate(400, 0, 1, 0, 10, 3, 0, "three matches every tenth tuple", rate, results_per_tuple);
    if (rate < worst_rate) begin
      worst_rate = rate;
    end
    measure_rate(400, 0, 1, 0, 40, SLOTS, 0, "sixteen matches every fortieth tuple", rate, results_per_tuple);
    if (rate < worst_rate) begin
      worst_rate = rate;
    end
    measure_rate(480, 0, 1, 0, 48, SLOTS, 1, "sixteen matches and an adjacent pair", rate, results_per_tuple);
    if (rate < worst_rate) begin
      worst_rate = rate;
    end
    measure_rate(1200, 10, 4, 3, 0, 0, 0, "mixed matches", rate, results_per_tuple);
    if (results_per_tuple < 0.2 || results_per_tuple > 0.5) begin
      report_error($sformatf("workload gives %0.3f results a tuple, outside 0.2 to 0.5", results_per_tuple));
    end
    if (rate < worst_rate) begin
      worst_rate = rate;
    end
    if (max_count_seen < SLOTS) begin
      report_error($sformatf("workload reached only %0d results for one tuple", max_count_seen));
    end
    $display("FIGURE part_tuples_per_cycle %0.4f", worst_rate);
  endtask

  // RANDOM TRAFFIC
  task automatic test_random();
    logic [31:0] window;
    logic [31:0] band;

    traffic_ts = $urandom();
    watermark = traffic_ts;
    for (int phase = 0; phase < 18; phase++) begin
      case ($urandom_range(3))
        0: window = 32'($urandom_range(40, 4));
        1: window = 32'($urandom_range(2000, 40));
        2: window = 32'($urandom_range(100000, 2000));
        default: window = 32'h4000_0000;
      endcase
      band = ($urandom_range(7) == 0) ? 32'hFFFF_FFFF : 32'($urandom_range(6));
      set_cfg(window, band);
      if ($urandom_range(2) == 0) begin
        clear_windows();
      end

      send_percent = $urandom_range(100, 40);
      res_hold_percent = $urandom_range(3) == 0 ? $urandom_range(80) : 0;
      done_hold_percent = $urandom_range(3) == 0 ? $urandom_range(80) : 0;
      queue_traffic(300, $urandom_range(60, 10), $urandom_range(12, 2),
                    (phase % 3 == 2) ? 32'h0100_0000 : $urandom_range(40, 1), $urandom_range(20));
    end
    wait_drained();
    send_percent = 100;
    res_hold_percent = 0;
    done_hold_percent = 0;
  endtask

  // END OF RUN
  task automatic finish_run();
    if (errors == 0) begin
      wait_cycles(50);
      if (disp_credits != DISP_CREDITS) begin
        report_error($sformatf("%0d dispatch credits not returned", DISP_CREDITS - disp_credits));
      end
      if (expected_counts.size() != 0 || expected_results.size() != 0) begin
        report_error("records or results still missing at the end");
      end
    end

    $display("tuples %0d, ticks %0d, completion records %0d, results %0d, largest count %0d, stall events %0d",
             tuples_sent, ticks_sent, done_seen, results_seen, max_count_seen, stall_events);
    $display("latency in cycles from dispatch: completion %0d to %0d, first result %0d to %0d",
             done_latency_min, done_latency_max, result_latency_min, result_latency_max);
    $display("cycles with a message waiting for a dispatch credit: %0d", credit_starved_cycles);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // RUN SELECTION
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("test %s, seed %0d, clock %0.3f ns", test_name, seed, period_ns);

    apply_reset(RESET_CYCLES + 4);
    wait_cycles(2);

    case (test_name)
      "bist": test_bist();
      "bist_walk": test_bist_walk();
      "matches": test_matches();
      "hazard": test_hazard();
      "limits": test_limits();
      "tick": test_tick();
      "credits": test_credits();
      "reset": test_reset();
      "workload": test_workload();
      "random": test_random();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase

    wait_drained();
    finish_run();
  end

endmodule
