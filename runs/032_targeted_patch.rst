===============================================================================
Run 032: a targeted last repair of the slice, and the top's scan order and pins
===============================================================================

The slice kept run 030's databases up to its repair on extracted parasitics (``5_4_eco.odb``, rebuilt
on this machine at commit d7e3536, the same figures). Its last repair stage (``make eco-patch``) was
rewritten to repair only the pins that miss a limit, and the final stage reads it again. The top was
rebuilt from its floorplan twice, first with the new scan order and then with the south pins kept out
of the pair channels; each was judged at global route, the second was reverted, and neither was
routed.

The slice's last repair
=======================

Run 031's generic repair (transition to 72 ps, hold with 8 ps) changed 377 nets. This stage now starts
from the extraction of the routed database and repairs, in this order:

- each hold endpoint under 3 ps at any corner gets a delay cell at its pin, where its setup slack is at
  least 30 ps;
- each data pin over 100 ps, or over the limit with an SLVT driver already, gets a ``BUFx4f`` halfway
  along its wire;
- the driver of each pin still over the limit goes to SLVT, which keeps its footprint and wires.

Cells are inserted before any swap. A threshold-voltage swap made through the database leaves the
estimator with nets to update, and the next ``insert_buffer`` then stops:

.. code-block:: text

   [ERROR EST-0104] inconsistent parasitics state

Only the nets of the new cells lose their wires; the other wires stay as routed, and the router routed
the 50 changed nets within 16 minutes to no violation. The final stage then makes its own swaps on a
fresh extraction: SLVT on missing setup paths, SLVT for pins over the transition limit (new in this run)
and RVT on hold paths under 3 ps.

.. code-block:: text

   Before repair, extracted parasitics        After repair, extracted and estimated
   worst slack max -16.6                      worst slack max -15.5
   worst slack min -5.6                       worst slack min 5.0
   max slew violations  54                    max slew violations  4
   Repair: 53 new cells, 0 resized or moved, 50 nets routed again

   Final, extracted parasitics (103 cells to SLVT for setup, 4 for transition, 11 to RVT for hold)
   worst slack max 9.6
   worst slack min 3.1
   clkbuf_2_2_0_core_clk_regs/A           90.00   96.69   -6.69 (VIOLATED)
   clkbuf_2_3_0_core_clk_regs/A           90.00   95.56   -5.56 (VIOLATED)
   u_dispatch.line_dist[28]$_DFF_P_/D     90.00   93.27   -3.27 (VIOLATED)
   patch_slew_118179/A                    90.00   91.02   -1.02 (VIOLATED)

The two clock pins end the register tree's 75 um root wire from its head beside the clock pin. They read
92.2 ps in run 030 with an LVT head; the repair made the head (``BUFx12``) SLVT, and they rose over
95 ps. The other two pins are long data wires a few ps over.

Attempts in this run, each on the same input and each replaced by the next:

=====================================================  =========  =========  ==============================
Repair                                                  Setup ps   Hold ps    Transition pins at SS_aged
=====================================================  =========  =========  ==============================
Run 030 (no last repair)                               +6.1       -1.1       52, worst 137.4 ps
Split over 100 ps only, no swaps in the final stage    +12.0      +3.1       3, worst 98.1 ps (sign-off: 6)
Repair down to 81 ps                                   +12.8      +0.7       7, clock root pins 99.4 ps
Second pass on the above, clock head one size larger   +5.1       -33.5      not read
Kept: split also with an SLVT driver, final swaps      +9.6       +3.1       4, worst 96.7 ps
=====================================================  =========  =========  ==============================

The first was signed off with ``--only`` (slack passed at +13.7 and +6.0 ps; drc, lvs, routing, ir,
clocks, placement and equiv passed; electrical had 6 pins). The 81 ps target swapped more drivers and
put the clock root pins at 99 ps. The second pass resized the head of the register tree, which rerouted
its root net and moved the whole register tree against the gated one: hold fell to -33.5 ps (TNS
-7,617 ps). The sign-off of the kept layout is recorded below.

Sign-off of the slice
=====================

``signoff run signoff/trs_slice.toml --record`` on this layout (commit ececc34, all modes and corners):

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 156 s
         fail slew/func/SS_aged: 4 pins over; worst clkbuf_2_2_0_core_clk_regs/A 0.09669 ns (at most 0.09)
         fail slew/func/TT: 2 pins over; worst clkbuf_2_2_0_core_clk_regs/A 0.09382 ns (at most 0.09)
         fail slew/func/FF: 2 pins over; worst clkbuf_2_2_0_core_clk_regs/A 0.09578 ns (at most 0.09)
   PASS  slack        36 of 36 items passed, 164 s
   PASS  lvs          7 of 7 items passed, 253 s
   PASS  drc          3 of 3 items passed, 1441 s
   SIGNOFF OPEN trs_slice (not signed off): 26 passed; open: electrical; not applicable: frozen,
   antenna, rebuilt, levels, goals, faults, record

Setup is met by 14.2 ps and hold by 3.3 ps, where run 030 left hold at -1.1 ps, so the pending row
``trs_slice:slack`` is gone. The shift mode reads the same transition pins. Every other check passed,
among them bench, coverage, mutants, gatesim, equiv, rtl, ir, power, routing, drc and lvs.

