==============================
Stream-join engine: test notes
==============================

The engine is tested through its own pins. Every register outside the TAP is a scan flop on one of 72
chains, with ports ``scan_in[71:0]``, ``scan_out[71:0]`` and ``scan_en`` on the east edge, and an IEEE
1149.1 TAP on the same edge selects scan and starts the memory BIST. There is no boundary scan, since the pad
ring owns it. The BIST procedure has notes of its own.

The figures below come from the routed netlists of run ``rel-1.0`` (release 1.0) unless a figure names another run.

TAP
===

The TAP has a 4-bit instruction register and three data registers. Instructions and data are shifted in and
out least significant bit first. Capture-IR loads 0b0001. The current instruction and its decodes
(``test_mode`` and the BIST request) change on the falling edge of ``tck`` in Update-IR, and Test-Logic-Reset
makes IDCODE current. ``jtag_tdo`` changes on the falling edge and is driven low outside Shift-IR and
Shift-DR. ``trst_n`` clears the TAP asynchronously and needs no ``tck``.

.. list-table::
   :header-rows: 1
   :widths: 10 14 26 50

   * - Code
     - Instruction
     - Data register
     - Effect
   * - 0x1
     - IDCODE
     - IDCODE, 32 bits
     - none, the reset instruction
   * - 0x2
     - INTSCAN
     - BYPASS, 1 bit
     - ``test_mode`` is 1 while it is current
   * - 0x3
     - RUNBIST
     - BIST result, 9 bits
     - runs the memory BIST while it is current
   * - all others
     - BYPASS
     - BYPASS, 1 bit
     - none

.. list-table::
   :header-rows: 1
   :widths: 18 10 24 48

   * - Data register
     - Length
     - Captures
     - Bits
   * - IDCODE
     - 32
     - 0x1000_1001
     - [31:28] version 1, [27:12] part number 0x0001, [11:1] manufacturer 0, [0] 1
   * - BYPASS
     - 1
     - 0
     -
   * - BIST result
     - 9
     - the result, or 0 until ``done`` has crossed into ``tck``
     - [0] ``done``, [1] ``fail``, [8:2] first failing macro, as the BIST notes give them

The TAP's 59 flops are not scanned, because they hold ``test_mode``.

Scan chains
===========

Chains 0 to 7 belong to the top. Chain 8 + 16i + k is chain k of partition ``u_partition_i``, and it runs
from the top's pin straight to the partition's own scan pins and back, through repeaters only.

.. list-table::
   :header-rows: 1
   :widths: 14 22 16 16 32

   * - Chains
     - Where
     - Flops
     - Clock
     - Lockup latch
   * - 0 to 2, 4 to 6
     - top
     - 2,188
     - ``clk``
     - none
   * - 3
     - top
     - 2,189
     - ``clk``
     - none
   * - 7
     - top
     - 2,189
     - ``clk``, then ``hclk``
     - ``scan_lockup_7`` after flop 1,916
   * - 8 + 16i to 22 + 16i
     - ``u_partition_i``, chains 0 to 14
     - 1,433
     - ``clk``
     - none
   * - 23 + 16i
     - ``u_partition_i``, chain 15
     - 1,434
     - ``clk``
     - none

That is 109,222 scan flops, 17,506 in the top and 22,929 in each partition. The chains are cut to equal
lengths in the order of each clock tree's leaves, and each is within 0.07% of its level's mean length,
against the 5% allowed.

Only chain 7 crosses between clock trees. It takes the top's 1,916 remaining ``clk`` flops and then all 273
``hclk`` flops, with the lockup latch (``DLLx1_ASAP7_75t_L``, on ``clk``, transparent while ``clk`` is low)
between them. Partition chains stay in their own tree.

Every scan flop shifts through its inverting output. A chain whose length is odd therefore delivers each bit
inverted, and the chain order file gives the inversion at every flop.

INTSCAN
=======

Entry, from any state, with ``trst_n`` high:

