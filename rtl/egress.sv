// Result buffer and AXI4-Stream master of the result port.
module egress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         result_valid,
  input  logic [255:0] result_data,
  output logic         result_ready,

  // AXI4-STREAM MASTER
  output logic [255:0] out_tdata,
  output logic         out_tvalid,
  input  logic         out_tready,
  output logic         evt_out,

  // BIST
  input  logic         bist_en,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [6:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_cmp,
  input  logic         bist_expect,
  output logic [3:0]   bist_err
);

  localparam int PREFETCH = 3;
  localparam int QUEUE = PREFETCH - 1;
  localparam int BUFFER_DEPTH = 128;

  // INPUT REGISTER
  logic                       accept;
  logic                       input_valid;
  logic [255:0]               input_data;
  logic                       input_clk;

  // BACKLOG BUFFER
  logic [6:0]                 write_addr;
  logic [6:0]                 read_addr;
  logic [7:0]                 backlog_count;
  logic [7:0]                 backlog_count_next;
  logic [1:0]                 count_step;      // two's complement, -1 .. 2
  logic                       ready_next;
  logic                       backlog_none;
  logic                       read_pending;
  logic                       buffer_write;
  logic                       buffer_read;
  logic [255:0]               buffer_rdata;

  // PREFETCH REGISTERS
  logic [PREFETCH-1:0]        prefetch_fill;   // thermometer of the occupancy, head register included
  logic [PREFETCH-1:0]        prefetch_fill_pushed;
  logic [PREFETCH-1:0]        prefetch_fill_popped;
  logic [PREFETCH-1:0]        fill_if_taken;   // after this cycle, if out_tready is high
  logic [QUEUE-1:0][255:0]    queue_data;
  logic [QUEUE-1:0]           queue_clk;
  logic [QUEUE-1:0]           queue_head;      // one-hot
  logic [QUEUE-1:0]           queue_head_if_taken;
  logic [QUEUE-1:0]           queue_tail;      // one-hot
  logic [QUEUE-1:0]           queue_tail_if_taken;
  logic [QUEUE-1:0]           queue_tail_if_held;
  logic                       queue_any;
  logic [255:0]               queue_head_data;
  logic [255:0]               head_next;
  logic [255:0]               head_if_held;
  logic [255:0]               head_data;
  logic                       bypass;
  logic                       push;
  logic                       pop;
  logic [255:0]               push_data;

  // INPUT HANDSHAKE
  assign accept = result_valid & result_ready;

  clock_gate u_input_gate (
    .clk     (clk),
    .en      (accept),
    .test_en (scan_en),
    .gclk    (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= result_data;
  end

  // ROUTE THE INPUT REGISTER
  assign backlog_none = (backlog_count == 8'd0) & ~read_pending;
  assign bypass = input_valid & backlog_none & ~prefetch_fill[PREFETCH-1];
  assign buffer_write = input_valid & ~bypass;

  // READ AHEAD
  assign buffer_read = (backlog_count != 8'd0) & (read_pending ? ~prefetch_fill[PREFETCH-2] : ~prefetch_fill[PREFETCH-1]);

  assign backlog_count_next = backlog_count + 8'(buffer_write) - 8'(buffer_read);

  // READY
  // The count moves by at most two a cycle, so the limit is checked against constants of the current count.
  assign count_step = 2'(buffer_write) + 2'(accept) - 2'(buffer_read);

  always_comb begin
    case (count_step)
      2'd3: ready_next = backlog_count <= 8'(BUFFER_DEPTH);
      2'd1: ready_next = backlog_count <= 8'(BUFFER_DEPTH - 2);
      2'd2: ready_next = backlog_count <= 8'(BUFFER_DEPTH - 3);
      default: ready_next = backlog_count <= 8'(BUFFER_DEPTH - 1);
    endcase
  end

  // BUFFER MACROS
  for (genvar m = 0; m < 4; m++) begin : g_macro
    sram_2p_128x64 u_buffer (
      .clk         (clk),
      .wen         (buffer_write),
      .waddr       (write_addr),
      .wdata       (input_data[64*m +: 64]),
      .ren         (buffer_read),
      .raddr       (read_addr),
      .rdata       (buffer_rdata[64*m +: 64]),
      .bist_en     (bist_en),
      .bist_wen    (bist_wen),
      .bist_ren    (bist_ren),
      .bist_addr   (bist_addr),
      .bist_data   (bist_data),
      .bist_cmp    (bist_cmp),
      .bist_expect (bist_expect),
      .bist_err    (bist_err[m])
    );
  end

  // PREFETCH WRITE
  // A result goes straight into the head register when that is free or taken and no older one waits, and
  // into the queue otherwise. The queue's tail entry is written on every push, so that its clock gates do
  // not wait for out_tready; the tail moves on only when the entry is kept.
  assign push = bypass | read_pending;
  assign push_data = read_pending ? buffer_rdata : input_data;

  for (genvar i = 0; i < QUEUE; i++) begin : g_queue
    clock_gate u_queue_gate (
      .clk     (clk),
      .en      (push & queue_tail[i]),
      .test_en (scan_en),
      .gclk    (queue_clk[i])
    );

    logic [255:0] data_q;

    always_ff @(posedge queue_clk[i]) begin
      data_q <= push_data;
    end

    assign queue_data[i] = data_q;
  end

  always_comb begin
    queue_head_data = '0;
    for (int i = 0; i < QUEUE; i++) begin
      queue_head_data = queue_head_data | (queue_data[i] & {256{queue_head[i]}});
    end
  end

  // HEAD REGISTER
  // The head register drives out_tdata with no logic after it. out_tready selects between two values
  // prepared from registers, and reaches no clock gate.
  assign queue_any = prefetch_fill[1];
  assign head_next = queue_any ? queue_head_data : push_data;
  assign head_if_held = prefetch_fill[0] ? head_data : head_next;

  always_ff @(posedge clk) begin
    head_data <= out_tready ? head_next : head_if_held;
  end

  assign out_tdata = head_data;
  assign out_tvalid = prefetch_fill[0];
  assign pop = prefetch_fill[0] & out_tready;

  // CONTROL
  // Every register behind out_tready takes one of two values prepared from registers, so that the port is a
  // single select before them.
  assign prefetch_fill_pushed = push ? {prefetch_fill[PREFETCH-2:0], 1'b1} : prefetch_fill;
  assign prefetch_fill_popped = prefetch_fill >> pop;
  assign fill_if_taken = prefetch_fill_pushed >> prefetch_fill[0];

  assign queue_head_if_taken = queue_any ? {queue_head[QUEUE-2:0], queue_head[QUEUE-1]} : queue_head;
  assign queue_tail_if_taken = (push & queue_any) ? {queue_tail[QUEUE-2:0], queue_tail[QUEUE-1]} : queue_tail;
  assign queue_tail_if_held = (push & prefetch_fill[0]) ? {queue_tail[QUEUE-2:0], queue_tail[QUEUE-1]} : queue_tail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_ready <= 1'b0;
      input_valid <= 1'b0;
      write_addr <= '0;
      read_addr <= '0;
      backlog_count <= '0;
      read_pending <= 1'b0;
      prefetch_fill <= '0;
      queue_head <= QUEUE'(1);
      queue_tail <= QUEUE'(1);
    end else begin
      result_ready <= ready_next;
      input_valid <= accept;
      write_addr <= write_addr + 7'(buffer_write);
      read_addr <= read_addr + 7'(buffer_read);
      backlog_count <= backlog_count_next;
      read_pending <= buffer_read;

      prefetch_fill <= out_tready ? fill_if_taken : prefetch_fill_pushed;
      queue_head <= out_tready ? queue_head_if_taken : queue_head;
      queue_tail <= out_tready ? queue_tail_if_taken : queue_tail_if_held;
    end
  end

  // RESULT EVENT
  // A result can leave at the first edge of a datapath reset, since out_tvalid falls only there, and the
  // counters keep counting through it: the event follows the handshake in reset as well.
  always_ff @(posedge clk) begin
    evt_out <= pop;
  end

  // INVARIANTS
`ifndef SYNTHESIS
  // Power-up state, and the reset registers that feed this unit, are arbitrary until a reset has acted, so
  // the assertions start only once the reset has been low at a clock edge.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  buffer_never_overflows: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    !(buffer_write && backlog_count == 8'(BUFFER_DEPTH)));

  prefetch_never_overflows: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    !(push && prefetch_fill_popped[PREFETCH-1]));

  // The queue's tail entry is written on every push, so a push must find it free.
  push_finds_room: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    !(push && prefetch_fill[PREFETCH-1]));
`endif

endmodule
