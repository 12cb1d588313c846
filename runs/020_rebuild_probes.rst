======================================================================
Run 020: fixes for the next rebuild, tried on run 016's top (branch)
======================================================================

Three of the top's sign-off failures of run 018 come from the netlist, not from the layout: rtl
(1,773 registers differ, 1,617 of the RTL's have no partner), equiv (u_slice0's eight scan inputs) and
the late gated clock leaves of the fill buffer. Their fixes change synthesis, scan and the tree, so
both levels must be rebuilt from synthesis before they reach GDS; they stand on branch ``rebuild``
(commit 83875b7 on top of commit 2b3c177) and were tried in a separate build folder, on the synthesized
netlists and on copies of run 016's placed and scanned top. Each sign-off figure below comes from a
partial run (``--only``, no sign-off) with a copy of ``signoff/trs_top.toml`` whose ``[files]`` point at
the trial's databases; the copies are not committed.

Registers for the RTL comparison
================================

The points that rtl could not prove in run 018 (``build/signoff/trs_top/rtl/points.txt``) are mostly
arrays of the cache banks whose names differ between the RTL and the netlist:

.. code-block:: text

    624 only in the RTL: u_cache.gen_bank[N].u_bank.mshr_line[N][N]
    104 only in the final netlist: u_cache.gen_bank[N].u_bank.mshr_line[N][N]
    336 only in the RTL: u_cache.gen_bank[N].u_bank.queue_slot[N][N]
    336 only in the final netlist: u_cache.gen_bank[N].u_bank.queue_slot[N][N]
    150 only in the RTL: u_cache.gen_bank[N].u_bank.queue_mshr[N][N]
    ...
      5 only in the RTL: slice_phase[N][N]

The netlist named ``mshr_line`` of bank 0 ``[0][0..103]`` and ``[1][0..103]``: Yosys's
``memory_share`` had widened the eight 26-bit entries into two words of 104 bits, and ``memory_map``
named the flops after the words. ``slice_phase[2][0]`` and ``[3][0]`` have the same next state and
reset value as ``[0][0]`` and ``[1][0]``, and ``opt_merge`` kept one flop of each pair.

``flow/synth.tcl`` on the branch writes out the steps of Yosys's ``synth`` script up to its check,
with ``memory -nomap -nowiden`` where the script has ``memory -nomap``, and ``-keepdc`` on every
``opt`` (``opt_merge`` then merges no flop without an initial value). A first version that mapped the
memories right after ``proc`` gave the slice 24,861 cells (9% more) and left rdmux wires undriven in the
top's check; the stock order gives:

=====================  ======================  ======================
Synthesis              Commit 2b3c177          Branch rebuild
=====================  ======================  ======================
Slice cells / flops    22,720 / 6,684          22,786 / 6,706
Top cells / flops      41,274 / 9,350          42,113 / 9,384
=====================  ======================  ======================

The top's synthesized netlist, read into a database with the slice's abstract, passed the RTL
comparison:

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 205 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 4 more

The final netlist adds scan, the tree and repair to it; whether rtl still passes there is known only
after the rebuild.

The top's scan segment after slice 3
====================================

With ``scan_segment_after_blocks`` (``flow/trs_top.cfg.tcl``), ``flow/scan.tcl`` starts the top's
own segment of chains 0 to 7 at the net that ``u_slice3``'s scan output drives and ends it at that
net's first load on its way to the scan_out port, so that ``u_slice0``'s scan inputs stay on the scan_in ports as in the
RTL. The scan stage of the branch on a copy of run 016's placed top:

.. code-block:: text

   Chain 0: u_slice3/scan_out[0] to scan_out[0]   ... (chains 0 to 7 alike)
   chain 8: csr_clk, 61 flops

``scripts/scan_shift.sh -level trs_top`` on that database and run 014's scanned slice:
``SCAN SHIFT PASSED: 9 chains, 13528 shifts`` (900 s), lengths 4,500 to 4,505 and 61. Sign-off's
equivalence between the top's synthesized netlist of run 018 and that scanned database:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 60 s

where run 018's final netlist failed on ``u_slice0/scan_in[7:0]``.

Clock leaves split in the tree stage: not kept
==============================================

The leaf split of run 019 was tried in the top's tree stage, after the SRAM clock buffers and before
the slices are balanced (``split_clock_leaves`` with 30 um, in a copy of ``flow/cts.tcl`` on run 016's
scanned top; it first stopped on EST-0104 until the parasitics were estimated again after the buffers
that the stage makes in the database). It split 111 nets with 138 buffers, and on placement's estimate
the tree came out worse than run 016's:

===================================  ===================  ===================
Top after the tree                   Run 016              With the split
===================================  ===================  ===================
Hold WNS before repair               -172.3 ps            -211.2 ps
Setup WNS after repair               -5.8 ps              -18.4 ps
Hold WNS after repair                -29.5 ps             -22.3 ps
Hold cells                           4,232                4,894
Registers and SRAMs, insertion       428.9 to 726.8 ps    428.9 to 755.7 ps
Skew                                 298.0 ps             326.8 ps
===================================  ===================  ===================

The split groups gain a buffer's delay, while on placement's estimate their long leaf wire was not
slow: the 507 ps transition of run 018 showed only on the routed wire. The split is not on the branch;
the gated branches' clustering in the tree builder is still to be mended.

Top IR drop: a denser upper grid (trial)
========================================

Run 018's top dropped 4.11% on VDD and 4.38% on VSS against 2.2%, highest at the slices, each of which
draws 30.65 mW (43.8 mA) through its M6 pins from the top's M7 to M9 straps; in 25 um bins the band's
cells read 5 to 14 mV on VDD and 24.9 mV at most, the slices 24.5 to 28.8 mV. Sign-off's own IR script
for that run (``build/signoff/trs_top/ir/VDD.tcl`` and ``VSS.tcl``, the solver with its resistances,
powers and bump points) was run again with its database pointed at copies of run 018's sign-off layout:

- unchanged: 4.11% on VDD, as sign-off's run (the copy reproduces it);
- a second set of M8 and M9 straps (1.6 um, 25 um pitch, offset 15.5 um, joined to M7 and to each other
  by ``pdngen`` in a grid of its own), which halves the straps' pitch: 3.17% on VDD (worst at
  ``u_slice3``, 22.2 mV) and 3.44% on VSS (worst at ``clkbuf_slice_2``, 24.1 mV, at the slice row's
  south edge);
- two more sets on top of that (offsets 9.25 and 21.75 um), of which ``pdngen`` built only the VSS
  straps on M8: VSS stayed at 3.44%.

Halving the upper straps' pitch removed about a quarter of the drop, and more M8 straps removed
nothing more on VSS; what remains lies at M7 and below, at the slices' pins and the band's north edge
(not analysed further). The layouts with the extra straps were not checked against the
design rules, and signal wires were not moved; the trial measures the grid only.
