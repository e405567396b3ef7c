// March C- sequencer and result registers for the partition's memories.
module part_bist #(
  parameter int LANES = 8
) (
  input  logic                  clk,

  // CONTROL
  input  logic                  bist_start,
  output logic                  bist_busy,
  output logic                  bist_done,
  output logic                  bist_fail,
  output logic [4:0]            bist_fail_macro,

  // WINDOW SRAMS
  output logic                  window_bist_en,
  output logic                  window_bist_ce,
  output logic                  window_bist_we,
  output logic [7:0]            window_bist_addr,
  output logic                  window_bist_data,
  output logic                  window_bist_cmp,
  output logic                  window_bist_expect,
  input  logic [2*LANES-1:0]    window_bist_err,     // 2k: lane k R, 2k+1: lane k S

  // RESULT QUEUE SRAMS
  output logic                  queue_bist_en,
  output logic                  queue_bist_wen,
  output logic                  queue_bist_ren,
  output logic [5:0]            queue_bist_addr,
  output logic                  queue_bist_data,
  output logic                  queue_bist_cmp,
  output logic                  queue_bist_expect,
  input  logic [3:0]            queue_bist_err
);

  localparam int MACROS = 2 * LANES + 4;

  logic               start_q;
  logic               busy;
  logic               finished;
  logic               failed;
  logic [4:0]         failed_macro;
  logic               draining;
  logic [1:0]         drain_count;
  logic [2:0]         element;
  logic [7:0]         address;
  logic               second_op;

  logic               running;
  logic               queue_wen;
  logic               queue_ren;
  logic               queue_cmp;
  logic [5:0]         queue_addr;
  logic               queue_data;
  logic               queue_expect;
  logic               is_write;
  logic               write_value;
  logic               read_expect;
  logic               descending;
  logic               two_ops;
  logic               last_op;
  logic               last_address;
  logic               queue_active;
  logic [2:0]         next_element;

  logic [MACROS-1:0]  error;
  logic [4:0]         first_error;

  // START INPUT
  always_ff @(posedge clk) begin
    start_q <= bist_start;
  end

  assign window_bist_en = start_q;
  assign queue_bist_en = start_q;

  // MARCH ELEMENTS
  // up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  // Every operation passes one more register in the lanes, so the sequencer
  // runs from the first cycle of start_q and drains one cycle longer. The
  // SRAM accesses and the busy, done and fail outputs keep their cycles.
  assign running = start_q & ~finished & ~draining;
  assign two_ops = (element != 3'd0) & (element != 3'd5);
  assign is_write = (element == 3'd0) | second_op;
  assign write_value = (element == 3'd1) | (element == 3'd3);
  assign read_expect = (element == 3'd2) | (element == 3'd4);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign last_op = ~two_ops | second_op;
  assign last_address = descending ? (address == 8'd0) : (address == 8'hFF);
  assign next_element = element + 3'd1;

  // The 64-row queue macros take the first 64 addresses of an up element and
  // the last 64 of a down element, which keeps their own march order.
  assign queue_active = address[7:6] == 2'b00;

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (!start_q) begin
      busy <= 1'b0;
      finished <= 1'b0;
      draining <= 1'b0;
      drain_count <= '0;
      element <= '0;
      address <= '0;
      second_op <= 1'b0;
    end else if (running) begin
      busy <= 1'b1;
      if (!last_op) begin
        second_op <= 1'b1;
      end else begin
        second_op <= 1'b0;
        if (!last_address) begin
          address <= descending ? address - 8'd1 : address + 8'd1;
        end else if (element == 3'd5) begin
          draining <= 1'b1;
        end else begin
          element <= next_element;
          address <= (next_element == 3'd3 || next_element == 3'd4) ? 8'hFF : 8'h00;
        end
      end
    end else if (draining) begin
      // The last read's mismatch pulse arrives four cycles after its operation
      drain_count <= drain_count + 2'd1;
      if (drain_count == 2'd3) begin
        draining <= 1'b0;
        busy <= 1'b0;
        finished <= 1'b1;
      end
    end
  end

  // OPERATION REGISTERS
  // The window operation is registered again in every lane, next to its
  // SRAMs, and the queue operation passes a second register here to match.
  always_ff @(posedge clk) begin
    if (!running) begin
      window_bist_ce <= 1'b0;
      window_bist_we <= 1'b0;
      window_bist_cmp <= 1'b0;
      queue_wen <= 1'b0;
      queue_ren <= 1'b0;
      queue_cmp <= 1'b0;
    end else begin
      window_bist_ce <= 1'b1;
      window_bist_we <= is_write;
      window_bist_cmp <= ~is_write;
      queue_wen <= is_write & queue_active;
      queue_ren <= ~is_write & queue_active;
      queue_cmp <= ~is_write & queue_active;
    end
  end

  always_ff @(posedge clk) begin
    window_bist_addr <= address;
    window_bist_data <= write_value;
    window_bist_expect <= read_expect;
    queue_addr <= address[5:0];
    queue_data <= write_value;
    queue_expect <= read_expect;
  end

  always_ff @(posedge clk) begin
    queue_bist_wen <= queue_wen;
    queue_bist_ren <= queue_ren;
    queue_bist_cmp <= queue_cmp;
    queue_bist_addr <= queue_addr;
    queue_bist_data <= queue_data;
    queue_bist_expect <= queue_expect;
  end

  // FIRST FAILING MACRO
  assign error = {queue_bist_err, window_bist_err};

  always_comb begin
    first_error = '0;
    for (int i = MACROS - 1; i >= 0; i--) begin
      if (error[i]) begin
        first_error = 5'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!start_q) begin
      failed <= 1'b0;
      failed_macro <= '0;
    end else if (busy && !failed && error != '0) begin
      failed <= 1'b1;
      failed_macro <= first_error;
    end
  end

  // PORT REGISTERS
  always_ff @(posedge clk) begin
    bist_busy <= busy;
    bist_done <= finished;
    bist_fail <= failed;
    bist_fail_macro <= failed_macro;
  end

endmodule
