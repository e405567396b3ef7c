// Shared types, sizes and timestamp helpers of the stream-join engine.
package join_pkg;

  // SIZES
  localparam int TUPLE_W = 128;
  localparam int RESULT_W = 256;
  localparam int BUCKET_W = 7;
  localparam int BUCKETS = 128;
  localparam int PARTS = 4;
  localparam int PASS_W = 512;
  localparam int COUNT_W = 5;         // result count of one tuple, 0 .. 2 x LANES
  localparam int INQ_DEPTH = 8;       // partition input queue, also the dispatch credits
  localparam int RES_FIFO_DEPTH = 4;  // top-side result FIFO per partition
  localparam int DONE_FIFO_DEPTH = 4; // top-side completion FIFO per partition
  localparam int MACROS = 88;
  localparam int PART_MACROS = 20;

  // TUPLE LAYOUT
  typedef struct packed {
    logic [31:0] payload;
    logic [31:0] band;
    logic [31:0] ts;
    logic [31:0] key;
  } tuple_t;

  localparam logic STREAM_R = 1'b0;
  localparam logic STREAM_S = 1'b1;

  // SERIAL-NUMBER TIME
  function automatic logic ts_before(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] diff;
    diff = a - b;
    return diff[31];
  endfunction

  function automatic logic [31:0] ts_max(input logic [31:0] a, input logic [31:0] b);
    return ts_before(a, b) ? b : a;
  endfunction

endpackage
