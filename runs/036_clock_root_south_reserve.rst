=====================================================================
Run 036: register read capture, slice clock root and south reserve
=====================================================================

The register port was mended a second time, for reads that a core reset repeats, and the slice was
rebuilt from its floorplan with a new clock root, a hold budget at its registered inputs and room kept
free along its south pins. The slice reached sign-off with every check passing except the transition
of 20 data pins. The top was rebuilt through its clock tree on the new RTL and slice views and was not
routed.

Register port
=============

After a core reset the port performed a pending read again, and that performance could load
``read_hold`` while the ``csr_clk`` side captured the acknowledge of the performance before the reset.
A core reset now raises ``restart_level``, which is synchronized into ``csr_clk`` (``restart_sync``,
``restart_previous``) and back (``restart_seen``). The core performs no access until it has seen the
notice, and ``ack_rise`` needs the notice low at two edges, so a capture takes only a ``read_hold`` that
no later performance reloads. The interface specification (section 8.1) states which value such a read
returns.

The testbench run ``csr_read_capture`` sweeps an 8-cycle core reset over every core edge of a read at
``csr_clk`` periods of 3.0, 3.61, 4.83, 6.0, 7.29, 8.5 (three phases) and 10.0 core periods and checks
each value. Sign-off's bench may not reach inside the design, so the window check, a checker bound into
``trs_csr_port``, runs in ``make capture-window``, which ``make test`` calls.

==========================================  ===========================  ===========================
Register port                               Before the mend              After the mend
==========================================  ===========================  ===========================
make capture-window                         10 of 2,035 loads within     0 of 1,992 loads within
                                            one core period, closest     one core period, closest
                                            6 ps (ratio 8.5)             4,791 ps
make test-capture-window (unmended port)    fails, as it must            fails, as it must
signoff --only bench                        16 of 16 items               16 of 16 items
Coverage, lines / branches                  100% / 99.5%                 100% / 99.5%
Mutants, general / control                  30 of 30 / 17 of 20          29 of 30 / 17 of 20
Top synthesis                               46,091 cells                 46,202 cells
==========================================  ===========================  ===========================

The mutant that survives in the new logic holds the first flop of ``u_restart_seen_sync`` at 1. It lets
the core reload ``read_hold`` during a capture, which a zero-delay simulation shows at the pins only as
an allowed value, so the bench cannot see it. ``make capture-window`` fails on it (83 of 4,872 cases in
a directed sweep), but sign-off's mutant run does not include that check.

Slice
=====

Clock root. The port buffer's and the register tree's head nets had a rule of three times the minimum
width. The LEF allows wider wires only at its width-table steps (0.12 um on M5, 0.16 um on M6) with
0.072 um of spacing, so the router left rect-only errors on those nets, the routing check found spacing
markers beside them and the port net was open after the repairs (run 035). The root nets now keep the
trunk rule. On single-width wires the port buffer two thirds of the way to its nearest load left its
own input and its far loads near the limit, so it stays at the pin and drives one BUFx24 at the centre
of the head and the branch buffers. Trials on run 035's scan database, judged at global route (clock-net
pins at SS_aged):

=====================================  ==================  ==================  ===============
Trial                                  Port buffer input   Worst root load     Hold cells
=====================================  ==================  ==================  ===============
Port buffer 2/3 of the way (run 035)   54.9 ps             55.7 ps             2,127
Port buffer halfway                    46.1 ps             61.0 ps             2,142
Halfway, BUFx24                        55.3 ps             54.0 ps             2,170
At the pin, root buffer at the centre  23.5 ps             39.8 ps             1,792
=====================================  ==================  ==================  ===============

The extra stage moved the tree's latest sink from 271.0 to 277.3 ps on the same placement.

Hold budget. Every registered input is launched by a top flop, whose clock-to-output at FF is at least
25 ps (``SDFHx1`` at the smallest load and input slew, with the early derate), and the constraints of
both modes now give those inputs a minimum delay of 25 ps. On run 035's scan database the tree stage's
hold cells fell from 2,127 to 1,865. The slice's port entries in its sign-off configuration and the
specification's slice boundary section carry the same figure.

South reserve. About 800 pins stand on the south edge, and their port buffers, capture flops and
hold cells filled the lowest rows, so the later repairs legalized their cells up to 20 um from their
loads (run 035). Until the tree stage, stripes of hard blockage (1.08 um every 4.32 um, stepping past
the tap cells) keep a quarter of the lowest 10.8 um of rows free. In the lowest 8 um, 10 um bins held
44 to 52 um2 of cells after the tree against 57 to 58 um2 in run 035, and the repair on extracted
wires buffered 9 delay cells after legalization against 146.

The last repair. With the old wires kept, the route of the last repair's 73 cells stalled at 2,349
violations (1,020 shorts, 813 end-of-line keep-outs) over two rounds, so the stage now routes every
signal wire again within its guides, which reached 0 violations. Its estimate on the old wires read 7
pins over the transition limit; on the new wires 20 remain. The repair gives each slow load pin a
buffer of its own, so the ``BUFx2`` place9794 now drives seven of them spread over 33 um, and a buffer
halfway along a wire can stand far from its load (``patch_slew_6218425`` drives ``place11520/A`` 26 um
away, 136.1 ps). Repairing such a net at its driver is the next change.

