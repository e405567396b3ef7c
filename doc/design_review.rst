=============
Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and who had only the requirements and the plan. They worked concrete cases
through it and reported the faults that they could show. A second review of
the plan added four cases. The plan was changed for each case below, and the
specification carries the changed design. The results given for the bench
runs are on the RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - Result counts 1, 1, 0, 0, 0 repeating. An egress merge that retires two
       order-log entries a cycle takes three cycles for five tuples (1.67
       tuples a cycle), and the backlog reaches the inputs.
     - high
     - The egress merge examines four entries a cycle and retires up to four
       tuples, still forwarding one result a cycle.
     - Top bench ``+test=workload``, which passes at 2.000 tuples a cycle.
   * - 2
     - R at 10, 11, 12, 16, 17, 18 and S at 13, 14, 15, 19, 20, 21. With two
       head registers, R's head holds only R12 after R10 and R11 leave, so S13
       cannot follow and six tuples take four cycles.
     - high
     - Eight tuples per stream are prefetched into flops ahead of the merge.
       Six proved too few when one stream waited while the other ran
       ahead. Ten since the buffers' read register (test notes, section
       Ingress backlog runs).
     - Top bench ``+test=workload``, whose streams come in runs of three to
       five. It passes.
   * - 3
     - Balanced load gives a partition one tuple per two cycles. A tuple with
       three matches stalled it for a cycle, and one such tuple in ten caps the
       engine at 1.90 tuples a cycle.
     - high
     - A match buffer of six compared rows sits between the lanes and the
       result select. A row read waits only when it is full. Three and then
       four rows proved too few when a 16-match tuple was followed by a
       matching pair.
     - Partition bench ``+test=workload`` (three matches every tenth tuple,
       sixteen every fortieth, sixteen followed by a matching pair) and
       ``+test=matches`` (back-to-back 16-match probes), both passing
       with six entries.
   * - 4
     - The ingress buffers are exactly 128 bits wide, so a TLAST written into a
       backlog was lost and the merge's burst state slipped.
     - medium
     - TLAST is not part of the interface. The lone-stream rule (case 12 and
       case 14) replaces the burst state.
     - None needed for TLAST. The lone-stream rule has its own tests (cases 12
       and 14).
   * - 5
     - The kit's Verilog for the 256x128 macro merges writes, so March C-
       fails on a good netlist, and its register-file models have single-port
       pins that do not elaborate.
     - medium
     - Own models under the macro names with the Liberty pins, two ports where
       the macro has them and plain overwrite, used in every simulation.
     - Partition bench ``+test=bist`` (March C- on all 20 models), its fault
       runs (``+sram_fault``, a stuck read bit that must be reported with its
       macro number, in each of the 20 models in turn) and top bench ``+test=bist``
       (RUNBIST through the TAP), all passing. RUNBIST on the final netlist is
       still open.
   * - 6
     - With ``trst_n`` synchronized and TCK stopped, the instruction register
       keeps its power-up value. About one power-up in 16 holds INTSCAN and
       sets ``test_mode`` in functional use.
     - high
     - TAP registers are cleared asynchronously by ``trst_n`` and are not
       scanned.
     - The four-state reset bench (``make xcheck``) passes on the RTL,
       including its case of ``trst_n`` with TCK stopped, in which
       ``test_mode`` must be 0, and fails on its planted fault, the TAP
       without the asynchronous clear (``make xcheck-fault``). The top bench
       ``+test=resets`` checks IDCODE in the first cycle after ``trst_n``.
       The four-state simulation of the final netlist is still open.
   * - 7
     - AHB releases its reset synchronously. A synchronizer on ``hresetn``
       held the slave in reset at the edge of the first address phase, so the
       first write was dropped with OKAY. A counter read with the core in
       reset could only hang or return stale data.
     - high
     - ``hresetn`` is the fabric domain's synchronous reset without a
       synchronizer. Accesses that need the core while it is in reset get
       ERROR.
     - Top bench ``+test=ahb`` (write and read in the first cycle after
       ``hresetn``, counter read and configuration write with ``rst_n``
       held), which passes.
   * - 8
     - A seed write one cycle before S tuple n+1 sends key K to another
       partition than R tuple n, and the pair is lost. An ``hresetn`` pulse
       alone reset the configuration in use.
     - medium
     - The used configuration is in the core domain and reset by ``rst_n``. A
       write is applied with no tuple in flight, shown by a pending bit, and a
       seed change clears every valid bit.
     - Top bench ``+test=ahb`` (writes under traffic, ``hresetn`` alone in
       mid-traffic) and ``+test=review`` (case 16), both passing.
   * - 9
     - The BIST multiplexers took partition 0's SRAMs for 2,560 cycles while
       tuples arrived. Inserts were dropped, probes compared March data and
       March rows left as results.
     - medium
     - While BIST runs, the datapath and partitions are held in reset and the
       ports refuse transfers. Leaving RUNBIST or ``trst_n`` stops the run.
     - Top bench ``+test=bist_traffic`` (RUNBIST in mid-traffic, traffic after
       it, RUNBIST stopped by ``trst_n``, RUNBIST with ``rst_n`` held),
       which passes.
   * - 10
     - With plain compares, R wrapping from 2^32 - 1 to 0 won every merge for
       seconds while S stalled, and the watermark stuck near 2^32 - 1.
     - medium
     - Serial-number compares in the merge, the late test and the window and
       expiry tests. The window width is limited.
     - Top bench ``+test=late_wrap`` (workload across the wrap with pairs on
       both sides) and partition bench ``+test=limits``, both passing.
   * - 11
     - The die less the partitions left the top about six times the area of
       its cells and SRAMs. No 2:1 outline with the bus and pins in the spine
       reaches 64% over all of it.
     - high
     - Hard placement blockages over the passing-bus corridor and the
       channels. The logic regions, about 10,000 um2, are sized for 64%.
     - The floorplan check in CI measures 64.2% over the 17,888 um2 of logic
       regions of the placed top (run record Top placement 04). The outline
       has not joined the limits yet.
   * - 12
     - With an S burst open, an R tuple at cycle 0 waited for the next S
       tuple at cycle 40, and its first result left near cycle 58.
     - high
     - A lone stream is merged after ``MERGE_WAIT`` cycles without a
       handshake on the other port (as changed by case 14).
     - Top bench ``+test=latency`` (other stream long silent, and just after
       its last handshake), which passes at 22 cycles. Still open: the other
       stream's last tuple one cycle after the tuple and with an earlier
       timestamp, which no run covers, gives 24 cycles, 25 with the first
       match in row 2b+1 (the specification, section Latency).
   * - 13
     - Dispatch west and the egress merge east of the middle stage put about
       1,640 wires across one line, 133% of the derated tracks of a 48 um
       spine.
     - medium
     - Dispatch and the egress merge on the centre line, each pair of
       partitions served beside its pins, partitions of 351 x 146 um and a
       65 um spine (1,130 wires against about 1,650 tracks).
     - Still open: global route of the top at full size with no overflow. No
       routed run of the top is recorded yet.
   * - 14
     - ``MERGE_WAIT`` 4, width 50, an S entry with key K at 10. R sends 11 to 14
       and S sends 101 onward, one a cycle each. The merge takes R13, finds no
       R tuple for a moment and merges S101 as a lone head. R14 is then late,
       the watermark masks the entry at 10, and the match with R14 is lost.
     - high
     - A lone stream is merged only when the other stream has nothing in its
       port, buffer or prefetch registers and no handshake for
       ``MERGE_WAIT`` cycles.
     - Top bench ``+test=review`` (this case) and ``+test=latency``, both
       passing.
   * - 15
     - Width 1000. An R entry with key K at 5000 stays in a quiet bucket while
       time advances by 2^32. An S tuple with key K at 5100 then matches it,
       because expiry only masks entries and modulo compares repeat.
     - medium
     - Epoch ticks every 2^30 of watermark advance, in dispatch order. The
       second tick after an insert clears the entry. The width is clipped to
       2^30.
     - Partition bench ``+test=tick`` (an entry across a whole 2^32 lap gives
       no result) and top bench ``+test=review`` (this case), both
       passing.
   * - 16
     - Both streams at one tuple a cycle. A configuration write waits for a
       cycle with no tuple in flight, which never comes, so the old value stays
       in use without limit.
     - high
     - While a write is pending both input ready signals are held low, the
       engine drains and the write is applied.
     - Top bench ``+test=review`` (writes of the seed and the width under
       full-rate traffic), which passes.
   * - 17
     - A seed write is on its way to the core when ``hresetn`` clears the
       fabric registers. The core loads zero, or a mix of old and cleared
       bits, and clears every window.
     - medium
     - The transfer's data registers are not reset by ``hresetn`` and hold
       until the core has finished or dropped the request. The minimum
       ``hresetn`` length covers that handshake.
     - Top bench ``+test=review`` (``hresetn`` in each ``hclk`` cycle of a
       transfer) and ``+test=resets`` (``rst_n`` in each core cycle of
       a transfer), both passing. The write is applied whole or dropped
       whole, never mixed.

