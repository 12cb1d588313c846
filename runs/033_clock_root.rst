====================================================================
Run 033: the slice's clock root, and the top's SRAM clocks and hold
====================================================================

The machine was new, so both levels were rebuilt from their synthesis on this machine. The slice's tree
was changed at its root, and the top's tree stage was tried with its SRAM clocks a level higher.

The slice's clock root
======================

Run 032 left four pins over the 90 ps transition limit, two of them the inputs of the register tree's
northern branch buffers, at the end of a 75 um wire from the tree's head beside the clock pin. The
machine was new, so the slice was rebuilt from its synthesis; up to its scan stage it repeated run 030
(placement +54.5 ps, 6,721 scan flops). Three trees were then built from the same scan database, each
routed and extracted (``flow/extract_spef.tcl`` on the route stage's database, probe
``report_slews`` at ``SS_aged``):

==========================================================  =========  ===========  =================
Tree (commit)                                               Head's     Port net's   Port's own wire
                                                            far pins   far pins     (buffer input)
==========================================================  =========  ===========  =================
Run 032: head and port buffer at the pin                    92.2 ps    under 90     short
Head at the centre of its four loads (f75f53f)              47.1 ps    100.2 ps     short
Also the port buffer beside its nearest load (a41cdb2)      45.8 ps    46.9 ps      89.9 ps
Port buffer two thirds of the way there (0466725)           47.3 ps    63.2 ps      61.1 ps
==========================================================  =========  ===========  =================

The wires are resistive: the port buffer's net, 124 um on triple-width M5 and M6, measured 2,958 ohm and
16.4 fF in the extraction, so the far end's transition follows the wire's length, not the driver, and it
is almost the same at ``FF`` (97.7 ps against 100.2 ps). With the head at the centre, the port net still
ran 70 um to the gate tree's northern branch buffers. Beside its nearest load (39.4 um from the pin) the
buffer left the port's own wire, driven by the constraints' ``BUFx2``, at 89.9 ps. Two thirds of the way
(26.3 um) the two wires come about even, as estimated from the two measurements before. The last repair
and the final stage also no longer swap clock drivers to SLVT: run 032's repair had made the head SLVT,
which took its far pins from 92.2 to 96.7 ps.

On placement's estimate the tree of the kept commit reaches its registers from 192.6 to 271.0 ps (run 032:
179.8 to 257.9 ps): the port's wire, 26 um long and driven by a ``BUFx2``, adds about 13 ps to every sink.
The skew stays at 78.4 ps.

None of the three reached the final stage in this run, so no sign-off was made on them and the
slice's signed-off figures stay run 032's:

- The first (f75f53f) was stopped in its repair on routed wires once its port net had shown 100.2 ps.
- The second (a41cdb2) was stopped in its repair on extracted wires, whose detailed route was in its
  19th pass and had risen from 96 to 472 violations, to give its cores to the third.
- The third (0466725) passed its repair on routed wires (after its incremental route, on global-route
  parasitics: setup +14.6 ps, hold +7.5 ps, 45 transition pins, 0 router violations). Its repair on
  extracted wires then routed every wire again; the detailed router reached one violation in its 16th
  pass at 02:37 and was still working on that pass, five threads busy, 40 minutes later when the run
  was closed. Public reports show the router spending hours on a single violation in late passes.
  The stage has a cap for its passes (``ECO_DRT_ITERATIONS``), which the slice does not set.

The slice rebuilt with run 032's tree on this machine gave run 030's placement (+54.5 ps) and tree
(2,014 hold cells, setup +14.3 ps, hold +9.7 ps) figures; its route left 132 router violations before
its repairs. It was stopped in its repair on extracted wires, to give its cores to the new trees.

The top's SRAM clocks and its hold cells
=========================================

