// Turns match-buffer rows into results, oldest entry first and lowest lane first.
module match_select #(
  parameter int LANES = 8,
  parameter int ENTRIES = 3
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              port_rst_n,
  input  logic                              scan_en,

  // MATCH BUFFER
  input  logic [LANES-1:0][ENTRIES-1:0]     match_bits,
  input  logic [ENTRIES-1:0][ENTRIES-1:0]   entry_older,
  input  logic [ENTRIES-1:0][127:0]         entry_tuple,
  input  logic [ENTRIES-1:0]                entry_stream,
  input  logic [LANES-1:0][127:0]           row_out,
  output logic [LANES-1:0][ENTRIES-1:0]     match_clear,
  output logic [ENTRIES-1:0]                select_entry,

  // RESULT QUEUE
  input  logic                              result_space,
  output logic                              select_fire,
  output logic                              result_valid,
  output logic [255:0]                      result_data
);

  logic [ENTRIES-1:0]  entry_matched;
  logic [ENTRIES-1:0]  oldest;
  logic [LANES-1:0]    entry_first [ENTRIES];   // lowest lane with a match, for every entry
  logic [LANES-1:0]    first_lane;

  logic                select_valid;
  logic [LANES-1:0]    select_lane;

  logic [127:0]        slot_tuple;
  logic [127:0]        probe_tuple;
  logic                probe_stream;
  logic [255:0]        result;
  logic                result_gclk;

  // DECISION
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_matched[e] = 1'b0;
      for (int k = 0; k < LANES; k++) begin
        entry_matched[e] = entry_matched[e] | match_bits[k][e];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      oldest[i] = entry_matched[i];
      for (int j = 0; j < ENTRIES; j++) begin
        if (i != j) begin
          oldest[i] = oldest[i] & (~entry_matched[j] | entry_older[i][j]);
        end
      end
    end
  end

  // The lowest lane is found for every entry while the oldest entry is
  // still being decided, and the two are only combined at the end.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      logic bits_seen;
      bits_seen = 1'b0;
      for (int k = 0; k < LANES; k++) begin
        entry_first[e][k] = match_bits[k][e] & ~bits_seen;
        bits_seen = bits_seen | match_bits[k][e];
      end
    end
  end

  always_comb begin
    first_lane = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      first_lane = first_lane | (entry_first[e] & {LANES{oldest[e]}});
    end
  end

  assign select_fire = result_space & (entry_matched != '0);

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        match_clear[k][e] = select_fire & oldest[e] & entry_first[e][k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= select_fire;
    end
  end

  always_ff @(posedge clk) begin
    select_entry <= oldest;
    select_lane <= first_lane;
  end

  // DATA
  // The rows and the probing tuple of a freed entry stay intact for this
  // cycle, because a new reservation overwrites them one and two cycles later.
  always_comb begin
    slot_tuple = '0;
    for (int k = 0; k < LANES; k++) begin
      slot_tuple = slot_tuple | (row_out[k] & {128{select_lane[k]}});
    end
  end

  always_comb begin
    probe_tuple = '0;
    probe_stream = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      probe_tuple = probe_tuple | (entry_tuple[e] & {128{select_entry[e]}});
      probe_stream = probe_stream | (entry_stream[e] & select_entry[e]);
    end
  end

  assign result = probe_stream ? {probe_tuple, slot_tuple} : {slot_tuple, probe_tuple};

  // RESULT REGISTER
  clock_gate u_result_gate (
    .clk     (clk),
    .en      (select_valid),
    .test_en (scan_en),
    .gclk    (result_gclk)
  );

  always_ff @(posedge result_gclk) begin
    result_data <= result;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= select_valid;
    end
  end

  // ASSERTIONS
  a_one_oldest: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || port_rst_n !== 1'b1)
    (oldest & (oldest - 1'b1)) == '0);

  a_one_lane: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || port_rst_n !== 1'b1)
    select_valid |-> (select_lane != '0) && ((select_lane & (select_lane - 1'b1)) == '0));

endmodule
