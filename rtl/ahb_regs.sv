// AHB-Lite slave for the configuration, status and counter registers.
module ahb_regs (
  input  logic        hclk,
  input  logic        hresetn,

  // AHB-LITE SLAVE
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  // CONFIGURATION TRANSFER
  output logic [3:0]  cfg_write_mask,
  output logic [31:0] shadow_window,
  output logic [31:0] shadow_band,
  output logic [31:0] shadow_seed,
  output logic [7:0]  shadow_merge_wait,
  input  logic        cfg_pending,

  // COUNTER SNAPSHOT
  output logic        snap_wait,
  output logic [2:0]  snap_index,
  input  logic        snap_done,
  input  logic [31:0] snap_data,

  // CORE STATUS
  input  logic        fabric_core_in_reset,
  input  logic        fabric_bist_running
);

  localparam logic [31:0] BLOCK_ID = 32'h534A_0100;
  localparam logic [31:0] WINDOW_RESET = 32'h0000_1000;
  localparam logic [31:0] WINDOW_LIMIT = 32'h4000_0000;
  localparam logic [7:0] MERGE_WAIT_RESET = 8'd4;

  logic        access;
  logic [9:0]  word;
  logic        id_hit;
  logic        status_hit;
  logic        cfg_hit;
  logic        counter_hit;
  logic        refused;
  logic [31:0] read_value;
  logic [31:0] status_value;
  logic        hreadyout_q;
  logic        hresp_q;
  logic [31:0] hrdata_q;
  logic        error_first_q;
  logic        snap_wait_q;
  logic [2:0]  snap_index_q;
  logic        write_q;
  logic [1:0]  write_index_q;
  logic [31:0] write_window;
  logic [31:0] window_q;
  logic [31:0] band_q;
  logic [31:0] seed_q;
  logic [7:0]  merge_wait_q;
  logic [31:0] window_next;
  logic [31:0] band_next;
  logic [31:0] seed_next;
  logic [7:0]  merge_wait_next;
  logic        unused_attributes;

  // Every access is taken as a single word access, whatever its size, burst or protection. NONSEQ and SEQ
  // are treated alike.
  assign unused_attributes = ^{hsize, hburst, hprot, haddr[1:0], htrans[0]};

  // ADDRESS DECODE
  assign access = hsel & hready & htrans[1];
  assign word = haddr[11:2];
  assign id_hit = (word == 10'h000);
  assign status_hit = (word == 10'h001);
  assign cfg_hit = (word[9:2] == 8'h01);
  assign counter_hit = (word[9:3] == 7'h08) & (word[2:0] != 3'd7);

  // Refusals while the core is in reset
  assign refused = fabric_core_in_reset & ((cfg_hit & hwrite) | (counter_hit & ~hwrite));

  // SHADOW REGISTERS
  // A read in the data phase of a write to the same register returns the new value.
  assign write_window = (hwdata > WINDOW_LIMIT) ? WINDOW_LIMIT : hwdata;
  assign window_next = (write_q && (write_index_q == 2'd0)) ? write_window : window_q;
  assign band_next = (write_q && (write_index_q == 2'd1)) ? hwdata : band_q;
  assign seed_next = (write_q && (write_index_q == 2'd2)) ? hwdata : seed_q;
  assign merge_wait_next = (write_q && (write_index_q == 2'd3)) ? hwdata[7:0] : merge_wait_q;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      window_q <= WINDOW_RESET;
      band_q <= 32'd0;
      seed_q <= 32'd0;
      merge_wait_q <= MERGE_WAIT_RESET;
    end else begin
      window_q <= window_next;
      band_q <= band_next;
      seed_q <= seed_next;
      merge_wait_q <= merge_wait_next;
    end
  end

  assign cfg_write_mask = write_q ? (4'b0001 << write_index_q) : 4'd0;
  assign shadow_window = window_q;
  assign shadow_band = band_q;
  assign shadow_seed = seed_q;
  assign shadow_merge_wait = merge_wait_q;

  // READ DATA
  assign status_value = {29'd0, fabric_bist_running, fabric_core_in_reset, cfg_pending | write_q};

  always_comb begin
    read_value = 32'd0;
    if (id_hit) begin
      read_value = BLOCK_ID;
    end else if (status_hit) begin
      read_value = status_value;
    end else if (cfg_hit) begin
      case (word[1:0])
        2'd0:    read_value = window_next;
        2'd1:    read_value = band_next;
        2'd2:    read_value = seed_next;
        default: read_value = {24'd0, merge_wait_next};
      endcase
    end
  end

  // TRANSFER CONTROL
  // An ERROR takes two cycles: hreadyout low with hresp high, then both high. The second cycle can carry
  // the next address phase.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
      hrdata_q <= 32'd0;
      error_first_q <= 1'b0;
      snap_wait_q <= 1'b0;
      write_q <= 1'b0;
      write_index_q <= 2'd0;
    end else if (error_first_q) begin
      error_first_q <= 1'b0;
      hreadyout_q <= 1'b1;
    end else if (snap_wait_q) begin
      if (snap_done) begin
        hrdata_q <= snap_data;
        hreadyout_q <= 1'b1;
        snap_wait_q <= 1'b0;
      end else if (fabric_core_in_reset) begin
        hresp_q <= 1'b1;
        error_first_q <= 1'b1;
        snap_wait_q <= 1'b0;
      end
    end else begin
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
      write_q <= 1'b0;
      if (access) begin
        if (refused) begin
          hreadyout_q <= 1'b0;
          hresp_q <= 1'b1;
          error_first_q <= 1'b1;
        end else if (hwrite) begin
          write_q <= cfg_hit;
          write_index_q <= word[1:0];
        end else if (counter_hit) begin
          hreadyout_q <= 1'b0;
          snap_wait_q <= 1'b1;
        end else begin
          hrdata_q <= read_value;
        end
      end
    end
  end

  // The index stays put while the read waits, because the core samples it across the clock crossing.
  always_ff @(posedge hclk) begin
    if (access && !hwrite && counter_hit && !refused && !error_first_q && !snap_wait_q) begin
      snap_index_q <= word[2:0];
    end
  end

  assign snap_wait = snap_wait_q;
  assign snap_index = snap_index_q;

  assign hreadyout = hreadyout_q;
  assign hresp = hresp_q;
  assign hrdata = hrdata_q;

  // ASSERTIONS
`ifndef SYNTHESIS
  // Power-up state, and the reset registers that feed this unit, are arbitrary until a reset has acted, so
  // the assertions start only once the reset has been low at a clock edge.
  logic reset_seen = 1'b0;

  always @(posedge hclk) begin
    if (hresetn === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  error_two_cycles: assert property (@(posedge hclk) disable iff (!reset_seen || hresetn !== 1'b1)
    hresp_q && !hreadyout_q |=> hresp_q && hreadyout_q);
`endif

endmodule
