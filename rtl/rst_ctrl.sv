// Core reset synchronizer and the pipelined reset distribution to the datapath and partitions.
module rst_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       bist_running,

  output logic       core_rst_n,
  output logic       core_rst_west_n,     // copy of core_rst_n for the passing bus's west stage
  output logic       dp_rst_n,
  output logic       dp_rst_next,         // dp_rst_n of the next cycle
  output logic [3:0] part_rst_n,
  output logic       core_in_reset
);

  localparam int DP_HOLD = 8;

  logic       rst_sync_n;
  logic       centre_rst_q;
  logic       west_rst_q;               // placed at the west edge
  logic [2:0] hold_q;
  logic       dp_rst_q;
  logic [3:0] part_stage_q;
  logic [3:0] part_rst_q;
  logic       in_reset_q;

  // RESET SYNCHRONIZER
  // The flops have no asynchronous clear, so rst_n takes effect only while clk runs.
  sync_2ff #(
    .WIDTH (1)
  ) u_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_sync_n)
  );

  // CORE RESET COPIES
  // Two registers sample the settled synchronizer output at the same edge, one in the centre and one at the
  // west edge, where pass_w_ready needs the reset early in the cycle. Synthesis must not merge them.
  always_ff @(posedge clk) begin
    centre_rst_q <= rst_sync_n;
    west_rst_q <= rst_sync_n;
  end

  // Scan drives the reset straight from the pin.
  reset_mux u_reset_mux (
    .test_mode  (test_mode),
    .pin_rst_n  (rst_n),
    .sync_rst_n (centre_rst_q),
    .rst_n      (core_rst_n)
  );

  reset_mux u_reset_mux_west (
    .test_mode  (test_mode),
    .pin_rst_n  (rst_n),
    .sync_rst_n (west_rst_q),
    .rst_n      (core_rst_west_n)
  );

  // DATAPATH RESET
  // The datapath stays in reset for at least DP_HOLD cycles, even after a short rst_n pulse or a BIST run
  // cut by trst_n. The partitions enter reset three cycles later, and a credit or result that they send
  // meanwhile must have left the boundary registers before dispatch and the egress merge restart.
  always_ff @(posedge clk) begin
    if (!core_rst_n || bist_running) begin
      hold_q <= 3'(DP_HOLD - 1);
    end else if (hold_q != 3'd0) begin
      hold_q <= hold_q - 3'd1;
    end
  end

  assign dp_rst_next = core_rst_n & ~bist_running & (hold_q == 3'd0);

  always_ff @(posedge clk) begin
    dp_rst_q <= dp_rst_next;
  end

  assign dp_rst_n = dp_rst_q;

  // PARTITION RESETS
  // One copy per partition, so that each pair can be placed by its partition's pins. Synthesis must not
  // merge the copies.
  always_ff @(posedge clk) begin
    part_stage_q <= {4{dp_rst_q}};
    part_rst_q <= part_stage_q;
  end

  assign part_rst_n = part_rst_q;

  // STATUS
  always_ff @(posedge clk) begin
    in_reset_q <= ~core_rst_n;
  end

  assign core_in_reset = in_reset_q;

endmodule
