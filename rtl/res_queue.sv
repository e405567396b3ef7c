// Result queue and completion FIFO of the partition, sent to the top under credits.
module res_queue (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           port_rst_n,
  input  logic                           scan_en,

  // RESULTS IN
  input  logic                           select_fire,
  input  logic                           result_valid,
  input  logic [255:0]                   result_data,
  output logic                           result_space,

  // COMPLETIONS IN
  input  logic                           done_reserve,
  input  logic                           done_push,
  input  logic [join_pkg::COUNT_W-1:0]   done_in_count,
  output logic                           done_space,

  // PORTS
  output logic                           res_valid,
  output logic [255:0]                   res_data,
  input  logic                           res_credit,
  output logic                           done_valid,
  output logic [join_pkg::COUNT_W-1:0]   done_count,
  input  logic                           done_credit,

  // BIST
  input  logic                           bist_en,
  input  logic                           bist_wen,
  input  logic                           bist_ren,
  input  logic [5:0]                     bist_addr,
  input  logic                           bist_data,
  input  logic                           bist_cmp,
  input  logic                           bist_expect,
  output logic [3:0]                     bist_err
);

  localparam int COUNT_W = join_pkg::COUNT_W;
  localparam int DEPTH = 64;
  localparam int DONE_DEPTH = 8;
  localparam int RES_CREDITS = join_pkg::RES_FIFO_DEPTH;
  localparam int DONE_CREDITS = join_pkg::DONE_FIFO_DEPTH;

  logic                res_credit_q;
  logic                done_credit_q;

  logic [2:0]          res_credits;
  logic [6:0]          released;        // results released by earlier completion records
  logic [COUNT_W-1:0]  release_add;     // results released by the record sent in the previous cycle
  logic [6:0]          held;            // results selected and not yet handed out
  logic [6:0]          held_above;      // held + 1, kept as a register of its own
  logic [6:0]          held_left;
  logic [6:0]          held_up;
  logic [6:0]          count;
  logic [5:0]          write_ptr;
  logic [5:0]          read_ptr;
  logic                read_pending;
  logic                can_hand;
  logic                bypass;
  logic                read;
  logic                write;
  logic                hand;
  logic [255:0]        ram_rdata;
  logic                out_load;
  logic                out_gclk;

  logic [2:0]          done_credits;
  logic [3:0]          done_held;       // tuples loaded whose record has not left
  logic [3:0]          done_left;
  logic [COUNT_W-1:0]  done_fifo [DONE_DEPTH];
  logic [2:0]          done_write_ptr;
  logic [2:0]          done_read_ptr;
  logic [3:0]          done_fill;
  logic                done_send;
  logic                done_from_fifo;
  logic                done_fifo_write;
  logic [COUNT_W-1:0]  done_send_count;

  // CREDIT INPUTS
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      res_credit_q <= 1'b0;
      done_credit_q <= 1'b0;
    end else begin
      res_credit_q <= res_credit;
      done_credit_q <= done_credit;
    end
  end

  // HAND-OUT DECISION
  // A result leaves only after its tuple's completion record, so the SRAM
  // read spends the credit and the release in the cycle it issues. The count
  // of the record just sent is added one cycle later, and until then it is
  // kept apart, so that the completion count does not meet this adder.
  assign can_hand = (res_credits != '0) & ((released != '0) | (release_add != '0));
  assign bypass = result_valid & (count == '0) & ~read_pending & can_hand;
  assign read = (count != '0) & can_hand;
  assign hand = bypass | read;
  assign write = result_valid & ~bypass;

  assign result_space = held != 7'(DEPTH);

  // The select and the load both come late from the match buffer, so each
  // only picks between two sums. Synthesis folds a picked increment back into
  // one adder, so the count of held results keeps its successor in a register.
  assign held_left = held - 7'(hand);
  assign held_up = held_above - 7'(hand);
  assign done_left = done_held - 4'(done_send);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_credits <= 3'(RES_CREDITS);
      released <= '0;
      release_add <= '0;
      held <= '0;
      held_above <= 7'd1;
      count <= '0;
      write_ptr <= '0;
      read_ptr <= '0;
      read_pending <= 1'b0;
    end else begin
      res_credits <= res_credits - 3'(hand) + 3'(res_credit_q);
      released <= released + 7'(release_add) - 7'(hand);
      release_add <= done_send ? done_send_count : '0;
      held <= select_fire ? held_up : held_left;
      held_above <= select_fire ? held_up + 7'd1 : held_left + 7'd1;
      count <= count + 7'(write) - 7'(read);
      write_ptr <= write_ptr + 6'(write);
      read_ptr <= read_ptr + 6'(read);
      read_pending <= read;
    end
  end

  // QUEUE SRAMS
  for (genvar i = 0; i < 4; i++) begin : g_ram
    sram_2p_64x64 u_ram (
      .clk         (clk),
      .wen         (write),
      .waddr       (write_ptr),
      .wdata       (result_data[64*i +: 64]),
      .ren         (read),
      .raddr       (read_ptr),
      .rdata       (ram_rdata[64*i +: 64]),
      .bist_en     (bist_en),
      .bist_wen    (bist_wen),
      .bist_ren    (bist_ren),
      .bist_addr   (bist_addr),
      .bist_data   (bist_data),
      .bist_cmp    (bist_cmp),
      .bist_expect (bist_expect),
      .bist_err    (bist_err[i])
    );
  end

  // RESULT OUTPUT REGISTER
  assign out_load = read_pending | bypass;

  clock_gate u_out_gate (
    .clk     (clk),
    .en      (out_load),
    .test_en (scan_en),
    .gclk    (out_gclk)
  );

  always_ff @(posedge out_gclk) begin
    res_data <= read_pending ? ram_rdata : result_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= out_load;
    end
  end

  // COMPLETION FIFO
  assign done_from_fifo = done_fill != '0;
  assign done_send = (done_from_fifo | done_push) & (done_credits != '0);
  assign done_send_count = done_from_fifo ? done_fifo[done_read_ptr] : done_in_count;
  assign done_fifo_write = done_push & (done_from_fifo | ~done_send);
  assign done_space = done_held != 4'(DONE_DEPTH);

  always_ff @(posedge clk) begin
    if (done_fifo_write) begin
      done_fifo[done_write_ptr] <= done_in_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_credits <= 3'(DONE_CREDITS);
      done_held <= '0;
      done_write_ptr <= '0;
      done_read_ptr <= '0;
      done_fill <= '0;
    end else begin
      done_credits <= done_credits - 3'(done_send) + 3'(done_credit_q);
      done_held <= done_reserve ? done_left + 4'd1 : done_left;
      done_write_ptr <= done_write_ptr + 3'(done_fifo_write);
      done_read_ptr <= done_read_ptr + 3'(done_send & done_from_fifo);
      done_fill <= done_fill + 4'(done_fifo_write) - 4'(done_send & done_from_fifo);
    end
  end

  // COMPLETION OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= done_send;
    end
  end

  always_ff @(posedge clk) begin
    if (done_send) begin
      done_count <= done_send_count;
    end
  end

  // ASSERTIONS
`ifndef SYNTHESIS
  // Power-up state, and the reset registers that feed this unit, are arbitrary until a reset has acted, so
  // the assertions start only once the reset has been low at a clock edge.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0 && port_rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  a_queue_not_full: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1 || port_rst_n !== 1'b1)
    write |-> count != 7'(DEPTH));

  a_result_credit_limit: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1 || port_rst_n !== 1'b1)
    res_credits <= 3'(RES_CREDITS));

  a_done_credit_limit: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1 || port_rst_n !== 1'b1)
    done_credits <= 3'(DONE_CREDITS));

  a_done_fifo_limit: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1 || port_rst_n !== 1'b1)
    done_fill <= done_held);

  a_released_no_wrap: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1 || port_rst_n !== 1'b1)
    done_send |-> 8'(released) + 8'(release_add) + 8'(done_send_count) < 8'd128);
`endif

endmodule
