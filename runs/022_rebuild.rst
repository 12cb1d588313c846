=====================================================================
Run 022: both levels rebuilt from synthesis with run 020's fixes
=====================================================================

Branch ``rebuild`` (run 020) was merged (commit b8b666a): synthesis without memory widening and
without merged flops, and the top's scan segment after slice 3. Both levels were then built again from
synthesis in an empty stage chain, the slice with ``make slice-views`` and ``make abstract LEVEL=trs_slice``
(8 threads), the top with ``make scan`` and ``make route LEVEL=trs_top`` (6 threads) on the slice's new
tree views. The top also has run 021's denser upper grid (commit b418c4d) and its cells padded by one
site (commit 5778200).

Slice
=====

=====================================  ======================  ======================
Slice                                  Run 017                 Run 022
=====================================  ======================  ======================
Synthesized cells / flops              22,720 / 6,684          22,786 / 6,706
Placement, WNS (estimate)              +10.2 ps                +15.1 ps
Tree: WNS / hold (estimate)            +2.3 ps / +9.8 ps       -1.3 ps / +9.9 ps
Tree: hold cells                       2,068                   2,003
Tree: insertion and skew at SS_aged    236.6-349.7, 113.1 ps   239.5-353.4, 113.9 ps
Global route, WNS (estimate)           -7.4 ps                 -23.2 ps
Route stage, violations at the end     1 (seven passes)        0 (six passes)
=====================================  ======================  ======================

The route stage's router counted 17,452, 3,695, 3,152, 146, 3 and 0 violations after its passes
(run 017: 15,954, 3,375, 2,759, 135, 41, 1 and 1).

The repair on routed wires (``make abstract``, stage ``eco``), against run 017's:

=========================================================  ==================  ==================
Slice repair on routed wires                               Run 017             Run 022
=========================================================  ==================  ==================
Before repair, extracted: setup WNS / TNS                  not recorded        -31.7 / -765.1 ps
After repair and incremental route (estimate): setup WNS   +5.2 ps             -10.3 ps
After repair and incremental route: slew misses            65                  8
Router, violations by pass                                 17,824 ... 67, 0    17,909 ... 13, 0
Final stage, extracted: setup WNS / TNS                    -2.6 / -4.2 ps      -19.4 / -146.3 ps
Final stage, extracted: hold WNS                           +7.3 ps             +4.2 ps
=========================================================  ==================  ==================

Sign-off, ``signoff run signoff/trs_slice.toml -j 4 --record`` (every mode and corner, 34 minutes, with
the top's tree stage and two trials running beside it):

.. code-block:: text

   OPEN  electrical   9 of 13 items passed, 684 s
           fail slew/func/SS_aged: 153 pins over; worst hold15710/A 0.1328 ns (at most 0.09), hold16893/Y 0.1327 ns
           fail slew/func/TT: 1 pins over; worst _25428_/A 0.09019 ns (at most 0.09)   (the same in shift)
   OPEN  slack        34 of 36 items passed, 687 s
           fail setup/func/SS_aged: -0.01675 ns (at least 0), phase[0] to req_ptr[27]$_DFFE_PP_/D; 21 of 14252 endpoints miss, by 0.1237 ns in all
           fail output_setup/func/SS_aged: -0.009312 ns (at least 0), req_slot[3]$_SDFFCE_PN0P_/QN to req_slot[3]; 2 of 905 endpoints miss
   OPEN  ir           0 of 2 items passed, 1033 s
           fail drop/VDD: 0.98929 % (at most 0.8), 6.92 mV at u_mem_state.u_macro (6.34, 33.36)
           fail drop/VSS: 1.066 % (at most 0.8), 7.46 mV at wire13872 (13.554, 49.68)
   SIGNOFF OPEN trs_slice (not signed off): 24 passed; open: ir, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Equiv, rtl, lvs, drc, routing, clocks, gatesim (24 of 24), bench (15 of 15), coverage and mutants passed
as in run 017; power 30.71 mW, cell area 4,982.2 um2. The rebuilt slice misses setup by more than run
017's (-16.8 ps on 21 endpoints against -1.1 ps on one, the same input port ``phase[0]`` into the
request pointers) and the transition limit on fewer pins (153 against 203). The clock layer check
(``make check-clock-layers-slice``) finds 351 trunk shapes below M5 outside pin access, 164 of them
wires with about 140 of 4,340 um of trunk wire (run 017: 405 shapes, about 143 of 4,532 um).

Top
===

