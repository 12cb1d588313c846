===================================================================
Run 035: register port and STATUS mends, clock-net limit, new build
===================================================================

Both levels were rebuilt from an empty build folder on a new machine, with two mends of the top's RTL,
a clock-net transition limit that the flow and an own check now hold, shift-mode constraints that time
the gated flops, and the sign-off's scan simulation and clock-layer check widened to both levels and
both clocks.

RTL and testbench
=================

Register port. A core reset during an access left ``request_level`` (a ``csr_clk`` flop) holding a
request that had already been served, and the command holds were loaded from the pins on every
``csr_clk`` edge. After the reset the core side took that level for a new request and performed it with
whatever the initiator then drove, and its acknowledge completed the next access with the wrong data.
``request_level`` now follows ``csr_req`` only while ``csr_ack`` is low, the command holds load only
while the initiator must hold the pins, and ``csr_ack`` falls only when ``csr_req``, the synchronized
acknowledge and the request of the previous ``csr_clk`` edge are all low. The extra flop
(``request_previous``) covers a repeat of the access after the reset whose acknowledge ends within a
few core cycles. A directed sweep of the port alone (core reset at every second to third core cycle of
an access, ratios 3 to 10, two initiator speeds) failed 378 of 13,578 cases before and none after.

STATUS.IDLE. ``dist_empty`` looked at the top's ray-in and ray-out registers only, so IDLE read 1 while
a ray moved into its slice and while finished rays waited in slots. The distributor now counts the rays
inside the block (9 bits, at most 258) from ray-in transfer to ray-out transfer, and IDLE needs zero.
The invalidation's drained view is unchanged.

Two tests were added to the testbench, written from the interface specification by another author.
``csr_core_reset`` sweeps an 8-cycle core reset over every core edge of a read and a write at ``csr_clk``
periods of 3, 3.37 and 5 core periods, with harmful commands on the pins once ``csr_ack`` is seen.
``status_idle`` reads STATUS back to back around single rays and around 20 to 200 rays released from
behind a low ``ray_out_ready``. Sign-off allows twelve runs, so two pairs of older tests now share a run.

===========================  ======================  ======================
``signoff --only ...``       RTL before the mends    RTL after the mends
===========================  ======================  ======================
bench                        14 of 16 items          16 of 16 items, 112 s
csr_core_reset               11 failures             passes
status_idle                  6 failures              passes
coverage, lines / branches   100% / 99.5%            100% / 99.5%
mutants, general / control   30 of 30 / 17 of 20     30 of 30 / 17 of 20
===========================  ======================  ======================

The first column is the new testbench on the old RTL. Case a of the STATUS defect (a read sampled two
cycles after a single ray's transfer) is not judged by the run: a read that samples there must have
started before the transfer, and section 6.4 lets it return the earlier value. A core-reset repeat of a
read at ratios above about 5.5 can reload ``read_hold`` on the edge where ``csr_rdata`` captures it.
Zero-delay simulation cannot show such a torn read, and it is not mended.

Constraints and checks
======================

The installed timer ignores ``set_max_transition -clock_path``: with the SDC's two lines a clock of two
``BUFx2`` was judged at 90 ps, and a clock-wide limit without the flag reaches the clock's data paths
too. The line was taken out of the four SDC files, the flow holds clock nets to 60 ps by its own
repairs, and ``make check-clock-transition-slice`` and ``-top`` judge every pin of every clock network
at SS_aged on the routed layout. The item stands in ``signoff/pending`` as a 'tool:' row.

In shift mode the SDC held ``scan_en`` at 1 on the port, which reached the clock gates' test enables,
and the timer passes no clock edge through an ``ICG`` whose ``SE`` is 1. The value is now held on the
scan flops' ``SE`` pins (and the slices' ``scan_en`` pins at the top), and ``scan_en`` gets the shift
budget as an input. In a small case the gated flop's ``SI`` went from "No paths found" to a timed hold
check.

``make signoff`` now shifts every chain of both levels on the routed netlists, after the chains are traced
again through the hold and repair cells, and the top's clock-layer check follows ``csr_clk`` as well as
``core_clk``.

Slice
=====

The tree's SRAM buffers stand one level above the leaf buffers and drove up to 48 um of wire to the
regfiles' clock pins (25 fF): on placement's estimate the state regfile's pins read 87.1 and 61.2 ps.
A pin more than 20 um from its SRAM buffer now gets a leaf buffer at the macro (six pins); no clock-net
pin then read over 60 ps on the estimate, and setup after the tree went from +5.3 to +20.7 ps.

Run 034's repair on extracted wires left 280 slow pins behind delay cells that its legalization had
put 29 to 43 um from their loads. The resizer does not see the legalizer's moves, so a new delay cell
whose net spans more than 10 um once legalized now drives a buffer beside it (146 cells). The buffers
moved as far in the same full rows: the last repair found 182 slow pins, the worst a delay cell driving
such a buffer (185.9 ps). The rows at the south pins hold the hold cells of the ``lret_line`` inputs
(660 delay cells in the lowest 5.4 um at 73% after the tree), and room there has to be made at
placement, which this run did not do.

The last repair of this run also gave a clock net with a pin over 57 ps the next larger driver, and one
branch buffer (``clkbuf_3_6__f_core_clk``, worst pin 58.5 ps) went from ``BUFx12`` to ``BUFx16f``. That
was a mistake. The larger cell was legalized elsewhere and its net routed again after the hold repair,
so its leaf buffers' inputs read up to 92.9 ps and their arrivals spread by 45 ps. Hold then failed on
the scan hops between those leaves:

