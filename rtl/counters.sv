// Event counters and the watermark copy read through the register interface.
module counters (
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic             scan_en,

  input  logic             evt_in_r,
  input  logic             evt_in_s,
  input  logic             evt_out,
  input  logic [1:0]       evt_late,
  input  logic [31:0]      watermark,
  input  logic [3:0]       evt_stall,
  input  logic             evt_pass,

  output logic [6:0][31:0] counter_values   // register order 0x100 .. 0x118
);

  localparam int COUNTERS = 6;

  logic                      in_r_q;
  logic                      in_s_q;
  logic                      out_q;
  logic [1:0]                late_q;
  logic [3:0]                stall_q;
  logic                      pass_q;
  logic [31:0]               watermark_q;
  logic [2:0]                stall_sum;
  logic [COUNTERS-1:0][2:0]  increment;
  logic [COUNTERS-1:0]       enable;
  logic [COUNTERS-1:0]       gated_clk;
  logic [COUNTERS-1:0][31:0] count_q;

  // EVENT REGISTERS
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      in_r_q <= 1'b0;
      in_s_q <= 1'b0;
      out_q <= 1'b0;
      late_q <= 2'd0;
      stall_q <= 4'd0;
      pass_q <= 1'b0;
    end else begin
      in_r_q <= evt_in_r;
      in_s_q <= evt_in_s;
      out_q <= evt_out;
      late_q <= evt_late;
      stall_q <= evt_stall;
      pass_q <= evt_pass;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      watermark_q <= 32'd0;
    end else begin
      watermark_q <= watermark;
    end
  end

  // INCREMENTS
  assign stall_sum = 3'(stall_q[0]) + 3'(stall_q[1]) + 3'(stall_q[2]) + 3'(stall_q[3]);

  assign increment[0] = 3'(in_r_q);
  assign increment[1] = 3'(in_s_q);
  assign increment[2] = 3'(out_q);
  assign increment[3] = 3'(late_q);
  assign increment[4] = stall_sum;
  assign increment[5] = 3'(pass_q);

  // COUNTERS
  // Each counter is clocked only in cycles with an event. The gate opens during reset too, since the
  // reset is synchronous.
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    assign enable[i] = (increment[i] != 3'd0) | ~core_rst_n;

    clock_gate u_gate (
      .clk     (clk),
      .en      (enable[i]),
      .test_en (scan_en),
      .gclk    (gated_clk[i])
    );

    always_ff @(posedge gated_clk[i]) begin
      if (!core_rst_n) begin
        count_q[i] <= 32'd0;
      end else begin
        count_q[i] <= count_q[i] + 32'(increment[i]);
      end
    end
  end

  // REGISTER ORDER
  assign counter_values[0] = count_q[0];
  assign counter_values[1] = count_q[1];
  assign counter_values[2] = count_q[2];
  assign counter_values[3] = count_q[3];
  assign counter_values[4] = watermark_q;
  assign counter_values[5] = count_q[4];
  assign counter_values[6] = count_q[5];

endmodule
