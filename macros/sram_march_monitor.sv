// Read fault and March C- check at the port of an SRAM simulation model.
module sram_march_monitor #(
  parameter int ROWS = 256,
  parameter int ADDRESS_BITS = 8,
  parameter int WIDTH = 128,
  parameter int SEQUENCE = ROWS,      // addresses of the BIST sequence that drives the macro
  parameter int DRAIN = 4,            // cycles after the last read in which no operation may follow
  parameter int ABORT_GAP = 6         // cycles from a stopped March's last operation to the next, at least
) (
  input  logic                    clk,
  input  logic                    read,
  input  logic [ADDRESS_BITS-1:0] read_address,
  input  logic                    write,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [WIDTH-1:0]        write_data,
  output logic                    fault             // read data bit 0 stuck at 1
);

  localparam int MAX_FAULTS = 32;
  localparam int SEARCH = 0;
  localparam int ELEMENTS = 1;
  localparam int DRAINING = 2;

  string                 where;
  logic [MAX_FAULTS-1:0] fault_match;
  int                    fault_entries;
  int                    marches;            // Marches begun, counted when up(w0) is complete

  int                    cycle;
  int                    last_op_cycle;
  int                    phase;
  logic [ROWS-1:0]       zero_written;
  int                    run_length;
  bit                    run_in_order;
  int                    run_start;
  int                    run_last;
  int                    march_start;        // cycle of the write of row 0 in up(w0)
  int                    element;
  int                    step;
  bit                    second_op;

  function automatic bit path_has(string path, string text);
    if (text.len() == 0) begin
      return 1'b0;
    end
    for (int start = 0; start + text.len() <= path.len(); start++) begin
      if (path.substr(start, start + text.len() - 1) == text) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // FAULT INJECTION
  // +sram_fault=TEXT makes the read data of every model whose instance path contains TEXT stick at 1 in
  // bit 0, at all times. A comma-separated list moves the fault from March to March instead: entry k holds
  // from the k-th March's first read to its last, an empty entry leaves that March without a fault, and
  // functional reads see none.
  initial begin
    string list;
    string path;
    int from;
    fault_match = '0;
    fault_entries = 0;
    path = $sformatf("%m");
    where = path;
    if ($value$plusargs("sram_fault=%s", list)) begin
      from = 0;
      for (int i = 0; i <= list.len(); i++) begin
        if (i == list.len() || list.getc(i) == ",") begin
          if (fault_entries < MAX_FAULTS) begin
            fault_match[fault_entries] = path_has(path, list.substr(from, i - 1));
            fault_entries++;
          end
          from = i + 1;
        end
      end
    end
    fault = (fault_entries == 1) && fault_match[0];
  end

  function automatic logic fault_now(int begun, bit in_march, int entries, logic [MAX_FAULTS-1:0] match);
    if (entries == 1) begin
      return match[0];
    end
    return in_march && (begun >= 1) && (begun <= entries) && match[begun - 1];
  endfunction

  // MARCH C- CHECK
  // A March is recognized when up(w0) has written zeros to every row, each once, in consecutive cycles and
  // with no other operation between. From there every operation must be the next one of up(r0,w1),
  // up(r1,w0), down(r0,w1), down(r1,w0) and up(r0), in its own cycle of the sequence: read or write,
  // address, and the bit written to the whole word. A macro with fewer rows than the sequence takes the
  // first ROWS addresses of an up element and the last ROWS of a down element, and idles for the rest.
  // A March that stops was aborted if the macro's next operation comes ABORT_GAP or more cycles after its
  // last one, since an abort holds the logic behind the macro in reset for longer, and a partition's
  // bist_start stays low for at least 4 cycles before a new run. An operation off the sequence after a
  // shorter gap is a fault of the March.
  initial begin
    marches = 0;
    cycle = 0;
    last_op_cycle = 0;
    phase = SEARCH;
    zero_written = '0;
    run_length = 0;
    run_in_order = 1'b1;
    run_start = 0;
    run_last = 0;
    march_start = 0;
    element = 1;
    step = 0;
    second_op = 1'b0;
  end

  function automatic bit descending();
    return (element == 3) || (element == 4);
  endfunction

  function automatic int expected_address();
    return descending() ? ROWS - 1 - step : step;
  endfunction

  function automatic bit expected_write();
    return (element != 5) && second_op;
  endfunction

  function automatic logic written_bit();
    return (element == 1) || (element == 3);
  endfunction

  // Cycle of the expected operation, from the start of up(w0)
  function automatic int due_cycle();
    int element_start;
    int position;
    element_start = (2 * element - 1) * SEQUENCE;
    position = descending() ? SEQUENCE - ROWS + step : step;
    if (element == 5) begin
      return march_start + element_start + position;
    end
    return march_start + element_start + 2 * position + int'(second_op);
  endfunction

  function automatic string describe(bit is_write, int address, logic [WIDTH-1:0] data);
    if (!is_write) begin
      return $sformatf("read of row %0d", address);
    end else if (data === '0) begin
      return $sformatf("write of 0s to row %0d", address);
    end else if (data === '1) begin
      return $sformatf("write of 1s to row %0d", address);
    end
    return $sformatf("write of mixed data to row %0d", address);
  endfunction

  function automatic void restart_search();
    zero_written = '0;
    run_length = 0;
    run_in_order = 1'b1;
  endfunction

  // A zero write that does not follow the previous one in the next cycle starts a new run, so that stray
  // writes ahead of a run, such as those of power-up state, do not count towards it.
  function automatic void search(bit is_write, int address, logic [WIDTH-1:0] data);
    bit zero_write;
    zero_write = is_write && (data === '0);
    if ((run_length != 0) && (!zero_write || zero_written[address] || (cycle != run_last + 1))) begin
      restart_search();
    end
    if (!zero_write) begin
      return;
    end
    if (run_length == 0) begin
      run_start = cycle;
    end
    zero_written[address] = 1'b1;
    run_last = cycle;
    if (address != run_length) begin
      run_in_order = 1'b0;
    end
    run_length++;
    if (run_length == ROWS) begin
      marches++;
      if (run_in_order) begin
        phase = ELEMENTS;
        march_start = run_start;
        element = 1;
        step = 0;
        second_op = 1'b0;
      end else begin
        $error("%s: up(w0) wrote zeros to every row, but not in order from row 0 upwards", where);
      end
      restart_search();
    end
  endfunction

  function automatic void advance();
    if ((element != 5) && !second_op) begin
      second_op = 1'b1;
    end else begin
      second_op = 1'b0;
      step++;
      if (step == ROWS) begin
        step = 0;
        if (element == 5) begin
          phase = DRAINING;
        end else begin
          element++;
        end
      end
    end
  endfunction

  function automatic void take(bit is_write, int address, logic [WIDTH-1:0] data);
    int gap;
    int due;
    gap = cycle - last_op_cycle;
    last_op_cycle = cycle;

    if (phase == ELEMENTS) begin
      due = due_cycle();
      if ((cycle == due) && (is_write == expected_write()) && (address == expected_address())
          && (!is_write || (data === {WIDTH{written_bit()}}))) begin
        advance();
        return;
      end
      if ((gap < ABORT_GAP) && (cycle == due)) begin
        $error("%s: %s in element %0d of March C-, expected %s", where, describe(is_write, address, data), element,
               describe(expected_write(), expected_address(), {WIDTH{written_bit()}}));
      end else if (gap < ABORT_GAP) begin
        $error("%s: %s in element %0d of March C-, %0d cycles after the operation before, expected %s in cycle %0d",
               where, describe(is_write, address, data), element, gap,
               describe(expected_write(), expected_address(), {WIDTH{written_bit()}}), due - cycle + gap);
      end
      phase = SEARCH;
    end else if (phase == DRAINING) begin
      if (gap <= DRAIN) begin
        $error("%s: %s in cycle %0d after the last read of March C-", where, describe(is_write, address, data), gap);
      end
      phase = SEARCH;
    end

    search(is_write, address, data);
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (read === 1'b1) begin
      take(1'b0, int'(read_address), '0);
    end
    if (write === 1'b1) begin
      take(1'b1, int'(write_address), write_data);
    end
    fault <= fault_now(marches, (phase == ELEMENTS) && (cycle + 1 <= due_cycle()), fault_entries, fault_match);
  end

endmodule