================================  ======================  ======================
Slice, SS_aged                    Run 035 (940d2a3)       Run 036 (9049d56)
================================  ======================  ======================
Tree stage hold cells             2,127                   1,688
Setup / hold after the tree       +20.7 / +9.7 ps         +4.8 / +9.9 ps
Route stage router violations     79                      508
Extracted repair, new cells       not recorded            1,063
Last repair, slow pins before     182                     124
Final stage setup / hold          +18.5 / -17.9 ps        +0.5 / +3.1 ps
Final stage latency, skew         180.6 to 273.0, 92.4    192.8 to 285.1, 92.2
Sign-off verdict                  FAIL, 22 passed         OPEN, 26 passed (1)
Sign-off electrical, SS_aged      61 pins, 220.8 ps       20 pins, 136.1 ps
Sign-off clocks latency, skew     not judged              246.4 ps, 50.1 ps
Clock-net pins, own check         no figure               8,969 pins, 57.5 ps
Clock trunk shapes below M5       556                     169
Scan shift, 8 chains              passes                  passes (2,535 shifts)
IR drop                           0.44%                   0.49%
================================  ======================  ======================

(1) The first sign-off run gave SIGNOFF FAIL with 23 checks passing: routing, lvs and slack failed
only because their pending rows no longer had a miss to cover, and record found the timed endpoints at
32,412 against run 032's 31,622 (shift mode now times the gated flops), its only figure outside 2%. With
those rows removed, the run with ``--record`` gave SIGNOFF OPEN with 26 checks passing, electrical open,
and wrote ``runs/signoff.csv``.

Top
===

The top was synthesized on the mended RTL (46,202 cells) and rebuilt on this run's slice views. Its
first placement, which serves only pin assignment, reached 37% overflow by iteration 300 and then
diverged (GPL-0305, HPWL tenfold), so that pass now stops at 40% overflow. Both tops below are judged
by the route trial of the tree database (ten iterations, the route stage's reserves, rules off, clocks
propagated).

==========================================  ===================  ===================
Top, SS_aged                                Run 035 (f6028c8)    Run 036 (31dfb14)
==========================================  ===================  ===================
Cells after synthesis                       46,091               46,202
Setup after placement, all paths            -167.0 ps            -165.9 ps
Hold and slew cells after hold repair       4,867                5,750
Setup and hold after the tree's repair      -294.1 / -20.8 ps    -210.7 / -19.7 ps
Route trial overflow                        24,366               6,181
Route trial usage, M2 to M7                 50.45%               46.86%
Worst setup without the scan ports          -618.9 ps            -537.4 ps
==========================================  ===================  ===================

The worst path without the scan ports now runs from ``access_addr[2]`` through the register read
multiplexer to the register port's ``read_hold[0]``, a single-cycle path on global-route wires.
Since the top's global placement does not converge (below), the fall in overflow is not taken as the
effect of a change in the flow: the RTL, the slice's pins and the first placement's stop all differ.

The route stage was then started on the tree database. Its global route left 7,314 units of overflow
(usage 47.55%), and the run was stopped in the detailed router's pin access, since a detailed route
with that overflow and setup near -540 ps would not converge.

Route trials on run 035's top (the same settings) show where its overflow rose from run 034's 7,319
units:

=============  ========  =======  =========================================
Database       Overflow  Usage    M2 / M3 / M4 / M5 / M6 / M7
=============  ========  =======  =========================================
Placement      4,642     42.98%   924 / 437 / 799 / 1,191 / 846 / 445
Scan           15,344    47.36%   4,937 / 1,334 / 3,423 / 2,214 / 2,674 / 762
Tree           24,366    50.45%   7,470 / 1,394 / 5,666 / 2,128 / 6,343 / 1,365
=============  ========  =======  =========================================

The hot spots stand at every stage in the west half (x = 80 to 180 um) over bank 2's and bank 3's low
macros, at their pin faces and in the crossbar rows, while the mirrored east half is nearly clean. The
placed cuts at x = 72, 112, 152 and 172 um ran at 63.9, 66.8, 68.1 and 59.9% against 52.6, 62.0, 62.2
and 55.0% in run 034, because 40% of the banks' registers were placed west of the middle (``b_line``
79%). The top's global placement never converges: it reverts on divergence to a snapshot at 19 to 25%
overflow, so small changes of its input decide where the bank logic lands. The tree stage's changes of
run 035 (a 100 um reach, the release of region members, SRAM leaf buffers) did not fire at the top.
A trial top in which the box-test nets were left unbuffered moved the worst path without scan ports
from -618.9 ps (``bt2_dsp_valid``) to -478.9 ps elsewhere, but its port read 273 ps of transition, so
it was not taken into the flow.

Not done
========

The top was not routed, so no top sign-off, clock-net transition, clock-layer or shift figure exists
for it, and its sign-off figures are still run 018's. Giving the banks' control logic rows of its own,
or a converging global placement at the top, and a driver-side repair of multi-load nets in the slice's
last repair are the next work. The slice's gate-level runs, mutants and equivalence were run by
sign-off on this layout; the flat timing across both levels was not run.
