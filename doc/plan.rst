==================================
Stream-join engine: specification
==================================

Design
======

The engine joins two tuple streams, R and S, by key, within a sliding time
window and a band on a second attribute. Tuples arrive on two 128-bit
AXI4-Stream inputs at up to one per stream per cycle of the 1.5625 GHz core
clock (640 ps). The top merges both streams in timestamp order, numbers every
tuple, hashes its key to one of four join partitions and merges the
partitions' results back in sequence order onto one 256-bit AXI4-Stream
output. A partition keeps one window per stream, probes the opposite window
for each tuple and then inserts the tuple into its own window. A 512-bit bus
of the neighbouring parser and DMA units crosses the top through three
registers. Configuration and counters are reached over a 32-bit AHB-Lite port
on the fabric clock, and test over a TAP. The accelerator carries two engines,
so everything here is instantiated twice at chip level.

The ports, registers, formats and ordering rules are given in the interface
specification.

Levels and instances
--------------------

The engine is hardened as one top and four copies of one partition.

.. list-table::
   :header-rows: 1
   :widths: 14 16 34 14 22

   * - Level
     - Module
     - Instances
     - Planned cells
     - Macros
   * - partition
     - ``join_partition``
     - ``u_partition_0`` (NW, R0), ``u_partition_1`` (NE, MY),
       ``u_partition_2`` (SW, MX), ``u_partition_3`` (SE, R180)
     - 65,000 each
     - 16 ``fakeram_256x128``, 4 ``fakeregfile_64x64``
   * - top
     - ``join_engine``
     - one
     - 30,000 of its own
     - 8 ``fakeregfile_128x64``

Hash bits ``[1:0]`` select the partition with the same index. The module and
instance names above are used unchanged in the RTL, the design
configurations, the constraints, the layout scripts and the sign-off
configurations.

Sizing parameter
----------------

``LANES`` is the number of lanes per window and the only sizing parameter
(default 8, accepted 4 to 10). A lane holds one 256x128 SRAM per stream, and a
window of 128 buckets keeps ``2 x LANES`` slots per bucket, so a partition
holds 256 entries per lane per stream. Throughput does not depend on
``LANES``, because a tuple takes one two-cycle slot whatever the lane count.
Latency does not depend on it either.

From the requirements, the engine is about a third smaller at 4 lanes than
at 8 (about 193,000 against 290,000 cells), so one lane costs about 6,000
cells in each partition. The rule for the first synthesis is:

* ``LANES`` stays at 8 while the partition's cell count is within one lane's
  worth (about 6,000 cells) of 65,000;
* otherwise it moves to the value in 4 to 10 whose count comes nearest to
  65,000, and the macro count, floorplan and BIST numbering follow it;
* a remaining difference changes the planned size and never the function.

The first synthesis at full size, at the slow corner with low-threshold
cells and every register kept, gave these counts.

.. list-table::
   :header-rows: 1
   :widths: 30 12 16 14 28

   * - Level
     - ``LANES``
     - Cells
     - Registers
     - Cell area (um2)
   * - ``join_partition``
     - 8
     - 52,153
     - 17,119
     - 8,550
   * - ``join_partition``
     - 6
     - 42,759
     - 13,875
     -
   * - ``join_partition``
     - 10
     - 62,639
     - 20,619
     -
   * - ``join_engine``, own cells
     -
     - 42,176
     - 17,418
     - 7,654

One lane costs about 5,200 synthesized cells. The requirements' 65,000 per
partition counts placed cells, which add about 8,600 taps and the repair and
clock buffers to the synthesized count. That brings the partition at 8 lanes
to about 61,000 before repair, within one lane of 65,000, so ``LANES`` stays
at 8, and the 88 macros and the BIST numbering below hold.

Read on synthesized cells alone, the rule would have moved ``LANES`` to 10
(62,639 cells against 52,153 at 8). We kept 8 because the requirements' 65,000
and 290,000 count placed cells and their 88 macros hold only at 8 lanes. Since
then the partition has grown to 67,438 synthesized cells, mainly for the
six-entry match buffer and the timing work, which is within one lane of 65,000
on the synthesized count. Placed, with taps and repair buffers, it is about
84,000 cells, about 29% above the requirements' estimate. The function does not
depend on this, and the outline below is sized from the real areas.

The top has about 12,000 more cells than planned. Most of them are registers
of the egress merge (5,316, for its four result FIFOs and the partitions'
input registers) and of dispatch (3,432). The top's logic regions are sized
from this count below.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 12 12 26 50

   * - Clock
     - Port
     - Period
     - Domain
   * - core
     - ``clk``
     - 640 ps
     - datapath, passing bus, partitions, counters, BIST
   * - fabric
     - ``hclk``
     - 1000 ps, asynchronous to ``clk``
     - AHB-Lite slave and configuration shadow registers
   * - test
     - ``tck``
     - 20 ns, asynchronous to both
     - TAP
   * - scan
     - ``clk`` and ``hclk``
     - 5 ns in shift
     - every scanned register

The four modes each have their own constraints. Every mode is timed at SS
(0.63 V, 100 C) and FF, with 5% on-chip variation, a setup uncertainty of 3%
of each period and a hold uncertainty of 8 ps.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Mode
     - Clocks
     - Held by case analysis
   * - ``func``
     - clk 640, hclk 1000, tck 20,000 ps
     - ``test_mode`` = 0, ``scan_en`` = 0, BIST idle
   * - ``shift``
     - clk and hclk 5,000 ps, tck 20,000 ps
     - ``test_mode`` = 1, ``scan_en`` = 1
   * - ``capture``
     - clk 640, hclk 1000, tck 20,000 ps
     - ``test_mode`` = 1, ``scan_en`` = 0
   * - ``mbist``
     - clk 640, hclk 1000, tck 20,000 ps
     - ``test_mode`` = 0, ``scan_en`` = 0, BIST running

``test_mode`` is decoded from the TAP's instruction register, so it is an
inner pin in the constraints. Capture is at speed.

Resets
======

There are three resets, all active low. A reset of one domain leaves the
other domains running, and no port accepts a transfer while the logic behind
it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 12 14 38 36

   * - Reset
     - Domain
     - Handling
     - Minimum length
   * - ``rst_n``
     - core
     - asynchronous at the pin, two-flop synchronizer and one more register in ``rst_ctrl``
       (bypassed by ``test_mode``), then synchronous in every core register
     - 16 ``clk`` cycles with ``clk`` running
   * - ``hresetn``
     - fabric
     - released synchronously to ``hclk`` by the system, used directly as the
       synchronous reset of the fabric registers
     - 8 ``hclk`` cycles with ``hclk`` running
   * - ``trst_n``
     - TAP
     - asynchronous clear of the TAP registers
     - 2 ``tck`` periods (40 ns), ``tck`` may be stopped

The core registers have a synchronous reset because no ASAP7 scan flop has an
asynchronous one. Under ``test_mode`` the reset pin drives the core directly,
so that scan controls the reset. That selection (``reset_mux``, one for each
copy of the synchronized reset) is built from an inverter and an AO22 cell,
because synthesis had written a plain multiplexer with a redundant term that
passed the pin with ``test_mode`` low. Only control state is reset: valid
bits, pointers, credit counters, state machines and counters. Wide data
registers and SRAM contents are not.

Core reset alone
----------------

``rst_n`` empties the engine. The ingress and egress buffers, the merge, the
dispatch queues, the order log, the partitions' queues and windows (their
valid bits), the counters, the watermark and the used configuration return to
their reset values, and a running BIST stops. The fabric side keeps its shadow
registers, so the values read back over AHB stay as written, but the engine
uses the reset values until software writes the registers again. AHB accesses
that need the core get ERROR while it is in reset (``STATUS.core_in_reset``
shows it).

The synchronizer has one output stage. Two registers behind it sample that
stage at the same edge and drive the core through their own ``reset_mux``
cells: one in the centre, which gives ``core_rst_n``, and one placed at the
west edge (``west_rst_q``), which gives ``core_rst_west_n`` to the west stage
of the passing bus, about 350 um away. That copy sits at the west edge because
``pass_w_ready`` is the AND of a register and the reset, and 350 um of reset
wire did not fit in the port's budget. The path from the synchronizer to the
west copy is an ordinary one-cycle path, so both copies carry the same value
in every cycle and the reset timing at the ports is that of a single copy.

``core_rst_n`` goes to the middle and east stages of the passing bus, the
counters, the BIST controller and the core side of ``cfg_sync``. It is then
distributed as ``dp_rst_n`` one register later to the top's datapath, and as
``part_rst_n[3:0]`` two registers after that to the partitions, one copy per
partition. Counted in ``clk`` edges that see ``rst_n`` low, ``core_rst_n`` falls after
the third, ``dp_rst_n`` after the fourth, the partition pins after the sixth
and the partitions' registered reset after the seventh.
``dp_rst_n`` is held low for at least 8 cycles after ``core_rst_n`` rises or
BIST stops. The partitions enter reset three cycles after the top's datapath
(two stages in the top and one inside the partition), and a credit or result
that they send in between must have left the boundary registers before
dispatch and the egress merge restart. Without the hold, a one-cycle reset
left the top one credit over. The partitions also leave reset three cycles
after the datapath, and a tuple needs at least 7 cycles from the port to a
partition pin, so nothing reaches a partition that is still in reset. The
third stage moves all of these by the same cycle, so these relations hold as
before.

The ports close as the reset reaches them. ``core_rst_west_n`` and
``core_rst_n`` are low in the same cycles, from the third cycle of the reset
until 3 cycles after ``rst_n`` rises at the pin. ``pass_w_ready`` is low
while ``core_rst_west_n`` is low and one cycle longer, because the west
stage's ready register is cleared by the reset and sets in the cycle after
it: it rises 4 cycles after ``rst_n`` rises. ``pass_e_valid`` is low from the
fourth cycle of the reset until a new word arrives. ``in_r_tready`` and
``in_s_tready`` are low from the fourth cycle of the reset until 12 cycles
after ``rst_n`` rises at the pin: three stages to ``core_rst_n``, the 8-cycle
hold to ``dp_rst_n``, and the ingress ready register ``ready_q``, which is
cleared with ``dp_rst_n`` and sets one cycle after it, as ``pass_w_ready``
does. ``out_tvalid`` falls after the fifth edge of the reset and stays low
until a new result. Every ready
signal is the AND of a register and the registered reset, so no transfer is
taken in the first cycle of a reset.

The length of ``rst_n`` does not matter to the pipelines, because the
datapath hold clears them whatever it is. Its minimum is set by the two
crossings that must see it:

* the synchronizer must take it at two edges, 2 cycles (the third stage
  only delays it);
* ``STATUS.core_in_reset`` is registered once and crosses into ``hclk``
  through two stages. It must be seen there for at least one ``hclk`` cycle,
  so that an AHB access during the reset gets ERROR instead of racing it.
  That is one ``clk`` cycle and three ``hclk`` periods (3,640 ps), 6 ``clk``
  cycles.

