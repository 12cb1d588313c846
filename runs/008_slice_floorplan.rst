=====================================
Run 008: slice floorplan and its tree
=====================================

The slice of runs 004 and 005 did not route: its global route overflowed by 26,123 on M3 and M5,
two thirds of it over the geometry SRAM. The state regfile then stood between the geometry macro
and the stack column, so the south-to-north buses had two channels of 20 and 17 um, and only M5
over the macros. This run moved the macros and pins, judged the result by a global route of the
placed slice (``make route-trial``), and then built the scan chains and the tree on it. Timing is at
``SS_aged`` with ideal clocks through scan, and propagated after the tree, with placement
parasitics.

First change
============

The state regfile moved into the west column under the geometry macro, mirrored so that its pins
face east, which leaves a corridor of 52 um free of macros between the geometry macro and the stack
column. The node pins (``bt_dsp_node``) and at first the line pins (``lret_*``) were held to the
corridor's span of their edge. The target utilization fell from 65% to 60% and the port band's
density from 60% to 50%, since the scanned slice had not legalized in the band at the tree (run
004). The die grew from 98.50 x 106.92 um to 102.33 x 110.97 um. The trial route of the placed
slice, with the same layer reserves as the routing stage:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M3              322123        169350           52.57%             0 /  5 / 2054
   M5              289181         97296           33.65%             0 /  5 / 2212
   Total          1267452        362424           28.59%             0 / 11 / 4267
   [INFO GRT-0102] Start extra iteration 3/30
   Total          1267452        381090           30.07%             0 /  0 /  0

The overflow left without iterations sat at the geometry macro's east pin edge and over the macro
(the 256 read-data nets), and three extra iterations cleared it for 4% more wire. After the tree,
though, 130 pins broke the 90 ps transition limit. Each was a line input whose port buffer and hold
cells had been legalized up to 32 um from the pin, because 512 line pins, their buffers and their
capture flops crowded the south edge of the corridor. The tree also left -19.0 ps of setup on the
request grant.

Second change
=============

The line pins went back to the whole south edge, and only the node pins keep the corridor. The grant
budget became 35% of the cycle for the top (the grant is a register and one wire there), and scan
ports got 30% in func mode (doc/plan.rst, section 14.3). The slew misses remained after the tree
(89 report lines). A trial on that database showed the cause: the tree stage bars the delay cells
again before its last slew repair, and ``repair_design`` then leaves alone every net that a delay
cell drives. With the delay cells allowed it found 137 violations, resized 122 cells, added 82
buffers and left none. That repair now opens the routing stage.

Results
=======

The figures of each build are compared below.

=========================================  =============  =============  =============
Figure                                     Runs 002-5     First          Second
=========================================  =============  =============  =============
Die (um)                                   98.5 x 106.9   102.3 x 111.0  102.3 x 111.0
Setup WNS after placement (ps)             -16.4          +3.2           +15.3
Setup WNS after scan (ps)                  -43.5                         -4.3
Setup WNS after the tree (ps)              -37.4          -19.0          +1.5
Hold WNS after the tree at FF (ps)         +10.0          +9.4           +9.4
Hold cells                                 2,503          5,060          4,995
Global route overflow, no iterations       26,123         4,267
Insertion at SS_aged, min to max (ps)      261 to 374     237 to 351     251 to 357
Skew at SS_aged (ps)                       113            114            106
Mean register arrival at SS_aged (ps)                                    297.8
=========================================  =============  =============  =============

Runs 002 to 005 built the slice without scan at the tree; the other two columns are scanned. The
insertion and skew are the tool's own report, which takes the late arrival of the latest sink and the
early arrival of the earliest. Midway between early and late, as sign-off counts, the flops of the
first build spread from 256 to 343 ps, with 90% of them between 282 and 310 ps. Both budgets (240 and
50 ps) are still missed, by the extremes of the spread.

Not done here: the clock tree's outliers, and the hold cells, which are 14% of the slice's cells. Of
those, the line, result and ray inputs take about two to three each, because the inputs keep a hold
budget of zero at every corner.