Review of the SRAM bays
=======================

Moving the SRAMs and their units out of the central region into bays in the
corridors changed the floorplan, so the changed plan was reviewed again by a
reviewer with only the requirements and the plan. Its cases and what became
of them:

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 18
     - One ``dp_rst_n`` register feeds the reset terms of the stream ports
       in both bays. The two wires add up to 557.6 um wherever it stands,
       which cannot fit both port budgets.
     - high
     - None needed. ``in_*_tready`` leaves two registers inside the ingress
       unit (the ready register and ``open_q``, loaded from ``open_next``),
       and ``out_tvalid`` is a register of the egress unit, so ``dp_rst_n``
       reaches both as a register input with a whole cycle, not as a term at
       the port.
     - Top sign-off ``top-r2``, slack. Its misses at these ports are the
       port wires of case 21, not the reset.
   * - 19
     - The ingress pop loop runs through the merge and back in one cycle and
       is not shown to close in the bay.
     - high
     - Open, smaller. In ``top-r2`` the loop missed by 215.5 ps, of which
       231 ps was clock skew inside the bay: the tree builder kept its
       buffers out of the fences and ran back and forth between the repeater
       columns and the centre. With the fences taken off before the tree the
       bay's registers are clocked within about 40 ps of each other, and the
       loop misses by up to 54.0 ps (runs/route-engine-04.rst).
     - Release run ``rel-1.0``, slack, listed in signoff/pending.
   * - 20
     - The pin rows are wider than their bays: 258 result pins at eight
       tracks span 132 um plus straps over a 65.44 um bay.
     - low
     - The plan now gives each row's span (about 165 um and 83 um) and its
       overhang beyond the bay, on M7 over the partition.
     - Routed floorplan check (pin sides) and the router's DRC report.
   * - 21
     - The SRAMs stand on the pin side of each bay, so every port wire crosses
       149 um of partition and 33.6 um of macro unbuffered, which exceeds
       the output budget of ``out_*`` and the input budget of ``out_tready``.
     - medium
     - Open, smaller. A trial with each group on the bay's inner edge
       stopped in the clock-tree step (the chain restitch found no scan flop
       behind ``scan_in[1]``) and was not traced further. With the balanced
       tree the out_tdata outputs miss by 5.8 ps and out_tready to the output
       clock gate by 69.0 ps, which is mostly the gate's early clock.
     - Release run ``rel-1.0``, slack, listed in signoff/pending.
   * - 22
     - The bays overlap the partitions' pin fields by 1.3 to 8.4 um, so
       about 40 partition pins land over the SRAM groups.
     - low
     - None. Those pins reach the spine on M5 over the macros, as they did
       over the central groups before.
     - Router DRC report of the routed top.
   * - 23
     - The floorplan measures 62.0%, not the 64% that the plan states.
     - low
     - The plan gives the measured figure, which lies in the check's band of
       62% to 66%.
     - Floorplan check at the floorplan.
   * - 24
     - The plan's floorplan picture, the south channel's text and the hop
       lengths still described the central SRAM groups.
     - low
     - Corrected in the plan.
     - This review.

