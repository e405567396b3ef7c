=============================
Stream-join engine: interface
=============================

The engine is reached through six interfaces: the R and S tuple streams in,
the result stream out, the passing bus, AHB-Lite for configuration and
counters, and the TAP with the scan ports. A partition is reached only from
the top. Timing is counted in cycles of each port's own clock.

Formats
=======

Tuple
-----

A tuple is 128 bits. Stream R arrives on ``in_r_tdata`` and stream S on
``in_s_tdata``. Inside the engine a stream bit travels with the tuple
(0 for R, 1 for S).

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Bits
     - Field
     - Use
   * - 31:0
     - key
     - equality join and hash
   * - 63:32
     - timestamp
     - merge order, window and expiry, serial-number time
   * - 95:64
     - band attribute
     - unsigned, compared without wrap-around
   * - 127:96
     - payload reference
     - carried into the result only

Result
------

A result is 256 bits and pairs one R tuple with one S tuple, whichever of the
two probed.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 127:0
     - the R tuple, as received
   * - 255:128
     - the S tuple, as received

Join rule
=========

Serial-number time
------------------

Timestamps are compared modulo 2^32. Timestamp a is before b when the 32-bit
difference a - b, read as a signed number, is negative. The watermark is the
latest timestamp merged so far in this order, including the tuple being
merged, and is 0 after reset. Every tuple carries the watermark as it stood
right after that tuple was merged.

Match
-----

A stored tuple s in the opposite window matches a probing tuple t, which
carries the watermark wm, when all of these hold (W is ``WINDOW``, B is
``BAND``):

1. the slot's valid bit is set;
2. s.key equals t.key;
3. the band attributes, as unsigned 32-bit numbers, differ by at most B;
4. the signed 32-bit difference t.ts - s.ts lies in -W to W;
5. the signed 32-bit difference s.ts - (wm - W) is not negative, so the entry
   is not below the watermark less the width.

Windows and buckets
-------------------

The bucket is bits [8:2] of the hash below, and the partition bits [1:0].
Each partition keeps an R window and an S window of 128 buckets with
``2 x LANES`` slots each. A tuple probes the opposite window's bucket and then
overwrites one slot of its own window's bucket, at that bucket's replacement
pointer, which then advances by one (modulo ``2 x LANES``). The pointer
starts at 0 after reset, so a bucket keeps its latest ``2 x LANES`` inserts.
Slot j of bucket b lies in lane (j mod ``LANES``), SRAM row
2b + (j div ``LANES``).

A tuple's results leave in slot order (row 2b lanes 0 upward, then row 2b+1
lanes 0 upward), and the results of all tuples leave in sequence order. A
tuple without a match produces no output.

Hash
----

All shifts are logical on 32 bits, and the seed is ``SEED``::

   h0 = key ^ seed
   h1 = h0 ^ (h0 >> 16)
   h2 = h1 ^ (h1 >> 7) ^ (h1 >> 13)
   partition = h2[1:0]
   bucket    = h2[8:2]

Stream ports
============

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     - north
     - core clock, 640 ps
   * - ``rst_n``
     - in
     - 1
     - north
     - core reset, asynchronous assertion, active low
   * - ``in_r_tdata``
     - in
     - 128
     - north
     - R tuple
   * - ``in_r_tvalid``
     - in
     - 1
     - north
     - R tuple offered
   * - ``in_r_tready``
     - out
     - 1
     - north
     - R tuple accepted when ``in_r_tvalid`` is also high
   * - ``in_s_tdata``
     - in
     - 128
     - north
     - S tuple
   * - ``in_s_tvalid``
     - in
     - 1
     - north
     - S tuple offered
   * - ``in_s_tready``
     - out
     - 1
     - north
     - S tuple accepted
   * - ``out_tdata``
     - out
     - 256
     - south
     - result
   * - ``out_tvalid``
     - out
     - 1
     - south
     - result offered
   * - ``out_tready``
     - in
     - 1
     - south
     - result taken
   * - ``pass_w_data``
     - in
     - 512
     - west
     - passing-bus word in
   * - ``pass_w_valid``
     - in
     - 1
     - west
     - word offered
   * - ``pass_w_ready``
     - out
     - 1
     - west
     - word accepted
   * - ``pass_e_data``
     - out
     - 512
     - east
     - passing-bus word out
   * - ``pass_e_valid``
     - out
     - 1
     - east
     - word offered
   * - ``pass_e_ready``
     - in
     - 1
     - east
     - word taken

