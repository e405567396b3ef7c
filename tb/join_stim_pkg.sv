package join_stim_pkg;

  import join_model_pkg::*;

  typedef logic [127:0] tuple_queue_t[$];

  typedef struct {
    logic [31:0] key;
    bit          stream;            // side that inserts
    int          wanted;            // inserts before the probe
    int          inserted;
    logic [31:0] band;
  } plan_t;

  // Fresh keys sorted by partition under one seed, never handed out twice.
  class key_source;

    logic [31:0] seed;
    int unsigned counter;
    logic [31:0] spare [4][$];

    function new(logic [31:0] seed = 0, int unsigned start = 1);
      this.seed = seed;
      counter = start;
    endfunction

    function logic [31:0] fresh(logic [1:0] partition);
      logic [31:0] key;
      while (spare[partition].size() == 0) begin
        key = counter * 32'h9E37_79B1 + 32'h0101_0101;
        counter++;
        spare[key_partition(key, seed)].push_back(key);
      end
      return spare[partition].pop_front();
    endfunction

    function logic [31:0] any();
      return fresh(2'($urandom_range(0, 3)));
    endfunction

  endclass

  // SUSTAINED WORKLOAD
  // Merged order is the timestamp order, every group of four merged tuples covers the four
  // partitions once, and the streams alternate in runs of three to five.
  class workload;

    tuple_queue_t r_tuples;
    tuple_queue_t s_tuples;
    int planned_results;
    int adjacent_pairs;
    int plan_sizes [int];

    function void build(int count, logic [31:0] ts_base, logic [31:0] seed, int payload_base);
      bit stream [];
      logic [1:0] partition [];
      bit adjacent_first [];
      logic [31:0] key [];
      logic [31:0] band [];
      key_source keys;
      plan_t plans [4][$];
      int made;
      int r_count;
      int s_count;
      int length;
      bit side;

      stream = new[count];
      partition = new[count];
      adjacent_first = new[count];
      key = new[count];
      band = new[count];
      keys = new(seed, payload_base + 7);
      planned_results = 0;
      adjacent_pairs = 0;

      // Stream runs
      made = 0;
      r_count = 0;
      s_count = 0;
      side = $urandom_range(0, 1);
      while (made < count) begin
        if (side == 0) length = (r_count - s_count > 2) ? 3 : $urandom_range(3, 5);
        else length = (s_count - r_count > 2) ? 3 : (r_count - s_count > 2) ? 5 : $urandom_range(3, 5);
        for (int i = 0; i < length && made < count; i++) begin
          stream[made] = side;
          if (side) s_count++;
          else r_count++;
          made++;
        end
        side = !side;
      end

      // Partition groups
      for (int group = 0; group < count / 4; group++) begin
        logic [1:0] order [$];
        int first;
        order = '{0, 1, 2, 3};
        order.shuffle();
        first = 4 * group;
        if (group > 0 && stream[first - 1] != stream[first] && $urandom_range(0, 99) < 30) begin
          for (int i = 1; i < 4; i++) begin
            if (order[i] == partition[first - 1]) begin
              order[i] = order[0];
              order[0] = partition[first - 1];
            end
          end
          adjacent_first[first - 1] = 1;
        end
        for (int i = 0; i < 4; i++) partition[first + i] = order[i];
      end
      for (int i = (count / 4) * 4; i < count; i++) partition[i] = 2'($urandom_range(0, 3));

      // Keys and planned matches
      for (int i = 0; i < count; i++) begin
        logic [1:0] p;
        bit done;
        p = partition[i];
        band[i] = $urandom_range(0, 15);
        done = 0;

        if (i > 0 && adjacent_first[i - 1]) begin
          key[i] = key[i - 1];
          band[i] = band[i - 1];
          planned_results++;
          adjacent_pairs++;
          done = 1;
        end else if (adjacent_first[i]) begin
          key[i] = keys.fresh(p);
          done = 1;
        end

        // Close a full plan from the other side
        for (int k = 0; k < plans[p].size() && !done; k++) begin
          if (plans[p][k].stream != stream[i] && plans[p][k].inserted == plans[p][k].wanted) begin
            key[i] = plans[p][k].key;
            band[i] = plans[p][k].band;
            planned_results += plans[p][k].wanted;
            plan_sizes[plans[p][k].wanted]++;
            plans[p].delete(k);
            done = 1;
          end
        end

        // Grow an open plan of this side
        for (int k = 0; k < plans[p].size() && !done; k++) begin
          if (plans[p][k].stream == stream[i] && plans[p][k].inserted < plans[p][k].wanted &&
              $urandom_range(0, 99) < 80) begin
            key[i] = plans[p][k].key;
            band[i] = plans[p][k].band;
            plans[p][k].inserted++;
            done = 1;
          end
        end

        // Open a new plan while the match rate stays low
        if (!done && plans[p].size() < 3 && planned_results * 10 < i * 3 && $urandom_range(0, 99) < 25) begin
          plan_t plan;
          int pick;
          pick = $urandom_range(0, 99);
          plan.wanted = (pick < 45) ? 1 : (pick < 65) ? 2 : (pick < 85) ? 3 : (pick < 93) ? 4 + $urandom_range(0, 8) : 16;
          plan.key = keys.fresh(p);
          plan.stream = stream[i];
          plan.inserted = 1;
          plan.band = band[i];
          plans[p].push_back(plan);
          key[i] = plan.key;
          done = 1;
        end

        if (!done) key[i] = keys.fresh(p);
      end

      r_tuples.delete();
      s_tuples.delete();
      for (int i = 0; i < count; i++) begin
        logic [127:0] tuple;
        tuple = make_tuple(key[i], ts_base + i, band[i], payload_base + i);
        if (stream[i]) s_tuples.push_back(tuple);
        else r_tuples.push_back(tuple);
      end
    endfunction

  endclass

  // UNIFORM KEYS
  // Keys come from a pool, so some repeat inside the window and match.
  function automatic void uniform_streams(int count, logic [31:0] ts_base, int pool, int payload_base,
                                          ref tuple_queue_t r_tuples, ref tuple_queue_t s_tuples);
    int r_count;
    int s_count;
    bit side;
    int length;
    int made;
    r_tuples.delete();
    s_tuples.delete();
    r_count = 0;
    s_count = 0;
    made = 0;
    side = 0;
    while (made < count) begin
      length = $urandom_range(1, 5);
      if (side == 0 && r_count - s_count > 3) length = 1;
      if (side == 1 && s_count - r_count > 3) length = 1;
      for (int i = 0; i < length && made < count; i++) begin
        logic [127:0] tuple;
        tuple = make_tuple(32'h7000_0000 + $urandom_range(0, pool - 1), ts_base + made, $urandom_range(0, 3),
                           payload_base + made);
        if (side) begin
          s_tuples.push_back(tuple);
          s_count++;
        end else begin
          r_tuples.push_back(tuple);
          r_count++;
        end
        made++;
      end
      side = !side;
    end
  endfunction

endpackage
