// Memory BIST sequencer: partitions one after another and March C- on the top's own macros.
module mbist_ctrl (
  input  logic            clk,
  input  logic            core_rst_n,
  input  logic            bist_req,          // test clock domain

  // PARTITION CONTROL
  output logic [3:0]      part_bist_start,
  input  logic [3:0]      part_bist_busy,
  input  logic [3:0]      part_bist_done,
  input  logic [3:0]      part_bist_fail,
  input  logic [3:0][4:0] part_bist_fail_macro,

  // TOP MACRO BUS
  output logic            bist_en,
  output logic            bist_wen,
  output logic            bist_ren,
  output logic [6:0]      bist_addr,
  output logic            bist_data,
  output logic            bist_cmp,
  output logic            bist_expect,
  input  logic [1:0]      bist_err_r,
  input  logic [1:0]      bist_err_s,
  input  logic [3:0]      bist_err_e,

  // STATUS
  output logic            bist_running,
  output logic            bist_running_next,
  output logic [8:0]      bist_result        // {first failing macro, fail, done}
);

  localparam int DRAIN_CYCLES = 8;
  localparam logic [6:0] TOP_FIRST_MACRO = 7'd80;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  typedef enum logic [1:0] {
    IDLE,
    SETTLE,
    RUN,
    FINISH
  } bist_state_t;

  logic        req_sync;
  logic        req_prev_q;
  logic        start;
  logic        abort;
  bist_state_t state_q;
  logic        running_q;
  logic        running_next;
  logic [1:0]  stage_q;
  logic [3:0]  start_q;
  logic        stage_end;
  logic        part_done_now;
  logic        part_fail_now;
  logic [4:0]  part_macro_now;
  logic [6:0]  part_macro_engine;
  logic        done_q;
  logic        fail_q;
  logic [6:0]  fail_macro_q;
  logic        part_first_q;      // the first failure seen came from the partition of this stage
  logic        part_first;

  // March state
  logic        march_active_q;
  logic        march_done_q;
  logic [2:0]  element_q;
  logic [6:0]  march_addr_q;
  logic        second_op_q;
  logic        element_pair;
  logic        element_down;
  logic        last_addr;
  logic [3:0]  drain_q;
  logic        bus_en_q;
  logic        bus_wen_q;
  logic        bus_ren_q;
  logic [6:0]  bus_addr_q;
  logic        bus_data_q;
  logic        bus_expect_q;

  // Error capture
  logic [7:0]  err_q;
  logic        top_err_any;
  logic [2:0]  top_err_index;

  // REQUEST SYNCHRONIZER
  sync_2ff #(
    .WIDTH (1)
  ) u_req_sync (
    .clk (clk),
    .d   (bist_req),
    .q   (req_sync)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      req_prev_q <= 1'b0;
    end else begin
      req_prev_q <= req_sync;
    end
  end

  assign start = req_sync & ~req_prev_q;
  assign abort = ~req_sync & running_q;

  // STAGE CONTROL
  assign part_done_now = part_bist_done[stage_q];
  assign part_fail_now = part_bist_fail[stage_q];
  assign part_macro_now = part_bist_fail_macro[stage_q];
  assign part_macro_engine = 7'(stage_q) * 7'd20 + 7'(part_macro_now);
  assign stage_end = (state_q == RUN) & part_done_now & ((stage_q != 2'd0) | march_done_q);

  // RUNNING FLAG
  // Its next state is also an output, so that the ingress can fold it into its ready register.
  always_comb begin
    running_next = running_q;
    if (!core_rst_n || abort) begin
      running_next = 1'b0;
    end else if ((state_q == IDLE) && start) begin
      running_next = 1'b1;
    end else if ((state_q == RUN) && stage_end && (stage_q == 2'd3)) begin
      running_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    running_q <= running_next;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      state_q <= IDLE;
      stage_q <= 2'd0;
      start_q <= 4'd0;
    end else if (abort) begin
      state_q <= IDLE;
      start_q <= 4'd0;
    end else begin
      case (state_q)
        IDLE: begin
          if (start) begin
            state_q <= SETTLE;
            stage_q <= 2'd0;
          end
        end

        // A partition may still report the previous, aborted run for a few cycles.
        SETTLE: begin
          if ((part_bist_busy == 4'd0) && (part_bist_done == 4'd0)) begin
            state_q <= RUN;
            start_q <= 4'b0001;
          end
        end

        RUN: begin
          if (stage_end) begin
            if (stage_q == 2'd3) begin
              state_q <= FINISH;
              start_q <= 4'd0;
            end else begin
              stage_q <= stage_q + 2'd1;
              start_q <= {start_q[2:0], 1'b0};
            end
          end
        end

        FINISH: begin
          state_q <= IDLE;
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  assign part_bist_start = start_q;
  assign bist_running = running_q;
  assign bist_running_next = running_next;

  // TOP MARCH SEQUENCER
  // One operation a cycle: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0.
  assign element_pair = (element_q != 3'd0) & (element_q != LAST_ELEMENT);
  assign element_down = (element_q == 3'd3) | (element_q == 3'd4);
  assign last_addr = element_down ? (march_addr_q == 7'd0) : (march_addr_q == 7'd127);

  always_ff @(posedge clk) begin
    if (!core_rst_n || abort || start) begin
      march_active_q <= 1'b0;
      march_done_q <= 1'b0;
      element_q <= 3'd0;
      march_addr_q <= 7'd0;
      second_op_q <= 1'b0;
      drain_q <= 4'd0;
    end else if ((state_q == RUN) && (stage_q == 2'd0) && !march_active_q && !march_done_q && (drain_q == 4'd0)) begin
      march_active_q <= 1'b1;
    end else if (march_active_q) begin
      if (element_pair && !second_op_q) begin
        second_op_q <= 1'b1;
      end else begin
        second_op_q <= 1'b0;
        if (last_addr) begin
          if (element_q == LAST_ELEMENT) begin
            march_active_q <= 1'b0;
            drain_q <= 4'(DRAIN_CYCLES);
          end else begin
            element_q <= element_q + 3'd1;
            march_addr_q <= ((element_q == 3'd2) || (element_q == 3'd3)) ? 7'd127 : 7'd0;
          end
        end else if (element_down) begin
          march_addr_q <= march_addr_q - 7'd1;
        end else begin
          march_addr_q <= march_addr_q + 7'd1;
        end
      end
    end else if (drain_q != 4'd0) begin
      drain_q <= drain_q - 4'd1;
      march_done_q <= (drain_q == 4'd1);
    end
  end

  // BUS REGISTERS
  always_ff @(posedge clk) begin
    if (!core_rst_n || abort) begin
      bus_en_q <= 1'b0;
      bus_wen_q <= 1'b0;
      bus_ren_q <= 1'b0;
    end else begin
      bus_en_q <= running_q & (stage_q == 2'd0) & ~march_done_q;
      bus_wen_q <= march_active_q & ((element_q == 3'd0) | second_op_q);
      bus_ren_q <= march_active_q & ((element_pair & ~second_op_q) | (element_q == LAST_ELEMENT));
    end
  end

  always_ff @(posedge clk) begin
    bus_addr_q <= march_addr_q;
    bus_data_q <= (element_q == 3'd1) | (element_q == 3'd3);
    bus_expect_q <= (element_q == 3'd2) | (element_q == 3'd4);
  end

  assign bist_en = bus_en_q;
  assign bist_wen = bus_wen_q;
  assign bist_ren = bus_ren_q;
  assign bist_cmp = bus_ren_q;
  assign bist_addr = bus_addr_q;
  assign bist_data = bus_data_q;
  assign bist_expect = bus_expect_q;

  // TOP ERROR CAPTURE
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      err_q <= 8'd0;
    end else begin
      err_q <= {bist_err_e, bist_err_s, bist_err_r};
    end
  end

  assign top_err_any = running_q & (stage_q == 2'd0) & (err_q != 8'd0);

  always_comb begin
    top_err_index = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (err_q[i]) begin
        top_err_index = 3'(i);
      end
    end
  end

  // RESULT
  // The partition's own first failing macro is read when its stage ends, since it is held until then.
  assign part_first = part_first_q | (~fail_q & part_fail_now);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      done_q <= 1'b0;
      fail_q <= 1'b0;
      fail_macro_q <= 7'd0;
      part_first_q <= 1'b0;
    end else if (start) begin
      done_q <= 1'b0;
      fail_q <= 1'b0;
      fail_macro_q <= 7'd0;
      part_first_q <= 1'b0;
    end else if ((state_q == RUN) && !abort) begin
      if (stage_end) begin
        part_first_q <= 1'b0;
        if (part_first) begin
          fail_q <= 1'b1;
          fail_macro_q <= part_macro_engine;
        end
      end else if (!fail_q && part_fail_now) begin
        fail_q <= 1'b1;
        part_first_q <= 1'b1;
      end else if (!fail_q && top_err_any) begin
        fail_q <= 1'b1;
        fail_macro_q <= TOP_FIRST_MACRO + 7'(top_err_index);
      end
    end else if (state_q == FINISH) begin
      done_q <= 1'b1;
    end
  end

  assign bist_result = {fail_macro_q, fail_q, done_q};

endmodule
