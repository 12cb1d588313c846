=====================================================================
Run 018: the top of run 016 routed to GDS and through its sign-off
=====================================================================

Run 016's tree database of the top (tags in the macro row, run 014's slice views) went through the
route stage of commit 46b3faa (``make route LEVEL=trs_top``, 6 threads, stamps of the earlier stages
unchanged), and its final stage ran at commit 0b46a59 with the slice of run 017. Nothing in the
top's flow changed; the sign-off configuration is that of commit a0d2708.

Global route
============

Ten congestion iterations, as in run 013 (23 minutes):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1130560        516623           45.70%             4 /  0 / 113
   M3             1417493        564746           39.84%             1 /  3 /  6
   M4             1104832        546088           49.43%             4 /  0 / 90
   M5             1224272        351960           28.75%             0 /  1 /  2
   M6             1132974        475292           41.95%             3 /  1 / 454
   M7             1056785        117327           11.10%             1 /  6 / 548
   Total          7066916       2572036           36.40%            13 / 11 / 1213

The overflow fell from 10,647 (run 013) to 1,213, in 351 edges that each carry one wire too many,
spread along the band; the tags in the macro row freed the band's M2 and M4 as run 015's trial
showed. It is not zero, which the plan asks before detailed routing.

Setup on the global route's parasitics read -306.6 ps (TNS -61,230.9 ps) against -5.8 ps after the
tree on placement's estimate. The worst path runs from a slice's ``req_ptr`` output through the
request crossbar to a data macro's address:

.. code-block:: text

     1    9.5   51.2  454.5  839.7 v u_slice0/req_ptr[0] (trs_slice)
     7   26.9   54.3  104.1 1038.9 v place71602/Y (BUFx5_ASAP7_75t_L)
     1    1.4   34.6  150.7 1189.6 v _39051_/Y (OR5x1_ASAP7_75t_SL)
     ...
     2   34.8   17.5   38.6 1643.9 v place53256/Y (BUFx24_ASAP7_75t_L)
     1    2.4   25.1  146.9 1790.7 v place53254/Y (BUFx10_ASAP7_75t_L)
                45.6   15.7 1934.0 v u_cache.gen_bank[0].u_bank.u_data_low.u_macro/addr_in[3] (fakeram7_64x256)
                      530.7 1706.7   clock network delay (propagated)
                            -306.6   slack (VIOLATED)

Two wires of the path (after ``place71602`` and ``place53256``) add about 250 ps between them: the
routed wires across the band are much longer than placement's estimate, and the top's route stage
repairs nothing on them (``ROUTE_REPAIR=0``, set in run 012 when the top's second global route did
not converge).

Detailed route
==============

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 105540.     (pass 0, 67 minutes)
   [INFO DRT-0199]   Number of violations = 67624.      (pass 1, 69 minutes)

against 185,458 and 152,649 in run 013 (the route stage stops after its second pass). The router's
report lists 38,832 markers, 81% of them on M2 to M4 (shorts, end-of-line keep-outs and spacing), and
all but 47 lie south of the slice row (y below 120 um; the slices stand from y = 95.04 um). Counted in
40 um bins, 82% sit at three places: x = 120 to 160 um, y = 0 to 40 um (7,836), x = 240 to 320 um,
y = 0 to 120 um (18,677) and x = 160 to 240 um, y = 40 to 80 um (5,138).

Final stage
===========

The final stage (fill, GDS with the routed slice streamed in) took 14 minutes. Its extracted timing
read setup -360.8 ps (TNS -144,399.7 ps) and hold -269.6 ps, with the top's registers and SRAMs
clocked from 484.2 ps (a data macro) to 1,080.9 ps (``u_cache.u_fill.entry_low[2][41]``), a skew of
596.7 ps, against 428.9 to 726.8 ps after the tree.

