==================================================================
Run 037: more rounds of the slice's last repair, and a routed top
==================================================================

The slice's last repair got a second round on the routed database of run 036, and the top was routed
for the first time on its frozen outline, with its router stopped after two passes.

Slice
=====

Run 036's last repair (``make eco-patch``) left 20 pins over the 90 ps transition at SS_aged. Read on
its extracted wires (``6_final.spef``, which gives sign-off's figures to the 0.1 ps), 13 nets held
them: the BUFx2 ``place9794`` driving seven of the first round's buffers over 55 um of wire at 123 ps,
and single-load wires, several of them 40 to 100 um long, that the router had taken on detours (``patch_slew_net_6218423``
joins two pins 26 um apart with 72 um of wire, 43 um of it on M6, and carries 22.9 fF).

Second round (``make eco-touch``, stage ``5_6_touch``, commit a5b672f). The same script as the first
round, on the first round's routed database, with two settings of its own:

- a net with three slow loads or more gets a stronger driver (a BUFx2 to BUFx4 becomes a BUFx8)
  instead of a buffer at each load;
- func paths within 15 ps of a setup miss get faster threshold-voltage flavours in their own
  footprints first (scan enable at 0), since the route that follows moves every wire.

============================================  ==========================================
Second round                                  Result
============================================  ==========================================
Setup swaps by threshold voltage              11 cells for 10 endpoints; +16.2 ps on the
                                              old wires with scan enable at 0
Drivers made stronger                         2 (``place9794`` among them)
Wires split, drivers to SLVT                  11 and 7
Cells new, resized or moved                   11 and 8; 35,260 nets routed again
Router violations                             0
Final stage, setup / hold                     +20.5 / +5.9 ps
Pins over 90 ps at SS_aged (final SPEF)       3: ``wire16412/A`` 91.7, ``wire16360/A`` 91.5,
                                              ``wire16448/A`` 90.1 ps
============================================  ==========================================

The three pins left sit at the ends of 69 um wires from about (15, 48) to (3, 104) um, across the west
macro, driven by SLVT BUFx4f buffers that ``repair_design`` put there; no buffer can stand halfway, on
the macro.

Routing only near the changes. With the wires of the nets of every cell within 3 um of a change
destroyed (3,506 nets) and the others kept, the router went from 17,023 violations in its first pass to
4,036 by its tenth and 4,034 by its 64th (1,712 shorts, 1,591 end-of-line keep-outs, 283 metal
spacing, 234 end-of-line spacing, 175 cut spacing, 38 cut shorts), spread over the whole slice and not
beside the changes. That mode was stopped and is not kept: wires kept from a routed database do not
route again clean here, as in run 036.

Third round (trial, ``5_7_touch``, commit 85727cd). Pins above 86 ps were counted, and an SLVT buffer
driving a pin up to 100 ps was made stronger. It made 13 drivers stronger and split 2 wires, its
estimate had no pin over 90 ps and its router no violation, but its new route left 3 pins over again,
``place11501/A`` at 123.2 ps, ``u_mem_geom.u_macro/addr_in[4]`` at 93.1 ps and ``place11249/A`` at
90.6 ps (setup +10.8 ps, hold +5.6 ps). Each round routes every wire again, and the new detours decide
which pins are slow, so the rounds do not converge. The final stage reads the second round (commit
cf251cc), and the third round's stage is kept as ``flow/retired/eco_touch2.patch``.

Sign-off of the slice
---------------------

``signoff run signoff/trs_slice.toml -j 8`` on the second round's layout (flow of commit cf251cc) gave
SIGNOFF OPEN with 27 checks passing and electrical open, its figures within 2% of ``runs/signoff.csv``
(run 036), which was not re-recorded:

==========================================  ===========================  ===========================
Slice, sign-off                             Run 036 (9049d56)            Run 037 (cf251cc)
==========================================  ===========================  ===========================
Setup / hold, worst of modes and corners    +0.5 / +3.1 ps               +20.5 / +5.9 ps
Pins over 90 ps, SS_aged / TT / FF          20 / 5 / 4                   3 / 0 / 0
Worst pin at SS_aged                        136.1 ps                     91.7 ps
Clocks check, mean and port skew            246.4 ps, 27.0 ps            244.8 ps, 26.6 ps
IR drop, VDD / VSS                          0.448% / 0.490%              0.450% / 0.492%
Cell area                                   5,233 um2                    5,235 um2
Mutants, general / control                  26 of 30 / 16 of 20          26 of 30 / 16 of 20
==========================================  ===========================  ===========================

Own checks on the same layout: ``make check-clock-transition-slice`` passes (8,969 clock pins, worst
56.9 ps at ``clkbuf_leaf_77_core_clk/A``), ``make scan-sim-slice`` passes (8 chains, 2,535 shifts) and
``make check-clock-layers-slice`` fails with 158 trunk shapes below M5 (47 wires on M4, 32 on M3, 5 on
M2 and 74 vias; 169 in run 036). The final stage's extraction gives an insertion of 190.8 to 283.2 ps
and a skew of 92.4 ps.

Top
===

The route stage ran on run 036's tree database (top flow of commit 31dfb14, the read-capture RTL and
run 036's slice views), with its router stopped after two passes (commit a5b672f):

=============================================  ==========================================
Top route stage                                Result
=============================================  ==========================================
Global route, 10 iterations                    7,314 units of overflow, usage 47.55%
                                               (M2 1,751, M3 218, M4 1,491, M5 573,
                                               M6 2,568, M7 713), 4,844 congested edges
Setup / hold on global-route parasitics        -560.4 ps (TNS -75,641 ps) / -122.7 ps
Detailed route, pass 0                         224,446 violations
Detailed route, pass 1                         199,143 violations (the report lists 54,713,
                                               at most 10,000 of each kind)
=============================================  ==========================================

The final stage (fill, GDS, extraction, commit cf251cc with run 037's slice views) read setup
-655.1 ps (TNS -148,854 ps) and hold -183.1 ps. The core clock reaches the slice pins from 146.5 ps
and the top's registers up to 702.8 ps (skew 556.3 ps); ``csr_clk`` spans 102.1 to 141.7 ps.

``signoff run signoff/trs_top.toml -j 8 --only lock,design,size,equiv,rtl,structure,crossings,placement,macros,grid,routing,antenna,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,levels,goals``
(bench, coverage, mutants and gatesim are run on the RTL elsewhere; drc, lvs, power and ir were left
out on this layout) gave SIGNOFF FAIL: 13 checks passed, equiv and rtl failed only because their
pending rows (from run 018) had nothing left to cover, and routing, slack, clocks, electrical, levels
and goals stayed open. The goals check's die area passes (88,794 um2 against 88,900); its two
testbench figures were not measured in this run.

============================================  ===========================================
Top, sign-off (run 037)                       Result
============================================  ===========================================
equiv, rtl                                    pass (scan enable at 0)
Routing                                       127,419 rule violations, 54,986 shorts,
                                              no opens
Setup, SS_aged / TT / FF (func)               -674.0 / -319.4 / -154.6 ps (worst at
                                              ``scan_in[6]`` to ``u_slice0/scan_in[6]``;
                                              1,367 of 29,660 endpoints at SS_aged)
Hold, SS_aged / TT / FF                       -176.7 / -183.1 / -182.8 ps (bank 2's
                                              ``mshr_age`` to ``queue_mshr``; 2,370
                                              endpoints at FF)
Setup, shift, SS_aged                         -4,401.4 ps at ``scan_en`` to the csr_clk
                                              gate ``_74236__clone_2/SE`` (met after the
                                              constraint mend below)
Clocks                                        core_clk port registers spread 120.2 ps at
                                              SS_aged (306 of 969 over); clock-pin slew
                                              281.3 ps at TT on 10 pins; csr_clk passes
Electrical                                    11,597 pins over 90 ps at SS_aged (worst
                                              608.1 ps); 3,652 ports with no buffer
Placed cells, top / all levels (logic)        77,747 / 128,469
============================================  ===========================================

The 3,652 unbuffered ports are the box-test pins, which the floorplan wires straight to the slice pins
below them (their nets are kept untouched, and no row stands above the slices), where the plan puts
their port buffers in a north margin.

The shift-mode setup miss came from the constraints: ``scan_en`` had its 4 ns budget on ``core_clk``
only, and the crossing bound of one core period between the clocks judged it at the ``csr_clk`` clock
gates of chain 8. A first mend (the same budget on ``csr_clk`` and setup false paths through the port) failed
sign-off's exceptions check (the two false paths matched no path) and its constrained check (the
crossings to the gates' test enables had no bound). ``scan_en`` now has a ``set_max_delay`` of the
shift period from the port to ``csr_clk``, as on its own clock. With it, ``signoff run ... --only
slack,sdc,constrained,exceptions`` passes sdc, constrained and exceptions, and shift-mode setup passes
at every corner; the other slack figures are unchanged. On the scan database the project's scan timing
report now reads shift setup +1,002.9 ps at SS_aged (-3,667.4 ps before).

Own checks on the routed top: ``make scan-sim-top`` passes (9 chains, 14,440 shifts, with the slices'
routed netlists linked in), ``make check-clock-transition-top`` fails with 333 of 14,128 clock pins over
60 ps (worst 437.3 ps at ``clkbuf_leaf_28_core_clk/A``) and ``make check-clock-layers-top`` fails with
670 trunk shapes below M6, 3 of them on ``csr_clk``.

Not done
========

The slice's 3 slow pins need a repair that keeps the other wires, or wires across the west macro that
a stronger driver or a buffer beside the macro can carry; routing only the changed nets does not route
clean on this database. The top's global placement still does not converge and its route is far from
clean, so its drc, lvs, power, IR drop, views and flat timing were not run, and its sign-off figures
above rest on a layout with shorts. The top's SRAM paths are estimates (typical views only).
