===============================================================
Run 019: the repair on routed wires tried at the top, reverted
===============================================================

Run 018 left the top at -360.8 ps of extracted setup and -269.6 ps of hold, with 7,082 transition
misses, since its route stage repairs nothing on the routed wires; the slice, with the repair stage
of run 017, missed by 1.1 ps and 3.1 ps and on 203 transition pins. This run put the repair stage of
run 017 into the top's path to GDS and sharpened its margins for the slice (commits fafc891 and
3d717a2, ``make eco LEVEL=trs_top`` at 6 threads and ``make abstract LEVEL=trs_slice`` at 8, side by
side). Neither result was kept: both levels' paths went back to those of runs 017 and 018 (commits
07ec09f and 2b3c177), and the slice was rebuilt with run 017's stage.

Top: clock leaves
=================

On run 018's routed top, 146 of the 1,288 clock nets have loads spread over more than 50 um (12 of the
slice's 989). The late fill-buffer flops of run 018 hang on one gated leaf with loads on both sides of
a data macro:

.. code-block:: text

   clkbuf_leaf_34__36833_ (BUFx8) at x = 56.8 um drives
     7 flops of u_cache.u_fill.entry_low[2] at x = 38.9 to 53.7 um
     7 flops of u_cache.u_fill.entry_low[2] at x = 136.6 to 145.3 um, and the dummy load clkload212

so the far flops saw 168 ps of wire delay and a 507 ps transition after routing. The stage split such
leaves before its global route: loads within 12 um of each other form a group, the group nearest the
driver stays, and each other group gets a buffer of the driver's cell at its centroid
(``insert_buffer -load_pins``): 111 nets split, 137 buffers added.

Top: the repair did not finish
==============================

.. code-block:: text

   Before repair, extracted parasitics        WNS -360.8 ps  TNS -144,399.7 ps  hold -269.6 ps  7,082 transition misses
   Clock leaves: 111 nets spread over 30 um split, 137 buffers added
   Before repair, global-route parasitics     WNS -269.4 ps  TNS  -75,631.8 ps  hold -228.2 ps  3,058

The global route took 26 minutes (ten iterations). ``repair_design`` then printed its first line and
nothing more for 55 minutes. A stack of the process showed where the time went:

.. code-block:: text

   #0 grt::FastRouteCore::mazeRouteMSMD(...)
   #1 grt::FastRouteCore::run()
   #2 grt::GlobalRouter::findRouting(...)
   #3 grt::GlobalRouter::updateDirtyRoutes(bool)
   #4 est::EstimateParasitics::ensureWireParasitic(...)
   #5 rsz::Resizer::resizeToTargetSlew(...)
   #6 rsz::RepairDesign::makeRepeater(...)

Each repeater that the repair inserts reroutes its nets at once, and ``global_route
-start_incremental`` without arguments sets the router's overflow loop back to its default of 50
iterations; on the top, whose band keeps 1,213 units of overflow, each such update ran that loop. With
one iteration and the overflow allowed (commit 3d717a2, second attempt), six stacks taken over 30
seconds all sat in the router's counts over the whole grid (``getOverflow2Dmaze``, ``getOverflow3D``,
``Graph2D::updateCongestionHistory``) under the same call from ``makeRepeater``, and ``repair_design``
had printed no second line after 18 minutes. With the router's two passes (2 hours 17 minutes in run
018) still to come, the stage could not reach GDS in the session, and it was stopped. On the slice,
whose route has no overflow, the same repair takes minutes. The repair of the top's routed wires needs
a route without overflow first, or a repair on the placement's estimate.

Slice: sharper margins
======================

Run 017's final extraction read -2.6 ps where its global route had read +5.2 ps, and its sign-off
found 203 transition misses where the estimate had none. The stage was given 12 ps of setup margin, a
20% transition margin, and a second transition repair after the incremental route.

First attempt (commit fafc891), the 20% transition repair after the timing repair:

.. code-block:: text

   After repair, global-route parasitics      WNS -14.4 ps  hold -12.3 ps  0 transition misses

The last ``repair_design`` found 414 pins under the 20% margin and put 569 buffers on 303 nets after
setup and hold had been repaired, and undid both. It was stopped.

Second attempt (commit 3d717a2), the 20% repair first, setup (12 ps) and hold (8 ps), a 10% repair,
setup and hold again:

.. code-block:: text

   After repair, global-route parasitics      WNS +12.9 ps  hold +8.1 ps  0 transition misses
   Repair: 1225 new cells, 298 resized or moved, 2387 nets changed
   After the incremental route: 67 slew misses, repaired again
   After the incremental route                WNS  +9.0 ps  hold +5.4 ps  0
   Detailed route (passes 0 to 6)             18,125  3,779  2,990  369  173  85  85
   Final, extracted parasitics                WNS  -0.6 ps  TNS -1.2 ps  hold +5.3 ps  19 transition misses (worst 107.3 ps)

against run 017's -2.6 ps and the 203 misses that its sign-off found, but the router stopped at 85
violations (25 shorts, 33 end-of-line keep-outs, 12 spacing, 8 cut spacing, 7 end-of-line spacing) where
run 017's reached none. A slice with shorts fails lvs and routing at sign-off, where run 017's passes
them, so the stage went back to run 017's (commit 2b3c177, ``flow/eco.tcl`` as in commit 0b46a59), and
``make abstract LEVEL=trs_slice`` rebuilt run 017's slice from it at the same thread count. No sign-off
run was made on the second attempt's slice.

What this gives the next rebuild
================================

- The top's gated leaves are split in its clock-tree stage rather than after routing (run 020).
- The top's repair after routing waits for a global route without overflow.
- The slice keeps run 017's repair; its transition misses at the repair's delay cells and the 1.1 ps
  and 3.1 ps on ``req_ptr[25]`` stay open (``trs_slice:slack``, ``trs_slice:electrical``).

Slice: rebuilt and signed off again
===================================

``make abstract LEVEL=trs_slice`` at commit 2b3c177 rebuilt the slice from run 017's stage: the
router's passes (17,824, 3,937, 2,703, 176, 67, 0) and the final extraction (-2.6 ps, TNS -4.2 ps) are
run 017's, and ``make final LEVEL=trs_top`` found the top's final stage up to date. ``signoff run
signoff/trs_slice.toml -j 4 --record`` (30 minutes):

.. code-block:: text

   OPEN  electrical   7 of 13 items passed    203 / 14 / 6 pins over at SS_aged / TT / FF
   OPEN  slack        34 of 36 items passed   setup -1.1 ps, output setup -3.1 ps at SS_aged
   OPEN  ir           0 of 2 items passed     0.98929 % on VDD, 0.999 % on VSS
   SIGNOFF OPEN trs_slice (not signed off): 24 passed; open: ir, slack, electrical

with lvs, drc, routing, equiv, rtl, clocks, gatesim and mutants passing; ``runs/signoff.csv`` kept its
figures. The top's ``signoff run signoff/trs_top.toml --only levels`` then read ``OPEN`` (the slice's
report says OPEN) where run 018 had failed it.