1. five ``tck`` cycles with ``jtag_tms`` high, or a ``trst_n`` pulse of 40 ns, to Test-Logic-Reset;
2. ``jtag_tms`` 0, 1, 1, 0, 0 on five rising edges, through Run-Test/Idle, Select-DR-Scan and
   Select-IR-Scan to Capture-IR and Shift-IR;
3. ``jtag_tdi`` 0, 1, 0, 0 on four edges, with ``jtag_tms`` 0, 0, 0, 1, which shifts in 0x2 and ends in
   Exit1-IR;
4. ``jtag_tms`` 1 to Update-IR, where ``test_mode`` rises on the falling edge, then 0 to Run-Test/Idle;
5. ``tck`` stopped low.

``test_mode`` then holds, and it connects ``rst_n`` straight to the core registers, past the reset
synchronizer, so that the patterns control the core reset. ``trst_n`` must stay high and ``tck`` stopped
until the patterns are done.

Exit is five ``tck`` cycles with ``jtag_tms`` high, a ``trst_n`` pulse, or any other instruction through
Update-IR. ``test_mode`` falls at once, and the core is then in whatever state the last pattern left, so
``rst_n`` and ``hresetn`` must be applied for their minimum lengths (the specification, section Resets)
before functional use.

Shift and capture
=================

.. list-table::
   :header-rows: 1
   :widths: 14 30 20 36

   * - Phase
     - Clocks
     - ``scan_en``
     - Constraints
   * - shift
     - ``clk`` and ``hclk`` in phase from one tester clock, 5 ns
     - 1
     - ``shift``: ``test_mode`` 1, ``scan_en`` 1, 40% of the period outside on the scan ports
   * - capture
     - ``clk`` at 640 ps, ``hclk`` at 1000 ps, at speed
     - 0
     - ``capture``: ``test_mode`` 1, ``scan_en`` 0, functional port budgets

* A load takes as many shifts as the longest chain, 2,189, which is about 10.9 us at 5 ns. The unload of one
  pattern overlaps the load of the next.
* ``scan_en`` is the test enable of every clock gate as well, so in shift every gate is open, and in
  capture the gates follow their functional enables. It reaches the flops through a buffer tree. It must
  fall one shift period ahead of the first capture edge, which is how the ``shift`` constraints time it.
* A chain that ends on a register of the ``hclk`` tree (in the top, chain 7, which ends in the AHB slave's
  registers) leaves through its ``scan_out`` with ``hclk``'s timing, so the ``shift`` constraints count that
  port's budget from ``hclk``'s registers; every other ``scan_out`` counts from ``clk``'s. The tester clocks
  both trees from one clock, and the ``hclk`` tree is about 430 ps shorter than the ``clk`` tree (``rel-1.0``).
* ``rst_n`` and ``hresetn`` reach the registers through functional logic only, so they act in capture and
  have no effect while the chains shift. The scan flush simulation holds them high. ``tck`` stays stopped.
* The SRAMs are not on the chains.

In run ``rel-1.0`` shift setup has 1,302.9 ps of slack at SS and shift hold +9.1 ps at SS and +1.5 ps at FF
in the top; capture setup misses by 142.0 ps at SS, on the path from ``rst_n`` to ``pass_w_ready``, an open
item of the top's sign-off. The partition closes both modes (``rel-1.0``: shift and capture met at both
corners).

Chain order file
================

``make views`` writes the order of every chain of a level to ``build/LEVEL/handoff/LEVEL.chains``, from the
final netlist. The top's file holds all 72 chains, with the partitions' flops under their instance names
(``u_partition_2/...``), and the partition's file its own 16. Each line is one element, in shift order from
``scan_in`` to ``scan_out``:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Column
     - Content
   * - ``chain``
     - chain number, the index of its ``scan_in`` and ``scan_out`` pins
   * - ``position``
     - 0 for ``scan_in``, the flop's place counted from ``scan_in`` (1 is the flop next to it), the number
       of flops ahead of a lockup latch, or length + 1 for ``scan_out``
   * - ``kind``
     - ``scan_in``, ``flop``, ``lockup`` or ``scan_out``
   * - ``name``
     - pin or instance name
   * - ``cell``
     - library cell
   * - ``clock``
     - clock port that reaches the element through the tree and its clock gates
   * - ``inversion``
     - 1 when the element's input holds the ``scan_in`` bit inverted

