=======================================================
Run 026: relay registers, function sign-off and mutants
=======================================================

The request and the line return each gained one relay register in the top, and the slice now takes
``req_grant`` and ``phase`` into flops at its pins (specification, sections 5 and 6.1). The change
was specified first, then worked through by a review of the changed sections alone (design review,
section 5, findings P1 to P8), corrected, modelled and only then written in RTL. Function sign-off
ran on commit 72a5aba, which holds the RTL, the corrected specification, the testbench and the
models; the mutant runs were repeated on commit 05a1905 with the testbench's new checks.

Cause
=====

Runs 018 and 022 failed setup at the top by 359.0 and 334.7 ps on single-cycle paths from a slice's
request register through the bank arbiter to a data macro's address, with up to about 400 um of
wire, and the line return had the same shape. The slice's own worst path (-16.8 ps, run 022) ran
from its ``phase`` pin into the request pointers. No setting moves 400 um of wire into one cycle, so
the paths were cut by registers.

Review and model
================

The review found four medium and four low faults and no high one. The medium ones were taken into
the specification before the RTL: a head that lost arbitration came back off the bank schedule and
stayed off it (P1, now presented again only on its named cycle), the schedule was wrong below four
banks (P2, the phase now counts over slices), any contention missed the 11-cycle target without a
stated bound (P3, loaded latencies now tabled) and the queue sizing used the dispatch rate instead
of the read rate (P4). The pipeline model was extended with the relay registers, ``grant_seen`` and
the presentation record and cut to three rays to stay within its time limit; it found no
counterexample against the specification (241,386 states, every cover hit), and a planted fault in
which a slice presents a head before its grant is known is caught.

Figures
=======

``signoff run signoff/trs_top.toml --only lock,design,bench,mutants,coverage -j 4`` and the slice's
``--only lock,design,bench,mutants``:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 90 s
   PASS  coverage     3 of 3 items passed, 133 s
   PASS  mutants      2 of 2 items passed, 1070 s
   figures: bench_dispatch_per_bank_cycle=0.6174 bench_loaded_latency_cycles=93.23 bench_hit_latency_cycles=10 bench_retry_latency_cycles=17

The table compares the figures with those of the frozen RTL.

=====================================  ==================  ==================
Figure                                 Before (007, 012)   Run 026
=====================================  ==================  ==================
Hit latency, idle slice and bank       8 cycles            10 cycles
Dispatches per bank per cycle          0.572               0.6174
Lines and branches covered             100% and 99.5%      100% and 99.5%
Top mutants, general and control       30/30, 17/20        28/30, 17/20, then 30/30, 17/20
Slice mutants, general and control     26/30, 17/20        26/30, 16/20
Flops, slice and top (synthesis)       6,706 and 9,384     6,721 and 11,616
=====================================  ==================  ==================

The testbench's new checks (a pointer with each tag bit set, and a two-slice meeting on every bank,
phase and neighbouring pair) killed the top's two new survivors. On the RTL of commit 06f2ea2 the
updated testbench fails exactly the two runs whose timing changed (``latency`` and
``model_cases``), which is the testbench seen to fail on the old timing.

Open
====

- The slice's control mutants fell from 17 of 20 to 16 of 20 (limit 70%). The survivors 91 and 17
  (the FULL answer's slot compare), 96 (the order between off-schedule queues), 101 (the reset of
  queue 0) and the woken pick order (1, 15, 24) have no killing case yet; 103 changes only ray
  intake timing, which the specification leaves free. The top's survivors 92 (memory request order,
  free in the interface specification), 95 (lock count of entry 3 of bank 2) and 109 (a refused
  request's extra trip) remain.
- The histogram figure ``bench_step_latency_above_11_pct`` reads 99.99% because every ray waits for
  its pick under the sustained load; it says nothing about the 11-cycle target and needs another
  definition.
- The latency cases through a queue (11 cycles, and 15 to 18 after a loss) and the review's P2 case
  at two banks are not run.
