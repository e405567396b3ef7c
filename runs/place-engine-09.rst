Top place 09: floorplan attempts for the spine's east-west wiring
================================================================

Flow at ``96f41fc`` with the partition views of route-partition-03, each attempt placed and globally routed
(no detailed routing), 8 threads. Reference is the floorplan of route-engine-02, whose global route
overflowed by 10,609 tracks, almost all horizontal on M2, M4 and M6.

We first read where the overflow sits. Binned by 20 um columns, 88% of it lies in x = 340 to 380 um and
x = 420 to 460 um over the whole spine height, which are the columns of the two SRAM groups, not the centre
line. An SRAM blocks M1 to M4 over 33.6 of the spine's 97.2 um, and every vertical cut through the central
region is crossed by 2,200 to 2,500 nets (a count of placed net spans: about 500 of the passing bus, 300 to
450 from the partitions' pin fields, the rest central logic and repeaters). Vertical layers stay under 15%
used. The attempts below therefore move the macros or the logic to relieve the horizontal layers.

::

    route-engine-02  Total  15335164  2617086  17.07%  10 / 10 / 10609
    attempt 1        Total  15337120  2476588  16.15%  23 / 11 / 65503
    attempt 2        Total  15334306  2610109  17.02%  15 / 12 / 34298
    attempt 3        [ERROR DRT-0073] No access point for u_ingress_r.u_buffer_low.u_macro/rdata_out[0]
                     (fakeregfile_128x64). 944 pins have none
    attempt 4        Total  15336463  2485930  16.21%  10 / 10 / 12980
    attempt 5        [ERROR DPL-0036] Detailed placement failed, 13708 sites short

* Attempt 1. The SRAMs as four facing pairs (22.72 x 33.6 um), ingress pairs on the north edge at the two
  ends of the central region under their streams' pins, egress pairs on the south edge below them, the
  middle bus stage at the region's west end, pins of each stream and each half of the result spread over
  their pair. The centre (x = 360 to 440 um) came out clean, but the 28 um left between two stacked pairs
  overflowed by 15,000 to 24,000 tracks at each end, and the bus's east hop (465 um) missed by 226 ps at
  placement.
* Attempt 2. The same pairs staggered, so that no column loses its lower layers to two macros, and the
  middle stage as a band across the centre line. Overflow halved, to 34,298 tracks, still at the pairs'
  columns, because the ends also carry the pin fields' wires to the centre.
* Attempt 3. The SRAMs on their side along the spine's edges (R90 and R270), where they take 8.36 um of each
  edge. The router found no access point for 944 of their pins: rotated, the M4 pins lie across the M4
  tracks and off the M5 grid. Aligning them would need a macro grid of our own for the rotated supply pins
  as well, and we did not go further.
* Attempt 4. The reference floorplan with placement blockages over the four repeater columns during global
  placement, lifted when repair starts, so that no central cell lands in a column. Overflow rose to 12,980
  tracks (the central region fills more), and the passing bus's west hop missed by 620 ps at placement,
  because the buffers that timing-driven placement adds could not reach the columns either.
* Attempt 5. The reference floorplan with every unfenced synthesized cell fenced to the central region. The
  detailed placer treats the fence as exclusive, so the repair buffers found no room in it (DPL-0036).

Result: none of the attempts beats the reference, which stays. Its overflow (10,609 tracks) and the router
DRC that follows from it remain listed misses. What would remove the cause is more east-west track in the
central region: a spine taller than 97.2 um, which the locked outline does not allow, or macros that take
less of the spine's height, which needs the rotated SRAMs' pins brought onto tracks. Only the M8 and M9
straps' extension to the die edge (a separate change, for the IR feed points) was kept from this work.

==========================  ==============  =========  =========  ==========  =====  =========
figure                      route-engine-02 attempt 1  attempt 2  attempt 3   att. 4 attempt 5
==========================  ==============  =========  =========  ==========  =====  =========
global-route overflow       10,609          65,503     34,298     no route    12,980 no place
placed setup at SS (ps)     -590.1          -226.4     not run    not run     -619.7 not run
==========================  ==============  =========  =========  ==========  =====  =========

The attempts' scripts are not kept. Not run: detailed routing of any attempt, and placed timing of attempt 2.