After a load of L shifts, the flop at position p holds the bit shifted in at shift L - p + 1, inverted when
its inversion is 1. On unload, the flop's value reaches ``scan_out`` inverted when its inversion and that of
the ``scan_out`` line differ.

The file is written only when every chain traces from its ``scan_in`` to its ``scan_out`` without a break or
a branch, every crossing between trees has its lockup latch, every scan flop lies on a chain and takes
``scan_en``, the partition chains pass straight through the top, and each level's chains are within 5% of
their mean. Otherwise ``scripts/chain_order.py`` names the fault and writes nothing. One scan flop's scan
input tied low in a copy of the partition's netlist (``make views-fault``) gave
``chain 13: broken after 663 flops`` and no file.

Memory BIST in simulation
=========================

The SRAM simulation models check what BIST does at their own pins, and they can hold one read bit stuck.
Both benches use them, and so do the netlist simulations. The models read no signal of the RTL, so a fault
of the sequencers, the wrappers or the result logic shows only at the macro pins or at the BIST ports.

March check
-----------

Each model watches its port with ``sram_march_monitor``:

* A March is recognized once up(w0) has written zeros to every row, each row once, in consecutive cycles
  and with no other operation between. Functional traffic does not write a whole array of zero words in a
  row. The rows must have been written from row 0 upwards. A zero write that does not follow the one
  before it in the next cycle starts a new search, so zero writes ahead of the March, such as those of the
  BIST registers' power-up state before the first reset, are not counted in it.
* From then on every operation must be the next one of March C- as the BIST notes give it, in its own
  cycle: read or write, row, and the bit written to the whole word. The top's RAMs and the window RAMs
  take one operation a cycle. A result-queue RAM takes part in the partition's 256-address sequence at
  addresses 0 to 63 only, so it is idle between its parts of the elements. A missing, extra or reordered
  operation, a wrong row order or a wrong background bit fails at its first operation. Read data is not
  judged, since that is the comparators' work.
* No operation may come in the 4 cycles after the macro's last read of up(r0), the partition's drain and
  the shorter of the two.
* A March that stops is taken as aborted when the macro's next operation comes 6 or more cycles after its
  last one, and no run option is needed. An operation off the sequence after a shorter gap fails. After an
  abort the logic behind each macro stays in reset for longer than that. This holds at the partition too,
  since its ``bist_start`` stays low for at least 4 cycles before it rises again (Stream-join engine:
  interface, section join_partition): with 4 cycles low, the new run's first operation comes 6 cycles after
  the stopped March's last one. A shorter low is outside the interface, and the check may stop a
  simulation of it. At the partition bench, which
  releases ``rst_n`` 4 cycles after ``bist_start`` falls, the first access comes 8 cycles after the last
  March operation. The top releases the partitions 2 cycles after the datapath's 8-cycle hold (BIST
  notes, section During BIST).

A failure is an ``$error`` with the macro's instance path, the operation seen and the one expected.

Faults
------

