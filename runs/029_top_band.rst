=====================================================================
Run 029: the top's band, relay rows, crossbar rows and its clock tree
=====================================================================

Run 027 left the top placed on the frozen outline with a route trial overflow of 63,959 units above the
inner data macros. This run finds what crosses the band there, places the relay registers and the line
crossbar by design, mends two faults that stopped the clock tree stage, and builds the tree. The slice
stayed at run 027's layout and views. The top ran at 6 threads, each floorplan in a build folder of its
own from run 027's synthesis.

What crosses the band
=====================

The nets of run 027's second placement were counted at cuts across the band, each net at the
positions of its logic cells (repair buffers left out), with its name classes:

.. code-block:: text

   cut x  nets  banks' line outputs  line relay outputs  ray bus in  control (unnamed)
     72   1631         525                 200               152         402
    112   1826         522                 225               152         550
    212   1567           0                 127               152         993
    292   1952         541                 235               152         606

Within each half the banks' line outputs (256 bits from each of four macros) run from the two pair
channels to the crossbar, which the placer put above the inner macros; across the middle run the line
halves of the far slices, and everywhere the control of the banks. The congestion report puts two
thirds of the overflow on the horizontal layers, in the rows above the west half's inner macros (x = 60
to 180 um) and above the east half's pair channel (x = 280 to 340 um). About a third of the placed cell
area is repair buffers on the long wires, about every 25 um (2,747 of 9,238 um2 with the relay rows
below); above the west half's inner macros (x = 60 to 140 um, crossbar-row placement) the cells fill
46% of the rows, and 42% of their area is repeaters.

Floorplans tried
================

All four are judged with the same ten-iteration route trial (``make route-trial``) on the placed
database, with placement's track reserves (M2 0.30, M3 0.20, M4 0.25, M5 0.15, M6 0.25, M7 0.15) as in
run 027, and with the route stage's lower reserves (M2 0.15, M3 0.15, M4 0.10, M5 0.10, M6 0.05,
M7 0.10), which is what the route stage's global route will meet (``TRIAL_RESERVES``, commit 15149e0).

- Relay rows (commit 1420923 to f2c22ba): the request and line relays of each slice in rows under that
  slice (558 registers each, 35% of the rows) instead of one strip across the core. A relay's slice is
  found through its wires to the slice pins, through up to three gates.
- Bank control (commit f62aa10, branch not kept): every bank's queues, MSHRs, flags and wake registers
  (3,598 registers) in a box of 122 x 24 um above the tags.
- Crossbar rows (commit 9914ef5): each half of the line crossbar split by bit into four parts, one for
  each data macro of the half, side by side in a stripe of 3.24 um above the macros (512 cells each,
  46% of its rows). The parts are the fan-in cones of the crossbar's output bits back to the banks' line
  outputs and the select registers.
- Wire estimate (not kept): signal wires estimated on M4 and M5 at the top rather than the platform's
  average, to cut the repeaters.

The table gives each floorplan's figures; the wire estimate is described below it.

=================================  ==================  ==================  ====================  ==================
Top                                Run 027             Relay rows          Bank control          Crossbar rows
=================================  ==================  ==================  ====================  ==================
Global placement: WNS / TNS ps     not reported        -278.6 / -1,747     -358.6 / -237,695     +22.9 / 0
Placement: WNS / TNS ps            -162.8 / -2,659     -198.5 / -3,565     stopped               -174.7 / -2,931
Placed cells (repeaters)           not counted         68,582 (31,043)     none                  74,629 (37,090)
Overflow, placement's reserves     63,959              57,698              none                  38,366
Overflow, route stage's reserves   not run             2,489               none                  465
Trial WNS / TNS ps                 -594.9 / -57,332    -547.7 / -19,134    none                  -455.3 / -88,686
=================================  ==================  ==================  ====================  ==================

With the bank control in one box, global placement missed setup by 358.6 ps over 237,695 ps in all,
and the placement stage's repair inserted 16,235 buffers and then stopped inside the legalizer
(``Signal 11 received`` after ``DPL-0005 Max displacement: +/- 1111 sites``), so it was dropped. The
wire estimate on M4 and M5 did not cut the global placement's repair buffers (18,987 and 9,205 against
18,591 and 9,681), since that repair keeps its own estimate; the placement stage's repair then found
2,070 slew violations and stopped in the legalizer the same way. It was dropped too.