The late end is a gated leaf of the fill buffer. On the routed wires its last buffer drives 62 fF and
the flops see a 507 ps transition (sign-off's hold report at ``SS_aged``):

.. code-block:: text

     1    2.1526    0.0324    0.0372    0.5065 ^ _68678_/GCLK (ICGx1_ASAP7_75t_L)
     9   79.8052    0.0798    0.0492    0.6888 ^ clkbuf_2_0__f__36833_/Y (BUFx12_ASAP7_75t_L)
    15   61.9877    0.0741    0.2242    0.9129 ^ clkbuf_leaf_34__36833_/Y (BUFx8_ASAP7_75t_L)
                    0.5072    0.1680    1.0809 ^ u_cache.u_fill.entry_low[2][41]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                       -0.1955   slack (VIOLATED)

so the fill buffer's data inputs, which come from ``fill_data`` flops on the ungated tree, miss hold by
up to 269.6 ps at FF. The top routes without the trunk rule and repairs nothing after its global route,
so neither the clock leaves nor the long data wires were mended.

Sign-off
========

``signoff run signoff/trs_top.toml -j 4 --record`` (commit a0d2708 for the configuration), with nothing
else large running:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 1103 s
           fail macros: 8 of 5712 macro inputs differ from the synthesised netlist: u_slice0/scan_in[0], ... and 3 more
   PASS  gatesim      24 of 24 items passed, 1444 s
   OPEN  electrical   7 of 13 items passed, 1650 s
           fail slew/func/SS_aged: 7180 pins over; worst u_cache.u_fill.entry_low[2][41]$_DFFE_PP_/CLK 0.5072 ns (at most 0.09)
           fail slew/func/TT: 2218 pins over; ...   fail slew/func/FF: 1682 pins over; ... (the same in shift)
   OPEN  slack        32 of 42 items passed, 1653 s
           fail setup/func/SS_aged: -0.35896 ns, u_slice0/req_ptr[0] to u_cache.gen_bank[1].u_bank.u_data_low.u_macro/addr_in[2]; 1689 of 24488 endpoints miss
           fail hold/func/SS_aged: -0.19548 ns, fill_data[41]$_DFF_P_/QN to u_cache.u_fill.entry_low[2][41]$_DFFE_PP_/D; 359 of 24431 endpoints miss
           fail pulse_width/func/SS_aged: -0.019032 ns, u_cache.u_fill.entry_low[2][41]$_DFFE_PP_/CLK; 7 of 9350 endpoints miss
           fail hold/func/TT: -0.24637 ns; 1331 endpoints      fail hold/func/FF: -0.26955 ns; 2480 endpoints
           fail output_hold/func/FF: -0.008544 ns, u_slice2/bt_dsp_node[273] to bt2_dsp_node[273]; 207 of 3269 endpoints miss
           (hold and output hold the same in shift)
   FAIL  lvs          6 of 7 items passed, 1887 s
           fail shorts: 2415 shorts: clknet_leaf_35__36831_ to mem_fill_data[35], mem_fill_data[34] to net93135, VDD to VSS to _00039_ to _00074_, ...
   FAIL  ir           0 of 2 items passed, 3287 s
           fail drop/VDD: 4.114 % (at most 2.2), 28.8 mV at u_slice3 (380.034, 155.83)
           fail drop/VSS: 4.3796 % (at most 2.2), 30.7 mV at u_slice0 (54.738, 155.586)

Structure, crossings, bench (16 of 16), coverage, placement, parasitics, corners, power and grid passed.
The equivalence miss is the scan stitching: the top's chain segments end at ``u_slice0``'s scan inputs,
which the RTL ties to the ``scan_in`` ports, and an ``[[inserted]]`` entry can name only ports (the entry
``u_slice0/scan_in*`` that run 013's configuration tried stopped rtl and equiv with an error, and is
taken out). Stitching the top's segments after slice 3 would keep ``u_slice0`` on the ports.

``make flat-timing`` on this run's netlists and parasitics (both levels, each slice copy's SPEF):