``+sram_fault`` holds read data bit 0 at 1 in every model whose instance path contains its text:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Form
     - Fault
   * - one name, ``g_lane[6].u_lane.u_ram_s``
     - always, functional reads included
   * - a comma-separated list
     - entry k during the k-th March of each model, from its first read to its last or to the point where
       it stops, none outside the Marches; an empty entry gives a March without a fault

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - BIST checks
   * - partition ``bist``, seed 9
     - March C- on good models, the first after zero writes to rows 254 and 255 of every R window RAM
       (sixteen tuples of zeros to bucket 127). An abort after 700 cycles and a rerun. Aborts after 100,
       300, 1,500, 2,200 and 2,564 cycles (up(w0), element 1 with the queue RAMs active, element 3 with
       them idle, element 4, the drain), each followed by traffic, and a whole run.
   * - partition ``bist_walk``, seeds 10 and 11
     - ten Marches each, with the stuck bit in another macro every time: lanes 0 to 4 (R, then S) in seed 10,
       lanes 5 to 7 and queue RAMs 0 to 3 in seed 11. Each March must report its macro's local number, so
       every comparator and every input of the first-failing-macro logic is seen to fail once.
   * - partition ``bist``, seed 12
     - the same with both windows of lane 0 stuck, the lower number reported, also before each abort after
       the first read
   * - top ``bist``, ``bist_fault``
     - RUNBIST with the March check on all 88 models; the fault runs stick egress RAM 2 (macro 86) and
       lane 2's S window of partition 0 (macro 5)
   * - top ``bist_traffic``
     - RUNBIST in mid-traffic. RUNBIST stopped by ``trst_n`` in partition 0's element 3. RUNBIST taken with
       results leaving in every cycle (below), stopped by Update-IR with the top's RAMs and partition 0 in
       element 1. RUNBIST stopped by a TAP reset through ``jtag_tms`` late in partition 1's up(w0). A whole
       run after zero writes to rows 254 and 255 of partition 1's R window RAMs (a seed that sends key 0 to
       bucket 127 there, then sixteen R tuples of zeros). RUNBIST with ``rst_n`` held.

Counters at the BIST start
--------------------------

The egress holds a burst of 128 results behind a stopped output, and ``out_tready`` rises at the edge that
enters Update-IR with RUNBIST. Results then leave in every cycle until the datapath reset closes the output,
20 of them with seeds 1 to 5, and the last leaves at the first edge of that reset. The bench checks that
they left in consecutive cycles and that results still waited when the output closed. It reads
``CNT_IN_R``, ``CNT_IN_S``, ``CNT_RESULTS`` and ``CNT_PASS`` before the release, with every port still,
and again after the run has been stopped and a workload drained, with passing-bus words moving in between.
Each counter must have risen by the handshakes that the bench counted at its port, and every counter is
then compared whole, as after the other tests.

Mutants
-------

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Mutant
     - Change
     - Caught by
   * - partition 8
     - lane 4 S window's mismatch pulse stuck at 0
     - ``bist_walk`` seed 10, March 10: ``end of run: bist_fail 0 with macro 9 stuck``
   * - partition 32
     - bit 5 of the queue's BIST address inverted
     - the March check, in the first ``bist`` run: ``up(w0) wrote zeros to every row, but not in order
       from row 0 upwards`` on queue RAM 3
   * - partition 93
     - the element counter steps to 6 when the drain starts
     - none. The counter is cleared before it is read again, so no output changes
   * - top 11
     - the top's element 5 taken as a pair, so that up(r0) also reads and writes 0 at every row
     - the March check in the first RUNBIST of any run (``bist_fault``, macro 5): ``read of row 0 in
       element 5 of March C-, expected read of row 1`` on the top's RAMs

Partition mutant 93 was shown to be equivalent by a proof of ``part_bist`` against its mutant, from a
start of zeros, with every output compared (abc pdr: pass). The same set-up with the end of the March
moved to element 4 fails at step 2,306, so the proof does see a changed output.

