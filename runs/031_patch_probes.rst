=========================================================================
Run 031: the slice's last repair, and where the top's overflow comes from
=========================================================================

Both levels kept run 030's databases (slice at commit d7e3536, top at 7104b7b). The slice got a new
stage after the repair on extracted parasitics, ``make eco-patch`` (``flow/eco_patch.tcl``, database
``5_5_patch.odb``), which the final stage read in this run. The top was not rebuilt: its tree database was
taken apart by probes, each a global route of ten iterations with the route stage's reserves, to find
which step brings the overflow.

The slice's last repair
=======================

The stage extracts the routed database of ``make eco-extracted`` in a session of its own (extraction
drops the router's patches, run 030), reads that SPEF for every corner over placement's estimate, and
repairs on it: transition to 72 ps, hold with 8 ps, setup with 5 ps. The hold repair left endpoints
within its margin (RSZ-0064), so each such endpoint with 30 ps of setup slack gets a delay cell at its
pin. Pins still over the transition limit after the repair get a buffer halfway along their wire (a
data pin whose driver meets the limit but whose routed wire is slow), or, on a clock net, their driver
goes to SLVT, which keeps its footprint and the tree's wires. Unchanged cells are locked while the new
ones are legalized.

.. code-block:: text

   Before repair, extracted parasitics
   worst slack max -16.6        (before the final stage's threshold-voltage swaps)
   worst slack min -5.6
   max slew violations  54

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.   (hold -2.6 ps left)
   Repair: 2 delay cells at hold endpoints
   Repair: 1 clock drivers to SLVT, 2 wires split

   After repair, extracted and estimated parasitics
   worst slack max 2.4
   worst slack min 7.8
   max slew violations  0
   Repair: 317 new cells, 45 resized or moved

The first runs routed only the nets of the 362 changed cells and kept every other wire. The router
stopped twice on a pin without an access point, ``[ERROR DRT-1231] Pin u_slot_table.bank\[46\]\[0\]
$_DFFE_PP_/D``, in its third pass; the stage then takes the wires of that cell and of its row
neighbours within 1 um as well (16 nets) and routes again in the same session, which went through.
But the router stalled at 258 violations (102 shorts, 84 end-of-line keep-outs, 26 spacing, 17 cut
spacing), unchanged from its 7th to its 64th pass, spread over the slice's middle (x = 45 to 75 um).
With the wires of their 226 nets taken as well it stalled again at 261. The stage now takes every
signal wire after the incremental global route and routes the whole slice again within the guides,
the old route's for unchanged nets and new ones for the 377 changed nets (``PATCH_ROUTE=changed``
keeps the old wires instead).

The whole route converged: pass 0 left 24,975 violations, pass 1 5,659, and the router reached 0
(about 75 minutes with another job on the machine). The final stage then swapped 90 cells to SLVT and
2 to RVT and read, on its own extraction:

.. code-block:: text

   Final, extracted parasitics
   worst slack max 1.3
   worst slack min 3.1
   max slew: 312 pins over 90 ps at SS_aged (median 125.2 ps, worst 516.3 ps at wire13486/A,
             then hold15248/A 375.5 ps and more hold cells at the line inputs)

Timing was met, but transition got far worse than run 030's 52 pins. The guides show why. The
incremental global route gave the nets that the repair had made paths far longer than the old
route's:

=================================  ==============================  ==============================
Net at pin                         Run 030 (``5_4_eco.odb``)       Run 031 (``5_5_patch.odb``)
=================================  ==============================  ==============================
``wire13486/A``                    16 guide boxes, 92.9 um         137 guide boxes, 497.0 um
``hold15248/A`` (``lret_line``)    6 boxes, 22.2 um                52 boxes, 138.5 um
``hold14705/A`` (``lret_line``)    7 boxes, 17.7 um                67 boxes, 155.0 um
=================================  ==============================  ==============================

The stage calls ``global_route -start_incremental`` on the routed database without a global route of
its own in the session and without the route stage's track reserves, and the router then kept to
those guides. The stage stays in the repository as ``make eco-patch``, but the slice's final stage
reads the repair on extracted parasitics again (``FINAL_INPUT_trs_slice = 5_4_eco``), so the slice's
sign-off figures remain run 030's (SIGNOFF OPEN, hold -1.1 ps at FF and 52 transition pins). No
sign-off run was made on the patched layout. The next attempt should run the stage's global route
once in full with the route stage's reserves before the repair (as ``make eco-extracted`` does), so
that the new nets' guides are cut from a route that knows the others, or keep the old wires and
clear the stalled markers by moving the new cells.

Where the top's overflow comes from
===================================

Run 030's route stage left 39,093 units of overflow on the tree database, after its own slew repair
(1,415 buffers). Probes routed the databases of the earlier steps in the same way (ten iterations,
the route stage's reserves, the trunk rules taken off as the route stage does):

========================================================  ===========  ===========
Top database (run 030, commit 7104b7b)                    Overflow     Setup, GR
========================================================  ===========  ===========
Placement (``4_2_place.odb``), run 030                    373
Scan stitched (``4_3_scan.odb``)                          6,066        -681.1 ps
Tree, its repair and hold cells (``5_1_cts.odb``)         24,979       -530.5 ps
The same without its 3,640 hold cells (removed)           18,327       -531.1 ps
Route stage, after its slew repair (run 030)              39,093       -490.0 ps
========================================================  ===========  ===========

Each step adds overflow: the scan chains 5,700 units, the tree with its repair buffers about 12,300,
the hold cells 6,650 and the route stage's slew repair 14,100. With the trunk rules kept, the global
router dropped them a few nets at a time (GRT-0273) and started its iterations again each time, so
the first probes were stopped after 90 minutes. The hold cells are inserted before their endpoints
(714 scan inputs, 581 data inputs, 121 SRAM inputs, the rest inside logic cones), and they come from
the spread of the top's tree, not from its depth:

- Every register sits nine or ten stages below the port (gate, then buffers); arrivals at SS_aged on
  placement's estimate run from 370.6 ps to 546.9 ps, mean 454.9 ps (11,565 registers), at FF from
  235.0 to 375.2 ps. The slice pins are reached at 159.3 to 219.4 ps.
- The latest are fill buffer registers in the south strip behind their gate clones: the tree's level-4
  buffer at (310, 62) um drives a leaf buffer 133 um away at (389, 9) um, which drives eight gates;
  that one stage takes 166 ps (325.3 to 491.7 ps), and the gate 55 ps more.
- The earliest ungated registers hang directly on a level-4 buffer (368.8 ps at ``fill_data[417]``),
  where others get one leaf buffer more (440.7 ps).

So the tree's long last branches to the strip and its uneven leaf level make the 176 ps spread. That
most hold cells follow from this spread is reasoning from the arrivals, not a path-by-path count. The
scan stitching and the repair buffers each add as much overflow as
the hold cells. Fixing these is the next work on the top: a tree whose branches reach the gate
clones within a leaf's span, scan order that keeps each hop short across the band, and room beside
the pair channels for the repair cells.

What was not done
=================

- The top was not rebuilt or routed; its figures stay run 030's and run 018's.
- No sign-off run was made on the patched slice; the final stage's own extraction showed the
  transition misses, and the flow went back to run 030's final input.
- The tree probes measured one database; no change to the tree was tried.