That makes 8 cycles. We specify 16 ``clk`` cycles (10.24 ns), twice as many,
for margin on the asynchronous assertion and release. The added register
stage does not change this, because it delays the start and the end of the
reset alike and no crossing sees it shorter. The datapath and the partitions
are cleared by the hold whatever the length, and the power-up reset needs
more, as the interface specification says. A configuration transfer or counter
snapshot that is open when the reset comes is finished after it, because the
core side of both handshakes restarts from idle and the fabric side still
holds its request.

A partition alone needs its ``rst_n`` low for 2 cycles, because it registers
the reset once and resets its boundary registers from the pin. The top holds
it low for at least 8.

Fabric reset alone
------------------

``hresetn`` resets the AHB slave, the shadow registers and the fabric side of
the handshakes. It changes nothing that the engine uses: the used
configuration lives in the core domain and is reset by ``rst_n`` only. The
data registers of a configuration transfer are not reset by ``hresetn`` and
stay unchanged until the core has finished or dropped the request, so the
core takes either the whole write or none of it.

The minimum length covers that handshake. The request falls at the first
``hclk`` edge of the reset. The core sees the fall within 3 ``clk`` edges
(1.92 ns) and its acknowledge falls at the next edge (2.56 ns), and the
fabric's synchronizer sees that within 3 ``hclk`` edges (5.56 ns). From the
sixth ``hclk`` edge both sides are idle. With a shorter reset the fabric could
launch a new transfer, with new data in the transfer registers, while the
core still holds the old request open, and the core could load a mix. The
counter snapshot handshake takes as long. We specify 8 ``hclk`` cycles, with
``clk`` running. The slave samples an address phase in the first ``hclk``
cycle after ``hresetn`` is released.

TAP reset alone
---------------

``trst_n`` clears the TAP to Test-Logic-Reset with IDCODE as the current
instruction, without ``tck``. ``test_mode`` and the BIST request fall at
once, and the core stops a running BIST within 3 ``clk`` cycles, after which
the datapath restarts empty. The TAP registers take no ``tck`` edge during
the reset, so the minimum length is set by the pulse width of the
asynchronous clear. A short pulse still stops BIST, because the instruction is
then IDCODE and loading RUNBIST again takes at least 12 ``tck`` edges. The
release must come with ``jtag_tms`` high or ``tck`` stopped, so that
Test-Logic-Reset holds the reset values whatever the release timing. We
specify two ``tck`` periods (40 ns).

In a four-state simulation the asynchronous clear acts on a falling edge of
``trst_n``. A ``trst_n`` that starts low without an event leaves the TAP, and
through ``test_mode`` the core reset, unknown, so benches drive it high at
time 0 and then low.

BIST and the datapath reset
---------------------------

While BIST runs, ``dp_rst_n`` and ``part_rst_n`` are held low, so every core
unit except the passing bus, the counters and the BIST logic is in reset. The
ports then refuse transfers, and the windows and queues restart empty when
BIST ends.

Data flow and pipeline
======================

Top units
---------

The top's units, in data-flow order:

* ``ingress`` (one per stream) is the AXI4-Stream slave. It has a 128-deep
  buffer on two ``fakeregfile_128x64`` macros, bypassed while empty, and reads
  ahead one tuple a cycle into ten prefetch registers per stream (two head
  registers that the merge compares and eight behind them), so that runs of
  one stream still merge at two tuples a cycle. Once the buffer holds a
  backlog, each stream is read at one tuple a cycle, its own average rate, so
  the prefetch registers alone carry the runs of one stream, less the two
  reads in flight (macro and read register). With six, a stream that waited
  while the other ran ahead lost refill slots and later had a single head for
  its own run, and the merge took two tuples in only 93% of the workload's
  cycles. With eight behind the read register, the ports lost 1 to 10 cycles
  in every 256 while the buffers held a backlog (1.976 tuples a cycle after a
  long output stop), nine lost up to two, and ten lost none in five seeds of
  the backlog run. The merge tells each ingress how many heads it takes as a one-hot
  pop (one or two). The heads after a pop of n are the tuples n and n + 1 of
  the stream's queue (heads, body, then the incoming tuple), and the
  ingress has these four, its body pointers and fill ready before the pop
  arrives, so the pop only selects. The four timestamps also go to the
  merge, each through one select whose controls are registers (four copies,
  one for each byte), and the body's first two timestamps are kept in
  registers of their own for this.
  The buffers' read data is registered before it joins the prefetch
  registers, so no compare starts at a macro output.
* ``ts_merge`` takes up to two tuples a cycle in serial-number timestamp
  order, R first on a tie, and keeps the watermark. It applies the
  lone-stream rule, marks late tuples and produces the epoch tick. Its
  late and order flags for the heads are registers. In each cycle it
  compares the four queued timestamps of both streams with each other and
  with the watermark, works out the next flags for each of the seven kinds
  of take (none, R, S, RR, RS, SR, SS), and the take selects one, so the
  picks, the pops and the watermark start from registers. The order
  in which it merges the tuples is their sequence number, which the order
  log keeps from then on, so no number travels with a tuple. The merge keeps
  its own registered copy of ``MERGE_WAIT`` for the quiet-time compare, so
  that the compare stays at the merge. The copy follows the used value one
  cycle later. No tuple sees the lag, because a new value is applied only
  while the engine is empty, and the first tuple taken after the apply
  reaches the head registers that the merge compares in the cycle in which
  the quiet flags first follow the new value.
* ``key_hash`` is two seeded hash pipelines of two stages, one for each
  merged tuple, giving a partition (2 bits) and a bucket (7 bits).
* ``dispatch`` writes up to two tuples a cycle into four 4-entry queues, one
  per partition, sends each partition at most one message a cycle under
  credits, and appends each tuple's partition number to the order log.
* ``order_log`` holds the partition number of every tuple in flight, in
  sequence order, in four head registers and a 64-entry store. Dispatch
  writes up to two entries a cycle and the egress merge retires up to four.
  Dispatch may write while at most 66 of the 68 entries are in use, and that
  ready signal leaves a register. Writes enter the store only, so an entry
  reaches the heads one cycle after its write at the earliest. That cycle is
  hidden, because a tuple's completion record comes back from its partition
  many cycles after its dispatch. The store is read as four banks by the
  entry number's low two bits, so the four oldest entries lie one in each
  bank. Each bank keeps a 16-bit one-hot row pointer that advances by at most
  one row a cycle, and a two-bit read phase orders the four bank outputs.

  The retire count arrives late in the cycle, so every next state of the log
  is ready for each of the five counts before it arrives, and the count only
  selects, as in the ingress. The work before the select starts from
  registers:

  - Each bank's oldest entry is also held in a bank register. When that entry
    moves into the heads, the register is loaded from the row after the
    pointer, which the store read reaches a cycle ahead. A write to the
    location that a bank register shows next is written into the register as
    well, because the store read in that cycle still sees the old entry. The
    write lands at the store count from the read pointer, so that location is
    known from the counts. The register takes the lane's entry there whether
    or not the write comes, since a location without an entry is never read,
    and the write that fills it later lands in the register again.
  - Each entry carries, from its write, the number of entries of its
    partition among the one, two and three entries ahead of it. The heads are
    always consecutive entries, so that number is the entry's position as
    head 1, 2 or 3, and the head positions are selected, not counted.
  - The store count is kept as the entries written before the last cycle
    (settled) and those written in it (fresh), with a thermometer of the
    settled count up to 8 for the refill and the bank registers. The settled
    count is the last cycle's store count less the last refill, and the count
    of entries in use is formed from the last cycle's count, writes and retire
    count, so that both binary counts loop through registers only. The store
    keeps m entries after a refill exactly when it held m + min(free heads +
    retire count, 4), so the thermometer's next value does not wait for the
    refill. The compares beyond the thermometer and those of the ready flag
    are registered a cycle ahead. The write pointer is one-hot. Dispatch's late
    write count then reaches only the store, the fresh count and the ready
    flag.

  None of this changes what the egress merge and dispatch see: the heads,
  their positions and the ready flag take the same values in every cycle as
  with the heads refilled straight from the store.
* ``egress_merge`` holds a completion FIFO and a result FIFO per partition.
  It examines four order-log entries a cycle and retires up to four tuples (a
  run of tuples without results plus at most one with results). Retired
  tuples with results wait in a queue of 16 while their results are forwarded
  at one a cycle in sequence order, so completion records and their credits
  keep flowing during a long result run.
* ``egress`` is a 128-deep buffer on four ``fakeregfile_128x64`` macros,
  bypassed while empty, three prefetch registers and the AXI4-Stream master.
  The first prefetch register is the head register, which drives
  ``out_tdata`` with no logic after it, and ``out_tvalid`` is the first fill
  register. The other two form a queue with one-hot head and tail pointers.
  A result goes into the head register when that is empty or taken and the
  queue is empty, and into the queue's tail entry otherwise. The tail entry is
  written on every push, so its clock gate does not wait for ``out_tready``,
  and the tail pointer moves on only when the entry is kept. ``out_tready``
  thus reaches the head register's hold select, the fill and pointer
  registers, each through one select, and no clock gate. With fewer than
  three prefetch registers the buffer could not deliver one result a cycle,
  because the read-ahead must judge room before ``out_tready`` is known.
* ``pass_stage`` (west, middle, east) carries the passing bus.
* ``part_ctrl_regs`` (one per partition) holds the top's boundary registers
  of the partition's slow signals: ``cfg_window``, ``cfg_band``,
  ``cfg_clear`` and ``bist_start`` on the way out, ``evt_stall`` and the
  BIST status on the way in. Dispatch's output registers and the egress
  merge's input registers serve the data and credit ports.
* ``counters`` keeps the six event counters and a copy of the watermark.
  Each event counter is a low byte and a 24-bit high part, and a carry
  register passes the byte's carry to the high part one cycle later, so that
  no carry runs through 32 bits in one cycle. The count in any cycle is
  {high + carry, low}. The low byte grows by at most four a cycle, so it
  cannot carry again before the high part has taken the last carry.
* ``cfg_sync`` passes configuration writes from the fabric to the core and
  counter snapshots back. A snapshot takes the low byte, the high part and the
  carry in one cycle, and ``cfg_sync`` adds the carry to the high part on the
  way to the fabric. A counter read therefore returns the exact count of the
  snapshot cycle, with the same wait states as a plain 32-bit counter.
* ``ahb_regs`` (fabric), ``rst_ctrl``, ``mbist_ctrl`` (core) and ``jtag_tap``
  (TCK).

Partition units
---------------

* ``part_inq`` is the partition's input register and a queue of 8 messages
  in flops. Its free entries are the top's dispatch credits.
