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
  output logic [ENTRIES-1:0]                row_load,        // entry whose row the lanes register this cycle

  // MATCH BITS
  input  logic [LANES-1:0]                  row_hits,        // match of each lane's last compared row
  input  logic [LANES-1:0][ENTRIES-1:0]     match_clear,
  output logic [LANES-1:0][ENTRIES-1:0]     held_bits,       // bits of rows counted in earlier cycles
  output logic [ENTRIES-1:0]                count_entry,     // entry whose row_hits arrive this cycle

  // ENTRY STATE
  output logic [ENTRIES-1:0][ENTRIES-1:0]   entry_older,     // [i][j]: entry i was reserved before entry j
  output logic [ENTRIES-1:0][127:0]         entry_tuple,
  output logic [ENTRIES-1:0]                entry_stream,

  // COMPLETION
  output logic                              done_push,
  output logic [join_pkg::COUNT_W-1:0]      done_count
);

  localparam int COUNT_W = join_pkg::COUNT_W;

  logic [ENTRIES-1:0]                held_any;
  logic [ENTRIES-1:0]                free;
  logic [ENTRIES-1:0]                lower_free;
  logic [ENTRIES-1:0]                grant_entry;
  logic                              free_seen;
  logic                              row_any;

  logic                              cmp_valid;
  logic [ENTRIES-1:0]                cmp_entry;
  logic                              cmp_row;

  logic                              count_valid;
  logic                              count_row;
  logic [LANES-1:0][ENTRIES-1:0]     match_q;
  logic [COUNT_W-1:0]                row0_count;
  logic [$clog2(LANES+1)-1:0]        row1_count;
  logic [COUNT_W-1:0]                done_totals [LANES+1];

  logic [ENTRIES-1:0][ENTRIES-1:0]   older_q;

  // MATCH BITS
  // A compared row's hits arrive from the lanes' hit registers in the cycle
  // after its compare, and are held here from the end of that cycle on. The
  // select handles the arriving row apart from the held ones.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_q <= '0;
    end else begin
      for (int k = 0; k < LANES; k++) begin
        for (int e = 0; e < ENTRIES; e++) begin
          match_q[k][e] <= (match_q[k][e] | (row_hits[k] & count_entry[e])) & ~match_clear[k][e];
        end
      end
    end
  end

  assign held_bits = match_q;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      held_any[e] = 1'b0;
      for (int k = 0; k < LANES; k++) begin
        held_any[e] = held_any[e] | match_q[k][e];
      end
    end
  end

  assign row_any = row_hits != '0;

  // RESERVATION
  // Entries that are free whatever the arriving row shows are taken first,
  // so the hits from the far lanes only decide the grant when the counted
  // entry is the last one left.
  assign free = ~held_any & ~cmp_entry & ~count_entry;

  always_comb begin
    free_seen = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      lower_free[e] = free_seen;
      free_seen = free_seen | free[e];
    end
  end

  assign grant_entry = (free != '0) ? (free & ~lower_free) : count_entry;
  assign grant = read_request & ((free != '0) | (count_valid & ~row_any));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmp_valid <= 1'b0;
      cmp_entry <= '0;
      count_valid <= 1'b0;
      count_entry <= '0;
    end else begin
      cmp_valid <= grant;
      cmp_entry <= grant_entry & {ENTRIES{grant}};
      count_valid <= cmp_valid;
      count_entry <= cmp_entry;
    end
  end

  assign row_load = cmp_entry;

  always_ff @(posedge clk) begin
    cmp_row <= read_row;
    count_row <= cmp_row;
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
  // Every possible total is formed from the first row's count in advance,
  // and the second row's hits, which come late from the far lanes, only pick one.
  always_ff @(posedge clk) begin
    if (count_valid && !count_row) begin
      row0_count <= COUNT_W'($countones(row_hits));
    end
  end

  always_comb begin
    for (int n = 0; n <= LANES; n++) begin
      done_totals[n] = row0_count + COUNT_W'(n);
    end
  end

  assign row1_count = ($clog2(LANES+1))'($countones(row_hits));
  assign done_count = done_totals[row1_count];
  assign done_push = count_valid & count_row;

  // ASSERTIONS
  // The select relies on every entry with held bits being older than the
  // entry whose row is counted.
  logic counted_youngest;

  always_comb begin
    counted_youngest = 1'b1;
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        if (held_any[i] && count_entry[j] && !older_q[i][j]) begin
          counted_youngest = 1'b0;
        end
      end
    end
  end

`ifndef SYNTHESIS
  // Power-up state, and the reset registers that feed this unit, are arbitrary until a reset has acted, so
  // the assertions start only once the reset has been low at a clock edge.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0 && port_rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  a_grant_one_entry: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1 || port_rst_n !== 1'b1)
    grant |-> $onehot(grant_entry));

  a_clear_not_on_load: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1 || port_rst_n !== 1'b1)
    (match_clear & {LANES{cmp_entry}}) == '0);

  a_load_free_entry: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1 || port_rst_n !== 1'b1)
    (match_q & {LANES{cmp_entry | count_entry}}) == '0);

  a_counted_entry_youngest: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1 || port_rst_n !== 1'b1)
    counted_youngest);

  a_count_in_range: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1 || port_rst_n !== 1'b1)
    done_push |-> done_count <= COUNT_W'(2 * LANES));
`endif

endmodule
