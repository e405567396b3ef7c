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

  output logic [6:0][31:0] counter_values,  // register order 0x100 .. 0x118
  output logic [6:0]       counter_carry     // a carry into bit 8 still to be added to counter_values
);

  localparam int COUNTERS = 6;
  localparam int LOW_W = 8;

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
  logic [COUNTERS-1:0][LOW_W-1:0]  low_q;
  logic [COUNTERS-1:0]             carry_q;         // low_q wrapped in the cycle before
  logic [COUNTERS-1:0][31-LOW_W:0] high_q;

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
  // Each counter is a low byte and a high part that takes the byte's carry one cycle later, so that no
  // carry runs through all 32 bits in one cycle. The count is {high_q + carry_q, low_q}, and the reader
  // adds the carry after its snapshot.
  // A counter is clocked only in cycles with an event or a carry. The gate opens during reset too, since
  // the reset is synchronous.
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic [LOW_W:0] low_sum;

    assign low_sum = {1'b0, low_q[i]} + (LOW_W+1)'(increment[i]);
    assign enable[i] = (increment[i] != 3'd0) | carry_q[i] | ~core_rst_n;

    clock_gate u_gate (
      .clk     (clk),
      .en      (enable[i]),
      .test_en (scan_en),
      .gclk    (gated_clk[i])
    );

    always_ff @(posedge gated_clk[i]) begin
      if (!core_rst_n) begin
        low_q[i] <= '0;
        carry_q[i] <= 1'b0;
        high_q[i] <= '0;
      end else begin
        low_q[i] <= low_sum[LOW_W-1:0];
        carry_q[i] <= low_sum[LOW_W];
        high_q[i] <= high_q[i] + (32-LOW_W)'(carry_q[i]);
      end
    end
  end

  // REGISTER ORDER
  assign counter_values[0] = {high_q[0], low_q[0]};
  assign counter_values[1] = {high_q[1], low_q[1]};
  assign counter_values[2] = {high_q[2], low_q[2]};
  assign counter_values[3] = {high_q[3], low_q[3]};
  assign counter_values[4] = watermark_q;
  assign counter_values[5] = {high_q[4], low_q[4]};
  assign counter_values[6] = {high_q[5], low_q[5]};

  assign counter_carry = {carry_q[5], carry_q[4], 1'b0, carry_q[3], carry_q[2], carry_q[1], carry_q[0]};

endmodule
