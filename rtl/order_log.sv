// Partition numbers of the dispatched tuples in sequence order, for the egress merge.
module order_log (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [1:0]      log_write,
  input  logic [1:0][1:0] log_write_part,
  output logic            log_ready,

  output logic [3:0]      log_head_valid,
  output logic [3:0][1:0] log_head_part,
  output logic [3:0][1:0] log_head_position,   // earlier heads of the same partition
  input  logic [2:0]      log_retire
);

  localparam int HEADS = 4;
  localparam int STORE = 64;

  // HEAD REGISTERS
  // The four oldest entries sit in fixed registers, so that the late retire count steers only them
  // and the store behind them moves by pointers.
  logic [HEADS-1:0][1:0]    head_part;
  logic [HEADS-1:0]         head_fill;       // thermometer
  logic [2:0]               head_count;
  logic [HEADS-1:0][1:0]    head_next;
  logic [HEADS-1:0]         head_fill_next;
  logic [HEADS-1:0][1:0]    head_position;
  logic [HEADS-1:0][1:0]    position_next;

  // STORE
  // The store is read as four banks by the entry number's low two bits, so that the four oldest entries
  // are one entry of each bank. Each bank keeps a one-hot row pointer that moves by at most one row a
  // cycle, and the read phase (the read pointer's low bits) orders the four bank outputs.
  localparam int BANKS = 4;
  localparam int ROWS = STORE / BANKS;

  logic [STORE-1:0][1:0]    store_part;
  logic [1:0]               read_phase;
  logic [BANKS-1:0][ROWS-1:0] bank_row;       // one-hot, oldest unread row of each bank
  logic [BANKS-1:0][1:0]    bank_oldest;
  logic [5:0]               store_write;
  logic [6:0]               store_count;
  logic [6:0]               used;            // heads and store together, kept apart from them for log_ready
  logic [HEADS-1:0][1:0]    store_oldest;

  // WRITES
  logic [1:0]               write_count;
  logic [2:0]               write_select;    // one-hot of the write count
  logic [1:0]               first_part;
  logic [1:0]               second_part;

  // REFILL
  logic [HEADS-1:0][1:0]    upcoming;        // oldest entries of the store, after the heads
  logic [2*HEADS-1:0][1:0]  candidate;       // heads followed by the upcoming entries
  logic [2:0]               head_empty;      // head registers not in use
  logic [2:0]               behind;          // store entries, saturated at 4
  logic [HEADS:0][2:0]      refill;          // entries moved into the heads, per retire count
  logic [HEADS:0][HEADS-1:0] fill_after;
  logic [HEADS:0]           retire_select;   // one-hot of the retire count
  logic [HEADS:0][BANKS-1:0] bank_taken_after; // per retire count, banks whose oldest entry is refilled
  logic [HEADS:0][1:0]      phase_after;
  logic [BANKS-1:0]         bank_taken;
  logic [1:0]               phase_next;
  logic [HEADS:0][2:0][6:0] store_count_after; // per retire count and write count
  logic [HEADS:0][2:0][6:0] used_after;
  logic [HEADS:0][2:0]      ready_after;
  logic                     ready_next;
  logic                     ready_q;
  logic [HEADS:0][HEADS-1:0][1:0] position_after;
  logic [6:0]               store_count_next;
  logic [6:0]               used_next;

  // WRITE ORDER
  assign write_count = 2'(log_write[0]) + 2'(log_write[1]);
  assign write_select = {&log_write, ^log_write, ~|log_write};
  assign first_part = log_write[0] ? log_write_part[0] : log_write_part[1];
  assign second_part = log_write_part[1];

  // STORE WRITE
  // Writes always enter the store and reach the heads a cycle later at the earliest, so that the late
  // dispatch decision stays off the head refill and the read pointer. The cycle is hidden, since a
  // tuple's completion record comes back from its partition many cycles after its dispatch.
  always_ff @(posedge clk) begin
    for (int i = 0; i < STORE; i++) begin
      if (write_count != 2'd0 && store_write == 6'(i)) begin
        store_part[i] <= first_part;
      end else if (write_count == 2'd2 && store_write + 6'd1 == 6'(i)) begin
        store_part[i] <= second_part;
      end
    end
  end

  // UPCOMING ENTRIES
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_oldest[b] = '0;
      for (int r = 0; r < ROWS; r++) begin
        bank_oldest[b] = bank_oldest[b] | (store_part[BANKS * r + b] & {2{bank_row[b][r]}});
      end
    end
  end

  always_comb begin
    for (int j = 0; j < HEADS; j++) begin
      store_oldest[j] = bank_oldest[2'(read_phase + 2'(j))];
      upcoming[j] = store_oldest[j];
    end
  end

  assign head_count = head_fill[3] ? 3'd4 : (head_fill[2] ? 3'd3 : (head_fill[1] ? 3'd2 : 3'(head_fill[0])));

  always_comb begin
    for (int c = 0; c < 2 * HEADS; c++) begin
      candidate[c] = upcoming[0];
      for (int h = 0; h <= HEADS; h++) begin
        if (head_count == 3'(h)) begin
          if (c < h) begin
            candidate[c] = head_part[c];
          end else if (c - h < HEADS) begin
            candidate[c] = upcoming[c - h];
          end
        end
      end
    end
  end

  // HEAD REFILL
  // Every outcome is worked out for each retire count before the count arrives, which then only selects.
  assign head_empty = 3'(HEADS) - head_count;
  assign behind = (store_count >= 7'd4) ? 3'd4 : 3'(store_count);

  always_comb begin
    for (int k = 0; k <= HEADS; k++) begin
      refill[k] = (head_empty + 3'(k) < behind) ? head_empty + 3'(k) : behind;
      phase_after[k] = read_phase + 2'(refill[k]);
      for (int b = 0; b < BANKS; b++) begin
        bank_taken_after[k][b] = 3'(2'(2'(b) - read_phase)) < refill[k];
      end
      for (int w = 0; w < 3; w++) begin
        store_count_after[k][w] = store_count + 7'(w) - 7'(refill[k]);
        used_after[k][w] = used + 7'(w) - 7'(k);
        ready_after[k][w] = used_after[k][w] <= 7'(HEADS + STORE - 2);
      end
      for (int i = 0; i < HEADS; i++) begin
        fill_after[k][i] = 4'(head_count) - 4'(k) + 4'(refill[k]) > 4'(i);
      end
    end
  end

  // HEAD POSITIONS
  // The egress merge finds each head's completion record behind those of the earlier heads of its partition.
  // That count is worked out here for every retire count and registered with the heads, to keep it off the
  // retire loop.
  always_comb begin
    for (int k = 0; k <= HEADS; k++) begin
      for (int i = 0; i < HEADS; i++) begin
        position_after[k][i] = 2'd0;
        for (int j = 0; j < i; j++) begin
          position_after[k][i] = position_after[k][i] + 2'(candidate[j + k] == candidate[i + k]);
        end
      end
    end
  end

  // SELECT BY RETIRE COUNT
  // The counts are worked out for every write count too, since the writes follow the late dispatch decision.
  always_comb begin
    for (int k = 0; k <= HEADS; k++) begin
      retire_select[k] = log_retire == 3'(k);
    end
  end

  always_comb begin
    head_fill_next = '0;
    bank_taken = '0;
    phase_next = '0;
    store_count_next = '0;
    used_next = '0;
    ready_next = 1'b0;
    head_next = '0;
    position_next = '0;
    for (int k = 0; k <= HEADS; k++) begin
      head_fill_next = head_fill_next | (fill_after[k] & {HEADS{retire_select[k]}});
      bank_taken = bank_taken | (bank_taken_after[k] & {BANKS{retire_select[k]}});
      phase_next = phase_next | (phase_after[k] & {2{retire_select[k]}});
      for (int w = 0; w < 3; w++) begin
        store_count_next = store_count_next | (store_count_after[k][w] & {7{retire_select[k] & write_select[w]}});
        used_next = used_next | (used_after[k][w] & {7{retire_select[k] & write_select[w]}});
        ready_next = ready_next | (ready_after[k][w] & retire_select[k] & write_select[w]);
      end
      for (int i = 0; i < HEADS; i++) begin
        head_next[i] = head_next[i] | (candidate[i + k] & {2{retire_select[k]}});
        position_next[i] = position_next[i] | (position_after[k][i] & {2{retire_select[k]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    head_part <= head_next;
    head_position <= position_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_fill <= '0;
      read_phase <= '0;
      bank_row <= {BANKS{ROWS'(1)}};
      store_write <= '0;
      store_count <= '0;
      used <= '0;
      ready_q <= 1'b1;
    end else begin
      head_fill <= head_fill_next;
      read_phase <= phase_next;
      for (int b = 0; b < BANKS; b++) begin
        if (bank_taken[b]) begin
          bank_row[b] <= {bank_row[b][ROWS-2:0], bank_row[b][ROWS-1]};
        end
      end
      store_write <= store_write + 6'(write_count);
      store_count <= store_count_next;
      used <= used_next;
      ready_q <= ready_next;
    end
  end

  // Registered from the next count, so that the dispatch decision starts from a flop.
  assign log_ready = ready_q;
  assign log_head_valid = head_fill;
  assign log_head_part = head_part;
  assign log_head_position = head_position;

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

  retire_within_heads: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    (log_retire <= 3'd4) && ((log_retire == 3'd0) || head_fill[2'(log_retire - 3'd1)]));

  no_write_when_full: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    !(log_write != 2'b00 && !log_ready));

  used_matches_heads_and_store: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    used == 7'(head_count) + store_count);

  store_short_behind_open_heads: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    !head_fill[HEADS-1] |-> (store_count <= 7'd2));
`endif

endmodule