* ``win_ctrl`` runs the two-cycle probe and insert slot, and holds the
  replacement pointers, the slot valid bits and the slot age bits in flops,
  with one clock gate for each bucket of each window. It registers
  ``cfg_window``, ``cfg_band`` and ``cfg_clear`` on entry.
* ``lane`` (``LANES`` copies) holds the lane's R and S window SRAMs, its own
  copy of the probe fields, the slot compare, six row registers (one for each
  match-buffer entry) and a registered copy of the BIST controls beside its
  SRAMs.
* ``match_buffer`` has six entries. Each holds the probing tuple, its stream,
  its age against the other entries and the match bits of one compared row,
  whose slots wait in the lanes' row registers. ``match_select`` turns them
  into results, one a cycle, oldest entry and lowest lane first, in two
  stages, a decision and then the data.
* ``res_queue`` holds 64 results of 256 bits on four ``fakeregfile_64x64``
  macros, a completion FIFO of 8 records in flops, and the credit counts of
  the ``res_`` and ``done_`` ports.
* ``part_bist`` is the March sequencer for the partition's 20 macros.

Every partition input is registered on entry and every output leaves a
register. The partition registers ``rst_n`` once for its own state, while the
boundary valid and credit registers take ``rst_n`` from the pin, so that a
message in the first cycle after reset is caught.

A tuple of stream X with bucket b takes one two-cycle slot. When it is loaded
into the current-tuple register, the bounds of the match rule are formed from
it (ts - W, ts + W, band - B, band + B and wm - W), so that the compare after
the SRAM read is one equality and five magnitude compares.

1. In the first cycle, row 2b of every lane of the opposite window is read and
   every lane registers the probe fields. The bucket's valid bits in the
   opposite window are sampled and held for both compares, and the
   replacement pointer of the tuple's own window is looked up.
2. In the second cycle, row 2b+1 is read and row 2b is compared. The tuple is
   written into its own window at the pointer, and at the end of the cycle
   the pointer advances, the slot's valid bit is set and its age bit is
   cleared.
3. The next tuple is loaded at that edge. Its first read and its lookups come
   after the write, so it sees the new row, pointer and valid bit without a
   bypass, even in the same bucket (insert-before-probe).

Probe and insert of one tuple touch different windows, so they share the
slot. A row read is issued only with a free match-buffer entry, which is
reserved for it. The row's hits reach the buffer in the cycle after its
compare. An entry whose row has no match is free again two cycles after its
read, and one with matches after its last result. While no entry is free the
read waits, and the slot grows by one cycle for each cycle of waiting, in
which ``evt_stall`` pulses.

A tuple's result count enters the completion FIFO in the cycle after its
second compare and leaves on ``done_`` as soon as a credit allows. A tuple is
loaded only while fewer than 8 tuples lie between their load and the
departure of their record, so the FIFO cannot overflow while the top holds
its credits back. A result leaves only after its tuple's record.

An epoch tick takes the slot sequence for one cycle, loads no tuple and needs
no room in the completion FIFO. It is applied one cycle after it is taken,
which keeps the take decision off the clock enables of all 256 buckets. Every
slot whose age bit is set then loses its valid bit, and every age bit is set.
A tick is taken no earlier than the second cycle of the tuple ahead, whose
insert lands at the end of that cycle, and the next tuple is loaded no
earlier than the edge at which the tick acts, so no lookup sees the delay. A ``cfg_clear``
clears every valid bit of both windows and keeps the pointers and age bits.

Latency
-------

Latency is counted from the edge that takes a tuple at its input port to the
edge that takes its first result at the output, without contention. The
requirement is at most 24 cycles, with both streams flowing and with the
other stream idle. The ingress input register loads at the input handshake
itself, and each row below is one further register stage of the RTL.

.. list-table::
   :header-rows: 1
   :widths: 58 24 18

   * - Stage
     - Unit
     - Cycles
   * - head register (buffer bypassed)
     - ``ingress``
     - 1
   * - merge lane register
     - ``ts_merge``
     - 1
   * - hash, two stages
     - ``key_hash``
     - 2
   * - dispatch queue entry 0, which is the output register
     - ``dispatch``
     - 1
   * - partition input register and input queue
     - ``part_inq``
     - 2
   * - current-tuple register
     - ``win_ctrl``
     - 1
   * - read of row 2b
     - ``lane``
     - 1
   * - compare and hit register
     - ``lane``
     - 1
   * - match select, decision and data
     - ``match_select``
     - 2
   * - result output register (queue bypassed)
     - ``res_queue``
     - 1
   * - top input register and result FIFO
     - ``egress_merge``
     - 2
   * - egress input register (buffer bypassed)
     - ``egress``
     - 1
   * - head register, which drives ``out_tdata``
     - ``egress``
     - 1
   * - output handshake
     -
     - 1
   * - **total**
     -
     - **18**

The table holds when the first match is in row 2b. A first match in row 2b+1
adds one cycle (19). A result that finds the egress prefetch registers empty
is written into the head register and offered at the port from there.

A tuple that finds its ingress buffer in use, because the input has outrun
the merge, adds three cycles for the buffer's write, its read and the read
register. The order log is not on this path. Without contention a tuple's entry
is in the log's heads in the cycle after its write, several cycles before
its completion record comes back from the partition.

A tuple waits in the merge when it has the later timestamp and the other
stream has nothing left in the engine. It is then merged under the
lone-stream rule of the interface specification, at the edge
``MERGE_WAIT`` + 2 after the other port's last handshake, where it would
otherwise have been merged at the second edge after its own. With h the edge
of the other port's last handshake and a the edge of the tuple's own, the
wait is h - a + ``MERGE_WAIT`` cycles when that is positive. At the reset
value of ``MERGE_WAIT`` (4):

.. list-table::
   :header-rows: 1
   :widths: 46 12 21 21

   * - Last tuple of the other stream
     - Wait
     - First match in row 2b
     - First match in row 2b+1
   * - four or more cycles before, or none since reset
     - 0
     - 18
     - 19
   * - one cycle before
     - 3
     - 21
     - 22
   * - in the same cycle, with an earlier timestamp
     - 4
     - 22
     - 23
   * - one cycle after, with an earlier timestamp
     - 5
     - 23
     - 24

An R tuple with an equal timestamp counts as earlier, because R goes first on
a tie. Each cycle of ``MERGE_WAIT`` above 4 adds one cycle to the waits of
the last three rows. At the reset value every row stays within the
requirement, and the worst case, 24 cycles, is a tuple whose other stream's
last tuple arrives one cycle after it with an earlier timestamp and whose
first match is in row 2b+1.

Each further tuple of that kind that follows within ``MERGE_WAIT`` + 1 cycles
of the one before starts the quiet time again, so a run of them is not
bounded by the table. Before the egress bypass, three of them five cycles
apart gave 34 cycles. Whether the requirement covers such runs is still an
open item, and the merge is unchanged for them.

The top bench's ``latency`` run measures the first result with both streams
flowing at full rate, at half rate, with the other stream idle, and with the
other stream's last tuple one cycle after the tuple with an earlier
timestamp. It reports the worst of them as ``first_result_cycles``.

Throughput
----------

A partition retires one tuple every two cycles, so four partitions sustain
two tuples a cycle while the load is balanced. The egress retires up to four
order-log entries a cycle. With two order-log entries a cycle and result
counts of 1, 1, 0, 0, 0 repeating, five tuples would take three cycles (1.67
tuples a cycle). With four, the same pattern takes 2.5 cycles, which keeps up
with the input. The output carries at most one result a cycle, so the
sustained workload keeps its match rate at or below 0.4 results a tuple.

A probe with more matches than its slot can drain does not stall the
partition while the match buffer has room. An entry is reserved when its row
read is issued, and it is free again two cycles after the read if the row has
no match, or after its last result if it has. Two entries thus keep one row
read a cycle going. A tuple whose matches fill both its rows holds two more
for the 16 cycles in which its results drain, and a matching row that comes
within that time holds a fifth. The RTL has six entries, one more than that
case needs. A row read is held back only when all six are taken, and
``evt_stall`` counts those cycles.

The size was found in two steps. On a mix of one tuple per two cycles at 0.39
results a tuple, with groups of 3 to 16 matches, three entries lost 88
cycles per 1,000 tuples (about 1.91 tuples a cycle for the engine) and four
lost none. The partition bench's pattern of a 16-match probe followed by an
adjacent matching pair still held reads with four entries (0.490 tuples a
cycle against 0.5), and reaches 0.5 with six.

The order log is sized for a tuple with 16 results. A tuple stays in the log
from dispatch to retire, about 14 cycles without contention, which is 28
entries at two tuples a cycle. If the next tuple with results had to wait in
the log while one tuple forwards its 16 results, the log would fill behind it
at up to two entries a cycle, 32 more, and 60 entries fit in the 64-entry
store and its four heads. The egress merge's queue of 16 retired tuples takes
that wait out of the log in normal operation. A full log stalls dispatch
only, and the oldest tuple never needs an entry, so it cannot deadlock.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 22 14 40 24

   * - Macro
     - Count
     - Use
     - Wrapper
   * - ``fakeram_256x128``
     - 16 per partition
     - one per lane per window, 128 buckets of two rows, one tuple a row
     - ``sram_sp_256x128``
   * - ``fakeregfile_64x64``
     - 4 per partition
     - result queue, 64 x 256 bits
     - ``sram_2p_64x64``
   * - ``fakeregfile_128x64``
     - 8 in the top
     - R ingress (2) and S ingress (2), 128 x 128 bits each, egress (4),
       128 x 256 bits
     - ``sram_2p_128x64``

Every wrapper holds the macro, the BIST multiplexer and a comparator. The
macros' simulation models are our own, under the macro names and with the
Liberty pin lists, and they are used in every simulation. A read of the word
being written returns the old word. The kit's own Verilog for these macros
merges writes or has single-port pins, so it is never used. The kit has only
typical timing for these macros, so every SRAM path carries a 10% derate and
its figures are estimates. The clock-to-output of ``fakeram_256x128`` is
218 ps, or 240 ps derated.

Clock gates and synchronizers are behind the ``clock_gate`` and ``sync_2ff``
wrappers. Register groups with a common enable are gated, and every gate's
test enable is ``scan_en``. ``sync_2ff`` takes one parameter, ``WIDTH``, and
its first stage feeds exactly one second stage.

Floorplan
=========

The outline is twice as wide as it is tall. The partitions sit in two rows,
with a horizontal spine between them that holds the top's logic, its SRAMs
and the passing bus. Tuples enter on the north edge and results leave on the
south. The passing bus runs from west to east, and the AHB-Lite, TAP and scan
pins sit on the east edge.

