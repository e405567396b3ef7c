=====================================
Stream-join engine: memory BIST notes
=====================================

The engine's 88 SRAM macros are tested by a March C- run at core speed, started and read through the TAP's
RUNBIST instruction. Each partition has its own sequencer (``part_bist``) for its 16 ``fakeram_256x128`` and
4 ``fakeregfile_64x64``, and the top's controller (``mbist_ctrl``) runs the partitions one after another and
tests its own 8 ``fakeregfile_128x64`` beside partition 0. Every SRAM wrapper holds the multiplexer that hands
the macro to BIST and the comparator that checks its read data.

Running it through the TAP
==========================

``rst_n`` must be high and ``clk`` running, since with the core in reset BIST does not start and the result
reads as not done. ``tck`` runs at up to 50 MHz. From Test-Logic-Reset:

1. ``jtag_tms`` 0, 1, 1, 0, 0 to Run-Test/Idle, Select-DR-Scan, Select-IR-Scan, Capture-IR and Shift-IR;
2. ``jtag_tdi`` 1, 1, 0, 0 with ``jtag_tms`` 0, 0, 0, 1, which shifts in 0x3 and ends in Exit1-IR;
3. ``jtag_tms`` 1 to Update-IR, where the BIST request rises on the falling edge of ``tck``, then 0 to
   Run-Test/Idle;
4. stay in Run-Test/Idle, with ``tck`` running, for at least 11,000 ``clk`` cycles (352 ``tck`` cycles at
   20 ns);
5. ``jtag_tms`` 1, 0, 0 to Select-DR-Scan, Capture-DR, which captures the result, and Shift-DR;
6. nine shifts, ``jtag_tms`` 1 on the last, which bring out the result from bit 0 and end in Exit1-DR;
7. ``jtag_tms`` 1 to Update-DR, then 0 to Run-Test/Idle.

The rules of the instruction, and what the engine shows at its ports meanwhile, are in the interface
specification, section RUNBIST. The result stays readable, unchanged, for as long as RUNBIST is current. A
second run needs another instruction through Update-IR and then RUNBIST again.

Result register
===============

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``done``
     - the run has finished
   * - 1
     - ``fail``
     - a read returned a word other than the one expected
   * - 8:2
     - ``first_fail_macro``
     - number of the first failing macro, 0 to 87, valid with ``fail`` at 1

The whole register captures as 0 until ``done`` has crossed into ``tck`` through two flops, because the other
bits settle before ``done`` is set.

* 0x001 is a pass.
* 0x000 is not yet done. Read again after more cycles in Run-Test/Idle.
* Any value with bit 1 set is a fail, and bits 8:2 give the macro. For a macro number n below 80, the
  partition is n div 20 and its local number n mod 20, as the table below gives.

On the routed netlist RUNBIST reads 0x001 after 11,000 cycles (``make netlist-bist``). With the read data of
``u_partition_2/g_lane[3].u_lane.u_ram_s`` stuck at 1 in bit 0, it reads 0x0BF: done, fail and macro 47,
which is lane 3's S window in partition 2 (``make netlist-bist-fault``).

The first failing macro is the first whose mismatch reaches the controller. A partition's mismatch arrives
two cycles later than one of the top's macros, through the partition's output register and the top's
boundary register, and the partition's own first failing macro is taken when its stage ends. When several
macros fail first in the same cycle, the lowest number is reported.

Macro numbers
=============

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Number
     - Local
     - Instance
   * - 20p + 2k
     - 2k
     - ``u_partition_p/g_lane[k].u_lane.u_ram_r.u_macro``, lane k, R window
   * - 20p + 2k + 1
     - 2k + 1
     - ``u_partition_p/g_lane[k].u_lane.u_ram_s.u_macro``, lane k, S window
   * - 20p + 16 + m
     - 16 + m
     - ``u_partition_p/u_res_queue.g_ram[m].u_ram.u_macro``, result bits 64m + 63 to 64m
   * - 80, 81
     -
     - ``u_ingress_r.u_buffer_low.u_macro``, ``u_ingress_r.u_buffer_high.u_macro``, R tuple bits 63:0 and
       127:64
   * - 82, 83
     -
     - ``u_ingress_s.u_buffer_low.u_macro``, ``u_ingress_s.u_buffer_high.u_macro``, S tuple bits 63:0 and
       127:64
   * - 84 + m
     -
     - ``u_egress.g_macro[m].u_buffer.u_macro``, result bits 64m + 63 to 64m

Here p is 0 to 3, k is 0 to 7 and m is 0 to 3.

March algorithm
===============

The run is March C-, ten operations an address: up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0),
up(r0). Up runs from address 0 and down from the last address. Every write puts the same bit into every bit
of the word, and every read is compared with a word of the expected bit in the next cycle. The sequencers
issue one operation a cycle.

* In a partition all 20 macros run in parallel on one address sequence of 256 rows. The 64-row result-queue
  macros take part only at addresses 0 to 63, in both directions, so their own order is kept.
* The top's 8 macros run on their own sequence of 128 rows, broadcast to all eight, while partition 0 runs.
  They are handed back to the datapath once their March has drained, 8 cycles after their last read.
* The partitions run in the order 0, 1, 2, 3, so that a quarter of the SRAMs is active at a time.

Cycle count
===========

The count follows from the registers of the RTL, and was not measured by a counter.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - ``clk`` cycles
   * - request from Update-IR through the two-flop synchronizer
     - 1 to 2
   * - start edge, then the wait for every partition to report idle
     - 2
   * - in each stage: the top's start register, the boundary register and the partition's start register
     - 2
   * - March operations, 10 x 256
     - 2,560
   * - drain for the last read's mismatch pulse
     - 4
   * - the partition's output register, the boundary register and the stage end
     - 3
   * - **one stage**
     - **2,569**
   * - four stages and the final state
     - 10,277
   * - **from the synchronized request to done**
     - **10,279**

The top's March takes 10 x 128 = 1,280 operations and its 8-cycle drain, which ends well inside partition
0's stage. ``done`` then crosses into ``tck`` through two flops, at most two ``tck`` periods (about 63
``clk`` cycles). A read after 11,000 cycles in Run-Test/Idle therefore finds the run done with about 650
cycles to spare, and the whole run is far inside the 50,000 cycles allowed. The top bench, which polls the
result every five ``tck`` periods (about 156 ``clk`` cycles), reports 10,423.

During BIST
===========

While the run lasts, the datapath and the partitions are held in reset: the controller's running flag keeps
the datapath reset and the partitions' resets low, and the input ports refuse tuples and ``out`` offers
nothing. Tuples and results in flight are lost, the windows are emptied and the watermark returns to 0. The
passing bus, the counters, the used configuration and AHB-Lite reads keep working, and ``STATUS`` shows
``bist_running``. When the run ends, the datapath leaves reset after the usual 8-cycle hold and the
partitions two cycles after it, all empty. The datapath stays in function while RUNBIST stays current.

Aborting
========

The run stops when the BIST request falls: on Update-IR with another instruction, in Test-Logic-Reset, or
at once with ``trst_n`` low. Once the falling request has passed the synchronizer, the controller returns to
idle in one cycle, releases the top's macros and drops the partitions' start, and each partition drops its
macros and clears its sequencer one cycle after its start falls. The datapath then leaves reset after the
8-cycle hold, empty. ``done`` is not set, so the register captures 0 and a partial result cannot be read. The
next RUNBIST starts a new run from the beginning, and so does a request still high when ``rst_n`` ends. A
``rst_n`` during the run stops it too and clears the result.
