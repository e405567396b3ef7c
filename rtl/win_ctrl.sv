// Window control: probe and insert slot, replacement pointers, valid and age bits.
module win_ctrl #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                port_rst_n,
  input  logic                scan_en,

  // CONFIGURATION
  input  logic [31:0]         cfg_window,
  input  logic [31:0]         cfg_band,
  input  logic                cfg_clear,

  // INPUT QUEUE
  input  logic                head_valid,
  input  logic [127:0]        head_tuple,
  input  logic                head_stream,
  input  logic [6:0]          head_bucket,
  input  logic [31:0]         head_wm,
  input  logic                head_tick,
  output logic                pop,

  // COMPLETION SPACE
  input  logic                done_space,
  output logic                done_reserve,

  // ROW READ
  output logic                read_request,
  output logic                read_window,
  output logic [7:0]          read_addr,
  input  logic                grant,
  output logic [127:0]        probe_tuple,
  output logic                probe_stream,

  // INSERT
  output logic [LANES-1:0]    insert_en,
  output logic                insert_window,
  output logic [7:0]          insert_addr,

  // PROBE FIELDS
  output logic                probe_load,
  output logic [31:0]         probe_ts_low,
  output logic [31:0]         probe_ts_high,
  output logic                probe_ts_wrap,
  output logic [32:0]         probe_band_low,
  output logic [32:0]         probe_band_high,
  output logic [31:0]         probe_expiry,
  output logic [LANES-1:0]    probe_valid_row0,   // from registers held for both compares
  output logic [LANES-1:0]    probe_valid_row1,

  // EVENTS
  output logic                evt_stall
);

  localparam int SLOTS = 2 * LANES;
  localparam int LANE_W = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int BUCKETS = join_pkg::BUCKETS;
  localparam int GROUPS = 8;
  localparam int GROUP_SIZE = BUCKETS / GROUPS;

  logic [31:0]          window_q;
  logic [31:0]          band_q;
  logic                 clear_q;

  logic                 slot_open;
  logic                 take;
  logic                 load;
  logic                 tick;
  logic                 tick_q;

  logic [32:0]          head_ts_low;
  logic [32:0]          head_ts_high;
  logic [32:0]          head_band_low;
  logic [32:0]          head_band_high;
  logic [31:0]          head_expiry;

  logic                 busy;
  logic                 second_row;
  logic                 fresh;
  logic                 current_gclk;
  logic                 current_stream;
  logic [6:0]           current_bucket;
  logic [127:0]         current_tuple;
  logic [31:0]          ts_low;
  logic [31:0]          ts_high;
  logic                 ts_wrap;
  logic [32:0]          band_low;
  logic [32:0]          band_high;
  logic [31:0]          expiry;

  logic [LANE_W-1:0]    pointer_lane;
  logic                 pointer_half;
  logic [LANE_W-1:0]    next_lane;
  logic                 next_half;
  logic [LANES-1:0]     insert_lane;
  logic                 insert_gclk;
  logic                 table_update;
  logic [SLOTS-1:0]     update_slot_q;
  logic [LANE_W-1:0]    update_lane_q;
  logic                 update_half_q;
  logic [SLOTS-1:0]     update_slot;
  logic [GROUPS-1:0]    group_stream;       // lookup copies of current_stream and current_bucket
  logic [3:0]           group_bucket [GROUPS];
  logic [SLOTS-1:0]     group_row [GROUPS];
  logic [SLOTS-1:0]     group_row_q [GROUPS];
  logic [GROUPS-1:0]    group_select_q;
  logic [GROUPS-1:0]    pointer_select;     // one-hot bucket group of the current tuple
  logic [GROUPS-1:0]    pointer_stream;     // pointer lookup copies of current_stream and current_bucket
  logic [3:0]           pointer_bucket [GROUPS];
  logic [LANE_W-1:0]    group_lane [GROUPS];
  logic                 group_half [GROUPS];
  logic [LANES-1:0]     group_insert [GROUPS];
  logic [SLOTS-1:0]     probe_row;

  logic [SLOTS-1:0]     valid_bits [2][BUCKETS];
  logic [LANE_W-1:0]    lane_table [2][BUCKETS];
  logic                 half_table [2][BUCKETS];

  // CONFIGURATION REGISTERS
  always_ff @(posedge clk) begin
    window_q <= cfg_window;
    band_q <= cfg_band;
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      clear_q <= 1'b0;
    end else begin
      clear_q <= cfg_clear;
    end
  end

  // SLOT SEQUENCE
  // A new message is taken while the current tuple issues its second row
  // read, so one tuple occupies exactly two cycles when nothing stalls.
  assign slot_open = ~busy | (second_row & grant);
  assign take = head_valid & slot_open & (head_tick | done_space);
  assign load = take & ~head_tick;
  assign tick = take & head_tick;
  assign pop = take;
  assign done_reserve = load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      second_row <= 1'b0;
      fresh <= 1'b0;
    end else begin
      fresh <= load;
      if (load) begin
        busy <= 1'b1;
        second_row <= 1'b0;
      end else if (busy && grant) begin
        busy <= ~second_row;
        second_row <= 1'b1;
      end
    end
  end

  // PROBE PRECOMPUTE
  // Everything that does not depend on the slot is formed here, so the lane
  // compare after the SRAM read is only an equality and five magnitude compares.
  assign head_ts_low = {1'b0, head_tuple[63:32]} - {1'b0, window_q};
  assign head_ts_high = {1'b0, head_tuple[63:32]} + {1'b0, window_q};
  assign head_band_low = {1'b0, head_tuple[95:64]} - {1'b0, band_q};
  assign head_band_high = {1'b0, head_tuple[95:64]} + {1'b0, band_q};
  assign head_expiry = head_wm - window_q;

  // CURRENT TUPLE
  clock_gate u_current_gate (
    .clk     (clk),
    .en      (load),
    .test_en (scan_en),
    .gclk    (current_gclk)
  );

  always_ff @(posedge current_gclk) begin
    current_stream <= head_stream;
    current_bucket <= head_bucket;
    pointer_select <= GROUPS'(1) << head_bucket[6:4];
    for (int g = 0; g < GROUPS; g++) begin
      group_stream[g] <= head_stream;
      group_bucket[g] <= head_bucket[3:0];
      pointer_stream[g] <= head_stream;
      pointer_bucket[g] <= head_bucket[3:0];
    end
    current_tuple <= head_tuple;
    ts_low <= head_ts_low[31:0];
    ts_high <= head_ts_high[31:0];
    ts_wrap <= head_ts_low[32] | head_ts_high[32];
    band_low <= head_band_low;
    band_high <= head_band_high;
    expiry <= head_expiry;
  end

  // ROW READS
  // The SRAMs are read while the request waits for a match-buffer entry;
  // only the reservation depends on the grant, which keeps it off the SRAM pins.
  assign read_request = busy;
  assign read_window = ~current_stream;
  assign read_addr = {current_bucket, second_row};
  assign probe_tuple = current_tuple;
  assign probe_stream = current_stream;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_stall <= 1'b0;
    end else begin
      evt_stall <= busy & ~grant;
    end
  end

  // PROBE FIELDS TO THE LANES
  // The lanes load in the first cycle of a tuple, after the previous tuple's
  // last compare has used their old contents.
  // VALID-ROW LOOKUP
  // Each group of 16 buckets has its own copy of the bucket and stream, and
  // registers its own row at the end of the fresh cycle. The group is picked
  // in the compare cycles, where the valid bit meets the lane compare late.
  for (genvar g = 0; g < GROUPS; g++) begin : g_lookup
    assign group_row[g] = valid_bits[~group_stream[g]][GROUP_SIZE * g + int'(group_bucket[g])];
  end

  always_comb begin
    probe_row = '0;
    for (int g = 0; g < GROUPS; g++) begin
      probe_row = probe_row | (group_row_q[g] & {SLOTS{group_select_q[g]}});
    end
  end
  assign probe_load = fresh;
  assign probe_ts_low = ts_low;
  assign probe_ts_high = ts_high;
  assign probe_ts_wrap = ts_wrap;
  assign probe_band_low = band_low;
  assign probe_band_high = band_high;
  assign probe_expiry = expiry;
  assign probe_valid_row0 = probe_row[LANES-1:0];
  assign probe_valid_row1 = probe_row[SLOTS-1:LANES];

  // INSERT
  // The pointer is looked up in the tuple's first cycle, and the tables and
  // the SRAM are written at the end of its second. The next tuple looks up no
  // earlier than the third cycle, so it sees pointer, valid bit and row
  // without a bypass.
  // The pointer is looked up by bucket group too, from copies of its own, and
  // every group decodes its lane before the group select, so the insert
  // enables have no decoder behind the select.
  for (genvar g = 0; g < GROUPS; g++) begin : g_pointer
    assign group_lane[g] = lane_table[pointer_stream[g]][GROUP_SIZE * g + int'(pointer_bucket[g])];
    assign group_half[g] = half_table[pointer_stream[g]][GROUP_SIZE * g + int'(pointer_bucket[g])];

    for (genvar k = 0; k < LANES; k++) begin : g_decode
      assign group_insert[g][k] = group_lane[g] == LANE_W'(k);
    end
  end

  always_comb begin
    pointer_lane = '0;
    pointer_half = 1'b0;
    insert_lane = '0;
    for (int g = 0; g < GROUPS; g++) begin
      pointer_lane = pointer_lane | (group_lane[g] & {LANE_W{pointer_select[g]}});
      pointer_half = pointer_half | (group_half[g] & pointer_select[g]);
      insert_lane = insert_lane | (group_insert[g] & {LANES{pointer_select[g]}});
    end
  end

  always_comb begin
    if (pointer_lane == LANE_W'(LANES - 1)) begin
      next_lane = '0;
      next_half = ~pointer_half;
    end else begin
      next_lane = pointer_lane + LANE_W'(1);
      next_half = pointer_half;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      insert_en <= '0;
      table_update <= 1'b0;
    end else begin
      insert_en <= insert_lane & {LANES{fresh}};
      table_update <= fresh;
    end
  end

  clock_gate u_insert_gate (
    .clk     (clk),
    .en      (fresh),
    .test_en (scan_en),
    .gclk    (insert_gclk)
  );

  always_ff @(posedge insert_gclk) begin
    insert_window <= current_stream;
    insert_addr <= {current_bucket, pointer_half};
    group_row_q <= group_row;
    group_select_q <= GROUPS'(1) << current_bucket[6:4];
    update_slot_q <= {insert_lane & {LANES{pointer_half}}, insert_lane & {LANES{~pointer_half}}};
    update_lane_q <= next_lane;
    update_half_q <= next_half;
  end

  assign update_slot = update_slot_q & {SLOTS{table_update}};

  // DELAYED TICK
  // A tick is applied one cycle after it is taken, which keeps the grant
  // logic off the enables of all 256 buckets. No lookup sees the difference:
  // the cycle that takes a tick loads no tuple, so the next fresh cycle comes
  // after the tick is applied, and the update of the tuple ahead lands no
  // later than the end of that cycle, so the tick still acts after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_q <= 1'b0;
    end else begin
      tick_q <= tick;
    end
  end

  // VALID, AGE AND POINTER TABLES
  // One clock gate per bucket of each window. A clear clocks every bucket,
  // also in the cycle of an update, so the shared slot decode is gated by the hit.
  for (genvar w = 0; w < 2; w++) begin : g_window
    for (genvar b = 0; b < BUCKETS; b++) begin : g_bucket
      logic              hit;
      logic [SLOTS-1:0]  slot;
      logic              enable;
      logic              gclk;
      logic [SLOTS-1:0]  valid_q;
      logic [SLOTS-1:0]  age_q;
      logic [LANE_W-1:0] lane_q;
      logic              half_q;

      assign hit = table_update & (insert_window == 1'(w)) & (insert_addr[7:1] == 7'(b));
      assign slot = update_slot & {SLOTS{hit}};
      assign enable = ~rst_n | clear_q | tick_q | hit;

      clock_gate u_bucket_gate (
        .clk     (clk),
        .en      (enable),
        .test_en (scan_en),
        .gclk    (gclk)
      );

      always_ff @(posedge gclk) begin
        if (!rst_n) begin
          valid_q <= '0;
          lane_q <= '0;
          half_q <= 1'b0;
        end else begin
          if (clear_q) begin
            valid_q <= '0;
          end else if (tick_q) begin
            valid_q <= valid_q & ~age_q;
          end else begin
            valid_q <= valid_q | slot;
          end
          if (hit) begin
            lane_q <= update_lane_q;
            half_q <= update_half_q;
          end
        end
      end

      // Age bits need no reset, because a slot is valid only after an insert has cleared its age bit
      always_ff @(posedge gclk) begin
        if (tick_q) begin
          age_q <= '1;
        end else begin
          age_q <= age_q & ~slot;
        end
      end

      assign valid_bits[w][b] = valid_q;
      assign lane_table[w][b] = lane_q;
      assign half_table[w][b] = half_q;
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

  a_tick_not_in_first_cycle: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1 || port_rst_n !== 1'b1)
    !(tick & fresh));

  a_tick_apart_from_update: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1 || port_rst_n !== 1'b1)
    !(tick_q & table_update));

  a_clear_when_idle: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1 || port_rst_n !== 1'b1)
    clear_q |-> !busy);

  a_pointer_in_range: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1 || port_rst_n !== 1'b1)
    fresh |-> int'(pointer_lane) < LANES);
`endif

endmodule