The crossbar rows take the overflow with the route stage's reserves from 2,489 to 465 units (M2 85,
M4 117, M6 117) and the placement's setup slack at global placement from -278.6 ps to +22.9 ps. The
remaining overflow still lies above the west half's inner macros and the east half's pair channel
(picture below, with placement's reserves, as run 027's pictures).

.. image:: img/trs_top_congestion_run029.png

The floorplan check on that placement (``scripts/check_floorplan.tcl`` on its ``4_2_place.odb``)
passes: die of 88,794 um2, 16 macros in R0 or MY with their keep-outs, 9,400 instances inside their
24 placement regions, three plain slice channels of 6.48 um and 4,709 signal ports on their edges.

Clock tree
==========

The top now clones its clock gates by location as the slice does (commit a71f524). The first tree
stage stopped in the legalizer:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 24 instances:
   [INFO DPL-0035]  u_cache.u_fill.entry_low\[5\]\[62\]$_DFFE_PP_
   [ERROR DPL-0036] Detailed placement failed.

The fill buffer's registers had left their stripes: the scan stage swaps every flop for its scan twin
by deleting and creating the instance, and the twin lost the placement group, so the legalizer of the
scan stage had put 21 of them in the few rows between the strip and the macros' keep-out, where the
tree's clones left no room. The swap now keeps the group (commit bb35e5c). Cells that a stage puts
inside a region (gate clones, tree and repair buffers) join the region's group before each
legalization, since the legalizer keeps other cells out of a region's rows (``flow/regions.tcl``,
commit ce77b61).

The tree then built, but with the tree builder's root buffers taken out, as in the slice, their loads
hung on the port buffer's net, and the slices' clock pins were reached 631 ps after the root (the
top's registers at 872.5 ps, 24 delay buffers added by the balance loop without closing the gap). A
level with partitions now keeps those root buffers (commit 82715cb). On the crossbar-row floorplan:

==============================================  ====================  ================================
Top clock tree, SS_aged, placement estimate     Runs 012 and 016      Run 029
==============================================  ====================  ================================
Slice clock pins                                about 216 ps (012)    126.8 ps (u_slice1), 161 ps mean
Top registers and SRAMs                         428.9 to 726.8 ps     288.4 to 464.9 ps
Mean of top registers, of slice registers       not reported          378.7 ps, 382.2 ps
Delay buffers added to balance the slices       not reported          0
Hold cells                                      8,940 (012)           3,992
Setup WNS / TNS after repair                    -5.8 / -56.6 ps       -167.1 / -844.2 ps
Hold WNS after repair                           -29.5 ps              -4.9 ps
==============================================  ====================  ================================

The setup misses after the tree's repair are the scan inputs of the slices (``scan_in[0]`` to
``[7]``), which the flow times in the functional constraints with scan enable free; the worst
register-to-register path meets setup. The skew among the top's own registers (176.5 ps) is above the
50 ps asked, and 11 pins keep transitions of 250 to 418 ps after the repair (among them
``lret_line[1555]$_DFFE_PP_/D`` and two scan inputs of ``u_slice0``).

The scan stage also ran the top's own chain segment from slice 3's output to the ray distribution at
the west edge first (400 um of wire, -389.8 ps on that shift hop in the functional constraints), since
its serpentine always began with the west end. The first band now starts at the start pin's side
(commit fcf059c).

Global route on the tree database
=================================

A route trial of 30 congestion iterations with the route stage's reserves was started on the tree
database (``make route-trial TRIAL_DB=build/trs_top/5_1_cts.odb TRIAL_ITERATIONS=30``). Its
iterations slowed from about 1.5 to 10 minutes each, and it was still in its 28th iteration, with
overflow left, after two hours, so it gave no figure and was stopped.

Next
====

The overflow left sits where the band carries the banks' line outputs from the pair channels up to
the crossbar rows, among repeaters about every 25 um, above the west half's inner macros and at the
east pair channel. The west half carries the ray buses besides (152 wires to every slice from the
west edge). The next floorplans are to be judged at global route on the tree database with the route
stage's reserves, and the route stage then needs enough congestion iterations to reach zero overflow
before its repair and a detailed route to convergence. The top's own registers must come within 50 ps
of the slices' registers.

What was not done
=================

No detailed route was started: the floorplan is not yet at zero overflow, and the tree's skew among
the top's registers is not met. The top's sign-off figures therefore remain run 018's. The slice's
views were not rebuilt for this run.
