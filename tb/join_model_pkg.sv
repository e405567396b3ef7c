package join_model_pkg;

  import join_pkg::*;
  import part_model_pkg::*;

  localparam int MODEL_LANES = 8;
  localparam logic [31:0] WINDOW_RESET = 32'h0000_1000;
  localparam logic [31:0] WINDOW_LIMIT = 32'h4000_0000;
  localparam logic [7:0] MERGE_WAIT_RESET = 8'd4;

  // Cycles from an input handshake until the tuple can be merged
  localparam int INGRESS_CYCLES = 2;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_WINDOW = 12'h010;
  localparam logic [11:0] ADDR_BAND = 12'h014;
  localparam logic [11:0] ADDR_SEED = 12'h018;
  localparam logic [11:0] ADDR_MERGE_WAIT = 12'h01C;
  localparam logic [11:0] ADDR_CNT_IN_R = 12'h100;
  localparam logic [11:0] ADDR_CNT_IN_S = 12'h104;
  localparam logic [11:0] ADDR_CNT_RESULTS = 12'h108;
  localparam logic [11:0] ADDR_CNT_LATE = 12'h10C;
  localparam logic [11:0] ADDR_WATERMARK = 12'h110;
  localparam logic [11:0] ADDR_CNT_STALL = 12'h114;
  localparam logic [11:0] ADDR_CNT_PASS = 12'h118;

  localparam logic [31:0] ID_VALUE = 32'h534A_0100;

  // ARRIVALS AND RESULTS
  typedef struct {
    logic [127:0] tuple;
    bit           stream;
    int           index;            // handshake number within its stream
    longint       cycle;            // core cycle of the input handshake
  } arrival_t;

  typedef struct {
    result_t      data;
    bit           stream;           // probing tuple
    int           index;
    longint       cycle;
  } expected_t;

  typedef struct {
    arrival_t     arrival;
    logic [31:0]  watermark;
    bit           late;
    logic [1:0]   partition;
    logic [6:0]   bucket;
    int           results;
  } merged_t;

  typedef arrival_t arrival_queue_t[$];

  // HASH
  function automatic logic [31:0] key_hash(logic [31:0] key, logic [31:0] seed);
    logic [31:0] h0;
    logic [31:0] h1;
    logic [31:0] h2;
    h0 = key ^ seed;
    h1 = h0 ^ (h0 >> 16);
    h2 = h1 ^ (h1 >> 7) ^ (h1 >> 13);
    return h2;
  endfunction

  function automatic logic [1:0] key_partition(logic [31:0] key, logic [31:0] seed);
    logic [31:0] hash;
    hash = key_hash(key, seed);
    return hash[1:0];
  endfunction

  function automatic logic [6:0] key_bucket(logic [31:0] key, logic [31:0] seed);
    logic [31:0] hash;
    hash = key_hash(key, seed);
    return hash[8:2];
  endfunction

  function automatic logic [127:0] make_tuple(logic [31:0] key, logic [31:0] ts, logic [31:0] band,
                                              logic [31:0] payload);
    return {payload, band, ts, key};
  endfunction

  function automatic logic [31:0] clip_window(logic [31:0] value);
    return (value > WINDOW_LIMIT) ? WINDOW_LIMIT : value;
  endfunction

  class join_model;

    // CONFIGURATION IN USE
    logic [31:0] window;
    logic [31:0] band;
    logic [31:0] seed;
    logic [7:0]  merge_wait;

    // MERGE STATE
    logic [31:0] watermark;
    longint      last_handshake [2];
    bit          seen_handshake [2];
    int          late_count;
    int          tick_count;
    longint      refusals [2][$];       // cycles in which an offered tuple was refused

    part_model   part [PARTS];
    expected_t   expected [$];
    merged_t     merged [$];

    function new();
      foreach (part[p]) begin
        part[p] = new(MODEL_LANES);
      end
      reset_core();
    endfunction

    function void reset_core();
      window = WINDOW_RESET;
      band = 32'h0;
      seed = 32'h0;
      merge_wait = MERGE_WAIT_RESET;
      late_count = 0;
      tick_count = 0;
      reset_datapath();
    endfunction

    // BIST and rst_n both restart the datapath; only rst_n restores the configuration.
    function void reset_datapath();
      watermark = 32'h0;
      seen_handshake[0] = 0;
      seen_handshake[1] = 0;
      foreach (part[p]) begin
        part[p].reset();
        part[p].set_cfg(window, band);
      end
    endfunction

    function void write_config(logic [11:0] addr, logic [31:0] value);
      case (addr)
        ADDR_WINDOW: window = clip_window(value);
        ADDR_BAND: band = value;
        ADDR_SEED: begin
          if (value != seed) begin
            foreach (part[p]) part[p].clear();
          end
          seed = value;
        end
        ADDR_MERGE_WAIT: merge_wait = value[7:0];
        default: ;
      endcase
      foreach (part[p]) begin
        part[p].set_cfg(window, band);
      end
    endfunction

    // A refused offer means the stream's buffer may still hold tuples, so it blocks the lone rule.
    function void refuse(bit stream, longint cycle);
      refusals[stream].push_back(cycle);
    endfunction

    function bit is_late(logic [31:0] ts);
      return ts_before(ts, watermark);
    endfunction

    // TUPLE PROCESSING
    function void process(arrival_t arrival, bit late);
      merged_t entry;
      result_queue_t results;
      logic [31:0] previous;

      previous = watermark;
      if (!late) begin
        watermark = ts_max(watermark, arrival.tuple[63:32]);
      end

      // Epoch tick goes ahead of the tuple that moved the watermark into a new quarter
      if (previous[31:30] != watermark[31:30]) begin
        foreach (part[p]) part[p].tick();
        tick_count++;
      end

      entry.arrival = arrival;
      entry.watermark = watermark;
      entry.late = late;
      entry.partition = key_partition(arrival.tuple[31:0], seed);
      entry.bucket = key_bucket(arrival.tuple[31:0], seed);

      results = part[entry.partition].process(arrival.tuple, arrival.stream, entry.bucket, watermark);
      entry.results = results.size();
      foreach (results[i]) begin
        expected.push_back('{data: results[i], stream: arrival.stream, index: arrival.index,
                             cycle: arrival.cycle});
      end
      merged.push_back(entry);
      if (late) begin
        late_count++;
      end

    endfunction

    // TIMED MERGE
    // Both queues hold handshakes in cycle order. The lone-stream rule needs the other stream
    // empty and idle for merge_wait cycles, so the handshake cycles decide the order only there.
    function void merge_batch(arrival_t r [$], arrival_t s [$]);
      int next [2];
      longint now;
      arrival_t head [2];
      bit ready [2];
      bit present [2];
      bit late [2];
      int pick;
      int refused_from [2];
      bit quiet [2];

      next[0] = 0;
      next[1] = 0;
      refused_from[0] = 0;
      refused_from[1] = 0;
      if (r.size() == 0 && s.size() == 0) begin
        refusals[0].delete();
        refusals[1].delete();
        return;
      end
      now = (r.size() == 0) ? s[0].cycle : (s.size() == 0) ? r[0].cycle
          : (r[0].cycle < s[0].cycle ? r[0].cycle : s[0].cycle);

      while (next[0] < r.size() || next[1] < s.size()) begin
        for (int x = 0; x < 2; x++) begin
          while (refused_from[x] < refusals[x].size() && refusals[x][refused_from[x]] <= now - merge_wait) begin
            refused_from[x]++;
          end
          quiet[x] = !(refused_from[x] < refusals[x].size() && refusals[x][refused_from[x]] <= now);
        end
        for (int lane = 0; lane < 2; lane++) begin
          for (int x = 0; x < 2; x++) begin
            int size;
            size = x ? s.size() : r.size();
            ready[x] = 0;
            present[x] = 0;
            if (next[x] < size) begin
              head[x] = x ? s[next[x]] : r[next[x]];
              present[x] = head[x].cycle <= now;
              ready[x] = head[x].cycle + INGRESS_CYCLES <= now;
              late[x] = is_late(head[x].tuple[63:32]);
            end
          end

          pick = -1;
          if (ready[0] && ready[1]) begin
            if (late[0]) pick = 0;
            else if (late[1]) pick = 1;
            else pick = ts_before(head[1].tuple[63:32], head[0].tuple[63:32]) ? 1 : 0;
          end else begin
            for (int x = 0; x < 2; x++) begin
              if (ready[x] && !ready[1 - x]) begin
                if (late[x]) pick = x;
                else if (!present[1 - x] && quiet[1 - x] && (!seen_handshake[1 - x] ||
                         now - last_handshake[1 - x] >= merge_wait)) pick = x;
              end
            end
          end
          if (pick < 0) break;

          process(head[pick], late[pick]);
          seen_handshake[pick] = 1;
          last_handshake[pick] = head[pick].cycle;
          next[pick]++;
        end
        now++;
      end
      refusals[0].delete();
      refusals[1].delete();
    endfunction

    // Deep copy, so that two outcomes of one uncertain write can be followed side by side
    function join_model copy();
      join_model other;
      other = new();
      other.window = window;
      other.band = band;
      other.seed = seed;
      other.merge_wait = merge_wait;
      other.watermark = watermark;
      other.last_handshake = last_handshake;
      other.seen_handshake = seen_handshake;
      other.late_count = late_count;
      other.tick_count = tick_count;
      other.expected = expected;
      other.refusals = refusals;
      other.merged = merged;
      foreach (part[p]) begin
        other.part[p].set_cfg(part[p].window, part[p].band);
        other.part[p].entry = part[p].entry;
        other.part[p].valid = part[p].valid;
        other.part[p].aged = part[p].aged;
        other.part[p].pointer = part[p].pointer;
      end
      return other;
    endfunction

  endclass

endpackage
