Run final-2: make signoff from a clean checkout of 8b9b918
==========================================================

One ``make signoff`` in a fresh clone of commit ``8b9b918``, with build/ empty, took 84.3 minutes. It rebuilt
release 1.0's databases, ran both ECOs, one whole sign-off run of each level and the project's checks. The
layouts equal those of run final-1 (clean checkout of ``3bd20e5``) byte for byte (both ECOs' DEF files).

Sign-off
--------

::

   SIGNOFF PASS join_partition_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN join_engine_eco (not signed off): 28 passed; open: ir, drc, slack; not applicable: antenna, rebuilt, faults
   fail setup/func/SS: -0.075765 ns (at least 0), u_order_log.bank_row[52]$_SDFFE_PP0P_/QN to
        u_order_log.head_position[6]$_DFF_P_/D; 283 of 36805 endpoints miss, by 6.748 ns in all
   fail drop/VDD: 4.2571 % (at most 1.6), 26.8 mV at u_partition_2 (194.643, 109.156)
   fail drop/VSS: 3.9124 % (at most 1.6), 24.6 mV at u_partition_2 (194.643, 109.47)
   fail rule/M4.W.3: 29071 of 'M4 vertical width may not be an even integer multiple of its minimum width'
   note: survivor 11 (all): rtl/mbist_ctrl.sv:183: bit 1 of a constant inverted in 'element_q != LAST_ELEMENT'

Capture and mbist fail on the same setup path as func. Every failing item of the top is on signoff/pending,
so the top is open, not signed off. The top's figures: hold +8.0 ps, power 961.1 mW, 283 endpoints below zero
at SS. The partition's: setup +18.5 ps, hold +9.3 ps, drop 0.62% / 0.61%, 214.4 mW.

Project checks
--------------

=======================================  ====================================================================
check                                    result
=======================================  ====================================================================
scan chains and flush, both levels       pass; 16 x 1,433..1,434 and 8 x 2,188..2,189 flops, flush through 72
four-state reset check, top netlist      pass, 8 cases
RUNBIST on the final netlists            pass, result 001 after 11,000 clk cycles
clock reports, both levels               pass
routed floorplan checks, both levels     pass (63.0% / 62.6%, SLVT 11.1% / 11.5%)
flat timing                              fail: setup -90.1 ps SS in func and capture, -96.3 ps in mbist; hold
                                         +3.3 ps; across the boundary +95.1 ps
IR figures                               fail: top 4.26% / 3.91% at 1x, 5.32% / 4.89% at 1.25x; partition
                                         0.62% / 0.61% at 1x, 0.77% / 0.76% at 1.25x; the script at
                                         ``8b10e82`` adds both levels on these reports: 6.09% / 5.65%
=======================================  ====================================================================

CI
--

``.ci/run`` in another clean clone of ``8b9b918``, with an empty HOME, passed all 25 steps in 2,421 s, while
this run's sign-off shared the machine.
