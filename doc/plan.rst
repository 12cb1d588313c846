.. ----------------------------------------------------------------------------
.. plan.rst : specification, floorplan and clocking of the scheduler
.. ----------------------------------------------------------------------------

==================
TRS Specification
==================

1 Overview
==========

The ray traversal scheduler (TRS) keeps up to 256 rays in flight for one
ray-tracing unit of a cockpit SoC's GPU, which has eight such units. Each ray
walks a binary bounding volume hierarchy (BVH) of 64-byte node lines. For each
step the block reads the node's line from its node cache, sends the line and
the ray's geometry to the box-test pipeline north of it, and takes back the
two child hits. From these it chooses the next node, keeps a stack of far
children and records the closest leaf hit. A finished ray leaves with its hit
distance and leaf.

The block is built on ASAP7 for a ten-year, 100 C grade and closes at 850 MHz
at the aged slow corner. It is a top level (``trs_top``) with four placements
of one hardened partition (``trs_slice``). Its main figures are given below.
Cell counts are estimates until the first synthesis. The outline is fixed at RTL freeze (section 12.1.1).

=====================================  =================================================
Item                                   Value
=====================================  =================================================
Core clock                             850 MHz (1.176 ns)
Rays in flight                         256, in 4 slices of 64 slots
Stack                                  8 far children per ray
Node cache                             16 KB, direct mapped, in 4 line-interleaved banks (``NUM_BANKS``)
Throughput target                      at least 0.5 dispatches per bank per cycle on the sustained workload
Latency target                         at most 11 cycles from box result to next dispatch on a hit
Cells (estimate)                       26,000 per slice, 18,000 in the top, 122,000 placed
SRAM macros                            28 (4 per slice, 12 in the top)
Outline (RTL freeze)                   419.47 x 211.68 um, 52.0% starting utilization
=====================================  =================================================

The ports, their protocols and the registers are specified in the interface
specification. ``NUM_BANKS`` may be 2 or 4. Four are planned, and the figures
here assume four.

2 Units
=======

2.1 Slice
---------

A slice holds 64 ray slots. Each unit below is one module.

=========================  ==========================================================================================
Unit                       Function
=========================  ==========================================================================================
``trs_slot_table``         Slot state, ray id, hit flag, hit leaf, status and waited bank, in flops
``trs_pick``               Round-robin pick over woken slots, else over ready and done slots, registered
``trs_request``            State read, per-bank request queues (4 deep), prefetch queue (4 deep), request, grant and phase registers
``trs_dispatch``           Line register, geometry read, dispatch register on the north edge
``trs_result``             Result register on the north edge, child order, stack push and pop, hit update, state write
``trs_ray_in``             Two-beat capture into a one-entry buffer, slot allocation, first geometry and state writes
``trs_ray_out``            Ray-out register
``trs_mem_geom``           Geometry macro ``fakeram7_64x256``, single port
``trs_mem_state``          Mutable state macro ``fakeregfile_64x64``, one read and one write port
``trs_mem_stack``          Stack macros, two ``fakeregfile_128x64``
=========================  ==========================================================================================

Each slot is in one of the states below. The slot table is built from flops
because the macros have no room for it.

==================  ==========================================================================
State               Meaning
==================  ==========================================================================
free                No ray
ready               Waits for the pick, to request its next node
woken               Its fill has been installed, and it waits for the pick to read the locked set
requested           Picked, in the state read, a request queue or the cache access
in flight           Dispatched, waits for its box result
waiting for fill    Parked in a bank's miss queue
waiting for space   Answered FULL, waits for ``bank_space`` of the bank it names
done                Finished, waits for the pick to read its hit distance
leaving             Picked as done, on its way to the ray-out register and the top
==================  ==========================================================================

A wake is kept as the woken state of its slot rather than in a queue. The
pick serves woken slots ahead of ready ones. A queue of 16 wakes per bank,
as first planned, can overflow in a legal case. A slice can hold about 16
slots parked on one bank, and a woken slot whose request queue is full goes
back to the pick and must be queued again. A lost wake leaves its set locked
and stalls every fill for that set, so a state bit per slot, which cannot
overflow, is used instead.

The mutable-state macro is read once per pick. The dispatch tag carries the
slot and stack depth through the box test, and the hit flag is kept in flops,
so result intake reads the macro only in one case. A result with a leaf hit
on a slot that already holds a hit needs the recorded distance for its
compare. It borrows the read port in cycle 1, and the pick register holds for
that cycle, so the slot picked just before reads its state one cycle later.
The write port takes the one state write of each result in cycle 2 and the
first write of a new ray in a cycle without one. The RTL never reads and
writes one regfile address in the same cycle, since the macro models give an
unknown value then.

The geometry macro has one port. A granted read takes it in the cycle after
cycle B, when the slice's grant register shows the grant, and a
new ray writes its geometry in a cycle without one. While that write waits,
the slice presents no demand or woken read. Reads already presented take
the port for up to four cycles after that, until the grant of the last one
is known, so the write waits at most four cycles.

The request unit keeps the registers below at the slice's south pins. The
presentation record follows each request from its load into the request
register (edge n of section 6.1) to the cycle in which its grant is used.
Entry i describes the request loaded i edges before the request register's
last load, and entry 0 is the request register itself, whose valid bit is
``req_valid``. Its bank and prefetch bits are copies beside the request
register, so the choice of the next request does not load the port flops.
Registers without a reset are loaded before they are used.

==========================  ==============  =========  =================================================================
Register                    Bits            Reset      Contents
==========================  ==============  =========  =================================================================
``req_valid``               1               0          A request is presented
``req_kind``                2               none       0 demand, 1 woken, 2 prefetch
``req_ptr``                 28              none       Line address
``req_slot``                6               none       Slot of the ray
``record_valid[i]``         3 (i = 1 to 3)  0          Entry i holds a request
``record_prefetch[i]``      4 (i = 0 to 3)  none       Entry i came from the prefetch queue
``record_bank[i]``          8 (i = 0 to 3)  none       Bank queue of entry i
``grant_seen``              1               0          ``req_grant`` of the previous cycle, for record entry 3
``phase_seen``              2               none       ``phase`` of the previous cycle, loaded every cycle
``head_lost[b]``            4               0          The head of bank queue b lost an arbitration
``bank_pointer``            2               0          Bank presented last, for the round-robin order
==========================  ==============  =========  =================================================================

The widths are given for four banks and slices. ``record_bank`` and
``bank_pointer`` hold a bank number, and ``phase_seen`` a slice number.
``head_lost[b]`` is set when record entry 3 is a read of queue b and
``grant_seen`` is low, and cleared when queue b pops its head.

2.2 Top
-------

The top holds the shared units below. The node cache units are grouped in
``trs_cache``, which is instantiated once.

=========================  ==========================================================================================
Unit                       Function
=========================  ==========================================================================================
``trs_ray_dist``           Ray-in register, choice of a slice, two-beat ray bus, shared ray-out bus, ray-out register
``trs_bank_arb``           Per bank, one access per cycle by kind, then by schedule and least recent grant
``trs_bank``               Per bank, tag macro, valid and prefetch flops, two data macros, miss entries, miss queue, set lock
``trs_xbar``               Line crossbar from 4 banks to 4 slices, as two independent 256-bit halves
``trs_fill``               Credit link and fill buffer of 6 lines, split in halves like the data
``trs_mem_arb``            One memory request per cycle from the pending miss entries, demand class first
``trs_throttle``           Per slice, unused prefetches against the allowed share in each window
``trs_csr``                Registers and counters in the core domain
``trs_csr_port``           Four-phase register port on ``csr_clk``
``trs_sync``               Two-flop synchronizer
``trs_reset_sync``         Reset synchronizer, asserted asynchronously and released after two flops
=========================  ==========================================================================================

Each bank has a ``fakeram7_64x28`` tag macro that holds the tag alone and two
``fakeram7_64x256`` data macros, one per line half. The valid bit, the
prefetched mark and the issuing slice of each of its 64 sets are kept in
resettable flops, so that reset and invalidation clear them and a hit can clear
the mark without writing the macro.

``trs_cache`` also holds, for each slice, the request relay register between
the slice's request register and the bank arbiters, and the line relay
register between the crossbar and the slice's line register (section 6.1).

3 Data formats
==============

A node line holds two children of 224 bits and 64 reserved bits. Each child has
six FP32 bounds, a 28-bit pointer and a leaf flag. The pointer of an inner child
is the line address of its node line, and the pointer of a leaf is a reference
that the block returns as the hit leaf. The bit layout of the node line and of
the port fields is given in the interface specification, section 4.

The internal layouts are given below. Bit 0 is the least significant.