Review of the setup changes
===========================

The order log, the ingress and timestamp merge, and the egress were changed
after RTL freeze to close setup (run records Top setup 02 and Top setup 03).
The order log now holds a bank register per bank with a write bypass, carries
head positions from the write and keeps its counts and ready flag as
registers. The merge's late and order flags are registers, compared a cycle
ahead for each kind of take from the ingress's four queued timestamps. The
egress drives ``out_tdata`` from its prefetch registers through 16 copies of
a registered head select. The changed plan and RTL were reviewed again
against the requirements, with the cases below worked by hand, by reading the
RTL and with the top bench (``signoff run --only bench``, run so-review-1,
17 of 17 items passed, with the same figures as the run records: 2.000 and
1.587 tuples a cycle, worst first result 24 cycles).

We traced the worst first result as follows, with edge a taking the R tuple
into the ingress input register and the buffer and egress prefetch registers
empty:

* a+1 ingress head register (bypass), a+2 merge lane registers;
* a+3 and a+4 hash stages, a+5 dispatch queue entry 0, which also writes the
  order log;
* a+6 and a+7 partition input register and input queue, a+8 current-tuple
  register, a+9 read of row 2b, a+10 compare and hit register, a+11 and
  a+12 match select, a+13 result output register;
* a+14 top input register, a+15 result FIFO entry (the completion record is
  in the completion FIFO in the same cycle), a+16 egress input register, a+17
  egress prefetch register, whose fill bit is ``out_tvalid``;