The stream ports follow AXI4-Stream with ``tdata``, ``tvalid`` and
``tready`` only. There is no TLAST, TKEEP or TUSER. Every output leaves a
register, except the ready signals, which are an AND of registers. Once
``out_tvalid`` is high, it and ``out_tdata`` hold until the handshake.
``out_tready`` reaches registers only, each through one select.

``in_r_tready`` and ``in_s_tready`` are low while any of these holds:

* the stream's ingress buffer is full;
* the core or the datapath is in reset, which includes a running BIST;
* a configuration transfer has reached the core and is not yet applied (a
  part of the time in which ``STATUS.cfg_pending`` is set).

Passing bus
-----------

The passing bus carries 512-bit words from west to east through exactly
three registers, one in each of the west, middle and east stages. Without
backpressure a word accepted on ``pass_w`` in cycle n is offered on
``pass_e`` in cycle n + 3, and one word a cycle passes. Backpressure from
``pass_e_ready`` reaches ``pass_w_ready`` one stage at a time. Every stage has
two entries, so its ready leaves a register and no word is lost or doubled.
``pass_e_valid`` and ``pass_e_data`` hold until the word is taken, as on the
stream ports. The bus is reset by ``rst_n`` and keeps running during BIST.
The words are not interpreted.

Ordering and collisions
=======================

Merge order and ties
--------------------

The merge takes up to two tuples a cycle, each time the earlier of the two
stream heads in serial-number order. When both heads have the same
timestamp, R goes first. Within a stream, tuples keep their arrival order.
A lone-stream merge can put an S tuple ahead of a later-arriving R tuple with
the same timestamp. That R tuple is not late, because equal is not before, and
is merged after it.

Lone stream
-----------

When one stream has tuples and the other has none, the merge cannot know
whether an earlier tuple of the other stream is still coming. The lone
stream's tuples are merged only when the other stream has no tuple anywhere
in the engine (its port, buffer and prefetch registers) and its port has had
no handshake for ``MERGE_WAIT`` cycles. Until then they wait. A stream that
delivers one tuple a cycle is therefore never overtaken by the other stream's
later timestamps, whatever ``MERGE_WAIT`` is.

The quiet time is counted from the cycle after the other port's last
handshake, and a stream counts as quiet since reset. A lone tuple that is
waiting is merged at most ``MERGE_WAIT`` + 2 cycles after that handshake. With ``MERGE_WAIT``
at 0 only the emptiness of the other stream counts.

Late tuples
-----------

A tuple whose timestamp is strictly before the watermark when it reaches the
head of its stream is late. No order can be kept for it, so it is merged at once,
ahead of the other stream's head (R first if both heads are late), and its
stream keeps its arrival order. A late tuple is merged at once, also when the
other stream is empty, and the lone-stream wait does not apply to it. It leaves the watermark unchanged, carries the
current watermark, joins like any other tuple and is counted in
``CNT_LATE``. Its results come only from entries that still pass the expiry
test.

Timestamp wrap and the epoch tick
---------------------------------

Timestamps may run through 2^32 - 1 to 0. Serial-number order is exact while
every pair of tuples that are compared lies within 2^31 of each other. To
keep it exact in the windows, the engine ages its entries. Each time the
watermark's bits [31:30] change, the top sends an epoch tick to all four
partitions, in dispatch order, immediately ahead of the tuple whose merge
changed them. A watermark step that crosses two of these boundaries gives one
tick.

At a tick every slot whose age bit is set is made invalid, and then every age
bit is set. An insert clears the age bit of its slot. An entry is thus
dropped at the second tick after its insert, after between 2^30 and 2^31 of
watermark advance. An entry can match only while the watermark is at most W
past it, and W is at most 2^30, so no entry is dropped while it could still
match.

A tick that reaches a partition right behind a tuple is applied after that
tuple's insert, so the new entry stays valid and has its age bit set.

Results are exact when the sources keep these rules:

