// Top-side boundary registers for one partition's configuration, event and BIST signals.
module part_ctrl_regs (
  input  logic        clk,
  input  logic        core_rst_n,

  // TOP SIDE
  input  logic [31:0] cfg_window,
  input  logic [31:0] cfg_band,
  input  logic        cfg_clear,
  input  logic        bist_start,
  output logic        evt_stall,
  output logic        bist_busy,
  output logic        bist_done,
  output logic        bist_fail,
  output logic [4:0]  bist_fail_macro,

  // PARTITION SIDE
  output logic [31:0] part_cfg_window,
  output logic [31:0] part_cfg_band,
  output logic        part_cfg_clear,
  output logic        part_bist_start,
  input  logic        part_evt_stall,
  input  logic        part_bist_busy,
  input  logic        part_bist_done,
  input  logic        part_bist_fail,
  input  logic [4:0]  part_bist_fail_macro
);

  logic [31:0] window_q;
  logic [31:0] band_q;
  logic        clear_q;
  logic        start_q;
  logic        stall_q;
  logic        busy_q;
  logic        done_q;
  logic        fail_q;
  logic [4:0]  fail_macro_q;

  // OUTBOUND
  always_ff @(posedge clk) begin
    window_q <= cfg_window;
    band_q <= cfg_band;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      clear_q <= 1'b0;
      start_q <= 1'b0;
    end else begin
      clear_q <= cfg_clear;
      start_q <= bist_start;
    end
  end

  assign part_cfg_window = window_q;
  assign part_cfg_band = band_q;
  assign part_cfg_clear = clear_q;
  assign part_bist_start = start_q;

  // INBOUND
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stall_q <= 1'b0;
      busy_q <= 1'b0;
      done_q <= 1'b0;
      fail_q <= 1'b0;
    end else begin
      stall_q <= part_evt_stall;
      busy_q <= part_bist_busy;
      done_q <= part_bist_done;
      fail_q <= part_bist_fail;
    end
  end

  always_ff @(posedge clk) begin
    fail_macro_q <= part_bist_fail_macro;
  end

  assign evt_stall = stall_q;
  assign bist_busy = busy_q;
  assign bist_done = done_q;
  assign bist_fail = fail_q;
  assign bist_fail_macro = fail_macro_q;

endmodule
