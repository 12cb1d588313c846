==========================
Run 023: slice clock tree
==========================

The slice's tree stage was run again on a copy of the placed and scanned slice of a clean rebuild at
commit 06f2ea2 (placement and scan at 8 threads). The tree stage ran at 4 threads through
``make cts LEVEL=trs_slice FLOW_THREADS_trs_slice=4 CTS_NEEDS=``, and ``make slice-views`` wrote its
views. Figures are at ``SS_aged`` with placement parasitics and clock wires estimated on M5. Arrivals
by group are the late arrival of the rising edge at each sink. The rebuild's tree gave run 022's
figures again (239.5 to 353.4 ps, skew 113.9 ps, 2,003 hold cells).

Cause
=====

The slice has 6,706 registers. 5,244 of them sit behind 154 clock gates of 16 to 158 registers
each, and 1,462 are ungated. The tree builder put the gates on a tree of their own and built a
further tree under each gate, with a root buffer and one or two levels. It then balanced the
ungated registers to the gated ones with delay buffers, three ``BUFx12`` at the head of the register
tree and two more at the root. The latest register of the rebuild is reached through ten stages:

.. code-block:: text

    arrival  instance                     cell                   location (um)
      6.3    clkbuf_port_core_clk         BUFx12_ASAP7_75t_L     (51.6,2.3)
     43.7    clkbuf_0_core_clk            BUFx12_ASAP7_75t_L     (55.1,46.0)
     81.8    delaybuf_16_core_clk         BUFx12_ASAP7_75t_L     (60.3,46.0)
    111.6    delaybuf_17_core_clk         BUFx12_ASAP7_75t_L     (65.4,45.8)
    142.8    clkbuf_2_3_0_core_clk        BUFx12_ASAP7_75t_L     (71.0,59.5)
    184.9    clkbuf_leaf_15_core_clk      BUFx8_ASAP7_75t_L      (77.7,69.0)
    225.7    delaybuf_1_core_clk          BUFx12_ASAP7_75t_L     (83.1,69.0)
    256.1    _36771_                      ICGx1_ASAP7_75t_L      (80.8,69.0)
    282.7    clkbuf_0__20701_             BUFx12_ASAP7_75t_L     (79.4,65.7)
    316.7    clkbuf_1_1__f__20701_        BUFx12_ASAP7_75t_L     (79.5,74.9)
    353.4    u_slot_table.leaf[10][19]$_DFFE_PP_/CLK             (83.3,79.8)

The late registers are the slot table's ``leaf`` group east of the middle, 75 to 115 um from the
clock pin, behind gates whose 28 registers spread over 15 x 30 um. Each stage costs 27 to 42 ps at
the aged corner, so the depth rather than the distance set the insertion. The ungated registers were
delayed to 312 to 331 ps by the head buffers, and the SRAM buffers, fed from the register tree, came
at 325 to 349 ps.

Fix
===

The fix is in the clock tree section of ``flow/cts.tcl``, with its settings in the slice's settings
file, so that the top runs as before:

- Each gate drives its registers directly, and the tree builder skips the gate nets. A gate whose
  registers exceed 16, or 20 um of half perimeter, is cloned, one copy for each part of its group
  split by location, and each copy is placed at the middle of its part (727 gates, 573 of them
  clones). A gated register then sits one gate below the leaf level, as an ungated one sits one leaf
  buffer below it, and the tree builder inserted no delay buffer.
- The gates are ``ICGx5``, with the clock pin load of ``ICGx1`` and a stronger output. The gate tree
  clusters 8 gates within 20 um, where the builder's default for such sinks is 4 within 50 um.
- The root buffer that the builder puts at the middle of each tree, behind the buffer at the pin
  and the register tree's head, is taken out, which takes one stage off every branch. The register
  tree's head is moved from the middle of the registers to the buffer at the pin, since the
  southern branches ran to the middle and back.
- The upper levels use ``BUFx24`` and the leaves ``BUFx12``. Each SRAM clock pin gets a ``BUFx24`` of
  its own beside the nearest ungated leaf buffer.

Three variants were tried and not kept. With ``ICGx1`` and 16 gates a leaf, a leaf buffer reached
its gates 73 ps after its input and the flops spread from 170 to 324 ps. A ``BUFx24`` at the pin
made the port net slower, because the driving cell of the constraints then sees twice the load. A
buffer for both regfile pins placed beside the net's driver drove 40 um to the state regfile and
clocked it at 298 ps.

Results
=======

The sinks by group are given below.

========================  =====  ==================  =====  ==================
Group                     Run 022 rebuild            Run 023
------------------------  -------------------------  -------------------------
                          Sinks  Late arrival (ps)   Sinks  Late arrival (ps)