* no tuple arrives 2^30 or more behind the watermark;
* the watermark advances by less than 2^30 at one tuple;
* after a core reset or a BIST run the watermark is 0, so the first
  timestamps lie below 2^30 (a first timestamp 2^31 or more after 0 would be
  late).

``WINDOW`` is clipped to 2^30 when written.

Back-to-back tuples to one bucket
---------------------------------

Every tuple's probe sees the inserts of every earlier tuple of its partition,
including the tuple in the slot just before it on the same bucket
(insert-before-probe). Two tuples of one stream to one bucket take
consecutive slots of the bucket. An R tuple and an S tuple that match thus
give exactly one result, with the later-merged tuple as the probe, as long as
the earlier one has not been overwritten by ``2 x LANES`` later inserts into
its bucket or dropped by the epoch tick.

Simultaneous read and write of one SRAM word
--------------------------------------------

The macro models return the old word when a word is read in the cycle it is
written. The design never reads a word in the cycle in which it writes it, so
it does not depend on that outcome:

* a tuple's probe and insert use different windows, and the insert is written
  in the tuple's second cycle, so the next tuple's probe, which starts no
  earlier than the third, reads the written row without a bypass;
* the ingress, egress and result-queue buffers read only entries that were
  written in an earlier cycle, and a tuple or result that arrives at an empty
  buffer passes it by.

Configuration under traffic
---------------------------

A write to ``WINDOW``, ``BAND``, ``SEED`` or ``MERGE_WAIT`` is taken into the
fabric shadow without wait states and sets ``STATUS.cfg_pending``.
``STATUS.cfg_pending`` is set from the write's data phase on, so a read whose
address phase is that data phase sees it. The written registers are then passed to the core as one transfer, and only they
are applied. Writes that arrive while a transfer is open are collected and go
in the next transfer, with the latest value of each register. After
``hresetn`` alone, for example, a write of ``BAND`` does not move the window
width back to the shadow's reset value.

When the transfer reaches the core, both input ready signals are held low, so
that the engine drains, and the transfer is applied once no tuple lies
between the ingress and the egress. That is the case in a cycle in which the
ingress buffers and prefetch registers, the merge, the hash, the dispatch
queues and the order log are empty and the egress merge is not forwarding.
The core sees it through a register, one cycle late. Counted in ``clk``
cycles from cycle 0, the first in which the core sees the synchronized
request:

* In cycle 0 both ``tready`` are still high, so a tuple can be taken at the
  end of it. They are low from cycle 1.
* Let cycle i be the first cycle, no earlier than cycle 4, in which no tuple
  lies between the ingress and the egress. The transfer is applied at the end
  of cycle i + 1, one cycle after that first idle cycle. The written registers
  take their new values at that edge and are used from cycle i + 2. The merge
  keeps its own copy of ``MERGE_WAIT``, which follows one cycle later and is
  in effect before the first tuple taken after the apply reaches the merge.
* Both ``tready`` rise in cycle i + 2, so the first tuple under the new
  configuration can be taken at the end of that cycle.
* With the engine already empty, i is 4. The ports are then closed in cycles
  1 to 5, and the new values are used from cycle 6.

The earliest idle cycle is cycle 4 because a tuple taken at the end of cycle
0 must be seen in the pipeline first. The partitions take ``WINDOW`` and
``BAND`` through boundary registers, and a seed change's clear is at their
pins in cycle i + 3, while the first tuple taken after the apply reaches them
in cycle i + 8 at the earliest. ``STATUS.cfg_pending`` clears once the
acknowledge has crossed back and both sides of the handshake are idle again,
six to seven ``hclk`` cycles after the apply. A write thus takes effect in
bounded time whenever the output is taken, and every tuple is joined entirely
under the old or entirely under the new configuration.

A write that changes the value of ``SEED`` also clears every valid bit of both
windows in every partition, because stored entries would otherwise sit in the
wrong partition and bucket. The bits are cleared at the end of cycle i + 4,
counted as above. A write of the same seed clears nothing. The clear can
reach a partition while an epoch tick still waits in its input queue, because
a tick that has left dispatch does not count as a tuple in flight. The tick
then acts after the clear and only sets the age bits of empty slots, so the
order of the two is free.

