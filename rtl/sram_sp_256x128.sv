// Single-port 256x128 window SRAM with its BIST multiplexer and comparator.
module sram_sp_256x128 (
  input  logic         clk,

  // FUNCTIONAL PORT
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,

  // BIST PORT
  input  logic         bist_en,     // BIST owns the macro
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,   // background bit, written to every column
  input  logic         bist_cmp,    // compare the data of this read in the next cycle
  input  logic         bist_expect,
  output logic         bist_err     // one-cycle mismatch pulse
);

  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [127:0] macro_wdata;
  logic         cmp_pending;
  logic [3:0]   expect_bits;  // one copy per 32 columns
  logic [3:0]   slice_error;

  // INPUT MULTIPLEXER
  assign macro_ce = bist_en ? bist_ce : ce;
  assign macro_we = bist_en ? bist_we : we;
  assign macro_addr = bist_en ? bist_addr : addr;
  assign macro_wdata = bist_en ? {128{bist_data}} : wdata;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

  // COMPARATOR
  always_ff @(posedge clk) begin
    cmp_pending <= bist_en & bist_cmp;
    expect_bits <= {4{bist_expect}};
  end

  // The expected bit is copied for each quarter of the word, so that no single flop drives all 128
  // comparators across the SRAM's pin edge.
  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    assign slice_error[slice] = rdata[slice*32 +: 32] != {32{expect_bits[slice]}};
  end

  always_ff @(posedge clk) begin
    bist_err <= cmp_pending & (|slice_error);
  end

endmodule