* a+18 output handshake.

An S tuple with an earlier timestamp taken at edge a+1 keeps ``s_quiet`` low
until cycle a+6, so the merge takes R at edge a+7 instead of a+2. That adds
5 cycles (23), and a first match in row 2b+1 adds one more (24). The order
log entry written at a+5 is in the heads from cycle a+6, eight cycles before
the egress merge looks for it, so the log's extra cycle from write to head is
hidden. The ingress read register lies only on the buffered path, and the
merge's registered flags and quiet compare add no stage.

.. list-table::
   :header-rows: 1
   :widths: 4 22 18 28 7 21

   * - No.
     - Case
     - Expected
     - Found
     - Severity
     - Test or run
   * - 25
     - First result, worst case without contention: the other stream's last
       tuple one cycle after the probe with an earlier timestamp, first
       match in row 2b+1, buffers empty.
     - At most 24 cycles (the specification, section Latency).
     - 24 cycles through the stages listed above, 23 with the match in row
       2b, 18 and 19 with no wait. None of the changes adds a stage.
     - none
     - Top bench ``+test=latency`` (run so-review-1), which reports 19 both
       flowing, 18 at half rate, 21 other stream idle, 23 and 24 for the
       late straggler.
   * - 26
     - Repeated stragglers: every S tuple one to four cycles after an R
       probe, each with an earlier timestamp than the probe.
     - At most 24 cycles, if the requirements count this as without
       contention.
     - Each S handshake starts the quiet time again, so the probe waits
       without bound. This is the open item of the specification, section
       Latency, and the change leaves it as it was.
     - medium
     - Not covered by any run.
   * - 27
     - ``MERGE_WAIT`` above its reset value of 4, with the straggler of
       case 25.
     - At most 24 cycles.
     - Each cycle above 4 adds one cycle (25 at 5). The bound holds only at
       the reset value, which the interface specification does not say
       where it describes ``MERGE_WAIT``.
     - low
     - Top bench ``+test=boundaries`` sweeps ``MERGE_WAIT`` but does not
       measure latency there. The latency bound is not covered by any run.
   * - 28
     - Sustained workload with ``out_tready`` high.
     - 2.000 tuples a cycle.
     - 2.000. Every register behind ``out_tready`` takes one of two values
       prepared from registers, and the egress delivers one result a cycle
       from its buffer: when ``out_tready`` rises with three prefetch
       registers full, reads resume one cycle later and every cycle pops
       without a bubble.
     - none
     - Top bench ``+test=workload`` (run so-review-1), 2.000, with 0 refused
       cycles on both ports.
   * - 29
     - ``out_tready`` low for a long stretch, then high.
     - The buffers fill and both ``in_*_tready`` fall, then the engine
       returns to 2.000 tuples a cycle.
     - The ports close as expected. The return to full rate follows from the
       egress reads above and from the order log and dispatch, which did not
       change in function, but no run measures it: after the stop the bench
       drains at 50% ready and reports no rate.
     - low
     - Top bench ``+test=boundaries`` (2,000 cycles stopped, ports checked
       closed, then 50% ready) and ``+test=uniform`` (60% ready). The rate
       after the release is not covered by any run.
   * - 30
     - One stream far ahead of the other in timestamp, both at full rate.
     - The merge holds the leading stream until the watermark reaches it,
       then takes one tuple of each stream a cycle.
     - The leading stream fills its 128-entry buffer and 10 prefetch
       registers and is refused until the other stream's timestamps catch
       up. It is then read from its buffer at one tuple a cycle, with up to
       two reads in flight counted by ``prefetch_room_three``, which matches
       its input rate, so the engine returns to 2.000. A buffered tuple now
       takes one more cycle through the read register.
     - none
     - Not covered by any run. No bench run offers a stream far ahead, and
       no run measures the rate with an ingress buffer in use.
   * - 31
     - Buffered read data reaching empty heads, which needs a stream drained
       at two tuples a cycle while its buffer refills it.
     - The queue timestamps follow the read register
       (``queue_select`` of 0b010) and the flags follow them.
     - The selects are registered from the next fill and ``read_pending``,
       and ``push_tuple`` is the read register in exactly the cycles they
       select it, so the case is correct by reading. The run record Top
       setup 03 found that a planted fault in this select passed every run.
     - medium
     - Not covered by any run (the assertion ``queue_ts_selects_match``
       holds in every run, but the case is not reached).
   * - 32
     - ``rst_n`` in mid-traffic, with tuples in the ingress, the merge and
       the order log.
     - The specification, section Resets: ``in_*_tready`` low from the
       fourth cycle of the reset, ``out_tvalid`` from the fifth, the engine
       empty and no stale tuple or result after it.
     - Every new control register is reset by ``dp_rst_n``: the ingress
       fills, pointers and ``queue_select`` (to the input register), the
       merge's watermark copies, the log's head fill, row and write pointers,
       ``store_base``, ``base_at_least``, ``settled_near``, ``refill_last``,
       ``used_last`` and ``used_last_at_most`` (all true, which matches a
       count of 0), and the egress fill, ``head_select`` and tail pointer.
       The registers left without reset hold data read only behind a fill
       bit: the merge flags (recomputed every cycle, used only with a valid
       head), ``body_ts``, ``bank_oldest`` (written at every location that a
       write reaches), the log's ``latest`` (its stale parts count only
       towards head positions that the first entries after reset never
       take) and the prefetch data. ``out_tvalid``
       is now the fill register, so it clears at the same edge as the former
       output register. We found nothing that leaks.
     - none
     - Top bench ``+test=resets`` (``rst_n`` 500 cycles into a workload,
       tuples offered in the first cycle after it) and
       ``+test=bist_traffic`` (run so-review-1). Whether the reset met
       tuples in the ingress buffer, rather than only in the prefetch
       registers, is not shown by either run.
   * - 33
     - ``out_tvalid`` high and ``out_tready`` low for several cycles while
       results keep arriving.
     - ``out_tvalid`` and ``out_tdata`` stable until the handshake.
     - ``out_tvalid`` is ``prefetch_fill[0]``, which only a pop clears.
       ``head_select`` moves only on a pop. A push never lands on the head
       register while it is occupied, because the bypass needs a free third
       register and a read is issued only with room for the reads in flight,
       so ``out_tdata`` is a select of unchanged registers.
     - none
     - Top bench ``+test=boundaries`` and ``+test=uniform`` (run
       so-review-1), which check stability in every stalled cycle, and the
       assertion ``prefetch_never_overflows``.
   * - 34
     - A configuration write of ``MERGE_WAIT`` under traffic, with the first
       tuple offered in the cycle in which ``tready`` rises again.
     - The tuple is merged under the new value.
     - The merge's copy of ``MERGE_WAIT`` lags the used value by a cycle and
       the quiet flags by one more. The first tuple after the apply (cycle i
       + 1 of the interface specification, section Configuration under
       traffic) reaches the heads in cycle i + 4, the first cycle in which
       the flags follow the new value, so this holds with no cycle to
       spare. A change that opened
       ``tready`` a cycle earlier would break it without any check failing.
     - low
     - Not covered by any run at that edge: ``+test=boundaries`` writes
       ``MERGE_WAIT`` with the engine idle.
   * - 35
     - A write into the order log at the location that a bank register shows
       next, in the cycle in which that bank's oldest entry moves into the
       heads.
     - The bank register takes the written entry, since the store read in
       that cycle still sees the old one.
     - ``oldest_if_taken`` takes the lane's entry at offset 4 to 7 and
       ``oldest_if_kept`` at offset 0 to 3, from the store counts. A write
       at offset 8 or more reaches the store before any bank can read it.
       The other precomputed values (the ready flag from ``used_last``, the
       thermometer, the head positions carried by each entry) were compared
       with the release's log in every cycle in the lockstep run of Top
       setup 02, which is not in the repository.
     - none
     - Top bench (every run in so-review-1) with the assertion
       ``bank_registers_hold_the_oldest_entries``, and the order log model.

