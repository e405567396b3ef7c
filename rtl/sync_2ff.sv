// Two-flop synchronizer for level signals from another clock domain.
module sync_2ff #(
  parameter int WIDTH = 1,
  parameter int OUTPUTS = 1     // copies of the second stage, each WIDTH bits
) (
  input  logic                       clk,
  input  logic [WIDTH-1:0]           d,
  output logic [OUTPUTS*WIDTH-1:0]   q
);

  logic [WIDTH-1:0] meta;

  // Extra copies of the second stage serve far loads. Each samples the first stage a full period after it,
  // as a single second stage does, so every copy carries the same value in every cycle.
  always_ff @(posedge clk) begin
    meta <= d;
    q <= {OUTPUTS{meta}};
  end

endmodule
