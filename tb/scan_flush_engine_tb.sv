`timescale 1ns / 1ps

module scan_flush_engine_tb;

  localparam int TOP_CHAINS = 8;
  localparam int PARTITIONS = 4;
  localparam int PARTITION_CHAINS = 16;
  localparam int CHAINS = TOP_CHAINS + PARTITIONS * PARTITION_CHAINS;
  localparam real SHIFT_PERIOD_NS = 5.0;
  localparam real TCK_PERIOD_NS = 20.0;
  localparam real TRST_N_NS = 40.0;
  localparam logic [3:0] IR_INTSCAN = 4'h2;
  localparam int FLUSH_BITS = 64;            // 0011 repeated, every transition in every cell
  localparam int RANDOM_BITS = 192;          // shows a chain one flop too long or too short
  localparam int PATTERN_BITS = FLUSH_BITS + RANDOM_BITS;
  localparam int MAX_LENGTH = 100000;

  // CHAIN TABLES
  // One word a chain from the chain report: length * 2 + output parity. The partitions' table is optional,
  // because their chains can only be flushed from the top when the partitions are netlists too.
  logic [31:0] top_word [TOP_CHAINS];
  logic [31:0] partition_word [PARTITION_CHAINS];
  int          length [CHAINS];
  bit          parity [CHAINS];
  bit          checked [CHAINS];
  int          longest;

  // CLOCKS
  // tck runs only while the instruction is loaded, and stops low. clk and hclk then start in phase, so
  // that every flop still holds its unknown power-up value when the shift begins.
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;
  bit   tck_running = 1'b1;
  bit   shift_running = 1'b0;

  initial begin
    wait (shift_running);
    forever begin
      #(SHIFT_PERIOD_NS / 2.0);
      clk = ~clk;
      hclk = ~hclk;
    end
  end

  initial begin
    while (tck_running) begin
      #(TCK_PERIOD_NS / 2.0) tck = ~tck;
    end
  end

  // ENGINE
  logic         rst_n = 1'b1;
  logic         hresetn = 1'b1;
  logic         trst_n = 1'b1;
  logic         jtag_tms = 1'b1;
  logic         jtag_tdi = 1'b0;
  logic         jtag_tdo;
  logic [71:0]  scan_in = 'x;                // unknown until the pattern starts
  logic         scan_en = 1'b0;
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
    .scan_in       (scan_in),
    .scan_en       (scan_en),
    .scan_out      (scan_out)
  );

  logic test_mode;

  assign test_mode = dut.u_jtag_tap.test_mode;

  // TAP
  task automatic tap_step(bit tms, bit tdi);
    @(negedge tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge tck);
  endtask

  // From Test-Logic-Reset through Shift-IR and Update-IR to Run-Test/Idle
  task automatic tap_instruction(logic [3:0] code);
    tap_step(0, 0);
    tap_step(1, 0);
    tap_step(1, 0);
    tap_step(0, 0);
    tap_step(0, 0);
    for (int index = 0; index < 4; index++) begin
      tap_step(index == 3, code[index]);
    end
    tap_step(1, 0);
    tap_step(0, 0);
    tap_step(0, 0);
  endtask

  // PATTERNS
  logic [PATTERN_BITS-1:0] pattern [CHAINS];

  function automatic bit pattern_bit(int chain, int index);
    if (index < 0 || index >= PATTERN_BITS) begin
      return 1'b0;
    end
    return pattern[chain][index];
  endfunction

  // SHIFT AND COMPARE
  // scan_in changes at the falling edge, and scan_out is read at the falling edge after each shift. In four
  // states the first known bit at scan_out gives the chain's length as the simulation sees it, since every
  // flop starts unknown. A two-state simulator starts them at values, so there the pattern alone counts.
  bit  four_state;
  int  errors = 0;
  int  seen_length [CHAINS];
  int  compared [CHAINS];
  int  mismatches [CHAINS];
  int  first_mismatch [CHAINS];

  initial begin
    string top_file;
    string partition_file;
    bit    partitions_checked;
    int    seed;
    int    shifts;

    four_state = $isunknown(scan_in);
    if (!$value$plusargs("chains=%s", top_file)) begin
      $fatal(1, "no +chains=FILE");
    end
    $readmemh(top_file, top_word);
    partitions_checked = $value$plusargs("partition_chains=%s", partition_file);
    if (partitions_checked) begin
      $readmemh(partition_file, partition_word);
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] word;
      word = (chain < TOP_CHAINS) ? top_word[chain] : partition_word[(chain - TOP_CHAINS) % PARTITION_CHAINS];
      checked[chain] = (chain < TOP_CHAINS) || partitions_checked;
      length[chain] = 0;
      parity[chain] = 1'b0;
      if (checked[chain]) begin
        if ($isunknown(word) || word[31:1] == 0 || word[31:1] > MAX_LENGTH) begin
          $fatal(1, "chain %0d has no length in its table", chain);
        end
        length[chain] = word[31:1];
        parity[chain] = word[0];
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
      seen_length[chain] = -1;
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      for (int index = 0; index < PATTERN_BITS; index++) begin
        pattern[chain][index] = (index < FLUSH_BITS) ? index[1] : 1'($urandom);
      end
    end

    // INTSCAN
    #1.0 trst_n = 1'b0;
    #(TRST_N_NS) trst_n = 1'b1;
    tap_instruction(IR_INTSCAN);
    tck_running = 1'b0;
    #(TCK_PERIOD_NS);
    if (test_mode !== 1'b1) begin
      $display("SCAN FLUSH FAIL");
      $fatal(1, "test_mode is %b after INTSCAN", test_mode);
    end
    $display("SCAN INTSCAN loaded, test_mode 1, tck stopped at %0.1f ns", $realtime);

    // SHIFT
    scan_en = 1'b1;
    shifts = longest + PATTERN_BITS;
    shift_running = 1'b1;
    @(negedge clk);
    for (int shift = 0; shift <= shifts; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        bit expected;

        if (shift > 0 && checked[chain]) begin
          if (seen_length[chain] < 0 && !$isunknown(scan_out[chain])) begin
            seen_length[chain] = shift;
          end
          index = shift - length[chain];
          if (index >= 0 && index < PATTERN_BITS) begin
            expected = pattern_bit(chain, index) ^ parity[chain];
            compared[chain]++;
            if (scan_out[chain] !== expected) begin
              mismatches[chain]++;
              if (first_mismatch[chain] < 0) begin
                first_mismatch[chain] = index;
              end
            end
          end
        end
        scan_in[chain] = pattern_bit(chain, shift);
      end
      @(negedge clk);
    end

    // VERDICT
    if (test_mode !== 1'b1) begin
      errors++;
      $display("SCAN test_mode is %b after the shift", test_mode);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      string note;
      string where;
      if (!checked[chain]) begin
        continue;
      end
      where = (chain < TOP_CHAINS) ? "top" : $sformatf("u_partition_%0d chain %0d", (chain - TOP_CHAINS) / PARTITION_CHAINS,
                                                        (chain - TOP_CHAINS) % PARTITION_CHAINS);
      note = "";
      if (four_state && seen_length[chain] != length[chain]) begin
        note = $sformatf(", first known bit after %0d shifts", seen_length[chain]);
      end
      if (mismatches[chain] != 0 || compared[chain] != PATTERN_BITS || note != "") begin
        errors++;
        $display("SCAN chain %0d (%s): FAIL, %0d flops, %0d of %0d bits wrong, first at bit %0d%s", chain, where,
                 length[chain], mismatches[chain], compared[chain], first_mismatch[chain], note);
      end else begin
        $display("SCAN chain %0d (%s): pass, %0d flops, parity %0d, %0d bits intact", chain, where, length[chain],
                 parity[chain], compared[chain]);
      end
    end
    if (!partitions_checked) begin
      $display("SCAN partition chains 8 to 71 not checked: no partition chain table");
    end
    $display("SCAN %0d shifts at %0.1f ns, %s", shifts, SHIFT_PERIOD_NS,
             four_state ? "lengths also seen at the first known bit" : "two states, lengths seen in the pattern alone");
    if (errors != 0) begin
      $display("SCAN FLUSH FAIL");
      $fatal(1, "%0d chains failed", errors);
    end
    $display("SCAN FLUSH PASS");
    $finish;
  end

endmodule
