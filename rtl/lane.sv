// One lane of both windows, with its slot compare and its match-buffer rows.
module lane #(
  parameter int ENTRIES = 3
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               port_rst_n,
  input  logic               scan_en,

  // WINDOW ACCESS
  input  logic               read_en,
  input  logic               read_window,
  input  logic [7:0]         read_addr,
  input  logic               insert_en,
  input  logic               insert_window,
  input  logic [7:0]         insert_addr,

  // PROBE FIELDS
  input  logic               probe_load,
  input  logic [127:0]       probe_tuple,        // also the insert data
  input  logic [31:0]        probe_ts_low,
  input  logic [31:0]        probe_ts_high,
  input  logic               probe_ts_wrap,      // the time interval crosses zero
  input  logic [32:0]        probe_band_low,     // bit 32 is the borrow
  input  logic [32:0]        probe_band_high,    // bit 32 is the carry
  input  logic [31:0]        probe_expiry,
  input  logic [1:0]         probe_slot_valid,   // row 2b, row 2b+1, held for both compares

  // MATCH BUFFER
  input  logic [ENTRIES-1:0] row_load,           // entry that takes the row compared in this cycle
  input  logic [ENTRIES-1:0] select_next,        // entry of the next result
  output logic               row_hit,            // match of the row compared in the previous cycle
  output logic [127:0]       row_out,            // row of the entry selected in the previous cycle

  // BIST
  input  logic               bist_en,
  input  logic               bist_ce,
  input  logic               bist_we,
  input  logic [7:0]         bist_addr,
  input  logic               bist_data,
  input  logic               bist_cmp,
  input  logic               bist_expect,
  output logic               bist_err_r,
  output logic               bist_err_s
);

  logic               ram_r_ce;
  logic               ram_r_we;
  logic [7:0]         ram_r_addr;
  logic               ram_s_ce;
  logic               ram_s_we;
  logic [7:0]         ram_s_addr;
  logic [127:0]       ram_rdata [2];      // 0: R window, 1: S window

  logic               bist_en_q;
  logic               bist_ce_q;
  logic               bist_we_q;
  logic [7:0]         bist_addr_q;
  logic               bist_data_q;
  logic               bist_cmp_q;
  logic               bist_expect_q;

  logic               probe_gclk;
  logic [127:0]       tuple_q;
  logic [31:0]        ts_low_q;
  logic [31:0]        ts_high_q;
  logic               ts_wrap_q;
  logic [32:0]        band_low_q;
  logic [32:0]        band_high_q;
  logic [31:0]        expiry_q;

  logic               cmp_row;
  logic [11:0]        cmp_window_field;   // one copy per byte of the compared fields
  logic [3:0]         row_window_field;   // one copy per 32 bits of the row data

  logic [127:0]       slot;
  logic [95:0]        compare_slot;
  logic [31:0]        slot_key;
  logic [31:0]        slot_ts;
  logic [31:0]        slot_band;
  logic               key_equal;
  logic               band_above_low;
  logic               band_below_high;
  logic               band_ok;
  logic               ts_above_low;
  logic               ts_below_high;
  logic               time_ok;
  logic               expiry_low_bits;
  logic               expiry_ok;
  logic               slot_match;
  logic               fit_q;
  logic               fit_valid_q;

  logic [127:0]       row_data [ENTRIES];
  logic [127:0]       row_next;

  // Unsigned a >= b as a tree of bit pairs, five levels deep, because it
  // follows the SRAM read and a ripple compare does not fit behind it.
  function automatic logic at_least(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] greater;
    logic [31:0] equal;
    greater = a & ~b;
    equal = ~(a ^ b);
    for (int span = 1; span < 32; span = 2 * span) begin
      for (int i = 0; i < 32; i = i + 2 * span) begin
        greater[i] = greater[i + span] | (equal[i + span] & greater[i]);
        equal[i] = equal[i + span] & equal[i];
      end
    end
    return greater[0] | equal[0];
  endfunction

  // SRAM PINS
  assign ram_r_we = insert_en & ~insert_window;
  assign ram_r_ce = (read_en & ~read_window) | ram_r_we;
  assign ram_r_addr = ram_r_we ? insert_addr : read_addr;

  assign ram_s_we = insert_en & insert_window;
  assign ram_s_ce = (read_en & read_window) | ram_s_we;
  assign ram_s_addr = ram_s_we ? insert_addr : read_addr;

  sram_sp_256x128 u_ram_r (
    .clk         (clk),
    .ce          (ram_r_ce),
    .we          (ram_r_we),
    .addr        (ram_r_addr),
    .wdata       (tuple_q),
    .rdata       (ram_rdata[0]),
    .bist_en     (bist_en_q),
    .bist_ce     (bist_ce_q),
    .bist_we     (bist_we_q),
    .bist_addr   (bist_addr_q),
    .bist_data   (bist_data_q),
    .bist_cmp    (bist_cmp_q),
    .bist_expect (bist_expect_q),
    .bist_err    (bist_err_r)
  );

  sram_sp_256x128 u_ram_s (
    .clk         (clk),
    .ce          (ram_s_ce),
    .we          (ram_s_we),
    .addr        (ram_s_addr),
    .wdata       (tuple_q),
    .rdata       (ram_rdata[1]),
    .bist_en     (bist_en_q),
    .bist_ce     (bist_ce_q),
    .bist_we     (bist_we_q),
    .bist_addr   (bist_addr_q),
    .bist_data   (bist_data_q),
    .bist_cmp    (bist_cmp_q),
    .bist_expect (bist_expect_q),
    .bist_err    (bist_err_s)
  );

  // BIST REGISTERS
  // The BIST select and operation are registered in every lane, so that the
  // multiplexers in front of its two SRAMs are driven from flops beside them.
  // The select follows start_q one cycle later, still a cycle ahead of the
  // first operation.
  always_ff @(posedge clk) begin
    bist_en_q <= bist_en;
    bist_ce_q <= bist_ce;
    bist_we_q <= bist_we;
    bist_addr_q <= bist_addr;
    bist_data_q <= bist_data;
    bist_cmp_q <= bist_cmp;
    bist_expect_q <= bist_expect;
  end

  // PROBE REGISTERS
  clock_gate u_probe_gate (
    .clk     (clk),
    .en      (probe_load),
    .test_en (scan_en),
    .gclk    (probe_gclk)
  );

  // The tuple is kept here for the insert as well, so the SRAM write data
  // starts in the lane rather than crossing the partition in the write cycle.
  always_ff @(posedge probe_gclk) begin
    tuple_q <= probe_tuple;
    ts_low_q <= probe_ts_low;
    ts_high_q <= probe_ts_high;
    ts_wrap_q <= probe_ts_wrap;
    band_low_q <= probe_band_low;
    band_high_q <= probe_band_high;
    expiry_q <= probe_expiry;
  end

  // COMPARE STAGE CONTROL
  always_ff @(posedge clk) begin
    cmp_row <= read_addr[0];
    cmp_window_field <= {12{read_window}};
    row_window_field <= {4{read_window}};
  end

  // SLOT COMPARE
  // The compare has an R/S multiplexer of its own, with a select copy per
  // byte, so it neither drives the row registers' wire nor waits on one
  // heavily loaded select. Written as one compare per window, synthesis
  // merges the two behind a multiplexer on a single select register.
  for (genvar f = 0; f < 12; f++) begin : g_compare_field
    assign compare_slot[8*f +: 8] = cmp_window_field[f] ? ram_rdata[1][8*f +: 8] : ram_rdata[0][8*f +: 8];
  end

  assign slot_key = compare_slot[31:0];
  assign slot_ts = compare_slot[63:32];
  assign slot_band = compare_slot[95:64];

  assign key_equal = slot_key == tuple_q[31:0];

  assign band_above_low = band_low_q[32] | at_least(slot_band, band_low_q[31:0]);
  assign band_below_high = band_high_q[32] | at_least(band_high_q[31:0], slot_band);
  assign band_ok = band_above_low & band_below_high;

  // A wrapped interval is the union of its two ends
  assign ts_above_low = at_least(slot_ts, ts_low_q);
  assign ts_below_high = at_least(ts_high_q, slot_ts);
  assign time_ok = ts_wrap_q ? (ts_above_low | ts_below_high) : (ts_above_low & ts_below_high);

  // Sign of slot_ts - expiry from the low-bit compare, without the subtractor
  assign expiry_low_bits = at_least({1'b0, slot_ts[30:0]}, {1'b0, expiry_q[30:0]});
  assign expiry_ok = slot_ts[31] ^ expiry_q[31] ^ expiry_low_bits;

  assign slot_match = key_equal & band_ok & time_ok & expiry_ok;

  // The match bits are kept in the match buffer, beside the reservation and
  // the select that clear them, and a lane returns one hit per row. The
  // slot's valid bit is registered beside the compare result rather than
  // joining it, so the compare sees no input from outside the lane.
  always_ff @(posedge clk) begin
    fit_q <= slot_match;
    fit_valid_q <= probe_slot_valid[cmp_row];
  end

  assign row_hit = fit_q & fit_valid_q;

  // ROW DATA
  for (genvar f = 0; f < 4; f++) begin : g_row_field
    assign slot[32*f +: 32] = row_window_field[f] ? ram_rdata[1][32*f +: 32] : ram_rdata[0][32*f +: 32];
  end

  // ROW REGISTERS
  for (genvar e = 0; e < ENTRIES; e++) begin : g_row
    logic         row_gclk;
    logic [127:0] data_q;

    clock_gate u_row_gate (
      .clk     (clk),
      .en      (row_load[e]),
      .test_en (scan_en),
      .gclk    (row_gclk)
    );

    always_ff @(posedge row_gclk) begin
      data_q <= slot;
    end

    assign row_data[e] = data_q;
  end

  // ROW OUTPUT
  // The selected entry's row is taken here one cycle ahead of the result, so
  // only one register and the wire to the result multiplexer remain in the
  // result cycle. The entry under compare is never the selected one, so no
  // row changes between the two cycles.
  always_comb begin
    row_next = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      row_next = row_next | (row_data[e] & {128{select_next[e]}});
    end
  end

  always_ff @(posedge clk) begin
    row_out <= row_next;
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

  a_one_window_access: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1 || port_rst_n !== 1'b1)
    !(read_en & insert_en & (read_window == insert_window)));
`endif

endmodule
