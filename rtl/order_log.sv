// Partition numbers of the dispatched tuples in sequence order, for the egress merge.
module order_log (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [1:0]      log_write,
  input  logic [1:0][1:0] log_write_part,
  output logic            log_ready,

  output logic [3:0]      log_head_valid,
  output logic [3:0][1:0] log_head_part,
  input  logic [2:0]      log_retire
);

  localparam int DEPTH = 64;

  // The log shifts toward entry 0 so that the four heads come straight from flops.
  logic [DEPTH-1:0]       entry_valid;
  logic [DEPTH-1:0][1:0]  entry_part;
  logic [DEPTH-1:0]       shifted_valid;
  logic [DEPTH-1:0][1:0]  shifted_part;
  logic [DEPTH-1:0]       first_free;
  logic [DEPTH-1:0]       second_free;
  logic [1:0]             first_part;
  logic [1:0]             second_part;
  logic                   write_one;
  logic                   write_two;

  // WRITE ORDER
  assign write_one = |log_write;
  assign write_two = &log_write;
  assign first_part = log_write[0] ? log_write_part[0] : log_write_part[1];
  assign second_part = log_write_part[1];

  // RETIRE SHIFT
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      shifted_valid[i] = 1'b0;
      shifted_part[i] = 2'b00;
      for (int k = 0; k <= 4; k++) begin
        if (log_retire == 3'(k) && i + k < DEPTH) begin
          shifted_valid[i] = entry_valid[i + k];
          shifted_part[i] = entry_part[i + k];
        end
      end
    end
  end

  // APPEND POSITIONS
  assign first_free[0] = ~shifted_valid[0];
  assign second_free[0] = 1'b0;

  for (genvar i = 1; i < DEPTH; i++) begin : g_free
    assign first_free[i] = shifted_valid[i - 1] & ~shifted_valid[i];
    assign second_free[i] = first_free[i - 1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= shifted_valid | (first_free & {DEPTH{write_one}}) | (second_free & {DEPTH{write_two}});
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (shifted_valid[i]) begin
        entry_part[i] <= shifted_part[i];
      end else if (first_free[i]) begin
        entry_part[i] <= first_part;
      end else begin
        entry_part[i] <= second_part;
      end
    end
  end

  assign log_ready = ~entry_valid[DEPTH - 2];
  assign log_head_valid = entry_valid[3:0];

  for (genvar i = 0; i < 4; i++) begin : g_head
    assign log_head_part[i] = entry_part[i];
  end

  // INVARIANTS
  retire_within_valid: assert property (@(posedge clk) disable iff (!rst_n)
    (log_retire <= 3'd4) && ((log_retire == 3'd0) || entry_valid[6'(log_retire) - 6'd1]));

  no_write_when_full: assert property (@(posedge clk) disable iff (!rst_n)
    !(write_one && !log_ready));

endmodule