========================  =====  ==================  =====  ==================
Gate clock pins           154    155.2 to 258.4      727    181.0 to 201.7
Gated registers           5,244  278.8 to 353.4      5,244  209.8 to 246.9
Ungated registers         1,462  312.5 to 331.1      1,462  221.6 to 247.1
Scan lockup latches       8      322.5 to 322.7      8      241.6 to 241.8
SRAM clock pins           7      325.3 to 349.2      7      241.9 to 250.9
Stages on latest path     10                         5
========================  =====  ==================  =====  ==================

The tree stage's report is compared below.

========================================  ====================  ====================
Tree stage                                Run 022 rebuild       Run 023
========================================  ====================  ====================
``report_clock_latency``, rise            239.5 to 353.4 ps     177.6 to 250.9 ps
Skew by that report                       113.9 ps              73.2 ps
Late arrival at registers                 278.8 to 353.4 ps     209.8 to 247.1 ps
Before repair: setup WNS / TNS            -87.6 / -2,796.3 ps   -50.4 / -818.5 ps
Before repair: hold WNS                   -54.5 ps              -54.0 ps
After repair: setup WNS / TNS             -1.3 / -3.0 ps        -1.2 / -2.4 ps
After repair: hold WNS                    +9.9 ps               +9.7 ps
Hold cells                                2,003                 2,317
Clock gates / clock buffers               154 / 1,188           727 / 316
Cell area                                 4,956.6 um2           5,059.2 um2
Mean register arrival for the top         296.3 ps              212.0 ps
========================================  ====================  ====================

The report's skew runs from the early arrival at the earliest sink to the late arrival at the latest
one, so it holds the 5% derates on both sides. Between late arrivals the registers spread over 37.3
ps and all sinks over 41.1 ps, within the 50 ps limit. The latest sink, the upper stack regfile at
the east edge (250.9 ps late), is still 11 ps over the 240 ps limit, and the latest register 7 ps
over it. The latest gated registers are the dispatch registers at the north edge
(``bt_dsp_node``), 100 um from the pin, behind five stages of 40 to 55 ps. The latest ungated
registers sit 30 um north of the pin, but their leaf buffer hangs on a branch that the tree builder
led to the north-east first (61.7, 73.0). Midway between early and
late arrival, as sign-off counts, the latest register would come at about 235 ps (scaled by the
derates, 1.00 against 1.05), but that measure was not run.

The hold cells rose by 314. The SRAMs now come within 5 ps of the latest register and 11 to 20 ps
after the mean register, rather than ahead of the flops that feed them as the specification
allows, which probably costs hold cells at their inputs (not examined). The setup misses after
repair, 1.2 ps at most, are a request output port and paths from the state regfile's outputs.

Trunk layers
============

The tree was not routed in this run. Instead, a probe routed the tree's nets alone on each tree
database (every other net held), with the route stage's layers, rule and a three-pass detailed
route, and ``scripts/check_clock_layers.tcl`` read the result.

==================================  ====================  ====================
Probe, tree nets routed alone       Run 022 rebuild       Run 023
==================================  ====================  ====================
Trunk nets / trunk wire             198 / 4,293.6 um      26 / 1,594.7 um
Trunk wire on M2 / M3 / M4 (um)     36.5 / 120.6 / 179.4  8.5 / 29.3 / 44.3
Shapes below M5 outside access      269                   36
==================================  ====================  ====================

Run 022's full route had 351 such shapes on 4,340 um of trunk wire, so the probe shows most of
them. On the new tree they lie on 8 of the 26 trunk nets, with 15.9 um of wire. They are M4
stubs and ``VIA45`` cuts, 0.1 to 0.7 um long, where the router climbs from a buffer's pin to M5 just
beyond the check's 0.5 um of pin access, and M4 jogs with which it moves an M5 run sideways
within 10 um of a pin. The global route gave every trunk net
guides below M5 at its pins' cells (1,016 boxes on the 26 nets), and the router uses them. Fewer
trunk nets leave fewer such shapes, but the check still fails. The fix belongs in the route stage
(pin access and the guides at trunk pins) and was not made here.

Not done
========

- The 240 ps insertion limit is missed by 11 ps, late arrival at ``SS_aged``.
- No global or detailed route of the whole slice, no repair on routed wires and no sign-off run on
  this tree. The trunk layers are judged only from the probe above.
- The stages before the tree were not rerun on the edited settings file, which changes their
  inputs, so ``make`` rebuilds the slice from its floorplan.
- The top was not rebuilt on the new views. It must bring the slice clock pins within 220 ps of its
  root and balance its own registers and SRAMs to the slices' mean register arrival, now 212.0 ps
  rather than 296.3 ps (``5_1_cts.latency.tcl``), which puts them at about 432 ps. The flat latest
  sink would then come at about 471 ps, and the slice adds up to 41 ps of its own spread to the
  flat skew. The top's tree stage runs the same gate trees as before, and its 307.5 ps of skew in
  run 022 probably has the cause found here.
- The narrower outline being prepared was not tried. The gate cloning splits groups by location
  and needs no change for it, but the north registers will be further from the pin.
