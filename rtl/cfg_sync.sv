// Fabric-to-core configuration transfer, counter snapshots and status crossing.
module cfg_sync (
  // FABRIC SIDE
  input  logic             hclk,
  input  logic             hresetn,
  input  logic [3:0]       cfg_write_mask,      // one bit a register, pulse as its shadow is written
  input  logic [31:0]      shadow_window,
  input  logic [31:0]      shadow_band,
  input  logic [31:0]      shadow_seed,
  input  logic [7:0]       shadow_merge_wait,
  input  logic             snap_wait,           // a counter read waits for its data
  input  logic [2:0]       snap_index,          // held while snap_wait is high
  output logic             snap_done,
  output logic [31:0]      snap_data,
  output logic             cfg_pending,
  output logic             fabric_core_in_reset,
  output logic             fabric_bist_running,

  // CORE SIDE
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic             scan_en,
  input  logic             core_in_reset,
  input  logic             bist_running,
  input  logic             dp_idle,
  input  logic [6:0][31:0] counter_values,
  input  logic [6:0]       counter_carry,       // still to be added at bit 8 of counter_values
  output logic             hold_next,           // the ingress hold of the next cycle
  output logic [31:0]      cfg_window,
  output logic [31:0]      cfg_band,
  output logic [31:0]      cfg_seed,
  output logic [7:0]       cfg_merge_wait,
  output logic             cfg_clear
);

  localparam int HOLD_SETTLE = 4;
  localparam logic [31:0] WINDOW_RESET = 32'h0000_1000;
  localparam logic [7:0] MERGE_WAIT_RESET = 8'd4;

  // Fabric configuration transfer
  logic        cfg_req_q;
  logic        cfg_ack_sync;
  logic [3:0]  dirty_q;
  logic        launch;
  logic [31:0] transfer_window_q;
  logic [31:0] transfer_band_q;
  logic [31:0] transfer_seed_q;
  logic [7:0]  transfer_merge_wait_q;
  logic [3:0]  transfer_mask_q;

  // Fabric snapshot request
  typedef enum logic [1:0] {
    SNAP_IDLE,
    SNAP_REQ,
    SNAP_DROP
  } snap_state_t;

  snap_state_t snap_state_q;
  logic        snap_req_q;
  logic        snap_ack_sync;
  logic        snap_raise;
  logic [2:0]  snap_index_q;

  // Core configuration
  logic        cfg_req_sync;
  logic        cfg_ack_q;
  logic        pending_q;
  logic [2:0]  settle_q;
  logic        idle_q;              // dp_idle one cycle ago
  logic        seed_differs_q;
  logic        apply;
  logic [31:0] window_q;
  logic [31:0] band_q;
  logic [31:0] seed_q;
  logic [7:0]  merge_wait_q;
  logic        clear_q;

  // Core snapshot
  logic        snap_req_sync;
  logic        snap_taken_q;
  logic        snap_load_q;
  logic        snap_loaded_q;
  logic        snap_ack_q;
  logic        snap_take;
  logic [2:0]  snap_select_q;
  logic        snap_clk;
  logic [32:0] snapshot_next;
  logic [32:0] snapshot_q;          // carry at bit 32

  // ======================================================================
  // FABRIC SIDE
  // ======================================================================

  // CONFIGURATION REQUEST
  // Writes that arrive while a transfer is open are collected in dirty_q and go in the next transfer.
  sync_2ff #(
    .WIDTH (1)
  ) u_cfg_ack_sync (
    .clk (hclk),
    .d   (cfg_ack_q),
    .q   (cfg_ack_sync)
  );

  assign launch = (dirty_q != 4'd0) & ~cfg_req_q & ~cfg_ack_sync;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      cfg_req_q <= 1'b0;
      dirty_q <= 4'd0;
    end else begin
      if (launch) begin
        cfg_req_q <= 1'b1;
      end else if (cfg_ack_sync) begin
        cfg_req_q <= 1'b0;
      end
      dirty_q <= (launch ? 4'd0 : dirty_q) | cfg_write_mask;
    end
  end

  // The transfer registers have no reset. A reset of the fabric alone must not change them while the core
  // may still be loading them, so the core sees a whole write or none.
  always_ff @(posedge hclk) begin
    if (launch) begin
      transfer_window_q <= shadow_window;
      transfer_band_q <= shadow_band;
      transfer_seed_q <= shadow_seed;
      transfer_merge_wait_q <= shadow_merge_wait;
      transfer_mask_q <= dirty_q;
    end
  end

  assign cfg_pending = (dirty_q != 4'd0) | cfg_req_q | cfg_ack_sync;

  // SNAPSHOT REQUEST
  sync_2ff #(
    .WIDTH (1)
  ) u_snap_ack_sync (
    .clk (hclk),
    .d   (snap_ack_q),
    .q   (snap_ack_sync)
  );

  // A read that was cancelled, or a fabric reset, leaves the handshake to return to idle before the next raise.
  assign snap_raise = (snap_state_q == SNAP_IDLE) & snap_wait & ~snap_ack_sync;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      snap_state_q <= SNAP_IDLE;
      snap_req_q <= 1'b0;
    end else begin
      case (snap_state_q)
        SNAP_IDLE: begin
          if (snap_raise) begin
            snap_state_q <= SNAP_REQ;
            snap_req_q <= 1'b1;
          end
        end

        SNAP_REQ: begin
          if (snap_ack_sync || !snap_wait) begin
            snap_state_q <= SNAP_DROP;
            snap_req_q <= 1'b0;
          end
        end

        SNAP_DROP: begin
          if (!snap_ack_sync) begin
            snap_state_q <= SNAP_IDLE;
          end
        end

        default: begin
          snap_state_q <= SNAP_IDLE;
          snap_req_q <= 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge hclk) begin
    if (snap_raise) begin
      snap_index_q <= snap_index;
    end
  end

  // The snapshot was loaded a core cycle before its acknowledge rose, which then needs two fabric cycles to cross.
  assign snap_done = (snap_state_q == SNAP_REQ) & snap_ack_sync;
  // The counter's pending carry is added here, on the path that the crossing bound times, to keep the
  // 24-bit increment off the core's cycle.
  assign snap_data = {snapshot_q[31:8] + 24'(snapshot_q[32]), snapshot_q[7:0]};

  // STATUS
  sync_2ff #(
    .WIDTH (2)
  ) u_status_sync (
    .clk (hclk),
    .d   ({bist_running, core_in_reset}),
    .q   ({fabric_bist_running, fabric_core_in_reset})
  );

  // ======================================================================
  // CORE SIDE
  // ======================================================================

  // CONFIGURATION APPLY
  // The write waits HOLD_SETTLE cycles with the ingress held (pending_q) before it looks at dp_idle, so that a
  // tuple taken at a port just before the hold is already counted in dp_idle.
  sync_2ff #(
    .WIDTH (1)
  ) u_cfg_req_sync (
    .clk (clk),
    .d   (cfg_req_q),
    .q   (cfg_req_sync)
  );

  // dp_idle is registered, because its terms come from every datapath unit. The registered value still holds
  // when it is used: by then the hold has kept both tready low for several cycles, so no tuple can have
  // entered since it was sampled. A write that waits for the drain is applied one cycle after it ends.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      idle_q <= 1'b0;
    end else begin
      idle_q <= dp_idle;
    end
  end

  assign apply = pending_q & cfg_req_sync & (settle_q == 3'(HOLD_SETTLE)) & idle_q;
  assign hold_next = core_rst_n & cfg_req_sync & ~cfg_ack_q & ~apply;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      pending_q <= 1'b0;
      settle_q <= 3'd0;
      cfg_ack_q <= 1'b0;
    end else begin
      pending_q <= hold_next;
      if (!pending_q) begin
        settle_q <= 3'd0;
      end else if (settle_q != 3'(HOLD_SETTLE)) begin
        settle_q <= settle_q + 3'd1;
      end
      if (!cfg_req_sync) begin
        cfg_ack_q <= 1'b0;
      end else if (apply) begin
        cfg_ack_q <= 1'b1;
      end
    end
  end

  // USED CONFIGURATION
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      window_q <= WINDOW_RESET;
      band_q <= 32'd0;
      seed_q <= 32'd0;
      merge_wait_q <= MERGE_WAIT_RESET;
      clear_q <= 1'b0;
    end else begin
      if (apply && transfer_mask_q[0]) begin
        window_q <= transfer_window_q;
      end
      if (apply && transfer_mask_q[1]) begin
        band_q <= transfer_band_q;
      end
      if (apply && transfer_mask_q[2]) begin
        seed_q <= transfer_seed_q;
      end
      if (apply && transfer_mask_q[3]) begin
        merge_wait_q <= transfer_merge_wait_q;
      end
      clear_q <= apply & transfer_mask_q[2] & seed_differs_q;
    end
  end

  // The seed compare is registered behind the synchronized request, so that the crossing from the transfer
  // register ends at a flop. Both operands have been still for several cycles when apply looks at it.
  always_ff @(posedge clk) begin
    if (cfg_req_sync) begin
      seed_differs_q <= transfer_seed_q != seed_q;
    end
  end

  assign cfg_window = window_q;
  assign cfg_band = band_q;
  assign cfg_seed = seed_q;
  assign cfg_merge_wait = merge_wait_q;
  assign cfg_clear = clear_q;

  // COUNTER SNAPSHOT
  sync_2ff #(
    .WIDTH (1)
  ) u_snap_req_sync (
    .clk (clk),
    .d   (snap_req_q),
    .q   (snap_req_sync)
  );

  assign snap_take = snap_req_sync & ~snap_taken_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      snap_taken_q <= 1'b0;
      snap_load_q <= 1'b0;
      snap_loaded_q <= 1'b0;
      snap_ack_q <= 1'b0;
    end else begin
      snap_taken_q <= snap_req_sync;
      snap_load_q <= snap_take;
      snap_loaded_q <= snap_load_q;
      snap_ack_q <= snap_req_sync & (snap_ack_q | snap_loaded_q);
    end
  end

  // The index is copied into the core domain first, so the crossing ends at a flop and the counter
  // multiplexer is an ordinary core path.
  always_ff @(posedge clk) begin
    if (snap_take) begin
      snap_select_q <= snap_index_q;
    end
  end

  always_comb begin
    case (snap_select_q)
      3'd0:    snapshot_next = {counter_carry[0], counter_values[0]};
      3'd1:    snapshot_next = {counter_carry[1], counter_values[1]};
      3'd2:    snapshot_next = {counter_carry[2], counter_values[2]};
      3'd3:    snapshot_next = {counter_carry[3], counter_values[3]};
      3'd4:    snapshot_next = {counter_carry[4], counter_values[4]};
      3'd5:    snapshot_next = {counter_carry[5], counter_values[5]};
      default: snapshot_next = {counter_carry[6], counter_values[6]};
    endcase
  end

  clock_gate u_snap_gate (
    .clk     (clk),
    .en      (snap_load_q),
    .test_en (scan_en),
    .gclk    (snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    snapshot_q <= snapshot_next;
  end

  // ASSERTIONS
`ifndef SYNTHESIS
  // Power-up state, and the reset registers that feed this unit, are arbitrary until a reset has acted, so
  // the assertions start only once the reset has been low at a clock edge.
  logic fabric_reset_seen = 1'b0;

  always @(posedge hclk) begin
    if (hresetn === 1'b0) begin
      fabric_reset_seen <= 1'b1;
    end
  end

  logic core_reset_seen = 1'b0;

  always @(posedge clk) begin
    if (core_rst_n === 1'b0) begin
      core_reset_seen <= 1'b1;
    end
  end

  transfer_stable: assert property (@(posedge hclk) disable iff (!fabric_reset_seen || hresetn !== 1'b1)
    cfg_req_q && $past(cfg_req_q) |-> $stable(transfer_seed_q) && $stable(transfer_mask_q));

  snapshot_stable: assert property (@(posedge clk) disable iff (!core_reset_seen || core_rst_n !== 1'b1)
    snap_ack_q |-> $stable(snapshot_q));
`endif

endmodule