.. code-block:: text

   clkbuf_3_6__f_core_clk/Y (BUFx16f)   66.2 launch,  75.6 capture
   clkbuf_leaf_57_core_clk/Y (BUFx12)   88.8 launch
   clkbuf_leaf_50_core_clk/Y (BUFx12)                132.6 capture
   u_slot_table.leaf[59][27] -> leaf[59][5]/SI      -17.9 ps slack at FF

The step was taken out of the flow after the run (commit 9192cb1), so the next slice rebuild starts at
the last repair. The slice's figures below come from the flow of commit 940d2a3, which still holds it.

============================================  ===================  ===================
Slice, SS_aged unless noted                   Run 034 (2e8d190)    Run 035 (940d2a3)
============================================  ===================  ===================
Setup / hold after the tree                   not recorded         +20.7 / +9.7 ps
Route stage, router violations                not recorded         79
Repair on extracted wires, slow pins before   280                  456
Last repair, slow pins before                 not recorded         182
Final stage setup                             +11.9 ps (sign-off)  +18.5 ps
Final stage hold, FF                          +5.3 ps (sign-off)   -17.9 ps
Clock-net pins over 60 ps                     not judged           19, worst 92.9 ps
Clock trunk shapes below M5                   not run              556
Scan shift on the routed netlist              not run              8 chains, passed
============================================  ===================  ===================

The clock-net figure comes from a session that read the final database and its SPEF at SS_aged and
listed the clock nets' pins over 60 ps. ``make check-clock-transition-slice`` itself stopped on this
layout: it reported the port buffer's output (``clkbuf_port_core_clk/Y``) as unannotated, and
sign-off's parasitics check reports the same net (``clknet_port_core_clk``, the triple-width root net)
with partial parasitics at every corner, although the SPEF lists its six pins joined by resistors. The
cause was not found, so the check gave no figure. ``make check-clock-layers-slice`` failed with 556 shapes, the first of them the port
net's stubs beside the register tree's head. ``make scan-sim-slice`` passed on ``6_final.odb``
(seven chains of 840 flops and one of 841, 141 s).

``signoff run`` on this layout gives SIGNOFF FAIL with 22 checks passing (bench, gatesim, coverage,
mutants, equiv, rtl, crossings, clocks, sdc, constrained, exceptions, drc, ir among them):

.. code-block:: text

   FAIL  parasitics   1 of 35849 loaded nets have no or partial parasitics: clknet_port_core_clk
   FAIL  lvs          opens: clknet_port_core_clk (clkbuf_2_2_0_core_clk/A does not reach clkbuf_2_0_0_core_clk/A)
   FAIL  slack        hold/func/FF -17.9 ps, 14 of 14906 endpoints; hold/func/TT -8.7 ps; the same in shift
   FAIL  record       timed_endpoints 32400, recorded as 31622; wire_length_um 345780, recorded as 332860
   OPEN  routing      the same open, 21 M5 and 1 M6 spacing markers and 2 M5 minimum areas, all on clknet_port_core_clk
   OPEN  electrical   slew/func/SS_aged 61 pins over 90 ps, worst patch_slew_5018847/A 220.8 ps

So the clock port buffer's triple-width net is open between two of its branch buffers in the routed
layout, which is what the clock-net transition check tripped on, and its wide wires break the
spacing rules, as 17 markers did in run 034. In shift mode 15,684 endpoints are timed against 14,906
in func, where run 032 timed the same number in both, since the gated flops are now timed there; that
and the longer wires move the record's figures. ``runs/signoff.csv`` was not rewritten, so run 032 stays
the slice's figure of record.

.. image:: img/trs_slice_final_run035.png
   :alt: trs_slice after routing, run 035

Top
===

The top was rebuilt on the mended RTL (46,091 cells against 45,922) and the slice views of this run's
tree. After the tree the legalizer left ``fill_data[71]`` without a site beside the fill strips at its
default reach (about 27 um), and a second pass with a wider reach placed it but left the first failure
flagged for ``check_placement``. The first legalization after the tree now reaches 100 um at the top.

Both tops below are tree databases judged by the same route trial (ten iterations, the route stage's
reserves, rules off, clocks propagated). Run 035's top stands on the mended RTL and on slice views of
this run's tree, so the two columns differ in both. The cause of the higher overflow was not looked
into in this run.

==========================================  ===================  ===================
Top, SS_aged                                Run 034 (b4e40b8)    Run 035 (f6028c8)
==========================================  ===================  ===================
Cells after synthesis                       45,922               46,091
Setup after placement, all paths            -180.3 ps            -167.0 ps
Hold and slew cells after hold repair       4,822                4,867
Setup and hold after the tree's repair      -242.3 / +7.6 ps     -294.1 / -20.8 ps
Route trial overflow                        7,319                24,366
Route trial usage, M2 to M7                 45.53%               50.45%
Worst setup without the scan ports          -362.0 ps            -618.9 ps
==========================================  ===================  ===================

The worst top hold path after the tree is a scan hop between banks (``install_line[24]`` of bank 0 to
``mshr_line[4][6]`` of bank 2, clocks 43 ps apart). The worst setup path is again a north output
(``u_slice2/bt_dsp_valid`` to ``bt2_dsp_valid``).

Not done
========

The top was not routed, so no top sign-off, clock-net transition, clock-layer or scan figure exists for
it, and every top sign-off figure is still run 018's. The shift simulation of the top's nine chains and
the top's ``csr_clk`` clock-layer check have not run on any top database. The slice's sign-off figures
of record stay run 032's. Room for the hold cells of the ``lret_line`` inputs at the south pins, the
north output buffers of the top and the top's higher overflow are the next work.
