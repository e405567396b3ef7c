// Join partition: the R and S windows of one quarter of the key space.
module join_partition #(
  parameter int LANES = 8
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // DISPATCH
  input  logic                          disp_valid,
  input  logic [127:0]                  disp_tuple,
  input  logic                          disp_stream,
  input  logic [6:0]                    disp_bucket,
  input  logic [31:0]                   disp_wm,
  input  logic                          disp_tick,
  output logic                          disp_credit,

  // RESULTS
  output logic                          res_valid,
  output logic [255:0]                  res_data,
  input  logic                          res_credit,

  // COMPLETION RECORDS
  output logic                          done_valid,
  output logic [join_pkg::COUNT_W-1:0]  done_count,
  input  logic                          done_credit,

  // CONFIGURATION
  input  logic [31:0]                   cfg_window,
  input  logic [31:0]                   cfg_band,
  input  logic                          cfg_clear,

  // EVENTS
  output logic                          evt_stall,

  // BIST
  input  logic                          bist_start,
  output logic                          bist_busy,
  output logic                          bist_done,
  output logic                          bist_fail,
  output logic [4:0]                    bist_fail_macro,

  // SCAN
  input  logic [15:0]                   scan_in,
  input  logic                          scan_en,
  output logic [15:0]                   scan_out
);

  // Six row entries: a tuple whose matches fill both its rows holds two of them
  // for the sixteen cycles its results take to drain, a matching row that comes
  // in that time holds a third behind it, and two more keep one row read a cycle
  // going, because an entry without a match is free again two cycles after its read.
  localparam int ENTRIES = 6;
  localparam int COUNT_W = join_pkg::COUNT_W;

  logic                               rst_n_q;

  logic                               pop;
  logic                               head_valid;
  logic [127:0]                       head_tuple;
  logic                               head_stream;
  logic [6:0]                         head_bucket;
  logic [31:0]                        head_wm;
  logic                               head_tick;

  logic                               read_request;
  logic                               read_window;
  logic [7:0]                         read_addr;
  logic                               grant;
  logic [ENTRIES-1:0]                 row_load;
  logic [127:0]                       probe_tuple;
  logic                               probe_stream;

  logic [LANES-1:0]                   insert_en;
  logic                               insert_window;
  logic [7:0]                         insert_addr;

  logic                               probe_load;
  logic [31:0]                        probe_ts_low;
  logic [31:0]                        probe_ts_high;
  logic                               probe_ts_wrap;
  logic [32:0]                        probe_band_low;
  logic [32:0]                        probe_band_high;
  logic [31:0]                        probe_expiry;
  logic [LANES-1:0]                   probe_valid_row0;
  logic [LANES-1:0]                   probe_valid_row1;

  logic [LANES-1:0][ENTRIES-1:0]      held_bits;
  logic [ENTRIES-1:0]                 count_entry;
  logic [LANES-1:0][ENTRIES-1:0]      match_clear;
  logic [LANES-1:0]                   row_hits;
  logic [LANES-1:0][127:0]            row_out;
  logic [ENTRIES-1:0]                 select_next;
  logic [ENTRIES-1:0][ENTRIES-1:0]    entry_older;
  logic [ENTRIES-1:0][127:0]          entry_tuple;
  logic [ENTRIES-1:0]                 entry_stream;

  logic                               select_fire;
  logic                               result_valid;
  logic [255:0]                       result_data;
  logic                               result_space;
  logic                               done_reserve;
  logic                               done_push;
  logic [COUNT_W-1:0]                 done_in_count;
  logic                               done_space;

  logic                               window_bist_en;
  logic                               window_bist_ce;
  logic                               window_bist_we;
  logic [7:0]                         window_bist_addr;
  logic                               window_bist_data;
  logic                               window_bist_cmp;
  logic                               window_bist_expect;
  logic [2*LANES-1:0]                 window_bist_err;
  logic                               queue_bist_en;
  logic                               queue_bist_wen;
  logic                               queue_bist_ren;
  logic [5:0]                         queue_bist_addr;
  logic                               queue_bist_data;
  logic                               queue_bist_cmp;
  logic                               queue_bist_expect;
  logic [3:0]                         queue_bist_err;

  // RESET REGISTER
  // Boundary valid and credit registers take rst_n from the pin, so that a
  // transfer in the first cycle after reset is caught while the rest of the
  // partition still leaves reset one cycle later.
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // INPUT QUEUE
  part_inq u_inq (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .port_rst_n  (rst_n),
    .scan_en     (scan_en),
    .disp_valid  (disp_valid),
    .disp_tuple  (disp_tuple),
    .disp_stream (disp_stream),
    .disp_bucket (disp_bucket),
    .disp_wm     (disp_wm),
    .disp_tick   (disp_tick),
    .disp_credit (disp_credit),
    .pop         (pop),
    .head_valid  (head_valid),
    .head_tuple  (head_tuple),
    .head_stream (head_stream),
    .head_bucket (head_bucket),
    .head_wm     (head_wm),
    .head_tick   (head_tick)
  );

  // WINDOW CONTROL
  win_ctrl #(
    .LANES (LANES)
  ) u_win_ctrl (
    .clk              (clk),
    .rst_n            (rst_n_q),
    .port_rst_n       (rst_n),
    .scan_en          (scan_en),
    .cfg_window       (cfg_window),
    .cfg_band         (cfg_band),
    .cfg_clear        (cfg_clear),
    .head_valid       (head_valid),
    .head_tuple       (head_tuple),
    .head_stream      (head_stream),
    .head_bucket      (head_bucket),
    .head_wm          (head_wm),
    .head_tick        (head_tick),
    .pop              (pop),
    .done_space       (done_space),
    .done_reserve     (done_reserve),
    .read_request     (read_request),
    .read_window      (read_window),
    .read_addr        (read_addr),
    .grant            (grant),
    .probe_tuple      (probe_tuple),
    .probe_stream     (probe_stream),
    .insert_en        (insert_en),
    .insert_window    (insert_window),
    .insert_addr      (insert_addr),
    .probe_load       (probe_load),
    .probe_ts_low     (probe_ts_low),
    .probe_ts_high    (probe_ts_high),
    .probe_ts_wrap    (probe_ts_wrap),
    .probe_band_low   (probe_band_low),
    .probe_band_high  (probe_band_high),
    .probe_expiry     (probe_expiry),
    .probe_valid_row0 (probe_valid_row0),
    .probe_valid_row1 (probe_valid_row1),
    .evt_stall        (evt_stall)
  );

  // LANES
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    lane #(
      .ENTRIES (ENTRIES)
    ) u_lane (
      .clk              (clk),
      .rst_n            (rst_n_q),
      .port_rst_n       (rst_n),
      .scan_en          (scan_en),
      .read_en          (read_request),
      .read_window      (read_window),
      .read_addr        (read_addr),
      .insert_en        (insert_en[k]),
      .insert_window    (insert_window),
      .insert_addr      (insert_addr),
      .probe_load       (probe_load),
      .probe_tuple      (probe_tuple),
      .probe_ts_low     (probe_ts_low),
      .probe_ts_high    (probe_ts_high),
      .probe_ts_wrap    (probe_ts_wrap),
      .probe_band_low   (probe_band_low),
      .probe_band_high  (probe_band_high),
      .probe_expiry     (probe_expiry),
      .probe_slot_valid ({probe_valid_row1[k], probe_valid_row0[k]}),
      .row_load         (row_load),
      .select_next      (select_next),
      .row_hit          (row_hits[k]),
      .row_out          (row_out[k]),
      .bist_en          (window_bist_en),
      .bist_ce          (window_bist_ce),
      .bist_we          (window_bist_we),
      .bist_addr        (window_bist_addr),
      .bist_data        (window_bist_data),
      .bist_cmp         (window_bist_cmp),
      .bist_expect      (window_bist_expect),
      .bist_err_r       (window_bist_err[2*k]),
      .bist_err_s       (window_bist_err[2*k+1])
    );
  end

  // MATCH BUFFER
  match_buffer #(
    .LANES   (LANES),
    .ENTRIES (ENTRIES)
  ) u_match_buffer (
    .clk              (clk),
    .rst_n            (rst_n_q),
    .port_rst_n       (rst_n),
    .scan_en          (scan_en),
    .read_request     (read_request),
    .read_row         (read_addr[0]),
    .probe_tuple      (probe_tuple),
    .probe_stream     (probe_stream),
    .grant            (grant),
    .row_load         (row_load),
    .row_hits         (row_hits),
    .match_clear      (match_clear),
    .held_bits        (held_bits),
    .count_entry      (count_entry),
    .entry_older      (entry_older),
    .entry_tuple      (entry_tuple),
    .entry_stream     (entry_stream),
    .done_push        (done_push),
    .done_count       (done_in_count)
  );

  match_select #(
    .LANES   (LANES),
    .ENTRIES (ENTRIES)
  ) u_match_select (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .port_rst_n   (rst_n),
    .scan_en      (scan_en),
    .held_bits    (held_bits),
    .count_entry  (count_entry),
    .row_hits     (row_hits),
    .entry_older  (entry_older),
    .entry_tuple  (entry_tuple),
    .entry_stream (entry_stream),
    .row_out      (row_out),
    .match_clear  (match_clear),
    .select_next  (select_next),
    .result_space (result_space),
    .select_fire  (select_fire),
    .result_valid (result_valid),
    .result_data  (result_data)
  );

  // RESULT QUEUE
  res_queue u_res_queue (
    .clk           (clk),
    .rst_n         (rst_n_q),
    .port_rst_n    (rst_n),
    .scan_en       (scan_en),
    .select_fire   (select_fire),
    .result_valid  (result_valid),
    .result_data   (result_data),
    .result_space  (result_space),
    .done_reserve  (done_reserve),
    .done_push     (done_push),
    .done_in_count (done_in_count),
    .done_space    (done_space),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_credit    (res_credit),
    .done_valid    (done_valid),
    .done_count    (done_count),
    .done_credit   (done_credit),
    .bist_en       (queue_bist_en),
    .bist_wen      (queue_bist_wen),
    .bist_ren      (queue_bist_ren),
    .bist_addr     (queue_bist_addr),
    .bist_data     (queue_bist_data),
    .bist_cmp      (queue_bist_cmp),
    .bist_expect   (queue_bist_expect),
    .bist_err      (queue_bist_err)
  );

  // BIST
  part_bist #(
    .LANES (LANES)
  ) u_bist (
    .clk                (clk),
    .bist_start         (bist_start),
    .bist_busy          (bist_busy),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail),
    .bist_fail_macro    (bist_fail_macro),
    .window_bist_en     (window_bist_en),
    .window_bist_ce     (window_bist_ce),
    .window_bist_we     (window_bist_we),
    .window_bist_addr   (window_bist_addr),
    .window_bist_data   (window_bist_data),
    .window_bist_cmp    (window_bist_cmp),
    .window_bist_expect (window_bist_expect),
    .window_bist_err    (window_bist_err),
    .queue_bist_en      (queue_bist_en),
    .queue_bist_wen     (queue_bist_wen),
    .queue_bist_ren     (queue_bist_ren),
    .queue_bist_addr    (queue_bist_addr),
    .queue_bist_data    (queue_bist_data),
    .queue_bist_cmp     (queue_bist_cmp),
    .queue_bist_expect  (queue_bist_expect),
    .queue_bist_err     (queue_bist_err)
  );

  // SCAN
  // Chains are stitched in the layout; scan_in has no load until then.
  assign scan_out = '0;

endmodule