=====================================  ======================  ======================
Top                                    Run 016 / 018           Run 022
=====================================  ======================  ======================
Synthesized cells / flops              41,274 / 9,350          42,113 / 9,384
Global placement iterations            1,203                   2,263
Timing-driven area added               +15.4%                  +34.2%
Placement, WNS (estimate)              -25.5 ps (run 015)      -4.9 ps
=====================================  ======================  ======================

With the padding the band's regions hold 32.9% (west), 46.2% (middle) and 34.0% (east) of their row
area in cells (placement's report, without the padding).

On a new machine both levels were built again at commit af39e22 from an empty build folder (slice
at 8 threads, top at 6): the slice gave the same figures (placement +15.1 ps, tree skew 113.9 ps, final
stage TNS -146.3 ps), and the top went on from its tree to GDS (commit 3677798 for the final stage).

=====================================  ======================  ======================
Top                                    Run 018                 Run 022
=====================================  ======================  ======================
Tree: cells after repair               81,150 (run 012)        80,052
Tree: hold cells                       8,940 (run 012)         4,322
Tree: setup WNS / TNS (estimate)       -5.8 ps (run 016)       -276.0 / -732.7 ps
Tree: hold WNS (estimate)              -29.5 ps (run 016)      -27.4 ps
Tree: insertion, own registers         428.9-726.8 ps          417.7-725.2 ps (skew 307.5)
Global route: overflow (10 iter.)      1,213                   1,042 (107 congested edges)
Global route: setup WNS (estimate)     not recorded            -294.5 ps
Router: violations after passes 0, 1   105,540 / 67,624        90,484 / 49,918
Router: time for both passes           136 minutes             57 minutes
Final, extracted: setup WNS / TNS      -359.0 ps (sign-off)    -334.7 / -168,478.7 ps
Final, extracted: hold WNS             -269.6 ps (sign-off)    -224.1 ps
=====================================  ======================  ======================

The router's report file lists 34,584 markers after the second pass. The worst paths after the tree
(-276.0 ps) start at ``u_slice3``'s falling-edge output, its scan-out lockup latch, into the top's first
chain segment: the flow leaves ``scan_en`` free, so these shift paths are timed at the functional period
here; sign-off's func mode holds ``scan_en`` by case analysis. At the global route the worst functional
path is ``u_slice0`` into a data macro's address (-280.2 ps), as in run 018. The final stage stopped first
on its placement check (``DPL-0011``, 11,151 padding failures after the fill); commit 3677798 takes the
padding off for the fill and removes a stale check report before the check. The top's GDS of run 022 was
written; its ``signoff run`` was not started in this session, so the top's sign-off figures remain run 018's.

Three stops in the top's tree stage
===================================

The top's tree stage stopped three times on the padding, and each fix went into ``flow/cts.tcl`` and
``flow/route.tcl`` (proc ``legalize``):

- First (commit 5778200): ``detailed_placement`` right after the tree builder left 7 cells without a
  legal site within its default reach of 500 sites and 100 rows (``DPL-0036``: input buffers
  ``input75591``, ``input75594``, ``input75609`` and four more at the south pins, y = 2.2 to 3.0 um,
  x = 38 to 46 um and 292 to 300 um, in the full channels between data macros).
- Second (commit 4fb38dd, a second try after a failure with ``-max_displacement {2000 400}``): the second
  try reported no failure, and the stage then stopped on its own placement check, which listed 6
  cells as placement failures at those places.
- Third (commit e1822c0, the wide reach from the first try): the legalizer again reported no failure
  and the check again listed the same 6 cells; two of them (``input75957``, ``input75609``) stood on the
  same site, (38.016, 2.160) um. The cells were not legal: the wide reach let the legalizer end without
  placing them. The commit messages of 4fb38dd and e1822c0 call the reach 2,000 sites and 400 rows,
  and e1822c0 takes the check's list for a stale one; both are wrong: the legalizer reads the reach in
  um (it printed "+/- 37037 sites horizontally, +/- 1481 rows vertically").

Commit af39e22 keeps the padding for global placement and for the placement and scan stages'
legalization, and from the tree on legalizes the top without it, at the default reach.

The slice has no padding, so none of these edits changes what it runs, and each of its legalizations
had succeeded. Its stamps for the tree, the tree's views, the route, the repair, the final stage and
the final views were written again after each edit without running any tool (``make slice-views`` and
``make abstract LEVEL=trs_slice`` with ``OPENROAD=true``); the stage logs were restored from copies and
the views and outputs compared by checksum (unchanged). The slice's tree log (``5_1_cts.log``) was
overwritten in the first of these and only its report remains.