The top was rebuilt on this machine from its synthesis to its scan stage at commit 4b62577 (the scan
order of run 032); the scan stage again inserted 1,948 repair buffers, as in run 032. Its tree stage was
then run with each SRAM clock pin fed one level above the leaf buffers, as the slice does
(``clock_sram_buffer``, commit ab06b8c), since 450 SRAM inputs had missed hold before repair in run 032.

===============================================  =====================  =====================
Top tree stage, placement estimate, SS_aged      Run 032 (leaf level)   Run 033 (a level up)
===============================================  =====================  =====================
Hold and slew cells after hold repair            3,869                  4,333
Setup after repair, all paths                    -294.1 ps              -293.2 ps
Setup after repair, without the scan ports       not read               -4.3 ps
Hold after repair                                +0.1 ps                +0.8 ps
Global route, 10 iterations, rules off           17,832                 16,441
===============================================  =====================  =====================

The SRAM buffers stood beside the upper-level buffers and drove 30 to 92 um of wire to their macros
(``clkbuf_sram_4`` 92.0 um to bank 1's low data macro), and the hold cells rose by 464. The change was
reverted (commit 304c3c4). A probe followed each chain of hold cells back to its source and forward to
its end:

==================================================  ======
Hold chains on the tree database, by source          Chains
==================================================  ======
Registers                                            1,483
Port buffers of the south and west edges             567
``mem_fill_data`` ports directly                     472
``ray_in_*`` ports directly                          300
Logic (install multiplexers OA222, NAND2, buffers)   822
Other ports (``mem_fill_addr``, ``csr_*``)           46
==================================================  ======

By their ends, 2,217 chains end at logic (the fill buffer's input multiplexers), 1,392 at registers and
122 at SRAM inputs. Nearly all chains are one cell long. Port inputs count from the registers' mean
arrival with a minimum of 0 ps (the budgets of the specification), and the registers that capture them
are the tree's latest: ``fill_data[180]`` at 480.0 ps against the mean of about 393 ps. So the hold
cells come from the spread of the top's own tree, latest in the south strip, and not from the SRAMs.

Global route with propagated clocks
===================================

The route trial read the constraints before the tree's clocks were propagated, so its port paths were
timed from the ideal edge, about 390 ps early, and the scan inputs' paths (timed with the enable free,
420 um from the east edge to the first slice) led its report. The trial now propagates clocks on a
database with a tree and reports the worst path without the scan ports (commits 7836670 and 2001afa).
On the tree database above:

.. code-block:: text

   Total          5783077       2993747           51.77%            25 / 13 / 16441
   worst slack max -679.6
   Worst setup without the scan ports: -298.9 ps from u_cache.gen_bank[1].u_bank.b_line[2]$_DFF_P_/QN
     to lret_answer[6]$_DFFE_PP_/D

The same paths meet setup within 4.3 ps on placement's estimate, so about 300 ps is lost to the detours
of the congested columns. Those columns keep their place (picture
``runs/img/trs_top_congestion_run033.png``): from the gaps between slices 0 and 1 and between slices 2
and 3 down over the low and high data macros of banks 2 and 3 to the south edge. The guides of a
five-iteration global route on that database were counted in a 40 x 62 um box round each column: in the
west box, 14,085 net and layer crossings belong to the nets of repair and hold cells (``netN``), 5,314 to
synthesized nets, 1,842 to the low data macros' line outputs (``line_low``), 962 to the fill data
(``mem_fill_data`` and ``fill_data``), 391 to ``install_low`` and 190 to the scan enable's buffer tree;
the east box is alike with the high halves. The repair and hold cells placed in the columns are the
largest share.

What was not done
=================

- The slice with the new clock root was not taken through its last repair, final stage and sign-off;
  the transition row in ``signoff/pending`` keeps run 032's sign-off figures with this run's route-level
  figures beside them.
- The top was not routed; its sign-off figures stay run 018's. The south strip's registers, latest in the
  top's tree, were not moved earlier: that needs a trunk of the strip's own with leaf buffers beside
  their gates, which was not written.
- The nets of the repair and hold cells in the hot columns were counted, not traced to their endpoints.