Review of the egress head register
==================================

Sign-off's worst top setup paths ran from ``out_tready`` into the 16 head
select copies, which also steered ``out_tdata`` (run record Top setup 05).
The egress was therefore changed: the first prefetch register is now a head
register that drives ``out_tdata`` with no logic after it, and the other two
form a queue with one-hot head and tail pointers. The queue's tail entry is
written on every push, and the tail pointer moves only when the entry is
kept. We reviewed the change against the specification (sections Top units,
Latency and RTL freeze, and the interface specification, section Stream
ports), by reading the egress and with the top bench at ``+period_ns=0.64``:
the twelve items of the bench list, ``+test=latency`` and
``+test=late_wrap,backlog`` at seeds 1 and 3, and ``+test=resets`` at seeds 1
to 4. Every item passed except ``+test=late_wrap,backlog``, which still fails
its known check (1.9996 tuples a cycle). The fill, pointer and backlog states
below were counted with a monitor bound into the egress for this review. The
monitor is not kept.

The control logic is the same as before. ``prefetch_fill``, the read-ahead
and the bypass rule are unchanged, and the head register, its fill bit and
the queue take the roles of the former three registers. The faults we found
are a one-cycle bubble that was already there, a lost declaration and two
stale paragraphs of the plan. The reset case was not reached by any run, so
the resets run now covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 22 18 28 7 21

   * - No.
     - Case
     - Expected
     - Found
     - Severity
     - Test or run
   * - 36
     - First result, worst case of case 25, with the egress empty.
     - At most 24 cycles.
     - 24. With ``prefetch_fill`` at 0 the result leaves the egress input
       register at the next edge through ``head_next`` (the queue is empty,
       so ``push_data``) into the head register, whose fill bit is
       ``out_tvalid``. It is offered one edge later. That is one stage each,
       as before. The run's figures (19, 18, 21, 23 and 24) equal those of the
       RTL before the change.
     - none
     - ``+test=latency``, seeds 1 and 3.
   * - 37
     - ``out_tready`` high, then low for single cycles at random, with
       results arriving.
     - One result in every ready cycle while one is held.
     - Yes. A pop with the queue empty loads the push into the head register,
       and a pop with a queued entry loads the queue's head entry and moves
       the head pointer. No run drives a strictly alternating
       ``out_tready``. Random ready at 50% and 60% gives alternating
       stretches.
     - none
     - ``+test=workload`` (2.000), ``+test=uniform`` (60% ready) and
       ``+test=boundaries`` (50% ready), seeds 1 and 3.
   * - 38
     - ``out_tready`` low for many cycles while results arrive, then high
       with the 128-deep buffer holding a backlog.
     - The buffer fills and the inputs refuse. After the release, one result
       leaves a cycle until the backlog is gone.
     - The fill stops at 0b111 with both queue pointers on one entry. At the
       release edge r the head takes the queue's head entry. At r+1 the last
       queued entry moves up and a read is issued. From r+2 every cycle pops
       and pushes the read register. Across 405 to 459 releases a seed we
       counted no cycle with ``out_tready`` high, ``out_tvalid`` low and a
       result in the buffer. The backlog run has one such cycle, at the end
       of its backlog (case 39).
     - none
     - ``+test=boundaries`` (2,000 cycles stopped, then 50% ready), seeds 1
       to 3. ``+test=late_wrap,backlog``, seed 1 (385 cycles at one result a
       cycle after the release).
   * - 39
     - The backlog drains while results still arrive. In cycle c the last
       buffered result is in the read register (``read_pending``), the
       count is 0, and a new result is in the egress input register.
     - One result a cycle.
     - ``backlog_none`` counts ``read_pending``, so the new result is written
       into the buffer, and no read is issued because the count is 0. At c+1
       the head is popped without a push, and at c+2 ``out_tvalid`` is low
       with ``out_tready`` high and the new result in the read register. It
       is offered at c+3. The trace is the same on the RTL before this change.
       One cycle of latency is lost each time a backlog ends. No rate is
       lost, because a backlog ends only when results arrive at less than one
       a cycle. Fix: none in this change.
     - low
     - ``+test=late_wrap,backlog``, seeds 1 and 2 (the bench's first cycle
       without a result waiting, 385 cycles after the release at seed 1).
       Not seen at seed 3.
   * - 40
     - ``out_tvalid`` high and ``out_tready`` low, with a push in that cycle
       and with a push in the cycle of the pop.
     - ``out_tvalid`` and ``out_tdata`` hold until the handshake
       (interface specification, section Stream ports).
     - They hold. With ``prefetch_fill[0]`` set and ``out_tready`` low, the
       head register reloads itself and the fill only grows. A push then goes
       into the queue's tail entry, and ``queue_tail_if_held`` moves the
       tail. With a pop in the same cycle, the head takes the queued entry
       if there is one, and otherwise the push. A hold select without its
       fill term, planted for this review, fails both runs with ``out_tdata
       changed before the handshake``.
     - none
     - ``+test=boundaries`` and ``+test=uniform``, seeds 1 and 3 (stability
       checked in every stalled cycle).
   * - 41
     - A push with the head register empty and the queue not. A push with
       ``prefetch_fill`` at 0b011, with and without a pop. The queue full.
     - The first cannot occur. Otherwise each result is kept once, in order.
     - ``prefetch_fill`` is a thermometer: a push shifts a 1 in at bit 0 and
       a pop shifts it right. Bit 1 (``queue_any``) therefore implies bit 0,
       so the first case has no state. At 0b011 without a pop the push goes
       into the entry after the queue's head, and the fill becomes 0b111.
       With a pop the head takes the queued entry, the push goes into the
       other entry, both pointers move and the fill stays 0b011. When the
       queue is full both pointers name one entry and no push comes, because
       the bypass needs ``prefetch_fill[2]`` low and a read needs room for
       the reads in flight. Each of these, with both pointer positions, is
       reached. Planted faults in ``queue_tail_if_held``,
       ``queue_tail_if_taken`` and ``queue_any`` fail both runs.
     - none
     - ``+test=boundaries`` and ``+test=uniform``, seeds 1 to 3, with the
       assertions ``push_finds_room`` and ``prefetch_never_overflows``.
   * - 42
     - ``rst_n`` in mid-traffic with results in the head register, the queue
       and the buffer.
     - The specification, section Resets: ``out_tvalid`` low from the fifth
       cycle of the reset, the egress empty and no stale result after it.
     - ``prefetch_fill``, both queue pointers (to the same entry), the count,
       the addresses and ``read_pending`` are reset by ``dp_rst_n``. The head
       and queue data are read only behind fill bits, and the tail entry is
       written before it is read. No run had reset the core with
       ``out_tready`` low, so no run reached this case. Fix: the resets run
       now resets four times with the output stopped. It fails on a planted
       fault, the fill and pointer reset taken only while ``out_tready`` is
       high, which passed the twelve items of the bench list before. A reset
       with exactly one queued entry (pointers on different entries) is still
       not reached.
     - none in the RTL
     - ``+test=resets``, seeds 1 to 4. The resets meet the egress at 0b111
       with a backlog and pointers on either entry, and the ingress buffers
       holding up to 31 tuples, which also covers the open point of case 32.
   * - 43
     - RUNBIST, in mid-traffic and alone, with the egress SRAMs under March.
     - No result, push or clock-gate event in the egress while BIST runs.
     - The egress is held in reset. ``input_valid`` and ``read_pending`` are
       0, so no push occurs and the queue gates stay closed. The head
       register is clocked on every edge and reloads the unchanged input
       register, so its clock runs and its data does not change. March reads
       reach ``push_data`` only through ``read_pending``.
     - none
     - ``+test=bist``, ``+test=bist_traffic`` and the egress
       fault item of the bench list, seeds 1 and 3.
   * - 44
     - ``scan_en`` high, for shift and in functional use.
     - Every flop of the egress shifts. No mode depends on the queue gates'
       enables.
     - ``scan_en`` opens both queue gates, as it opened the three former
       prefetch gates. The head register is on the ungated clock and shifts
       without a gate. With ``scan_en`` high in functional use both queue
       entries load ``push_data`` on every edge, as before, and the head
       register is not affected.
     - none
     - Not covered by any run. The top bench never raises ``scan_en``. The
       scan shift simulation runs only on the final netlists and was not run
       for this review.
   * - 45
     - The declaration of ``bypass`` was deleted with the select copies.
     - Every net declared.
     - ``bypass`` is now an implicit one-bit net with the same function.
       Lint with every warning on reports it at its assignment, and
       elaboration with the default net type set to none fails with
       ``bypass is not declared``. Fixed: declared again (``aba969b``).
     - low
     - Lint of the egress, not part of any run.
   * - 46
     - The plan's text on the egress output.
     - The plan describes the RTL.
     - In the specification, section Port budgets still says that the egress
       output is built like the passing bus's, from copies of a read pointer.
       Section RTL freeze still says that the egress drives ``out_tdata``
       through registered head selects, and that the top's RTL changed once
       after the freeze. Fixed: both sections state the head register, and
       the freeze record gives this change with its reason (``aba969b``,
       ``5ce1ed2``).
     - low
     - This review.

Not checked: timing. ``out_tready`` now reaches 256 head register selects
as well as the fill and pointer registers, against 48 select copies before,
and a buffer read now reaches the head register through three more selects.
The 256 head register flops on the ungated clock add clock power, and they
become port registers under the port skew bound. These are for the next
flow run.
