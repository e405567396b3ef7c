// Simulation model of the 64x64 two-port register-file macro, with plain overwrite.
module fakeregfile_64x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] mem [0:63];
  logic faulty;

  // FAULT INJECTION AND MARCH CHECK
  // Every wrapper clocks both ports from one clock, so the check samples them on wclk. The macro serves
  // only the partitions' result queues, whose BIST runs a sequence of 256 addresses.
  sram_march_monitor #(
    .ROWS         (64),
    .ADDRESS_BITS (6),
    .WIDTH        (64),
    .SEQUENCE     (256)
  ) u_march_monitor (
    .clk           (wclk),
    .read          (ren_in),
    .read_address  (raddr_in),
    .write         (wen_in),
    .write_address (waddr_in),
    .write_data    (wdata_in),
    .fault         (faulty)
  );

  // A read of the word being written returns the old word; rdata_out holds while ren_in is low
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in] | {63'b0, faulty};
    end
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
