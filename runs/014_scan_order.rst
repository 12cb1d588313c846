======================================================================
Run 014: scan chains by clock gate and a lower slice placement density
======================================================================

The slice's router left 7,369 violations in its south-east corner and its routed setup slack was
-227.1 ps (run 012). This run looks for the cause in the tree stage's database and rebuilds the slice
with the two fixes that the figures support. The slice was rebuilt in a separate build folder from
placement on with the flow of commit f77c3b8 (``make route`` and ``make abstract LEVEL=trs_slice``, 8
threads, the synthesis of run 012 reused); the top was not rebuilt on it.

Where the hold cells go
=======================

``scripts/scan_hops.tcl`` (a report, added here) follows every hold cell of the tree stage's database
to what it feeds, and sorts every scan hop (a flop's SI pin and the flop that drives it) by the clock
branches of its two flops. On run 012's slice tree:

.. code-block:: text

   HOLD  cells 4743
   HOLD  flop_SI    3049
   HOLD  flop_D      999
   HOLD  macro       308
   HOLD  logic       387
   HOPS  kind     hops  with_hold_cell
   HOPS  leaf       2009      0
   HOPS  gate        841    109
   HOPS  between    3826   3005

Two thirds of the hold cells sit on scan hops, and nearly all of those on hops between flops behind
different clock gates; a hop between two flops on one leaf never needs one. The scan stage orders a
stripe by place alone, before the tree exists, so neighbours behind two gates are chained. Their
branches differ by tens of picoseconds even when both gates hang on one leaf buffer, as on this hop
at ``FF`` (``report_checks -path_delay min``, expanded clocks):

.. code-block:: text

   151.9 ^ u_ray_in.high[129]$_DFFE_PP_/CLK    (behind clock gate _36740_)
   217.3 v u_ray_in.low[105]$_DFFE_PP_/SI      (through hold13275, HB3xp67)
   189.7 ^ u_ray_in.low[105]$_DFFE_PP_/CLK     (behind clock gate _36741_)

The tree stage legalizes these cells next to their flops, and where the flops are already packed the
cells land far from their pins: the worst routed setup path of run 012, ``lret_line[350]`` to
``u_dispatch.line_data[350]``, runs through a hold cell 14 um from its pin and a 33 fF input net.

Cell density after the tree
===========================

The cells' area in 10 x 10 um bins of the tree database (macros left out) showed which corner fills:
18 bins of the slice were over 85%; 7 of them lie on the south edge (y below 30 um), 5 of those between
x = 60 and 90 um (89% to 99%), where the router's violations were. In the routed database of run 012 the box
x = 78 to 96 um, y = 0 to 22 um holds 294 um2 of cells on 396 um2, among them 430 HB3xp67 hold cells,
426 scan flops and 263 BUFx2: the tree's buffers and the hold cells go into bins that placement had
already filled to its density of 0.68.

Fixes
=====

- The scan stage crosses each stripe clock gate by clock gate: the gate groups follow each other in
  the stripe's band order of their centres, and each group is crossed in bands of its own. The
  stripes, chain ends, lockup latches and chain lengths stay as they were.
- The slice's placement density is 0.62 instead of 0.68.

Cell padding in global placement (two sites, with routability-driven placement) was tried first on
its own and rejected: the tree then needed 5,085 hold cells, the south region rose from 52.2% to 55.5%
after placement, and 7 bins of the south edge were still over 85% after the tree.

Figures
=======

=============================  ===========  ====================  ==========================
Slice                          Run 012      Scan order, 0.68      Scan order, 0.62 (run 014)
=============================  ===========  ====================  ==========================
Hold cells after the tree      4,743        1,965                 2,068
Cells after the tree           34,343       31,779                32,206
Setup / hold after the tree    +1.1 / +9.1  +1.5 / +9.9           +2.3 / +9.8 ps
Hold cells on scan inputs      3,049        not counted           290
Hops between clock gates       3,826        474                   500 (182 with a hold cell)
Bins over 85% after the tree   18           not counted           9
Scan wire (flop to flop)       8.3 mm       not counted           27.4 mm
Global route overflow          0                                  0
Router violations by pass      27,553 ...                         15,954, 3,375, 2,759, 135,
                               7,369                              41, 1, 1
Detailed route time            2 h 15 min                         55 min (8 threads)
Routed wire                    349.9 mm                           308.4 mm
Setup, global route estimate   -178.9 ps                          -7.4 ps
Setup, extracted (final)       -227.1 ps                          -9.5 ps (TNS -28.3 ps)
Hold, extracted (final)        -7.9 ps                            -3.8 ps
=============================  ===========  ====================  ==========================

The middle column ran only to the tree. The scan shift simulation (``make scan-sim``) passes on every
chain of the reordered slice (8 chains, 2,520 shifts, 0 mismatches). The chains are three times as long
in wire as before; reversing each gate group when its far end is nearer the previous group brought that
to 22.6 mm in a scan-stage trial, which was not routed and is not in the flow. The one violation left is
a metal spacing on M3 between a signal net and VSS at (38.1, 7.6) um.

The slice's pins and views change with its placement, so the top of run 013 does not use this slice;
the top has to be rebuilt on it.