Checks seen to fail
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 34 36

   * - Check
     - Bad input
     - Result
   * - up(w0) row order
     - partition mutant 32
     - ``$error`` on queue RAM 3, run fails
   * - operation order in elements 1 to 5
     - top mutant 11
     - ``$error``
   * - no operation in the drain
     - tests/faults/march_extra_element.patch, two elements added after up(r0) in the partition
     - ``$error``, ``read of row 0 in cycle 1 after the last read of March C-``
   * - every macro's mismatch reported
     - partition mutant 8
     - ``bist_walk`` seed 10 fails
   * - operation in its own cycle
     - the partition's sequencer held for one cycle at element 2, address 100 (a copy of ``part_bist``)
     - ``$error``, ``read of row 100 in element 2 of March C-, 2 cycles after the operation before,
       expected read of row 100 in cycle 1``
   * - a stopped March taken as aborted
     - a March check that fails every March that stops, in partition ``bist`` seed 9 and top
       ``bist_traffic``
     - ``$error`` at the first access after each abort, for example ``... in element 1 of March C-,
       expected write of 1s to row 21`` on the window RAMs after the abort at 300 cycles, and ``write of 0s
       to row 0 in element 1 of March C-, expected read of row 122`` on the top's RAMs after Update-IR
   * - zero writes ahead of up(w0) not counted
     - a search that keeps earlier zero writes in its run, in the same runs
     - ``$error``, ``up(w0) wrote zeros to every row, but not in order from row 0 upwards`` on every R
       window RAM that took the zero tuples
   * - counters across the BIST start
     - the egress's result event cleared in reset, so that the result taken at the first edge of the
       datapath reset is not counted
     - ``BIST start: CNT_RESULTS rose by 131 across RUNBIST, with 132 handshakes`` in ``bist_traffic``
       (Verilator, seed 1), and the same shortfall of one with seeds 1 to 5 in the simulator

What the checks leave open:

* The top has one fault run for its own RAMs (egress RAM 2) and one for a partition's. A RUNBIST takes
  10,423 cycles, and a walk over the other seven RAMs would take the top bench past its time. A mismatch
  lost in one of those seven wrappers is therefore not seen by the top bench.
* Between its parts of elements 0 to 4 a queue RAM is idle for 192 to 768 cycles. A March that loses or
  gains an element at such a point cannot be told there from one that was aborted, so the queue RAM takes
  its next operation as the first after an abort. A sequencer that does so fails at the window RAMs, which
  run without gaps, and the partition bench also checks the run's cycle count. A fault of the queue RAMs'
  own path at such a point is left to their comparators.
* A sequencer that stops for 6 or more cycles in mid-March and then goes on is taken as aborted. The
  partition bench's cycle count sees it, and the top bench, which polls the result every 156 cycles, may
  not.
* A March cut short at the very end of a run, with no later operation, is not reported.
* The netlist simulations use the same models and so run the March check. RUNBIST on the final netlists
  passes with it (run rel-1.1-5).
* The partition bench's BIST runs pass in Verilator, as sign-off runs them, and every whole March fails in
  the simulator with ``March C- took 2566 cycles, not 2565``. Reading the outputs at the falling edge moved
  both simulators by one edge and kept them one apart (Verilator then failed at 2564), so they differ where
  the bench drives ``bist_start`` at the rising edge, not where it reads ``bist_done``.

Ingress backlog runs
====================

The top bench's ``backlog`` test runs after ``late_wrap`` in one run (``+test=late_wrap,backlog``), since
sign-off's bench is held to twelve runs. It covers cases 29, 30 and 31 of the design review of the setup
changes, with every result, the watermark and the counters checked against the reference model. The run
stands apart from sign-off's bench list, in ``make bench-backlog`` and the project checks of ``make
signoff``, because its whole-measure rate check fails (below) and sign-off's coverage and mutants need every
run of that list to pass unmutated. The figures below are from the simulator with seed 1, as ``make
bench-backlog`` runs it. Verilator was not run again after the ingress change.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Case
     - Stimulus and check
     - Figures with ten prefetch registers
   * - 29
     - Workload of 6,000 tuples, ``out_tready`` held low until both ``in_*_tready`` have been low for 32
       cycles, then high. Two rates must be 2.000 tuples a cycle, each by the workload's rule (first and
       last 32 cycles left out): the rate from the release, and the rate from the first cycle without a
       result waiting at the output. The result rate over the first 128 cycles and the rate and refused
       port cycles in each window of 256 cycles are printed.
     - Ports closed after 445 cycles. 1.000 results a cycle after the release. From the first cycle
       without a result waiting (385 cycles after the release) 2.000 tuples a cycle, which passes. From
       the release 1.9996, which fails (``1.9996 tuples a cycle after the output was released``), see
       below.
   * - 30
     - S runs 400 tuples behind R at one tuple a cycle, so R is held and refused once its buffer is full.
       S then catches up, and both streams at one tuple a cycle each must give 2.000 tuples a cycle
       between the first and last caught-up S handshakes.
     - R took 138 tuples (136 with eight registers) and was refused in 262 cycles. 2.000 tuples a cycle
       once S caught up.
   * - 31
     - After S stops, R drains its backlog alone and goes on at one tuple every two cycles, every other
       tuple late. A tuple that passed the buffer and its read register into empty heads has its first
       result exactly three cycles later than the bypass (measured first in the same test). At least 16
       such tuples are required, and they are counted in the log.
     - 99 tuples went from the buffer into empty heads (22 cycles, against 19 on the bypass), 124
       waited in the backlog.

