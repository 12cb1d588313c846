==========================================================
Run 027: both levels rebuilt with the relay registers
==========================================================

Both levels were built from synthesis in an empty build folder with the relay registers (run 026),
the slice's new shape and the top's frozen outline (run 024), the slice's clock tree (run 023), the
mended grids (run 025) and the shared flow procedures. The slice ran at 8 threads, the top at 6.
The slice's stages up to its tree ran at commit 15a1a48, its route and repair at 4649dd4 and
a2b59d8, and the top's floorplan and placement at 4649dd4; the later commits between them change no
input of those stages. The top's floorplan removes the rows above the slices and keeps the 3,652
box-test nets wired straight from pin to slice pin, since run 024's placer had spread band logic
into that margin.

Slice
=====

The relay change took the slice's worst path (from the ``phase`` pin into the request pointers) out
of the cycle: placement went from +15.1 ps to +54.5 ps. The tree follows run 023's method on the new
shape.

=========================================  ======================  ======================
Slice                                      Run 022                 Run 027
=========================================  ======================  ======================
Synthesis: cells and flops                 22,786 and 6,706        22,744 and 6,721
Placement: setup WNS (ideal clocks)        +15.1 ps                +54.5 ps
Tree: insertion at SS_aged                 239.5 to 353.4 ps       166.7 to 261.9 ps
Tree: skew (early to late, derated)        113.9 ps                95.2 ps
Tree: hold cells                           2,003                   2,386
Tree: setup / hold after repair            -1.3 / +9.9 ps          +21.6 / +7.1 ps
Route stage: router violations             0 after 6 passes        61 after 7 passes
Repair stage: extracted WNS before repair  -31.7 ps                -98.1 ps
Repair stage: WNS after repair (GR)        -10.3 ps                +6.4 ps
Repair stage: router violations            0 after 6 passes        57 after 7 passes
Final stage: extracted setup WNS / TNS     -19.4 / -146.3 ps       -9.5 / -59.0 ps
Final stage: extracted hold WNS            +4.2 ps                 +1.9 ps
=========================================  ======================  ======================

The repair stage's router first stopped at its pass cap with 57 violations (24,059, 6,058, 5,763,
592, 148, 81 and 57 by pass), almost all within 3 um of (33, 8) um, M2 to M5 shorts, spacing and
end-of-line keep-outs beside the state regfile, where run 025 added its own M5 straps at 1.2 um
pitch. The cap of seven passes came from run 012, when they sufficed. Without it (commit a2b59d8) the
router went on to 52, 52, 3 and 0 violations in its eighth to eleventh passes, and the final stage
read the same timing as before (-9.5 ps, -59.0 ps, hold +1.9 ps), since only those wires changed.

Sign-off, ``signoff run signoff/trs_slice.toml -j 6 --record`` on that layout (every mode and corner,
14 minutes beside a CI run):

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 145 s
           fail slew/func/SS_aged: 369 pins over; worst place10790/A 0.1768 ns (at most 0.09), place11272/A 0.1621 ns
   OPEN  slack        35 of 36 items passed, 146 s
           fail setup/func/SS_aged: -0.009549 ns (at least 0), u_mem_state.u_macro/rdata_out[4] to _36731_/ENA; 13 of 14906 endpoints miss
   OPEN  ir           1 of 2 items passed, 578 s
           fail drop/VSS: 1.0439 % (at most 0.8), 7.31 mV at clkbuf_sram_2 (95.85, 103.14)
   PASS  mutants      2 of 2 items passed, 796 s
   SIGNOFF OPEN trs_slice (not signed off): 23 passed; open: ir, slack, electrical

The state regfile's drop of run 022 is gone with run 025's straps, and VDD now passes. The VSS drop moved
to ``clkbuf_sram_2``, one of the ``BUFx24`` that run 023 puts beside each SRAM clock pin, at the slice's
north-east corner, which the grid of run 025 was not checked on (it was sized on the old shape). The
transition misses grew from 153 to 369 pins at ``SS_aged``; the worst are buffers that placement's
repair added (``place10790``), not the delay cells of run 022. The project's own checks on this layout:
``make check-clock-layers-slice`` finds 117 trunk shapes below M5, about 115 of 1,680 um of trunk wire
(run 022: 351 shapes, about 140 of 4,340 um), and ``make cell-classes-slice`` counts 33,312 placed
cells: 21,389 logic, 8,129 repair, 2,426 hold, 943 clock tree and 425 scan cells. ``make views-slice``
writes the slice's hand-off views from this layout and its comparison passes (``VIEW CHECK PASSED:
trs_slice``: 98.928 x 115.02 um, 1,768 pins in the LEF and each corner's Liberty, mean delay 449.7,
312.0 and 248.5 ps at ``SS_aged``, ``TT`` and ``FF``); ``make check-views`` then fails on the top,
whose routed database does not exist.

