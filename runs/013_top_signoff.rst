===========================================================
Run 013: the top routed to GDS and its first full sign-off
===========================================================

The top of run 012 (routability-driven placement at 60%, its tree, the slice of run 012) was routed
again from its tree database with the route settings of run 012 and the stage's database kept this
time (``make route LEVEL=trs_top``, 6 threads, commit 0d96767), then taken to GDS (``make final
LEVEL=trs_top``, commit 2790904) and through ``signoff run signoff/trs_top.toml -j 8 --record`` in every
mode (``func``, ``shift``) and corner (``SS_aged``, ``TT``, ``FF``). The own checks of the routed top ran
after it. The slice under this top is run 012's, not run 014's.

Route
=====

The global route repeated run 012's to the unit (10 iterations, 10,647 units of overflow, 6,974
congested edges, estimated setup WNS -316.2 ps and hold WNS -193.0 ps). The detailed router, capped at
two passes, ran 2 hours 26 minutes on 6 threads:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 185458.
   [INFO DRT-0199]   Number of violations = 152649.
   [INFO DRT-0267] cpu time = 14:01:24, elapsed time = 02:25:39, memory = 17287.45 (MB), peak = 18470.20 (MB)

The violation report (``5_2_route.drc.rpt``) lists 52,363 of them, since the router writes at most
10,000 of each kind. By place, 78% of those lie between x = 120 and 200 um and all but 63 below the slice
row, where the global route overflowed; by layer M2 (14,266), M3 (12,076) and M4 (8,688) lead.

GDS
===

The final stage stopped twice in the GDS stream, each time on a slice that the stream had not been
given:

.. code-block:: text

   GDS: ERROR, trs_slice has no layout
   GDS: ERROR, fakeregfile_128x64 has no layout

The stream now reads the routed slice's LEF and GDS at the top and keeps the slice's SRAMs as empty
cells, like the top's (commits 71c00e5 and 2790904). With that the top's GDS is written (270 MB, 209
cells) with 619,541 fillers. On the extracted parasitics the top's setup WNS is -423.2 ps (TNS
-244,549.5 ps) at ``SS_aged`` and its hold WNS -180.4 ps (TNS -155,519.9 ps) at ``FF``.

.. image:: img/trs_top_final.png
   :width: 100%

Sign-off
========

The first run (configuration of commit 2790904, 8 jobs) was killed after 28 minutes, while its
design-rule windows ran, by the kernel's out-of-memory killer: ``Out of memory: Killed process 11348
(python3) ... anon-rss:36003384kB``. It left no verdict and no ``report.json``. Its finished checks:

.. code-block:: text

   PASS  lock, size, design, bench, coverage, placement, grid, macros, mutants, parasitics, corners
   FAIL  structure    5 of 7 items passed
   FAIL  crossings    2 of 5 items passed
   FAIL  equiv        5 of 6 items passed
   FAIL  gatesim      0 of 24 items passed
   FAIL  electrical   1 of 13 items passed
   FAIL  slack        32 of 42 items passed

Four of these failures were the project's own configuration and bench, not the layout:

- structure: ``16 unread inputs not listed`` (``csr_wdata[31:16]``, which no register takes) and an
  allowance for lockup latches that matched nothing at the top, whose latches are inside the slices;
- crossings: ``csr_req``, ``csr_addr``, ``csr_write`` and ``csr_wdata`` were listed as asynchronous
  although the SDC times them on ``csr_clk``, so the port register was taken for the synchronizer's
  first stage (``stage 1 of 2 (u_csr_port.request_level) must feed one flip-flop of its own clock and
  nothing else``), while the four real crossings (request and acknowledge levels, command and read
  holds) had no entry, and each slice's ``rout_data[78]``, tied low inside the slice, has no arc;
- equiv: ``8 of 5712 macro inputs differ from the synthesised netlist: u_slice0/scan_in[0]`` ..., the
  scan inputs of the first slice, which the scan stage rewires;
- gatesim: every run from seed 2 and from all ones stopped in its first cycles on a slice assertion
  (``grant pops the empty request queue of bank 2``, ``state read and write of slot 63 in one cycle``):
  flops start at random values and a slice's own reset follows the top's by two cycles.