::

   north: in_r_* and in_s_* over the ingress bay, clk and rst_n at the centre
   +-----------------------------+--+-----------------------------+
   | u_partition_0 (R0)          |ch| u_partition_1 (MY)          |
   | SRAM row, 8 lane pairs      |  | SRAM row, 8 lane pairs      |
   | logic band           pins > |  | < pins           logic band |
   +-----------------------------+--+-----------------------------+
   |W|    :    :|SRAMs  |  merge,  |M|  dispatch,  |       |:    :|E|
   | |    :    :|ingress|  hash,   |M| egress merge|       |:    :| |
   | |    :    :|ts_mrg |  order   |M|             |egress |:    :| |
   | |    :    :|       |  log     |M|             |SRAMs  |:    :| |
   +-----------------------------+--+-----------------------------+
   | logic band           pins > |  | < pins           logic band |
   | SRAM row, 8 lane pairs      |  | SRAM row, 8 lane pairs      |
   | u_partition_2 (MX)          |ch| u_partition_3 (R180)        |
   +-----------------------------+--+-----------------------------+
   south: out_* under the egress bay

   W: first passing-bus stage     M: middle stage, order log, waiting queue
   E: last stage, AHB slave, TAP  :  repeater columns in the bus corridors

Partition
---------

* The SRAM row lies along the partition's outer edge. Lane k's S SRAM (MY,
  west) and R SRAM (R0, east) face each other across one channel, because
  every pin of the macro is on its left edge on M4. The channel carries the
  write data once and holds the R/S read multiplexer next to the pins.
* The logic band between the SRAM row and the pins holds the probe
  broadcast, the lane compare, the match buffer, the result queue and its four
  SRAMs.
* The pins are on the spine-facing edge, in the 100 um nearest the engine's
  centre line, so that dispatch and result buses run vertically.

The first size comes from the macros and from estimated cell areas. A
``fakeram_256x128`` is 16.72 x 84.0 um. One lane pair with a 10 um channel is
2 x 16.72 + 10 = 43.4 um wide, and eight pairs are 347.5 um, which with a
halo at each end gives 351 um. The SRAM row is 84 um tall and the logic band
62 um, so the partition is 351 x 146 um (51,246 um2).

Utilization counts cells, taps and macros over the placeable area, as
placement does. The macros take 16 x 1,404.5 + 4 x 234.1 = 23,408 um2. At 63%,
the partition holds 32,285 um2, which leaves 8,877 um2 for cells and taps, or
0.137 um2 a cell at 65,000 cells.

The 2:1 outline ties the partition's width to its height. With channels of
11.988 um and a spine of 97.2 um (360 rows), 2W + 11.988 = 2(2H + 97.2), so
W = 2H + 91.206 um, and the partition's content C of cells, taps and macros
at 63% fixes H through (2H + 91.206) H = C / 0.63. The flow sizes the
partition in whole sites and rows. The partition synthesizes to 70,440 cells
and measured 64.2% in the earlier 368.226 x 154.71 um outline, about
36,570 um2 of content. At 63% that needs 58,050 um2, and the nearest outline
on the rule is 389.286 x 149.04 um (58,018 um2), which holds 23,408 um2 of
macros and 13,160 um2 of cells and taps. The SRAM row takes 347.5 um of the
width and 84 um of the height, which leaves a logic band of 65 um.

The partition's 546 pins lie on M5 along 98 um of edge, where every second
M5 track gives 1,020 places, 54% used.

Die, spine and channels
-----------------------

The die is 2 x 389.286 + 11.988 = 790.56 um wide and 2 x 149.04 + 97.2 =
395.28 um tall, twice as wide as tall. The first estimate was 714 x 357 um,
with partitions of 351 x 146 um, 12 um channels and a 65 um spine, and the
outline of the trial netlist was 748.44 x 374.22 um with a 64.8 um spine.

The spine's height is set by its horizontal tracks and by the pins on the
east edge, not by its cells. Across the centre line run only the passing bus
(514 wires), the two hashed tuples (about 358) and the merged result stream
(258), about 1,130 wires, because dispatch and the egress merge sit on the
centre line and each pair of partitions is fed and merged beside its own
pins. A 64.8 um spine has 1,350 M4 tracks (48 nm pitch) and 1,012 M6 tracks
(64 nm), 2,362 in all. After power straps and a routability derate of 70%
about 1,650 remain, and the crossing uses 68% of them.

That count left out the central logic's own wiring, which also runs east and
west in a region 65 um tall. The first global route of the top in the 64.8 um
spine overflowed by about 118,000 tracks on M2, M4 and M6 over the central
spine (7% of the die above capacity), whatever the width or density of the
central region, while M3, M5 and M7 stayed near 20% used. The spine was
therefore raised by half, to 97.2 um, which gives 2,025 M4 and 1,518 M6
tracks, about 2,480 after straps and derate, and the crossing uses 46% of
them. The east edge holds
759 pins (514 of the passing bus, 93 of AHB-Lite, 145 of scan, 3 of the TAP
and 4 clocks and resets). Every second M4 and M6 track of the spine gives
1,181 places, 64% used.

The two vertical channels between the partitions are 11.988 um wide (222
sites), the most within the 12 um that the requirements allow. A channel has
249 M5 and 187 M7 tracks, about 300 after the derate, and carry no bus of
their own. The 262 ingress wires come down over the north-west partition and
the 258 output wires over the south-east partition on M7, which is free over
a partition except at power vias, and their pins are placed between the M7
straps. The output row (one pin every eight tracks) spans about 165 um,
centred under the egress bay, and the ingress rows (every four) about 83 um
over the ingress bay, so both reach beyond their bays by up to 50 um.

Top logic regions
-----------------

The die less four partitions leaves the top 312,493 - 232,073 = 80,420 um2.
The first synthesis with the units' borders kept gave 9,377 um2 of cells and
taps, and with the eight SRAMs (8 x 280.9 um2) the top holds 11,624 um2 at the
floorplan. Used over the whole remaining area that would be 14%. The
routing-only parts of the spine (the passing-bus corridors), the two
partition channels and the SRAMs' pin channels therefore carry hard
placement blockages, and the logic regions are sized so that the top's cells,
taps and SRAMs fill them at 64% at the floorplan, within the floorplan
check's band of 62% to 66%. Positions count from the die's west edge, heights from the
spine's south edge, and the centre line is at x = 395.28 um.

The SRAMs sit in two bays in the corridors, beyond the partitions' pin fields
(x = 297 to 493 um), and not in the central region. Every vertical cut through
the central region is crossed by 2,200 to 2,500 east-west nets: the passing
bus, the pin fields' wires to the centre and the central logic's own. An SRAM
closes M1 to M4 over a third of the spine's height, and with the two groups in
the central region the global route overflowed by 10,609 tracks, 88% of it in
the groups' columns. In a bay the only other east-west wires are the passing
bus's 512, which have M6 over the SRAMs and M2 to M6 beside them. The units
that the SRAMs serve stand in their bays with them: the ingress buffers of
both streams with the timestamp merge that pops them in the same cycle, and
the egress buffer. Synthesis keeps the borders of ``ingress``, ``egress`` and
``ts_merge`` so that their fences hold all of their cells. With the merge
outside the bay, the pop loop ran twice across 130 um and missed by 276 ps at
placement.

.. list-table::
   :header-rows: 1
   :widths: 18 24 16 12 30

   * - Region
     - x (um)
     - y (um)
     - Area (um2)
     - Holds
   * - west column
     - 0 to 11.34
     - 0 to 97.2
     - 1,102
     - west bus stage and the west copy of the core reset
   * - repeater columns (4)
     - 2.16 wide, at the corridors' thirds, moved beside a bay where they
       would fall in it
     - 0 to 97.2
     - 840
     - repeaters that break each corridor into thirds; a soft blockage keeps
       placement's cells out and lets repair's buffers in
   * - ingress bay
     - 233.1 to 298.54
     - 5.4 to 97.2
     - 6,007
     - ingress SRAMs (under the north edge), ``u_ingress_r``,
       ``u_ingress_s``, ``u_ts_merge``
   * - central region
     - 349.974 to 440.586
     - 0 to 97.2
     - 8,807
     - key hash, dispatch, order log, egress merge, middle bus stage,
       control units
   * - egress bay
     - 490.86 to 556.3
     - 0 to 54.0
     - 3,534
     - egress SRAMs (on the south edge), ``u_egress``
   * - east band
     - 774.36 to 790.56
     - 0 to 97.2
     - 1,575
     - east bus stage, AHB slave, TAP, event counters and the configuration
       synchronizer

The SRAMs' pin channels (4 x 6.76 x 33.6 um in each bay) are blocked, so the
regions' placeable area is 20,048 um2, and the floorplan check measured 63.0%
(run e6). Release 1.0's regions were 18,726 um2 at 62.6%, with the ingress bay
16.2 um shorter and the central region 2.7 um narrower. Release 1.1's RTL
added 8% of cell area in the order log and the ingress bay, and in those
regions global route overflowed by 5,379 tracks (runs/place-engine-11.rst).

Fences hold the units that must stand at a given place, and the register
arrays that have few nets to the rest of the logic, which placement otherwise
pushed into the repeater columns 100 to 200 um from their users.

.. list-table::
   :header-rows: 1
   :widths: 18 22 14 46

   * - Fence
     - x (um)
     - y (um)
     - Holds
   * - west stage
     - 1.62 to 11.34
     - 0 to 97.2
     - ``u_pass_w``, the west copy of the core reset and its ``reset_mux``
   * - middle stage
     - 385.02 to 405.54
     - 0 to 97.2
     - ``u_pass_m``, the order log's registers and the egress merge's waiting
       queue
   * - east stage
     - 774.36 to 788.94
     - 0 to 97.2
     - ``u_pass_e``, ``u_ahb_regs``, ``u_jtag_tap``, ``u_counters`` and
       ``u_cfg_sync``
   * - ingress bay
     - as the region
     - 5.4 to 97.2
     - every cell of ``u_ingress_r``, ``u_ingress_s`` and ``u_ts_merge``
   * - egress bay
     - as the region
     - 0 to 54.0
     - every cell of ``u_egress``

* The three stage fences put the bus's registers at the west edge, on the
  centre line and at the east edge, so that each hop of the bus is one
  repeated wire of 380 to 394 um, half the die.
* Each edge fence stops 1.62 um short of its pins. The port buffers are added
  after the fences and belong to none, and without this strip they were
  placed in the nearest repeater column, about 80 um from their pins.
* Each group of four SRAMs stands in one orientation, every macro with a
  6.76 um channel of its own on its pin side, 60.48 x 33.6 um, as the
  partition's queue SRAMs do. Facing pairs across a 6 um channel left about
  1,000 M4 violations against the macros' supply pins. The SRAMs' pitch,
  15.12 um, is seven pitches of the M5 straps, and each pin edge stands
  0.18 um past a strap's offset: at a pitch of 15.36 um the two SRAMs whose
  edges fell 0.78 and 1.50 um past it left 470 router violations at their
  pins (runs/route-engine-04.rst).
* The event counters and the configuration synchronizer stand by the AHB
  slave that reads and writes them, with their borders kept in synthesis.
  Without a fence they spread over the east repeater columns and their carry
  chains missed by 307 ps; held in the centre, their read-back bundle
  overflowed the global route there.
