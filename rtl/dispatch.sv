// Per-partition dispatch queues, sent under credits, with the order-log append.
module dispatch (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // HASHED LANES
  input  logic [1:0]             hash_valid,
  input  join_pkg::tuple_t [1:0] hash_tuple,
  input  logic [1:0]             hash_stream,
  input  logic [1:0][31:0]       hash_wm,
  input  logic                   hash_tick,
  input  logic [1:0][1:0]        hash_part,
  input  logic [1:0][6:0]        hash_bucket,
  output logic                   pipe_advance,

  // ORDER LOG
  output logic [1:0]             log_write,
  output logic [1:0][1:0]        log_write_part,
  input  logic                   log_ready,

  // PARTITIONS
  output logic [3:0]             disp_valid,
  output logic [3:0][127:0]      disp_tuple,
  output logic [3:0]             disp_stream,
  output logic [3:0][6:0]        disp_bucket,
  output logic [3:0][31:0]       disp_wm,
  output logic [3:0]             disp_tick,
  input  logic [3:0]             disp_credit,

  output logic                   idle
);

  import join_pkg::*;

  localparam int QUEUE_DEPTH = 4;

  typedef struct packed {
    logic        tick;
    logic        stream;
    logic [6:0]  bucket;
    logic [31:0] wm;
    tuple_t      tuple;
  } message_t;

  // LANE MESSAGES
  message_t [1:0]                          lane_message;
  logic [1:0]                              lane_tuple;     // lane holds a tuple, not a tick
  logic                                    lane_has_tick;

  // QUEUES
  // Each queue shifts toward entry 0, which is the output register. disp_valid marks the cycle in
  // which entry 0 is sent, and the queue moves up at the end of that cycle.
  message_t [PARTS-1:0][QUEUE_DEPTH-1:0]   entry;
  logic [PARTS-1:0][QUEUE_DEPTH-1:0]       entry_clk;
  logic [PARTS-1:0][QUEUE_DEPTH-1:0]       entry_shift;    // takes the entry behind it
  logic [PARTS-1:0][QUEUE_DEPTH-1:0]       entry_from_lane0;
  logic [PARTS-1:0][QUEUE_DEPTH-1:0]       entry_from_lane1;
  logic [PARTS-1:0][QUEUE_DEPTH-1:0]       fill;           // thermometer
  logic [PARTS-1:0][QUEUE_DEPTH-1:0]       fill_left;      // after this cycle's send
  logic [PARTS-1:0][QUEUE_DEPTH-1:0]       first_free;
  logic [PARTS-1:0][QUEUE_DEPTH-1:0]       second_free;
  logic [PARTS-1:0][2:0]                   count;
  logic [PARTS-1:0]                        lane0_hit;
  logic [PARTS-1:0]                        lane1_hit;
  logic [PARTS-1:0][1:0]                   need;
  logic [PARTS-1:0]                        room;
  logic [PARTS-1:0][2:0]                   free;           // entries free in this cycle, counting this cycle's send
  logic [PARTS-1:0][2:0]                   count_next;
  logic [PARTS-1:0][3:0]                   credit_next;
  logic [PARTS-1:0]                        send_next;
  logic [PARTS-1:0][1:0]                   written;

  // CREDITS
  logic [PARTS-1:0][3:0]                   credit;
  logic [PARTS-1:0]                        credit_return;

  // LANE MESSAGES
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    assign lane_message[lane].tick = (lane == 0) & hash_tick;
    assign lane_message[lane].stream = hash_stream[lane];
    assign lane_message[lane].bucket = hash_bucket[lane];
    assign lane_message[lane].wm = hash_wm[lane];
    assign lane_message[lane].tuple = hash_tuple[lane];
  end

  assign lane_has_tick = hash_valid[0] & hash_tick;
  assign lane_tuple[0] = hash_valid[0] & ~hash_tick;
  assign lane_tuple[1] = hash_valid[1];

  // ROOM CHECK
  // A tick needs an entry in every queue; a pair of tuples for one partition needs two. The send
  // and the free count are registered from the next state, so that pipe_advance is a few gates
  // after flops.
  for (genvar p = 0; p < PARTS; p++) begin : g_room
    assign lane0_hit[p] = lane_has_tick | (lane_tuple[0] & (hash_part[0] == p));
    assign lane1_hit[p] = lane_tuple[1] & (hash_part[1] == p);
    assign need[p] = 2'(lane0_hit[p]) + 2'(lane1_hit[p]);
    assign room[p] = free[p] >= 3'(need[p]);
  end

  assign pipe_advance = (&room) & (log_ready | ~|lane_tuple);

  // ORDER LOG APPEND
  assign log_write = pipe_advance ? lane_tuple : 2'b00;
  assign log_write_part = hash_part;

  // QUEUE WRITE
  for (genvar p = 0; p < PARTS; p++) begin : g_queue
    assign written[p] = pipe_advance ? need[p] : 2'd0;

    for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_fill
      assign fill[p][e] = count[p] > 3'(e);
    end

    assign fill_left[p] = disp_valid[p] ? (fill[p] >> 1) : fill[p];
    assign first_free[p] = ~fill_left[p] & {fill_left[p][QUEUE_DEPTH-2:0], 1'b1};
    assign second_free[p] = {first_free[p][QUEUE_DEPTH-2:0], 1'b0};

    for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
      // The data select leaves out pipe_advance, which only the clock enable needs.
      assign entry_from_lane0[p][e] = lane0_hit[p] & first_free[p][e];
      assign entry_from_lane1[p][e] = lane1_hit[p] & (lane0_hit[p] ? second_free[p][e] : first_free[p][e]);

      message_t message_q;

      if (e < QUEUE_DEPTH - 1) begin : g_shift
        assign entry_shift[p][e] = disp_valid[p] & fill[p][e + 1];

        always_ff @(posedge entry_clk[p][e]) begin
          if (entry_from_lane0[p][e]) begin
            message_q <= lane_message[0];
          end else if (entry_from_lane1[p][e]) begin
            message_q <= lane_message[1];
          end else begin
            message_q <= entry[p][e + 1];
          end
        end
      end else begin : g_last
        assign entry_shift[p][e] = 1'b0;

        always_ff @(posedge entry_clk[p][e]) begin
          message_q <= entry_from_lane0[p][e] ? lane_message[0] : lane_message[1];
        end
      end

      clock_gate u_entry_gate (
        .clk     (clk),
        .en      (entry_shift[p][e] | (pipe_advance & (entry_from_lane0[p][e] | entry_from_lane1[p][e]))),
        .test_en (scan_en),
        .gclk    (entry_clk[p][e])
      );

      assign entry[p][e] = message_q;
    end

    // OUTPUT
    assign disp_tuple[p] = entry[p][0].tuple;
    assign disp_stream[p] = entry[p][0].stream;
    assign disp_bucket[p] = entry[p][0].bucket;
    assign disp_wm[p] = entry[p][0].wm;
    assign disp_tick[p] = entry[p][0].tick;

    // COUNT AND CREDITS
    assign count_next[p] = count[p] + 3'(written[p]) - 3'(disp_valid[p]);
    assign send_next[p] = (count_next[p] != 3'd0) & ((credit[p] != 4'd0) | credit_return[p]);
    assign credit_next[p] = credit[p] + 4'(credit_return[p]) - 4'(send_next[p]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[p] <= '0;
        credit[p] <= 4'(INQ_DEPTH);
        credit_return[p] <= 1'b0;
        free[p] <= 3'(QUEUE_DEPTH);
        disp_valid[p] <= 1'b0;
      end else begin
        count[p] <= count_next[p];
        credit[p] <= credit_next[p];
        credit_return[p] <= disp_credit[p];
        free[p] <= 3'(QUEUE_DEPTH) - count_next[p] + 3'(send_next[p]);
        disp_valid[p] <= send_next[p];
      end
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

    credit_within_limit: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
      credit[p] <= 4'(INQ_DEPTH));

    send_only_with_entry: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
      disp_valid[p] |-> (count[p] != 3'd0));
`endif
  end

  assign idle = (count == '0) & ~|disp_valid;

endmodule
