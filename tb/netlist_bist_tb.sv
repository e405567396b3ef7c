`timescale 1ns / 1ps

module netlist_bist_tb;

  localparam real CLK_PERIOD_NS = 0.64;
  localparam real HCLK_PERIOD_NS = 1.0;
  localparam real TCK_PERIOD_NS = 20.0;
  localparam int RST_N_CYCLES = 16;
  localparam int HRESETN_CYCLES = 8;
  localparam real TRST_N_NS = 40.0;
  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_RUNBIST = 4'h3;
  localparam logic [31:0] IDCODE_VALUE = 32'h1000_1001;
  localparam int RESULT_BITS = 9;
  localparam int BIST_WAIT_CYCLES = 11000;   // the procedure's Run-Test/Idle time in clk cycles
  localparam int HOLD_CHECK_CYCLES = 200;

  // CLOCKS
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #0.13;
    forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
  end

  initial begin
    #3.7;
    forever #(TCK_PERIOD_NS / 2.0) tck = ~tck;
  end

  // ENGINE
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         trst_n = 1'b0;
  logic         jtag_tms = 1'b1;
  logic         jtag_tdi = 1'b0;
  logic         jtag_tdo;
  logic [71:0]  scan_out;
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

  join_engine dut (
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
    .jtag_tms      (jtag_tms),
    .jtag_tdi      (jtag_tdi),
    .jtag_tdo      (jtag_tdo),
    .scan_in       ('0),
    .scan_en       (1'b0),
    .scan_out      (scan_out)
  );

  int errors = 0;

  task automatic fail(string text);
    errors++;
    $display("BIST error at %0.2f ns: %s", $realtime, text);
  endtask

  // TAP
  // TMS and TDI change at the falling edge of tck, and TDO is read before the rising edge.
  task automatic tap_step(bit tms, bit tdi, output bit tdo);
    @(negedge tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge tck);
    tdo = jtag_tdo;
  endtask

  // From Run-Test/Idle to Run-Test/Idle
  task automatic tap_instruction(logic [3:0] code);
    bit tdo;
    tap_step(1, 0, tdo);
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    tap_step(0, 0, tdo);
    for (int index = 0; index < 4; index++) begin
      tap_step(index == 3, code[index], tdo);
    end
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
  endtask

  task automatic tap_data(int length, output logic [31:0] value);
    bit tdo;
    value = '0;
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    tap_step(0, 0, tdo);
    for (int index = 0; index < length; index++) begin
      tap_step(index == length - 1, 1'b0, tdo);
      value[index] = tdo;
    end
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
  endtask

  // SEQUENCE
  initial begin
    bit          tdo;
    logic [31:0] value;
    logic [8:0]  result;
    realtime     started;
    int          waited;

    // All three resets, then Run-Test/Idle
    fork
      begin
        repeat (RST_N_CYCLES) @(posedge clk);
        #0.05 rst_n = 1'b1;
      end
      begin
        repeat (HRESETN_CYCLES) @(posedge hclk);
        #0.05 hresetn = 1'b1;
      end
      begin
        #(TRST_N_NS) trst_n = 1'b1;
      end
    join
    repeat (20) @(posedge clk);
    tap_step(0, 0, tdo);

    // IDCODE, the reset instruction
    tap_data(32, value);
    if (value !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE read %h", value));
    end

    // RUNBIST as the procedure gives it
    tap_instruction(IR_RUNBIST);
    started = $realtime;
    repeat (HOLD_CHECK_CYCLES) @(posedge clk);
    if (in_r_tready !== 1'b0 || in_s_tready !== 1'b0) begin
      fail($sformatf("input tready %b %b while BIST runs", in_r_tready, in_s_tready));
    end
    while (($realtime - started) < BIST_WAIT_CYCLES * CLK_PERIOD_NS) begin
      @(posedge tck);
    end
    waited = int'(($realtime - started) / CLK_PERIOD_NS);
    tap_data(RESULT_BITS, value);
    result = value[8:0];
    $display("BIST result %03h after %0d clk cycles in Run-Test/Idle: done %b, fail %b, first failing macro %0d",
             result, waited, result[0], result[1], result[8:2]);
    if (result[0] !== 1'b1) begin
      fail("BIST not done");
    end else if (result[1] !== 1'b0) begin
      fail($sformatf("BIST failed, first failing macro %0d", result[8:2]));
    end else if (result !== 9'h001) begin
      fail($sformatf("result %03h, expected 001", result));
    end

    // Leaving RUNBIST releases the datapath
    tap_instruction(IR_IDCODE);
    repeat (40) @(posedge clk);
    if (in_r_tready !== 1'b1 || in_s_tready !== 1'b1) begin
      fail($sformatf("input tready %b %b after RUNBIST", in_r_tready, in_s_tready));
    end

    if (errors != 0) begin
      $display("BIST FAIL");
      $fatal(1, "%0d errors", errors);
    end
    $display("BIST PASS");
    $finish;
  end

endmodule