Between the tests of one run the bench scores what the last test saw against that test's model, fails on
any result still missing, and then clears the result lists as a core reset does.

The ``late_wrap`` failure of run so-b-3 (``result 1198 not expected``) was the bench's own. The result pairs R
0x890 and S 0x89b with key 0xd887f0ab, both from the workload that starts at 0xffff_f900, so both lie 0x890
past the wrap. S was merged with watermark 0x89b, not late, into partition 1 bucket 17, where R 0x888, 0x88c and
0x890 were stored. Each passes the match rule (the specification, section Match): t.ts - s.ts is at most 0x13
against W of 0x1000, and wm - W is 0xffff_f89b, which every stored entry is at or after in serial-number
order. The model expected the three results as 1196 to 1198, and the engine gave them in cycles 2792 to 2794.
The failure came at cycle 4466, when the next test's reset scored the old observed list against the new,
empty model. Release 1.0's RTL gives the same results. With the bench corrected (run so-d-1) the check is
still made and ``late_wrap`` passes.

Release 1.1's first build (``46bd866``, eight prefetch registers) lost port cycles for as long as the
buffers held a backlog. A probe of the merge's pops, the heads' fill and the buffers' counts showed the
cause: with the buffer never empty, each stream is read at one tuple a cycle, its own average rate, so only
the prefetch registers can carry a run of one stream that the merge takes at two a cycle, and the read
register added for setup took one of their places. The heads then held a single tuple while 126 waited in
the buffer, in 45 of 2,265 cycles. The rates below are from the simulator, seed 1; seeds 2 to 5 gave the
same picture.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - After the release
     - 8 registers (46bd866)
     - 9 registers (trial)
     - 10 registers
   * - cycles 1 to 256
     - 1.906, 24 refused
     - 1.914, 22 refused
     - 1.918, 21 refused
   * - each later window of 256 cycles
     - 1.961 to 1.996, 1 to 10 refused
     - 1.992 to 2.000, 0 to 2 refused
     - 2.000, none refused
   * - rate from the first cycle without a result waiting
     - 1.978
     - 1.996
     - 2.000
   * - rate from the release
     - 1.976
     - 1.995
     - 1.9996

Twelve registers gave the same figures as ten. With eight the new check fails
(``1.9780 tuples a cycle once no result waited at the output``), which is the bad input that it was seen to
fail on.

The whole-measure check still fails with ten. Nearly all of the refused cycles of the first window lie in the
first 12 cycles after the release: the order log is full for 8 cycles while the egress retires the stop's
entries, and the ports open again 10 cycles after ``out_tready``. After the first 32 cycles, which the rule
leaves out, one port cycle is refused (R, 99 cycles after the release) while the merge takes two tuples in
every cycle around it. Both buffers are full at the release, so when the merge's timestamp order takes two
tuples of one stream, the other stream's full buffer must refuse its port, and the engine cannot take more
than two tuples a cycle to make up for it. Each such cycle leaves a free place that later runs use, so the
losses stop after a few. We read this as a limit of any two-a-cycle merge that starts with both buffers
full, not of the specification's sustained rate, but the check stays as it was written and is listed as
open.