.. code-block:: text

   corner   setup_wns   setup_tns  fails  hold_wns    hold_tns  fails
   SS_aged     -376.1   -146969.3   1777    -195.5     -9376.6    361
   TT            19.9         0.0      0    -246.4    -37541.6   1386
   FF           127.3         0.0      0    -269.6    -82048.3   2681
   core_clk at SS_aged: insertion 1017.4 ps (limit 600), skew 502.7 ps (limit 100)

``make check-clock-layers-top``: 1,298 trunk shapes below M6 outside pin access (630 wire shapes, about
686 of 14,159 um of trunk wire). ``make check-slvt``: 3.3% at the top, 1.8% in all. ``make
check-utilization``: every region within its bounds (band middle 60.0%).

Later checks of the same run:

.. code-block:: text

   FAIL  rtl          4 of 6 items passed, 4017 s
           fail registers: 1773 of 8666 registers' next states differ from the RTL: u_cache.gen_bank[0].u_bank.mshr_age[1][0], ...
           fail macros: 108 of 5712 macro inputs differ from the RTL: u_slice0/scan_in[1], ... and 103 more
           note: 1617 registers of the RTL have no partner: slice_phase[3][0], slice_phase[2][0], slice_phase[0][0], ...
           note: 669 registers of the final netlist have no partner: cache_pf_issued[0], ..., slice_phase[0][0] and 664 more
   FAIL  clocks       11 of 16 items passed, 4103 s
           fail port_skew/func/SS_aged/core_clk: 0.13401 ns (at most 0.0588), fill_data[374]$_DFF_P_/CLK at 0.5408, mean 0.6748; 486 of 962 port registers over
           fail slew/func/TT: 490.95 ps (at most 60), u_cache.u_fill.entry_low[2][41]$_DFFE_PP_/CLK; 212 of 9350 pins over
   FAIL  routing      4 of 42 items passed, 5632 s
           (61,391 violations: 10,140 Lef58EolKeepOut/M2, 8,261 Short/M2, 8,115 Lef58EolKeepOut/M4, 5,594 Lef58EolKeepOut/M3, ...)
   PASS  macros, exceptions, constrained, sdc

The synthesized netlist holds ``slice_phase[0][0]``, ``[0][1]``, ``[1][0]``, ``[1][1]``, ``[2][1]`` and
``[3][1]`` but no register of its own for ``slice_phase[2][0]`` and ``[3][0]``: synthesis merged equal
registers, which the comparison with the RTL cannot pair, and whatever reads an unpaired register counts
as differing. Not every one of the 1,617 unpaired registers was traced. The slice's rtl check passes.
The drc check had run 68 of its windows at the time of this record.

The run ended after 2 hours 35 minutes:

.. code-block:: text

   FAIL  drc          3 of 18 items passed, 9310 s
           fail rule/M4.S.2: 3105 of 'Min. horizontal spacing between M4 : 40nm' at (142.48, 14.46) in trs_top, ...
           fail rule/M4.AUX.3: 758 of 'M4 may not bend' ...   fail rule/M5.S.2: 682 ...   fail rule/V4.S.1-2-3: 620 ...
           (15 rules, 6,423 markers; gds/wires, gds/cells and the deck itself pass)
           note: the deck ran on 203 of the die's 1012 windows; --seed draws others
           note: 152612 markers lie in 19 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 8125 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail trs_slice: build/signoff/trs_slice/report.json says FAIL
   SIGNOFF FAIL trs_top (not signed off): 19 passed; failed: equiv, rtl, routing, ir, drc, lvs, clocks, levels; open: slack, electrical

Figures written to ``runs/signoff.csv``: 79,827 placed cells at the top, power 191.6 mW (174.2 mW of it
in the macros, whose power is what their views state, so an estimate), and 123,313 logic cells over both
levels (``all_levels_cells``).

Next, from these figures: the repair stage of run 017 on the top (its route stage repairs nothing after
the global route, and its clock leaves and long wires were left as routed), the top's chain segments
stitched after slice 3, registers kept apart in synthesis where the RTL comparison needs them, and the
band's remaining congestion between the data macros at x = 120 to 160 um and 240 to 320 um.
