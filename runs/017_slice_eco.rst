=====================================================
Run 017: timing repair on the routed slice (make eco)
=====================================================

Run 014's routed slice missed setup by 10.9 ps and hold by 2.6 ps, and 535 pins broke the 90 ps
transition limit at ``SS_aged``, since nothing repairs the slice after its global route
(``slice_routed_timing``: the repair stage's router had counted 1,100,255 violations at 60% of its
first pass in run 012). This run mends the repair stage and puts it into the slice's path to GDS
(``FINAL_INPUT_trs_slice = 5_3_eco``). It ran in a separate build folder on run 014's routed slice
(``make abstract LEVEL=trs_slice``, 8 threads; the stages up to the route stage unchanged).

First attempt: wires of the changed nets only, timing on the SPEF
=================================================================

With only the changed nets' wires destroyed, runs 012 and 013 had shown that the router assigns
tracks to every net as in a full route, over the wires still in the database. So the first attempt
destroyed every signal wire after the repair and let the router start from the guides: its first
pass ended at 16,803 violations (15,954 in the route stage's) and the seventh at 0. The repair
itself, timed on the extracted SPEF, reported +6.0 ps of setup and 44 transition misses, but the
final stage's extraction read -207.1 ps:

.. code-block:: text

     1    3.1   30.7   13.3 1109.4 ^ lret_line[306] (in)
     1   21.7  535.2  291.8 1401.3 ^ hold16575/Y (HB3xp67_ASAP7_75t_R)
     1    5.9   63.7  163.3 1564.5 ^ hold15332/Y (BUFx2_ASAP7_75t_R)
                            -207.1   slack (VIOLATED)

The hold repair (margin 8 ps) had put delay cells at the line inputs, and with the SPEF loaded the
nets that the resizer made had no parasitics, so the 21.7 fF that each new delay cell drives was
not seen.

Second attempt: every wire removed first, timing on the global route
=====================================================================

A global route over the routed database missed pins of nets that still had their wires (EST-0026,
then RSZ-0074 in the repair), so the stage now:

1. reports the extracted timing of the routed database,
2. destroys every signal wire (33,146 nets),
3. routes the design globally again with the route stage's reserves (no overflow, 2.7 minutes) and
   times it on the global route's parasitics,
4. repairs transition, setup (5 ps margin) and hold (8 ps margin) inside
   ``global_route -start_incremental`` and ``-end_incremental``, with a second transition repair
   after the hold repair,
5. legalizes only new and resized cells, and routes in detail from the guides with seven passes.

.. code-block:: text

   Before repair, extracted parasitics        WNS  -9.5 ps  hold -3.8 ps  535 transition misses
   Before repair, global-route parasitics     WNS -12.2 ps  hold -8.6 ps  303
   After repair                               WNS  +5.2 ps  hold +8.1 ps    0
   After the incremental route                WNS  +5.2 ps  hold +7.1 ps   65
   Repair: 598 new cells, 118 resized or moved, 1131 nets changed

The detailed router's passes: 17,824, 3,937, 2,703, 176, 67 and 0 (it stopped after the sixth);
the route stage's had ended at one. The final stage's extraction read -2.6 ps (TNS -4.2 ps) and hold
+7.3 ps; the worst path is an input port budget, not the repaired logic:

.. code-block:: text

                      588.0  914.0 v input external delay
     1    3.9   29.8   14.3  928.3 v phase[0] (in)
     ...
    27   21.0   24.6   24.2 1197.8 v place7843/Y (BUFx12f_ASAP7_75t_SL)
                19.5    0.1 1375.6 v req_ptr[25]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                      253.4 1429.4   clock network delay (propagated)
                             -2.6   slack (VIOLATED)

The port's budget counts from the mean clock arrival (326 ps); ``req_ptr[25]`` is clocked 73 ps
earlier, which is the slice tree's skew (``slice_clock_tree``). The final stage's own count finds
203 pins over the transition limit after extraction (65 on the global route's estimate).

Sign-off
========

``signoff run signoff/trs_slice.toml -j 4 --record`` on the slice of run 017 (commit 0b46a59; 31
minutes):

.. code-block:: text

   FAIL  routing      6 of 7 items passed, 726 s
           fail pending/*: nothing fails under the pending row trs_slice:routing: remove the row
   OPEN  electrical   7 of 13 items passed, 1046 s
           fail slew/func/SS_aged: 203 pins over; worst hold15360/A 0.2075 ns (at most 0.09), hold16605/Y 0.2071 ns (at most 0.09)
           fail slew/func/TT: 14 pins over; worst place10737/A 0.1432 ns (at most 0.09), _31672_/A 0.1427 ns (at most 0.09)
           fail slew/func/FF: 6 pins over; worst _31672_/A 0.1341 ns (at most 0.09), _23025_/A 0.1341 ns (at most 0.09)
   OPEN  slack        34 of 36 items passed, 1048 s
           fail output_setup/func/SS_aged: -0.003067 ns (at least 0), req_ptr[25]$_DFFE_PP_/QN to req_ptr[25]; 1 of 905 endpoints miss
           fail setup/func/SS_aged: -0.001137 ns (at least 0), phase[0] to req_ptr[25]$_DFFE_PP_/D; 1 of 14208 endpoints miss
   OPEN  ir           0 of 2 items passed, 1396 s
           fail drop/VDD: 0.98929 % (at most 0.8), 6.92 mV at u_mem_state.u_macro (6.34, 33.36)
           fail drop/VSS: 0.999 % (at most 0.8), 6.99 mV at u_mem_state.u_macro (6.34, 33.36)
   SIGNOFF FAIL trs_slice (not signed off): 23 passed; failed: routing; open: ir, slack, electrical

The only failure is the pending row of the router violation that this run removed; with the row
taken out, ``signoff run ... --only routing`` passed (6 of 6 items). Lvs, drc, equiv, clocks, gatesim
(24 of 24), bench and mutants passed as in run 014.

================================  ==================  ==================
Slice                             Run 014             Run 017
================================  ==================  ==================
Setup WNS, SS_aged (sign-off)     -10.9 ps (7 eps)    -1.1 ps (1 ep)
Output setup, SS_aged             -3.9 ps             -3.1 ps
Hold WNS, FF                      -2.6 ps             +7.3 ps
Transition misses SS / TT / FF    535 / 66 / 39       203 / 14 / 6
Router violations                 1                   0
Placed cells                      32,206 (tree)       32,834
Cell area                         4,918.9 um2         4,985.3 um2
Wire length                       308,419 um          312,157 um
Static IR drop VDD / VSS          0.99% / 1.00%       0.99% / 1.00%
================================  ==================  ==================

Still open: the transition misses, which sit at the repair's delay cells (a transition margin of
10% on the global route's estimate did not hold after the detailed route), the 1.1 ps and 3.1 ps
that the tree's skew costs the ``req_ptr`` register, and the slice's IR drop.