================  ======  =========================================================================
Word              Bits    Layout
================  ======  =========================================================================
Ray-in record     300     {id[15:0], root[27:0], tmax, tmin, invdir[95:0], origin[95:0]}, origin in [95:0]
Ray-in beats      152     Beat 0 is record bits [151:0], beat 1 is {4'b0, record bits [299:152]}
Geometry word     256     {tmax, tmin, invdir, origin}, kept in the geometry macro at the slot's row
Dispatch ray      256     Geometry word with tmax replaced by the hit distance
Dispatch tag      10      {depth[3:0], slot[5:0]}
State word        64      {ptr[27:0], dist[31:0], depth[3:0]} in the state macro at the slot's row
Stack entry       32      {4'b0, ptr[27:0]}
Ray-out record    80      {1'b0, status[1:0], leaf[27:0], t[31:0], hit, id[15:0]}
================  ======  =========================================================================

Stack entries 0 to 3 of a ray are in the first stack macro and entries 4 to 7
in the second. The row is {slot, entry[1]}, and entry[0] selects the 32-bit
half through the write mask.

A line address is split as follows. The bank is ``ptr[BANK_BITS-1:0]``, the set
is ``ptr[BANK_BITS+5:BANK_BITS]`` and the tag is the rest, 20 bits with four
banks and 21 with two. Distances are non-negative FP32 values and are compared
as unsigned integers.

4 Traversal
===========

4.1 Rules
---------

A new ray starts at its root with no hit, a hit distance equal to its tmax and
stack depth 0. The RTL, the testbench and the reference model all apply the
rules below to a result for a ray of depth d.

1. Leaf children that are hit are taken near first, that is with the smaller
   entry distance, and child 0 first on a tie. Each one records a hit (hit
   flag set, distance and leaf taken from the child) when no hit is recorded
   yet or its distance is smaller than the recorded one.
2. When both inner children are hit, the near one, child 0 on a tie, is
   visited and the far one is pushed. When one inner child is hit, it is
   visited. Inner children are not pruned against a distance recorded from a
   leaf in the same result, because the next dispatch carries that distance
   as its tmax anyway.
3. When no inner child is hit and d > 0, entry d-1 is popped, d falls by one,
   and the popped pointer is visited. When d = 0 the ray is done with status 0.
4. A push also sends the far child's pointer to the slice's prefetch queue,
   while speculation is enabled and the slice is not throttled. A full queue
   drops it.

Popped entries are not pruned either. Each dispatch carries the current hit
distance as tmax, so the box test culls any child beyond the closest hit.

4.2 Stack overflow
------------------

A push at d = 8 would need a ninth entry. The ray then ends at once with
status 1 (stack overflow), no hit, a distance of 0 and a leaf of 0, and
nothing is written to the stack or sent to the prefetch queue. A recorded hit is
dropped because it may not be the closest. The status is kept per slot in two
bits and sent with the ray, so that software can trace the ray again by other
means.

5 Pipeline and latency
======================

The latency is counted in core clock edges from the edge that loads the result
register (edge 0) to the edge that loads the dispatch register for the same
ray. Edge n loads the stage-n register. The stages for a ray that meets no
other request on an idle slice and bank are given below. Cycles A, B and C are
the request, line return and dispatch cycles of the cache access. Every path
that crosses the slice boundary starts and ends at a register, so the request
and the line return each pass one relay register in the top (section 6.1).

=====  =======================================================================================
Edge   Stage
=====  =======================================================================================
0      Result register, slice north edge
1      Children ordered, hit updated, stack push written or pop read addressed
2      Popped entry out, the slot's one state write, slot ready
3      Pick register. Woken slots first, else ready and done slots, each round-robin by slot
4      State macro read addressed
5      State out. The request bypasses an empty queue into the request register (slice south edge)
6      Request relay register (top, middle of the south band)
7      Cycle A. Bank arbitration, macro addresses, ``req_grant`` register and crossbar selects
8      Cycle B. Tag and data out, hit compare, crossbar, line relay register (top). Grant register (slice pin)
9      Line register (slice pin). The granted entry leaves its queue. Geometry read addressed
10     Cycle C. Geometry out, dispatch register loaded (north edge)
=====  =======================================================================================

A near child and a pop both dispatch at edge 10, one cycle within the target
of 11. A request that is written into its queue at edge 5, because the request
register is taken in that cycle, reaches the request register at edge 6 at the
earliest and dispatches at edge 11, which meets the target. The 11-cycle
target is defined for an idle slice and bank.

Under load a ray also waits for its pick, for its queue and for its bank. A
queue is presented at most every fourth cycle (section 6.1), so a second
request for one bank of one slice dispatches at least 4 cycles after the
first, and every lost arbitration adds 4 to 7 cycles, since a head that lost is
presented again only when the schedule names its bank. These cases miss the
target of 11. The latencies of the cases that verification checks on an
otherwise idle block are listed below, counted in edges from the ray's own
result register.

==============================================================  ===============
Case                                                            Dispatch edge
==============================================================  ===============
Hit through the bypass (near child, pop or single child)        10
Hit through a queue, request register taken at edge 5           11
Second hit for the same bank, result one edge after the first   13
One lost arbitration, through the bypass                        14 to 17
One lost arbitration, through a queue                           15 to 18
Answered RETRY, then a hit                                      18
==============================================================  ===============

The sustained workload reports the hit latency of every dispatch as a
histogram against the target of 11 (section 10.1), and that loaded latency is
not held to the target.

A done slot is picked like a ready one, so the normal state read supplies its
hit distance. It then moves to the ray-out register, and the pick does not
choose done slots while that register is full.

A request finds its bank queue in the slice at edge 5. When that queue
already holds 4 requests, the slot goes back to the pick, as ready or, for a
woken slot, as woken. A woken slot that lost its kind here would read its
locked set as a demand read, and the set would never unlock.

The answer of a cache access is known at the end of cycle B, reaches the
slice's line register one cycle later and is taken by the slot at the end of
cycle C (edge 10). A hit dispatches in cycle C. A parked ray waits for its
fill, and a full answer makes the ray wait until its bank signals space. A
retry makes the ray ready again, or woken again for a woken read, at edge 10.
A retried ray is picked at edge 11 at the earliest and dispatches at edge 18
if its line then hits.

The bank registers its wakes and its space level, and the slice registers
them once more before they reach the 64 slots. These paths are unchanged by
the relay registers, which delay the answer by one cycle against the bank's
own stages. The order of answer and wake is kept without another stage. A read
that parks is compared in cycle B and enters the miss queue at edge 8. Its
line cannot be installed in cycle B, since that read would then be answered
RETRY, so the earliest install is in the cycle after B. That install marks the
queue entry at edge 9, the bank loads the wake at edge 10, the slice's wake
register at edge 11, and the slot becomes woken at edge 12. The slot took its
PARKED answer at edge 10, so the wake comes at least two edges later. The slot
table also accepts a wake at the edge at which the slot takes its PARKED
answer, so the order holds with two cycles of slack, against three before the
relay registers.

A slot that waits for space becomes ready when it sees the level high. It
holds no reserved entry, so it can be answered FULL again. A slot answered
FULL in cycle B enters that state at edge 10 and first reads the slice's space
register in the following cycle. That register holds the bank's level of the
cycle after B, so the slot never acts on a level older than its refusal.

6 Node cache
============

6.1 Banks and request schedule
------------------------------

Lines are interleaved over the banks by the low pointer bits. Each bank serves
one access per cycle, and each slice presents one request per cycle. A slice
that presented its requests in arrival order would block behind a request that
lost its bank, which limits four slices to about 0.66 grants per bank per
cycle. That is too few, because 0.5 dispatches per bank need 0.6 grants and
another 0.1 bank cycles for installs (section 11). Each slice
therefore keeps one request queue per bank, 4 deep, and follows a rotating
schedule.

A counter ``phase`` in the top rises by one every cycle and wraps at
``NUM_SLICES``. Bank b gives priority in a cycle to slice (b - phase) mod
``NUM_SLICES``. The counter runs over the slices and not over the banks, so
that every slice holds priority at each bank once in every four cycles at any
bank count from 2 to 4. The RTL builds 2 or 4 banks (section 1), because the
lines are interleaved by the low pointer bits. A slice chooses its request one cycle before it loads its request
register, and the request is arbitrated two cycles after that load, after the
top's request relay register. The slice registers its ``phase`` input at the
pin, and a hardened slice does not know its own number. The top therefore
drives each slice's pin from its own register (``slice_phase``), equal in each
cycle to (s + phase + 3) mod ``NUM_SLICES`` for slice s. The slice's copy
(``phase_seen``) then holds (s + phase + 2) mod ``NUM_SLICES`` in the cycle in
which it chooses. When that value is below ``NUM_BANKS`` it names the bank
that will give the slice priority when the request reaches arbitration, two
cycles later, and otherwise the slice has no named bank in that cycle. In
each cycle the slice presents, in this order of preference:

1. the head of its queue for the bank named by ``phase_seen``,
2. the head of another non-empty queue whose head has not lost an
   arbitration, in round-robin order,
3. the head of its prefetch queue, as a prefetch probe.

The request stages between the slice and the banks are given below. The
slice's request register is loaded at edge n.

======  ==============================================  ===========================
Edge    Register                                        Place
======  ==============================================  ===========================
n       Request register (``req_*``)                    Slice, at its south pins
n+1     Request relay register (``relay_req_*``)        Top, middle of the south band
n+2     Bank macros and ``req_grant``, end of cycle A   Top, middle of the south band
n+3     Grant register (``grant_seen``)                 Slice, at its ``req_grant`` pin
======  ==============================================  ===========================

The slice uses ``grant_seen`` in the cycle after edge n+3, together with the
oldest entry of its presentation record (section 2.1), which says which queue
the request loaded at edge n came from. A queue whose head was loaded at edge
n is therefore not presented again before edge n+4, so one queue is presented
at most every fourth cycle, and the prefetch queue likewise. A granted head
leaves its queue at edge n+4. A head that was not granted stays, and from
then on it is presented only in a cycle in which ``phase_seen`` names its
bank. It is presented again at one of edges n+4 to n+7, and it then has the
bank's priority within its kind.

The last rule keeps the slices on the schedule. When every queue of a slice
holds a request, the named queue was last loaded four edges earlier and is
free again, so a slice that follows the schedule keeps one request per cycle
and never meets another slice that follows it. A slice leaves the schedule
only when its named queue is empty or waiting, and then presents a head
for the first time off the schedule. That head either wins, because no
slice that the bank favours asked for it with the same or a higher kind, or
it loses once and goes back onto the schedule. A head can therefore lose at
most once off the schedule, and two slices present the same bank in one
cycle only when one of them presents a head for the first time or a probe. Without the
rule a head that lost off the schedule was presented again four cycles
later, again off the schedule, and its slice lost every arbitration against
the slice that the bank favoured. Prefetch probes are exempt from the rule,
since they are presented only when no queue can be, and lose to every read.

A slice whose requests are for k banks presents at most k bank requests in
four cycles and fills the other cycles with probes. With ``NUM_BANKS`` below 4
a slice has a named bank in ``NUM_BANKS`` of every four cycles, each bank
named once, so a named queue is free again at its next named cycle, as with
four banks.

Each bank grants one access per cycle, in the order fill install, woken read,
demand read, prefetch probe. An install takes the whole bank cycle, so no read
is granted with it. Within one kind the scheduled slice goes first, and the
other slices follow in least-recently-granted order, kept as an order matrix
of flops in which a granted slice drops behind all others. The arbiter reads
only the relay registers and its own flops. ``req_grant`` is loaded at the end
of cycle A and is high in cycle B for the winner, and low for the losers.

The top holds one request relay register and one line relay register for each
slice, both with a valid bit reset by the core reset. They are listed below
with the top's other boundary registers, with ``s`` for the slice (0 to 3).

==============================  =====  =========  ===========================================================
Register                        Bits   Reset      Contents
==============================  =====  =========  ===========================================================
``phase``                       2      0          Schedule counter, modulo ``NUM_SLICES``
``slice_phase[s]``              2      s + 3      (s + phase + 3) mod ``NUM_SLICES``, driving ``phase`` of slice s
``relay_req_valid[s]``          1      0          Copy of ``req_valid`` of slice s, loaded every cycle
``relay_req_kind[s]``           2      none       Copy of ``req_kind``, loaded every cycle
``relay_req_ptr[s]``            28     none       Copy of ``req_ptr``, loaded every cycle
``relay_req_slot[s]``           6      none       Copy of ``req_slot``, loaded every cycle
``req_grant[s]``                1      0          Grant of cycle A
``read_grant[s]``               1      0          Grant of a demand or woken read in cycle A, in the crossbar
``relay_lret_valid[s]``         1      0          Copy of ``read_grant[s]``, loaded every cycle
``relay_lret_answer[s]``        2      none       Answer of that read, loaded when ``read_grant[s]`` is high
``relay_lret_slot[s]``          6      none       Slot of that read, loaded when ``read_grant[s]`` is high
``relay_lret_line[s]``          512    none       Line from the crossbar, loaded when ``read_grant[s]`` is high.
                                                  Bits [255:0] from the low-half macros, [511:256] from the high
==============================  =====  =========  ===========================================================

The widths of ``phase`` and ``slice_phase`` are those of a slice number, and
the reset of ``slice_phase[s]`` is taken modulo ``NUM_SLICES``. The request
relay register is loaded in every cycle without an enable, so it holds a
request for exactly one cycle. The answer, slot and line of the line relay
register are loaded only in a cycle B that carries a read of that slice, and
``read_grant[s]``, loaded beside ``req_grant[s]`` at the end of cycle A, is
their clock gate's enable. A slice takes a line in about 0.6 of its cycles at
the target rate, and the gate saves the clock power of the other cycles in
2,080 flops. The slice reads the answer, slot and line only with
``lret_valid``, so the values held in between are never used.

6.2 Answers
-----------

A granted demand or woken read is answered at the end of cycle B. The
conditions below are checked in order, and the first that holds gives the
answer.

=========================================================  ========  ====================================================
Condition                                                  Answer    Effect
=========================================================  ========  ====================================================
Valid and tag match                                        HIT       Line returned, prefetched mark cleared
The line is installed in this cycle                        RETRY     Macro output discarded, ray ready again
Miss queue full                                            FULL      Ray waits for ``bank_space`` of this bank
The line has a miss entry                                  PARKED    Ray joins it in the miss queue
A miss entry is free                                       PARKED    Demand-class entry allocated
No miss entry free                                         FULL      Ray waits for ``bank_space`` of this bank
=========================================================  ========  ====================================================

The second row covers a read whose tag and data were read one cycle before the
install of the same line. The hit compare sees the installed line but the
data macros still give the old one, so the read is retried and reads the new
line. The bypass compares the read in cycle B with the install of that same
cycle, which is the only install that the macro read has not seen. A change
that delays the macro write must widen the bypass to match. The relay
registers lie before cycle A and after cycle B and leave the bank's cycles
and its macro write unchanged, so the bypass is unchanged. The RETRY answer
reaches the slot one cycle later than before, and the retried read reaches
cycle A seven cycles after the install at the earliest, when the line is in
the macros. A read that hits
a line of its set while an install of another line replaces it returns the
old line, which is the line it asked for, and that eviction is not counted as
an unused prefetch.

The FULL, PARKED and allocation decisions use the miss entries and the miss
queue as they stand at the start of cycle B. An entry or queue place freed in
that cycle, by an install, a wake or the last woken read, is used from the
next cycle on. A bank signals ``bank_space`` only while its miss queue has
room and at least one miss entry is free. The level promises that room in the
cycle in which it is high, not when a ray that it releases reaches cycle B
several cycles later. Other reads can take the room first, and the released
ray is then answered FULL again and waits for the level again (section 5).

A woken read always hits, because its set stays locked until all woken rays
have read it, so it is never answered RETRY or FULL. Only a woken read lowers
the lock count.

A granted prefetch probe gets no answer. It allocates a prefetch-class miss
entry, with the slice number, only when it misses, its line is not installed in
this cycle and has no miss entry, its slice is not throttled, speculation is
enabled, and at least two miss entries are free. Otherwise it is dropped.
Keeping one entry for demand misses stops prefetches from starving them.

6.3 Miss entries, fill, wake and lock
-------------------------------------

Each bank has 8 miss entries (MSHRs) and a miss queue of 16 parked requests.
A miss entry passes through the states below.

==========  =========================================================================================
State       Meaning
==========  =========================================================================================
free        Unused
pending     Waits to be issued to memory, with a class (demand or prefetch) and an age in cycles
issued      Its memory request has been accepted, and it waits for the fill
locked      Its line is installed and its set locked, with a count of woken reads still due
==========  =========================================================================================

The rules of the protocol are these:

- A demand read that joins a prefetch-class entry makes it demand class.
- The memory arbiter takes one pending entry per cycle into its request
  register. It serves demand class first, then the banks in round-robin order,
  and each bank offers its own pending entries in round-robin order. Both
  pointers move only when a request is taken. The bank marks the entry issued
  at the edge at which the arbiter takes it.
- A prefetch-class entry that is still pending in its 64th cycle is freed by
  the bank in that cycle, unless the memory arbiter issues it or a demand read
  joins it in the same cycle. A join makes it demand class, and it stays. The
  bank decides the drop in the cycle in which it checks joins and sees the
  arbiter's choice, so neither a join nor an issue can cross a drop.
- A fill installs from the fill buffer with the highest priority, unless its
  set is locked. The fill buffer names its next candidate one cycle ahead,
  and the target bank checks that set against its locks and registers the
  result, so the install enable is a flop. An install locks its set at its own
  edge, so a following fill for the same set waits one cycle, and a set that
  unlocks is seen one cycle late. The install writes the tag and both data
  halves and sets the valid bit. It sets the prefetched mark and the slice number for a prefetch-class
  entry and clears them otherwise. Evicting a valid line that is still marked
  counts as an unused prefetch of its slice.
- After the install, the entry becomes locked with a count of its parked
  requests, or free if there are none, and its parked requests are marked for
  waking. In each cycle, for each slice, one marked request is sent as a wake
  and leaves the miss queue.
- A woken read that hits lowers the count. At zero the entry is free and the
  set unlocks.
- The fill buffer installs its entries out of order. A candidate whose set is
  locked is tried again after the others, so a locked set holds back only its
  own fill. A freed fill entry sends one credit.
- A fill whose line has no issued entry is installed like any other and wakes
  no ray. This cannot happen while memory keeps the fill link protocol of the
  interface specification, section 5.5.

The lock keeps a line until all rays woken for it have read it, which bounds
the wait of a woken ray. The lock count is the number of parked reads at the
install, as before, because no read can join the entry in the install's own
cycle. A woken read takes one cycle longer to reach its bank through the
request relay register, so a lock lasts at least 9 cycles after the install
edge instead of 8 (wake marked, bank wake register, slice wake register, slot
woken, pick, state read, request register, relay register, cycle A, and the
hit compare of cycle B that lowers the count). A ray answered FULL leaves the request path and waits
for the bank's space signal. A slot keeps its woken kind from the wake until
its read is answered, even when its request queue is full, and woken rays are
picked ahead of others and granted ahead of demand reads. A woken ray can
therefore always reach its locked set, which frees the set and then its entry.

The request leaves the arbiter's register into the south port register,
which has a one-entry skid register beside it. The arbiter's ready is then the
skid register's empty flag, a flop, and one request can still leave per cycle.
A request taken from a bank at one edge is seen on ``mem_req_valid`` after
the next edge, when the port is free.

6.4 Prefetch and throttle
-------------------------

A push sends the far child's pointer to the slice's prefetch queue (section
4.1), and the slice presents it when no request queue has a head to present.
A prefetched line is marked with the slice that asked for it. Hits clear the
mark, and evicting a marked line counts as an unused prefetch of that slice.

The throttle counts, per slice, the unused prefetches of each window against
the memory requests of the window. A slice whose unused prefetches exceed the
programmed share is throttled for the next window, and its pushes then queue
no prefetch and its probes allocate nothing. The window, share and register
fields are given in the interface specification, section 6.

6.5 Invalidation
----------------

A write of CTRL.INVALIDATE is acknowledged at once and sets STATUS.INVAL_BUSY.
The top closes ray intake and asserts ``prefetch_flush`` to empty the
prefetch queues. It waits until no slice is busy, which excludes done slots,
and until no miss entry, lock, miss queue entry, fill buffer entry or memory
request is left and all credits have returned. The slice and cache views of
this reach the top through two registers each. The slice view
(``slice_busy``) is high while a slot is active, a queue is not empty, or a
request lies in the request register or waits for its grant, which covers a
presentation until edge n+4 of section 6.1. The cache view (``cache_empty``)
is low while a relay register of any slice holds a valid request or answer,
as well as while a miss entry, miss queue entry, fill buffer entry, memory
request or bank read of cycle B is live. A request in flight between the
views is then always counted in one of them, and the top waits for the
drained view to hold for four cycles in a row to cover the registers between
the views. It then clears
all valid bits in one cycle, reopens intake and clears INVAL_BUSY. Waiting for empty queues
and returned credits keeps a fill issued before the clear from installing a
stale line after it.

7 Protocol models
=================

7.1 Models
----------

The miss, fill, wake and lock protocol is model-checked in Murphi by two
models, which ``make model`` runs with rumur outside CI. Both are built at the
smallest size at which requests collide: four rays, one bank with one set,
three lines that map to that set, two miss entries of which one is kept for
demand misses, a two-entry miss queue and one fill credit. Three lines and two
entries let every entry be busy while the miss queue still has room.

The message model (``trs_messages``) holds the messages between the slices,
the bank, the fill buffer, the memory arbiter and memory. Each message is a
variable that one rule sets and another consumes, and a message that arrives
in a state that does not expect it stops the run. A bank read is split into
its tag read and its compare, so that an install can fall between them. The
messages are the request (demand, woken or prefetch), the answer, the memory
request, the fill, the install, the wake, the space level and the prefetch
drop.

The pipeline model (``trs_pipeline``) follows the pipeline cycle by cycle.
One rule is the clock edge and computes every register from the state at the
start of the cycle. It holds two slices with their slot states, pick
register, request queue, request register, the top's request relay register,
``req_grant``, the slice's grant register and the flag of a head that lost.
It also holds the bank arbitration of cycle A, the compare of cycle B with
the install bypass, the line relay register and line register, the bank's
and the slice's wake registers and space level, the miss entries with their
lock counts, the miss queue, the fill buffer, and the valid bit, tag and data
of the set. The box test and memory take any number of cycles, at least one.

The checks are listed below. Rumur's own deadlock check is also on.

=============  ============================================================================
Check          Property
=============  ============================================================================
Ownership      At most one miss entry per line. An install needs an issued entry for its
               line. Every parked request belongs to a live entry of its own line
Data           A HIT returns the data of the line that was read, never an older line
Order          A wake finds its slot waiting for a fill. A fill needs a free fill entry.
               A locked line stays valid. The lock count equals the woken reads still due
Deadlock       From every reachable state, a state in which every ray has finished its
               request (messages) or every slot is in flight (pipeline) can be reached
=============  ============================================================================

Cover statements confirm that both models reach a RETRY on the install
bypass, a FULL answer while the miss queue has room, both entries busy, two
woken reads due on one lock and a fill waiting for a locked set.

7.2 What the models leave out
-----------------------------

The models were cut down to finish within five minutes. The message model
has no slices, so every ray has its own request path. It has one shared
prefetch probe, raised after a HIT. Its pending prefetch entry may be dropped
at any time, which covers every age, and a credit returns in the same step as
its install. Arbitration losses appear only as requests that wait.

The pipeline model has no prefetch, so the prefetch queue, prefetch-class
entries and their drop are checked only by the message model. Its pick and
state read are merged into one register. It has one bank, so the schedule is
a phase bit that alternates between the two slices, and the named cycle of a
head that lost is the cycle in which that bit names its slice. With one bank
a slice has one queue, so the presentation record reduces to the stage of
its one presentation in flight. Its request queue holds two entries and never
fills, so the return of a request from a full bank queue (section 5) is not
modelled. Wakes are held in a queue per slice, which with two slots behaves
like the woken state. With the relay registers the model with four rays did
not finish its liveness proof within five minutes (6.4 million states), so
the second slot of slice 1 never returns from the box test, which leaves
three rays: two on one slice and one on the other.

Neither model covers ray intake and output, done slots, the throttle, the
counters, invalidation or reset. Liveness is checked as reachability, so the
models show that a waiting ray can still dispatch but bound neither its wait
nor its fairness under load.

7.3 Results
-----------

The runs of ``make model`` with three threads are given below. Neither model
found an error against the rules of sections 5 and 6.

==============  ===========  ===========  ==========  ========
Model           States       Rules fired  Time        Result
==============  ===========  ===========  ==========  ========
trs_messages    1,942,575    10,166,011   about 70 s  no error
trs_pipeline    241,386      389,066      about 8 s   no error
==============  ===========  ===========  ==========  ========

The pipeline model reaches a wake marked by an install while the PARKED
answer of its read still stands in the slice's line register, a head that
lost presented again on its named cycle, and a granted head that leaves as
the next one is presented.

``make model`` also plants one fault at a time in a copy of a model and
requires the run to stop with the expected error. Each planted fault was
caught, as listed below.

==========================================  ===========  ===========================================
Planted fault                               Model        Error
==========================================  ===========  ===========================================
No FULL answer when no miss entry is free   messages     A parked ray has no miss entry
Bank learns of an issue one step late       messages     A fill arrives for a line with no issued entry
Install bypass match answered HIT           pipeline     A HIT returns another line
Head presented before its grant is known    pipeline     An answer for a slot with no request
==========================================  ===========  ===========================================

An early form of the message model let a wake overtake the PARKED answer to
the same ray. The pipeline cannot do this (section 5), and the message model
now delivers the answer with the compare. The rules that the models assume
are stated in sections 5 and 6. The testbench runs that stand for the three
traces are named in the design review, which also lists what they do not
yet check.

The pipeline model with the relay registers found no counterexample against
the rules of sections 5 and 6.1 as they now stand. Before the relay
registers it held 2,122,990 states with four rays.

8 Resets
========

Each reset is asserted asynchronously and released through ``trs_reset_sync``
in its own domain. Functional flops use the synchronized reset synchronously,
because the kit's scan flops have no asynchronous reset. Datapath registers
and SRAM contents are not reset. The slice re-times the core reset through two
flops of its own, so slices leave reset two cycles after the top. No port
accepts a transfer while the logic behind it is in reset. The top's
``phase`` counter is reset to 0 and ``slice_phase[s]`` to (s + 3) mod
``NUM_SLICES``, which is the value that the counter's rule gives in the first
cycle after reset. The valid bits of the relay registers, ``read_grant`` and
``req_grant`` are reset with the top, and the slice's request register,
presentation record, ``grant_seen`` and ``head_lost`` with the slice (sections
2.1 and 6.1 list every reset value). A slice in reset presents no request, so
the relay registers hold no request when the slices leave reset. A request
that a slice presents in the two cycles between the top's reset and its own
is dropped by the relay register, and its record is cleared by the slice's
own reset. ``phase_seen`` has no reset, since it is loaded in every cycle and
holds a valid copy before the slice leaves reset.

A core reset alone drops all rays, requests and fills, clears the valid bits,
miss entries and queues, and returns the registers and counters to their reset
values. The box test, memory and the ray source and sink are reset with it.
After it, the fill link returns its six credits and intake opens. The register
port keeps running, and an access pending across the reset is performed with
its own command before the reset, after it or both (interface specification,
section 8.1).

A register port reset alone abandons the access in progress. The core side
completes it or drops it and returns to idle, and the registers keep their
values because they lie in the core domain. Traffic is not affected. The
values seen at the ports in each case are given in the interface
specification, section 8.

9 Registers
===========

The registers lie in the core domain and are reached through a four-phase
port on ``csr_clk``. Their map is summarized below. The fields, reset values
and timing are given in the interface specification, section 6.

==============  ===========  ========================================================
Address         Name         Contents
==============  ===========  ========================================================
0x00            CTRL         Speculation enable, invalidate, clear counters
0x04            STATUS       Idle, invalidation busy, intake open
0x08            PF_SHARE     Allowed share of unused prefetches
0x0C            PF_WINDOW    Throttle window
0x10            THROTTLED    Throttled slices
0x20 to 0x5C    per slice    Dispatches, rays done, prefetches issued and unused
0x60 to 0x8C    per bank     Hits, misses, installs
==============  ===========  ========================================================

10 Sustained workload
=====================

10.1 Definition
---------------

The throughput target is measured on the workload below. It was chosen as
representative before any tuning and is never changed to pass. The reference
model generates the node lines, the rays and their expected results with a
fixed seed (20), and the testbench reads the same files from the test cases.

=============  ==============================================================================================
Item           Definition
=============  ==============================================================================================
Scene          A closed room of 8 x 3 x 9 units (walls, floor and ceiling in 4 x 4 quads), a table top, and a torus of 32 x 16 quads tilted by 35 degrees with a small fixed jitter, 1,228 triangles in all
BVH            Binned surface-area build (16 bins) over the triangles' bounding boxes, one triangle per leaf, 1,227 node lines (78.5 KB, about 4.8 times the node cache) in depth-first order from line address 0. The leaf pointer is the triangle number
Rays           1,920 primary rays of a 48 x 40 pinhole camera with a 62 degree field of view, in 8 x 8 tiles, tiles and the pixels of a tile in row order, tmin 0, tmax 100
Box test       FP32 slab test of the reference model, latency 8 cycles
Memory         Always ready, fill 60 cycles after the request's transfer, earliest due first once a credit is held
Ray source     Offers the next ray in each cycle until the set is used up, so all slices are kept full
Ray sink       Always ready
Registers      Reset values (speculation on, share 32, window 1,024 cycles)
Window         From the 256th ray completion to the acceptance of the last ray
=============  ==============================================================================================

Dispatches per bank per cycle are counted over the window as dispatches /
(``NUM_BANKS`` x cycles) and reported as ``bench_dispatch_per_bank_cycle``. The
mean result-to-dispatch latency over the same window is the loaded latency. The
hit latency of section 5, on an idle slice and bank, is reported as
``bench_hit_latency_cycles``. The latency of every dispatch whose read hit, from
its result register, is reported over the window as a histogram with the share
above 11 cycles.

10.2 Reference model figures
----------------------------

The reference model traces the workload and runs a cycle model of the node
cache on its visit stream (``python3 model/trs_ref.py sizing``). The cache
model has four slices of 64 slots, one access per bank and cycle in the order
of section 6.1, a pick that reaches its bank 4 cycles later through the
request relay register, a hit picked again 14 cycles after its bank cycle, a
far child probed at its bank 15 cycles after the bank cycle of the read that
pushed it, and memory returning a line 62 cycles after the request. It does
not model arbitration losses, the request queues or the exact pipeline, so its
dispatch rate is an upper bound and the rate of the RTL is measured by the
testbench (section 17). Its figures, from the model with these delays, are
given below beside the planning estimates that they replace.

=========================================  ===============  ===============  ==================
Figure                                     Plan's estimate  No prefetch      Far-child prefetch
=========================================  ===============  ===============  ==================
Node visits, mean and largest per ray                       22.96 and 48     22.96 and 48
Deepest stack, rays ended by overflow                       6 entries, none  6 entries, none
Demand miss ratio of node reads            20%              10.27%           10.50%
Lines fetched per dispatch                 20%              2.70%            2.70%
Miss entry hold, allocation to free        65 cycles        70.3 cycles      70.5 cycles
Parked time of a ray                       65 cycles        47.8 cycles      47.4 cycles
Dispatches per cycle (upper bound)         2 (target)       2.55             2.57
=========================================  ===============  ===============  ==================

Before the relay registers, with delays of 3 and 13 cycles, the model gave
miss ratios of 10.84% and 10.25%, miss entry holds of 69.7 and 69.3 cycles,
parked times of 47.2 and 47.8 cycles and 2.55 and 2.59 dispatches per cycle.
The longer loop moves the miss ratios by less than 0.6 points and the holds
by at most 1.2 cycles.

The miss ratio counts demand reads that do not hit, including reads that join
a line already in flight. Most misses are first reads of lines that a whole
tile needs, and the rays of a tile miss together and join one entry, so far
fewer lines are fetched than reads miss. The plan's 20% is kept as the
planning figure for the sizing in section 11, beside the model's figure.

Far-child prefetch does almost nothing on this workload. Of the 7,835 far
children pushed, 7,276 were dropped because the four-entry prefetch queue
was full. It fills with probes for the busiest bank, which lose every
arbitration there because probes have the lowest priority. Only 559 probes
reached a bank, and 6 of them fetched a line.

Bank load is uneven because the nodes are laid out depth first. Bank 1 takes
32% of all reads and bank 3 only 14%, so bank 1 alone limits the block to
about 3.1 dispatches per cycle on this workload.

11 Sizing of miss handling
==========================

The miss entries, miss queues and fill credits are sized by Little's law,
where the number held equals the arrival rate times the time held. The rate
is 2 dispatches per cycle, 0.5 for each of four banks. The plan's inputs are
the 20% miss ratio, each miss fetching a line, and a line latency of 65
cycles (60 in memory, 2 to issue the request through the memory arbiter and
port register, and 3 to take the fill in, install it and allocate the entry).
The model's inputs are its figures in section 10.2 without prefetch. Both
derivations are given below.

=======================  ==============================  ======  ================================  ======  =====
Resource                 Plan's derivation               Need    Model's derivation                Mean    Built
=======================  ==============================  ======  ================================  ======  =====
Miss entries per bank    0.5 x 0.2 x 65 cycles           6.5     0.5 x 0.0270 x 70.3 cycles        0.95    8
Miss queue per bank      0.5 x 0.2 x 65 cycles           6.5     0.5 x 0.1027 x 47.8 cycles        2.45    16
Fill entries, credits    0.4 lines x 12 cycles           4.8     2 x 0.0270 x 5 cycles             0.27    6
=======================  ==============================  ======  ================================  ======  =====

Eight miss entries hold a 25% miss ratio at full rate, less the few cycles for
which a locked entry waits for its woken reads, and one of the eight is kept
for demand misses. The miss queue is twice the entry count because several
rays often park on one line, such as the children of nodes near the root. A
fill entry is held from the fill's arrival to its install, which is 2 cycles
on a free set and about 9 on a set still locked for earlier woken reads, and
its credit then needs about 4 cycles to return through the port registers and
the memory side. Those 4 cycles are an assumption about the memory side. The
credit link carries at most one fill per cycle, so the fill buffer is sized
for the credit loop and not for the memory latency.

The means hide bursts. With unbounded resources, after the first 1,000
cycles, the busiest bank of the model held up to 11 miss entries (7 at the
99th percentile) and up to 53 parked requests (25 at the 99th percentile),
when the rays of a tile reach a new subtree together. The model was run again
with the built sizes (8 entries, 16 parked requests, 6 fill entries), where a
miss that finds no room is answered FULL. It gave 670 FULL answers and 2.581
dispatches per cycle against 2.573 unbounded, so the bursts are absorbed
without loss of rate and the planned sizes are kept.

The relay registers do not change the derivations of the miss entries and
miss queues. They lengthen the answer loop by two cycles, which adds about one
cycle to the hold of a locked miss entry and nothing to the parked time, since
a ray parks in cycle B and its wake path is unchanged. The credit loop then
needs 0.4 x 13 = 5.2 fill entries of the 6 built.

The request queues of a slice are sized from the read rate. A slice at the
target rate makes 0.5 dispatches per cycle and 0.6 reads, woken reads
included (section 6.1), and the busiest bank of the workload takes 32% of
them, 0.19 reads per cycle of a slice. A queue is presented at most every
fourth cycle and, on the schedule, exactly then, so it serves at most 0.25
requests per cycle and the busiest one runs at 77% of that. A single server
with a fixed service of 4 cycles and random arrivals then holds
0.77 + 0.77^2 / (2 x 0.23) = 2.1 requests on average. Waits for a named
cycle and lost arbitrations add to the service time, so bursts fill the 4
places, and a request that finds its queue full returns its slot to the pick
at the cost of one pick and one state read. The 4 places are kept until the
reference model has been run again with the four-cycle presentation and the
delays of section 10.2. It reports the queue occupancy, the queue-full returns
and the dispatch rate, and the queues are deepened to 8 places if the
queue-full returns cost dispatch rate or exceed 1% of the reads. The model's
other figures of this section are measured again in the same run.

At the target rate and the plan's miss ratio a bank spends about half of its
cycles on first reads, a tenth on woken reads and a tenth on installs, which
leaves 0.3 for prefetch probes, reads answered full and retries. The fill
link carries one line per cycle, of which 0.4 is needed.

12 Floorplan
============

12.1 Area and outline
---------------------

The area is estimated from the register count rather than from an average
cell. A slice holds about 4,400 scan flops (``SDFHx1``, 0.36 um2), which take
1,600 um2, and about 3,500 hold buffers at its macro inputs. With its logic it
needs about 3,600 um2 for 26,000 cells, or 0.14 um2 a cell on average, and the
same average is used for the top. The macro areas come from the kit's LEF
sizes. The estimate is given below and is recomputed at the first synthesis.

===================  =================================================================  ==========
Item                 Contents                                                           Area (um2)
===================  =================================================================  ==========
Slice cells          26,000 at 0.14 um2                                                 3,640
Slice macros         one 64x256 (1,556), one 64x64 regfile (234), two 128x64 (281)      2,352
Slice total          65% of a 92 x 100 um slice                                         5,992
Top cells            18,000 at 0.14 um2                                                 2,520
Top macros           eight 64x256 (1,556) and four 64x28 (88)                           12,800
Block total          four slices and the top                                            39,288
===================  =================================================================  ==========

At 52% starting utilization the block needs 75,550 um2. A 2:1 outline of that
area is 389 x 194 um, so the die is 390 x 195 um, with the long edge north, at
51.7%. The outline is fixed at RTL freeze.

Synthesis of the frozen RTL (run 022 of the run records) gives 22,786 cells
and 6,706 flops for the slice and 42,113 cells and 9,384 flops for the top,
133,257 cells in all with ``NUM_BANKS`` at 4, against the planned 26,000,
18,000 and 122,000. The first synthesis (run 001) gave 22,720, 41,274 and
132,154 cells. Two banks gave 27,115 cells for the top and 117,995 in all
(run 001), nearer the planned 122,000, but with 64 sets a bank they hold
8 KB in 22 macros, against the 16 KB cache and 28 macros required, so
``NUM_BANKS`` stays at 4 and the block is 9% over the planned count at
synthesis. The slice's flops exceed the plan's 4,400 because of the per-bank
request queues (about 1,100) and the per-slot state (about 3,300).

12.1.1 Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at commit 177c8e9, the last change to ``rtl/``. The first
full pass (runs 008 to 010) asked for no RTL change: the request grant's setup
miss was closed by the split of its budget (section 14.3) and the slice's
congestion by its floorplan. A later RTL change needs a reason from a report,
a review finding or a failing test.

The outline is fixed from the contents of the frozen netlist, with flops
counted as scan flops: 3,914 um2 of cells and 2,352 um2 of macros in each
slice, and 22,583 um2 of cells and 22,208 um2 of macros in the block, 44,791
um2 in all. The slice starts at 60% rather than 65% because it did not route
at 65% (run 008).

The top is sized first. At 52% the block needs a core of 86,137 um2, which at
2:1 is 415.05 um wide. The width is rounded up to the 0.432 um step of the
top's vertical tracks and the height down to a row, which gives a core of
415.15 x 207.36 um inside margins of 2.16 um.

The slice takes its width from the top. Four slices with channels of at least
6 um must fit the core, and each copy starts on the 0.432 um step, so the
slice is 98.93 um wide, and its height follows from its area at 60%. The
slices stand at a step of 105.408 um, with channels of 6.48 um. The slice's
side pins (scan) are on M4 alone, so the slice row moves in steps of 2.16 um,
the common multiple of the rows and the M4 tracks. The slice row stands at
y = 92.88 um.

=========  =======================  ==========  ==============================  ======  =======
Level      Die (um)                 Area (um2)  Sized from (um2)                Target  Start
=========  =======================  ==========  ==============================  ======  =======
Slice      98.93 x 114.75           11,352      3,914 cells, 2,352 macros       60%     60.0%
Top        419.47 x 211.68          88,795      22,583 cells, 22,208 macros     52%     52.0%
=========  =======================  ==========  ==============================  ======  =======

The top's figures count the contents of the four slices, as the estimate above
does. The long edge is north, and the die is 1.98 times as wide as it is tall.
The slice's area is that of the outline of run 010 (102.33 x 110.97 um,
11,356 um2), which had set the top's width and started the top at 48.4%.

12.2 Regions
------------

The die is divided into the regions below, from north to south. The band
lies between the slice row, with a keep-out of 1.08 um under the slices, and
the south strip, and its three parts are split at the innermost data macros.

=====================  =========  ===============================================================================================
Region                 Height     Contents
=====================  =========  ===============================================================================================
North margin           1.89 um    Port buffers of the box-test ports, and one M6 strap
Slice row              114.75 um  Four slices of 98.93 x 114.75 um, west to east, with channels of 6.48 um
Band, west             82.35 um   Ray distribution at the west end, low-half data macros of all banks, crossbar muxes above them
Band, middle           82.35 um   Tag macros, relay registers, bank arbiters, miss entries and queues, fill control, memory arbiter
Band, east             82.35 um   High-half data macros of all banks, crossbar muxes above them, register port at the east end
South strip            7.29 um    Fill buffer halves under the data macros of their line half, fill data registers, port buffers
=====================  =========  ===============================================================================================

The north margin is sized for one ``BUFx2`` port buffer for each of the 3,656
box-test pins at 50%, which needs 1.35 um. The slice row's step of 2.16 um
leaves 1.89 um. The margin is narrower than the M6 strap pitch, so the top's
M6 straps are offset to run one of them through it, and the grid of the
slices keeps no keep-out on their north side.

The south strip holds the fill buffer. Each fill half (six entries of 256
bits) lies under the four data macros whose write data it drives, at 45% of
the strip's rows, and each entry, which has a clock gate of its own, is held
to a stripe of whole rows. The south pins then spread along the whole edge.
With the data macros on the south edge (run 018) the south pins could only
land in the pair channels, and their buffers and registers filled the
channels' south ends, where the router left its densest violations
(x = 137 to 147 um, y = 9 to 22 um). The data macros stand on the strip at
y = 12.96 um, with the macro keep-out between.

A pair channel serves the pins of the two macros that face it, 1,040 signal
pins. Its rows hold their hold buffers, 6.6 um at five ``HB1xp67`` buffers a
pin and 50%, and its M3, M5 and M7 tracks carry their wires. With the fill
below the row and the crossbar above it, the channel carries about half of
those wires at any height, which needs 11.6 um at 70% of the tracks. With a
channel's least row width of 14 um and the keep-outs, a pair channel needs
18.3 um, and it is 21.07 um. The middle is 56.3 um wide.

The request and line-return registers that the RTL is adding to the top, one
of each a slice, will stand at the band's centre above the tags, so that no
single-cycle path carries more than about 200 um of wire. Each group of
instances placed by region is named in the top's settings by its instance
patterns.

The relay registers of all four slices stand in the middle region, since it
lies within about 200 um of every slice pin and every data macro. The
request relay registers stand beside the bank arbiters. The low half of each
line relay register (``relay_lret_line[s][255:0]``) stands at the west side of
the middle region with the crossbar muxes that feed it, and the high half at
the east side, so each macro output runs once to the middle and each slice's
line runs once back to its pins.

Splitting each bank's data by line half halves the crossbar wiring across the
middle of the die. Only the high halves of the two west slices and the low
halves of the two east slices cross it, 1,024 wires against about 2,048 for
whole banks. The fill data ports follow the same split on the south edge.
Macros are unrotated or mirrored, because their M4 pins are on one vertical
edge, and face the logic they serve.

The four tag macros stand in the middle of the data macro row, two columns of
two facing one channel for their hold cells and logic, with the stack's top
below the data macros' top. The row's middle is then 56.3 um wide and the pair
channels 24.3 um, and the band above the row holds no macro, so the east-west
wires keep all of its M2 and M4 tracks. With the tags above the row the band's
middle lost those tracks over the tag stack, and a global route trial of the
placed top overflowed by 28,208 units against 5,766 with the tags in the row
(run 015).

12.3 Slice
----------

The slice was planned at 92 x 100 um. It is placed at 98.93 x 114.75 um, its
width set by the top's slice row and its height by its synthesized area with
scan flops, starting at 60%. The geometry macro sits
at the north-west under the band of dispatch and result registers, the state
regfile below it in the west column, and the two stack regfiles in a column at
the east edge, which leaves a corridor of 48.7 um free of macros for the line,
dispatch and result buses (run 008). The request, line-return, wake and ray
buses enter on the south edge, with the request and line registers beside
them. The scan inputs are on the west edge and the scan outputs on the east
edge, on M4.

Placement spreads the slice's cells to a density of 0.62. At 0.68 the tree's
buffers and hold cells filled bins of the south edge to over 90% and the
detailed router left 7,369 violations there; at 0.62, with the scan order of
section 13, it leaves one (run 014).

12.4 South band tracks
----------------------

All top-level wires that run east and west must pass through the south band,
because the slices block M1 to M6 and the top's M7 runs north and south. The
band height is set for at most 70% use of the M2, M4 and M6 tracks at every
cut. Over the 46.8 um macro row only M6 is free, and M2 and M4 are counted over
the 43.2 um of logic rows. The tracks of a 90 um band are given below.

=======  =======  ===========  ========
Layer    Pitch    Height       Tracks
=======  =======  ===========  ========
M2       36 nm    43.2 um      1,200
M4       48 nm    43.2 um      900
M6       64 nm    90 um        1,406
Total                          3,506
=======  =======  ===========  ========

The nets crossing three cuts were counted from the port widths. The cuts lie
between slices 0 and 1 (x = 97 um), at the middle (x = 195 um) and between
slices 2 and 3 (x = 293 um). Inside each half, two of the four data macros lie
on each side of the cut. The counts are estimates and are repeated from the
netlist at the floorplan. They were made before the relay registers. With the
crossbar muxes in the middle region, the cut at x = 97 um carries the outputs
of the two low-half macros west of it and both halves of slice 0's line,
about 1,024 line wires against 1,280 in the table, and the middle cut still
carries 1,024. The table is recounted from the netlist at the next floorplan.

=============================================  ===========  ===========  ===========
Net group                                      x = 97 um    x = 195 um   x = 293 um
=============================================  ===========  ===========  ===========
Low line halves                                1,024        512          256
High line halves                               256          512          1,024
Fill write data                                256          0            256
Ray-in bus (two beats of 152 bits)             159          157          155
Ray-out bus (80 bits)                          86           84           82
Requests, line answers, wakes of slices        85           170          85
Registers and events                           10           70           70
Total                                          1,876        1,505        1,928
Share of M2, M4 and M6                         54%          43%          55%
Share of M4 and M6 alone                       81%          65%          84%
=============================================  ===========  ===========  ===========

The busiest cuts are inside each half, because there the line data of three
slices, the far half of the end slice and the fill write bus all cross. The
rule holds with 90 um, but only with M2 in the logic rows, which the crossbar
muxes also need. The global route of the top at the first floorplan is
therefore checked for overflow at these cuts. Without M2 the band would need
about 102 um.

12.5 Pins
---------

The pins are placed by interface as given below.

======  ================================================================  =======
Edge    Ports                                                             Pins
======  ================================================================  =======
North   ``bt0_`` to ``bt3_``, each group above its slice                  3,656
West    ``ray_``                                                          383
South   ``mem_``, with ``core_clk`` and ``core_rst_n`` at the middle      574
East    ``csr_``, ``csr_clk``, ``csr_rst_n``, ``scan_``                   96
======  ================================================================  =======

Each slice's group has 914 pins on 92 um, about 0.1 um of edge per pin, so the
north pins use M3, M5 and M7 at the top and M3 and M5 on the slice, which give
4,470 slice tracks for them, a fifth of which are used.

13 Clocks, modes and test
=========================

The block has two clocks. ``core_clk`` runs at 1.176 ns and ``csr_clk`` at 10 ns,
asynchronous to it. The register port crosses between them by a four-phase
handshake, with a two-flop ``trs_sync`` on the request and on the acknowledge.
Address, write data and read data are held stable and qualified by the
synchronized level. The crossing paths are bounded by one core period with
``set_max_delay -ignore_clock_latency`` and have no hold check. The core side
drops the acknowledge of an abandoned access within five core cycles, and a
register port reset holds the request low for at least two ``csr_clk``
cycles. The port therefore needs ``core_clk`` to run at least three times as
fast as ``csr_clk`` (interface specification, section 5.6), so that no stale
acknowledge is seen after a register port reset. The two modes are given
below.

=====  ==========  ================  ========  ================================
Mode   core_clk    csr_clk           scan_en   Port budgets
=====  ==========  ================  ========  ================================
func   1.176 ns    10 ns, async      0         Section 14.2
shift  10 ns       10 ns             1         4 ns in and out on every port
=====  ==========  ================  ========  ================================

Full scan uses ``SDFHx*`` cells in nine chains at the top. Chains 0 to 7 each
enter slice 0 from ``scan_in``, run through slices 0 to 3 in order, entering
each slice on its west edge and leaving it on its east edge, and then through a
segment of the top's own ``core_clk`` flops to ``scan_out``. Each slice
``scan_out`` has a lockup latch (``DLLx*``, open while the clock is low),
because the hop between two placements sees the skew of two tree branches. Chain 8 holds the ``csr_clk`` flops, so no chain crosses a clock
domain. A slice chain holds 840 or 841 flops (6,721 scan flops in eight
chains, run 035). The relay registers add 2,232 flops to the top's chains
(4 x 37 request and 4 x 521 line).

Each chain crosses its stripe of the level clock gate by clock gate. Flops
behind different gates see the skew between the gates' branches, and on the
slice's tree a scan hop between two of them needed a hold cell in 3,005 of
3,826 cases, against none of 2,009 hops between flops on one leaf. Ordered by
gate, the slice's tree needs 2,068 hold cells instead of 4,743 (run 014).

Clock gates are inserted by synthesis rather than written in the RTL. Yosys
replaces the enable of each group of at least eight flops by an
``ICGx1_ASAP7_75t_L``, and smaller groups keep their enable mux. Synthesis
ties the ``SE`` pin low, and the scan stage must join it to ``scan_en`` so
that gated flops are clocked during shift.

14 Timing corner and budgets
============================

14.1 Corners and derates
------------------------

The grade's setup corner (``SS_aged``) is a copy of the kit's SS libraries
(0.63 V, 100 C) made by a script at build time. Every value of the
``cell_rise``, ``cell_fall``, ``rise_transition`` and ``fall_transition`` tables
and of the setup and hold constraint tables is multiplied by 1.06 for
end-of-life aging. The corners are given below.

=========  ======  ==================================  ============================================
Corner     Role    Libraries                           Use
=========  ======  ==================================  ============================================
SS_aged    slow    SS, 0.63 V, 100 C, scaled by 1.06   Setup, transition and capacitance limits
TT         typ     TT, 0.7 V, 25 C                     Power and IR drop
FF         fast    FF, 0.77 V, 0 C, fresh              Hold
=========  ======  ==================================  ============================================

All corners add 5% on-chip variation, early and late, on cells and nets. The
SRAM macros have typical views only and get a 10% derate instead, so any figure
on a macro path is an estimate. Clock uncertainty is 35 ps for setup and 8 ps
for hold. The transition limit is 90 ps on data nets and 60 ps on clock nets at
``SS_aged``. LVT is the first flavor for flops and clock buffers, and SLVT is
used only by timing repair, on at most 32% of cells.

14.2 Port budgets
-----------------

Each port budget is the delay outside the block, counted from the mean clock
arrival at the port registers. What remains inside, after the 35 ps of
uncertainty, is given below.

================  ==============  ==========  ===================================================================
Interface         Outside         Inside      Path inside
================  ==============  ==========  ===================================================================
``bt`` north      765 ps          376 ps      Slice register, slice pin, about 5 um and a port buffer
``ray_`` west     530 ps          611 ps      Port register at the edge and a buffer
``mem_`` south    590 ps          551 ps      Port register at the edge and a buffer
``csr_`` east     4 ns of 10 ns   5,965 ps    Port register on ``csr_clk``
Shift mode        4 ns of 10 ns   5,965 ps    Scan path at the edge
================  ==============  ==========  ===================================================================

The box-test partner finishes its compare and starts its operand mux in one
cycle, which leaves the block 35% of the period for about 800 bits per slice.
The dispatch and result registers therefore sit in a band along each slice's
north edge, directly under their pins.

14.3 Slice boundary
-------------------

Every slice port is driven or captured by a flop beside the slice pin, and the
top drives or captures it with a flop of its own. The request and line return
pass the relay registers of section 6.1, ``req_grant`` is captured in the
slice's grant register, and ``phase`` in ``phase_seen``. The cycle is shared
as below, and the slice's share includes the 35 ps of uncertainty.

============================  ==================================  =============  =======
Slice ports                   Top's share                         Outside delay  Slice
============================  ==================================  =============  =======
Registered ports              50%                                 588 ps         588 ps
``bt_*``                      765 ps beyond the top pin, and 60   825 ps         351 ps
                              ps for the margin and port buffer
Scan ports, func mode         30%                                 353 ps         823 ps
Scan ports, shift mode        4 ns of 10 ns                       4 ns           6 ns
============================  ==================================  =============  =======

The registered ports, which now include ``req_*``, ``lret_*``, ``req_grant``
and ``phase``, split the cycle evenly. The slice's side is one flop at
its pin. The top's side is a wire with repeaters from a top flop, at most the
390 um of the ray-out bus from slice 3 to the west edge, which fits in half a
cycle with ``BUFx4`` to ``BUFx6f`` repeaters about every 100 um on M4 and M6.
The relay registers stand in the middle of the south band, about 200 um from
the farthest slice pins, so the request, line return and grant each carry at
most about 200 um of wire on the top's side.

The bank paths now lie wholly in the top, from one of its registers to
another, and each has the whole cycle less uncertainty (1,141 ps) for its logic
and at most about 200 um of wire. The request runs from the relay register
through arbitration to the macro address pins in cycle A. The line return runs
from the macro outputs through the crossbar to the line relay register in
cycle B. Before the relay registers these paths had 941 and 764 ps of the top
for up to 400 um, and the worst of them missed by 335 ps at ``SS_aged``.
Scan ports have no function with ``scan_en`` low, and each ``scan_out``
leaves a lockup latch that opens on the falling edge, so in func mode the hops
between slices get 30% on each side.

The minimum outside delay is 25 ps on the registered inputs and 0 on every
other port, in both modes. Each registered input is launched by a top flop,
whose clock-to-output at ``FF`` is at least 25 ps (``SDFHx1`` at the smallest
load and input slew, with the early derate), so the slice holds only the rest
of its hold margin in delay cells at its pins. The top's own hold repair, timed
against the slice's views, covers a top flop clocked earlier than the slices'
mean.

15 Clock tree
=============

The clock tree is shared between the levels as below. Project scripts measure
the insertion delay and skew flat, across both levels.

================  ===========  ========================  ===========
Quantity          Slice        Top                       Flat limit
================  ===========  ========================  ===========
Insertion delay   240 ps       220 ps to the slice pin   600 ps
Skew              50 ps        50 ps                     100 ps
Trunk layers      M5, M6       M6, M7
================  ===========  ========================  ===========

``core_clk`` enters at the middle of the south edge. The branches to the four
slice clock pins leave the root directly, and the top's own flops and SRAMs are
delayed to the arrival at the slices' flops, 460 ps. That leaves 140 ps of the
limit for the derates on branches that the two levels do not share. SRAM clock
pins are sinks of the same tree, not of a separate macro tree, and may lead the
flops that launch their inputs by up to about 40 ps. This cuts the hold fixing
at the macro inputs, which need about 50 ps of hold at every corner, and helps
the macro read paths. The relay registers are top flops and are delayed to
the slices' arrival like the others, so the paths across the slice boundary
see only the skew between the branches, and their hold is fixed in the top.
Hold is fixed with the kit's delay cells. ``csr_clk``
enters on the east edge and has a small tree of its own.

16 Power grid and IR drop
=========================

The static IR drop limit of 3% per rail is shared between the levels, since
their drops add, as below.

==========  ========  =============================================================
Level       Share     Grid
==========  ========  =============================================================
Slice       0.8%      M1 and M2 rails, M5 and M6 straps, pins on M6
Top         2.2%      M7 straps over the slices, M8 and M9 meshes, bumps on M9
Total       3.0%
==========  ========  =============================================================

The slice's share is small because its grid is short and fed from M6 pins
across its whole area. The top carries the current from the bumps, modelled as
16 um pads at 50 um pitch per rail on M9, down to the slice pins. For the
analysis each 64x256 macro draws 2.5 mW, each regfile 1.0 mW and each tag macro
0.5 mW, which is 22 mW in the slices and 22 mW in the top. The cell power
will come from the activity of the sustained workload at ``TT``. The workload
has run in the testbench (section 17), but no activity file has been written
from it and no power or IR drop analysis has been run.

17 Measured results
===================

17.1 Testbench
--------------

The self-checking testbench drives ``trs_top`` through its ports with models
of the box test, memory, ray source, ray sink and register initiator. It
checks every dispatch against the reference traversal (the ray, its visit
order, the line contents, the effective tmax and the depth), every ray result
against the reference model, the counters, the link protocols and the port
values during each reset. Its fifteen tests are selected by ``+test``, which
also takes a list separated by commas, each test started from both resets.
Sign-off runs at most twelve, so review_slice and review_cache share one run, as
do invalidate and invalidate_slots, and csr_core_reset and csr_read_capture.

================  ===========================================================================
Run               Stimulus
================  ===========================================================================
workload          The sustained workload of section 10
latency           Single rays on an idle block, near child, pop and single child, speculation
                  on and off, at every phase of the schedule (10 cycles). Two slices released
                  onto one bank in one cycle at each phase (10, and 15 to 17 for the loser),
                  and two results of one slice for one bank at consecutive edges (10 and 13)
core_reset        A core reset with 518 rays inside, node memory rewritten at the same
                  addresses, rays offered from the first cycle after the reset, and a reset
                  at each of 16 edges along one hit's path from its result to its dispatch
csr_reset         Two register port resets under traffic, one before and one during an
                  acknowledge, and an access from the first ``csr_clk`` cycle after each
review_slice      Back-to-back results of different slots with ray-in traffic, four slices on
                  one bank, and cold roots in two banks that wake rays of every slice
review_cache      24 lines of one set with memory stalled for 600 cycles, two locked sets
                  woken together, a cold root read by 48 rays after each of 8 invalidations,
                  and long memory stalls with prefetch
model_cases       The counterexamples of the protocol models: a second read swept over 32
                  offsets around the install of its line, which must show the parked, retried,
                  lost and hit cycles of sections 5 and 6.2 in order, every miss entry busy,
                  and prefetches near their age drop
overflow          A tree deep enough that 13 of 32 rays overflow, with slots reused afterwards
invalidate        Invalidation with 218 rays inside and the next frame's rays waiting, a node
                  changed between frames, and a second invalidation from idle
invalidate_slots  Invalidation against each slot in turn and each finished ray in the ray-out
                  register, then requested at 24 offsets while a released ray's reads pass
                  the relay registers, with intake closed until its last result
backpressure      Memory ready one cycle in eight, fill jitter, a slow sink and a sink held off
                  for 6,000 cycles
registers         Reset values, writes, read-only and unmapped addresses, counter clear, and
                  the throttle with a share of 0
csr_core_reset    A core reset of 8 cycles at every core edge of a register read and write, at
                  ``csr_clk`` periods of 3, 3.37 and 5 core periods, with other commands on
                  the pins once ``csr_ack`` is seen, each followed by reads of other registers
                  and a write read back
csr_read_capture  A core reset of 8 cycles at every core edge of a read of a register written
                  to a value other than its reset value, with ``csr_clk`` at 3 to 10 core
                  periods (8.5 at three phases to ``core_clk``), each read followed at once
                  by another and both judged against the values before and after the reset.
                  ``make capture-window`` runs it with csr_core_reset and a checker bound
                  into ``trs_csr_port``, which fails any load of ``read_hold`` within one
                  ``core_clk`` period of a ``csr_clk`` edge that loads ``csr_rdata`` for a
                  read. Sign-off's bench may not reach inside the design, so there the run
                  judges read values only
status_idle       STATUS read back to back around single rays offered to an idle block and
                  around 20 to 200 finished rays released from behind a low ``ray_out_ready``
================  ===========================================================================

17.2 Results
------------

The figures below come from ``signoff run --only lock,design,bench`` on the
RTL with the relay registers and the testbench of commit de0f332, simulated
with Verilator at 1.176 ns. All twelve runs passed, in 18.5 s of simulation in
all.

=================================  ==================  ============  ==========
Figure                             Target              Result        Run
=================================  ==================  ============  ==========
Dispatches per bank per cycle      at least 0.5        0.6174        workload
Hit latency, idle slice and bank   at most 11 cycles   10 cycles     latency
Second hit for one bank            13 cycles           13 cycles     latency
Loss to a read of its own kind     15 to 17 cycles     15 to 17      latency
Loaded latency, mean               reported only       93.2 cycles   workload
=================================  ==================  ============  ==========

The workload run also reported the figures below, which carry no target.

=============================================  ==========================
Figure (workload run)                          Value
=============================================  ==========================
Dispatches per bank per cycle, whole run       0.511
Loaded latency, largest step                   1,313 cycles
Steps above 11 cycles in the window            99.99% of 33,149
Lines fetched                                  1,519 (3.4% of dispatches)
Demand reads answered parked or full           3,573
Prefetch requests issued                       34
=============================================  ==========================

The whole-run rate includes the fill of the empty block and the drain at the
end, which the window of section 10.1 leaves out. The testbench cannot tell
at its ports whether a step's read hit, so its histogram counts every step
from a result to the next dispatch. Under the sustained load every slot is
busy and a ray waits for its pick, so almost every step takes more than 11
cycles. The RTL fetched about a third more lines than the cache model of
section 10.2, which has no arbitration losses, and the cause has not been
analysed.

The same testbench on the RTL before the relay registers (commit 06f2ea2)
fails in two runs, and only where the timing changed. In ``latency`` the idle
hit takes 8 cycles, a loss 10 and a second hit for one bank 9, and in
``model_cases`` the first hit after an install leads the woken read by 6
cycles instead of 7. The other ten runs pass.

17.3 Not yet run
----------------

The testbench has not been run on a netlist, and coverage, mutants, the scan
shift simulation and the short four-state simulation of control outputs after
reset have not been run. Verilator gives every flop and macro a known start
value, so the checks for unknown values at the ports cannot fire in these
runs. The testbench contains no assertions inside the design.