A configuration write taken just before the fabric sees a core reset is
applied after the reset ends, on top of the reset values, if its transfer was
still open. If the core had applied it already, it is reset with the rest.
The shadow reads the written value either way.

Registers
=========

The registers are 32-bit words on the AHB-Lite port, at byte addresses in
``haddr[11:0]``.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 18 44

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ``ID``
     - RO
     - 0x534A_0100
     - block identification and version
   * - 0x004
     - ``STATUS``
     - RO
     - see below
     - pending write, core reset, BIST state
   * - 0x010
     - ``WINDOW``
     - RW
     - 0x0000_1000
     - window width W, clipped to 0x4000_0000 when written
   * - 0x014
     - ``BAND``
     - RW
     - 0x0000_0000
     - band limit B
   * - 0x018
     - ``SEED``
     - RW
     - 0x0000_0000
     - hash seed
   * - 0x01C
     - ``MERGE_WAIT``
     - RW
     - 0x0000_0004
     - lone-stream wait in ``clk`` cycles, bits [7:0]
   * - 0x100
     - ``CNT_IN_R``
     - RO
     - 0
     - R tuples accepted
   * - 0x104
     - ``CNT_IN_S``
     - RO
     - 0
     - S tuples accepted
   * - 0x108
     - ``CNT_RESULTS``
     - RO
     - 0
     - results sent on ``out``
   * - 0x10C
     - ``CNT_LATE``
     - RO
     - 0
     - late tuples
   * - 0x110
     - ``WATERMARK``
     - RO
     - 0
     - current watermark
   * - 0x114
     - ``CNT_STALL``
     - RO
     - 0
     - row reads held back, all partitions
   * - 0x118
     - ``CNT_PASS``
     - RO
     - 0
     - words sent on ``pass_e``

.. list-table:: STATUS fields
   :header-rows: 1
   :widths: 10 22 68

   * - Bit
     - Field
     - Meaning
   * - 0
     - ``cfg_pending``
     - a configuration write has not yet been applied by the core
   * - 1
     - ``core_in_reset``
     - the core is in reset (``rst_n``)
   * - 2
     - ``bist_running``
     - RUNBIST owns the SRAMs and the datapath is held in reset
   * - 31:3
     - reserved
     - read as 0

Unused bits of ``MERGE_WAIT`` read as 0. The counters are 32 bits, count in
the core domain, wrap modulo 2^32 and are cleared by ``rst_n`` only.
``CNT_STALL`` adds up to four events a cycle. The configuration registers
read back the value last written (the fabric shadow), clipped in the case of
``WINDOW``.

AHB-Lite behaviour
------------------

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 18 44

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``hclk``
     - in
     - 1
     - east
     - fabric clock, 1000 ps, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - east
     - fabric reset, released synchronously to ``hclk``
   * - ``ahb_hsel``
     - in
     - 1
     - east
     - slave select
   * - ``ahb_haddr``
     - in
     - 12
     - east
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - east
     - transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - east
     - write when high
   * - ``ahb_hsize``
     - in
     - 3
     - east
     - transfer size
   * - ``ahb_hburst``
     - in
     - 3
     - east
     - burst type, ignored
   * - ``ahb_hprot``
     - in
     - 4
     - east
     - protection, ignored
   * - ``ahb_hwdata``
     - in
     - 32
     - east
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - east
     - previous transfer complete on the bus
   * - ``ahb_hreadyout``
     - out
     - 1
     - east
     - this slave's ready
   * - ``ahb_hrdata``
     - out
     - 32
     - east
     - read data
   * - ``ahb_hresp``
     - out
     - 1
     - east
     - 0 OKAY, 1 ERROR

* A transfer is taken when ``hsel``, ``hready`` and ``htrans`` NONSEQ or SEQ
  are seen at an address phase. IDLE and BUSY get a zero-wait OKAY.
* Reads of ``ID``, ``STATUS`` and the configuration registers, and
  configuration writes, complete without wait states. A read in the data
  phase of a write to the same register returns the new value.
