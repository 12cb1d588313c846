=======================================================================
Run 021: trials on run 018's top and run 017's slice before the rebuild
=======================================================================

Four trials on copies of earlier databases, each run by hand in a folder of its own with the stage
scripts of the working tree at commit bec746c (the tree and route trials) or with sign-off's own IR
script (the power trials). None of them wrote into the build folder. They decided what went into the
rebuild of run 022.

Top power grid: M7 at half pitch as well
========================================

Run 020's trial halved the pitch of the top's M8 and M9 straps on a copy of run 018's sign-off layout
(one more set at offset 15.5 um). This trial added, on that copy, a second set of M7 straps at offset
6.4 um (M7 at 5.4 um instead of 10.8 um), joined to M8 and, through a grid of the slices' outlines, to
the slices' M6 pins; ``pdngen`` added 39 M7 straps on VDD and 40 on VSS. Sign-off's IR script of run
018 (``build/signoff/trs_top/ir/VDD.tcl`` and ``VSS.tcl``, with the same bump points) read:

==========================  ============  ============
Top grid                    VDD drop      VSS drop
==========================  ============  ============
Run 018                     4.11%         4.38%
M8/M9 at 12.5 um (run 020)  3.17%         3.44%
and M7 at 5.4 um            2.45%         3.39%
==========================  ============  ============

The worst VSS point is then ``clkbuf_slice_2`` at (271.0, 94.0) um, on the band's top row under the
slices, and in 25 um bins the band's north edge at x = 225 to 300 um reads 22.1 to 23.7 mV, where the
rest of the band reads 17.7 mV at most. The limit is 2.2%; the grid alone does not reach it. Both
settings went into ``flow/trs_top.cfg.tcl`` (commit b418c4d): they change only the upper grid, which
carries no signal wires (the top routes signals on M2 to M7, and M7 was 11% used in run 018). The
layouts with the extra straps were not checked against the design rules.

Top tree without leaf clustering: not kept
==========================================

Run 018's fill buffer flops were late on their routed clock leaves. The tree database of run 018 shows
why: the tree builder clustered the sinks of each gated branch into groups of 16 as asked, but not within
the 20 um asked; of the 825 leaf nets that drive registers, 101 span more than 40 um (half perimeter of
their loads), and the worst span about 100 um east to west and 4 to 14 um north to south
(``clknet_leaf_34__36833_``: 14 flops over 106.4 x 5.1 um). The gated branches of the fill buffer
(``_36829_`` to ``_36833_``, 540 sinks each over 252 x 38 um of the band) were cut in strips.

``flow/cts.tcl`` now takes the leaf settings from ``CTS_ENV`` in ``mk/route.mk`` (commit bec746c,
defaults unchanged). With ``CTS_LEAF_CLUSTERS=0`` on run 018's scanned top (4 threads) the tree builder
split each branch by region down to 15 sinks, and the tree came out much worse on placement's estimate:

===================================  ===================  ======================
Top after the tree                   Run 016              Without leaf clusters
===================================  ===================  ======================
Top registers, mean insertion        517.8 ps (first)     542.2 ps (first)
Delay buffers to balance slices      4                    11
Setup WNS before repair              not recorded         -327.2 ps (868 endpoints)
Setup WNS after repair               -5.8 ps              -134.9 ps (266 endpoints)
===================================  ===================  ======================

The trial was stopped in its hold repair. The rebuild keeps the clustered tree.

Repair on the top's global route: did not finish
================================================

The route stage's repair on the global route's parasitics (``ROUTE_REPAIR=1``: repair_design, setup and
hold repair, then a second global route) was tried on run 018's tree database (4 threads). The first
global route reproduced run 018 (1,213 units of overflow, setup -306.6 ps, 24 minutes); the repair's
first ``repair_design`` then printed no progress for 30 minutes past its first line:

.. code-block:: text

   Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
   ---------------------------------------------------------------------
           0 |     +0.0% |       0 |       0 |             0 |     87055

and was stopped. As in run 019, each repeater reroutes its nets through the incremental router over the
congested band. The top keeps ``ROUTE_REPAIR=0``.

Slice IR drop: the state regfile
================================

Sign-off's IR script of run 017's slice, on copies of its layout:

=========================================  ===========  ===========  ================  ================
Slice grid                                 VDD worst    VSS worst    VDD 99th pct.     VDD median
=========================================  ===========  ===========  ================  ================
Run 017                                    0.99%        1.00%        3.74 mV           1.11 mV
M5 straps at 5.94 um (were 11.88 um)       0.99%        1.00%        1.96 mV           0.51 mV
M6 straps at 6 um over the macros          0.98%        0.99%        not read          not read
=========================================  ===========  ===========  ================  ================

The worst point is the state regfile itself (``u_mem_state.u_macro``, 6.92 mV at its centre, 6.34,
33.36 um); the next is 5.93 mV at (13.2, 45.1) um, against a limit of 5.6 mV (0.8%). Denser core
straps halve the drop everywhere else but leave the regfile's figure as it is, and M6 straps over the
macros barely move it, so the drop lies between the regfile's M4 pins and the grid above them; the
cause was not found. The slice's grid is unchanged in run 022.

Top placement padding
=====================

Run 018's router violations follow cell density. In 20 um bins of run 018's tree database, cell area
over the area free of macros, against the router's markers after its second pass:

.. code-block:: text

   bin (x, y um)   density   markers
   (40, 0)         76%       1,338
   (120, 0)        58%       2,220
   (140, 0)        65%       2,808
   (280, 0)        83%       3,243
   (280, 20)       73%       3,093
   (240, 60)       67%       3,302
   (240, 40)       50%       1,278

Every bin with more than 1,500 markers holds cells at 58% or more of its free area, and the macro
channels are the densest. The top's cells are now padded by one site on either side in global
placement and in each legalization (``place_padding_sites`` in ``flow/trs_top.cfg.tcl``, commit
5778200); the bins at the band's north middle, (240, 60) and (260, 80) at 60% to 67%, lie where the
slices' wires come down into the band, which padding does not address.

Resistance-aware global route: not kept
=======================================

Run 018's global route put the long wires of its worst paths on slow wires (two wires of the worst path
added about 250 ps, run 018). The global router's ``-resistance_aware`` option was tried on run 018's
tree database with the route stage's settings (10 iterations, overflow allowed, a copy of
``flow/route.tcl`` that stops after the global route's timing report), alone and with
``-critical_nets_percentage 10``. Both gave the same route:

.. code-block:: text

   Total          7066852       2845578           40.27%            20 / 12 / 11335
   [INFO GRT-0303] Global routing runtime = 00:40:14
   worst slack max -392.4
   tns max -70203.2

against 1,213 units of overflow and -306.6 ps (TNS -61,230.9 ps) in 24 minutes without the option.