* The fences come off before the clock tree. The tree builder keeps its
  buffers out of every fence, and with the fences standing the tree ran back
  and forth between the repeater columns and the centre, 230 ps of skew
  inside one bay.
* The detailed placer keeps cells that belong to no fence out of every fence,
  and the buffers that repair adds belong to none. Before each detailed
  placement a buffer that repair dropped inside a fence joins it, so that the
  passing bus's repeaters can stand in the bays.
* ``in_r_*`` and ``in_s_*`` enter over the ingress bay, R west of S, one pin
  every four M7 tracks. The north and south pins run 1 um into the die along
  their track. ``out_*`` leave under the egress bay, one pin every
  eight tracks, because at four the router's drops to M6 at the die edge broke
  the cut spacing. A pin keeps at least 0.35 um from the next M7 strap to its
  east: nearer, its wire can't run beside the 0.544 um strap for the
  partition's length, and the router dropped to the partition's M6 strap.
  Release 1.0 placed 12 pins nearer, and its ECO moves them (below). The
  flow's pin rows now step over that band too.
  ``pass_w_*`` and the east-edge pins lie within the spine's height.

Partitions route up to M6 and the top up to M7. The outline is in the limits
as a goal on die area: at most 312,500 um2 for the top (790.56 x 395.28 um)
and 58,020 um2 for the partition (389.286 x 149.04 um).

Routing
-------

The top routes on M2 to M7, so its east-west wires have M2, M4 and M6. Per
micrometre of spine height these give 25.6, 20.8 and 15.6 tracks, 62 in all.
Global route keeps a quarter of every layer back, the platform's setting for
each layer (a flat ``ROUTING_LAYER_ADJUSTMENT`` is not read on this
platform), which leaves 46.6. The spine's grid takes more: an M2 rail at
every row, a pair of M6 straps every 4.32 um, and a stack of vias from each
M5 strap pair down to the rails every 2.16 um. A global-route cell of
0.57 um in the central region offers 26 east-west tracks where nothing
blocks it and 8 to 20 beside an M5 strap pair.

Keeping back less on M4 to M7 (0.15) was tried: global route then ended 5
tracks over, but filled its tightest area to 113% of what detailed routing
can take and left 0.3% of the die above it, against 107% and none at 0.25.
The quarter therefore stays.

The overflow that remains lies on the central region's two shoulders, about
14 um west and 22 um east of the middle stage, in the southern half of the
spine. About 1,430 nets cross each shoulder within 51 um of the spine's
south edge, some 37 a micrometre of height, and each overflowing cell is one
track short: the passing bus's hops into and out of the middle stage, the
results of partitions 2 and 3 into the egress merge, dispatch to those
partitions, the merged stream to the egress bay, and the repeaters of all of
these. The grid does not decide it: with the M5 straps twice as far apart the
first route ended 41 tracks over, against 26. Removing this overflow needs
fewer wires across the shoulders, which is a floorplan change (the egress
merge nearer the egress bay, or a taller spine).

Repair on global-route parasitics runs in the flow. On the bay floorplan it
inserts 1,850 buffers for slew, load and long wires, 919 for setup and
1,435 for hold, and the result is legal. Of the cells that stay, about half
stand in the central region (most of the hold buffers) and the rest in the
bays, the repeater columns and the east band. The 54,123 buffers that could
not be legalized came from the floorplan with the SRAMs in the central
region. The repair costs tracks: the repaired netlist routed afresh is 151
tracks over (M2 34, M3 1, M4 75, M6 41), against 26 before it, and the
router still finishes it without a violation.

Clocking
========

* ``clk`` enters at the north edge centre and runs down the north channel to
  the spine's centre. From there the top's tree reaches the four partitions'
  clock pins at the inner corners, the top's registers and the passing-bus
  registers about 395 um away at the west and east edges.
* Each partition builds its own tree from its clock pin, with the SRAMs'
  clock pins on the register tree. The SRAM clock pins are taken off before
  the tree is built and each SRAM then gets a clock buffer beside its pin,
  fed from the net above the nearest register leaf, so that it is clocked
  with its registers. A first trial that hung the SRAMs straight on the
  nearest leaf net clocked lane 7's SRAMs 80 ps late. The routed partition
  has register insertion of 317 to 373 ps and 55.5 ps of skew at SS.
* The top's tree is balanced against the insertion delay that the
  partitions' timing views give, so that boundary registers on both sides
  see about the same clock. In the routed top the partitions' clock pins
  arrive at 176 to 203 ps and the top's registers at 477 to 572 ps (SS).
* Clock estimates use M5 wire values in every step, since the trees are
  routed on the upper layers. Timing repair after the tree reads the
  constraints again with the tree built, because the port budgets count from
  the registers' mean arrival.
* ``hclk`` and ``tck`` enter on the east edge and feed small trees at the east
  end of the spine.
* Clock gates are placed next to the registers they drive. Their test enable
  is ``scan_en``, so every gate is open in shift.
* The slew at every register clock pin stays within 60 ps, the sign-off
  limit at the typical corner, and the tree is built to meet it at the slow
  corner.

Power grid and IR drop
======================

* Partition: M1 and M2 rails, M5 straps over the SRAMs (whose supplies are M4
  stripes) and M6 straps, which are the partition's supply pins.
* Top: rails and M5 and M6 straps in the spine and the channels, M7 straps,
  and an M8 and M9 mesh over the whole outline fed from bumps on a 50 um
  grid. M8 and M9 are about as resistive as the lower layers (0.4 ohm a
  square), so their straps are as dense as the rules allow: 2 um wide (the
  maximum), 1 um apart (the spacing of wide wires), a VDD and a VSS strap
  every 6 um, VDD centred on x = 3.5 + 6k um and VSS on 6.5 + 6k um. With
  2 um straps on a 20 um pitch and one strap under each bump the drop was
  10.3% (run top-r2-ir2).

Bumps
-----

The bumps form a checkerboard on the 50 um grid: columns x = 24 + 50i um,
rows y = 25 + 50j um, VSS where i + j is even and VDD where it is odd. On the
790.56 x 395.28 um die that is 16 columns of 8 rows, 64 VDD and 64 VSS
bumps. Every row and every column holds both nets, so each edge has a bump of
each net within one pitch: the outer columns stand 24 and 16.6 um in, the
outer rows 25 and 20.3 um.

The pattern is set by the mesh's spreading drop. With a third of each layer
per net, M8 and M9 spread the current like a sheet of about 1.2 ohm a square.
The engine draws about 650 mW at 0.63 V on 0.3125 mm2 (3.3 A/mm2). Bumps of
one net in alternate columns form a 100 x 50 um lattice and leave about
5.9 mV in the mesh; the checkerboard gives each net a square lattice of
70.7 um, turned by 45 degrees, and about 4.6 mV.

Each bump lands on a 30 um square pad, joined to every M9 strap of its net
that lies wholly under it. The straps of one net repeat every 6 um and are
2 um wide, so a pad of 6n + 2 um holds at least n of them wherever it falls:
30 um holds four of each net at every grid point and leaves 20 um between
neighbouring pads. The IR analysis feeds each of those straps at seven points
4 um apart along the pad. Because M9 is thin, the current crowds into the
straps under a pad, and the pad's size sets much of the drop near a bump.
With 20 um pads the top's worst SRAM read 2.32% on VSS and its worst cell
1.72%, with 30 um pads 2.10% and 1.50% (runs/ir-engine-05.rst).

M7 straps
---------

M7 straps 0.544 um wide on a 10.8 um pitch join M8 to the spine's M6 and to
the partitions' M6 supply pins, which are 0.416 um wide (0.9 ohm a um).
Sign-off reads a partition as one block whose current enters each M6 pin at
its centre and at its two ends, so up to 7.9 um of pin carries 2 to 3 mA to
the nearest M7 strap of its net. That piece is 8.4 of the 14.8 mV at a
partition's node (runs/ir-engine-02.rst). A 5.4 um pitch over a partition
takes about 3 mV off its node, but the tuple and result pins at the north and
south edges step over the M7 straps, and every denser pattern tried moved the
pins or the placement enough to congest the global route. The pitch stays
10.8 um until the top's route has room for it.

Budget
------

Static drop adds across the levels. Of the 3% allowed at 1.25 times the
sustained workload's power, the partition gets 1.0% and the top 2.0%, because
the top's mesh carries the current of the whole engine while a partition's
grid carries only its own over a short distance. Static drop scales with
current, so the limits at the workload's own power are 0.8% (5.0 mV at
0.63 V) in a partition and 1.6% (10.1 mV) in the top. Logic power comes
from the sustained workload's activity, and the analysis is at SS.

The requirements give each window SRAM at least 5 mW and each two-port SRAM
at least 1.5 mW, as if every macro were accessed every cycle. Sign-off adds
the limits' ``macro_mw`` to what a macro's Liberty states on the workload. The
window SRAM's Liberty gives 4.34 to 4.37 mW, so 0.66 mW is added and each
counts 5.00 to 5.03 mW. The two-port SRAMs' Liberty already gives 8.53 to
8.57 mW, more than 1.5 mW, and nothing is added. The power basis, from the
sustained workload's activity in run final-2 with the additions above:

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 16

   * - Part
     - Count
     - Each (mW)
     - Total (mW)
   * - window SRAM ``fakeram_256x128``, Liberty 4.35 + 0.66
     - 16
     - 5.01
     - 80.2
   * - result-queue SRAM ``fakeregfile_64x64``
     - 4
     - 8.54
     - 34.1
   * - partition logic, clock tree and leakage
     -
     -
     - 24.7
   * - **partition**
     -
     -
     - **139.0**
   * - partitions
     - 4
     - 139.0
     - 556.0
   * - egress and ingress SRAMs ``fakeregfile_128x64``
     - 8
     - 8.54
     - 68.3
   * - top logic, clock tree and leakage
     -
     -
     - 23.2
   * - **engine**
     -
     -
     - **647.5**

Release 1.0 was judged with 5.0 mW added to each window SRAM and 1.5 mW to
each two-port SRAM on top of their Liberty power, 214.4 mW a partition and
961.1 mW in all, about half as much again as the requirements ask.

Test
====

Scan
----

The design has full scan. ASAP7 scan flops (``SDFH`` cells) are swapped in
after the floorplan, and the chains are stitched by placement after global
placement, cut into chains of equal length along a serpentine through the
placed flops so that neighbours in a chain are neighbours on the die. Once
the clock tree is built, the chains are stitched again in the order of a
depth-first walk of each clock's tree, so that neighbours in a chain share a
leaf buffer wherever they can, and cut into the same equal lengths.