* A counter read (0x100 to 0x118) takes a snapshot of the counter in the core
  through a handshake and inserts six or seven wait states (``hreadyout``
  low) until it returns. A counter read that follows another waits for the previous
  handshake to return to idle, about 10 ``hclk`` cycles a read in all. Every
  counter is read at its own snapshot, so two counters read one after the
  other may be some cycles apart. The value returned is the exact count in
  the ``clk`` cycle of the snapshot, including a carry into bit 8 that the
  counter itself takes only in the next cycle. For a read that waits for no
  earlier one, the snapshot counts every handshake at the ports up to the
  first ``clk`` edge after the end of the read's first data-phase cycle, or
  the second when the synchronizer resolves late, and none after it.
* Every access is a 32-bit word access. Other sizes are treated as word
  accesses with OKAY, and ``haddr[1:0]`` is ignored.
* Unmapped addresses read as 0 and ignore writes, with OKAY. Writes to
  read-only registers are ignored with OKAY.
* A counter read or a configuration write while ``STATUS.core_in_reset`` is
  set gets ERROR, in the usual two cycles (``hreadyout`` low with ``hresp``
  high, then both high). Such a write changes no register. A counter read
  that is waiting when the core enters reset also ends with ERROR.
  ``STATUS.core_in_reset`` follows the core reset through synchronizers, so
  an access within about five ``hclk`` cycles of the start of a core reset
  may still be taken.
* During ``hresetn`` the slave drives ``hreadyout`` high and ``hresp`` OKAY,
  and the shadow registers return to their reset values. An address phase in
  the first ``hclk`` cycle after ``hresetn`` is released is taken.

Resets at the ports
===================

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Event
     - Outcome
   * - ``rst_n`` alone
     - Tuples, results, windows, counters, watermark and the used
       configuration are lost or reset. ``pass_w_ready`` and
       ``pass_e_valid`` are low while the synchronized reset lasts, and
       ``in_*_tready`` and ``out_tvalid`` until the datapath hold ends at
       least 8 cycles later. The reset reaches the core three ``clk``
       cycles after the pin. The shadow registers keep their values, so they
       may read back other values than the engine uses until they are
       written again. A transfer in the first cycle in which a ready signal
       rises again is taken.
   * - ``hresetn`` alone
     - Shadow registers return to their reset values, so they may read back
       other values than the engine uses. The engine keeps its used
       configuration, its windows and its traffic. A configuration write that
       was being passed to the core is either applied whole or dropped whole.
   * - ``trst_n`` alone
     - The TAP returns to Test-Logic-Reset with IDCODE current,
       ``test_mode`` falls and a running BIST stops. Functional traffic is not
       affected unless BIST was running, in which case the datapath restarts
       empty.
   * - during BIST
     - The datapath and partitions are held in reset, so tuples and results
       in flight are lost, the windows are emptied and the watermark returns
       to 0. The input ports and ``out`` refuse transfers, while the passing
       bus, the counters, the used configuration and AHB reads keep working.
       A configuration write during BIST is applied during the run.

The control outputs after each reset alone, once it has ended and settled,
are given below. "Low" means low until the logic behind the port is ready
again, and "kept" means that the reset does not act on the output. Cycles are
counted in ``clk`` edges that see the new level of ``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Output
     - ``rst_n`` alone
     - ``hresetn`` alone
     - ``trst_n`` alone
   * - ``in_r_tready``, ``in_s_tready``
     - low from the fourth cycle of the reset until 12 cycles after it ends
     - kept
     - kept, or, if BIST was running, low until the 12th ``clk`` edge after
       ``trst_n`` falls
   * - ``out_tvalid``
     - low from the fifth cycle of the reset until a new result
     - kept
     - kept, or low until a new result if BIST was running
   * - ``pass_w_ready``
     - low from the third cycle of the reset until 4 cycles after it ends
     - kept
     - kept
   * - ``pass_e_valid``
     - low from the fourth cycle of the reset until a new word
     - kept
     - kept
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - kept (accesses that need the core get ERROR)
     - high and OKAY from the first ``hclk`` edge that sees the reset
     - kept
   * - ``jtag_tdo``
     - kept
     - kept
     - low from the falling edge of ``trst_n``

Power-up
--------

