// Two-port 128x64 register-file SRAM with its BIST multiplexer and comparator.
module sram_2p_128x64 (
  input  logic          clk,

  // WRITE PORT
  input  logic          wen,
  input  logic [6:0]   waddr,
  input  logic [63:0]   wdata,

  // READ PORT
  input  logic          ren,
  input  logic [6:0]   raddr,
  output logic [63:0]   rdata,

  // BIST PORT
  input  logic          bist_en,     // BIST owns the macro
  input  logic          bist_wen,
  input  logic          bist_ren,
  input  logic [6:0]   bist_addr,
  input  logic          bist_data,   // background bit, written to every column
  input  logic          bist_cmp,    // compare the data of this read in the next cycle
  input  logic          bist_expect,
  output logic          bist_err     // one-cycle mismatch pulse
);

  logic          macro_wen;
  logic          macro_ren;
  logic [6:0]   macro_waddr;
  logic [6:0]   macro_raddr;
  logic [63:0]   macro_wdata;
  logic          cmp_pending;
  logic          expect_bit;

  // INPUT MULTIPLEXER
  assign macro_wen = bist_en ? bist_wen : wen;
  assign macro_ren = bist_en ? bist_ren : ren;
  assign macro_waddr = bist_en ? bist_addr : waddr;
  assign macro_raddr = bist_en ? bist_addr : raddr;
  assign macro_wdata = bist_en ? {64{bist_data}} : wdata;

  fakeregfile_128x64 u_macro (
    .wclk      (clk),
    .rclk      (clk),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  ({64{1'b1}}),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (rdata)
  );

  // COMPARATOR
  always_ff @(posedge clk) begin
    cmp_pending <= bist_en & bist_cmp;
    expect_bit <= bist_expect;
  end

  always_ff @(posedge clk) begin
    bist_err <= cmp_pending & (rdata != {64{expect_bit}});
  end

endmodule
