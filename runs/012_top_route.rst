=================================================================================
Run 012: slice pins on the top's tracks, the slice's sign-off and the top's route
=================================================================================

Both levels were rebuilt from the RTL on a new machine with the make targets of commit e4eef86 (the settings of the stages are those of that commit): the slice
with ``make abstract LEVEL=trs_slice`` (8 threads) and the top with ``make place``, ``make cts`` and
``make route LEVEL=trs_top`` (6 threads), then ``make final LEVEL=trs_top``. Timing is at ``SS_aged``
for setup and ``FF`` for hold. The slice's synthesis, placement, scan and tree repeat run 008 to the
cell (22,720 cells synthesized, 34,343 after the tree, 4,743 hold cells, insertion 239.5 to 354.7 ps).

Slice pins off the top's tracks
===============================

Run 010 stopped in the top's detailed route with ``DRT-0073`` (no access point for ``bank_space[0]`` of
slices 1 to 3). The cause is the slice row, not the top's straps. The slice is 102.33 um wide, which is
not a whole number of the 0.432 um common pitch of the top's vertical layers, and the floorplan snapped
the channel between slices to the pitch rather than the step from one slice to the next. Slice 0 sat on
the top's M3 and M5 tracks and slices 1 to 3 were shifted off them, so their M5 pins lay between the
top's tracks.

The floorplan now snaps the step (``stride``) to the pitch, so that the channel is the step less the
slice width (6.10 um), and stops when the row does not fit the core. A check in the floorplan stage
looks up every signal pin of each slice copy against the top's track grid of its layer and stops on
any pin off its tracks. On a copy of the script with the step 0.054 um short it failed as intended:

.. code-block:: text

   FLOW FAILED: 4155 slice pins off the top's tracks, first u_slice1/bank_space[0] (M5)

With the fix the slices sit at x = 2.592, 111.024, 219.456 and 327.888 um (y = 95.04 um), the outline
is unchanged (die 432.43 x 220.32 um, core 428.11 x 216.00 um), and the stage prints ``Slice pins: all
on the top's tracks``.

Top placement
=============

To spread the logic cluster in the middle of the band where run 010's global route overflowed, the top's
timing-driven placement now inflates cells by the router's congestion estimate
(``-routability_driven``). A density of 50% was tried first and the placement of the pins diverged:

.. code-block:: text

   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid
   step length (Inf or NaN).

Its overflow fell to 0.21 by iteration 400 and then the wire length rose tenfold and the overflow never
fell again, so the density stays at 60%. The routability passes ended with a weighted congestion
estimate of 1.217 (best 1.213) and 20.4% of inflation. The placed top has a setup WNS of -33.1 ps
(TNS -135.4 ps, ideal clocks), against -5.0 ps in run 010, and a design area of 67,231 um2. The band's
busiest cut (x = 232 um) uses 72.8% of its free M2, M4 and M6 tracks, against the 70% planned.

Top clock tree
==============

The top's tree (``make cts LEVEL=trs_top``) ends with a setup WNS of -7.9 ps (TNS -27.7 ps) and a hold
WNS of -6.3 ps at ``FF`` on estimated wires, with 81,150 cells of which 8,940 are hold cells and 2.0%
SLVT. The slice pins are reached at about 216 ps, and the slices' registers are balanced to the top's
with four delay buffers:

.. code-block:: text

   Clock tree: top registers at 554.2 ps, slice registers at 546.8 ps (299.2 ps inside the slice)
   Clock tree: 4 delay buffers balance the slices

The top's own registers see 412.3 to 713.4 ps of insertion (skew 301.1 ps), as in run 010.

Top global and detailed route
=============================

The top's global route (10 iterations, no trunk rule, overflow allowed) took about 35 minutes and
left overflow on every layer, in the same places as run 010:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1131736        523619           46.27%             4 /  0 / 2509
   M4             1105135        546532           49.45%             5 /  0 / 1818
   M6             1131558        494825           43.73%             6 /  1 / 3501
   Total          7069901       2682584           37.94%            17 / 11 / 10647

The routability-driven placement lowered the overflow from 12,600 (run 010, 5 iterations) to 10,647
only. The router's congestion report (6,974 edges, 9,866 units) puts 98% of it between x = 120 and 240
um and below the slice row (y < 100 um), 56% between x = 160 and 200 um, around the tags and the middle
channel, and 76% of it on horizontal edges. Most of it is on the horizontal layers, where the band carries the east-west wires between the
data macros, the tags and the slices, and the busiest cut is above the 70% of free tracks planned
for the band. Cell inflation does not add tracks there; the band's height (or the planned track
share) has to change, which moves the slice row and is a new floorplan of the top.

With the slice pins on the top's tracks the detailed router passed pin access, which stopped run 010,
and ran its first pass in 74 minutes on 6 threads (about 7 hours of processor time):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 185458.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short                0  25022   1870  11354    281   9816    321   2773    208   3860     94    408
   eolKeepOut           0  30696      0  15777      0  19385      0   5997      0   2755      0    342

Its second pass could not end in the time left, so the top has no routed database from this run. With 40% of
the violations on M2 and 56,007 shorts, further passes are not expected to clear it while the global
route overflows; the overflow has to go first. The
global route's estimated wires give a setup WNS of -316.2 ps (TNS -88,078 ps) and a hold WNS of -193.0 ps
at ``FF``, against -7.9 ps and -6.3 ps after the tree: the detours around the overflow are long.

