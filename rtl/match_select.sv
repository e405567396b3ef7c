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
  input  logic [LANES-1:0][ENTRIES-1:0]     held_bits,
  input  logic [ENTRIES-1:0]                count_entry,
  input  logic [LANES-1:0]                  row_hits,
  input  logic [ENTRIES-1:0][ENTRIES-1:0]   entry_older,
  input  logic [ENTRIES-1:0][127:0]         entry_tuple,
  input  logic [ENTRIES-1:0]                entry_stream,
  input  logic [LANES-1:0][127:0]           row_out,
  output logic [LANES-1:0][ENTRIES-1:0]     match_clear,
  output logic [ENTRIES-1:0]                select_next,    // entry of the next result, whose row the lanes register

  // RESULT QUEUE
  input  logic                              result_space,
  output logic                              select_fire,
  output logic                              result_valid,
  output logic [255:0]                      result_data
);

  logic [ENTRIES-1:0]  held_any;
  logic                held_seen;
  logic [ENTRIES-1:0]  oldest;
  logic [LANES-1:0]    held_first [ENTRIES];   // lowest lane with a held bit, for every entry
  logic [LANES-1:0]    oldest_first;
  logic [LANES-1:0]    row_first;
  logic [LANES-1:0]    first_lane;

  logic                select_valid;
  logic [ENTRIES-1:0]  select_entry;
  logic [LANES-1:0]    select_lane [8];   // one copy per 16 bits of the row data

  logic [127:0]        slot_tuple;
  logic [127:0]        probe_tuple;
  logic                probe_stream;
  logic [255:0]        result;
  logic                result_gclk;

  // DECISION
  // Every entry with held bits is older than the entry being counted, so the
  // arriving row is chosen only when nothing is held. The entry is then known
  // from registers alone, early enough to reach the lanes' row multiplexers
  // in this cycle, and the far lanes' hits only pick the lane.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      held_any[e] = 1'b0;
      for (int k = 0; k < LANES; k++) begin
        held_any[e] = held_any[e] | held_bits[k][e];
      end
    end
  end

  assign held_seen = held_any != '0;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      oldest[i] = held_any[i];
      for (int j = 0; j < ENTRIES; j++) begin
        if (i != j) begin
          oldest[i] = oldest[i] & (~held_any[j] | entry_older[i][j]);
        end
      end
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      logic bits_seen;
      bits_seen = 1'b0;
      for (int k = 0; k < LANES; k++) begin
        held_first[e][k] = held_bits[k][e] & ~bits_seen;
        bits_seen = bits_seen | held_bits[k][e];
      end
    end
  end

  always_comb begin
    oldest_first = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      oldest_first = oldest_first | (held_first[e] & {LANES{oldest[e]}});
    end
  end

  always_comb begin
    logic hits_seen;
    hits_seen = 1'b0;
    for (int k = 0; k < LANES; k++) begin
      row_first[k] = row_hits[k] & ~hits_seen;
      hits_seen = hits_seen | row_hits[k];
    end
  end

  assign select_next = held_seen ? oldest : count_entry;
  assign first_lane = held_seen ? oldest_first : row_first;
  assign select_fire = result_space & (held_seen | ((count_entry != '0) & (row_hits != '0)));

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        match_clear[k][e] = select_fire & select_next[e] & first_lane[k];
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
    select_entry <= select_next;
    for (int f = 0; f < 8; f++) begin
      select_lane[f] <= first_lane;
    end
  end

  // DATA
  // The lanes registered the selected rows in the decision cycle. The probing
  // tuple of a freed entry stays intact for this cycle, because a new
  // reservation overwrites it one cycle later.
  always_comb begin
    slot_tuple = '0;
    for (int f = 0; f < 8; f++) begin
      for (int k = 0; k < LANES; k++) begin
        slot_tuple[16*f +: 16] = slot_tuple[16*f +: 16] | (row_out[k][16*f +: 16] & {16{select_lane[f][k]}});
      end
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
`ifndef SYNTHESIS
  // Power-up state, and the reset registers that feed this unit, are arbitrary until a reset has acted, so
  // the assertions start only once the reset has been low at a clock edge.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0 && port_rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  a_one_oldest: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1 || port_rst_n !== 1'b1)
    $onehot0(oldest));

  a_one_lane: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1 || port_rst_n !== 1'b1)
    select_valid |-> $onehot(select_lane[0]));
`endif

endmodule