Not yet done: the planted faults that should make each of these checks fail once (the read-register
select of the first head for case 31, a slower buffer read for cases 29 and 30) have not been run.

Egress delivery runs
====================

The top bench's ``egress`` test runs after ``uniform`` in one run (``+test=uniform,egress``), since sign-off's
bench is held to twelve runs. The other runs check every result and its hold under stalls, but not when it
leaves, so an egress that lost output cycles passed them all.

The test stores sixteen S entries of one key in each partition, so every R probe gives sixteen results and a
burst of eight probes gives 128, one for each entry of the egress buffer. With the output ready throughout, a
burst leaves in 200 cycles, in groups of four results with three idle cycles between. The burst is then sent
again under each stall pattern below, with ``out_tready`` taken from the pattern from the cycle after the
first result. The bound for a result is the cycle in which an output that sends one waiting result in every
ready cycle would send it, each result being ready when it left in the burst without stalls.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - ``out_tready``
     - Check
   * - a single stall every 8 cycles, 12 in all
     - every result by its bound
   * - a single stall every 3 cycles, 24 in all
     - last result by its bound
   * - a two-cycle stall every 11 cycles, 8 in all
     - last result by its bound
   * - one stop of 40 cycles
     - last result by its bound
   * - low from the offer until 600 cycles later, then high
     - 128 results in consecutive cycles

A result that arrives while the last buffered result is being read goes into the buffer, and the output then
loses a cycle. In the 40-cycle stop, result 84 leaves at cycle 134 against a bound of 133. A probe of the
egress showed the arrival with the count at 0 and a read in flight, then a ready cycle with the count at 1 and
nothing offered. The plan does not rule this out, so the denser patterns are held to the bound at the burst's
end only, where each meets it exactly. With the stall patterns started 0 to 5 cycles later, the first pattern
still met every bound exactly.

We applied 75 mutants of ``egress.sv`` by hand (conditions of the head, queue, fill, bypass, read-ahead and
ready logic stuck at 0 or 1, thresholds moved by one, reset values changed or lost) and ran the twelve runs in
the simulator with seed 1 and the assertions left out, as sign-off's mutants are. Sign-off's own draw (run
so-bcm) held one egress mutant, which was caught. Four of the hand mutants passed every run before this test
and fail it now:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Failure in ``+test=egress``
   * - bypass only while ``prefetch_fill[1]`` is low, in place of ``prefetch_fill[2]``
     - ``stall shape 0, result 14 of the burst left 25 cycles after the first, bound 24``
   * - ``buffer_read`` judged as if a read were always pending
     - ``held burst's result 3 left 2 cycles after the one before``
   * - no read while one is pending
     - ``stall shape 1, result 127 of the burst left 248 cycles after the first, bound 199``
   * - ``backlog_none`` without ``~read_pending``, so that an arrival behind the last read is lost
     - ``result 596 differs``

These lines are unchanged since before the head register, and the test fails the same way on the four
mutants of the former egress and passes on it.

The test then stops the output and offers 330 R probes of one result each, four cycles apart, so that the
results reach the egress one at a time. The engine must take exactly 311 before its R port stays shut for 200
cycles, and the port must open again within 15 cycles of ``out_tready`` rising. Both figures were measured on
this RTL (seeds 1 to 5 give the same) and must be measured again when a store's depth or the restart path
changes. Offered back to back, the engine takes 316, since the merge and hash lanes then hold pairs. The bench
reads nothing inside the design, because sign-off's bench must not, so the egress buffer's own fill is seen
only through these port figures. The five hand mutants that passed every run before this check:

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Mutant
     - Effect
     - Result
   * - limit for a steady count (127) lowered by one
     - the buffer stops at 127 when results arrive three or more cycles apart
     - ``egress: 310 probes taken behind the stopped output, expected 311``
   * - limit for a read alone (128) lowered by one
     - a full buffer takes its next result one cycle late after its first read
     - ``egress: R port open 16 cycles after the release, bound 15``
   * - limit for a count step of one (126) lowered by one
     - ready falls a cycle early at a count of 126
     - not caught
   * - limit for a count step of two (125) lowered by one
     - ready falls a cycle early at a count of 125
     - not caught
   * - reset of ``result_ready`` lost
     - none at any port
     - equivalent

