`timescale 1ns / 1ps

module join_engine_tb;

  import join_pkg::*;
  import part_model_pkg::*;
  import join_model_pkg::*;
  import join_stim_pkg::*;

  // RESET LENGTHS AND BOUNDS
  localparam int RST_N_CYCLES = 16;
  localparam int HRESETN_CYCLES = 8;
  localparam real TRST_N_NS = 40.0;
  // Port windows of rst_n, in cycles of the reset (the first edge that samples rst_n low closes cycle 1) and in
  // cycles after it ends (the first edge that samples rst_n high closes cycle 1)
  localparam int POWER_UP_CYCLES = 5;       // rst_n low before any core output is defined
  localparam int RESET_STAGES = 3;          // synchronizer and its extra register, bypassed under INTSCAN
  localparam int PASS_W_SHUT = 3;           // pass_w_ready low from this cycle of the reset
  localparam int PASS_E_SHUT = 4;           // pass_e_valid low from this cycle until a new word
  localparam int TREADY_SHUT = 4;           // in_*_tready
  localparam int OUT_SHUT = 5;              // out_tvalid, until a new result
  localparam int PASS_W_OPEN = 4;           // pass_w_ready low until this many cycles after the reset
  localparam int HOLD_AFTER_RELEASE = 11;   // in_*_tready low until this many cycles after the reset
  localparam int QUIET_AFTER_ASSERT = 6;    // every port shut, and the segment ends
  localparam int APPLY_GAP = 8;             // handshake gap that marks an applied write
  localparam int APPLY_BOUND = 400;         // core cycles from a write to cfg_pending low
  localparam int AHB_WAIT_BOUND = 64;
  localparam int BIST_BOUND = 50000;
  localparam int PASS_LATENCY = 3;
  localparam int TMS_ABORT_CYCLES = 2700;   // from RUNBIST to the TAP reset, which stops partition 1's up(w0)

  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_INTSCAN = 4'h2;
  localparam logic [3:0] IR_RUNBIST = 4'h3;
  localparam logic [3:0] IR_BYPASS = 4'hF;
  localparam logic [31:0] IDCODE_VALUE = 32'h1000_1001;

  // CLOCKS AND RESETS
  real clk_period;
  logic clk;
  logic hclk;
  logic tck;
  logic rst_n;
  logic hresetn;
  logic trst_n;

  initial begin
    clk_period = 0.64;
    void'($value$plusargs("period_ns=%f", clk_period));
    clk = 0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    hclk = 0;
    #0.13;
    forever #0.5 hclk = ~hclk;
  end

  initial begin
    tck = 0;
    #3.7;
    forever #10.0 tck = ~tck;
  end

  // DUT PORTS
  logic [127:0] in_r_tdata;
  logic         in_r_tvalid;
  logic         in_r_tready;
  logic [127:0] in_s_tdata;
  logic         in_s_tvalid;
  logic         in_s_tready;
  logic [255:0] out_tdata;
  logic         out_tvalid;
  logic         out_tready;
  logic [511:0] pass_w_data;
  logic         pass_w_valid;
  logic         pass_w_ready;
  logic [511:0] pass_e_data;
  logic         pass_e_valid;
  logic         pass_e_ready;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         jtag_tms;
  logic         jtag_tdi;
  logic         jtag_tdo;
  logic [71:0]  scan_in;
  logic         scan_en;
  logic [71:0]  scan_out;

  join_engine dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .tck           (tck),
    .trst_n        (trst_n),
    .in_r_tdata    (in_r_tdata),
    .in_r_tvalid   (in_r_tvalid),
    .in_r_tready   (in_r_tready),
    .in_s_tdata    (in_s_tdata),
    .in_s_tvalid   (in_s_tvalid),
    .in_s_tready   (in_s_tready),
    .out_tdata     (out_tdata),
    .out_tvalid    (out_tvalid),
    .out_tready    (out_tready),
    .pass_w_data   (pass_w_data),
    .pass_w_valid  (pass_w_valid),
    .pass_w_ready  (pass_w_ready),
    .pass_e_data   (pass_e_data),
    .pass_e_valid  (pass_e_valid),
    .pass_e_ready  (pass_e_ready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .jtag_tms      (jtag_tms),
    .jtag_tdi      (jtag_tdi),
    .jtag_tdo      (jtag_tdo),
    .scan_in       (scan_in),
    .scan_en       (scan_en),
    .scan_out      (scan_out)
  );

  // Single slave on the bus, so the bus ready is the slave's own
  assign ahb_hready = ahb_hreadyout;

  // BENCH STATE
  typedef struct {
    logic [127:0] tuple;
    longint       not_before;
  } offer_t;

  typedef struct {
    result_t      data;
    longint       cycle;
  } observed_t;

  typedef struct {
    logic [11:0]  addr;
    logic [31:0]  value;
    longint       cycle;
  } write_t;

  typedef struct {
    logic [511:0] data;
    longint       cycle;
  } pass_word_t;

  string        test_name;
  int           errors;
  int           printed;
  bit           verbose;
  longint       cycle;
  join_model    model;
  join_model    alternative;

  offer_t       offers_r [$];
  offer_t       offers_s [$];
  arrival_t     batch_r [$];
  arrival_t     batch_s [$];
  int           accepted [2];
  longint       refused_total [2];
  longint       accepted_total [2];      // since the last rst_n, for the counters
  longint       last_handshake;
  longint       handshake_cycles [$];
  observed_t    observed [$];
  int           checked;
  longint       results_total;
  int           lost_results;
  write_t       pending_writes [$];

  int           ready_percent;
  bit           ready_plan [$];          // out_tready for the next cycles, ahead of ready_percent
  bit           out_record;              // log out_tready and the output handshake in every cycle
  bit           ready_log [$];
  bit           take_log [$];
  bit           out_excused;             // a datapath reset may drop out_tvalid
  bit           prev_out_stall;
  result_t      prev_out_data;
  bit           quiet_now;
  bit           held_now;
  bit           out_shut;
  bit           west_shut;
  bit           east_shut;
  int           rst_low_samples;
  int           rst_high_samples;
  bit           started;
  bit           powered;                 // rst_n has been low long enough for the outputs to be defined
  bit           bench_drives;            // off while random inputs stand in
  int           reset_shift;             // INTSCAN takes the synchronizer out of the core reset
  realtime      last_clk_rise;

  // Passing bus
  int           pass_valid_percent;
  int           pass_ready_percent;
  longint       pass_sent;
  longint       pass_received;
  longint       pass_total;               // since the last rst_n
  pass_word_t   pass_expected [$];
  bit           pass_exact;
  bit           pass_prev_stall;
  logic [511:0] pass_prev_data;
  logic [511:0] pass_next_word;

  // REPORTING
  function automatic void fail(string message);
    errors++;
    if (printed < 40) begin
      $display("ERROR %0t cycle %0d: %s", $realtime, cycle, message);
      printed++;
    end
  endfunction

  function automatic void note(string message);
    $display("NOTE cycle %0d: %s", cycle, message);
  endfunction

  // SCOREBOARD
  function automatic void score();
    if (alternative != null) return;
    while (checked < observed.size() && checked < model.expected.size()) begin
      if (observed[checked].data !== model.expected[checked].data) begin
        fail($sformatf("result %0d differs: got R %h S %h, expected R %h S %h (probe %s %0d)",
                       checked, observed[checked].data[127:0], observed[checked].data[255:128],
                       model.expected[checked].data[127:0], model.expected[checked].data[255:128],
                       model.expected[checked].stream ? "S" : "R", model.expected[checked].index));
      end
      checked++;
    end
    if (observed.size() > model.expected.size() && batch_r.size() == 0 && batch_s.size() == 0) begin
      fail($sformatf("result %0d not expected: R %h S %h", observed.size() - 1,
                     observed[observed.size() - 1].data[127:0], observed[observed.size() - 1].data[255:128]));
      observed.pop_back();
    end
  endfunction

  function automatic void dump_results();
    for (int i = 0; i < observed.size() || i < model.expected.size(); i++) begin
      if (i < observed.size()) $display("DUMP seen %0d cycle %0d R %h S %h", i, observed[i].cycle,
                                        observed[i].data[127:0], observed[i].data[255:128]);
      if (i < model.expected.size()) $display("DUMP want %0d probe %s %0d cycle %0d R %h S %h", i,
                                              model.expected[i].stream ? "S" : "R", model.expected[i].index,
                                              model.expected[i].cycle, model.expected[i].data[127:0],
                                              model.expected[i].data[255:128]);
    end
    foreach (model.merged[i]) begin
      $display("DUMP merged %0d %s %0d cycle %0d ts %h wm %h late %0d part %0d bucket %0d results %0d", i,
               model.merged[i].arrival.stream ? "S" : "R", model.merged[i].arrival.index,
               model.merged[i].arrival.cycle, model.merged[i].arrival.tuple[63:32], model.merged[i].watermark,
               model.merged[i].late, model.merged[i].partition, model.merged[i].bucket, model.merged[i].results);
    end
  endfunction

  // With two outcomes open, wait for the shorter list; the drain's tail covers the longer one
  function automatic int expected_total();
    if (alternative != null && alternative.expected.size() < model.expected.size()) return alternative.expected.size();
    return model.expected.size();
  endfunction

  function automatic void settle();
    model.merge_batch(batch_r, batch_s);
    if (alternative != null) begin
      alternative.merge_batch(batch_r, batch_s);
    end
    batch_r.delete();
    batch_s.delete();
    score();
  endfunction

  // A reset ends the segment: what left before it must be a prefix of the expected results.
  function automatic void end_segment(bit core);
    settle();
    if (model.expected.size() > checked) begin
      lost_results += model.expected.size() - checked;
    end
    model.expected.delete();
    model.merged.delete();
    observed.delete();
    checked = 0;
    alternative = null;
    if (core) begin
      model.reset_core();
      pending_writes.delete();
      accepted_total[0] = 0;
      accepted_total[1] = 0;
      results_total = 0;
      pass_total = 0;
    end else begin
      model.reset_datapath();
    end
    accepted[0] = 0;
    accepted[1] = 0;
  endfunction

  function automatic void apply_writes();
    settle();
    while (pending_writes.size() > 0) begin
      model.write_config(pending_writes[0].addr, pending_writes[0].value);
      if (alternative != null) begin
        alternative.write_config(pending_writes[0].addr, pending_writes[0].value);
      end
      pending_writes.pop_front();
    end
  endfunction

  function automatic void accept(bit stream, logic [127:0] tuple);
    arrival_t arrival;
    arrival.tuple = tuple;
    arrival.stream = stream;
    arrival.index = accepted[stream];
    arrival.cycle = cycle;
    accepted[stream]++;
    accepted_total[stream]++;
    if (stream) batch_s.push_back(arrival);
    else batch_r.push_back(arrival);
    handshake_cycles.push_back(cycle);
  endfunction

  // CORE-CLOCK MONITOR AND DRIVERS
  always @(posedge clk) begin
    bit r_take;
    bit s_take;
    bit out_take;
    bit pass_in_take;
    bit pass_out_take;

    cycle++;
    last_clk_rise = $realtime;
    if (rst_n === 1'b0) begin
      rst_low_samples++;
      rst_high_samples = 0;
    end else begin
      if (rst_low_samples > 0) rst_high_samples = 0;
      rst_low_samples = 0;
      rst_high_samples++;
    end
    if (rst_low_samples > POWER_UP_CYCLES) powered = 1;
    west_shut = powered && (rst_low_samples > PASS_W_SHUT - reset_shift ||
                            (rst_high_samples > 0 && rst_high_samples <= PASS_W_OPEN - reset_shift));
    east_shut = powered && (rst_low_samples > PASS_E_SHUT - reset_shift ||
                            (rst_high_samples > 0 && rst_high_samples <= PASS_W_OPEN + PASS_LATENCY - reset_shift));
    held_now = powered && (rst_low_samples > TREADY_SHUT - reset_shift ||
                           (rst_high_samples > 0 && rst_high_samples <= HOLD_AFTER_RELEASE - reset_shift));
    out_shut = powered && (rst_low_samples > OUT_SHUT - reset_shift ||
                           (rst_high_samples > 0 && rst_high_samples <= HOLD_AFTER_RELEASE - reset_shift));
    quiet_now = west_shut || east_shut;

    r_take = in_r_tvalid && in_r_tready === 1'b1;
    s_take = in_s_tvalid && in_s_tready === 1'b1;
    out_take = out_tvalid === 1'b1 && out_tready;
    pass_in_take = pass_w_valid && pass_w_ready === 1'b1;
    pass_out_take = pass_e_valid === 1'b1 && pass_e_ready;

    // The outputs hold their power-up state until the first reset has reached them
    if (!powered) begin
      r_take = 0;
      s_take = 0;
      out_take = 0;
    end

    // Ports shut in reset
    if (held_now && (in_r_tready !== 1'b0 || in_s_tready !== 1'b0)) begin
      fail($sformatf("input tready not low in reset (rst_n samples low %0d, high %0d)", rst_low_samples, rst_high_samples));
    end
    if (out_shut && out_tvalid !== 1'b0) begin
      fail($sformatf("out_tvalid not low in reset (rst_n samples low %0d, high %0d)", rst_low_samples, rst_high_samples));
    end
    if (west_shut && pass_w_ready !== 1'b0) begin
      fail($sformatf("pass_w_ready not low in reset (rst_n samples low %0d, high %0d)", rst_low_samples, rst_high_samples));
    end
    if (east_shut && pass_e_valid !== 1'b0) begin
      fail($sformatf("pass_e_valid not low in reset (rst_n samples low %0d, high %0d)", rst_low_samples, rst_high_samples));
    end
    if (!held_now && !quiet_now && !out_shut && powered && rst_n === 1'b1) begin
      if ($isunknown({in_r_tready, in_s_tready, out_tvalid, pass_w_ready, pass_e_valid})) begin
        fail("unknown handshake signal out of reset");
      end
    end

    // Segment end once the synchronized reset has surely acted
    if (started && rst_low_samples == QUIET_AFTER_ASSERT) begin
      end_segment(1);
      pass_expected.delete();
    end

    // Applied configuration
    if ((r_take || s_take) && pending_writes.size() > 0 && cycle - last_handshake - 1 >= APPLY_GAP) begin
      apply_writes();
    end

    // Refused offers
    if (started && in_r_tvalid && in_r_tready !== 1'b1) begin
      refused_total[0]++;
      model.refuse(0, cycle);
      if (alternative != null) alternative.refuse(0, cycle);
    end
    if (started && in_s_tvalid && in_s_tready !== 1'b1) begin
      refused_total[1]++;
      model.refuse(1, cycle);
      if (alternative != null) alternative.refuse(1, cycle);
    end

    // Input handshakes
    if (r_take) begin
      accept(0, in_r_tdata);
      void'(offers_r.pop_front());
    end
    if (s_take) begin
      accept(1, in_s_tdata);
      void'(offers_s.pop_front());
    end
    if (r_take || s_take) last_handshake = cycle;

    // Output handshakes and stability
    if (out_take) begin
      observed.push_back('{data: out_tdata, cycle: cycle});
      results_total++;
      score();
    end
    if (prev_out_stall && !out_excused && !quiet_now && rst_n === 1'b1) begin
      if (out_tvalid !== 1'b1) fail("out_tvalid fell before the handshake");
      else if (out_tdata !== prev_out_data) fail("out_tdata changed before the handshake");
    end
    prev_out_stall = powered && out_tvalid === 1'b1 && !out_tready;
    if (out_record) begin
      ready_log.push_back(out_tready);
      take_log.push_back(out_take);
    end
    prev_out_data = out_tdata;

    // Passing bus
    if (!started) begin
      pass_in_take = 0;
      pass_out_take = 0;
    end
    if (pass_in_take) begin
      pass_expected.push_back('{data: pass_w_data, cycle: cycle});
      pass_sent++;
    end
    if (pass_out_take) begin
      pass_received++;
      pass_total++;
      if (pass_expected.size() == 0) begin
        fail("passing bus word out of nothing");
      end else begin
        if (pass_e_data !== pass_expected[0].data) fail("passing bus word differs or out of order");
        if (pass_exact && cycle - pass_expected[0].cycle != PASS_LATENCY) begin
          fail($sformatf("passing bus latency %0d cycles", cycle - pass_expected[0].cycle));
        end
        void'(pass_expected.pop_front());
      end
    end
    if (pass_exact && pass_w_valid && pass_w_ready !== 1'b1 && !quiet_now) begin
      fail("pass_w_ready low without backpressure");
    end
    if (pass_prev_stall && !quiet_now && rst_n === 1'b1) begin
      if (pass_e_valid !== 1'b1 || pass_e_data !== pass_prev_data) fail("pass_e word changed before the handshake");
    end
    pass_prev_stall = powered && pass_e_valid === 1'b1 && !pass_e_ready;
    pass_prev_data = pass_e_data;

    // NEXT INPUTS
    if (bench_drives) begin
      if (offers_r.size() > 0 && offers_r[0].not_before <= cycle + 1) begin
        in_r_tvalid <= 1'b1;
        in_r_tdata <= offers_r[0].tuple;
      end else begin
        in_r_tvalid <= 1'b0;
      end
      if (offers_s.size() > 0 && offers_s[0].not_before <= cycle + 1) begin
        in_s_tvalid <= 1'b1;
        in_s_tdata <= offers_s[0].tuple;
      end else begin
        in_s_tvalid <= 1'b0;
      end
      if (ready_plan.size() > 0) out_tready <= ready_plan.pop_front();
      else out_tready <= ($urandom_range(0, 99) < ready_percent);

      if (pass_in_take || !pass_w_valid) begin
        if ($urandom_range(0, 99) < pass_valid_percent) begin
          pass_next_word = {$urandom, $urandom, $urandom, $urandom, 384'(pass_sent + 1) ^ {12{$urandom}}};
          pass_w_valid <= 1'b1;
          pass_w_data <= pass_next_word;
        end else begin
          pass_w_valid <= 1'b0;
        end
      end
      pass_e_ready <= ($urandom_range(0, 99) < pass_ready_percent);
    end
  end

  function automatic void start_checking();
    started = 1;
    end_segment(1);
    pass_expected.delete();
    pass_sent = 0;
    pass_received = 0;
    pass_total = 0;
    handshake_cycles.delete();
  endfunction

  // WAITING
  task automatic core_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic hclk_cycles(int count);
    repeat (count) @(negedge hclk);
  endtask

  function automatic void offer(bit stream, logic [127:0] tuple, longint not_before = 0);
    if (stream) offers_s.push_back('{tuple: tuple, not_before: not_before});
    else offers_r.push_back('{tuple: tuple, not_before: not_before});
  endfunction

  function automatic void offer_all(tuple_queue_t r_tuples, tuple_queue_t s_tuples, longint not_before = 0);
    foreach (r_tuples[i]) offer(0, r_tuples[i], not_before);
    foreach (s_tuples[i]) offer(1, s_tuples[i], not_before);
  endfunction

  task automatic wait_offers(int bound = 200000);
    int waited;
    waited = 0;
    while ((offers_r.size() > 0 || offers_s.size() > 0) && waited < bound) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= bound) fail($sformatf("inputs not taken: %0d R and %0d S left", offers_r.size(), offers_s.size()));
  endtask

  // Every offer taken, the batch merged, and every expected result seen with nothing extra.
  task automatic drain(int bound = 4000, bit check_watermark = 1);
    int idle;
    longint seen;
    logic [31:0] watermark;
    bit error;
    wait_offers();
    core_cycles(4);
    settle();
    idle = 0;
    seen = observed.size();
    while (idle < bound && observed.size() < expected_total()) begin
      @(posedge clk);
      if (observed.size() != seen) begin
        idle = 0;
        seen = observed.size();
      end else begin
        idle++;
      end
    end
    core_cycles(60);
    score();
    if (verbose) dump_results();
    if (check_watermark) begin
      ahb_read(ADDR_WATERMARK, watermark, error);
      if (!error && watermark !== model.watermark) begin
        fail($sformatf("watermark %h after the drain, model %h: tuples left inside", watermark, model.watermark));
      end
    end
    if (alternative == null && observed.size() < model.expected.size()) begin
      fail($sformatf("%0d of %0d results missing", model.expected.size() - observed.size(), model.expected.size()));
    end
  endtask

  // AHB-LITE MASTER
  typedef struct {
    bit           write;
    logic [11:0]  addr;
    logic [31:0]  wdata;
    logic [31:0]  rdata;
    bit           error;
    longint       done_cycle;
  } ahb_op_t;

  task automatic ahb_idle();
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b0;
    ahb_haddr <= '0;
  endtask

  // Transfers go back to back: the next address phase overlaps the current data phase. The master drives
  // and samples at the falling edge, half a cycle from the slave's edge, so no simulator can reorder the two.
  task automatic ahb_run(ref ahb_op_t ops [$], input bit at_edge = 0);
    int address;
    int data;
    int waited;
    bit address_valid;
    logic ready;
    logic [31:0] rdata;
    logic resp;

    if (!at_edge) @(negedge hclk);
    address = 0;
    data = -1;
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= ops[0].write;
    ahb_haddr <= ops[0].addr;
    address_valid = 1;
    ready = ahb_hreadyout;
    rdata = ahb_hrdata;
    resp = ahb_hresp;
    waited = 0;
    forever begin
      @(negedge hclk);
      if (ready === 1'b1) begin
        waited = 0;
        if (data >= 0) begin
          ops[data].rdata = rdata;
          ops[data].error = resp;
          ops[data].done_cycle = cycle;
          if (verbose) begin
            note($sformatf("AHB %s 0x%03h wdata %h rdata %h resp %0d", ops[data].write ? "write" : "read",
                           ops[data].addr, ops[data].wdata, rdata, resp));
          end
        end
        data = address_valid ? address : -1;
        if (data >= 0) begin
          ahb_hwdata <= ops[data].wdata;
          address++;
        end
        if (address < ops.size()) begin
          ahb_hsel <= 1'b1;
          ahb_htrans <= 2'b10;
          ahb_hwrite <= ops[address].write;
          ahb_haddr <= ops[address].addr;
          address_valid = 1;
        end else begin
          ahb_idle();
          address_valid = 0;
        end
        if (data < 0) break;
      end else begin
        waited++;
        if (waited > AHB_WAIT_BOUND) begin
          fail("AHB transfer hangs");
          ahb_idle();
          break;
        end
      end
      ready = ahb_hreadyout;
      rdata = ahb_hrdata;
      resp = ahb_hresp;
    end
  endtask

  task automatic ahb_write(logic [11:0] addr, logic [31:0] value, output bit error);
    ahb_op_t ops [$];
    ops.push_back('{write: 1, addr: addr, wdata: value, rdata: 0, error: 0, done_cycle: 0});
    ahb_run(ops);
    error = ops[0].error;
  endtask

  task automatic ahb_read(logic [11:0] addr, output logic [31:0] value, output bit error);
    ahb_op_t ops [$];
    ops.push_back('{write: 0, addr: addr, wdata: 0, rdata: 0, error: 0, done_cycle: 0});
    ahb_run(ops);
    value = ops[0].rdata;
    error = ops[0].error;
  endtask

  task automatic expect_read(logic [11:0] addr, logic [31:0] value, string what);
    logic [31:0] data;
    bit error;
    ahb_read(addr, data, error);
    if (error) fail($sformatf("%s: read of 0x%03h got ERROR", what, addr));
    else if (data !== value) fail($sformatf("%s: read of 0x%03h gave %h, expected %h", what, addr, data, value));
  endtask

  task automatic read_status(output logic [31:0] status);
    bit error;
    ahb_read(ADDR_STATUS, status, error);
    if (error) fail("STATUS read got ERROR");
  endtask

  // A configuration write that the core applies at its next drained cycle.
  task automatic config_write(logic [11:0] addr, logic [31:0] value, bit wait_applied = 1);
    bit error;
    logic [31:0] status;
    longint start;
    ahb_write(addr, value, error);
    if (error) begin
      fail($sformatf("configuration write of 0x%03h got ERROR", addr));
      return;
    end
    pending_writes.push_back('{addr: addr, value: value, cycle: cycle});
    if (verbose) note($sformatf("configuration write 0x%03h = %h", addr, value));
    if (!wait_applied) return;
    start = cycle;
    do begin
      read_status(status);
    end while (status[0] && cycle - start < APPLY_BOUND);
    if (status[0]) fail($sformatf("configuration write of 0x%03h still pending after %0d cycles", addr, cycle - start));
  endtask

  // Writes while the inputs are idle are applied before the next tuple, so the model takes them now.
  task automatic config_idle(logic [11:0] addr, logic [31:0] value);
    config_write(addr, value, 1);
    apply_writes();
  endtask

  // The passing bus is stopped first, since every counter is read at its own snapshot
  task automatic check_counters(string what);
    logic [31:0] value;
    bit error;
    int pass_percent;
    pass_percent = pass_valid_percent;
    pass_valid_percent = 0;
    core_cycles(12);
    expect_read(ADDR_CNT_IN_R, 32'(accepted_total[0]), {what, " CNT_IN_R"});
    expect_read(ADDR_CNT_IN_S, 32'(accepted_total[1]), {what, " CNT_IN_S"});
    expect_read(ADDR_CNT_RESULTS, 32'(results_total), {what, " CNT_RESULTS"});
    expect_read(ADDR_CNT_LATE, 32'(model.late_count), {what, " CNT_LATE"});
    expect_read(ADDR_WATERMARK, model.watermark, {what, " WATERMARK"});
    expect_read(ADDR_CNT_PASS, 32'(pass_total), {what, " CNT_PASS"});
    // With no result since the core reset no match buffer can have filled, so no row read was held back
    ahb_read(ADDR_CNT_STALL, value, error);
    if (error) fail({what, " CNT_STALL read got ERROR"});
    else if (results_total == 0 && value !== 32'h0) fail($sformatf("%s CNT_STALL %0d without any result", what, value));
    pass_valid_percent = pass_percent;
  endtask

  // JTAG
  real update_ir_time;
  real capture_dr_time;
  bit tap_idle;                           // Run-Test/Idle, else Test-Logic-Reset

  task automatic tap_leave_reset();
    bit tdo;
    if (!tap_idle) begin
      @(negedge tck);
      jtag_tms <= 1'b0;
      @(posedge tck);
      tap_idle = 1;
    end
  endtask

  task automatic tap_step(bit tms, bit tdi, output bit tdo);
    @(negedge tck);
    jtag_tms <= tms;
    jtag_tdi <= tdi;
    @(posedge tck);
    tdo = jtag_tdo;
  endtask

  task automatic tap_reset();
    bit tdo;
    repeat (5) tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    tap_idle = 1;
  endtask

  // From Run-Test/Idle to Run-Test/Idle
  task automatic tap_ir(logic [3:0] code, output logic [3:0] captured);
    bit tdo;
    tap_leave_reset();
    tap_step(1, 0, tdo);
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    tap_step(0, 0, tdo);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], tdo);
      captured[i] = tdo;
    end
    tap_step(1, 0, tdo);
    update_ir_time = $realtime + 10.0;
    tap_step(0, 0, tdo);
  endtask

  task automatic tap_dr(int length, logic [63:0] data_in, output logic [63:0] data_out);
    bit tdo;
    tap_leave_reset();
    data_out = '0;
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    capture_dr_time = $realtime;
    tap_step(0, 0, tdo);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
  endtask

  task automatic tap_instruction(logic [3:0] code);
    logic [3:0] captured;
    tap_ir(code, captured);
    if (captured !== 4'b0001) fail($sformatf("Capture-IR gave %b", captured));
  endtask

  task automatic check_idcode(string what);
    logic [63:0] value;
    tap_dr(32, 64'h0, value);
    if (value[31:0] !== IDCODE_VALUE) fail($sformatf("%s: IDCODE %h", what, value[31:0]));
  endtask

  task automatic check_bypass(string what);
    logic [63:0] value;
    tap_dr(9, 64'h1B5, value);
    if (value[8:0] !== 9'h16A) fail($sformatf("%s: BYPASS gave %h", what, value[8:0]));
  endtask

  // Polls the done bit, which is shifted out first, and times it from Update-IR.
  task automatic bist_wait(output logic [8:0] result, output longint cycles_taken);
    bit tdo;
    logic [63:0] value;
    real started_at;
    bit done;
    tap_leave_reset();
    started_at = update_ir_time;
    cycles_taken = -1;
    forever begin
      tap_step(1, 0, tdo);
      tap_step(0, 0, tdo);
      tap_step(0, 0, tdo);
      capture_dr_time = $realtime;
      tap_step(1, 0, tdo);
      done = tdo;
      tap_step(1, 0, tdo);
      if (done) break;
      if (($realtime - started_at) / clk_period > BIST_BOUND) begin
        fail("BIST not done within its bound");
        break;
      end
    end
    tap_step(0, 0, tdo);
    cycles_taken = longint'(((capture_dr_time - started_at) / clk_period) + 0.999);
    tap_dr(9, 64'h0, value);
    result = value[8:0];
  endtask

  // RESET SEQUENCES
  // Resets and the AHB master change on falling edges, half a cycle from the edges that sample them
  task automatic core_reset(int length = RST_N_CYCLES);
    @(negedge clk);
    rst_n <= 1'b0;
    repeat (length) @(negedge clk);
    rst_n <= 1'b1;
  endtask

  task automatic fabric_reset(int length = HRESETN_CYCLES);
    @(negedge hclk);
    hresetn <= 1'b0;
    hclk_cycles(length);
    hresetn <= 1'b1;
  endtask

  task automatic tap_trst();
    trst_n = 1'b0;
    jtag_tms <= 1'b1;
    tap_idle = 0;
    #(TRST_N_NS);
    trst_n = 1'b1;
  endtask

  task automatic reset_all();
    fork
      core_reset();
      fabric_reset();
      tap_trst();
    join
    core_cycles(4);
  endtask

  task automatic traffic_idle();
    pass_valid_percent = 0;
  endtask

  // SUSTAINED WORKLOAD
  // Rate over the run without its first and last 32 cycles, the ingress fill and the tail
  function automatic real throughput(longint from_cycle, longint to_cycle = -1);
    longint first;
    longint last;
    int count;
    first = -1;
    last = -1;
    count = 0;
    foreach (handshake_cycles[i]) begin
      if (handshake_cycles[i] >= from_cycle && (to_cycle < 0 || handshake_cycles[i] <= to_cycle)) begin
        if (first < 0) first = handshake_cycles[i];
        last = handshake_cycles[i];
      end
    end
    first += 32;
    last -= 32;
    if (last <= first) return 0.0;
    foreach (handshake_cycles[i]) begin
      if (handshake_cycles[i] >= first && handshake_cycles[i] <= last) count++;
    end
    return real'(count) / real'(last - first + 1);
  endfunction

  function automatic void result_mix(string what, int from_merged = 0);
    int histogram [int];
    int results;
    int tuples;
    results = 0;
    tuples = 0;
    for (int i = from_merged; i < model.merged.size(); i++) begin
      histogram[model.merged[i].results]++;
      results += model.merged[i].results;
      tuples++;
    end
    $display("NOTE %s: %0d tuples, %0d results, %0.3f results a tuple", what, tuples, results,
             tuples ? real'(results) / real'(tuples) : 0.0);
    foreach (histogram[count]) begin
      if (count > 1) $display("NOTE %s: %0d tuples with %0d results", what, histogram[count], count);
    end
  endfunction

  task automatic test_workload();
    workload load;
    longint from_cycle;
    real rate;
    load = new();
    load.build(8000, 32'h0000_2000, 32'h0, 32'h1000_0000);
    from_cycle = cycle;
    offer_all(load.r_tuples, load.s_tuples);
    drain();
    rate = throughput(from_cycle);
    result_mix("workload");
    note($sformatf("workload: R refused in %0d cycles, S in %0d", refused_total[0], refused_total[1]));
    if (load.adjacent_pairs == 0) fail("workload has no adjacent matching tuples");
    $display("FIGURE tuples_per_cycle %0.3f", rate);
    if (rate < 2.0) fail($sformatf("sustained workload took %0.3f tuples a cycle", rate));
    check_counters("after the workload");
  endtask

  // UNIFORM KEYS
  task automatic test_uniform();
    tuple_queue_t r_tuples;
    tuple_queue_t s_tuples;
    longint from_cycle;
    real rate;
    uniform_streams(4000, 32'h0000_3000, 16384, 32'h2000_0000, r_tuples, s_tuples);
    from_cycle = cycle;
    offer_all(r_tuples, s_tuples);
    drain();
    rate = throughput(from_cycle);
    result_mix("uniform");
    note($sformatf("uniform: R refused in %0d cycles, S in %0d", refused_total[0], refused_total[1]));
    $display("FIGURE uniform_tuples_per_cycle %0.3f", rate);

    // Backpressure on the output
    ready_percent = 60;
    uniform_streams(2000, 32'h0000_5000, 2048, 32'h2100_0000, r_tuples, s_tuples);
    offer_all(r_tuples, s_tuples);
    drain(8000);
    ready_percent = 100;
    check_counters("after uniform keys");
  endtask

  // LATENCY
  function automatic longint first_latency(bit stream, int index);
    for (int i = 0; i < model.expected.size() && i < observed.size(); i++) begin
      if (model.expected[i].stream == stream && model.expected[i].index == index) begin
        return observed[i].cycle - model.expected[i].cycle;
      end
    end
    return -1;
  endfunction

  task automatic test_latency();
    key_source keys;
    logic [31:0] ts;
    logic [31:0] key [4];
    int probes [$];
    longint worst_both;
    longint worst_half;
    longint worst_idle;
    longint worst_after;
    longint start;
    longint latency;
    int base;

    keys = new(32'h0, 500);
    ts = 32'h0000_0100;

    // Stored S entries, one per partition
    foreach (key[p]) begin
      key[p] = keys.fresh(2'(p));
      offer(1, make_tuple(key[p], ts, 0, 32'hA000_0000 + p));
      ts++;
    end
    drain();

    // Both streams flowing with balanced keys, one probe every 48 cycles
    base = accepted[0];
    for (int i = 0; i < 400; i++) begin
      bit probe;
      probe = (i % 48 == 20);
      offer(0, make_tuple(probe ? key[i % 4] : keys.fresh(2'(i)), ts, 0, 32'hA100_0000 + i));
      if (probe) probes.push_back(base + i);
      offer(1, make_tuple(keys.fresh(2'(i + 2)), ts + 1, 0, 32'hA200_0000 + i));
      ts += 2;
    end
    drain();
    worst_both = 0;
    foreach (probes[i]) begin
      latency = first_latency(0, probes[i]);
      if (latency < 0) fail($sformatf("latency probe R %0d has no result", probes[i]));
      else if (latency > worst_both) worst_both = latency;
    end
    note($sformatf("latency with both streams flowing: %0d cycles", worst_both));

    // Both streams at half rate, which leaves the partitions idle half the time
    probes.delete();
    base = accepted[0];
    start = cycle + 4;
    for (int i = 0; i < 200; i++) begin
      bit probe;
      probe = (i % 24 == 10);
      offer(0, make_tuple(probe ? key[i % 4] : keys.fresh(2'(i)), ts, 0, 32'hA500_0000 + i), start + 2 * i);
      if (probe) probes.push_back(base + i);
      offer(1, make_tuple(keys.fresh(2'(i + 2)), ts + 1, 0, 32'hA600_0000 + i), start + 2 * i);
      ts += 2;
    end
    drain();
    worst_half = 0;
    foreach (probes[i]) begin
      latency = first_latency(0, probes[i]);
      if (latency < 0) fail($sformatf("latency probe R %0d has no result", probes[i]));
      else if (latency > worst_half) worst_half = latency;
    end
    note($sformatf("latency with both streams at half rate: %0d cycles", worst_half));
    if (worst_half > worst_both) worst_both = worst_half;

    // Other stream idle, once long silent and once just after its last handshake
    probes.delete();
    worst_idle = 0;
    for (int i = 0; i < 8; i++) begin
      longint at;
      core_cycles(40);
      at = cycle + 2;
      if (i % 2) begin
        offer(1, make_tuple(keys.any(), ts, 0, 32'hA300_0000 + i), at);
        ts++;
        at++;
      end
      probes.push_back(accepted[0] + offers_r.size());
      offer(0, make_tuple(key[i % 4], ts, 0, 32'hA400_0000 + i), at);
      ts++;
      drain();
    end
    foreach (probes[i]) begin
      latency = first_latency(0, probes[i]);
      if (latency < 0) fail($sformatf("latency probe R %0d has no result", probes[i]));
      else if (latency > worst_idle) worst_idle = latency;
    end
    note($sformatf("latency with the other stream idle: %0d cycles", worst_idle));

    // Other stream's last tuple one cycle after the probe with an earlier timestamp, so that the merge waits
    // for it and then for the quiet time that it starts. Fillers move the bucket's pointer so that the stored
    // match lies in row 2b for the first four probes and in row 2b+1 for the last four.
    worst_after = 0;
    for (int i = 0; i < 8; i++) begin
      logic [1:0] partition;
      logic [6:0] bucket;
      logic [31:0] probe_key;
      bit upper_row;
      longint at;
      int probe;
      int slot;
      part_model target;
      partition = 2'(i % 4);
      bucket = 7'(40 + 3 * i);
      upper_row = i >= 4;
      probe_key = placed_key(partition, bucket, 7'(96 + i));
      target = model.part[partition];
      slot = target.pointer[part_model_pkg::BUCKETS + bucket];
      for (int filler = 0; (slot >= MODEL_LANES) != upper_row; filler++) begin
        offer(1, make_tuple(placed_key(partition, bucket, 7'(64 + filler)), ts, 0, 32'hA700_0000 + 32 * i + filler));
        ts++;
        slot = (slot + 1) % (2 * MODEL_LANES);
      end
      offer(1, make_tuple(probe_key, ts, 0, 32'hA800_0000 + i));
      ts++;
      drain();
      core_cycles(40);
      at = cycle + 2;
      probe = accepted[0] + offers_r.size();
      offer(0, make_tuple(probe_key, ts + 1, 0, 32'hA900_0000 + i), at);
      offer(1, make_tuple(keys.any(), ts, 0, 32'hAA00_0000 + i), at + 1);
      ts += 2;
      drain();
      latency = first_latency(0, probe);
      if (latency < 0) fail($sformatf("latency probe R %0d has no result", probe));
      else begin
        note($sformatf("latency with the other stream's last tuple one cycle later and earlier, first match in row 2b%s: %0d cycles",
                       upper_row ? "+1" : "", latency));
        if (latency > worst_after) worst_after = latency;
      end
    end
    note($sformatf("latency with the other stream's last tuple one cycle later and earlier: %0d cycles", worst_after));

    latency = (worst_both > worst_idle) ? worst_both : worst_idle;
    if (worst_after > latency) latency = worst_after;
    $display("FIGURE first_result_cycles %0d", latency);
    if (latency > 24) fail($sformatf("first result after %0d cycles", latency));
  endtask

  // PASSING BUS
  task automatic test_pass();
    pass_exact = 1;
    pass_ready_percent = 100;
    pass_valid_percent = 100;
    core_cycles(400);
    pass_valid_percent = 70;
    core_cycles(400);
    pass_valid_percent = 0;
    core_cycles(10);
    pass_exact = 0;

    for (int round = 0; round < 4; round++) begin
      pass_valid_percent = 50 + 15 * round;
      pass_ready_percent = 90 - 20 * round;
      core_cycles(600);
    end
    pass_ready_percent = 0;
    pass_valid_percent = 100;
    core_cycles(40);
    if (pass_w_ready !== 1'b0) fail("pass_w_ready high with the east end stalled for 40 cycles");
    pass_valid_percent = 0;
    pass_ready_percent = 100;
    core_cycles(20);
    if (pass_expected.size() != 0) fail($sformatf("%0d passing-bus words lost", pass_expected.size()));
    if (pass_sent != pass_received) fail("passing bus sent and received counts differ");
    note($sformatf("passing bus: %0d words", pass_received));
    check_counters("after the passing bus");

    pass_reset_case();
    check_counters("after rst_n on the passing bus");
  endtask

  // rst_n alone at its minimum length, with a word offered in every cycle and pass_e always ready. Both ends
  // must shut and open at exactly their edges, so that a west stage one cycle out of step with the others
  // fails here, and the word taken in the first open cycle must leave pass_e three cycles later.
  task automatic pass_reset_case();
    logic [511:0] first_word;
    pass_exact = 0;
    pass_ready_percent = 100;
    pass_valid_percent = 100;
    core_cycles(20);
    @(negedge clk);
    rst_n <= 1'b0;
    for (int n = 1; n <= RST_N_CYCLES + PASS_W_OPEN + PASS_LATENCY + 3; n++) begin
      int after;
      bit west_open;
      bit east_shut;
      @(posedge clk);
      after = n - RST_N_CYCLES;
      west_open = (n <= PASS_W_SHUT) || (after > PASS_W_OPEN);
      east_shut = (n > PASS_E_SHUT) && (after <= PASS_W_OPEN + PASS_LATENCY);
      if (pass_w_valid !== 1'b1) fail($sformatf("bench offers no passing-bus word at edge %0d of the reset case", n));
      if (pass_w_ready !== west_open) begin
        fail($sformatf("pass_w_ready %b at %s edge %0d of rst_n, expected %b", pass_w_ready,
                       (after > 0) ? "the high" : "the low", (after > 0) ? after : n, west_open));
      end
      if (east_shut && pass_e_valid !== 1'b0) begin
        fail($sformatf("pass_e_valid %b at %s edge %0d of rst_n, expected 0", pass_e_valid,
                       (after > 0) ? "the high" : "the low", (after > 0) ? after : n));
      end
      if (n == PASS_E_SHUT && pass_e_valid !== 1'b1) fail("pass_e_valid low before the reset reaches the east stage");
      if (after == PASS_W_OPEN + 1) first_word = pass_w_data;
      if (after == PASS_W_OPEN + 1 + PASS_LATENCY) begin
        if (pass_e_valid !== 1'b1) fail("word taken in the first open cycle is not on pass_e three cycles later");
        else if (pass_e_data !== first_word) fail("pass_e carries another word than the one taken in the first open cycle");
      end
      if (n == RST_N_CYCLES) begin
        @(negedge clk);
        rst_n <= 1'b1;
      end
    end
    pass_valid_percent = 0;
    core_cycles(20);
    if (pass_expected.size() != 0) fail($sformatf("%0d passing-bus words lost after the reset", pass_expected.size()));
  endtask

  // RUNBIST
  task automatic run_bist(output logic [8:0] result, output longint cycles_taken);
    tap_instruction(IR_RUNBIST);
    bist_wait(result, cycles_taken);
  endtask

  task automatic check_bist_result(logic [8:0] result, string what);
    if (result[0] !== 1'b1) fail($sformatf("%s: BIST not done (%b)", what, result));
    else if (result[1] !== 1'b0) fail($sformatf("%s: BIST failed at macro %0d", what, result[8:2]));
  endtask

  task automatic test_bist();
    logic [3:0] captured;
    logic [8:0] result;
    logic [31:0] status;
    longint cycles_taken;
    logic [63:0] value;

    // IDCODE from Test-Logic-Reset, then by instruction
    tap_reset();
    check_idcode("after trst_n");
    tap_instruction(IR_IDCODE);
    check_idcode("IDCODE instruction");
    tap_instruction(IR_BYPASS);
    check_bypass("BYPASS");
    tap_instruction(4'h5);
    check_bypass("unused code");
    tap_instruction(IR_IDCODE);

    // Full run with the passing bus busy
    pass_valid_percent = 60;
    pass_ready_percent = 80;
    tap_instruction(IR_RUNBIST);
    fork
      bist_wait(result, cycles_taken);
      begin
        core_cycles(200);
        read_status(status);
        if (status[2] !== 1'b1) fail("STATUS.bist_running low while BIST runs");
        if (in_r_tready !== 1'b0 || in_s_tready !== 1'b0) fail("input tready high while BIST runs");
        expect_read(ADDR_CNT_IN_R, 32'(accepted_total[0]), "counter read during BIST");
      end
    join
    check_bist_result(result, "RUNBIST");
    $display("FIGURE bist_cycles %0d", cycles_taken);
    if (cycles_taken >= 50000) fail($sformatf("BIST took %0d cycles", cycles_taken));

    // The result holds while RUNBIST stays current
    tap_dr(9, 64'h0, value);
    if (value[8:0] !== result) fail("BIST result changed after done");
    tap_instruction(IR_IDCODE);
    check_idcode("after RUNBIST");
    pass_valid_percent = 0;
    core_cycles(40);
    end_segment(0);

    // Traffic after BIST
    traffic_burst(600, 32'h0000_4000, 32'h3000_0000);
    check_counters("after BIST");
  endtask

  // The run names macro models stuck at 1 in bit 0 (+sram_fault) and the number that RUNBIST must report
  // (+fail_macro). The whole register is checked, while RUNBIST stays current and after it is left.
  task automatic test_bist_fault();
    int expected_macro;
    logic [8:0] expected;
    logic [8:0] result;
    logic [31:0] status;
    logic [63:0] value;
    longint cycles_taken;

    if (!$value$plusargs("fail_macro=%d", expected_macro) || !$test$plusargs("sram_fault=")) begin
      fail("bist_fault needs +sram_fault and +fail_macro");
      return;
    end
    expected = {7'(expected_macro), 2'b11};

    tap_reset();
    tap_instruction(IR_RUNBIST);
    tap_dr(9, 64'h0, value);
    if (value[0] !== 1'b0) fail("BIST result reads done at the start of a run");
    bist_wait(result, cycles_taken);
    if (result !== expected) begin
      fail($sformatf("RUNBIST with a stuck macro gave done %b fail %b macro %0d, expected macro %0d",
                     result[0], result[1], result[8:2], expected_macro));
    end
    tap_dr(9, 64'h0, value);
    if (value[8:0] !== result) fail("BIST result changed after done");
    tap_instruction(IR_IDCODE);
    core_cycles(20);
    read_status(status);
    if (status[2] !== 1'b0) fail("STATUS.bist_running high after RUNBIST was left");
    note($sformatf("RUNBIST reported macro %0d after %0d cycles", result[8:2], cycles_taken));
  endtask

  task automatic traffic_burst(int count, logic [31:0] ts_base, int payload_base, longint not_before = 0);
    workload load;
    load = new();
    load.build(count, ts_base, model.seed, payload_base);
    offer_all(load.r_tuples, load.s_tuples, not_before);
    drain();
  endtask

  // RESULTS AT THE BIST START
  // A burst waits whole in the egress behind a stopped output, and the output is released as RUNBIST enters
  // Update-IR. Results then leave in every cycle until the datapath reset closes the output, and the last one
  // leaves at the reset's first edge. Every handshake, that one included, must be in the counters.
  task automatic results_at_bist_start(logic [31:0] ts, int payload_base);
    key_source keys;
    logic [31:0] key [4];
    logic [31:0] status;
    logic [11:0] counter_address [4];
    string counter_name [4];
    logic [31:0] counter_before [4];
    logic [31:0] counter_after;
    longint bench_before [4];
    longint bench_after [4];
    bit error;
    int first;
    int waited;
    int left;
    bit tdo;

    counter_address = '{ADDR_CNT_IN_R, ADDR_CNT_IN_S, ADDR_CNT_RESULTS, ADDR_CNT_PASS};
    counter_name = '{"CNT_IN_R", "CNT_IN_S", "CNT_RESULTS", "CNT_PASS"};

    keys = new(model.seed, 32'hD000_0000);
    foreach (key[p]) begin
      key[p] = keys.fresh(2'(p));
      for (int i = 0; i < 16; i++) offer(1, make_tuple(key[p], ts + 16 * p + i, 0, payload_base + 16 * p + i));
    end
    drain();
    ready_percent = 0;
    result_burst(key, ts + 32'h100, payload_base + 32'h100);
    core_cycles(600);
    if (out_tvalid !== 1'b1) fail("BIST start: no result offered with a burst waiting");

    // Counters with every port still
    bench_before = '{accepted_total[0], accepted_total[1], results_total, pass_total};
    foreach (counter_address[i]) begin
      ahb_read(counter_address[i], counter_before[i], error);
      if (error) fail($sformatf("BIST start: read of %s got ERROR", counter_name[i]));
    end
    pass_valid_percent = 60;

    // RUNBIST shifted in, and out_tready high from the edge that enters Update-IR
    tap_leave_reset();
    tap_step(1, 0, tdo);
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    tap_step(0, 0, tdo);
    for (int i = 0; i < 4; i++) tap_step(i == 3, IR_RUNBIST[i], tdo);
    tap_step(1, 0, tdo);
    first = observed.size();
    out_excused = 1;
    ready_percent = 100;
    tap_step(0, 0, tdo);

    waited = 0;
    while (out_tvalid === 1'b1 && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    left = observed.size() - first;
    note($sformatf("BIST start: %0d of %0d results left before the output closed", left, BURST_RESULTS));
    if (left == 0 || left >= BURST_RESULTS) begin
      fail($sformatf("BIST start: %0d results left before the output closed, expected 1 to %0d", left,
                     BURST_RESULTS - 1));
    end
    for (int i = first + 1; i < observed.size(); i++) begin
      if (observed[i].cycle != observed[i - 1].cycle + 1) begin
        fail($sformatf("BIST start: result %0d left %0d cycles after the one before", i - first,
                       observed[i].cycle - observed[i - 1].cycle));
        break;
      end
    end
    read_status(status);
    if (status[2] !== 1'b1) fail("BIST start: STATUS.bist_running low after the output closed");

    // Update-IR with IDCODE stops the run, with the top's RAMs and partition 0 in mid-March
    core_cycles(60);
    end_segment(0);
    tap_instruction(IR_IDCODE);
    core_cycles(20);
    out_excused = 0;
    read_status(status);
    if (status[2] !== 1'b0) fail("STATUS.bist_running high after Update-IR with IDCODE");
    traffic_burst(400, 32'h0003_0000, payload_base + 32'h400);

    // Each counter's rise against the handshakes since the reading above, then every counter whole
    pass_valid_percent = 0;
    core_cycles(12);
    bench_after = '{accepted_total[0], accepted_total[1], results_total, pass_total};
    foreach (counter_address[i]) begin
      ahb_read(counter_address[i], counter_after, error);
      if (error) begin
        fail($sformatf("BIST start: read of %s got ERROR", counter_name[i]));
      end else if (counter_after - counter_before[i] !== 32'(bench_after[i] - bench_before[i])) begin
        fail($sformatf("BIST start: %s rose by %0d across RUNBIST, with %0d handshakes", counter_name[i],
                       counter_after - counter_before[i], bench_after[i] - bench_before[i]));
      end
    end
    check_counters("after RUNBIST with results leaving");
  endtask

  // A seed that sends key 0 to bucket 127 of the partition, then sixteen R tuples of zeros, one for each
  // slot of the bucket
  task automatic zero_tuples_to_top_rows(logic [1:0] partition);
    logic [31:0] seed;
    seed = 32'h1;
    while (key_bucket(32'h0, seed) != 7'd127 || key_partition(32'h0, seed) != partition) seed++;
    config_idle(ADDR_SEED, seed);
    for (int i = 0; i < 16; i++) offer(0, 128'h0);
    drain();
  endtask

  task automatic test_bist_traffic();
    workload load;
    logic [8:0] result;
    logic [31:0] status;
    longint cycles_taken;
    logic [63:0] value;

    // RUNBIST entered in mid-traffic
    load = new();
    load.build(3000, 32'h0000_4000, 32'h0, 32'h3100_0000);
    offer_all(load.r_tuples, load.s_tuples);
    core_cycles(300);
    out_excused = 1;
    tap_instruction(IR_RUNBIST);
    core_cycles(60);
    end_segment(0);
    offers_r.delete();
    offers_s.delete();
    bist_wait(result, cycles_taken);
    check_bist_result(result, "RUNBIST in mid-traffic");
    if (observed.size() != 0) fail("results left while BIST ran");
    tap_instruction(IR_IDCODE);
    core_cycles(20);
    out_excused = 0;
    note($sformatf("%0d results lost to BIST", lost_results));
    traffic_burst(800, 32'h0000_9000, 32'h3200_0000);

    // RUNBIST stopped by trst_n, then a whole run
    load.build(3000, 32'h0001_0000, 32'h0, 32'h3300_0000);
    offer_all(load.r_tuples, load.s_tuples);
    core_cycles(200);
    out_excused = 1;
    tap_instruction(IR_RUNBIST);
    core_cycles(60);
    end_segment(0);
    offers_r.delete();
    offers_s.delete();
    core_cycles(1500);
    tap_trst();
    core_cycles(20);
    out_excused = 0;
    tap_reset();
    check_idcode("after trst_n stopped BIST");
    traffic_burst(800, 32'h0002_0000, 32'h3400_0000);

    // RUNBIST taken with results leaving in every cycle, stopped by Update-IR, and the counters after it
    results_at_bist_start(32'h0002_8000, 32'h3480_0000);

    // RUNBIST stopped by a TAP reset through jtag_tms, late in partition 1's up(w0)
    tap_instruction(IR_RUNBIST);
    core_cycles(TMS_ABORT_CYCLES);
    tap_reset();
    core_cycles(20);
    read_status(status);
    if (status[2] !== 1'b0) fail("STATUS.bist_running high after a TAP reset through jtag_tms");
    end_segment(0);
    traffic_burst(400, 32'h0002_0000, 32'h34C0_0000);

    // Zero writes to rows 254 and 255 of every R window macro of partition 1, the last operations on them
    // ahead of the next March
    zero_tuples_to_top_rows(2'd1);

    tap_instruction(IR_RUNBIST);
    tap_dr(9, 64'h0, value);
    if (value[0] !== 1'b0) fail("BIST result reads done at the start of a new run");
    bist_wait(result, cycles_taken);
    check_bist_result(result, "RUNBIST after the stop");
    tap_instruction(IR_IDCODE);
    core_cycles(20);
    end_segment(0);
    traffic_burst(400, 32'h0003_0000, 32'h3500_0000);

    // RUNBIST with rst_n held
    @(negedge clk);
    rst_n <= 1'b0;
    core_cycles(20);
    tap_instruction(IR_RUNBIST);
    repeat (30) tap_dr(9, 64'h0, value);
    if (value[0] !== 1'b0) fail("BIST reads done with rst_n held");
    tap_instruction(IR_IDCODE);
    @(negedge clk);
    rst_n <= 1'b1;
    core_cycles(20);
    traffic_burst(400, 32'h0004_0000, 32'h3600_0000);
    check_counters("after BIST in traffic");
  endtask

  // AHB REGISTERS AND COUNTERS
  task automatic test_ahb();
    ahb_op_t ops [$];
    logic [31:0] data;
    logic [31:0] status;
    bit error;
    workload load;

    // Write and read in the first cycle after hresetn
    @(negedge hclk);
    hresetn <= 1'b0;
    hclk_cycles(HRESETN_CYCLES);
    hresetn <= 1'b1;
    ops.push_back('{write: 1, addr: ADDR_BAND, wdata: 32'h0000_0003, rdata: 0, error: 0, done_cycle: 0});
    ops.push_back('{write: 0, addr: ADDR_BAND, wdata: 0, rdata: 0, error: 0, done_cycle: 0});
    ops.push_back('{write: 0, addr: ADDR_ID, wdata: 0, rdata: 0, error: 0, done_cycle: 0});
    ahb_run(ops, 1);
    if (ops[0].error || ops[1].error || ops[2].error) fail("ERROR response right after hresetn");
    if (ops[1].rdata !== 32'h3) fail($sformatf("BAND read right after hresetn gave %h", ops[1].rdata));
    if (ops[2].rdata !== ID_VALUE) fail($sformatf("ID read right after hresetn gave %h", ops[2].rdata));
    pending_writes.push_back('{addr: ADDR_BAND, value: 32'h3, cycle: cycle});
    do read_status(status); while (status[0]);
    apply_writes();

    // Reset values and read-back
    expect_read(ADDR_ID, ID_VALUE, "ID");
    expect_read(ADDR_WINDOW, WINDOW_RESET, "WINDOW reset value");
    expect_read(ADDR_SEED, 32'h0, "SEED reset value");
    expect_read(ADDR_MERGE_WAIT, 32'h4, "MERGE_WAIT reset value");
    expect_read(ADDR_STATUS, 32'h0, "STATUS idle");
    expect_read(12'h020, 32'h0, "unmapped address");
    expect_read(12'h7FC, 32'h0, "unmapped address");
    ahb_write(12'h020, 32'hDEAD_BEEF, error);
    if (error) fail("write to an unmapped address got ERROR");
    expect_read(12'h020, 32'h0, "unmapped address after a write");
    ahb_write(ADDR_ID, 32'h1234_5678, error);
    if (error) fail("write to ID got ERROR");
    expect_read(ADDR_ID, ID_VALUE, "ID after a write");
    ahb_write(ADDR_CNT_IN_R, 32'h1234_5678, error);
    expect_read(ADDR_CNT_IN_R, 32'h0, "CNT_IN_R after a write");
    config_idle(ADDR_WINDOW, 32'hFFFF_FFFF);
    expect_read(ADDR_WINDOW, WINDOW_LIMIT, "WINDOW clipped");
    config_idle(ADDR_MERGE_WAIT, 32'h0000_1206);
    expect_read(ADDR_MERGE_WAIT, 32'h6, "MERGE_WAIT bits");
    config_idle(ADDR_WINDOW, 32'h0000_0800);
    config_idle(ADDR_MERGE_WAIT, 32'h4);
    check_counters("idle after reset");

    // Other sizes are word accesses
    ops.delete();
    ops.push_back('{write: 0, addr: ADDR_WINDOW | 12'h2, wdata: 0, rdata: 0, error: 0, done_cycle: 0});
    ahb_hsize <= 3'b000;
    ahb_run(ops);
    ahb_hsize <= 3'b010;
    if (ops[0].error || ops[0].rdata !== 32'h800) fail($sformatf("byte read of WINDOW gave %h", ops[0].rdata));

    // Traffic with a counter read and configuration writes under it
    traffic_burst(1200, 32'h0000_1000, 32'h4000_0000);
    check_counters("after traffic");
    load = new();
    load.build(6000, 32'h0000_2000, 32'h0, 32'h4100_0000);
    offer_all(load.r_tuples, load.s_tuples);
    core_cycles(300);
    config_write(ADDR_BAND, 32'h0000_0002);
    core_cycles(200);
    config_write(ADDR_WINDOW, 32'h0000_0400);
    core_cycles(200);
    config_write(ADDR_MERGE_WAIT, 32'h0000_0006);
    core_cycles(200);
    config_write(ADDR_SEED, 32'h5A5A_0001);
    ahb_read(ADDR_CNT_IN_S, data, error);
    if (error) fail("counter read under traffic got ERROR");
    drain();
    check_counters("after writes under traffic");

    // hresetn alone in mid-traffic leaves the engine alone
    load.build(4000, 32'h0001_0000, 32'h5A5A_0001, 32'h4200_0000);
    offer_all(load.r_tuples, load.s_tuples);
    core_cycles(500);
    fabric_reset();
    expect_read(ADDR_WINDOW, WINDOW_RESET, "WINDOW after hresetn");
    expect_read(ADDR_SEED, 32'h0, "SEED after hresetn");
    core_cycles(300);
    drain();

    // Counter read and configuration write with rst_n held
    @(negedge clk);
    rst_n <= 1'b0;
    core_cycles(RST_N_CYCLES);
    ahb_read(ADDR_CNT_IN_R, data, error);
    if (!error) fail("counter read with rst_n held did not get ERROR");
    ahb_write(ADDR_BAND, 32'h0000_0007, error);
    if (!error) fail("configuration write with rst_n held did not get ERROR");
    expect_read(ADDR_BAND, 32'h0000_0000, "BAND after a refused write");
    read_status(status);
    if (status[1] !== 1'b1) fail("STATUS.core_in_reset low with rst_n held");
    @(negedge clk);
    rst_n <= 1'b1;
    core_cycles(10);
    check_counters("after rst_n");
    traffic_burst(600, 32'h0000_1000, 32'h4300_0000);
  endtask

  // Pairs that match once each, adjacent in the merge. A request cut at its first cycle may or may not
  // have restarted the datapath, and with single matches the outcome does not depend on that.
  task automatic pair_burst(logic [31:0] ts_base, int payload_base);
    key_source keys;
    keys = new(model.seed, payload_base);
    for (int i = 0; i < 16; i++) begin
      logic [31:0] key;
      key = keys.fresh(2'(i));
      offer(0, make_tuple(key, ts_base + 2 * i, 0, payload_base + 2 * i));
      offer(1, make_tuple(key, ts_base + 2 * i + 1, 0, payload_base + 2 * i + 1));
    end
    drain();
  endtask

  // RESETS
  task automatic random_inputs(int count);
    repeat (count) begin
      @(negedge clk);
      in_r_tdata <= {4{$urandom}};
      in_s_tdata <= {4{$urandom}};
      in_r_tvalid <= $urandom_range(0, 1);
      in_s_tvalid <= $urandom_range(0, 1);
      out_tready <= $urandom_range(0, 1);
      pass_w_valid <= $urandom_range(0, 1);
      pass_e_ready <= $urandom_range(0, 1);
      ahb_hsel <= $urandom_range(0, 1);
      ahb_htrans <= 2'($urandom_range(0, 3));
      ahb_haddr <= 12'($urandom);
      ahb_hwrite <= $urandom_range(0, 1);
      ahb_hwdata <= $urandom;
      jtag_tms <= $urandom_range(0, 1);
      jtag_tdi <= $urandom_range(0, 1);
    end
  endtask

  // Two outcomes of one configuration transfer are kept until a probe batch tells them apart.
  task automatic window_probe(logic [31:0] ts_base, int payload_base, logic [31:0] width_a, logic [31:0] width_b,
                              output int outcome);
    key_source keys;
    logic [31:0] distances [4];
    int first;
    bit model_good;
    bit alternative_good;
    keys = new(model.seed, payload_base);
    distances = '{width_a, width_a + 1, width_b, width_b + 1};
    first = checked;
    foreach (distances[i]) begin
      logic [31:0] key;
      key = keys.any();
      offer(0, make_tuple(key, ts_base + 32'h2000 * i, 0, payload_base + 2 * i));
      drain();
      offer(1, make_tuple(key, ts_base + 32'h2000 * i + distances[i], 0, payload_base + 2 * i + 1));
      drain();
    end

    model_good = observed.size() == model.expected.size();
    alternative_good = observed.size() == alternative.expected.size();
    for (int i = first; i < observed.size(); i++) begin
      if (i >= model.expected.size() || observed[i].data !== model.expected[i].data) model_good = 0;
      if (i >= alternative.expected.size() || observed[i].data !== alternative.expected[i].data) alternative_good = 0;
    end
    outcome = alternative_good ? 1 : 0;
    if (model_good && alternative_good) fail("window probe does not tell the two outcomes apart");
    if (!model_good && !alternative_good) begin
      fail($sformatf("results after an interrupted write match neither outcome (%0d seen)", observed.size() - first));
      for (int i = first; i < observed.size(); i++) begin
        $display("NOTE seen R %h S %h", observed[i].data[127:0], observed[i].data[255:128]);
      end
    end
    if (alternative_good) model = alternative;
    alternative = null;
    checked = observed.size();
  endtask

  task automatic test_resets();
    workload load;
    ahb_op_t ops [$];
    logic [63:0] value;
    logic [31:0] data;
    bit error;
    int outcome;

    // Random start state, then all resets together
    powered = 0;
    rst_n = 1'b1;
    hresetn = 1'b1;
    trst_n = 1'b1;
    bench_drives = 0;
    random_inputs(60);
    bench_drives = 1;
    in_r_tvalid <= 1'b0;
    in_s_tvalid <= 1'b0;
    ahb_idle();
    pass_w_valid <= 1'b0;
    reset_all();
    start_checking();
    traffic_burst(800, 32'h0000_1000, 32'h5000_0000);
    check_counters("after a random start");

    // rst_n alone in mid-traffic, with tuples offered in the first cycle after it
    load = new();
    load.build(4000, 32'h0000_2000, 32'h0, 32'h5100_0000);
    pass_valid_percent = 70;
    pass_ready_percent = 80;
    offer_all(load.r_tuples, load.s_tuples);
    core_cycles(500);
    core_reset();
    drain();
    note($sformatf("%0d results lost to rst_n", lost_results));
    check_counters("after rst_n in traffic");

    // rst_n with the output stopped, so that it meets results in the egress head register, queue and buffer
    // and tuples in the ingress buffers. Zero to three cycles of release before the stop leave the egress
    // queue pointers at either entry, and half the cycles ready after the reset use the queue again.
    for (int k = 0; k < 4; k++) begin
      load.build(3000, 32'h0000_4000 + 32'h1000 * k, model.seed, 32'h5180_0000 + 32'h1_0000 * k);
      offer_all(load.r_tuples, load.s_tuples);
      core_cycles(200);
      ready_percent = 0;
      core_cycles(300);
      ready_percent = 100;
      core_cycles(k);
      ready_percent = 0;
      core_cycles(8);
      core_reset();
      core_cycles(HOLD_AFTER_RELEASE);
      ready_percent = 50;
      core_cycles(1000);
      ready_percent = 100;
      drain(8000);
      check_counters($sformatf("after rst_n with the output stopped, %0d cycles released", k));
    end

    // hresetn alone in mid-traffic, with a write and a read in its first cycle after
    load.build(3000, 32'h0001_0000, 32'h0, 32'h5200_0000);
    offer_all(load.r_tuples, load.s_tuples);
    core_cycles(400);
    @(negedge hclk);
    hresetn <= 1'b0;
    hclk_cycles(HRESETN_CYCLES);
    hresetn <= 1'b1;
    ops.delete();
    ops.push_back('{write: 1, addr: ADDR_BAND, wdata: 32'h1, rdata: 0, error: 0, done_cycle: 0});
    ops.push_back('{write: 0, addr: ADDR_BAND, wdata: 0, rdata: 0, error: 0, done_cycle: 0});
    ahb_run(ops, 1);
    if (ops[0].error || ops[1].rdata !== 32'h1) fail("BAND write and read right after hresetn");
    pending_writes.push_back('{addr: ADDR_BAND, value: 32'h1, cycle: cycle});
    drain();

    // trst_n alone in mid-traffic, with an IDCODE read in its first cycle after
    load.build(3000, 32'h0002_0000, 32'h0, 32'h5300_0000);
    offer_all(load.r_tuples, load.s_tuples);
    core_cycles(400);
    tap_instruction(IR_BYPASS);
    @(negedge tck);
    tap_trst();
    check_idcode("right after trst_n");
    tap_instruction(IR_IDCODE);
    check_idcode("IDCODE after trst_n");
    drain();

    // All three together in mid-traffic
    load.build(3000, 32'h0003_0000, 32'h0, 32'h5400_0000);
    offer_all(load.r_tuples, load.s_tuples);
    core_cycles(400);
    reset_all();
    ops.delete();
    ops.push_back('{write: 0, addr: ADDR_ID, wdata: 0, rdata: 0, error: 0, done_cycle: 0});
    ahb_run(ops);
    if (ops[0].rdata !== ID_VALUE) fail("ID read after all resets");
    tap_reset();
    check_idcode("after all resets");
    drain();
    check_counters("after all resets");

    // rst_n in each core cycle of a configuration transfer
    for (int k = 0; k < 10; k++) begin
      config_idle(ADDR_WINDOW, 32'h0000_0200);
      ahb_write(ADDR_WINDOW, 32'h0000_0100, error);
      core_cycles(k);
      core_reset();
      core_cycles(4);
      // The core side is reset either way, the write is then either taken after it or dropped
      alternative = model.copy();
      alternative.write_config(ADDR_WINDOW, 32'h0000_0100);
      window_probe(32'h0000_8000 + 32'h10000 * k, 32'h5500_0000 + 32'h1000 * k, 32'h100, 32'h1000, outcome);
      note($sformatf("rst_n %0d cycles into a WINDOW transfer: write %s", k, outcome ? "taken" : "dropped"));
    end

    // rst_n in each core cycle of a counter snapshot
    for (int k = 0; k < 10; k++) begin
      fork
        ahb_read(ADDR_CNT_RESULTS, data, error);
        begin
          core_cycles(k);
          core_reset();
        end
      join
      core_cycles(20);
      expect_read(ADDR_CNT_RESULTS, 32'h0, "CNT_RESULTS after rst_n during its read");
    end

    // hresetn in each hclk cycle of a counter snapshot
    traffic_burst(400, 32'h0001_0000, 32'h5600_0000);
    for (int k = 0; k < 8; k++) begin
      fork
        begin
          ahb_read(ADDR_CNT_RESULTS, data, error);
        end
        begin
          hclk_cycles(k + 1);
          hresetn <= 1'b0;
          hclk_cycles(HRESETN_CYCLES);
          hresetn <= 1'b1;
        end
      join
      hclk_cycles(2);
      check_counters($sformatf("after hresetn %0d cycles into a counter read", k));
    end
    traffic_burst(400, 32'h0002_0000, 32'h5700_0000);

    // trst_n in each core cycle of the RUNBIST request crossing into the core
    for (int k = 0; k < 6; k++) begin
      logic [31:0] status;
      update_ir_time = 0.0;
      fork
        tap_instruction(IR_RUNBIST);
        begin
          wait (update_ir_time > 0.0);
          #(update_ir_time - $realtime + k * clk_period);
          tap_trst();
        end
      join
      core_cycles(30);
      end_segment(0);
      read_status(status);
      if (status[2] !== 1'b0) fail($sformatf("BIST still running after trst_n %0d cycles into its request", k));
      pair_burst(32'h0003_0000 + 32'h1000 * k, 32'h5800_0000 + 32'h1000 * k);
    end
  endtask

  // LATE HEAD AHEAD OF AN EPOCH CROSSING
  // The late stream floods partition 0 at the watermark just below a boundary, so that its next three
  // tuples queue behind the flood: one across the boundary, one late, and one after the other stream's
  // waiting tuple, which lies across the next boundary. The late one is merged at once, and the waiting
  // tuple right after it needs a tick of its own.
  task automatic late_then_crossing(bit late_stream, logic [31:0] boundary, logic [31:0] late_key,
                                    int payload_base, output logic [127:0] late_tuple);
    key_source keys;
    logic [31:0] mark;
    keys = new(model.seed, payload_base);
    mark = boundary - 32'h10;
    offer(late_stream, make_tuple(keys.fresh(0), mark, 0, payload_base));
    drain();
    for (int i = 0; i < 40; i++) begin
      offer(late_stream, make_tuple(keys.fresh(0), mark, 0, payload_base + 1 + i));
    end
    late_tuple = make_tuple(late_key, mark - 32'h4, 0, payload_base + 42);
    offer(late_stream, make_tuple(keys.fresh(3), boundary + 32'h100, 0, payload_base + 41));
    offer(late_stream, late_tuple);
    offer(late_stream, make_tuple(keys.fresh(3), boundary + 32'h4000_0020, 0, payload_base + 43));
    offer(!late_stream, make_tuple(keys.fresh(2), boundary + 32'h4000_0010, 0, payload_base + 44), cycle + 16);
    drain();
  endtask

  // Two such crossings make a whole lap for the first late entry, which sees three ticks before the
  // other stream probes it again at nearly the same timestamp. It must be gone by then.
  task automatic late_epoch_lap(bit late_stream, int payload_base);
    key_source keys;
    logic [31:0] boundary;
    logic [31:0] ts;
    logic [31:0] late_key;
    logic [127:0] first_late;
    logic [127:0] second_late;
    int ticks_before;
    int late_before;
    int results_before;
    int step;
    keys = new(model.seed, payload_base);

    // Up to just below the boundary two quarters on, in steps below a quarter
    boundary = {model.watermark[31:30], 30'h0} + 32'h8000_0000;
    ts = model.watermark;
    step = 0;
    while (32'(boundary - 32'h10 - ts) > 32'h3000_0000) begin
      ts += 32'h3000_0000;
      offer(late_stream, make_tuple(keys.any(), ts, 0, payload_base + step));
      step++;
    end
    drain();

    late_key = keys.fresh(1);
    ticks_before = model.tick_count;
    late_before = model.late_count;
    late_then_crossing(late_stream, boundary, late_key, payload_base + 32'h1000, first_late);
    late_then_crossing(late_stream, boundary + 32'h8000_0000, keys.fresh(1), payload_base + 32'h2000, second_late);
    if (model.tick_count - ticks_before != 4) fail($sformatf("model gives %0d ticks over the lap", model.tick_count - ticks_before));
    if (model.late_count - late_before != 2) fail("model does not take the late heads as late");

    results_before = model.expected.size();
    offer(!late_stream, make_tuple(late_key, first_late[63:32] + 32'h2, 0, payload_base + 32'h3000));
    drain();
    if (model.expected.size() != results_before) fail("model matches a late entry three ticks old");
    expect_read(ADDR_CNT_LATE, 32'(model.late_count), "late heads ahead of epoch crossings");
  endtask

  // LATE TUPLES AND TIMESTAMP WRAP
  task automatic test_late_wrap();
    key_source keys;
    logic [31:0] key [8];
    logic [31:0] ramp;
    workload load;
    int first_merged;
    int straddling;
    int late_before;

    keys = new(32'h0, 900);

    // S runs ahead, then R arrives behind the watermark
    foreach (key[i]) key[i] = keys.any();
    for (int i = 0; i < 8; i++) begin
      offer(1, make_tuple(key[i], 32'h0000_3000 + 32'h100 * i, 0, 32'h6000_0000 + i));
    end
    drain();
    late_before = model.late_count;
    for (int i = 0; i < 8; i++) begin
      // Half are close enough to the stored S tuple, half are below the watermark less the width
      offer(0, make_tuple(key[i], (i % 2) ? 32'h0000_3000 + 32'h100 * i - 32'h80 : 32'h0000_0100 + i, 0,
                          32'h6100_0000 + i));
    end
    drain();
    if (model.late_count - late_before != 8) fail("late tuples not all late in the model");
    check_counters("after late tuples");

    // Late tuples with S stalled behind them
    for (int i = 0; i < 4; i++) begin
      offer(0, make_tuple(keys.any(), 32'h0000_3900 + i, 0, 32'h6200_0000 + i));
    end
    drain();

    // Watermark up to the wrap in steps below a quarter
    ramp = 32'h0000_4000;
    for (int i = 0; i < 5; i++) begin
      ramp += 32'h3000_0000;
      offer(0, make_tuple(keys.any(), ramp, 0, 32'h6300_0000 + i));
      offer(1, make_tuple(keys.any(), ramp, 0, 32'h6400_0000 + i));
    end
    drain();

    // Pairs across the wrap: R before it and S after it, both streams flowing
    first_merged = model.expected.size();
    foreach (key[i]) key[i] = keys.any();
    for (int j = 0; j < 32; j += 2) begin
      offer(0, make_tuple((j < 16) ? key[j / 2] : keys.any(), 32'hFFFF_FFF0 + j, 0, 32'h6600_0000 + j));
      offer(1, make_tuple((j >= 16) ? key[(j - 16) / 2] : keys.any(), 32'hFFFF_FFF0 + j + 1, 0, 32'h6600_0000 + j + 1));
    end
    drain();
    straddling = 0;
    for (int i = first_merged; i < model.expected.size(); i++) begin
      if (model.expected[i].data[63] != model.expected[i].data[191]) straddling++;
    end
    if (straddling != 8) fail($sformatf("model gives %0d of 8 pairs across the wrap", straddling));

    // Once more round the circle, then a workload across the wrap
    ramp = 32'h0000_0010;
    for (int i = 0; i < 5; i++) begin
      ramp += 32'h3000_0000;
      offer(0, make_tuple(keys.any(), ramp, 0, 32'h6700_0000 + i));
      offer(1, make_tuple(keys.any(), ramp, 0, 32'h6800_0000 + i));
    end
    drain();

    // Workload across the wrap, with pairs planned on both sides of it
    first_merged = model.merged.size();
    load = new();
    load.build(4000, 32'hFFFF_F900, 32'h0, 32'h6500_0000);
    offer_all(load.r_tuples, load.s_tuples);
    drain();
    straddling = 0;
    for (int i = 0; i < model.expected.size(); i++) begin
      if (model.expected[i].data[63] != model.expected[i].data[191]) straddling++;
    end
    note($sformatf("%0d results pair tuples on both sides of the wrap, %0d ticks", straddling, model.tick_count));
    result_mix("wrap", first_merged);
    check_counters("after the wrap");

    // Late heads of each stream ahead of a tuple that crosses an epoch
    late_epoch_lap(1, 32'h6900_0000);
    late_epoch_lap(0, 32'h6A00_0000);
    check_counters("after the late laps");
  endtask

  // REVIEW CASES
  task automatic test_review();
    key_source keys;
    logic [31:0] key;
    logic [31:0] ts;
    workload load;
    int results_before;
    int outcome;
    bit error;

    keys = new(32'h0, 1300);

    // Case 1: merge order while both streams are active
    config_idle(ADDR_WINDOW, 32'd50);
    key = keys.any();
    offer(1, make_tuple(key, 32'd10, 0, 32'h7000_0000));
    drain();
    results_before = model.expected.size();
    for (int i = 0; i < 4; i++) offer(0, make_tuple(key, 32'd11 + i, 0, 32'h7000_0010 + i));
    for (int i = 0; i < 20; i++) offer(1, make_tuple(keys.any(), 32'd101 + i, 0, 32'h7000_0020 + i));
    drain();
    if (model.expected.size() - results_before != 4) fail("model does not give R 11 to 14 their matches");
    if (model.late_count != 0) fail("model marks a tuple late in case 1");
    expect_read(ADDR_CNT_LATE, 32'h0, "case 1 late count");

    // Case 2: an entry aged past two epochs must not match
    config_idle(ADDR_WINDOW, 32'd1000);
    key = keys.any();
    offer(0, make_tuple(key, 32'd5000, 0, 32'h7100_0000));
    offer(1, make_tuple(keys.any(), 32'd5000, 0, 32'h7100_0001));
    ts = 32'd5000;
    for (int i = 0; i < 6; i++) begin
      ts += (i < 5) ? 32'h3000_0000 : 32'h1000_0064;
      offer(0, make_tuple(keys.any(), ts, 0, 32'h7100_0010 + i));
      offer(1, make_tuple((i == 5) ? key : keys.any(), ts, 0, 32'h7100_0020 + i));
    end
    results_before = model.expected.size();
    drain();
    if (ts != 32'd5100) fail("case 2 watermark does not come back to 5100");
    if (model.expected.size() != results_before) fail("model matches an entry aged past two epochs");

    // Case 3: configuration write under continuous traffic
    config_idle(ADDR_WINDOW, 32'h0000_1000);
    load = new();
    load.build(4000, 32'h0000_8000, 32'h0, 32'h7200_0000);
    offer_all(load.r_tuples, load.s_tuples);
    core_cycles(400);
    config_write(ADDR_SEED, 32'h0000_00A5);
    core_cycles(300);
    config_write(ADDR_WINDOW, 32'h0000_0600);
    drain();
    if (pending_writes.size() != 0) fail("case 3 write never applied");

    // Case 4: hresetn in each hclk cycle of a configuration transfer
    for (int k = 0; k < 10; k++) begin
      config_idle(ADDR_WINDOW, 32'h0000_0300);
      fork
        ahb_write(ADDR_WINDOW, 32'h0000_0040, error);
        begin
          hclk_cycles(1 + k);
          hresetn <= 1'b0;
          hclk_cycles(HRESETN_CYCLES);
          hresetn <= 1'b1;
        end
      join
      hclk_cycles(8);
      alternative = model.copy();
      alternative.write_config(ADDR_WINDOW, 32'h0000_0040);
      window_probe(32'h0010_0000 + 32'h10000 * k, 32'h7300_0000 + 32'h1000 * k, 32'h40, 32'h300, outcome);
      note($sformatf("hresetn %0d cycles into a WINDOW transfer: write %s", k, outcome ? "taken" : "dropped"));
    end
  endtask

  // TAP STATE WALKS AND INTSCAN
  task automatic tap_paused_bypass();
    bit tdo;
    logic [3:0] captured;
    logic [3:0] code;
    code = IR_BYPASS;
    tap_leave_reset();
    tap_step(1, 0, tdo);
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    tap_step(0, 0, tdo);

    // Two bits, a pause, the other two and a pause before Update-IR
    tap_step(0, code[0], tdo);
    captured[0] = tdo;
    tap_step(1, code[1], tdo);
    captured[1] = tdo;
    tap_step(0, 0, tdo);
    tap_step(0, 0, tdo);
    tap_step(0, 0, tdo);
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    tap_step(0, code[2], tdo);
    captured[2] = tdo;
    tap_step(1, code[3], tdo);
    captured[3] = tdo;
    tap_step(0, 0, tdo);
    tap_step(1, 0, tdo);
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    if (captured !== 4'b0001) fail($sformatf("Capture-IR gave %b around Pause-IR", captured));
  endtask

  task automatic tap_paused_idcode();
    bit tdo;
    logic [31:0] value;
    tap_leave_reset();
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    tap_step(0, 0, tdo);
    for (int i = 0; i < 32; i++) begin
      tap_step(i == 15 || i == 31, 0, tdo);
      value[i] = tdo;
      if (i == 15) begin
        tap_step(0, 0, tdo);
        tap_step(0, 0, tdo);
        tap_step(1, 0, tdo);
        tap_step(0, 0, tdo);
      end
    end
    tap_step(0, 0, tdo);
    tap_step(1, 0, tdo);
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    if (value !== IDCODE_VALUE) fail($sformatf("IDCODE %h read around Pause-DR", value));
  endtask

  // Capture-IR straight to Update-IR loads the captured 0001, which is IDCODE
  task automatic tap_captured_instruction();
    bit tdo;
    tap_leave_reset();
    tap_step(1, 0, tdo);
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    tap_step(1, 0, tdo);
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
  endtask

  // Capture-DR straight to Update-DR shifts nothing
  task automatic tap_empty_dr();
    bit tdo;
    tap_leave_reset();
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    tap_step(1, 0, tdo);
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
  endtask

  // Rising edges after rst_n falls at which pass_w_ready is still high
  task automatic pass_ready_after_reset(output int open_edges);
    pass_valid_percent = 100;
    pass_ready_percent = 100;
    core_cycles(20);
    if (pass_w_ready !== 1'b1) fail("passing bus shut before rst_n falls");
    @(negedge clk);
    rst_n <= 1'b0;
    open_edges = 0;
    for (int i = 0; i < 8; i++) begin
      @(posedge clk);
      if (pass_w_ready === 1'b1 && open_edges == i) open_edges++;
    end
    repeat (RST_N_CYCLES - 8) @(negedge clk);
    rst_n <= 1'b1;
    core_cycles(20);
    if (pass_w_ready !== 1'b1) fail("passing bus still shut 20 cycles after rst_n rises");
    pass_valid_percent = 0;
    core_cycles(10);
  endtask

  task automatic test_tap_walks();
    int functional_edges;
    int scan_edges;

    tap_reset();
    tap_paused_bypass();
    check_bypass("BYPASS loaded around Pause-IR");
    tap_captured_instruction();
    check_idcode("instruction from Capture-IR");
    tap_paused_idcode();
    tap_empty_dr();
    check_idcode("after an empty Capture-DR");

    // INTSCAN takes the synchronizer stages out of the core reset, so the passing bus shuts that many edges sooner
    pass_ready_after_reset(functional_edges);
    tap_instruction(IR_INTSCAN);
    check_bypass("INTSCAN");
    reset_shift = RESET_STAGES;
    pass_ready_after_reset(scan_edges);
    if (scan_edges != functional_edges - RESET_STAGES) begin
      fail($sformatf("pass_w_ready fell %0d edges into rst_n under INTSCAN and %0d without", scan_edges, functional_edges));
    end
    tap_instruction(IR_IDCODE);
    reset_shift = 0;
    check_idcode("after INTSCAN");
    pass_ready_after_reset(scan_edges);
    if (scan_edges != functional_edges) fail($sformatf("pass_w_ready fell %0d edges into rst_n after INTSCAN", scan_edges));
    pair_burst(32'h0000_1000, 32'h8000_0000);
  endtask

  // CONFIGURATION RULES
  task automatic test_window_clip();
    logic [31:0] value;
    bit error;
    for (int b = 0; b < 32; b++) begin
      value = (b < 30) ? (WINDOW_LIMIT | (32'h1 << b)) : (32'h1 << b);
      ahb_write(ADDR_WINDOW, value, error);
      expect_read(ADDR_WINDOW, clip_window(value), $sformatf("WINDOW written %h", value));
      value = (b < 30) ? (32'h1 << b) : ~(32'h1 << b);
      ahb_write(ADDR_WINDOW, value, error);
      expect_read(ADDR_WINDOW, clip_window(value), $sformatf("WINDOW written %h", value));
    end
    ahb_write(ADDR_WINDOW, WINDOW_LIMIT - 1, error);
    expect_read(ADDR_WINDOW, WINDOW_LIMIT - 1, "WINDOW just below the limit");
    config_idle(ADDR_WINDOW, WINDOW_RESET);
  endtask

  // Pairs one per partition at time distances and band differences around the limits in use
  task automatic limit_pairs(logic [31:0] ts_base, int payload_base);
    key_source keys;
    logic [31:0] distances [3];
    logic [31:0] bands [3];
    keys = new(model.seed, payload_base);
    distances = '{model.window - 1, model.window, model.window + 1};
    bands = '{model.band - 1, model.band, model.band + 1};
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 3; j++) begin
        logic [31:0] key;
        int n;
        n = 3 * i + j;
        key = keys.fresh(2'(n));
        offer(0, make_tuple(key, ts_base + 32'h10_0000 * n, 32'h100, payload_base + 2 * n));
        offer(1, make_tuple(key, ts_base + 32'h10_0000 * n + distances[i], 32'h100 + bands[j], payload_base + 2 * n + 1));
      end
    end
    drain();
  endtask

  task automatic test_config_writes();
    key_source keys;
    logic [31:0] key;
    logic [31:0] seed;
    logic [31:0] other_seed;
    int results_before;
    bit error;

    // A rewrite of the seed keeps the windows, a change clears them
    keys = new(model.seed, 2000);
    key = keys.any();
    seed = 32'h0000_0077;
    other_seed = seed ^ 32'h0200_0200;
    if (key_partition(key, seed) != key_partition(key, other_seed) || key_bucket(key, seed) != key_bucket(key, other_seed)) begin
      fail("seed change moves the key, so it cannot show the clear");
    end
    config_idle(ADDR_SEED, seed);
    offer(0, make_tuple(key, 32'h0010_0000, 0, 32'h8100_0000));
    drain();
    config_idle(ADDR_SEED, seed);
    results_before = model.expected.size();
    offer(1, make_tuple(key, 32'h0010_0001, 0, 32'h8100_0001));
    drain();
    if (model.expected.size() != results_before + 1) fail("model clears the windows at a rewrite of the seed");
    config_idle(ADDR_SEED, other_seed);
    results_before = model.expected.size();
    offer(1, make_tuple(key, 32'h0010_0002, 0, 32'h8100_0002));
    drain();
    if (model.expected.size() != results_before) fail("model keeps the windows across a seed change");

    // Writes while a transfer is open go in the next one, with the latest value of each register
    ahb_write(ADDR_WINDOW, 32'h0000_0500, error);
    ahb_write(ADDR_BAND, 32'h0000_0009, error);
    ahb_write(ADDR_WINDOW, 32'h0000_0300, error);
    ahb_write(ADDR_SEED, seed, error);
    pending_writes.push_back('{addr: ADDR_WINDOW, value: 32'h0000_0500, cycle: cycle});
    pending_writes.push_back('{addr: ADDR_BAND, value: 32'h0000_0009, cycle: cycle});
    pending_writes.push_back('{addr: ADDR_WINDOW, value: 32'h0000_0300, cycle: cycle});
    pending_writes.push_back('{addr: ADDR_SEED, value: seed, cycle: cycle});
    config_idle(ADDR_MERGE_WAIT, 32'h0000_0003);
    expect_read(ADDR_WINDOW, 32'h0000_0300, "WINDOW after collected writes");
    expect_read(ADDR_BAND, 32'h0000_0009, "BAND after collected writes");
    limit_pairs(32'h0100_0000, 32'h8200_0000);

    // Each register alone in a transfer
    config_idle(ADDR_BAND, 32'h0000_0020);
    limit_pairs(32'h0200_0000, 32'h8300_0000);
    config_idle(ADDR_WINDOW, 32'h0000_0800);
    limit_pairs(32'h0300_0000, 32'h8400_0000);
  endtask

  // KEYS BY PARTITION AND BUCKET
  // The hash is linear over XOR, so a key for a given partition and bucket is built bit by bit. The key bit
  // pairs 9 and 25 up to 15 and 31 cancel in the low nine hash bits, which gives 128 keys for each place.
  function automatic logic [31:0] placed_key(logic [1:0] partition, logic [6:0] bucket, logic [6:0] variant);
    logic [31:0] seed_hash;
    logic [8:0] target;
    logic [31:0] key;
    seed_hash = key_hash(32'h0, model.seed);
    target = {bucket, partition} ^ seed_hash[8:0];
    key = '0;
    if (target[8]) begin
      key[8] = 1'b1;
      target ^= 9'h102;
    end
    if (target[7]) begin
      key[7] = 1'b1;
      target ^= 9'h081;
    end
    key[6:0] = target[6:0];
    for (int i = 0; i < 7; i++) begin
      if (variant[i]) key ^= 32'h0200_0200 << i;
    end
    if (key_partition(key, model.seed) != partition || key_bucket(key, model.seed) != bucket) begin
      fail($sformatf("key %h misplaced for partition %0d bucket %0d", key, partition, bucket));
    end
    return key;
  endfunction

  // Right after reset every pointer is 0, so two inserts fill the first two slots of each bucket
  task automatic slot_sweep(logic [31:0] ts_base, int payload_base);
    int group;
    int results_before;
    group = 0;
    results_before = model.expected.size();
    for (int b = 0; b < 128; b++) begin
      for (int p = 0; p < 4; p++) begin
        for (int w = 0; w < 2; w++) begin
          logic [31:0] key;
          logic [31:0] ts;
          key = placed_key(2'(p), 7'(b), 7'(w));
          ts = ts_base + 4 * group;
          offer(w, make_tuple(key, ts, 0, payload_base + 4 * group));
          offer(w, make_tuple(key, ts + 1, 0, payload_base + 4 * group + 1));
          offer(!w, make_tuple(key, ts + 2, 0, payload_base + 4 * group + 2));
          group++;
        end
      end
    end
    drain();
    if (model.expected.size() - results_before != 2 * group) fail("model does not fill two slots of every bucket");
  endtask

  // A bucket keeps its latest 2 x LANES inserts, so the first of seventeen keys placed in it is gone
  task automatic bucket_overflow(logic [31:0] ts_base, int payload_base);
    int results_before;
    results_before = model.expected.size();
    for (int p = 0; p < 4; p++) begin
      logic [6:0] first_bucket;
      for (int w = 0; w < 2; w++) begin
        logic [6:0] bucket;
        logic [31:0] ts;
        // The second window's inserts would probe the first window's keys in a shared bucket
        do bucket = 7'($urandom_range(0, 127)); while (w == 1 && bucket == first_bucket);
        first_bucket = bucket;
        ts = ts_base + 64 * (2 * p + w);
        for (int i = 0; i < 17; i++) begin
          offer(w, make_tuple(placed_key(2'(p), bucket, 7'(16 + i)), ts + i, 0, payload_base + 64 * (2 * p + w) + i));
        end
        for (int i = 0; i < 17; i++) begin
          offer(!w, make_tuple(placed_key(2'(p), bucket, 7'(16 + i)), ts + 20 + i, 0, payload_base + 64 * (2 * p + w) + 20 + i));
        end
        drain();
      end
    end
    if (model.expected.size() - results_before != 8 * 16) fail("model keeps more or less than sixteen slots a bucket");
  endtask

  // After rst_n the core uses seed 0, whatever the shadow holds, and a seed write is compared with that. A write
  // of 0 keeps the windows. A write that sets bit 29 alone clears them, and every key then moves to the
  // partition and bucket of the new seed.
  task automatic seed_after_reset(logic [31:0] ts_base, int payload_base);
    key_source keys;
    logic [31:0] key;
    logic [31:0] seed;
    int results_before;
    seed = 32'h2000_0000;
    core_reset();
    core_cycles(HOLD_AFTER_RELEASE + 4);

    keys = new(32'h0, payload_base);
    key = keys.any();
    offer(0, make_tuple(key, ts_base, 0, payload_base));
    drain();
    config_idle(ADDR_SEED, 32'h0);
    results_before = model.expected.size();
    offer(1, make_tuple(key, ts_base + 1, 0, payload_base + 1));
    drain();
    if (model.expected.size() != results_before + 1) fail("model clears the windows at a write of the seed in use");

    config_idle(ADDR_SEED, seed);
    results_before = model.expected.size();
    offer(1, make_tuple(key, ts_base + 2, 0, payload_base + 2));
    drain();
    if (model.expected.size() != results_before) fail("model keeps the windows across a change of seed bit 29");

    keys = new(seed, payload_base + 16);
    for (int i = 0; i < 8; i++) begin
      key = keys.fresh(2'(i));
      offer(i % 2, make_tuple(key, ts_base + 16 + 2 * i, 0, payload_base + 16 + 2 * i));
      offer(!(i % 2), make_tuple(key, ts_base + 17 + 2 * i, 0, payload_base + 17 + 2 * i));
    end
    drain();
    limit_pairs(ts_base + 32'h100, payload_base + 32);
  endtask

  // Seed writes under traffic of several lengths, so that each is applied after a different wait
  task automatic seed_overflows();
    workload load;
    logic [31:0] seeds [4];
    int lengths [4];
    seeds = '{32'h2000_1234, 32'h0000_5678, 32'hA000_9ABC, 32'h6000_0DEF};
    lengths = '{0, 40, 90, 200};
    load = new();
    for (int i = 0; i < 4; i++) begin
      if (lengths[i] > 0) begin
        load.build(lengths[i], 32'h0500_0000 + 32'h10_0000 * i, model.seed, 32'h8700_0000 + 32'h1000 * i);
        offer_all(load.r_tuples, load.s_tuples);
        core_cycles(lengths[i] / 4);
      end
      config_write(ADDR_SEED, seeds[i]);
      drain();
      apply_writes();
      bucket_overflow(32'h0500_8000 + 32'h10_0000 * i, 32'h8800_0000 + 32'h1000 * i);
    end
    config_idle(ADDR_SEED, 32'h0);
  endtask

  // SEED WRITES AT EVERY CLOCK PHASE
  // Sixteen hclk periods are 25 clk periods, so the falling hclk edges visit each sixteenth of the clk period
  // in turn. A write started in each sixteenth is launched at another phase against clk, and the core takes
  // it a different number of hclk edges after its launch.
  task automatic seed_write_at(logic [31:0] seed, int phase);
    int waited;
    int sixteenth;
    waited = 0;
    do begin
      @(negedge hclk);
      waited++;
      sixteenth = int'($floor(($realtime - last_clk_rise) * 16.0 / clk_period));
    end while (sixteenth != phase && waited < 64);
    if (sixteenth != phase) fail($sformatf("no falling hclk edge in sixteenth %0d of the clk period", phase));
    config_idle(ADDR_SEED, seed);
  endtask

  // At each phase a seed change must clear an entry whose key it leaves in place (key bit pairs 9 and 25 up to
  // 15 and 31 cancel in the low nine hash bits), and a rewrite of that seed must keep a later entry where it
  // was stored.
  task automatic seed_phases(logic [31:0] ts_base, int payload_base);
    key_source keys;
    logic [31:0] seed;
    keys = new(model.seed, payload_base);
    seed = model.seed;
    for (int phase = 0; phase < 16; phase++) begin
      logic [31:0] key;
      logic [31:0] ts;
      int payload;
      longint results_before;
      ts = ts_base + 32'h10 * phase;
      payload = payload_base + 4 * phase;

      // Change
      key = keys.fresh(2'(phase));
      offer(0, make_tuple(key, ts, 0, payload));
      drain();
      seed ^= 32'h0200_0200 << (phase % 7);
      if (key_partition(key, seed) != key_partition(key, model.seed) || key_bucket(key, seed) != key_bucket(key, model.seed)) begin
        fail("seed change moves the key, so it cannot show the clear");
      end
      seed_write_at(seed, phase);
      results_before = results_total;
      offer(1, make_tuple(key, ts + 1, 0, payload + 1));
      drain();
      if (results_total != results_before) begin
        fail($sformatf("seed change to %h started in sixteenth %0d of the clk period left a stored entry", seed, phase));
        return;
      end

      // Rewrite
      key = keys.fresh(2'(phase + 1));
      offer(0, make_tuple(key, ts + 2, 0, payload + 2));
      drain();
      seed_write_at(seed, phase);
      results_before = results_total;
      offer(1, make_tuple(key, ts + 3, 0, payload + 3));
      drain();
      if (results_total != results_before + 1) begin
        fail($sformatf("seed rewrite of %h started in sixteenth %0d of the clk period gave %0d results, expected 1", seed, phase,
                       results_total - results_before));
        return;
      end
    end
  endtask

  // A write waits for tuples that the lone-stream rule holds in an ingress
  task automatic held_stream_write(bit held, logic [31:0] ts, int payload_base);
    key_source keys;
    logic [31:0] key;
    longint start;
    keys = new(model.seed, payload_base);
    key = keys.any();
    start = cycle + 4;
    offer(!held, make_tuple(key, ts, 0, payload_base), start);
    for (int i = 0; i < 3; i++) begin
      offer(held, make_tuple((i == 0) ? key : keys.any(), ts + 10 + i, 0, payload_base + 1 + i), start + 1 + i);
    end
    core_cycles(30);
    config_idle(ADDR_WINDOW, 32'd5);
    drain();
    config_idle(ADDR_WINDOW, WINDOW_RESET);
  endtask

  task automatic test_control();
    test_tap_walks();
    test_window_clip();
    test_config_writes();
    seed_after_reset(32'h0400_0000, 32'h8A00_0000);
    seed_overflows();

    config_idle(ADDR_MERGE_WAIT, 32'd200);
    held_stream_write(1, 32'h0600_0000, 32'h8500_0000);
    held_stream_write(0, 32'h0600_1000, 32'h8600_0000);
    config_idle(ADDR_MERGE_WAIT, 32'd4);
    seed_phases(32'h0700_0000, 32'h8B00_0000);
    check_counters("after the control walks");
  endtask

  // LATE HEADS AT THE WATERMARK
  // One stream floods partition 0 with tuples at the watermark, which stalls the merge without moving the
  // watermark, so the other stream's heads pair up late, equal and one below.
  task automatic late_heads(bit late_stream, logic [31:0] mark, int payload_base);
    key_source keys;
    int late_before;
    int late_wanted;
    logic [31:0] pattern [4];
    keys = new(model.seed, payload_base);
    offer(!late_stream, make_tuple(keys.fresh(0), mark, 0, payload_base));
    drain();
    late_before = model.late_count;
    late_wanted = 0;
    for (int i = 0; i < 40; i++) begin
      offer(!late_stream, make_tuple(keys.fresh(0), mark, 0, payload_base + 1 + i));
    end
    pattern = '{mark - 4, mark, mark - 3, mark - 1};
    for (int i = 0; i < 24; i++) begin
      offer(late_stream, make_tuple(keys.fresh(0), pattern[i % 4], 0, payload_base + 100 + i), cycle + 16 + i);
      if (pattern[i % 4] != mark) late_wanted++;
    end
    drain();
    if (model.late_count - late_before != late_wanted) fail("model marks the heads at the watermark wrongly");
    expect_read(ADDR_CNT_LATE, 32'(model.late_count), "late heads at the watermark");
  endtask

  // LATE PAIR BEHIND A HELD HEAD
  // The other stream's last tuple keeps its port from being quiet, so the held stream's first tuple waits for
  // MERGE_WAIT while four late tuples and an on-time one queue up behind it. On release the merge takes the
  // held tuple with the first late one, then the next two as a late pair, and the flags of the heads after
  // that pair come from the fourth queue place against the watermark. The tuples are spread over the
  // partitions, because a stall in the next cycle would compare the heads again from the first two places.
  // The on-time tuple lies in the watermark's 2^28 block.
  task automatic late_behind_held(bit held_stream, logic [31:0] mark, int payload_base);
    key_source keys;
    int late_before;
    longint start;
    keys = new(model.seed, payload_base);
    config_idle(ADDR_MERGE_WAIT, 32'd32);
    offer(!held_stream, make_tuple(keys.fresh(0), mark, 0, payload_base));
    drain();
    late_before = model.late_count;
    start = cycle + 4;
    offer(!held_stream, make_tuple(keys.fresh(1), mark + 32'h10, 0, payload_base + 1), start);
    offer(held_stream, make_tuple(keys.fresh(0), mark + 32'h20, 0, payload_base + 2), start + 2);
    for (int i = 0; i < 4; i++) begin
      offer(held_stream, make_tuple(keys.fresh(2'(i + 1)), mark + 32'h18 + i, 0, payload_base + 3 + i), start + 2);
    end
    offer(held_stream, make_tuple(keys.fresh(1), mark + 32'h30, 0, payload_base + 7), start + 2);
    drain();
    if (model.late_count - late_before != 4) fail("model does not take the four tuples behind the held head as late");
    expect_read(ADDR_CNT_LATE, 32'(model.late_count), $sformatf("late pair behind a held %s head", held_stream ? "S" : "R"));
    config_idle(ADDR_MERGE_WAIT, 32'd4);
  endtask

  // LONE-STREAM WAIT
  // S hands over one tuple, R one later tuple in the next cycle, and S a middle one d cycles after the first.
  // With d at MERGE_WAIT the S port was never quiet long enough, so the middle one is on time; three cycles
  // past MERGE_WAIT the R tuple has been merged and the middle one is late.
  task automatic merge_wait_edge(logic [7:0] wait_cycles, int distance, logic [31:0] ts, int payload_base);
    key_source keys;
    int late_before;
    longint start;
    bit late_wanted;
    keys = new(model.seed, payload_base);
    late_wanted = distance > int'(wait_cycles) + 2;
    late_before = model.late_count;
    start = cycle + 4;
    offer(1, make_tuple(keys.any(), ts, 0, payload_base), start);
    offer(0, make_tuple(keys.any(), ts + 100, 0, payload_base + 1), start + 1);
    offer(1, make_tuple(keys.any(), ts + 50, 0, payload_base + 2), start + distance);
    core_cycles(distance + int'(wait_cycles) + 10);
    drain();
    if (model.late_count - late_before != int'(late_wanted)) fail("model misjudges the lone-stream wait");
    expect_read(ADDR_CNT_LATE, 32'(model.late_count),
                $sformatf("MERGE_WAIT %0d, middle tuple %0d cycles after", wait_cycles, distance));
  endtask

  // MATCH BUFFER FULL
  // Probes with sixteen matches each, back to back in one partition, hold every match buffer entry.
  task automatic stall_partition(logic [1:0] partition, logic [31:0] ts, int payload_base);
    key_source keys;
    logic [31:0] key;
    logic [31:0] stall_before;
    logic [31:0] stall_after;
    bit error;
    keys = new(model.seed, payload_base);
    key = keys.fresh(partition);
    for (int i = 0; i < 16; i++) offer(1, make_tuple(key, ts + i, 0, payload_base + i));
    drain();
    ahb_read(ADDR_CNT_STALL, stall_before, error);
    for (int i = 0; i < 4; i++) offer(0, make_tuple(key, ts + 16 + i, 0, payload_base + 16 + i));
    drain();
    ahb_read(ADDR_CNT_STALL, stall_after, error);
    if (stall_after == stall_before) fail($sformatf("CNT_STALL unchanged by full match buffers in partition %0d", partition));
  endtask

  // Tuples with fresh keys never match, so no row read may be held back
  task automatic unmatched_burst(int count, logic [31:0] ts, int payload_base);
    key_source keys;
    logic [31:0] stall_before;
    logic [31:0] stall_after;
    bit error;
    keys = new(model.seed, payload_base);
    ahb_read(ADDR_CNT_STALL, stall_before, error);
    for (int i = 0; i < count; i++) offer(i % 2, make_tuple(keys.fresh(2'(i / 2)), ts + i, 0, payload_base + i));
    drain();
    ahb_read(ADDR_CNT_STALL, stall_after, error);
    if (stall_after != stall_before) fail($sformatf("CNT_STALL moved by %0d with no match", stall_after - stall_before));
  endtask

  // COUNTERS UNDER TRAFFIC
  // The snapshot falls inside the read, and the count lags its events by a few cycles at most.
  function automatic longint event_count(logic [11:0] addr);
    case (addr)
      ADDR_CNT_IN_R: return accepted_total[0];
      ADDR_CNT_IN_S: return accepted_total[1];
      ADDR_CNT_RESULTS: return results_total;
      default: return pass_total;
    endcase
  endfunction

  task automatic moving_counter(logic [11:0] addr);
    longint low;
    longint high;
    logic [31:0] value;
    bit error;
    low = event_count(addr);
    core_cycles(4);
    ahb_read(addr, value, error);
    high = event_count(addr);
    if (error) fail($sformatf("counter 0x%03h read under traffic got ERROR", addr));
    else if (value < 32'(low) || value > 32'(high)) begin
      fail($sformatf("counter 0x%03h read %0d under traffic, outside %0d to %0d", addr, value, low, high));
    end
  endtask

  // Each partition in turn gets a stored tuple just below a multiple of 2^28 and a probe just above it, so that
  // the watermarks of the two differ in most bits, up to the top half of the timestamp circle. The probe must
  // use its own watermark for the expiry test. A mix with an older message of the input queue, or a
  // watermark of 0, would place the bound past the stored entry.
  task automatic watermark_steps(int payload_base);
    key_source keys;
    int results_before;
    keys = new(model.seed, payload_base);
    results_before = model.expected.size();
    for (int p = 0; p < 12; p++) begin
      logic [31:0] key;
      logic [31:0] step;
      key = keys.fresh(2'(p));
      step = 32'h1000_0000 * (p + 1);
      offer(1, make_tuple(key, step - 32'h1, 0, payload_base + 2 * p));
      drain(4000, 0);
      offer(0, make_tuple(key, step + 32'h1, 0, payload_base + 2 * p + 1));
      drain();
    end
    if (model.expected.size() - results_before != 12) fail("model does not pair the tuples around the watermark steps");
  endtask

  task automatic test_boundaries();
    workload load;
    logic [11:0] moving [4];

    slot_sweep(32'h0000_1000, 32'h8F00_0000);

    // Late heads against even and odd watermarks
    late_heads(0, 32'h0001_0000, 32'h9000_0000);
    late_heads(1, 32'h0001_1001, 32'h9100_0000);
    late_heads(1, 32'h0001_2000, 32'h9200_0000);
    late_heads(0, 32'h0001_3001, 32'h9300_0000);

    // Late pair ahead of an on-time head, each stream
    late_behind_held(0, 32'h0001_4000, 32'h9B00_0000);
    late_behind_held(1, 32'h0001_5000, 32'h9C00_0000);

    // Lone-stream wait at and past each MERGE_WAIT bit
    for (int b = 0; b < 8; b++) begin
      config_idle(ADDR_MERGE_WAIT, 32'h1 << b);
      merge_wait_edge(8'h1 << b, 1 << b, 32'h0002_0000 + 32'h2000 * b, 32'h9400_0000 + 32'h100 * b);
      merge_wait_edge(8'h1 << b, (1 << b) + 3, 32'h0002_1000 + 32'h2000 * b, 32'h9500_0000 + 32'h100 * b);
    end
    config_idle(ADDR_MERGE_WAIT, 32'd4);

    // Row reads held back only when the match buffer is full
    unmatched_burst(400, 32'h0003_0000, 32'h9600_0000);
    for (int p = 0; p < 4; p++) stall_partition(2'(p), 32'h0004_0000 + 32'h100 * p, 32'h9700_0000 + 32'h100 * p);

    // Counters read while tuples, results and passing-bus words move
    load = new();
    load.build(3000, 32'h0005_0000, model.seed, 32'h9800_0000);
    offer_all(load.r_tuples, load.s_tuples);
    pass_valid_percent = 60;
    pass_ready_percent = 80;
    moving = '{ADDR_CNT_IN_R, ADDR_CNT_IN_S, ADDR_CNT_RESULTS, ADDR_CNT_PASS};
    for (int i = 0; i < 12; i++) begin
      core_cycles(40);
      moving_counter(moving[i % 4]);
    end
    drain();
    pass_valid_percent = 0;

    // Output stopped until every buffer in front of it is full
    ready_percent = 0;
    load.build(3000, 32'h0006_0000, model.seed, 32'h9900_0000);
    offer_all(load.r_tuples, load.s_tuples);
    core_cycles(2000);
    if (in_r_tready !== 1'b0 || in_s_tready !== 1'b0) fail("input tready high with the output stopped for 2000 cycles");
    if (offers_r.size() == 0 || offers_s.size() == 0) fail("every tuple taken with the output stopped");

    // Half the cycles ready, so new results meet a buffer that is neither empty nor being read
    ready_percent = 50;
    drain(8000);
    ready_percent = 100;

    watermark_steps(32'h9A00_0000);
    check_counters("after the boundaries");
  endtask

  // EGRESS DELIVERY
  // Sixteen S entries of one key in each partition, so that every R probe gives sixteen results. A burst of
  // eight probes gives 128 results, one for each entry of the egress buffer.
  localparam int BURST_PROBES = 8;
  localparam int BURST_RESULTS = 16 * BURST_PROBES;

  task automatic result_burst(logic [31:0] key [4], logic [31:0] ts, int payload_base);
    for (int i = 0; i < BURST_PROBES; i++) offer(0, make_tuple(key[i % 4], ts + i, 0, payload_base + i));
  endtask

  // Exit cycle of each result and out_tready in each cycle, counted from the burst's first result. out_tready
  // follows the plan from the cycle after the first result.
  task automatic planned_burst(logic [31:0] key [4], logic [31:0] ts, int payload_base, bit plan [$],
                               output longint exits [$], output bit ready [$]);
    int first;
    int waited;
    int start;
    first = observed.size();
    ready_log.delete();
    take_log.delete();
    out_record = 1;
    result_burst(key, ts, payload_base);
    waited = 0;
    while (observed.size() == first && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    ready_plan = plan;
    drain();
    ready_plan.delete();
    out_record = 0;

    exits.delete();
    ready.delete();
    start = -1;
    foreach (take_log[t]) begin
      if (start < 0 && take_log[t]) start = t;
      if (start >= 0) begin
        ready.push_back(ready_log[t]);
        if (take_log[t]) exits.push_back(t - start);
      end
    end
    if (exits.size() != BURST_RESULTS) begin
      fail($sformatf("egress: burst at %h gave %0d results, expected %0d", ts, exits.size(), BURST_RESULTS));
    end
  endtask

  // A result may leave no later than from an output that sends one waiting result in every ready cycle, with
  // each result ready to leave when it left in the burst without stalls. Either every result or the last alone
  // is held to that, and the first one late is returned with its bound.
  function automatic int late_result(longint reference [$], longint exits [$], bit ready [$], bit every,
                                     output longint bound);
    bound = -1;
    for (int i = 0; i < exits.size() && i < reference.size(); i++) begin
      bound = (reference[i] > bound + 1) ? reference[i] : bound + 1;
      while (bound < ready.size() && !ready[bound]) bound++;
      if ((every || i == exits.size() - 1) && exits[i] > bound) return i;
    end
    return -1;
  endfunction

  function automatic void stall_plan(int lead, int length, int gap, int count, ref bit plan [$]);
    plan.delete();
    repeat (lead) plan.push_back(1'b1);
    repeat (count) begin
      repeat (length) plan.push_back(1'b0);
      repeat (gap) plan.push_back(1'b1);
    end
  endfunction

  // STORES BEHIND A STOPPED OUTPUT
  // Probes that make one result each are offered four cycles apart behind a stopped output, until the R port
  // stays shut for 200 cycles. Results then reach the egress one at a time, and every store between the ports
  // must still fill to its depth. The count taken and the cycles from out_tready to the next R handshake are
  // figures of this RTL. An entry lost anywhere lowers the first, and a slower restart raises the second.
  localparam int HELD_OFFERED = 330;
  localparam int HELD_TAKEN = 311;
  localparam int HELD_REOPEN = 15;

  task automatic stopped_probes(logic [31:0] key, logic [31:0] ts, int payload_base);
    int first;
    int last;
    int idle;
    longint release_cycle;
    ready_percent = 0;
    core_cycles(4);
    first = accepted[0];
    for (int i = 0; i < HELD_OFFERED; i++) offer(0, make_tuple(key, ts + i, 0, payload_base + i), cycle + 4 + 4 * i);
    last = accepted[0];
    idle = 0;
    while (idle < 200) begin
      @(posedge clk);
      if (accepted[0] != last) begin
        last = accepted[0];
        idle = 0;
      end else begin
        idle++;
      end
    end
    ready_percent = 100;
    release_cycle = cycle;
    while (accepted[0] == last && cycle - release_cycle < 200) @(posedge clk);
    note($sformatf("egress: output stopped, %0d of %0d probes taken, R port open %0d cycles after the release",
                   last - first, HELD_OFFERED, cycle - release_cycle));
    if (last - first != HELD_TAKEN) begin
      fail($sformatf("egress: %0d probes taken behind the stopped output, expected %0d", last - first, HELD_TAKEN));
    end
    if (cycle - release_cycle > HELD_REOPEN) begin
      fail($sformatf("egress: R port open %0d cycles after the release, bound %0d", cycle - release_cycle, HELD_REOPEN));
    end
    drain();
  endtask

  // While its buffer is empty the egress is a queue of three with no latency of its own, so with single stalls
  // far apart every result leaves by the bound above. A result that arrives while the last buffered one is
  // being read goes through the buffer and can leave a cycle past the bound, so the denser shapes are held to
  // it at the burst's end only. A burst that waits whole in the egress leaves in consecutive cycles.
  task automatic test_egress();
    key_source keys;
    logic [31:0] key [4];
    logic [31:0] ts;
    int payload;
    int first;
    int late;
    longint bound;
    longint reference [$];
    longint exits [$];
    bit ready [$];
    bit plan [$];
    bit every;
    logic [31:0] single;

    keys = new(model.seed, 32'hC000_0000);
    ts = 32'h0000_0100;
    payload = 32'hC000_0000;
    foreach (key[p]) begin
      key[p] = keys.fresh(2'(p));
      for (int i = 0; i < 16; i++) offer(1, make_tuple(key[p], ts + 16 * p + i, 0, payload + 16 * p + i));
    end
    drain();

    // Burst with the output ready throughout
    plan.delete();
    planned_burst(key, ts + 32'h100, payload + 32'h100, plan, reference, ready);
    if (reference.size() == BURST_RESULTS) begin
      note($sformatf("egress: %0d results in %0d cycles with the output ready", BURST_RESULTS,
                     reference[BURST_RESULTS - 1] + 1));
    end

    // Single stalls far enough apart that the buffer stays empty, denser stalls, pairs, and one long stop
    for (int shape = 0; shape < 4; shape++) begin
      case (shape)
        0: stall_plan(3, 1, 7, 12, plan);
        1: stall_plan(10, 1, 2, 24, plan);
        2: stall_plan(5, 2, 9, 8, plan);
        default: stall_plan(20, 40, 1, 1, plan);
      endcase
      every = shape == 0;
      planned_burst(key, ts + 32'h200 + 32'h40 * shape, payload + 32'h200 + 32'h40 * shape, plan, exits, ready);
      late = late_result(reference, exits, ready, every, bound);
      if (late >= 0) begin
        fail($sformatf("egress: stall shape %0d, result %0d of the burst left %0d cycles after the first, bound %0d",
                       shape, late, exits[late], bound));
      end
    end

    // Whole burst held in the egress, then taken in every cycle
    ready_percent = 0;
    first = observed.size();
    result_burst(key, ts + 32'h400, payload + 32'h400);
    core_cycles(600);
    if (out_tvalid !== 1'b1) fail("egress: no result offered with a burst waiting");
    ready_percent = 100;
    drain();
    if (observed.size() - first != BURST_RESULTS) begin
      fail($sformatf("egress: held burst gave %0d results, expected %0d", observed.size() - first, BURST_RESULTS));
    end else begin
      for (int i = first + 1; i < observed.size(); i++) begin
        if (observed[i].cycle != observed[i - 1].cycle + 1) begin
          fail($sformatf("egress: held burst's result %0d left %0d cycles after the one before", i - first,
                         observed[i].cycle - observed[i - 1].cycle));
          break;
        end
      end
    end

    // Stores behind a stopped output, one result a probe
    single = keys.fresh(1);
    offer(1, make_tuple(single, ts + 32'h7F0, 0, payload + 32'h7F0));
    drain();
    stopped_probes(single, ts + 32'h800, payload + 32'h800);
    check_counters("after the egress bursts");
  endtask

  // BACKLOG IN THE INGRESS BUFFERS
  // Output stopped until both ports have closed, then taken in every cycle. The ingress buffers are full at the
  // release, so every cycle that the engine loses after it shows at the ports.
  task automatic release_after_stop(logic [31:0] ts_base, int payload_base);
    workload load;
    longint release_cycle;
    longint results_before;
    int closed;
    int waited;
    int left;
    longint backlog_end;
    longint refused_before;
    longint refused_window [$];
    int window_tuples;
    real rate;
    real result_rate;

    load = new();
    load.build(6000, ts_base, model.seed, payload_base);
    offer_all(load.r_tuples, load.s_tuples);
    core_cycles(200);
    ready_percent = 0;
    closed = 0;
    waited = 0;
    while (closed < 32 && waited < 4000) begin
      @(posedge clk);
      waited++;
      if (in_r_tready === 1'b0 && in_s_tready === 1'b0) closed++;
      else closed = 0;
    end
    if (closed < 32) fail($sformatf("input ports still open %0d cycles after the output stopped", waited));
    left = offers_r.size() + offers_s.size();
    note($sformatf("release: output stopped %0d cycles, both ports closed for the last 32, %0d tuples waiting", waited, left));
    if (left < 3000) fail($sformatf("only %0d tuples left to measure the rate after the release", left));

    // Release
    ready_percent = 100;
    do @(posedge clk); while (out_tready !== 1'b1);
    release_cycle = cycle;
    results_before = results_total;
    refused_before = refused_total[0] + refused_total[1];
    backlog_end = -1;
    result_rate = 0.0;
    while (offers_r.size() + offers_s.size() > 0 && cycle - release_cycle < 20000) begin
      @(posedge clk);
      if (cycle - release_cycle == 128) result_rate = real'(results_total - results_before) / 128.0;
      if (backlog_end < 0 && out_tvalid !== 1'b1) backlog_end = cycle;
      if ((cycle - release_cycle) % 256 == 0) begin
        refused_window.push_back(refused_total[0] + refused_total[1] - refused_before);
        refused_before = refused_total[0] + refused_total[1];
      end
    end
    drain(8000);
    rate = throughput(release_cycle);
    note($sformatf("release: %0.3f results a cycle in the first 128 cycles, %0.3f tuples a cycle after the release",
                   result_rate, rate));

    // Rate by window of 256 cycles, and from the first cycle without a result waiting
    foreach (refused_window[k]) begin
      window_tuples = 0;
      foreach (handshake_cycles[i]) begin
        if (handshake_cycles[i] > release_cycle + 256 * k && handshake_cycles[i] <= release_cycle + 256 * (k + 1)) window_tuples++;
      end
      note($sformatf("release: cycles %0d to %0d after it, %0.3f tuples a cycle, %0d refused port cycles", 256 * k + 1,
                     256 * (k + 1), real'(window_tuples) / 256.0, refused_window[k]));
    end
    if (backlog_end < 0) fail("a result waited at the output in every cycle after the release");
    else begin
      note($sformatf("release: first cycle without a result waiting %0d cycles after it, %0.3f tuples a cycle from there",
                     backlog_end - release_cycle, throughput(backlog_end)));
      if (throughput(backlog_end) < 2.0) fail($sformatf("%0.4f tuples a cycle once no result waited at the output",
                                                        throughput(backlog_end)));
    end
    if (rate < 2.0) fail($sformatf("%0.4f tuples a cycle after the output was released", rate));
  endtask

  // Arrival and first result of one tuple, by its handshake number
  function automatic bit first_result(bit stream, int index, output longint arrival, output longint latency);
    for (int i = 0; i < model.expected.size() && i < observed.size(); i++) begin
      if (model.expected[i].stream == stream && model.expected[i].index == index) begin
        arrival = model.expected[i].cycle;
        latency = observed[i].cycle - arrival;
        return 1;
      end
    end
    return 0;
  endfunction

  // S runs behind R at one tuple a cycle, so that R is held and its buffer fills, then catches up, and both
  // must flow at one tuple a cycle each. When S stops, R drains its backlog alone and then goes on at half
  // rate. Each half-rate tuple then passes the buffer and its read register, and arrives in empty heads,
  // which is seen as a first result exactly three cycles later than on the bypass. Every other one of them
  // is late, so that a wrong timestamp in the heads' compares changes the late count and the watermark.
  task automatic far_ahead(logic [31:0] ts_base, int payload_base);
    localparam int STORED = 256;
    localparam int REFERENCE = 32;
    localparam int BEHIND = 400;
    localparam int CAUGHT_UP = 1000;
    localparam int AHEAD = CAUGHT_UP + 200;
    localparam int HALF_RATE = STORED - REFERENCE;
    key_source keys;
    logic [31:0] stored [STORED];
    logic [31:0] r_key [AHEAD];
    logic [31:0] s_key [CAUGHT_UP];
    logic [31:0] ahead_ts;
    logic [31:0] half_ts;
    longint start;
    longint from_cycle;
    longint to_cycle;
    longint refused_before;
    longint arrival;
    longint previous_arrival;
    longint latency;
    longint previous_latency;
    longint bypass_min;
    longint bypass_max;
    longint buffered;
    int base;
    int r_first;
    int s_first;
    int held;
    int waited;
    int into_empty;
    int backlogged;
    int bypassed;
    real rate;

    keys = new(model.seed, payload_base);
    ahead_ts = ts_base + 32'h3000;
    half_ts = ts_base + 32'h4000;

    // Stored S entries, each in the first row of its bucket
    foreach (stored[i]) begin
      stored[i] = keys.fresh(2'(i));
      offer(1, make_tuple(stored[i], ts_base + i, 0, payload_base + i));
    end
    drain();

    // Bypass latency of a lone stream at half rate
    base = accepted[0];
    start = cycle + 4;
    for (int i = 0; i < REFERENCE; i++) begin
      offer(0, make_tuple(stored[i], ts_base + 32'h1000 + 2 * i, 0, payload_base + 32'h400 + i), start + 2 * i);
    end
    drain();
    bypass_min = 1000;
    bypass_max = 0;
    for (int i = 0; i < REFERENCE; i++) begin
      if (!first_result(0, base + i, arrival, latency)) fail($sformatf("bypass probe R %0d has no result", base + i));
      else begin
        if (latency < bypass_min) bypass_min = latency;
        if (latency > bypass_max) bypass_max = latency;
      end
    end
    // The stored entry's row adds a cycle or not, so the buffered path is told apart by the whole range
    if (bypass_max - bypass_min > 1) fail($sformatf("lone half-rate latency not steady: %0d to %0d cycles", bypass_min, bypass_max));
    buffered = bypass_max + 3;

    // Keys, balanced over the partitions in merge order, with one match for every eighth tuple of each stream
    foreach (r_key[k]) r_key[k] = keys.fresh(2'(k));
    foreach (s_key[j]) s_key[j] = keys.fresh(2'(j + 2));
    for (int j = 4; j < CAUGHT_UP; j += 8) s_key[j] = r_key[j - 2];
    for (int k = 8; k < AHEAD && k - 6 < CAUGHT_UP; k += 8) r_key[k] = s_key[k - 6];

    // S behind, then caught up
    r_first = accepted[0];
    s_first = accepted[1];
    refused_before = refused_total[0];
    for (int i = 0; i < BEHIND; i++) begin
      offer(1, make_tuple(keys.fresh(2'(i + 2)), ts_base + 32'h2000 + i, 0, payload_base + 32'h800 + i));
    end
    foreach (s_key[j]) offer(1, make_tuple(s_key[j], ahead_ts + 2 * j + 1, 0, payload_base + 32'h1000 + j));
    foreach (r_key[k]) offer(0, make_tuple(r_key[k], ahead_ts + 2 * k, 0, payload_base + 32'h2000 + k));
    waited = 0;
    while (accepted[1] < s_first + BEHIND && waited < 4 * BEHIND) begin
      @(posedge clk);
      waited++;
    end
    from_cycle = cycle;
    held = accepted[0] - r_first;
    note($sformatf("far ahead: R took %0d tuples and was refused in %0d cycles while S ran %0d behind", held,
                   refused_total[0] - refused_before, BEHIND));
    if (refused_total[0] == refused_before) fail("R never refused while S ran behind, so its buffer did not fill");
    while (accepted[1] < s_first + BEHIND + CAUGHT_UP && waited < 4 * (BEHIND + CAUGHT_UP)) begin
      @(posedge clk);
      waited++;
    end
    to_cycle = cycle;
    rate = throughput(from_cycle, to_cycle);
    note($sformatf("far ahead: %0.3f tuples a cycle once S caught up", rate));
    if (rate < 2.0) fail($sformatf("%0.3f tuples a cycle once the stream behind caught up", rate));
    wait_offers();

    // R alone at half rate behind its backlog, every other tuple late
    base = accepted[0];
    start = cycle + 2;
    for (int i = 0; i < HALF_RATE; i++) begin
      offer(0, make_tuple(stored[REFERENCE + i], (i % 2) ? half_ts + i - 32'h80 : half_ts + i, 0,
                          payload_base + 32'h3000 + i), start + 2 * i);
    end
    drain();
    into_empty = 0;
    backlogged = 0;
    bypassed = 0;
    previous_latency = 1000;
    previous_arrival = 0;
    for (int i = 0; i < HALF_RATE; i++) begin
      if (!first_result(0, base + i, arrival, latency)) begin
        fail($sformatf("half-rate probe R %0d has no result", base + i));
        continue;
      end
      if (latency > buffered) backlogged++;
      else if (latency < bypass_min + 3) bypassed++;
      else if (previous_latency <= buffered && arrival - previous_arrival >= 2) into_empty++;
      previous_latency = latency;
      previous_arrival = arrival;
    end
    note($sformatf("far ahead: %0d half-rate tuples went from the buffer into empty heads (first result after %0d cycles at most, %0d on the bypass), %0d waited in the backlog, %0d bypassed it",
                   into_empty, buffered, bypass_max, backlogged, bypassed));
    if (into_empty < 16) fail($sformatf("only %0d buffered tuples reached empty heads", into_empty));
  endtask

  task automatic test_backlog();
    release_after_stop(32'h0000_2000, 32'hB000_0000);
    check_counters("after the release");
    config_idle(ADDR_WINDOW, 32'h0010_0000);
    far_ahead(32'h0001_0000, 32'hB100_0000);
    check_counters("after the stream far ahead");
  endtask

  // WATCHDOG
  initial begin
    #(150_000.0);
    $display("ERROR watchdog expired in %s", test_name);
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  end

  task automatic run_test(string name);
    note({"test ", name});
    case (name)
      "workload": test_workload();
      "uniform": test_uniform();
      "latency": test_latency();
      "pass": test_pass();
      "bist": test_bist();
      "bist_traffic": test_bist_traffic();
      "bist_fault": test_bist_fault();
      "ahb": test_ahb();
      "resets": test_resets();
      "late_wrap": test_late_wrap();
      "review": test_review();
      "control": test_control();
      "boundaries": test_boundaries();
      "backlog": test_backlog();
      "egress": test_egress();
      default: fail({"unknown test ", name});
    endcase
  endtask

  // MAIN
  string tests [$];
  int    first;

  initial begin
    model = new();
    errors = 0;
    printed = 0;
    cycle = 0;
    started = 0;
    powered = 0;
    rst_low_samples = 0;
    rst_high_samples = 0;
    quiet_now = 0;
    held_now = 0;
    out_shut = 0;
    west_shut = 0;
    east_shut = 0;
    prev_out_stall = 0;
    pass_prev_stall = 0;
    checked = 0;
    results_total = 0;
    accepted = '{0, 0};
    accepted_total = '{0, 0};
    refused_total = '{0, 0};
    pass_sent = 0;
    pass_received = 0;
    pass_total = 0;
    bench_drives = 1;
    reset_shift = 0;
    last_clk_rise = 0.0;
    tap_idle = 0;
    ready_percent = 100;
    out_record = 0;
    out_excused = 0;
    pass_valid_percent = 0;
    pass_ready_percent = 100;
    pass_exact = 0;
    lost_results = 0;
    last_handshake = 0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    trst_n = 1'b1;
    in_r_tvalid = 1'b0;
    in_s_tvalid = 1'b0;
    in_r_tdata = '0;
    in_s_tdata = '0;
    out_tready = 1'b1;
    pass_w_valid = 1'b0;
    pass_w_data = '0;
    pass_e_ready = 1'b1;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hburst = 3'b000;
    ahb_hprot = 4'b0011;
    ahb_hwdata = '0;
    jtag_tms = 1'b1;
    jtag_tdi = 1'b0;
    scan_in = '0;
    scan_en = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    verbose = $test$plusargs("verbose");

    // trst_n starts high, so that the TAP's asynchronous clear sees a falling edge
    #0.1;

    // Several tests in one run, separated by commas, each from all three resets and a new model
    tests = '{};
    first = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        tests.push_back(test_name.substr(first, i - 1));
        first = i + 1;
      end
    end

    foreach (tests[i]) begin
      if (i > 0) begin
        wait_offers();
        core_cycles(100);
        // Score the last test against its own model, then close its segment so that the next test's reset
        // starts from empty result lists
        settle();
        if (observed.size() < model.expected.size()) begin
          fail($sformatf("%0d of %0d results missing at the end of %s", model.expected.size() - observed.size(),
                         model.expected.size(), tests[i - 1]));
        end
        end_segment(1);
        started = 0;
        model = new();
        alternative = null;
        pending_writes.delete();
        ready_percent = 100;
        ready_plan.delete();
        pass_valid_percent = 0;
        pass_ready_percent = 100;
        pass_exact = 0;
        core_cycles(20);
      end
      if (tests[i] != "resets") begin
        reset_all();
        start_checking();
      end
      run_test(tests[i]);
    end

    if (lost_results > 0) note($sformatf("%0d results dropped by resets, as allowed", lost_results));
    if (errors > 0) begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
      $error("bench failed");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
