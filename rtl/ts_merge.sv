// Merge of the R and S streams in serial-number timestamp order, two tuples a cycle.
module ts_merge (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [7:0]             cfg_merge_wait,
  input  logic                   pipe_advance,

  // R STREAM
  input  logic [1:0]             r_head_valid,
  input  join_pkg::tuple_t [1:0] r_head_tuple,
  input  logic                   r_backlog_empty,
  input  logic                   r_evt_in,
  output logic [1:0]             r_pop_count,

  // S STREAM
  input  logic [1:0]             s_head_valid,
  input  join_pkg::tuple_t [1:0] s_head_tuple,
  input  logic                   s_backlog_empty,
  input  logic                   s_evt_in,
  output logic [1:0]             s_pop_count,

  // MERGED LANES
  output logic [1:0]             merge_valid,
  output join_pkg::tuple_t [1:0] merge_tuple,
  output logic [1:0]             merge_stream,
  output logic [1:0][31:0]       merge_wm,
  output logic                   merge_tick,

  output logic [31:0]            watermark,
  output logic [1:0]             evt_late,
  output logic                   idle
);

  import join_pkg::*;

  logic [31:0]  r0_ts;
  logic [31:0]  r1_ts;
  logic [31:0]  s0_ts;
  logic [31:0]  s1_ts;

  // LATE AND ORDER COMPARES
  logic         r0_late;
  logic         r1_late;
  logic         s0_late;
  logic         s1_late;
  logic         s0_before_r0;
  logic         s0_before_r1;
  logic         s1_before_r0;
  logic         r1_before_r0;
  logic         s1_before_s0;

  // LONE-STREAM RULE
  logic [7:0]   r_quiet_count;
  logic [7:0]   s_quiet_count;
  logic         r_quiet;
  logic         s_quiet;
  logic         r_alone_first;   // R may go with no S head left
  logic         r_alone_second;  // R may go after S0 was taken
  logic         s_alone_first;
  logic         s_alone_second;

  // FIRST PICK
  logic         first_r;
  logic         first_s;
  logic         first_valid;
  logic         first_late;
  logic [31:0]  first_ts;
  logic [31:0]  first_wm;
  logic         first_epoch;

  // SECOND PICK
  logic         cand_r_valid;
  logic         cand_s_valid;
  logic         cand_r_late;
  logic         cand_s_late;
  logic         cand_s_before_r;
  logic         cand_r_alone;
  logic         cand_s_alone;
  logic         second_r;
  logic         second_s;
  logic         second_late;
  logic [31:0]  second_ts;
  logic [31:0]  second_wm;
  logic         second_epoch;

  // TAKEN THIS CYCLE
  logic         take_first;
  logic         take_second;
  logic         tick_now;
  tuple_t       lane0_tuple;
  tuple_t       lane1_tuple;
  logic         lane1_stream;
  logic [31:0]  lane1_wm;
  logic [1:0]   lane_load;
  tuple_t       lane0_tuple_q;
  tuple_t       lane1_tuple_q;
  logic         lane0_stream_q;
  logic         lane1_stream_q;
  logic [31:0]  lane0_wm_q;
  logic [31:0]  lane1_wm_q;
  logic [1:0]   lane_clk;

  assign r0_ts = r_head_tuple[0].ts;
  assign r1_ts = r_head_tuple[1].ts;
  assign s0_ts = s_head_tuple[0].ts;
  assign s1_ts = s_head_tuple[1].ts;

  assign r0_late = ts_before(r0_ts, watermark);
  assign r1_late = ts_before(r1_ts, watermark);
  assign s0_late = ts_before(s0_ts, watermark);
  assign s1_late = ts_before(s1_ts, watermark);
  assign s0_before_r0 = ts_before(s0_ts, r0_ts);
  assign s0_before_r1 = ts_before(s0_ts, r1_ts);
  assign s1_before_r0 = ts_before(s1_ts, r0_ts);
  assign r1_before_r0 = ts_before(r1_ts, r0_ts);
  assign s1_before_s0 = ts_before(s1_ts, s0_ts);

  // QUIET PORTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_quiet_count <= 8'hff;
      s_quiet_count <= 8'hff;
    end else begin
      if (r_evt_in) begin
        r_quiet_count <= 8'd0;
      end else if (r_quiet_count != 8'hff) begin
        r_quiet_count <= r_quiet_count + 8'd1;
      end
      if (s_evt_in) begin
        s_quiet_count <= 8'd0;
      end else if (s_quiet_count != 8'hff) begin
        s_quiet_count <= s_quiet_count + 8'd1;
      end
    end
  end

  assign r_quiet = r_quiet_count >= cfg_merge_wait;
  assign s_quiet = s_quiet_count >= cfg_merge_wait;

  // A stream is gone when nothing of it is left behind the heads that the merge takes.
  assign r_alone_first = s_quiet & s_backlog_empty & ~s_head_valid[0];
  assign r_alone_second = s_quiet & s_backlog_empty & ~s_head_valid[1];
  assign s_alone_first = r_quiet & r_backlog_empty & ~r_head_valid[0];
  assign s_alone_second = r_quiet & r_backlog_empty & ~r_head_valid[1];

  // FIRST PICK
  // A late head goes at once, R before S, since no order can be kept for it.
  assign first_r = r_head_valid[0] & (r0_late | (s_head_valid[0] ? (~s0_late & ~s0_before_r0) : r_alone_first));
  assign first_s = s_head_valid[0] & ~first_r & (s0_late | (r_head_valid[0] ? s0_before_r0 : s_alone_first));
  assign first_valid = first_r | first_s;
  assign first_late = first_r ? r0_late : s0_late;
  assign first_ts = first_r ? r0_ts : s0_ts;
  assign first_wm = (first_valid & ~first_late) ? first_ts : watermark;
  assign first_epoch = first_valid & (first_wm[31:30] != watermark[31:30]);

  // SECOND PICK CANDIDATES
  // After S0 the R candidate is R0, which is never late here: a late R0 would have gone first.
  always_comb begin
    if (first_r) begin
      cand_r_valid = r_head_valid[1];
      cand_s_valid = s_head_valid[0];
      cand_r_late = first_late ? r1_late : r1_before_r0;
      cand_s_late = first_late ? s0_late : s0_before_r0;
      cand_s_before_r = s0_before_r1;
      cand_r_alone = r_alone_first;
      cand_s_alone = s_alone_second;
    end else begin
      cand_r_valid = r_head_valid[0];
      cand_s_valid = s_head_valid[1];
      cand_r_late = 1'b0;
      cand_s_late = first_late ? s1_late : s1_before_s0;
      cand_s_before_r = s1_before_r0;
      cand_r_alone = r_alone_second;
      cand_s_alone = s_alone_first;
    end
  end

  // SECOND PICK
  assign second_r = cand_r_valid & (cand_r_late | (cand_s_valid ? (~cand_s_late & ~cand_s_before_r) : cand_r_alone));
  assign second_s = cand_s_valid & ~second_r & (cand_s_late | (cand_r_valid ? cand_s_before_r : cand_s_alone));
  assign second_late = second_r ? cand_r_late : cand_s_late;

  always_comb begin
    case ({first_r, second_r})
      2'b11: second_ts = r1_ts;
      2'b10: second_ts = s0_ts;
      2'b01: second_ts = r0_ts;
      default: second_ts = s1_ts;
    endcase
  end

  assign second_wm = second_late ? first_wm : second_ts;
  assign second_epoch = second_wm[31:30] != first_wm[31:30];

  // TAKE
  // The tick goes ahead of the tuple whose merge changed the watermark epoch. That tuple then
  // rides in lane 1, and a second pick that would change the epoch waits for the next cycle.
  assign take_first = pipe_advance & first_valid;
  assign tick_now = take_first & first_epoch;
  assign take_second = take_first & ~first_epoch & (second_r | second_s) & ~second_epoch;

  assign r_pop_count = 2'(take_first & first_r) + 2'(take_second & second_r);
  assign s_pop_count = 2'(take_first & first_s) + 2'(take_second & second_s);

  // LANE DATA
  assign lane0_tuple = first_r ? r_head_tuple[0] : s_head_tuple[0];

  always_comb begin
    if (tick_now) begin
      lane1_tuple = lane0_tuple;
      lane1_stream = first_s;
      lane1_wm = first_wm;
    end else begin
      case ({first_r, second_r})
        2'b11: lane1_tuple = r_head_tuple[1];
        2'b10: lane1_tuple = s_head_tuple[0];
        2'b01: lane1_tuple = r_head_tuple[0];
        default: lane1_tuple = s_head_tuple[1];
      endcase
      lane1_stream = second_s;
      lane1_wm = second_wm;
    end
  end

  assign lane_load[0] = take_first & ~first_epoch;
  assign lane_load[1] = tick_now | take_second;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane_gate
    clock_gate u_lane_gate (
      .clk     (clk),
      .en      (lane_load[lane]),
      .test_en (scan_en),
      .gclk    (lane_clk[lane])
    );
  end

  always_ff @(posedge lane_clk[0]) begin
    lane0_tuple_q <= lane0_tuple;
    lane0_stream_q <= first_s;
    lane0_wm_q <= first_wm;
  end

  always_ff @(posedge lane_clk[1]) begin
    lane1_tuple_q <= lane1_tuple;
    lane1_stream_q <= lane1_stream;
    lane1_wm_q <= lane1_wm;
  end

  assign merge_tuple = {lane1_tuple_q, lane0_tuple_q};
  assign merge_stream = {lane1_stream_q, lane0_stream_q};
  assign merge_wm = {lane1_wm_q, lane0_wm_q};

  // LANE CONTROL AND WATERMARK
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= '0;
      merge_tick <= 1'b0;
      watermark <= '0;
      evt_late <= '0;
    end else begin
      evt_late <= 2'(take_first & first_late) + 2'(take_second & second_late);
      if (pipe_advance) begin
        merge_valid <= {lane_load[1], take_first};
        merge_tick <= tick_now;
        if (take_second) begin
          watermark <= second_wm;
        end else if (take_first) begin
          watermark <= first_wm;
        end
      end
    end
  end

  assign idle = ~|merge_valid;

  // INVARIANTS
  tick_has_lane1_tuple: assert property (@(posedge clk) disable iff (!rst_n)
    merge_tick |-> (merge_valid == 2'b11));

endmodule