Slice route
===========

The slice's global route had no overflow. Its detailed router, now allowed seven passes, left:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 27553.
   [INFO DRT-0199]   Number of violations = 13751.
   [INFO DRT-0199]   Number of violations = 14139.
   [INFO DRT-0199]   Number of violations = 9126.
   [INFO DRT-0199]   Number of violations = 8198.
   [INFO DRT-0199]   Number of violations = 7764.
   [INFO DRT-0199]   Number of violations = 7369.

at about 20 minutes a pass. The last passes gain about 5% each, so more passes do not clear it. They
lie in one corner: all 7,369 between x = 60 and 100 um, and 7,012 of them between x = 80 and 100 um and
y = 0 and 30 um, at the east end of the south edge (the violation boxes of ``5_2_route.drc.rpt``, counted in 10 um bins). That
edge carries all the line, request, ray and bank-space pins of the slice, and its line inputs pass through a hold cell and an input
buffer each before their registers (the worst setup path of the routed slice runs from ``lret_line[350]``
through ``hold14562`` and ``input11863``). The fix is in the slice's floorplan (pins over a wider span or on more
sides, and a lower density behind them), which rebuilds both levels; it was not made in this run.

Timing repair on the routed slice
=================================

A new stage (``make eco``) loads the routed slice, extracts it, repairs setup and hold on the extracted
parasitics, legalizes only the new and changed cells, and routes the changed nets again. Its repair
worked:

.. code-block:: text

   Before repair, extracted parasitics
   worst slack max -227.1
   worst slack min -7.9
   max slew violations  1701
   After repair, extracted parasitics of unchanged nets and estimates of the rest
   worst slack max -12.5
   worst slack min 5.0
   max slew violations  421
   Repair: 586 new cells, 661 resized or moved, 1679 nets to route again

Its detailed route did not: the router counted 1,100,255 violations at 60% of its first pass, and the
run was stopped. The cause is not found; one suspect is the incremental global route, which starts
from a loaded database with no global route of the other nets in memory. The final stage therefore
reads the route stage's database, and the repair stays out of the flow.

Slice sign-off
==============

``signoff run signoff/trs_slice.toml -j 8 --record`` on the routed slice took 21 minutes and ended:

.. code-block:: text

   SIGNOFF OPEN trs_slice (not signed off): 20 passed; open: routing, ir, drc, lvs, slack, clocks,
   electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The mutants check now passes (26 of 30 general and 17 of 20 control mutants caught, against 22 and 14 in
run 011) with the testbench's new runs: the idle steps swept over every bank and phase of the bank
schedule, a prefetch burst per slice counted in ``PF_ISSUED``, and an invalidation against every slot
and the ray-out register (``+test=invalidate_slots``). The open checks and their figures:

=============  ============================================================================================
Check          Figure (run 011 in brackets)
=============  ============================================================================================
slack          setup -234.2 ps at SS_aged (41 endpoints, line inputs), -33.7 ps at TT, output setup -65.3 ps
               on ``rout_data``; hold -7.9 ps at FF (-232.9, -32.8, -68.3 and -7.7 ps)
electrical     1,701 pins over 90 ps at SS_aged, worst 916 ps; one hold cell at 35.8 fF against 23.0 fF
               (1,683 pins)
clocks         clock transition 61.1 ps against 60 ps at TT on one flop (60.8 ps)
routing        7,369 router violations after seven passes (13,887 after three)
lvs            85 shorts, one group joining VDD and VSS (458)
drc            spacing, width and bend rules from M4 to V5 at the router's violations
ir             static drop 0.99% on VDD and 1.00% on VSS against 0.8% (the same)
=============  ============================================================================================

More passes of the detailed router cut the shorts from 458 to 85 and left the timing as it was, since
the routed wires moved little. The figures written to ``runs/signoff.csv`` are those of this run.

Own checks
==========

============================================  ==================================================================
Check                                         Result
============================================  ==================================================================
``make check-clock-layers-slice``             fails: 458 trunk shapes below M5 outside pin access, 379 of 4,480
                                              um of trunk wire (59.7 um on M2, 143.0 um on M3, 176.7 um on M4)
``make check-utilization`` (slice, final)     passes: core 68.4%, south region 74.7%, macro rows 68.0%, port
                                              band 57.2%
``make check-utilization`` (top, tree)        passes on the tree's database ``5_1_cts.odb``: core 38.1%, band
                                              west 43.2%, middle 52.7%, east 44.5%, north 6.2%
``make check-slvt`` (top at its tree)         passes: 2.0% at the top, 0.6% in the slice, 1.1% in all
============================================  ==================================================================

The south region of the slice, where all its router violations lie, is the densest at 74.7% against a
bound of 75%.

Not done
========

The top has no detailed route, so it has no GDS, no extracted timing, no IR drop, no ``make bumps``
and no sign-off run, and the flat timing, flat clock and the top's clock layer checks did not run. The
top's overflow needs a new floorplan of the band, and the slice's router violations a new floorplan of
its south edge. Neither was made here.