The configuration now names what the netlist has, with a reason for each entry (commit 2798134), and
the bench checks the design's assertions from the end of the first reset (commit ec0bc0c). ``signoff
run signoff/trs_top.toml --only gatesim`` then passed 24 of 24. A second full run with both fixes (4
jobs, nothing else large beside it) had passed lock, size, design, structure, crossings, bench,
placement, coverage and gatesim when this record was written, and was still running.

The layout's own misses, from the first run, are listed in ``signoff/pending``:

.. code-block:: text

   fail setup/func/SS_aged: -0.4298 ns (at least 0), u_cache.gen_bank[0].u_bank.u_data_low.u_macro/rd_out[19]
        to u_slice3/lret_line[19]; 2140 of 24488 endpoints miss, by 193.7 ns in all
   fail setup/func/TT: -0.032129 ns (at least 0), ... 4 of 24488 endpoints miss
   fail hold/func/FF: -0.18043 ns (at least 0), u_cache.u_fill.entry_high[2][116]$_DFFE_PP_/QN
        to u_cache.u_fill.entry_high[3][46]$_DFFE_PP_/SI; 2143 of 24431 endpoints miss, by 55.84 ns in all
   fail output_hold/func/FF: -0.007367 ns (at least 0), u_slice2/bt_dsp_node[231] to bt2_dsp_node[231]
   fail slew/func/SS_aged: 11186 pins over; worst place70588/A 0.7661 ns (at most 0.09)
   fail capacitance/func/SS_aged: 1 pins over; worst hold89062/Y 30.88 fF (at most 23.04)

The worst setup path is the line return from a data macro in the west half to the east slice, routed
around the band's overflow; the worst hold paths are scan hops of the fill buffer, whose flops see the
top's 443 ps of skew (below). Routing, design rules, LVS, IR drop, power and the clock checks of the
top were not reached by the first run.

Own checks
==========

The own checks ran on the routed top of this run with run 012's slice:

.. code-block:: text

   make check-clock-layers-top   FAIL: 1461 trunk shapes run below M6 outside pin access
                                 (about 564 of 14,704 um of trunk wire on M2 to M5)
   make check-utilization        passed (band west 43.5%, middle 52.7%, east 44.6%, core 38.2%)
   make check-slvt               passed (2.0% top, 0.6% slice, 1.1% in all)
   make flat-clock               FAIL  flat insertion 955.3 ps above 600 ps
                                 FAIL  flat skew 443.5 ps above 100 ps
   flat timing at SS_aged        setup -462.3 ps (TNS -201,038 ps, 2,323 endpoints),
                                 hold -111.1 ps (228 endpoints)

Flat timing read the top's final netlist (``build/trs_top/6_final.v``), since the killed sign-off run
had not exported its own, with the sign-off's parasitics of both levels (``SIGNOFF_OUT`` pointing at
the killed run's folder and run 012's slice sign-off). The latest sink is a fill-buffer flop at 955.3
ps, the earliest a top register at 511.7 ps. The other corners, one session each:

.. code-block:: text

   SUMMARY TT           -46.1      -130.8      5    -159.9    -22087.1    917
   SUMMARY FF           109.9         0.0      0    -180.4    -56494.9   2205

(setup WNS, TNS and failing endpoints, then hold, in ps). Every corner's worst hold is the fill buffer's
scan hop that the sign-off reports, and the worst setup at TT a slice's line register.

Repair stage on routed wires
============================

Two probes of the repair stage (``flow/eco.tcl``) ran on run 012's routed slice beside this run. The
first stopped after the incremental global route and compared every net's guides with those in the
routed database: 33,937 nets kept theirs and the 2,036 rerouted nets got new ones, so the guides are
not the cause. In the stage's own log the detailed router assigns tracks to 189,367 vertical and
149,398 horizontal wires, as many as in a full route, over the wires already in the database. The
second probe removed the guides of every net that kept its wires; the router then assigned tracks to
35,499 and 32,917 wires only, but still counted 682,274 violations at 30% of its first pass, and was
stopped. The cause stays open and the stage stays out of the flow.