Top
===

.. code-block:: text

   Pins: 3652 box-test nets wired straight to their slice pins
   Groups: slice_pipeline_12 (all) 2232 instances at 179.44 61.92 240.03 91.89 um
   worst slack max -272.4
   tns max -21406.2

The table compares the top's placement and route trial with run 024's on the same outline.

=============================================  ====================  ====================
Top, ``make place`` and ``make route-trial``   Run 024               Run 027
=============================================  ====================  ====================
Synthesis: cells and flops                     42,113 and 9,384      45,922 and 11,616
Rows and cells above the slices                336 um2, 74% full     none
Placement: setup WNS / TNS (ideal clocks)      -1,085.4 / -513,995   -272.4 / -21,406 ps
Worst functional endpoint after placement      bank 1, -1,085 ps     bank 1, -141.7 ps
Route trial, 10 iterations: overflow           1,867,190             142,674
Route trial: setup WNS on its parasitics       -2,398 ps             -622.6 ps
=============================================  ====================  ====================

After placement the worst endpoints are the scan inputs of ``u_slice0`` from the east edge
(-272.4 ps), which the scan stage stitches again, and then bank 1's control: from its line register
``b_line`` to ``queue_valid`` and a clock gate's enable, through three wires of 70 to 100 um each
with repeaters (-135.6 and -141.7 ps). The route trial's overflow lies on the horizontal layers (M2
48,598, M4 42,776, M6 26,298) in the band's middle and around the two inner pairs of data macros,
where the 2,232 relay flops in a box of 61 x 30 um at the band's centre meet the crossbar wires from
both macro halves and the line wires up to four slices (picture below). The floorplan is judged not
acceptable at global route (targets: no overflow, setup within about 30 ps), so the top was not
taken to its tree.

.. image:: img/trs_top_congestion_run027.png

Second placement
================

The relay registers were then given a strip of whole rows under the slices across the core (415.15 x
4.59 um at the band's top) instead of the box at the centre, so that each stands under its own
slice's pins and beside the crossbar wires coming up to it (commit 48d9101, ``make place`` and the
same route trial):

=============================================  ====================  ====================
Top                                            Relays at the centre  Relays under slices
=============================================  ====================  ====================
Placement: setup WNS / TNS (ideal clocks)      -272.4 / -21,406 ps   -162.8 / -2,659 ps
Worst register-to-register path                -141.7 ps (bank 1)    +90.3 ps (met)
Placed cell area (band and strip)              10,202 um2            9,160 um2
Route trial, 10 iterations: overflow           142,674               63,959
Route trial: setup WNS / TNS (its parasitics)  -622.6 / -368,925     -594.9 / -57,332 ps
=============================================  ====================  ====================

After this placement every register-to-register path meets setup. The endpoints that miss are the
scan ports before the chains are stitched and the four ``bt*_dsp_valid`` outputs (-91.4 ps), whose
nets also feed the top's dispatch event registers in the band and so were buffered. The overflow
halved but stays in the band's west and middle above the inner data macros (x = 140 to 230 um,
picture below), on M2, M4 and M6, and the floorplan is still judged not acceptable at global route.

.. image:: img/trs_top_congestion_run027b.png

Next, at the causes: the crossbar wires of both macro halves still cross the band's middle to reach
the slices' relay registers, so the crossbar muxes belong in regions beside the data macros whose
lines they select, and each bank's control beside its tags; the four ``bt*_dsp_valid`` nets need a
port path of their own apart from the event registers. Each is to be judged again at global route.

What was not done
=================

The top was not built past its placement; its tree, route, sign-off and flat checks were not run on
this design, so the top's sign-off figures are still run 018's. The slice's top-level views of this
run were written but not used by a top.
