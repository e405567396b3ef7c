// One stage of the passing bus, two entries deep so that its ready leaves a register.
module pass_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [511:0] in_data,
  input  logic         in_valid,
  output logic         in_ready,
  output logic         ready_register,   // in_ready before the reset term, for the stage upstream

  output logic [511:0] out_data,
  output logic         out_valid,
  input  logic         out_ready,
  output logic         evt_pass
);

  localparam int SELECT_COPIES = 16;
  localparam int SLICE = 512 / SELECT_COPIES;

  logic [1:0]         entry_valid;
  logic [1:0][511:0]  entry_data;
  logic [1:0]         entry_clk;
  logic [1:0]         entry_write;
  logic [1:0]         entry_read;
  logic [1:0]         entry_valid_next;
  logic               write_ptr;
  logic               read_ptr;
  logic [SELECT_COPIES-1:0] read_select;   // copies of read_ptr
  logic               ready_q;
  logic               push;
  logic               pop;

  // HANDSHAKES
  // A stage and its neighbours share one reset, and a push or pop in a reset cycle is undone by the reset
  // itself. So the reset term stays on the ready port alone, and the stage upstream takes ready_register,
  // which saves the wire from the reset synchronizer on the path between two stages.
  assign in_ready = ready_q & rst_n;
  assign ready_register = ready_q;
  assign push = in_valid & ready_q;
  assign pop = out_valid & out_ready;

  // ENTRIES
  for (genvar i = 0; i < 2; i++) begin : g_entry
    assign entry_write[i] = push & (write_ptr == i);
    assign entry_read[i] = pop & (read_ptr == i);
    assign entry_valid_next[i] = (entry_valid[i] & ~entry_read[i]) | entry_write[i];

    clock_gate u_entry_gate (
      .clk     (clk),
      .en      (entry_write[i]),
      .test_en (scan_en),
      .gclk    (entry_clk[i])
    );

    logic [511:0] data_q;

    always_ff @(posedge entry_clk[i]) begin
      data_q <= in_data;
    end

    assign entry_data[i] = data_q;
  end

  // OUTPUT SELECT
  assign out_valid = |entry_valid;
  // The read pointer is kept in 16 copies, each steering 32 bits, so that the output is one gate after a flop.
  for (genvar c = 0; c < SELECT_COPIES; c++) begin : g_select
    assign out_data[c*SLICE +: SLICE] = read_select[c] ? entry_data[1][c*SLICE +: SLICE] : entry_data[0][c*SLICE +: SLICE];
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
      read_select <= '0;
      ready_q <= 1'b0;
      evt_pass <= 1'b0;
    end else begin
      entry_valid <= entry_valid_next;
      write_ptr <= write_ptr ^ push;
      read_ptr <= read_ptr ^ pop;
      read_select <= {SELECT_COPIES{read_ptr ^ pop}};
      ready_q <= ~&entry_valid_next;
      evt_pass <= pop;
    end
  end

endmodule