The core registers have no asynchronous reset, so after power-up the outputs
of the core domain (``in_r_tready``, ``in_s_tready``, ``out_tvalid``,
``pass_w_ready`` and ``pass_e_valid``) are undefined until ``rst_n`` has been
low for 5 ``clk`` cycles with ``clk`` running, and low from then on while
``rst_n`` stays low. The count is the distribution of the reset: two
synchronizer stages and the centre and west copies reach ``pass_w_ready`` at
the third edge, ``dp_rst_n`` closes the input ports and the passing bus's
valid registers clear at the fourth, and ``out_tvalid`` clears at the
fifth. A receiver must ignore ``out_tvalid`` and
``pass_e_valid`` in those first cycles. The power-up reset is the same
16-cycle reset as at any other time, which covers the 5 cycles.

The TAP's state, and with it ``test_mode`` and the BIST request, is undefined
until the first ``trst_n``. A core reset that ends before then may start a
BIST run, which closes the stream ports until ``trst_n`` or a TAP reset
through ``jtag_tms`` stops it. We therefore promise the stream ports after
power-up only once ``trst_n`` has been applied before the end of the first
``rst_n``, or together with it. ``hresetn`` must be applied once as well
before the AHB outputs are defined.

The minimum lengths of the resets are given in the specification, section
Resets.

TAP
===

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 12 54

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``tck``
     - in
     - 1
     - east
     - test clock, 20 ns
   * - ``trst_n``
     - in
     - 1
     - east
     - asynchronous TAP reset
   * - ``jtag_tms``
     - in
     - 1
     - east
     - test mode select, sampled on the rising edge of ``tck``
   * - ``jtag_tdi``
     - in
     - 1
     - east
     - test data in, sampled on the rising edge
   * - ``jtag_tdo``
     - out
     - 1
     - east
     - test data out, changes on the falling edge
   * - ``scan_in``
     - in
     - 72
     - east
     - scan chain inputs
   * - ``scan_en``
     - in
     - 1
     - east
     - scan enable, also the test enable of every clock gate
   * - ``scan_out``
     - out
     - 72
     - east
     - scan chain outputs

The instruction register is 4 bits. Capture-IR loads 0b0001. The current
instruction and its decodes (``test_mode`` and the BIST request) change on
the falling edge of ``tck`` in Update-IR. ``jtag_tdo`` is driven low outside
Shift-IR and Shift-DR, because the block has no output enable.

.. list-table::
   :header-rows: 1
   :widths: 10 16 28 46

   * - Code
     - Instruction
     - Data register
     - Effect
   * - 0x1
     - IDCODE
     - 32 bits, 0x1000_1001
     - reset instruction
   * - 0x2
     - INTSCAN
     - 1-bit bypass
     - ``test_mode`` is 1 while this is the current instruction
   * - 0x3
     - RUNBIST
     - 9-bit BIST result
     - runs the memory BIST while this is the current instruction
   * - others
     - BYPASS
     - 1-bit bypass
     - none

The IDCODE holds version 1 in bits [31:28], part number 0x0001 in [27:12], a
manufacturer field of 0 in [11:1] and 1 in bit 0.

.. list-table:: BIST result register
   :header-rows: 1
   :widths: 14 26 60

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``done``
     - the run has finished
   * - 1
     - ``fail``
     - a mismatch was seen
   * - 8:2
     - ``first_fail_macro``
     - number of the first failing macro (0 to 87), valid when ``fail`` is 1

The result is captured in Capture-DR and shifted out from bit 0. Until
``done`` has crossed into the ``tck`` domain the whole register captures as 0.

RUNBIST
-------

The procedure is:

1. load RUNBIST into the instruction register (Update-IR);
2. stay in Run-Test/Idle for at least 11,000 ``clk`` cycles (about 360
   ``tck`` cycles at 20 ns);
3. pass Capture-DR and shift the 9-bit result out;
4. expect ``done`` 1 and ``fail`` 0.

A result with ``fail`` 1 names the first failing macro in
``first_fail_macro``.

* BIST starts when RUNBIST becomes the current instruction (Update-IR) and
  ``trst_n`` is high. The request reaches the core through a synchronizer. A
  request that is still high when ``rst_n`` ends starts a run too.
* While it runs, the datapath and the partitions are held in reset and the
  input and output ports refuse transfers. Tuples and results that were in
  the engine when it started are lost, and the windows restart empty.
