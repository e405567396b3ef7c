`timescale 1ns / 1ps

module scan_flush_partition_tb;

  localparam int CHAINS = 16;
  localparam real SHIFT_PERIOD_NS = 5.0;
  localparam int FLUSH_BITS = 64;            // 0011 repeated, every transition in every cell
  localparam int RANDOM_BITS = 192;          // shows a chain one flop too long or too short
  localparam int PATTERN_BITS = FLUSH_BITS + RANDOM_BITS;
  localparam int MAX_LENGTH = 100000;

  // CHAIN TABLE
  // One word a chain from the chain report: length * 2 + output parity.
  logic [31:0] chain_word [CHAINS];
  int          length [CHAINS];
  bit          parity [CHAINS];
  string       chain_file;
  int          longest;

  // CLOCK
  logic clk = 1'b0;

  always #(SHIFT_PERIOD_NS / 2.0) clk = ~clk;

  // PARTITION
  logic [15:0]  scan_in = 'x;         // unknown until the pattern starts
  logic         scan_en = 1'b1;
  logic [15:0]  scan_out;
  logic         disp_credit;
  logic         res_valid;
  logic [255:0] res_data;
  logic         done_valid;
  logic [4:0]   done_count;
  logic         evt_stall;
  logic         bist_busy;
  logic         bist_done;
  logic         bist_fail;
  logic [4:0]   bist_fail_macro;

  join_partition dut (
    .clk             (clk),
    .rst_n           (1'b0),
    .disp_valid      (1'b0),
    .disp_tuple      ('0),
    .disp_stream     (1'b0),
    .disp_bucket     ('0),
    .disp_wm         ('0),
    .disp_tick       (1'b0),
    .disp_credit     (disp_credit),
    .res_valid       (res_valid),
    .res_data        (res_data),
    .res_credit      (1'b0),
    .done_valid      (done_valid),
    .done_count      (done_count),
    .done_credit     (1'b0),
    .cfg_window      ('0),
    .cfg_band        ('0),
    .cfg_clear       (1'b0),
    .evt_stall       (evt_stall),
    .bist_start      (1'b0),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .bist_fail_macro (bist_fail_macro),
    .scan_in         (scan_in),
    .scan_en         (scan_en),
    .scan_out        (scan_out)
  );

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
    int seed;
    int shifts;

    four_state = $isunknown(scan_in);
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $fatal(1, "no +chains=FILE");
    end
    $readmemh(chain_file, chain_word);
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_word[chain]) || chain_word[chain][31:1] == 0 || chain_word[chain][31:1] > MAX_LENGTH) begin
        $fatal(1, "chain %0d has no length in %s", chain, chain_file);
      end
      length[chain] = chain_word[chain][31:1];
      parity[chain] = chain_word[chain][0];
      longest = (length[chain] > longest) ? length[chain] : longest;
      seen_length[chain] = -1;
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      for (int index = 0; index < PATTERN_BITS; index++) begin
        pattern[chain][index] = (index < FLUSH_BITS) ? index[1] : 1'($urandom);
      end
    end

    shifts = longest + PATTERN_BITS;
    @(negedge clk);
    for (int shift = 0; shift <= shifts; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        bit expected;

        if (shift > 0) begin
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
    for (int chain = 0; chain < CHAINS; chain++) begin
      string note;
      note = "";
      if (four_state && seen_length[chain] != length[chain]) begin
        note = $sformatf(", first known bit after %0d shifts", seen_length[chain]);
      end
      if (mismatches[chain] != 0 || compared[chain] != PATTERN_BITS || note != "") begin
        errors++;
        $display("SCAN chain %0d: FAIL, %0d flops, %0d of %0d bits wrong, first at bit %0d%s", chain, length[chain],
                 mismatches[chain], compared[chain], first_mismatch[chain], note);
      end else begin
        $display("SCAN chain %0d: pass, %0d flops, parity %0d, %0d bits intact", chain, length[chain], parity[chain],
                 compared[chain]);
      end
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
