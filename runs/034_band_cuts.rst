==============================================================
Run 034: the band's busiest cuts, and the slice's last repairs
==============================================================

The top's route trials had left two columns of overflow over the inner data macros of each half since
run 029. This run counted the wires that cross each cut of the band, found that the line crossbar set
the count at the busiest ones, and moved it. The slice with run 033's clock root was taken through its
last repairs.

The band's cuts
===============

The placement stage reports, for vertical cuts 20 um apart, the nets whose pins span the cut below the
slices against the free M2, M4 and M6 tracks there. A cut that crosses a data macro has only M6 over the
macro's 45 um and keeps 3,483 tracks; one through a channel keeps 5,758. On run 033's databases the
cuts over the macros ran at 60% to 71% after placement, against the 70% that the floorplan allows, and
the overflow columns of every trial since run 029 stand on the two busiest (x = 112 and 312 um, over the
east face of bank 2's low macro and the west face of bank 2's high macro). A probe followed each
crossing net back through repair buffers to its first driver (the classes are summed from the 25
largest, so a few of their nets count under other):

===============================================  ==========  ======  =====
Nets crossing x = 112 um below the slices         Placement   Scan    Tree
===============================================  ==========  ======  =====
Crossbar lines (multiplexer to relay register)    781         787     775
Bank line outputs (macro to multiplexers)         514         519     518
Install data (fill buffer to macro inputs)        272         275     276
Ray data to and from the slices                   265         279     278
Other                                             585         705     789
All, on 3,483 free tracks                         2,417       2,565   2,636
===============================================  ==========  ======  =====

So the tree stage's repair and hold cells add few crossings (9%). Most of the overflow that they add
comes from their local wires in gcells already near their limit, while the crossbar and the banks'
outputs fill the cut itself.

The crossbar's parts stood side by side across each half, one part for each quarter of the line's bits,
each part holding the four slices' multiplexers of its bits. For a part west of x = 112 um each bit
crossed that cut five times: the line outputs of banks 2 and 3, which feed the part, and the lines to
the relay registers under slices 1, 2 and 3. With the multiplexers between the faces of the inner macro
pair (x = 127 to 148 um) a bit crosses it three times: the line outputs of banks 0 and 1, and the line to
slice 0. The four parts of each half are now stacked in rows over that channel, at the same density
(commit b4e40b8). Both tops below were built from the same slice views (run 033's clock root) and
judged by the route trial on the tree database (ten iterations, the route stage's reserves, rules off,
clocks propagated):

==========================================  =====================  ======================
Top, SS_aged                                Parts across the half  Parts over the channel
==========================================  =====================  ======================
Placed cut use, x = 72 / 112 / 152 / 172    63.1 / 71.1 / 71.5 /   52.6 / 62.0 / 62.2 /
                                            71.0%                  55.0%
Placed cut use, x = 312 / 332 / 352         64.5 / 61.5 / 59.2%    52.9 / 53.3 / 52.3%
Setup after placement, all paths            -208.8 ps              -180.3 ps
Cells after the tree stage                  83,711                 75,418
Hold and slew cells after hold repair       4,099                  4,822
Setup and hold after the tree's repair      -234.8 / +5.0 ps       -242.3 / +7.6 ps
Route trial overflow                        38,410                 7,319
Route trial usage, M2 to M7                 53.42%                 45.53%
Worst setup without the scan ports          -403.9 ps              -362.0 ps
==========================================  =====================  ======================

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              903840        460216           50.92%             6 /  0 / 1963
   M4              902346        522028           57.85%             8 /  0 / 1515
   M6              974141        476918           48.96%             8 /  1 / 1811
   Total          5783866       2633569           45.53%            25 / 15 / 7319

The same flow with run 032's slice views had left 16,441 units (run 033), so the rebuilt slice alone
moved the baseline by more than a factor of two: the top's placement is sensitive to its inputs, and
only trials on the same slice views are compared here. The overflow that remains lies in the west half
(picture ``runs/img/trs_top_congestion_run034.png``): along the top edge of the macro row (y = 54 to 60
um, 1,252 of the 4,519 gcells over capacity, 3,713 of them west of the middle), where the line outputs of banks 0 and 1 and the install
data reach the stacked parts, and in the parts' own rows and above them at x = 140 to 180 um. A box there
(x = 140 to 180, y = 58 to 96 um) holds 740 um2 of cells on 1,520 um2: 2,218 buffers of the global
placement's repair, 1,805 synthesized cells and 891 crossbar cells. The global placement's timing
repair inserts 16,958 buffers on 3,540 nets of the top, most of them on the crossbar's and the banks'
long wires.

The worst path without the scan ports is now the output ``bt0_dsp_valid``: the top reads the slice's
``dsp_valid`` too, so its port got a buffer, and with no rows between the slices and the north edge the
buffer stood in the band at y = 85 um, 127 um south of its port (213 ps on the wire to the port, 293 ps
on the wire from the slice's pin).

The slice
=========

Run 033 had left the slice with the new clock root (commit 0466725) in its repair on extracted wires,
whose detailed router had reached one violation and then stayed more than 55 minutes in one pass. The
stage was run again from the same database with its passes capped at 52 (``EXTRACTED_ENV_trs_slice`` in
``mk/route.mk``); the repair on routed wires before it had converged in 39. It ended as before at one
violation, and its repair left setup +7.9 ps and hold -4.5 ps on extracted and incremental global-route
parasitics. Extracted again at the start of the last repair, its route read:

.. code-block:: text

   Before repair, extracted parasitics
   worst slack max -18.3
   worst slack min 5.5
   max slew violations  280
   hold15330/A                            90.00  238.08 -148.08 (VIOLATED)
   hold18433/Y                            90.00  237.44 -147.44 (VIOLATED)

Run 032's layout had come to this point with 54 pins. Of the 287 pins that the report lists, 207 are
the pins of delay cells, in chains of two; the five chains traced start at the slice's ``lret_line``
inputs, where the repair on extracted wires put a new ``HB3xp67`` after the input port and the
legalizer placed it 29 to 43 um from the older delay cell that it drives
(``hold18433`` at (64.5, 20.5) um, its load at (89.2, 2.4) um). A delay cell's output reaches 90 ps at
about 5 fF, so it cannot drive such a wire. Three forms of the last repair were tried on it:

==============================================  ===========  =================  ====================
Last repair (``make eco-patch``)                Pins moved   Router violations  Transition pins,
                                                or split     after the route    final stage
==============================================  ===========  =================  ====================
Buffer halfway along each slow wire (kept)      96 split     0                  128 (worst 171.5 ps)
Buffer beside a delay cell driver               96 split     649 (64 passes)    not reached
Delay cell moved beside its load                109 moved    708 (12 passes,    not reached
                                                             stopped)
==============================================  ===========  =================  ====================

With the buffer halfway the delay cell still drives half the wire (``hold18442/Y`` 170.9 ps into
``patch_slew_9``). With the buffer or the delay cell in the crowded rows at the south pins, the
incremental route of the changed nets did not converge (shorts, end-of-line keep-outs and spacing to
the supply rails). Neither change was kept.

The kept form was taken through the final stage and ``signoff run signoff/trs_slice.toml`` (commit
2e8d190 with the last repair as committed):

.. code-block:: text

   FAIL  routing      5 of 6 items passed
           fail rules/Metal_Spacing/M5: 17 ...: _01001_ and core_clk_regs at 47.808 33.310 um,
           clknet_port_core_clk and net10878 at 53.904 37.566 um, ...
   OPEN  electrical   9 of 13 items passed
           fail slew/func/SS_aged: 128 pins over; worst patch_slew_918613/A 0.1715 ns
           fail slew/func/TT: 13 pins over; worst patch_slew_918613/A 0.1104 ns
   PASS  clocks       10 of 10 items passed
   SIGNOFF FAIL trs_slice (not signed off): 25 passed; failed: routing; open: electrical

=========================================  ======================  ======================
Slice sign-off                             Run 032 (ececc34)       Run 034 (2e8d190)
=========================================  ======================  ======================
Setup, hold (worst of all corners)         +14.2 / +3.3 ps         +11.9 / +5.3 ps
Pins over 90 ps at SS_aged                 4 (worst 96.7 ps)       128 (worst 171.5 ps)
Clock root pins at SS_aged                 96.7 ps                 none of the 128
Clock latency and skew (clocks check)      not read                246.5 ps, 59.6 ps
Router and deck spacing                    clean                   17 M5 spacing markers
Static IR drop                             met                     0.44%
Verdict                                    OPEN (electrical)       FAIL (routing)
=========================================  ======================  ======================

The clock root no longer misses, but the layout as a whole is worse: the repair on extracted wires
left delay cells that cannot drive their wires, and the port buffer's clock net (``clknet_port_core_clk``,
triple width on M5, held by the deck to the LEF spacing) now runs beside signal wires that the router
placed at the default spacing. The figures of record stay run 032's (``runs/signoff.csv`` was restored
after this run had written it). The cause to fix next is in the repair on extracted wires: its hold cells
must stand beside their loads before it routes every wire again, where the full route can absorb them,
rather than in the last repair's incremental route.