The two that are not caught only delay the egress's intake near a full buffer. A model of the ready logic over
4,000 random patterns of reads and arrivals shows each losing at most one entry of intake, and never the fill
reached behind a stop. No result or output cycle changes, since at those counts at least 125 results wait in
front of the delayed one. At the ports they show only as an input handshake a cycle later under sustained
backpressure (in the half-ready phase of ``boundaries``), a timing that the specification leaves free, so we
have no port check for them.

``result_ready`` differs from the unmutated value only from a reset edge to the first edge after the reset.
The egress merge takes the same ``dp_rst_n``, so its ``forward_active`` is low in exactly those cycles, and it
offers a result (``result_valid``) only while forwarding. ``result_ready`` reaches nothing else, so the mutant
is equivalent. In simulation, with the reset dropped and with the flop left without any reset, the value
differed from an unmutated copy in 579 to 35,956 cycles of ``resets`` and ``bist_traffic``, never with
``result_valid`` high, and every run's port handshakes were the same cycle for cycle.

With the test in the list, sign-off's bench, coverage and mutants pass (run so-bcm2, against so-bcm before
it): 17 of 17 bench items, lines 1,717 of 1,717 and branches 709 of 710, and 29 of 30 and 19 of 20 mutants
caught in both runs. The draw is the same, and its two survivors lie outside the egress (``ts_merge`` and
``part_bist``). The twelve runs take 31.1 s in Verilator, against 30.0 s before.

Sign-off mutant survivors
=========================

Run so-bcm2 left two survivors, one in ``ts_merge`` and one in ``part_bist``.

Mutant 11 sets the bits 27:24 group of the compare tree to "less" in ``r_before_wm``, only for the fourth R
queue place against the watermark. An R tuple at or after the watermark and in its 2^28 block is then flagged
late. That flag is read only after the merge takes two late R heads, and only if the merge advances in the
next cycle. In ``late_heads`` every such take was followed by a stall of partition 0, which compares the heads
again from the first two places. The ``boundaries`` run now has ``late_behind_held`` for each stream: MERGE_WAIT
holds one stream's first tuple while four late tuples and an on-time one queue behind it, spread over the
partitions, and CNT_LATE and the watermark are checked against the model. On the mutant it fails with
``watermark 00014020 after the drain, model 00014030: tuples left inside`` and ``late pair behind a held R
head: read of 0x10c gave 0000004d, expected 0000004c``. The same change in ``s_before_wm`` fails the S case.

Mutant 107 leaves ``queue_ren`` of ``u_partition_3.u_bist`` loaded while the sequencer is not running. It is
equivalent. While draining or finished the address is 255, outside the queue RAMs' 64 rows, and while
``start_q`` is low the sequencer is cleared from the second cycle on. The only changed cycle is therefore the
first one after ``bist_start`` falls in mid-March, which gives one extra ``queue_bist_ren`` two cycles later.
That signal reaches only the queue RAM wrappers, where ``bist_en`` (``start_q``) selects it, and ``start_q`` is
low then. Every rise of a partition's ``bist_start`` comes after SETTLE, which waits until every partition's
``bist_busy`` is low at the top's boundary registers, so ``start_q`` stays low for at least six cycles. At the
partition's own pins a ``bist_start`` low for one or two cycles would let the extra read reach a queue RAM,
with no compare. With the trst_n abort of ``bist_traffic`` moved from 1,500 to 1,701 cycles, the extra read
comes with ``start_q`` low, and the run passes. A later sign-off run of the same draw marks the mutant
equivalent by proof.

With both checks in the list every run passes at seed 1 and simulates 199,867 cycles in all, 1.3% more than
the 197,318 before. Verilator and sign-off were not run again.