* Leaving RUNBIST, or ``trst_n``, stops the run and releases the SRAM
  multiplexers, and the datapath leaves reset. ``done`` then reads 0 at the
  next RUNBIST, which starts a new run from the beginning. Leaving RUNBIST
  after ``done`` does not touch the datapath.
* With ``rst_n`` held, BIST does not run and the result reads not done.
* The macro numbers are those of the specification, section Memory BIST.
  When several macros fail first in the same cycle, the lowest number is
  reported.

join_partition
==============

The partition is reached only from the top. Every input is registered on
entry and every output leaves a register.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the top, also held low while BIST runs
   * - ``disp_valid``
     - in
     - 1
     - one dispatch message this cycle
   * - ``disp_tuple``
     - in
     - 128
     - tuple
   * - ``disp_stream``
     - in
     - 1
     - 0 for R, 1 for S
   * - ``disp_bucket``
     - in
     - 7
     - bucket
   * - ``disp_wm``
     - in
     - 32
     - watermark carried by the tuple
   * - ``disp_tick``
     - in
     - 1
     - the message is an epoch tick, and its tuple fields are ignored
   * - ``disp_credit``
     - out
     - 1
     - pulse, one input-queue entry freed
   * - ``res_valid``
     - out
     - 1
     - one result this cycle
   * - ``res_data``
     - out
     - 256
     - result
   * - ``res_credit``
     - in
     - 1
     - pulse, the top freed one result-FIFO entry
   * - ``done_valid``
     - out
     - 1
     - one completion record this cycle
   * - ``done_count``
     - out
     - 5
     - number of results of the tuple, 0 to ``2 x LANES``
   * - ``done_credit``
     - in
     - 1
     - pulse, the top freed one completion-FIFO entry
   * - ``cfg_window``
     - in
     - 32
     - window width W, static while traffic flows
   * - ``cfg_band``
     - in
     - 32
     - band limit B, static while traffic flows
   * - ``cfg_clear``
     - in
     - 1
     - pulse, clear every valid bit of both windows
   * - ``evt_stall``
     - out
     - 1
     - pulse, a row read was held back because the match buffer was full
   * - ``bist_start``
     - in
     - 1
     - level, while high the partition runs March C- once on its 20 macros
   * - ``bist_busy``
     - out
     - 1
     - March running
   * - ``bist_done``
     - out
     - 1
     - March finished, held until ``bist_start`` falls
   * - ``bist_fail``
     - out
     - 1
     - a mismatch was seen, held until ``bist_start`` falls
   * - ``bist_fail_macro``
     - out
     - 5
     - local number of the first failing macro
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs
   * - ``scan_en``
     - in
     - 1
     - scan enable and clock-gate test enable
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs, tied to 0 in the RTL and stitched in the layout

Flow control uses credits, and the credit counts after reset are:

* dispatch: the top holds 8 credits (the input queue's depth) and spends one
  per message, ticks included;
* results: the partition holds 4 credits (the top's result FIFO per
  partition);
* completion records: the partition holds 4 credits (the top's completion
  FIFO per partition).

A tuple's completion record always leaves before its first result. A tick has
neither a completion record nor an order-log entry. ``cfg_clear`` is sent only
while the partition holds no tuple, and ``cfg_window`` and ``cfg_band`` change
only then. ``cfg_clear`` clears valid bits only, and keeps the replacement
pointers and age bits.

Without contention, ``done_valid`` is high 7 cycles after ``disp_valid`` was
high at the pins, and the first ``res_valid`` 8 cycles after it, or 9 when the
first match is in row 2b+1. The partition takes one tuple every two cycles,
and a tick takes one cycle. It takes a new tuple only while fewer than 8
tuples lie between their load and the departure of their completion record.

After reset the partition accepts a message in the first cycle after
``rst_n`` rises, and it needs ``rst_n`` low for 2 cycles. ``bist_done``
rises when the March run ends (the specification, Memory BIST), and is high
2,566 cycles after ``bist_start`` was first high at the pins. After
``bist_start`` falls, ``bist_busy``, ``bist_done`` and ``bist_fail`` are low
within 3 cycles. ``bist_start`` stays low for at least 4 cycles before it
rises again.