A second top
============

Since the worst gcells lay in the stacked parts' own rows, the parts were given a third of their rows
instead of half (taller stripes, x unchanged), and the four ``dsp_valid`` outputs were to be driven
straight from the slice pins without a port buffer (the place stage reported 4 such ports). Built on a
branch from the same slice views:

==========================================  ======================  ======================
Top, SS_aged                                Parts at half (kept)    Parts at a third
==========================================  ======================  ======================
Placed cut use, x = 72 / 112 / 152 um       52.6 / 62.0 / 62.2%     66.0 / 75.5 / 68.2%
Setup after placement, all paths            -180.3 ps               -193.7 ps
Hold and slew cells after hold repair       4,822                   5,873
Setup and hold after the tree's repair      -242.3 / +7.6 ps        -311.8 / -28.5 ps
Route trial overflow                        7,319                   47,049
Worst setup without the scan ports          -362.0 ps               -820.0 ps
==========================================  ======================  ======================

The global placement spread the rest of the band differently around the taller parts, and the busiest
cut rose above its placed value of the baseline. Neither change was kept; the direct north outputs were
not judged apart from the density, so that fix remains open with the path it is meant for.

A fourth try on the slice moved each new delay cell of the repair on extracted wires beside its load
before that stage's legalization, where its full route could absorb it (branch commit b6b670b, not
merged). It moved one cell: all the others already stood within 10 um of their loads, so the distances
of 29 to 43 um come from the legalization in the crowded rows at the south pins, and from loads that
were resized and moved there too (``hold15330`` moved from x = 73.8 to 89.2 um). The route after that
repair still left 279 slow pins, and the last repair's route stopped at DRT-1231 with 867 violations,
so the run was stopped before its final stage.

What was not done
=================

- The slice's repair on extracted wires was not changed; the three last repairs above are the attempts
  on its output. The port buffer's M5 spacing markers were not traced further than the check's list.
- The top with the stacked crossbar was not routed. Its remaining overflow was located, not removed.
- The second top above was not kept, and its direct north outputs were not tried alone.
