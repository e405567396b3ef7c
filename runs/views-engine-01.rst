Views 01: the top's timing abstracts against flat timing
=========================================================

Scripts at ``0879402`` and the hand-off rules of ``make views`` added with this record. The views were written
from the routed databases of the sign-off runs ``part-r4`` (flow at ``1da5bba``) and ``top-r1`` (flow at
``1601848``), that is ``6_final.odb``, ``final.spef``, ``final.v`` and ``final.sdc`` of each level, copied
into our own build folder. The partition's SS and FF Liberty were written first, and the top's were written
against them, each corner in a session of its own. The top's extraction is kept despite the router's shorts
and opens (runs/route-engine-02.rst), so every figure below is an estimate until the top routes clean. None of
the compared paths passes an SRAM, so none rests on the macros' typical-only views.

We compared 23 of the top's ports, each with its worst setup and hold path: 13 inputs into their first
register (tuple, valid and ready bits of both streams and of the passing bus, ``rst_n``, three AHB-Lite inputs
and ``jtag_tms``) and 10 outputs from their last register. Both sides read the same small constraint file
(the three clocks at their functional periods, zero input and output delay on the chosen ports, 20 ps input
slew, 4 fF load, ``scan_en`` at 0) with propagated clocks and no uncertainty. The flat side reads the top's
netlist and SPEF and the partition's netlist and SPEF under each of the four instances, with the functional
mode's case analysis on the TAP and BIST flops. The model side reads only ``join_engine_ss.lib`` or
``join_engine_ff.lib`` under a wrapper netlist. Each side ran without and with the 5% cell and net derate of
the constraints. The sessions are not part of the make targets.

::

    [WARNING LPN-0006] write_timing_model leaves out path exceptions with -through or -to: the model may be too tight.
    [WARNING STA-3793] tied pins may make gates within a model switch as one, unseen here: u_engine/scan_en.

Slack in ps, with zero external delay, model against flat timing with the same derate:

=========================  ======  ========  ========  ========  ========
path                       check   SS model  SS flat   FF model  FF flat
=========================  ======  ========  ========  ========  ========
``in_r_tdata[0]`` in       setup   1074.7    1073.6    915.0     913.9
``in_r_tdata[0]`` in       hold    -537.8    -537.8    -338.3    -338.3
``pass_w_data[0]`` in      setup   1053.4    1053.1    905.3     905.0
``ahb_hwdata[0]`` in       setup   873.0     873.5     941.3     941.5
``jtag_tms`` in            setup   19885.2   19885.2   19939.2   19939.2
``in_r_tready`` out        setup   -270.9    -271.3    99.0      98.8
``out_tvalid`` out         setup   -149.4    -149.4    156.2     156.2
``out_tvalid`` out         hold    679.0     680.1     424.9     425.4
``out_tdata[0]`` out       setup   -117.5    -117.7    170.0     170.0
``pass_e_data[0]`` out     setup   -100.4    -100.1    190.2     190.4
``ahb_hrdata[0]`` out      setup   637.7     638.0     793.0     793.1
``jtag_tdo`` out           setup   9847.5    9847.6    9916.2    9916.3
=========================  ======  ========  ========  ========  ========

With the derate on both sides the model is within 1.6 ps of flat timing on every one of the 45 compared
checks, at both corners. The negative setup slacks of the outputs only say that a register-to-pin path with
its 530 ps of clock insertion does not fit a zero external delay; the port budgets count from the mean clock
arrival and are judged by sign-off, not here.

The derate is needed. Without it on either side, the input checks of the model are up to 34 ps tighter at SS
and 22 ps at FF than flat timing, because the model's setup and hold arcs were written under the derate of
the level's constraints and keep it. The model's output arcs do not keep it: against flat timing with the
derate they are up to 44 ps optimistic at SS and 26 ps at FF until the reader applies its own cell derate.
The chip must therefore time the engine's models with a 5% cell-delay derate, as the levels were timed, and
must not add a check derate.

The first model session left the clocks ideal and the model lost its 455 to 562 ps of clock insertion (the
``max_clock_tree_path`` arcs), which moved every slack by about one insertion. The models are to be read with
propagated clocks.

Not checked: the hold arc from ``rst_n``, which the model leaves out because the constraints drop hold on the
reset crossing; the scan ports and the shift, capture and mbist modes; the partition's own models against its
flat timing; paths between the top and the partitions, which are inside the top's model.