The second stitch is there for shift hold. Between flops on two leaves the
clock paths part above the leaves, and the 5% derate on the parted length
took more hold slack than the direct QN-to-SI path has (about 31 ps of
clock-to-QN against the SI hold time and 8 ps of uncertainty). In the
partition 81% of the placement-ordered hops joined two leaves, and 16,575 of
its 22,104 hold buffers drove SI pins. After the second stitch 1,642 hops join
two leaves. The partition's cells after the tree, by kind:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18

   * - Cells after the tree
     - placement order
     - leaf order
   * - synthesized
     - 69,388
     - 69,226
   * - taps and end caps
     - 8,105
     - 8,105
   * - clock tree
     - 2,023
     - 2,023
   * - hold buffers
     - 22,104
     - 5,777
   * - other repair
     - 9,811
     - 8,330
   * - total
     - 111,431
     - 93,461

The remaining hold buffers are on functional paths (D and SRAM pins), about
as many as before. The top's chains are stitched again the same way.

* 16 chains per partition and 8 in the top, each within 5% of its level's
  mean length. Top chains use ``scan_in[7:0]`` and ``scan_out[7:0]``, and
  partition i uses ``scan_in[8+16i +: 16]`` and ``scan_out[8+16i +: 16]``.
* Partition chains stay in one clock tree and run pin to pin.
* Top chains take the ``clk`` flops first and then the ``hclk`` flops, so each
  chain crosses from one tree to the other at most once. A lockup latch
  (``DLLx1_ASAP7_75t_L``, transparent while the launching clock is low)
  sits at each crossing, so shift hold there is closed without delay cells.
* The TAP's registers are not scanned, because they hold ``test_mode``. No
  chain ends on the first stage of a synchronizer.
* ``scan_en`` is distributed through a buffer tree.

In shift, ``clk`` and ``hclk`` run at 200 MHz in phase. ``test_mode`` comes
from the INTSCAN instruction and bypasses the core reset synchronizer, so
that scan controls the reset.

From the first synthesis, a partition chain holds about 17,119 / 16 = 1,070
flops and a top chain about 17,400 / 8 = 2,180. The top's chains therefore
set the shift time, about 10.9 us per pattern at 5 ns.

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register and no boundary
scan. It provides BYPASS, IDCODE (the reset instruction), INTSCAN and RUNBIST.
Its instruction codes, the IDCODE value and the BIST result register are given
in the interface specification.

Memory BIST
-----------

RUNBIST runs March C- (10N) at core speed on all 88 macros: up(w0),
up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0). The partitions run one
after another (0, 1, 2, 3), each with its 20 macros in parallel, and the top's
8 macros run with partition 0. At a quarter of the engine's SRAMs at a time,
the power stays below that of the sustained workload.

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - Macro numbers
     - Macros
     - Local number
   * - 20p + 2k
     - partition p, lane k, R window
     - 2k
   * - 20p + 2k + 1
     - partition p, lane k, S window
     - 2k + 1
   * - 20p + 16 to 20p + 19
     - partition p, result queue, bits 63:0 upward
     - 16 to 19
   * - 80, 81
     - ingress R, bits 63:0 and 127:64
     -
   * - 82, 83
     - ingress S, bits 63:0 and 127:64
     -
   * - 84 to 87
     - egress, bits 63:0 upward
     -

A partition's run is set by its 256-row SRAMs: 10 x 256 = 2,560 operations.
``bist_done`` is high 2,566 cycles after ``bist_start`` was first high at its
pins, counted as the interface counts the partition's latencies. The 64-row
result-queue SRAMs run at addresses 0 to 63 of each element, which keeps
their own march order, and the top's 128-row SRAMs finish within partition
0's run. With the start and done handshakes across the boundary registers and
the stage's end, each of the four stages takes 2,569 cycles, the final state
adds one, and the start edge with the wait for the partitions to report idle
adds two. A run therefore takes 10,279 cycles from the synchronized request
to ``done``, and the request's synchronizer one or two more from Update-IR
(BIST procedure, section Cycle count). The top bench reports 10,423, with a resolution of about
156 cycles because it polls the result every five ``tck`` periods, and
``done`` reaches ``tck`` through two more flops.
That is under the 50,000 allowed with a factor of nearly five to spare.

The top's March on its eight two-port SRAMs takes 10 x 128 = 1,280 cycles
beside partition 0's run, one operation a cycle through a broadcast bus.
The top's SRAMs are released to the datapath once their March has drained.
The controller has no watchdog, so a partition that never reports done
leaves the result not done.

Timing budgets
==============

Probe stage
-----------

The probe stage takes the SRAM output of one row and compares every slot of
the row with the probing tuple in one 640 ps cycle. Everything that does not
depend on the slot is formed when the tuple is loaded: the time bounds
ts - W and ts + W, the band bounds band - B and band + B, and the expiry
bound wm - W. The compare is then one 32-bit equality and five magnitude
compares. The probe fields fan out to every lane, so each lane registers its
own copy in the read cycle, and the slot's valid bit is registered in the
lane beside it and joins the result in the final AND.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Part of the path
     - ps
   * - SRAM clock to output, derated
     - 240
   * - channel wire and R/S read multiplexer
     - 40
   * - key equality and five magnitude compares in parallel, and the AND
     - 150
   * - match register setup
     - 20
   * - setup uncertainty (3%)
     - 19
   * - **used**
     - **469**
   * - left for on-chip variation and clock skew
     - 171

Boundaries between the levels
-----------------------------

Every signal between the top and a partition is registered on both sides, so
a boundary path is a clock-to-output, a wire and a setup. The partition's
constraints leave 35% of the period (224 ps) outside on every functional input
and output:

* input: the top register's clock-to-output (about 45 ps at SS), up to
  150 um of repeated wire from the centre-line dispatch registers (about
  80 ps) and about 60 ps of skew between the top's tree and the partition's,
  185 ps in all;
* output: the wire (about 80 ps), the top register's setup (about 10 ps) and
  the same skew, 150 ps in all.

The partition keeps 640 - 224 - 20 = 396 ps between its pin and its own
register. In shift mode its scan ports have half the 5 ns period outside.
Flat timing across the levels is checked by a project script on the final
netlists and parasitics.

Clock crossings
---------------

Every crossing passes one control bit through a two-flop synchronizer, and
the data that goes with it is held steady until the other side has taken it.
The constraints bound each crossing by one period of the receiving clock and
drop hold on it.

.. list-table::
   :header-rows: 1
   :widths: 18 30 30 22

   * - From, to
     - Synchronized
     - Held steady
     - Bound
   * - hclk, clk
     - configuration request, counter snapshot request, in ``cfg_sync``
     - transfer registers, snapshot index
     - 640 ps
   * - clk, hclk
     - acknowledges, ``core_in_reset``, ``bist_running``
     - counter snapshot and its carry
     - 1000 ps
   * - tck, clk
     - BIST request, in ``mbist_ctrl``
     -
     - 640 ps
   * - clk, tck
     - BIST ``done``, in ``jtag_tap``
     - the rest of the BIST result
     - 20 ns
   * - ``rst_n`` pin
     - core reset synchronizer, then a register in two copies (centre and west)
     -
     - 640 ps
   * - ``trst_n`` pin
     - none (asynchronous clear)
     -
     - 10 ns

A counter snapshot's carry is added to its high part after the snapshot
register, on the way to the AHB read data, so the addition is timed by the
1000 ps bound of this crossing and not by the core's cycle.

The two copies of the core reset sample the synchronizer's output stage, not
its first stage, so the path to the west copy is timed as a normal one-cycle
path and both copies agree in every cycle.

Port budgets
------------

These come from the requirements' targets and are the external delays in the
constraints.

.. list-table::
   :header-rows: 1
   :widths: 30 12 16 20 22

   * - Ports
     - Clock
     - Budget
     - External delay
     - Left inside
   * - ``in_r_*``, ``in_s_*``
     - clk
     - 45%
     - 288 ps
     - 352 ps
   * - ``out_*``
     - clk
     - 50%
     - 320 ps
     - 320 ps
   * - ``pass_w_*``, ``pass_e_*``
     - clk
     - 40%
     - 256 ps
     - 384 ps
   * - ``ahb_*``, ``hresetn``
     - hclk
     - 55%
     - 550 ps
     - 450 ps
   * - ``jtag_*``
     - tck
     - 50%
     - 10 ns
     - 10 ns

``jtag_tdo`` leaves a flop on the falling edge of ``tck``, as IEEE 1149.1
requires, so its budget counts from that edge. Counted from the rising edge,
half a period outside would leave the flop no time at all.

The passing bus's hops are about 360 um long, and two repeater columns in
each corridor let repair buffer them. Each stage holds two entries, so that
its ready leaves a register, and a word passes through exactly one register
in each stage. Each stage keeps 16 copies of its read pointer, each steering
32 output bits, so that its output is one gate after a flop. The egress
output leaves its head register with no logic after it. The merge works
out both of its picks in parallel from registered compare flags and two-bit
epoch compares, and the compares for the next cycle's flags start from
registers. The hash takes two stages. SLVT cells are at most 28% of the cells
of each level, and only logic cells are taken from the SLVT library.

Drivers and loads
-----------------

External drivers and loads are modelled with ordinary ASAP7 cells and a few
femtofarads of wire and pin. The 4 fF of a partition output stands for a
repeater input of the top and about 20 um of wire.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Ports
     - Driving cell
     - Load
   * - partition ``clk``
     - ``BUFx8_ASAP7_75t_L``
     -
   * - partition inputs
     - ``BUFx4_ASAP7_75t_L``
     -
   * - partition outputs
     -
     - 4 fF
   * - top clocks
     - ``BUFx8_ASAP7_75t_L``
     -
   * - top inputs
     - ``BUFx4_ASAP7_75t_L``
     -
   * - top outputs
     -
     - 4 fF

Verification
============

The specification and a transaction-level reference model come before the
RTL. The top bench is written from this specification, independently of the
RTL, and checks every output against the reference model. The
partition model computes a probe's results in slot order and then inserts the
tuple at the bucket's pointer. The engine model adds the timed merge with the
lone-stream and late rules, the watermark and epoch tick, the seeded hash and
the configuration apply. Every run ends with ``BENCH PASS`` or ``BENCH FAIL``
and prints ``FIGURE name value`` lines for the figures that sign-off reads.
The benches run in the simulator and in Verilator, each run under a
watchdog.

RTL freeze
----------

Release 1.0's RTL was frozen at commit ``840dec6``. Release 1.1's RTL is frozen
again at commit ``c3a185f``, for the func setup misses of release 1.0's top at
SS: the order log's head positions and store count, the timestamp merge's
watermarks and the ingress heads lay on register loops longer than a period,
and ``out_tready`` reached the egress output register's clock gate
(runs/setup-engine-01.rst). The order log's heads, counts and bank rows are
precomputed a cycle ahead (runs/setup-engine-02.rst), the merge's late and
order flags are registers compared a cycle ahead and the egress drives
``out_tdata`` from its prefetch registers through registered head selects
(runs/setup-engine-03.rst). Throughput, latency and every bench figure are
unchanged. The partition's RTL is release 1.0's, since the trials on it
routed worse (runs/place-partition-05.rst). Every later change to ``rtl/``
needs a reason from a report, a review or a failing test, written in its
commit.

