// Input port, backlog buffer and prefetch registers of one tuple stream.
module ingress (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   hold_in,
  input  logic                   bist_running,

  // AXI4-STREAM SLAVE
  input  logic [127:0]           in_tdata,
  input  logic                   in_tvalid,
  output logic                   in_tready,

  // MERGE SIDE
  output logic [1:0]             head_valid,
  output join_pkg::tuple_t [1:0] head_tuple,
  output logic                   backlog_empty,
  input  logic [1:0]             pop_count,
  output logic                   evt_in,
  output logic                   idle,

  // BIST
  input  logic                   bist_en,
  input  logic                   bist_wen,
  input  logic                   bist_ren,
  input  logic [6:0]             bist_addr,
  input  logic                   bist_data,
  input  logic                   bist_cmp,
  input  logic                   bist_expect,
  output logic [1:0]             bist_err
);

  import join_pkg::*;

  localparam int PREFETCH = 6;
  localparam int BUFFER_DEPTH = 128;

  // INPUT REGISTER
  logic                        ready_q;
  logic                        accept;
  logic                        input_valid;
  tuple_t                      input_tuple;
  logic                        input_clk;

  // BACKLOG BUFFER
  logic [6:0]                  write_addr;
  logic [6:0]                  read_addr;
  logic [7:0]                  backlog_count;
  logic [7:0]                  backlog_count_next;
  logic                        backlog_none;
  logic                        read_pending;
  logic                        buffer_write;
  logic                        buffer_read;
  logic [127:0]                buffer_rdata;

  // PREFETCH REGISTERS
  tuple_t [PREFETCH-1:0]       prefetch_tuple;
  logic [PREFETCH-1:0]         prefetch_clk;
  logic [PREFETCH-1:0]         prefetch_write;
  logic [PREFETCH-1:0]         prefetch_fill;   // thermometer of the occupancy
  logic [PREFETCH-1:0]         prefetch_fill_popped;
  logic [PREFETCH-1:0]         head_ptr;        // one-hot
  logic [PREFETCH-1:0]         next_ptr;        // one-hot, entry after the head
  logic [PREFETCH-1:0]         tail_ptr;        // one-hot
  logic                        bypass;
  logic                        push;
  tuple_t                      push_tuple;

  // PORT HANDSHAKE
  // Reset, hold and BIST are combined after the ready register so that no transfer is accepted in their first cycle.
  assign in_tready = ready_q & rst_n & ~hold_in & ~bist_running;
  assign accept = in_tvalid & in_tready;

  clock_gate u_input_gate (
    .clk     (clk),
    .en      (accept),
    .test_en (scan_en),
    .gclk    (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_tuple <= in_tdata;
  end

  assign evt_in = input_valid;

  // ROUTE THE INPUT REGISTER
  assign backlog_none = (backlog_count == 8'd0) & ~read_pending;
  assign bypass = input_valid & backlog_none & ~prefetch_fill[PREFETCH-1];
  assign buffer_write = input_valid & ~bypass;

  // READ AHEAD
  // Room is judged before this cycle's pops, because the pops are decided late in the merge.
  assign buffer_read = (backlog_count != 8'd0) & (read_pending ? ~prefetch_fill[PREFETCH-2] : ~prefetch_fill[PREFETCH-1]);

  assign backlog_count_next = backlog_count + 8'(buffer_write) - 8'(buffer_read);

  // BUFFER MACROS
  sram_2p_128x64 u_buffer_low (
    .clk         (clk),
    .wen         (buffer_write),
    .waddr       (write_addr),
    .wdata       (input_tuple[63:0]),
    .ren         (buffer_read),
    .raddr       (read_addr),
    .rdata       (buffer_rdata[63:0]),
    .bist_en     (bist_en),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_cmp    (bist_cmp),
    .bist_expect (bist_expect),
    .bist_err    (bist_err[0])
  );

  sram_2p_128x64 u_buffer_high (
    .clk         (clk),
    .wen         (buffer_write),
    .waddr       (write_addr),
    .wdata       (input_tuple[127:64]),
    .ren         (buffer_read),
    .raddr       (read_addr),
    .rdata       (buffer_rdata[127:64]),
    .bist_en     (bist_en),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_cmp    (bist_cmp),
    .bist_expect (bist_expect),
    .bist_err    (bist_err[1])
  );

  // PREFETCH WRITE
  assign push = bypass | read_pending;
  assign push_tuple = read_pending ? tuple_t'(buffer_rdata) : input_tuple;

  for (genvar i = 0; i < PREFETCH; i++) begin : g_prefetch
    assign prefetch_write[i] = push & tail_ptr[i];

    clock_gate u_prefetch_gate (
      .clk     (clk),
      .en      (prefetch_write[i]),
      .test_en (scan_en),
      .gclk    (prefetch_clk[i])
    );

    tuple_t tuple_q;

    always_ff @(posedge prefetch_clk[i]) begin
      tuple_q <= push_tuple;
    end

    assign prefetch_tuple[i] = tuple_q;
  end

  // HEADS
  assign next_ptr = {head_ptr[PREFETCH-2:0], head_ptr[PREFETCH-1]};

  always_comb begin
    head_tuple = '0;
    for (int i = 0; i < PREFETCH; i++) begin
      head_tuple[0] = head_tuple[0] | (prefetch_tuple[i] & {TUPLE_W{head_ptr[i]}});
      head_tuple[1] = head_tuple[1] | (prefetch_tuple[i] & {TUPLE_W{next_ptr[i]}});
    end
  end

  assign head_valid = prefetch_fill[1:0];
  assign backlog_empty = ~input_valid & backlog_none;
  assign idle = backlog_empty & ~prefetch_fill[0];

  // OCCUPANCY
  assign prefetch_fill_popped = prefetch_fill >> pop_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      input_valid <= 1'b0;
      write_addr <= '0;
      read_addr <= '0;
      backlog_count <= '0;
      read_pending <= 1'b0;
      prefetch_fill <= '0;
      head_ptr <= PREFETCH'(1);
      tail_ptr <= PREFETCH'(1);
    end else begin
      ready_q <= (backlog_count_next + 8'(accept)) < 8'(BUFFER_DEPTH);
      input_valid <= accept;
      write_addr <= write_addr + 7'(buffer_write);
      read_addr <= read_addr + 7'(buffer_read);
      backlog_count <= backlog_count_next;
      read_pending <= buffer_read;

      if (push) begin
        prefetch_fill <= {prefetch_fill_popped[PREFETCH-2:0], 1'b1};
        tail_ptr <= {tail_ptr[PREFETCH-2:0], tail_ptr[PREFETCH-1]};
      end else begin
        prefetch_fill <= prefetch_fill_popped;
      end

      case (pop_count)
        2'd1: head_ptr <= next_ptr;
        2'd2: head_ptr <= {next_ptr[PREFETCH-2:0], next_ptr[PREFETCH-1]};
        default: head_ptr <= head_ptr;
      endcase
    end
  end

  // INVARIANTS
  pop_within_fill: assert property (@(posedge clk) disable iff (!rst_n)
    (pop_count <= 2'd2) && ((pop_count == 2'd0) || prefetch_fill[3'(pop_count) - 3'd1]));

  buffer_never_overflows: assert property (@(posedge clk) disable iff (!rst_n)
    !(buffer_write && backlog_count == 8'(BUFFER_DEPTH)));

  prefetch_never_overflows: assert property (@(posedge clk) disable iff (!rst_n)
    !(push && prefetch_fill_popped[PREFETCH-1]));

endmodule
