// The top's netlist under the top's own name, with test_mode read at the TAP flop for the benches.
module join_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         tck,
  input  logic         trst_n,
  input  logic [127:0] in_r_tdata,
  input  logic         in_r_tvalid,
  output logic         in_r_tready,
  input  logic [127:0] in_s_tdata,
  input  logic         in_s_tvalid,
  output logic         in_s_tready,
  output logic [255:0] out_tdata,
  output logic         out_tvalid,
  input  logic         out_tready,
  input  logic [511:0] pass_w_data,
  input  logic         pass_w_valid,
  output logic         pass_w_ready,
  output logic [511:0] pass_e_data,
  output logic         pass_e_valid,
  input  logic         pass_e_ready,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,
  input  logic         jtag_tms,
  input  logic         jtag_tdi,
  output logic         jtag_tdo,
  input  logic [71:0]  scan_in,
  input  logic         scan_en,
  output logic [71:0]  scan_out
);

  join_engine_netlist u_netlist (.*);

  // The flop has only QN, so test_mode is its complement. Its name is the RTL register's, which synthesis
  // keeps.
  if (1) begin : u_jtag_tap
    logic test_mode;

    assign test_mode = ~u_netlist.\u_jtag_tap.test_mode_q$_DFFE_NN0P_ .QN;
  end

endmodule
