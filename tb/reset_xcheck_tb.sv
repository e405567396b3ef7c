`timescale 1ns / 1ps

module reset_xcheck_tb;

  // CASES
  // Every case has an engine of its own, so that each one starts from the unknown power-up state. A lone
  // reset is tried twice: on a domain that is still in its power-up state while the other two were reset
  // long before, and on a running engine whose three resets were all released long before.
  localparam int CASES = 8;
  localparam int ALL_TOGETHER = 0;
  localparam int CORE_AFTER_POWER_UP = 1;
  localparam int FABRIC_AFTER_POWER_UP = 2;
  localparam int TAP_AFTER_POWER_UP = 3;
  localparam int CORE_WHILE_RUNNING = 4;
  localparam int FABRIC_WHILE_RUNNING = 5;
  localparam int TAP_WHILE_RUNNING = 6;
  localparam int TAP_CLOCK_STOPPED = 7;

  localparam int NONE = 0;
  localparam int CORE = 1;
  localparam int FABRIC = 2;
  localparam int TAP = 3;

  // RESET LENGTHS
  localparam int RST_N_CYCLES = 16;
  localparam int HRESETN_CYCLES = 8;
  localparam real TRST_N_NS = 40.0;

  // Checks start three cycles of each clock after the last release, which covers the core reset synchronizer.
  localparam int SETTLE_CYCLES = 3;
  localparam real QUIET_NS = 300.0;
  localparam real WATCH_NS = 150.0;

  function automatic int reset_alone(int index);
    case (index)
      CORE_AFTER_POWER_UP, CORE_WHILE_RUNNING:     return CORE;
      FABRIC_AFTER_POWER_UP, FABRIC_WHILE_RUNNING: return FABRIC;
      TAP_AFTER_POWER_UP, TAP_WHILE_RUNNING:       return TAP;
      default:                                     return NONE;
    endcase
  endfunction

  function automatic string case_name(int index);
    case (index)
      ALL_TOGETHER:          return "all resets together";
      CORE_AFTER_POWER_UP:   return "rst_n alone after power-up";
      FABRIC_AFTER_POWER_UP: return "hresetn alone after power-up";
      TAP_AFTER_POWER_UP:    return "trst_n alone after power-up";
      CORE_WHILE_RUNNING:    return "rst_n alone while running";
      FABRIC_WHILE_RUNNING:  return "hresetn alone while running";
      TAP_WHILE_RUNNING:     return "trst_n alone while running";
      TAP_CLOCK_STOPPED:     return "trst_n with tck stopped";
      default:               return "unknown";
    endcase
  endfunction

  logic  [CASES-1:0] finished;
  logic  [CASES-1:0] failed;
  int    samples [CASES];
  string first_fault [CASES];

  for (genvar c = 0; c < CASES; c++) begin : g_case

    localparam int ALONE = reset_alone(c);
    localparam bit HELD_BACK = (c == CORE_AFTER_POWER_UP || c == FABRIC_AFTER_POWER_UP || c == TAP_AFTER_POWER_UP);

    // CLOCKS
    logic clk = 1'b0;
    logic hclk = 1'b0;
    logic tck = 1'b0;

    always #0.32 clk = ~clk;

    initial begin
      #0.13;
      forever #0.5 hclk = ~hclk;
    end

    if (c != TAP_CLOCK_STOPPED) begin : g_tck
      initial begin
        #3.7;
        forever #10.0 tck = ~tck;
      end
    end

    // RESETS
    // They start unknown and fall after time zero, because an asynchronous clear acts only on an edge.
    logic rst_n;
    logic hresetn;
    logic trst_n;

    // ENGINE
    logic [255:0] out_tdata;
    logic         out_tvalid;
    logic         in_r_tready;
    logic         in_s_tready;
    logic [511:0] pass_e_data;
    logic         pass_e_valid;
    logic         pass_w_ready;
    logic         ahb_hreadyout;
    logic [31:0]  ahb_hrdata;
    logic         ahb_hresp;
    logic         jtag_tdo;
    logic [71:0]  scan_out;

    join_engine u_engine (
      .clk           (clk),
      .rst_n         (rst_n),
      .hclk          (hclk),
      .hresetn       (hresetn),
      .tck           (tck),
      .trst_n        (trst_n),
      .in_r_tdata    ('0),
      .in_r_tvalid   (1'b0),
      .in_r_tready   (in_r_tready),
      .in_s_tdata    ('0),
      .in_s_tvalid   (1'b0),
      .in_s_tready   (in_s_tready),
      .out_tdata     (out_tdata),
      .out_tvalid    (out_tvalid),
      .out_tready    (1'b1),
      .pass_w_data   ('0),
      .pass_w_valid  (1'b0),
      .pass_w_ready  (pass_w_ready),
      .pass_e_data   (pass_e_data),
      .pass_e_valid  (pass_e_valid),
      .pass_e_ready  (1'b1),
      .ahb_hsel      (1'b0),
      .ahb_haddr     ('0),
      .ahb_htrans    (2'b00),
      .ahb_hwrite    (1'b0),
      .ahb_hsize     (3'b010),
      .ahb_hburst    (3'b000),
      .ahb_hprot     (4'b0011),
      .ahb_hwdata    ('0),
      .ahb_hready    (1'b1),
      .ahb_hreadyout (ahb_hreadyout),
      .ahb_hrdata    (ahb_hrdata),
      .ahb_hresp     (ahb_hresp),
      .jtag_tms      (1'b1),
      .jtag_tdi      (1'b0),
      .jtag_tdo      (jtag_tdo),
      .scan_in       ('0),
      .scan_en       (1'b0),
      .scan_out      (scan_out)
    );

    // CONTROL OUTPUTS
    // Data outputs (out_tdata, pass_e_data, ahb_hrdata) may stay unknown while their valid is low, and
    // scan_out is tied off in the RTL, so none of them is checked.
    logic test_mode;
    logic checking = 1'b0;

    assign test_mode = u_engine.u_jtag_tap.test_mode;

    // With trst_n held back, the core's reset ends while the TAP is still in its power-up state, which may
    // request BIST. Whether a run starts is then unknown, and so are the datapath and its hold after trst_n
    // stops it. The specification promises the stream ports only after the first rst_n has ended with the
    // TAP reset, so this case leaves them out and checks the rest.
    localparam bit STREAM_PORTS = (c != TAP_AFTER_POWER_UP);

    function automatic string unknown_outputs();
      string names = "";
      if (STREAM_PORTS && $isunknown(in_r_tready)) names = {names, " in_r_tready"};
      if (STREAM_PORTS && $isunknown(in_s_tready)) names = {names, " in_s_tready"};
      if (STREAM_PORTS && $isunknown(out_tvalid)) names = {names, " out_tvalid"};
      if ($isunknown(pass_w_ready)) names = {names, " pass_w_ready"};
      if ($isunknown(pass_e_valid)) names = {names, " pass_e_valid"};
      if ($isunknown(ahb_hreadyout)) names = {names, " ahb_hreadyout"};
      if ($isunknown(ahb_hresp)) names = {names, " ahb_hresp"};
      if ($isunknown(jtag_tdo)) names = {names, " jtag_tdo"};
      if (test_mode !== 1'b0) names = {names, $sformatf(" test_mode=%b", test_mode)};
      return names;
    endfunction

    task automatic sample();
      string names;
      if (!checking) return;
      names = unknown_outputs();
      samples[c]++;
      if (names != "" && !failed[c]) begin
        failed[c] = 1'b1;
        first_fault[c] = $sformatf("%s at %0.2f ns", names.substr(1, names.len() - 1), $realtime);
      end
    endtask

    // Both functional clocks sample, and a fixed tick covers the TAP while tck is stopped.
    always @(posedge clk) sample();
    always @(posedge hclk) sample();
    always #1.7 sample();

    // RESET STEPS
    task automatic core_reset();
      rst_n = 1'b0;
      repeat (RST_N_CYCLES) @(posedge clk);
      #0.05 rst_n = 1'b1;
    endtask

    // hresetn is released just after an hclk edge, as the system releases it synchronously.
    task automatic fabric_reset();
      hresetn = 1'b0;
      repeat (HRESETN_CYCLES) @(posedge hclk);
      #0.05 hresetn = 1'b1;
    endtask

    task automatic tap_reset();
      trst_n = 1'b0;
      #(TRST_N_NS);
      trst_n = 1'b1;
    endtask

    task automatic settle();
      repeat (SETTLE_CYCLES) @(posedge clk);
      repeat (SETTLE_CYCLES) @(posedge hclk);
    endtask

    // SEQUENCE
    initial begin
      failed[c] = 1'b0;
      finished[c] = 1'b0;
      samples[c] = 0;
      first_fault[c] = "";
      #1.0;

      fork
        if (HELD_BACK && ALONE == CORE) rst_n = 1'b1; else core_reset();
        if (HELD_BACK && ALONE == FABRIC) hresetn = 1'b1; else fabric_reset();
        if (HELD_BACK && ALONE == TAP) trst_n = 1'b1; else tap_reset();
      join
      settle();
      checking = !HELD_BACK;

      if (ALONE != NONE) begin
        #(QUIET_NS);
        case (ALONE)
          CORE:    core_reset();
          FABRIC:  fabric_reset();
          default: tap_reset();
        endcase
        settle();
        checking = 1'b1;
      end

      #(WATCH_NS);
      checking = 1'b0;
      finished[c] = 1'b1;
    end

    // tck must not move at all in the stopped case, not even at the start.
    always @(tck) begin
      if (c == TAP_CLOCK_STOPPED && $realtime > 0 && !failed[c]) begin
        failed[c] = 1'b1;
        first_fault[c] = $sformatf("tck edge at %0.2f ns", $realtime);
      end
    end

  end

  // VERDICT
  logic any_failed = 1'b0;

  initial begin
    #1.0;
    wait (&finished);
    for (int c = 0; c < CASES; c++) begin
      if (failed[c]) begin
        $display("XCHECK case %0d, %s: FAIL, %s", c, case_name(c), first_fault[c]);
        any_failed = 1'b1;
      end else if (samples[c] == 0) begin
        $display("XCHECK case %0d, %s: FAIL, nothing sampled", c, case_name(c));
        any_failed = 1'b1;
      end else begin
        $display("XCHECK case %0d, %s: pass, %0d samples", c, case_name(c), samples[c]);
      end
    end

    if (any_failed) begin
      $display("XCHECK FAIL");
      $fatal(1, "control outputs unknown after reset");
    end
    $display("XCHECK PASS");
    $finish;
  end

endmodule
