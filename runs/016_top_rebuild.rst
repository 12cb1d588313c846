========================================================================
Run 016: the top with its tags in the macro row, on the slice of run 014
========================================================================

The top was rebuilt from its floorplan through its clock tree in a separate build folder, with the
slice of run 014 (its build copied over) and the floorplan of run 015, on the merged flow of commit
1259297 (branch ``next``; ``make cts LEVEL=trs_top``, 6 threads). Its route stage was not started in
this session.

=========================================  ================  ================
Top                                        Run 012           Run 016
=========================================  ================  ================
Setup WNS after placement, ideal clocks    -33.1 ps          +8.3 ps
Setup WNS after scan, before the tree      -39.4 ps          -99.8 ps
Transition misses after scan               52                300
Setup WNS after the tree                   -7.9 ps           -5.8 ps (TNS -56.6 ps)
Hold WNS after the tree at FF              -6.3 ps           -29.5 ps (TNS -58.4 ps)
Cells after the tree                       81,150            79,500
Hold cells after the tree                  8,940             4,232
SLVT share after the tree                  2.0%              3.3%
Top registers and SRAMs, insertion         412.3 to 713.4    428.9 to 726.8 ps
Skew                                       301.1 ps          298.0 ps
=========================================  ================  ================

``make scan-hops`` on the tree database: 3,915 hold cells (643 on scan inputs, 1,676 on D pins,
1,572 on logic, 24 at macros); 6,219 scan hops on one leaf and 2,856 behind one gate need no or few
hold cells (0 and 595), and only 260 hops remain between gates. The reordered chains are long in
wire at the top, where gate groups spread along the band: after stitching 300 pins break the
transition limit and the setup WNS is -99.8 ps, which the tree stage's repair brings to -5.8 ps.

The top's own registers still arrive over a 298 ps spread against 50 ps of skew, as in runs 010 and
012; that is the tree's open item (``top_clock_tree``). With the slice's hold cells at 2,068 and the
top's at 4,232, the cells after the trees come to 4 x 32,206 + 79,500 = 208,324.