=====================================  ==============  ==============
Slice sign-off                         Run 030         Run 032
=====================================  ==============  ==============
Setup slack                            +6.1 ps         +14.2 ps
Hold slack                             -1.1 ps         +3.3 ps
Pins over 90 ps at SS_aged             52              4
Cell area                              5,204.4 um2     5,208.5 um2
Power                                  32.42 mW        32.43 mW
Checks passed                          25              26
=====================================  ==============  ==============

The top's scan order
====================

Run 030's chains crossed each clock gate's registers as one group, in bands across the stripe. A gate
whose registers spread across the band made long hops: of 11,551 hops, 387 were over 20 um (90 over
100 um), 50.3 mm of wire in all, and the scan stage's repair put 2,736 buffers on the scan flops'
outputs. The chains now cross a gate's registers tile by tile, 20 um square (``scan_group_tile_um``).

=========================================  ==================  ==================
Top, after the scan stage                  Run 030 order       Tiles (run 032)
=========================================  ==================  ==================
Hops over 100 um / 50 to 100 / 20 to 50    90 / 97 / 199       28 / 67 / 177
Scan wire (placement, centre to centre)    50.3 mm             37.9 mm
Repair buffers in the scan stage           3,102               1,948
Global route, scan database                6,066               4,256
Global route, tree database                24,979              17,832
Setup, tree database on GR parasitics      -530.5 ps           -547.0 ps
Hold buffers in the tree stage             3,648               3,869
=========================================  ==================  ==================

The global routes are ten iterations with the route stage's reserves and the trunk rules off, as in
run 031 (picture ``runs/img/trs_top_congestion_run032.png``, tree database). The tree stage inserted 221
more hold buffers than before; hops between different gates' tiles are a likely cause, but they were not
counted path by path.

The top's south pins
====================

The congestion map of the tree database kept two hot columns: each runs from the gap between two slices
down a pair channel (bank 2 and bank 3's low halves at x = 127 to 148 um, their high halves at x = 271 to
292 um) to the south edge. The fill data pins stood at the feet of those channels (90 pins at x = 129
to 145 um, 149 at x = 270 to 290 um), and their registers, input buffers and hold cells with them, in
channels whose tracks carry the wires of 1,042 macro pins. The floorplan was made to keep the south
edge under each pair channel clear of pins (commit 032d0a3), and the top was rebuilt from its floorplan.

On the scan database the east column went, but the west one grew, and the total overflow rose from
4,256 to 5,430 units (setup on GR parasitics -507.4 ps against -524.0 ps; picture
``runs/img/trs_top_congestion_run032b.png``). The pin placer put the displaced pins just beside the
kept-out spans: 70 fill data pins now stand at x = 120 to 127 um, under the east edge of bank 2's low
macro, and their wires climb the same column over it. The change was reverted (commit 4b62577); its
tree stage was stopped before it finished. The pins need a span of their own under their fill
registers, away from both the channels and the macro edges beside them.

The top's tree and its hold cells
=================================

Measured on the tree database of the new scan order (placement estimate), the top's registers arrive
from 328.0 to 448.1 ps at SS_aged (mean 392.9 ps), the SRAM clock pins at 396 to 416 ps and the slice pins
at 131.5 to 177.3 ps. The latest are the south strip's registers: the tree's branch buffers are pushed out
of the macro row to the band's edge (y = 62 um) and drive strip leaves 60 to 132 um away, with stages of
80 to 86 ps against 45 to 50 ps in the band. With the hold cells taken out, the endpoints under zero hold
slack at FF are 711 port inputs, 450 SRAM inputs, 199 scan inputs and 29 other data inputs: fewer than a
fifth run from register to register, so the tree's spread is not the main cause of the hold cells, as
run 031 had supposed. The port inputs miss hold even with no skew, which points at their input budgets.

Two changes of the tree stage were tried on a branch (``topclk``) and not kept: the strip's sinks hung on
a buffer of their own beside the clock pin with a tree of their own, balanced by delay buffers, and then
the strip's gated and ungated trees balanced apart.

=====================================  ======================  ======================  ======================
Top tree stage, SS_aged                Scan order of run 032   Strip tree              Strip trees balanced
=====================================  ======================  ======================  ======================
Registers (mean)                       328.0 to 448.1 (392.9)  340.4 to 422.7 (383.5)  362.7 to 436.1 (384.7)
Registers at FF                        188.1 to 264.3          192.4 to 253.5          199.9 to 267.0
Hold buffers inserted                  3,869                   3,958                   4,108
Setup and hold after repair            -294.1 / +0.1           -284.7 / -7.9           -284.8 / -11.9
Worst clock transition, pins over 60   108.5 ps, 2             102.8 ps, 36            102.8 ps, 36
=====================================  ======================  ======================  ======================

The spread fell from 120 to 73 ps, but the hold cells rose and the strip tree's leaf buffers stood up to
103 um from their registers, so 36 clock pins broke the 60 ps limit. The tree builder needed two
workarounds there: it skips a net that holds a clock buffer it inserted itself (CTS-0105), and a second
``clock_tree_synthesis`` in one session stops (CTS-0065), so every root is built in one call.

What was not done
=================

- Neither top was routed; the top's sign-off figures stay run 018's.
- The SRAM inputs' rise in hold endpoints under the strip trees (450 to 662) was not traced.
- The slice's clock tree was not rebuilt; the head of its register tree stays beside the clock pin.
- The kept slice repair was not tried with the clock head left at LVT, which the figures above suggest.
