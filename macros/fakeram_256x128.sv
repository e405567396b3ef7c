// Simulation model of the 256x128 single-port SRAM macro, with plain overwrite.
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] mem [0:255];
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

  // A write returns the old word; rd_out holds while ce_in is low
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in] | {127'b0, faulty};
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
