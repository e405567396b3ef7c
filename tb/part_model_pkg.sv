package part_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  typedef logic [255:0] result_t;
  typedef result_t result_queue_t[$];

  localparam int BUCKETS = 128;

  // TUPLE FIELDS
  function automatic logic [31:0] tuple_key(logic [127:0] tuple);
    return tuple[31:0];
  endfunction

  function automatic logic [31:0] tuple_ts(logic [127:0] tuple);
    return tuple[63:32];
  endfunction

  function automatic logic [31:0] tuple_band(logic [127:0] tuple);
    return tuple[95:64];
  endfunction

  // RESULT LAYOUT
  function automatic result_t make_result(logic [127:0] probe, logic probe_stream, logic [127:0] stored);
    return probe_stream ? {probe, stored} : {stored, probe};
  endfunction

  class part_model;

    int unsigned lanes;
    int unsigned slots;              // per bucket and window
    logic [31:0] window;
    logic [31:0] band;

    // WINDOW STATE
    logic [127:0] entry [];          // index: (stream x BUCKETS + bucket) x slots + slot
    bit           valid [];
    bit           aged [];
    int unsigned  pointer [];        // index: stream x BUCKETS + bucket

    function new(int unsigned lanes = 8);
      this.lanes = lanes;
      slots = 2 * lanes;
      entry = new[2 * BUCKETS * slots];
      valid = new[2 * BUCKETS * slots];
      aged = new[2 * BUCKETS * slots];
      pointer = new[2 * BUCKETS];
      window = 32'h0000_1000;
      band = 32'h0;
      reset();
    endfunction

    function void set_cfg(logic [31:0] window, logic [31:0] band);
      this.window = window;
      this.band = band;
    endfunction

    // Entry data is kept over a reset, as in the SRAMs; only the flop state restarts.
    function void reset();
      foreach (valid[i]) begin
        valid[i] = 0;
        aged[i] = 0;
      end
      foreach (pointer[i]) begin
        pointer[i] = 0;
      end
    endfunction

    function void clear();
      foreach (valid[i]) begin
        valid[i] = 0;
      end
    endfunction

    function void tick();
      foreach (valid[i]) begin
        if (aged[i]) begin
          valid[i] = 0;
        end
        aged[i] = 1;
      end
    endfunction

    function int unsigned slot_index(bit stream, int unsigned bucket, int unsigned slot);
      return ((int'(stream) * BUCKETS + bucket) * slots) + slot;
    endfunction

    // MATCH RULE
    function bit slot_matches(logic [127:0] stored, logic [127:0] probe, logic [31:0] wm);
      logic [32:0] band_diff;
      logic [31:0] time_diff;
      logic [31:0] time_dist;
      logic [31:0] floor;
      logic [31:0] above_floor;

      if (tuple_key(stored) != tuple_key(probe)) begin
        return 0;
      end

      if (tuple_band(stored) > tuple_band(probe)) begin
        band_diff = {1'b0, tuple_band(stored)} - {1'b0, tuple_band(probe)};
      end else begin
        band_diff = {1'b0, tuple_band(probe)} - {1'b0, tuple_band(stored)};
      end
      if (band_diff > {1'b0, band}) begin
        return 0;
      end

      time_diff = tuple_ts(probe) - tuple_ts(stored);
      time_dist = time_diff[31] ? -time_diff : time_diff;
      if (time_dist > window) begin
        return 0;
      end

      floor = wm - window;
      above_floor = tuple_ts(stored) - floor;
      return !above_floor[31];
    endfunction

    // PROBE AND INSERT
    function result_queue_t process(logic [127:0] tuple, bit stream, int unsigned bucket, logic [31:0] wm);
      result_queue_t results;
      int unsigned index;
      int unsigned head;

      for (int unsigned slot = 0; slot < slots; slot++) begin
        index = slot_index(!stream, bucket, slot);
        if (valid[index] && slot_matches(entry[index], tuple, wm)) begin
          results.push_back(make_result(tuple, stream, entry[index]));
        end
      end

      head = int'(stream) * BUCKETS + bucket;
      index = slot_index(stream, bucket, pointer[head]);
      entry[index] = tuple;
      valid[index] = 1;
      aged[index] = 0;
      pointer[head] = (pointer[head] + 1) % slots;

      return results;
    endfunction

    function int unsigned valid_count(bit stream, int unsigned bucket);
      int unsigned count = 0;
      for (int unsigned slot = 0; slot < slots; slot++) begin
        count += valid[slot_index(stream, bucket, slot)];
      end
      return count;
    endfunction

  endclass

endpackage