The top's RTL changed three times after that freeze. The first change was for a
failing test: the bench's backlog run lost port cycles in steady state while
the ingress buffers held a backlog, since the read register added in
``c3a185f`` took one of the eight prefetch registers' places. The ingress now
has ten (section Top units, frozen again at ``4b0916a``). The second was for
sign-off's worst setup paths of release 1.1's second build, which ran from
``out_tready`` into the egress head select copies while the same copies
steered ``out_tdata``, so the input path, the copies' clock-to-output and the
output path shared one period (runs/setup-engine-05.rst). The first prefetch
register is now a head register that drives ``out_tdata`` with no logic
after it (section Top units, runs/setup-engine-06.rst). The third was for a
failing test: ``CNT_RESULTS`` missed the result taken at ``out`` at the first
edge of the datapath reset that RUNBIST starts, since the egress's event
register was cleared in reset at that edge. It now follows the handshake in
reset too.

The top's layout is synthesized from its RTL as frozen at ``aba969b``, after
the second change. A change after that freeze reaches the layout as a change
of gates on the routed database, in the ECO stage, so that the layout keeps
its placement and clock tree. Each such change stands in
``eco/join_engine/after_freeze.patch``, which the build takes back from the
RTL before it synthesizes the layout (the build stops if it does not take
back), and in the ECO stage's section RTL changes after the freeze. The ECO's
netlist is proved equal to the RTL as it stands, and sign-off judges it
against synthesis of that RTL (``join_engine_rtl``). The third change is
carried so.

ECO stages
----------

Each level's routed database passes a scripted ECO stage before sign-off, run
by ``make eco``. The stages find every object by query, since only RTL names
are stable across synthesis runs, and change no RTL. Release 1.0 and its ECOs
stay buildable from commit ``03d29e9``.

The top's stage (``eco/join_engine/eco.tcl``) first carries the RTL changes
after the freeze (section RTL freeze): the reset input of the three-input AND
that feeds the result event register is tied high by a new tie cell beside it,
so that the gate and its other wires stay as routed. It then buffers the
test_mode wire where the flow left the four reset-select loads on one net and
buffers any bare tuple input, gives the capture-mode reset its own paths to pass_w_ready
and to the ingress (a copy of the configuration gate that the core reset
passes, in the centre), buffers the partitions' scan outputs at their edge,
removes the repeaters of any result output whose chain runs more than 40 um
beyond both its source and its pin, delays the early port registers' clock
branches by one buffer and gives the late egress leaves a stronger buffer, so
that the port registers' clock arrivals lie within 32 ps of their mean. Head
registers whose input from ``out_tready`` misses, chosen on the routed
parasitics before any edit, take their clock one buffer later where the
port skew bound allows. Where its router ends with violations, it routes the
named nets and those of the port pins nearby again, with M6 closed in the pin
row's strip at the die's edge. It
cuts each chain of hold buffers after an input port back to the delay that
hold at FF needs with 12 ps to spare, where the chain's setup slack is short,
since the flow's hold repair, timed before routing, padded the passing bus's
inputs about 90 ps too much (runs/setup-engine-05.rst). After
detailed routing it removes any leaf buffer of the tree that drives nothing,
routes its input net again alone and fills its place with plain fill cells.
The port pins that release 1.0's ECO moved away from the M7 straps are now
placed clear of them by the flow. Sign-off judges the stage with
``signoff/join_engine_eco.toml``, the top's limits and a ``[frozen]`` table
against the flow's routed top: ports, logic, pin order and outline are
unchanged, but for buffers, sizes, one copied gate, and the result event
register's input, where the new tie cell holds the AND's reset input high as
the RTL change after the freeze names. The views and the project's checks
read the ECO's top (runs/eco-engine-01.rst for release 1.0).

The partition's stage (``eco/join_partition/eco.tcl``) removes the SRAM grid's
supply vias whose M4 landing stands within 40 nm of a signal wire's end on the
same track, 34 vias at the west edge of one SRAM, as long as each supply
stripe keeps another via to M5. Cells, signal wires and parasitics are
unchanged, and ``signoff/join_partition_eco.toml`` holds it to the flow's
partition on every layer but M4, V4 and M5. Its views are written anew from
its database, and the top's GDS merges it (runs/eco-partition-01.rst).

Partition bench
---------------

The partition bench plays the top. It keeps the three credit counts, sends
tuples, ticks and clear pulses under credits, runs the model as each message
is sent, and checks every credit, result and completion record in order. A
result must never leave before its tuple's completion record, no control
output may be unknown after reset, and every dispatch credit must be back at
the end of a run. Where a case states its own answer, the model is checked
against it as well. Timed cases place each message at a stated cycle and fail
if one of them has to wait for a dispatch credit, so the timing that the case
needs does occur.

The bench has twelve runs: the nine below with seeds 1 to 9, and three fault
runs (seeds 10 to 12).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Checks
   * - ``workload``
     - latency without contention (the completion record 7 cycles and the
       first result 8 cycles after ``disp_valid``, 9 with the first match in
       row 2b+1), and throughput of at least one tuple every two cycles: with
       no match and no row read held back, on fixed match patterns (three
       matches every tenth tuple, sixteen every fortieth, sixteen followed by
       an adjacent matching pair) and on a mixed workload of 0.2 to 0.5
       results a tuple that reaches 16 results for one tuple
   * - ``random``
     - 18 phases of random width (up to 2^30) and band (up to all ones),
       clear pulses, send gaps, withheld result and record credits, late
       tuples, and timestamp steps of up to 2^24 with their ticks
   * - ``matches``
     - buckets with 3 to 16 matching slots among slots that differ in key,
       band or time, in both directions, a bucket overwritten past its 16
       slots, back-to-back 16-match probes that must hold a row read back
       (``evt_stall``) and mixed counts in neighbouring buckets. Every bucket
       of both windows is filled past its 16 slots and probed, then cleared
       and probed with one new entry at two pointer positions.
   * - ``hazard``
     - insert-before-probe: alternating R and S to one bucket, adjacent
       matching pairs, stream runs, two interleaved buckets, every gap of 0 to
       5 cycles from an idle partition, pointer wrap while the other stream
       probes, and the window model's cases W2, W3 and W4
   * - ``limits``
     - every case fills all 16 slots, so that each lane decides: band and
       time at and one beyond their limits, expiry at the watermark less the
       width, late probes, timestamps across 2^32 and across the sign
       boundary, band 0 and all ones, width 0 and 2^30, keys one bit apart,
       and each of the five bound compares bit by bit
   * - ``tick``
     - entries kept after one tick and dropped at the second, an insert that
       restarts the age, half a bucket refreshed between ticks, an entry
       across a whole 2^32 lap, ticks between back-to-back tuples, clear
       pulses, case W1 with its second tick one to three cycles behind the
       probe, and every bucket of both windows aged through three ticks, so
       that each slot is once kept, once refreshed and once dropped
   * - ``credits``
     - results, records and both withheld until the input queue stays full,
       random withholding, and the message model's cases M1 and M2
   * - ``reset``
     - twelve resets in mid-traffic, some with credits withheld, each
       followed by a matching pair from the first cycle after it, a reset in
       each of twelve cycles of a tuple's way through the partition, and one
       with nothing in flight and traffic at once after it
   * - ``bist``
     - traffic and full windows, then March C- on all 20 macro models with
       ``bist_done`` 2,566 cycles after ``bist_start`` (``part_bist_cycles``),
       the result held for 20 cycles and
       cleared within 4 after ``bist_start`` falls, a run aborted after 700
       cycles and a whole rerun, windows empty afterwards and traffic again

In the fault runs the read data of named macro models is stuck at 1 in bit 0
(``+sram_fault``):

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Seed
     - Stuck macro models
     - Reported macro
   * - 10
     - ``bist_walk``: ten Marches, each with one window RAM of lanes 0 to 4
       stuck, R before S
     - 0 to 9, in turn
   * - 11
     - ``bist_walk``: ten Marches, lanes 5 to 7 (R before S), then the four
       result-queue RAMs
     - 10 to 19, in turn
   * - 12
     - ``bist`` with lane 0, both windows
     - 0, the lower number (``+fail_macro``)

A fault run fails if ``bist_fail`` rises before the March's first read or
names another macro, and it expects ``bist_fail`` with that macro at the end
of each March and while the result is held, and in seed 12 also before the
abort. The ``bist`` runs use odd keys, so that the stuck bit changes no result
and the traffic around them stays exact. In the walk runs the models put the
fault only into their Marches, and traffic runs before and after them. Every
model also checks the operations that BIST gives it against March C- (test
notes, section Memory BIST in simulation).

Top bench
---------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Checks
   * - ``workload``
     - sustained workload with balanced keys (``tuples_per_cycle``)
   * - ``uniform``
     - uniform random keys, throughput reported and not held to two
   * - ``latency``
     - first result without contention with both streams flowing at full and
       at half rate, with the other stream idle, once long silent and once
       with its last handshake one cycle before the tuple, and with the other
       stream's last tuple one cycle after it with an earlier timestamp
       (``first_result_cycles``, the worst of them)
   * - ``pass``
     - passing bus with random valid and ready, three cycles, nothing lost
       or doubled
   * - ``bist``
     - IDCODE and BYPASS, RUNBIST through the TAP (``bist_cycles``), result
       held while RUNBIST stays current
   * - ``bist_traffic``
     - RUNBIST in mid-traffic, traffic after it, RUNBIST stopped by
       ``trst_n``, RUNBIST taken with results leaving in every cycle and
       the port counters against the handshakes after it, RUNBIST stopped
       by Update-IR and by a TAP reset through ``jtag_tms``, a whole run
       after zero writes to the top rows of partition 1's window RAMs,
       RUNBIST with ``rst_n`` held
   * - ``ahb``
     - reset values and read-back, other sizes, counters under traffic,
       writes under traffic, an access in the first cycle after ``hresetn``,
       ERROR with ``rst_n`` held
   * - ``resets``
     - a random start state, each reset alone in mid-traffic at its minimum
       length with a transfer in the first cycle after it, ``rst_n`` four
       times with the output stopped and results in the egress head register,
       queue and buffer, all together, ``rst_n`` and ``hresetn`` in each cycle
       of a configuration transfer and of a counter snapshot
   * - ``late_wrap``
     - late tuples, the watermark up to the wrap, a workload across the wrap
       with pairs on both sides
   * - ``review``
     - the four cases of the second review of the plan
   * - ``control``
     - TAP state walks with pauses, INTSCAN taking the synchronizer out of
       the core reset, ``WINDOW`` clipping bit by bit, a seed rewrite that
       keeps the windows and a seed change that clears them, writes collected
       while a transfer is open, each register alone with pairs around its
       limits, seed writes applied under traffic of four lengths with a
       bucket overfilled in each partition and window, a write while the
       lone-stream rule holds tuples, and a seed change and a rewrite of the
       new seed started in each sixteenth of the ``clk`` period, so that the
       transfer is launched at every phase against ``clk``
   * - ``boundaries``
     - two slots of every bucket of every partition filled right after reset,
       late heads at and below even and odd watermarks (``CNT_LATE``), the
       lone-stream wait at and three cycles past each ``MERGE_WAIT`` bit from
       1 to 128, ``CNT_STALL`` unchanged without matches and raised by
       back-to-back 16-match probes in each partition, counters read under
       traffic, and the output stopped until both inputs refuse tuples
   * - ``egress``
     - bursts of 128 results under fixed ``out_tready`` stall patterns, each
       result's exit held to an output that sends one waiting result in
       every ready cycle, and a burst held whole in the egress leaving in
       128 consecutive cycles (in the ``uniform`` run)

