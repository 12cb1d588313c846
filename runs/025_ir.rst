========================================================================
Run 025: causes of the static IR drop at both levels, and the bump model
========================================================================

The slice's drop was traced with sign-off's own IR outputs (``ir/NET.voltage.csv``, ``NET.current.csv``
and the ``ir/NET.tcl`` scripts of ``signoff run --only power,ir``) on the rebuilt slice, and the fix
was measured with those scripts on a copy of its layout whose grid was drawn again. The top has no
routed database in this run: its grid was sized by hand, then checked with a solve of its own on
pdn-only databases. Every trial ran in ``build/study`` at 2 threads.

1 Slice
=======

1.1 How sign-off feeds the slice and its macros
-----------------------------------------------

Sign-off's script makes the slice's 11 M6 pin shapes of each net its ideal sources (all nodes on
them), so the drop is what lies between M6 and each load. Each instance's power goes to one node at
the mean of its supply pins' centres, tied by 0.001 ohm to one node at the centre of each pin shape.
The state regfile (``fakeregfile_64x64``, 8.36 x 28 um) has 18 M4 bars per net, so its current enters
at 18 points at x = 6.34 um, the middle of the bars. Sign-off gives it 5.73 mW (4.73 mW from its
Liberty view and 1.0 mW from ``power.macro_mw``), 8.19 mA at 0.7 V, in 234 um2; the geometry macro
draws 4.98 mW in 1,556 um2.

The grid over it, from the database and the network that OpenROAD builds for it, was:

===========  ==================================================  =====================
Level        Shapes over the regfile, per net                    Resistance
===========  ==================================================  =====================
M6           2 core straps (0.288 um, 12 um pitch), pins          ideal source
V5           8 vias, 2 bars of 8 cuts each                        0.74 ohm each
M5           4 macro straps, 0.12 um at 2.4 um pitch              3.86 ohm/um
V4           72 vias of 2 cuts (0.096 um bars under 0.12 um)      5.9 ohm each
M4           18 pin bars, 0.096 um at 1.536 um pitch              5.07 ohm/um
===========  ==================================================  =====================

Sign-off's currents on the rebuilt slice before its repair stage (``5_2_route.odb``, the same grid), from
``signoff run --only power,ir`` with a copy of ``signoff/trs_slice.toml`` in ``build/study`` that names
that database (``build/signoff/ir_route``), run while the final stage was still building:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 232 s
           fail drop/VDD: 0.98929 % (at most 0.8), 6.92 mV at u_mem_state.u_macro (6.34, 33.36)
           fail drop/VSS: 0.999 % (at most 0.8), 6.99 mV at u_mem_state.u_macro (6.34, 33.36)

   VDD.current.csv, inside the regfile:
   M5-M6  8 vias    8.19 mA   most 1.295 mA  (M5 5.352, 39.057 to M6)
   M4-M5  72 vias   8.19 mA   most 0.385 mA  (5.352, 38.736)
   M4     72 pieces           most 0.548 mA  (5.352 to 6.340, 38.736), 5.02 ohm

1.2 Cause
---------

The macro grid is too thin for the regfile's current, about 35 uA/um2 against 4.6 uA/um2 in
the geometry macro. All 8.19 mA reach the macro through 8 V5 vias on two M6 rows, and from there run
along 0.12 um M5 straps to the bars nearest those rows, through two-cut V4 vias and about 1 um of
0.096 um M4. A solve of that part of the network (M4 to M6 around the macro, M6 held at its source
voltage, from the network OpenROAD writes with ``write_pg_spice``) gave 8.46 mV per 10 mA, 6.93 mV
at sign-off's current, against sign-off's 6.92 mV. Along the worst path, per 10 mA, 3.4 mV lay in
the M4 bars, 2.8 mV in the V4 vias, 1.2 mV in the M5 straps and 1.2 mV in the V5 vias.

