// Input register and eight-entry dispatch queue of the partition.
module part_inq (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          port_rst_n,
  input  logic          scan_en,

  // DISPATCH PORT
  input  logic          disp_valid,
  input  logic [127:0]  disp_tuple,
  input  logic          disp_stream,
  input  logic [6:0]    disp_bucket,
  input  logic [31:0]   disp_wm,
  input  logic          disp_tick,
  output logic          disp_credit,

  // QUEUE HEAD
  input  logic          pop,
  output logic          head_valid,
  output logic [127:0]  head_tuple,
  output logic          head_stream,
  output logic [6:0]    head_bucket,
  output logic [31:0]   head_wm,
  output logic          head_tick
);

  localparam int DEPTH = join_pkg::INQ_DEPTH;
  localparam int WIDTH = 128 + 1 + 7 + 32 + 1;
  localparam int GROUPS = 5;

  logic              in_valid;
  logic [WIDTH-1:0]  in_message;

  logic [WIDTH-1:0]  entry [DEPTH];
  logic [2:0]        write_ptr;
  logic [DEPTH-1:0]  read_select [GROUPS];   // one-hot read pointer, one copy per field group
  logic [DEPTH-1:0]  occupied;                // thermometer of the filled entries
  logic [WIDTH-1:0]  head;

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= disp_valid;
    end
  end

  // The message register is not gated, so the pins see a plain flop setup
  always_ff @(posedge clk) begin
    in_message <= {disp_tick, disp_wm, disp_bucket, disp_stream, disp_tuple};
  end

  // QUEUE ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_load;
    logic             entry_gclk;
    logic [WIDTH-1:0] message_q;

    assign entry_load = in_valid & (write_ptr == 3'(i));

    clock_gate u_entry_gate (
      .clk     (clk),
      .en      (entry_load),
      .test_en (scan_en),
      .gclk    (entry_gclk)
    );

    always_ff @(posedge entry_gclk) begin
      message_q <= in_message;
    end

    assign entry[i] = message_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
    end else begin
      write_ptr <= write_ptr + 3'(in_valid);
    end
  end

  // The fill level is a thermometer rather than a count, because the pop
  // comes late from the match-buffer grant and may only pick a shift.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
    end else if (in_valid && !pop) begin
      occupied <= {occupied[DEPTH-2:0], 1'b1};
    end else if (pop && !in_valid) begin
      occupied <= {1'b0, occupied[DEPTH-1:1]};
    end
  end

  // HEAD SELECT
  // The read pointer is kept one-hot in five copies: the control fields, key
  // and payload, timestamp, band and watermark. Each copy drives at most 64
  // multiplexer legs, and the control copy is free of the wide fields, because
  // the head feeds the pop decision and the probe precompute in one cycle.
  for (genvar g = 0; g < GROUPS; g++) begin : g_select
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_select[g] <= DEPTH'(1);
      end else if (pop) begin
        read_select[g] <= {read_select[g][DEPTH-2:0], read_select[g][DEPTH-1]};
      end
    end
  end

  // HEAD
  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head[31:0] = head[31:0] | (entry[i][31:0] & {32{read_select[1][i]}});
      head[63:32] = head[63:32] | (entry[i][63:32] & {32{read_select[2][i]}});
      head[95:64] = head[95:64] | (entry[i][95:64] & {32{read_select[3][i]}});
      head[127:96] = head[127:96] | (entry[i][127:96] & {32{read_select[1][i]}});
      head[135:128] = head[135:128] | (entry[i][135:128] & {8{read_select[0][i]}});
      head[167:136] = head[167:136] | (entry[i][167:136] & {32{read_select[4][i]}});
      head[168] = head[168] | (entry[i][168] & read_select[0][i]);
    end
  end

  assign head_valid = occupied[0];
  assign head_tuple = head[127:0];
  assign head_stream = head[128];
  assign head_bucket = head[135:129];
  assign head_wm = head[167:136];
  assign head_tick = head[168];

  // CREDIT RETURN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      disp_credit <= 1'b0;
    end else begin
      disp_credit <= pop;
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

  a_no_overflow: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1 || port_rst_n !== 1'b1)
    in_valid |-> !occupied[DEPTH-1]);

  a_pop_valid: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1 || port_rst_n !== 1'b1)
    pop |-> head_valid);

  a_select_one_hot: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1 || port_rst_n !== 1'b1)
    $onehot(read_select[0]) && read_select[1] == read_select[0] && read_select[2] == read_select[0] &&
    read_select[3] == read_select[0] && read_select[4] == read_select[0]);
`endif

endmodule
