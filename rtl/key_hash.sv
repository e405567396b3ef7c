// Two-stage key hash of both merged lanes into partition and bucket.
module key_hash (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [31:0]            cfg_seed,
  input  logic                   pipe_advance,

  input  logic [1:0]             merge_valid,
  input  join_pkg::tuple_t [1:0] merge_tuple,
  input  logic [1:0]             merge_stream,
  input  logic [1:0][31:0]       merge_wm,
  input  logic                   merge_tick,

  output logic [1:0]             hash_valid,
  output join_pkg::tuple_t [1:0] hash_tuple,
  output logic [1:0]             hash_stream,
  output logic [1:0][31:0]       hash_wm,
  output logic                   hash_tick,
  output logic [1:0][1:0]        hash_part,
  output logic [1:0][6:0]        hash_bucket,
  output logic                   idle
);

  import join_pkg::*;

  // FIRST STAGE
  logic [1:0]             stage1_valid;
  logic                   stage1_tick;
  tuple_t [1:0]           stage1_tuple;
  logic [1:0]             stage1_stream;
  logic [1:0][31:0]       stage1_wm;
  logic [1:0][21:0]       stage1_mix;    // h1, only the bits that reach h2[8:0]
  logic [1:0][31:0]       seeded;
  logic [1:0][31:0]       mixed;

  // SECOND STAGE
  logic [1:0][31:0]       stage1_full;
  logic [1:0][31:0]       folded;

  logic [1:0]             stage1_clk;
  logic [1:0]             stage2_clk;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    // FIRST MIX
    assign seeded[lane] = merge_tuple[lane].key ^ cfg_seed;
    assign mixed[lane] = seeded[lane] ^ (seeded[lane] >> 16);

    clock_gate u_stage1_gate (
      .clk     (clk),
      .en      (pipe_advance & merge_valid[lane]),
      .test_en (scan_en),
      .gclk    (stage1_clk[lane])
    );

    tuple_t       tuple1_q;
    logic         stream1_q;
    logic [31:0]  wm1_q;
    logic [21:0]  mix1_q;

    always_ff @(posedge stage1_clk[lane]) begin
      tuple1_q <= merge_tuple[lane];
      stream1_q <= merge_stream[lane];
      wm1_q <= merge_wm[lane];
      mix1_q <= mixed[lane][21:0];
    end

    assign stage1_tuple[lane] = tuple1_q;
    assign stage1_stream[lane] = stream1_q;
    assign stage1_wm[lane] = wm1_q;
    assign stage1_mix[lane] = mix1_q;

    // SECOND MIX
    assign stage1_full[lane] = {10'b0, stage1_mix[lane]};
    assign folded[lane] = stage1_full[lane] ^ (stage1_full[lane] >> 7) ^ (stage1_full[lane] >> 13);

    clock_gate u_stage2_gate (
      .clk     (clk),
      .en      (pipe_advance & stage1_valid[lane]),
      .test_en (scan_en),
      .gclk    (stage2_clk[lane])
    );

    tuple_t       tuple2_q;
    logic         stream2_q;
    logic [31:0]  wm2_q;
    logic [8:0]   hash2_q;

    always_ff @(posedge stage2_clk[lane]) begin
      tuple2_q <= stage1_tuple[lane];
      stream2_q <= stage1_stream[lane];
      wm2_q <= stage1_wm[lane];
      hash2_q <= folded[lane][8:0];
    end

    assign hash_tuple[lane] = tuple2_q;
    assign hash_stream[lane] = stream2_q;
    assign hash_wm[lane] = wm2_q;
    assign hash_part[lane] = hash2_q[1:0];
    assign hash_bucket[lane] = hash2_q[8:2];
  end

  // STAGE VALID BITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= '0;
      stage1_tick <= 1'b0;
      hash_valid <= '0;
      hash_tick <= 1'b0;
    end else if (pipe_advance) begin
      stage1_valid <= merge_valid;
      stage1_tick <= merge_tick;
      hash_valid <= stage1_valid;
      hash_tick <= stage1_tick;
    end
  end

  assign idle = ~|stage1_valid & ~|hash_valid;

endmodule
