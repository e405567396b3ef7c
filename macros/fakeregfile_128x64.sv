// Simulation model of the 128x64 two-port register-file macro, with plain overwrite.
module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] mem [0:127];
  logic faulty;

  // FAULT INJECTION
  // A bench can make one macro's read data stick at 1 in bit 0, to show that BIST reports it, by naming
  // part of its instance path in +sram_fault=TEXT. Other runs see a fault-free macro.
  initial begin
    string target;
    string path;
    faulty = 1'b0;
    path = $sformatf("%m");
    if ($value$plusargs("sram_fault=%s", target)) begin
      for (int start = 0; start + target.len() <= path.len(); start++) begin
        if (path.substr(start, start + target.len() - 1) == target) begin
          faulty = 1'b1;
        end
      end
    end
  end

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