The lumped current is not the cause. Spread evenly over all nodes of the 18 bars, the same network
still drops 8.1 mV per 10 mA at its worst bar node, so no 'tool:' row is proposed. The drop moves
with the regfile's current, which rests on the fake macro's Liberty view and is an estimate.

1.3 Fix
-------

The regfiles (``fakeregfile_64x64`` and ``fakeregfile_128x64``) get M5 straps of 0.216 um at
1.2 um pitch, in a macro grid of their own (``macro_straps`` in ``flow/trs_slice.cfg.tcl``, commit
1e3662d); the geometry macro keeps 0.12 um at 2.4 um. Per 10 mA the regfile's network then drops
2.73 mV on VDD and 3.23 mV on VSS. With the regfiles mended, the worst points became clock buffers
between the M6 rows near (44, 6) um at 5.28 mV and 5.59 mV, against 5.6 mV allowed, so the core M5
straps go to 5.94 um as well (commit cfbc225).

On the final layout one more fault showed. The top VSS rail of the last row under the geometry
macro's halo (y = 49.68 um) had no via to M5 from x = 12.7 to 89.7 um, since the core M5 straps
stopped at 49.16 um, short of the halo's edge, and the repeaters on it read 5.77 mV
(``wire13872``) once the rest was mended. The macro grids now take half the placement halo below
each macro (commit 5ce46dd), which puts a V4 via on that rail at every strap.

The rebuilt slice's final database (copied after its ``6_views.stamp``) was signed off for power and
IR, ``signoff run signoff/trs_slice.toml --only power,ir --out build/signoff/ir_slice``:

.. code-block:: text

   PASS  power        3 of 3 items passed, 195 s
   OPEN  ir           0 of 2 items passed, 250 s
           fail drop/VDD: 0.98943 % (at most 0.8), 6.93 mV at u_mem_state.u_macro (6.34, 33.36)
           fail drop/VSS: 0.999 % (at most 0.8), 6.99 mV at u_mem_state.u_macro (6.34, 33.36)
   figures: power_mw=30.789

The figures after the fixes come from sign-off's ``ir/VDD.tcl`` and ``VSS.tcl`` of these runs, run on
copies of their layouts whose grid was removed and drawn again with the stage's own grid definitions
(``pdngen -ripup``), with sign-off's powers and sources unchanged. The first three rows are on the
routed layout before the repair stage (``build/signoff/ir_route``, the same grid, 30.65 mW), the last
two on the final layout.

========================================  ==============  ==============  ==========  ==========
Slice grid                                VDD worst       VSS worst       VDD p99     VDD median
========================================  ==============  ==============  ==========  ==========
Run 022's grid, routed                    0.989%          0.999%          4.02 mV     1.38 mV
Regfile straps, routed                    0.754%          0.799%          4.02 mV     1.38 mV
and M5 at 5.94 um, routed                 0.633%          0.566%          2.25 mV     0.68 mV
Run 022's grid, final (sign-off)          0.989%          0.999%          3.77 mV     1.15 mV
All three fixes, final                    0.661%          0.594%          2.17 mV     0.55 mV
========================================  ==============  ==============  ==========  ==========

With all three the state regfile reads 2.23 mV on VDD and 2.64 mV on VSS, and the worst points are
fill cells at the stack column's west halo edge, (89.10, 61.83) um on VDD (4.62 mV) and (89.10,
96.66) um on VSS (4.16 mV). On the final layout, the regfile straps and M5 at 5.94 um without the
halo change gave 0.661% and 0.824%.

2 Top
=====

2.1 Bump model
--------------

Run 018's feed points held 180 points on VDD and 128 on VSS. The script laid one lattice at half the
50 um pitch over the die, 17 columns by 9 rows, and gave VDD the sites where row and column are both
even and VSS those where both are odd: 9 x 5 = 45 VDD bumps against 8 x 4 = 32 VSS bumps, of 4
points each. The difference came from the odd counts, not from a bump map, so it was a fault, and
VSS carried the same current from 29% fewer bumps. The lattice now keeps an even number of columns
and rows (commit d987dbc), so each rail gets the same bumps, mirrored about the die's centre: 16 x 8
sites and 32 bumps per rail on the present die and on the new outline of 419.4 x 211.9 um alike.
The rails' counts were made equal rather than raised, since the plan models 50 um per rail and the
other sites of the lattice would put pads 9 um apart. ``make test-bumps`` passes.

