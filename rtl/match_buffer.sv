// Match-buffer entries: row reservation, age order, probing tuples and completion counts.
module match_buffer #(
  parameter int LANES = 8,
  parameter int ENTRIES = 3
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              port_rst_n,
  input  logic                              scan_en,

  // ROW READ REQUEST
  input  logic                              read_request,
  input  logic                              read_row,
  input  logic [127:0]                      probe_tuple,
  input  logic                              probe_stream,
  output logic                              grant,
  output logic [ENTRIES-1:0]                grant_entry,

  // MATCH BITS
  input  logic [LANES-1:0]                  row_hits,        // match of each lane's last compared row
  input  logic [LANES-1:0][ENTRIES-1:0]     match_clear,
  output logic [LANES-1:0][ENTRIES-1:0]     match_bits,

  // ENTRY STATE
  output logic [ENTRIES-1:0][ENTRIES-1:0]   entry_older,     // [i][j]: entry i was reserved before entry j
  output logic [ENTRIES-1:0][127:0]         entry_tuple,
  output logic [ENTRIES-1:0]                entry_stream,

  // COMPLETION
  output logic                              done_push,
  output logic [join_pkg::COUNT_W-1:0]      done_count
);

  localparam int COUNT_W = join_pkg::COUNT_W;

  logic [ENTRIES-1:0]                entry_matched;
  logic [ENTRIES-1:0]                entry_free;
  logic [ENTRIES-1:0]                lower_free;
  logic                              free_seen;

  logic                              cmp_valid;
  logic [ENTRIES-1:0]                cmp_entry;
  logic                              cmp_row;

  logic                              count_valid;
  logic [ENTRIES-1:0]                count_entry;
  logic                              count_row;
  logic [LANES-1:0][ENTRIES-1:0]     match_q;
  logic [COUNT_W-1:0]                row_count;
  logic [COUNT_W-1:0]                row0_count;

  logic [ENTRIES-1:0][ENTRIES-1:0]   older_q;

  // MATCH BITS
  // A compared row's hits join the bits in the cycle after its compare,
  // straight from the lanes' hit registers, and are held here from then on.
  // The decision that clears a bit then stays within this corner of the
  // partition, and each lane sends one wire per row instead of four.
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        match_bits[k][e] = match_q[k][e] | (row_hits[k] & count_valid & count_entry[e]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_q <= '0;
    end else begin
      for (int k = 0; k < LANES; k++) begin
        for (int e = 0; e < ENTRIES; e++) begin
          match_q[k][e] <= match_bits[k][e] & ~match_clear[k][e] & ~(cmp_valid & cmp_entry[e]);
        end
      end
    end
  end

  // FREE ENTRIES
  // An entry is free once compared with no match bit left. The entry under
  // compare has its stale, all-zero match bits, so it is held by cmp_entry.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_matched[e] = 1'b0;
      for (int k = 0; k < LANES; k++) begin
        entry_matched[e] = entry_matched[e] | match_bits[k][e];
      end
      entry_free[e] = ~entry_matched[e] & ~(cmp_valid & cmp_entry[e]);
    end
  end

  // RESERVATION
  always_comb begin
    free_seen = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      lower_free[e] = free_seen;
      free_seen = free_seen | entry_free[e];
    end
  end

  assign grant_entry = entry_free & ~lower_free;
  assign grant = read_request & (entry_free != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmp_valid <= 1'b0;
    end else begin
      cmp_valid <= grant;
    end
  end

  always_ff @(posedge clk) begin
    cmp_entry <= grant_entry;
    cmp_row <= read_row;
  end

  // AGE ORDER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older_q <= '0;
    end else if (grant) begin
      for (int i = 0; i < ENTRIES; i++) begin
        for (int j = 0; j < ENTRIES; j++) begin
          if (grant_entry[j] && i != j) begin
            older_q[i][j] <= 1'b1;
          end
          if (grant_entry[i]) begin
            older_q[i][j] <= 1'b0;
          end
        end
      end
    end
  end

  assign entry_older = older_q;

  // PROBING TUPLES
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic         entry_load;
    logic         entry_gclk;
    logic [127:0] tuple_q;
    logic         stream_q;

    assign entry_load = grant & grant_entry[e];

    clock_gate u_entry_gate (
      .clk     (clk),
      .en      (entry_load),
      .test_en (scan_en),
      .gclk    (entry_gclk)
    );

    always_ff @(posedge entry_gclk) begin
      tuple_q <= probe_tuple;
      stream_q <= probe_stream;
    end

    assign entry_tuple[e] = tuple_q;
    assign entry_stream[e] = stream_q;
  end

  // COMPLETION COUNT
  // Count a row in the cycle after its compare. Each lane keeps a copy of the
  // match bit it just wrote, so the count needs no entry select.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_valid <= 1'b0;
    end else begin
      count_valid <= cmp_valid;
    end
  end

  always_ff @(posedge clk) begin
    count_entry <= cmp_entry;
    count_row <= cmp_row;
  end

  always_comb begin
    row_count = '0;
    for (int k = 0; k < LANES; k++) begin
      row_count = row_count + COUNT_W'(row_hits[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (count_valid && !count_row) begin
      row0_count <= row_count;
    end
  end

  assign done_push = count_valid & count_row;
  assign done_count = row0_count + row_count;

  // ASSERTIONS
  a_grant_one_entry: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || port_rst_n !== 1'b1)
    grant |-> (grant_entry != '0) && ((grant_entry & (grant_entry - 1'b1)) == '0));

  a_clear_not_on_load: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || port_rst_n !== 1'b1)
    cmp_valid |-> (match_clear & {LANES{cmp_entry}}) == '0);

  a_load_free_entry: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || port_rst_n !== 1'b1)
    cmp_valid |-> (match_bits & {LANES{cmp_entry}}) == '0);

  a_count_in_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || port_rst_n !== 1'b1)
    done_push |-> done_count <= COUNT_W'(2 * LANES));

endmodule