.. list-table::
   :header-rows: 1
   :widths: 36 30 34

   * - Figure
     - Run
     - Limit
   * - ``tuples_per_cycle``
     - top ``workload``
     - at least 2.0
   * - ``first_result_cycles``
     - top ``latency``
     - at most 24
   * - ``bist_cycles``
     - top ``bist``
     - under 50,000
   * - ``part_tuples_per_cycle``
     - partition ``workload``
     - at least 0.5
   * - ``part_done_cycles``
     - partition ``workload``
     - exactly 7
   * - ``part_first_result_cycles``
     - partition ``workload``
     - exactly 8
   * - ``part_bist_cycles``
     - partition ``bist``
     - at most 12,500

The sustained workload draws keys so that every partition gets one tuple in
each two-cycle window. Its mix holds adjacent matching tuples, tuples with 2,
3 and up to 16 results, and timestamp runs of three to five tuples from one
stream, with at most 0.4 results a tuple on average. The partition bench is
also used for coverage, mutants and simulation of the partition's netlist.
The scan shift simulation through every chain, the four-state reset
simulation of the final netlists and RUNBIST on the final netlist are project
scripts outside the benches. The four-state reset bench already runs in CI on
the RTL: eight cases, each reset alone after power-up and while running, all
together, and ``trst_n`` with ``tck`` stopped, in which no control output
may be unknown and ``test_mode`` must be 0. A copy of the RTL without the
TAP's asynchronous clear (a planted fault) must fail it.

Protocol models
===============

Three Murphi models are checked with ``make model``, at the smallest size at
which requests collide. Each stops after 300 s, which counts as a failure.

Message model
-------------

The first model covers the messages between the top and the partitions:
dispatch under credits, the partition's load, compare and select, its
completion FIFO and result queue, records and results sent under their own
credits into the top's completion and result FIFOs, owed credits returned one
a cycle, the order log, the retire of up to four tuples and the forwarding of
one tuple's results in sequence order. A message arrives when sent and a
credit returns after any delay, which covers every timing of the boundary
registers. A tuple is named by its distance from the oldest tuple not yet
finished, so the same traffic in flight is one state whatever its history.

It runs with two partitions, an order log of four, at most two results a
tuple, an input queue of one, a completion FIFO of two in the top and one in
the partition, and result queues of one. It checks every queue for overflow,
that each credit count plus its queue's entries and owed credits equals the
queue's depth, that every record matches its order-log entry and count, that
no result leads its record, that results leave exactly once in sequence
order, that only the oldest tuple forwards, and, in place of deadlock
detection, that a state with nothing in flight can always be reached. It
explores 3.69 million states in 62 to 78 s on four threads without an error.

It leaves out the epoch tick and ``cfg_clear``, tuple contents, the top's
dispatch queues, more than one tuple between load and compare in a
partition, the egress merge's queue of 16 retired tuples (in the model a
retire waits while results are forwarded, so retiring during a result run is
checked only by the benches), the egress buffer, and throughput.

Window model
------------

The second model runs the partition cycle by cycle: the input queue, the
two-cycle slot of ``win_ctrl``, the lane command register, the one-cycle
SRAM read, the compare, the replacement pointers, valid and age bits, the
match buffer with reservation at the read and release at the compare, the
select at one result a cycle, the completion count, the epoch tick and
``cfg_clear``. A reference applies each message whole in dispatch order, and
each insert writes a version bit, so that a read of an overwritten slot
shows.

It runs with one lane (two slots a bucket), one bucket, one key, both
streams, an input queue of one and three match entries. It checks every row
compare and completion count against the reference, that every result is the
next expected pair, that the pointer names the reference's oldest slot, that
no SRAM is read and written in one cycle, that no row is compared without a
reserved entry, that the tables equal the reference whenever the pipeline is
empty, and that the partition can always drain. It explores 1.33 million
states in 19 to 23 s on four threads without an error.

It leaves out the key, band, time and watermark compares (a valid slot always
matches), more lanes and buckets (a two-bucket run passed 44 million states
in 250 s without an error and did not finish), four match entries (a run did
not finish in 300 s), the credits and everything after the select. Its cycle
placement differs from the RTL's, but the rules below hold in both.

Order log model
---------------

The third model runs the order log cycle by cycle, with its registers as the
RTL has them: the store of four banks with their row pointers, read phase and
bank registers, the write into a bank register at the location that it shows
next, the counts that each entry carries from its write and the three newest
parts behind them, the heads with the counts that each keeps, the settled
and fresh store counts and the settled count's thermometer. In each cycle
dispatch writes none, one or two entries while the log is ready, and the
egress merge retires up to the number of heads shown. A reference keeps
every entry in use in order. A count that rests on an entry from before the
reset is undefined, and the model stops if a head position is taken from
one.

It runs with two partition numbers, the four heads and four banks of the
RTL, and two rows a bank (a store of 8). It checks that the heads are the
oldest entries in order, that every position counts the earlier heads of its
partition, that an entry reaches the heads exactly one cycle after its write
whenever the heads have room, that the counts, the thermometer and the ready
flag match the entries in use, that every bank register holds its bank's
oldest entry, and that no write lands on an entry not yet read. It explores
82,428 states in 12 to 16 s on four threads without an error.

It keeps the settled count and the count of entries in use as single
numbers, where the RTL forms them from the last cycle's registers, and it
leaves out the row pointers' direction beyond two rows. A run with three rows
a bank (a store of 12) explored 1.97 million states without an error in 854 s
on a shared machine, past the limit, so it is not part of ``make model``. In
the RTL, assertions check in every bench run that the count in use equals the
heads and the store, that the thermometer matches the settled count, that
every bank register holds its bank's oldest entry and that every head position
counts the earlier heads of its partition. Without the second lane's write
into a bank register at the row after its pointer, the model fails after six
cycles.

Findings
--------

Writing and running the models settled these rules, which the RTL follows:

* The four order-log entries examined in one cycle can name one partition
  more than once. The k-th entry of partition p in the batch takes the k-th
  record of p's completion FIFO, so the FIFO is read at depth.
* A batch runs from the log head while each entry's record is present, and
  stops after the first record with results, at the first missing record or
  after four entries.
* A retire can free up to four entries of one completion FIFO in a cycle,
  while ``done_credit`` is one pulse. The top keeps a count of owed credits
  per partition and returns one a cycle. With one pulse per retire the engine
  does not stop, but a partition silently keeps one credit instead of four,
  so the benches check that every credit is back when the engine is idle.
* The order log has a stated depth, and dispatch stalls when it is full. It is
  the only bound on the number of unretired tuples.
* A record does not lead its results by itself, because records and results
  leave under separate credits. The partition sends a result only after its
  tuple's record has left.
* With the output stalled, tuples without results keep producing records. A
  partition therefore loads a tuple only while its completion FIFO has room
  for the record, counting the tuples already between load and compare.
* The valid bits that a probe compares are sampled no later than its row read
  and travel with it. A tick right after a tuple would otherwise drop an
  entry before the tuple's second compare and lose a result.
* The insert lands before the next tuple's first row read. One register more
  would put the write in the cycle of that read, which a single-port SRAM
  cannot serve.
* With three match entries, one matched row of a tuple holds back the next
  tuple's second row read for a cycle, because two reads are always in flight
  between issue and compare. At balanced load that cycle is lost. With four,
  no read was held back unless two matched rows were still waiting. The
  partition bench then found that case (a 16-match tuple followed by a
  matching pair), and the RTL has six.
* A ``cfg_clear`` can reach a partition while a tick waits in its input
  queue, because ticks have no order-log entry. The tick then acts after the
  clear and only sets the age bits of empty slots, so the order is free.
* A tick is applied in a cycle of its own, never together with an insert.
* A bank register of the order log may take a lane's entry at the location
  that it shows next although the write does not come, because that location
  then holds no entry and the write that fills it later lands in the register
  again. The write enables then stay off the bank registers.

Each counterexample gives a directed test:

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Case
     - Stimulus
     - Expected
   * - W1
     - R1 to R9 to one bucket (R9 in row 2b+1), a tick, S tuple Q1 with a
       tick right behind it, then Q2 and R10
     - Q1 gets 9 results in slot order, Q2 none, R10 two (Q1, Q2)
   * - W2
     - R1 to R16 one every two cycles, R17 overwriting slot 0, then an S
       tuple in the next cycle
     - 16 results: R17, then R2 to R16
   * - W3
     - S tuple A, then R tuples B and C that match it, two cycles apart
     - ``evt_stall`` never pulses, C's record two cycles after B's
   * - W4
     - R1 and R2 back to back to one bucket, then an S tuple
     - 2 results, R1 then R2
   * - M1
     - four records use up the done credits, then a tuple with a match
     - its result waits until its record has left
   * - M2
     - no done credits returned, more tuples than both completion FIFOs hold
     - loading stops, nothing is lost, every record arrives once credits
       return
   * - M3
     - a 16-result tuple of partition 1, then four tuples of partition 0
       without results
     - the four retire in one cycle, ``done_credit`` pulses four cycles in a
       row, every partition holds 4 credits at idle
   * - M4
     - output held until the order log is full
     - ``in_*_tready`` falls, nothing is lost, results leave in order

The partition bench carries W1 to W4, M1 and M2 as timed cases at the cycles
that they need: W1 in its ``tick`` run, with the second tick one, two and
three cycles behind Q1, W2, W3 and W4 in its ``hazard`` run, and M1 and M2 in
its ``credits`` run. W3 also runs with forty matching tuples in a row. In M2
the partition takes 20 of 26 tuples before loading stops: 4 whose records
have left, 8 loaded with their records held and 8 in the input queue.

For M4, the top bench's ``boundaries`` run stops the output with 3,000 tuples
offered, checks that both ``tready`` are low after 2,000 cycles, and then
checks that every result leaves in order. A simulation of that run with a
monitor on the order log saw all 68 entries in use. M3 is not in the top
bench yet, because the top bench cannot see the credits at the partition
boundary.