2.2 Sizing M7 to M9
-------------------

Each rail carries run 018's 191.6 mW, 274 mA at 0.7 V, against 15.4 mV allowed (2.2%). The slices
draw 43.8 mA each, 3.9 uA/um2, so a bump over them serves 9.6 mA. For a 50 um cell fed along 16 um of
one strap, a numerical solve of a uniform sheet gives a worst drop of 0.25 x I x Rs. With straps of
width w at pitch p per rail and 0.401 ohm/sq (sign-off's value for M7 to M9):

==================================  ===============  =====================
M8 and M9 per rail                  Rs, ohm/sq       Bump spreading, mV
==================================  ===============  =====================
1.6 um at 12.5 um (run 022)         3.13             7.5
2.0 um at 6.25 um                   1.25             3.0
==================================  ===============  =====================

Spreading alone took half of the budget with the old straps, and the slices' current must still
cross the mesh to their pins, so M8 and M9 go to their widest, 2 um, at an eighth of the bump pitch
(M8.W.5 allows 2 um and M8.S.8 asks 1 um between wide straps, so 6.25 um is the densest pair). Every
16 um pad then covers two straps of its rail wherever the outline puts it. M7 stays at 0.544 um and
5.4 um, since it is a signal layer (commit 4b2e3ef).

This was checked with a solve of its own: the network that OpenROAD writes for a pdn-only top (a
floorplan of the present flow, 432.9 x 220.3 um, with the rebuilt slice's tree views) from M4 to M9,
fed at the bump points, with run 018's currents at the slices' and macros' terminals and the band's
cells spread over its M6 straps. The same solve with run 021's grid and the old bump model read 2.11%
and 2.52%, where sign-off's script read 2.45% and 3.39% on the placed layout, so it reads low, by 14%
at the slices and more at the band's cells, which it does not model. It gave the figures below.

==========================================  ==========  ==========  ==========================
Top grid (study solve, 32 bumps a rail)     VDD         VSS         worst
==========================================  ==========  ==========  ==========================
Run 022: M7 5.4 um, M8/M9 1.6 at 12.5 um    2.46%       2.58%       u_slice1, a data macro
M8/M9 2.0 at 6.25 um                        1.50%       1.52%       u_slice3
and M7 at 2.7 um                            1.11%       1.08%       u_slice0, a data macro
==========================================  ==========  ==========  ==========================

Scaled by the solve's error at the slices the new grid gives about 1.75%. Spreading each slice's
current over its M6 pins instead of its pin centres lowers the worst figure from 1.50% to 1.14%, so
sign-off's lumped terminals add about 2.5 mV at the slices; the rest is the grid. Denser M7 is held
back until a routed top shows whether the band's cells stay under 2.2%.

``signoff/trs_top.power.toml`` was generated again by ``make bumps`` from a pdn-only top built with
the new grid (``build/trs_top/3_pdn.odb``, on the present outline): 256 points on each rail, none
moved. It must be generated again from the routed top of the new outline.

3 Not done
==========

- No routed slice or top with the new grids exists; the slice's figures come from sign-off's IR
  script on a copy with the grid drawn again, whose new M5 straps were not checked against the
  signal wires, the design rules or the router. Denser M5 takes about twice the M5 tracks that the
  grid used before, over the core and the regfiles, and the slice's routing with it was not tried.
- The top was not checked by sign-off. Its figures come from a solve of its own, which leaves out
  the band's cell rails, and the M8/M9 straps at 2 um were not checked against the design rules.
- The levels in the sum: 0.66% in the slice and about 1.75% at the top, 2.4% against 3%, both
  estimates that rest on the fake macros' Liberty power.
