.. ----------------------------------------------------------------------------
.. interface.rst : ports, protocols and registers of the scheduler
.. ----------------------------------------------------------------------------

==============================
TRS Interface Specification
==============================

1 Overview
==========

The ray traversal scheduler (``trs_top``) keeps up to 256 rays in flight for
one ray-tracing unit. It takes rays on the west edge, sends one box test per
slice and cycle to the box-test pipeline on the north edge, reads node lines
from memory on the south edge and returns finished rays on the west edge. A
register port on the east edge runs on its own clock. The top holds four
placements (``u_slice0`` to ``u_slice3``, west to east) of the traversal
partition ``trs_slice``, each with 64 ray slots.

The top ports are registered at their edge, except the box-test ports, which are
wired straight to the dispatch and result registers of their slice. This
document gives what is seen at the ports and in the registers. How the block
works inside is given in the specification.

2 Conventions
=============

Bit 0 is the least significant bit of each field. Floating-point fields are
IEEE 754 single precision (FP32). Vectors are packed as {z, y, x} with x in
bits [31:0]. Node pointers are line addresses of 64-byte lines, so a pointer
``p`` names bytes ``64*p`` to ``64*p+63`` of node memory.

A transfer on a valid/ready link takes place at a rising edge of the link's
clock at which both valid and ready are high. A pulse is a signal that is high
for one cycle per event. Where this document says that an order is free, the
testbench must accept any order that the stated rules allow.

The budget of a port is the input or output delay outside the block, counted
from the mean clock arrival at the port registers. The clock tree's insertion
delay therefore does not reduce it. Setup uncertainty (35 ps) is taken from the
time left inside.

3 Ports of trs_top
==================

3.1 Clocks, resets and scan
---------------------------

The clock, reset and scan ports are listed below. The resets are asserted
asynchronously and released through a two-stage synchronizer in their own
domain.

=============  =====  ===  ==========  ===========  ==============================================================
Port           Width  Dir  Clock       Budget       Meaning
=============  =====  ===  ==========  ===========  ==============================================================
core_clk       1      in               clock        Core clock, 1.176 ns in mode func and 10 ns in mode shift (south edge, middle)
core_rst_n     1      in   async                    Core reset, active low (south edge, middle)
csr_clk        1      in               clock        Register port clock, 10 ns, asynchronous to ``core_clk`` (east edge)
csr_rst_n      1      in   async                    Register port reset, active low (east edge)
scan_en        1      in   shift       4 ns         Scan shift enable, held low in mode func
scan_in        9      in   shift       4 ns         Chain inputs. Chains 0 to 7 are on ``core_clk``, chain 8 on ``csr_clk``
scan_out       9      out  shift       4 ns         Chain outputs
=============  =====  ===  ==========  ===========  ==============================================================

3.2 Ray interface (west edge)
-----------------------------

The ray ports are on ``core_clk`` with a budget of 530 ps. The field layouts
are in section 4.

================  =====  ===  ================================================================
Port              Width  Dir  Meaning
================  =====  ===  ================================================================
ray_in_valid      1      in   A ray is offered
ray_in_ready      1      out  The block accepts a ray at this edge
ray_in_id         16     in   Ray identifier, returned unchanged on ``ray_out_id``
ray_in_origin     96     in   Origin {z, y, x}, FP32
ray_in_invdir     96     in   Inverse direction {z, y, x}, FP32
ray_in_tmin       32     in   Start of the ray interval, FP32
ray_in_tmax       32     in   End of the ray interval, FP32
ray_in_root       28     in   Line address of the root node
ray_out_valid     1      out  A finished ray is offered
ray_out_ready     1      in   The sink accepts the ray at this edge
ray_out_id        16     out  Identifier of the finished ray
ray_out_hit       1      out  A leaf was hit
ray_out_t         32     out  Entry distance of the closest leaf hit, FP32
ray_out_leaf      28     out  Pointer of the closest leaf hit
ray_out_status    2      out  Completion status
================  =====  ===  ================================================================

3.3 Box-test interface (north edge)
-----------------------------------

Each slice has one group of box-test ports, placed above that slice in slice
order from west to east. ``N`` is the slice number (0 to 3). The ports are on
``core_clk`` with a budget of 765 ps in and out.

=================  =====  ===  =================================================================
Port               Width  Dir  Meaning
=================  =====  ===  =================================================================
btN_dsp_valid      1      out  Pulse, a box test is dispatched
btN_dsp_tag        10     out  Dispatch tag, {depth, slot}
btN_dsp_ray        256    out  Ray word with the effective tmax
btN_dsp_node       512    out  Node line
btN_res_valid      1      in   Pulse, a box result is returned
btN_res_tag        10     in   Tag of the dispatch that this result answers
btN_res_hit        2      in   Child c was hit (bit c)
btN_res_leaf       2      in   Child c is a leaf (bit c)
btN_res_t          64     in   Entry distance of child c in bits [32c+31:32c], FP32
btN_res_ptr        56     in   Pointer of child c in bits [28c+27:28c]
=================  =====  ===  =================================================================

3.4 Memory interface (south edge)
---------------------------------

The memory ports are on ``core_clk`` with a budget of 590 ps. The low half of
``mem_fill_data`` is placed on the west half of the south edge and the high
half on the east half.

================  =====  ===  ================================================================
Port              Width  Dir  Meaning
================  =====  ===  ================================================================
mem_req_valid     1      out  A line request is offered
mem_req_ready     1      in   Memory accepts the request at this edge
mem_req_addr      28     out  Line address
mem_fill_valid    1      in   Pulse, a line is delivered
mem_fill_addr     28     in   Line address of the fill
mem_fill_data     512    in   Line contents, byte ``64*addr`` in bits [7:0]
mem_fill_credit   1      out  Pulse, one fill entry has become free
================  =====  ===  ================================================================

3.5 Register port (east edge)
-----------------------------

The register port is on ``csr_clk`` with a budget of 4 ns.

===========  =====  ===  ======================================================================
Port         Width  Dir  Meaning
===========  =====  ===  ======================================================================
csr_req      1      in   Access request, level
csr_write    1      in   1 for a write, 0 for a read
csr_addr     8      in   Byte address, bits [1:0] must be 0
csr_wdata    32     in   Write data
csr_ack      1      out  Access done, level
csr_rdata    32     out  Read data, valid while ``csr_ack`` is high after a read
===========  =====  ===  ======================================================================

4 Field layouts
===============

4.1 Ray in
----------

The ray is given by its ray-in ports. The block uses ``ray_in_tmax`` as the
first hit distance and passes the other geometry fields to the box test
unchanged. The source must keep these rules, and the result of a ray that
breaks one is not specified:

- ``ray_in_tmin`` and ``ray_in_tmax`` are non-negative FP32 values (sign bit 0,
  not NaN) and ``ray_in_tmin`` is not greater than ``ray_in_tmax``.
- ``ray_in_root`` is the line address of a node line, not a leaf.

4.2 Dispatch
------------

The dispatch fields are laid out as follows. The effective tmax is the ray's
hit distance at the time of the dispatch. It starts at ``ray_in_tmax`` and
falls with each closer leaf hit, so the box test does not report a child beyond
the closest hit found so far.

===============  ==========  ===================================================
Field            Bits        Contents
===============  ==========  ===================================================
btN_dsp_ray      [95:0]      Origin {z, y, x}
btN_dsp_ray      [191:96]    Inverse direction {z, y, x}
btN_dsp_ray      [223:192]   tmin
btN_dsp_ray      [255:224]   Effective tmax (hit distance)
btN_dsp_tag      [5:0]       Slot of the ray in its slice (0 to 63)
btN_dsp_tag      [9:6]       Stack depth of the ray at the dispatch (0 to 8)
btN_dsp_node     [511:0]     Node line as delivered by memory
===============  ==========  ===================================================

4.3 Node line
-------------

A node line holds two children. Child c (0 or 1) occupies bits
[224c+223:224c], and bits [511:448] are reserved. The block carries the line
unchanged and does not read its fields, since the box test returns the leaf
flags and pointers of the children it hits. The layout inside one child is
given below.

==========  ===========================================================
Bits        Contents
==========  ===========================================================
[95:0]      Lower bounds {zmin, ymin, xmin}, FP32
[191:96]    Upper bounds {zmax, ymax, xmax}, FP32
[219:192]   Pointer. The line address of the child's node line, or a leaf reference
[220]       Leaf flag
[223:221]   Zero
==========  ===========================================================

4.4 Box result
--------------

A result carries, for each child c, the hit bit ``btN_res_hit[c]``, the leaf
flag ``btN_res_leaf[c]``, the entry distance ``btN_res_t[32c+31:32c]`` and the
pointer ``btN_res_ptr[28c+27:28c]``. The leaf flag and pointer must be copies
of the child's fields in the dispatched line. The entry distance must be a
non-negative FP32 value, because the block compares distances as unsigned
integers. The distance, leaf flag and pointer of a child that was not hit are
ignored.

4.5 Ray out
-----------

The result of a ray is coded as follows.

==============  ========================================================================
Field           Contents
==============  ========================================================================
ray_out_id      ``ray_in_id`` of the ray
ray_out_hit     1 when a leaf was hit and the status is 0
ray_out_t       Hit distance when ``ray_out_hit`` is 1, else 0
ray_out_leaf    Pointer of the closest leaf when ``ray_out_hit`` is 1, else 0
ray_out_status  0 done, 1 stack overflow (then ``ray_out_hit`` is 0). Codes 2 and 3 are never sent
==============  ========================================================================

The sequence of dispatches of a ray and its result follow the traversal rules
of the specification, section 4. In short, the near child is visited first,
the far child is pushed onto an eight-entry stack, and a ray that needs a
ninth entry ends at once with status 1.

5 Link protocols
================

5.1 Ray in
----------

A ray is accepted at each transfer on the ray-in link. The source must hold
``ray_in_valid`` and the ray-in fields stable from the cycle it raises
``ray_in_valid`` until the transfer. ``ray_in_ready`` comes from a flop. It is
low while the core is in reset, while an invalidation is running and while the
block has no room, and it can stay low for any number of cycles. The ray-in
register holds one ray beyond the 256 slots, and a finished ray in the ray-out
register no longer holds its slot. Each accepted ray leaves once on the ray-out
link. The block does not check that ray identifiers are unique, so a source
should not reuse an identifier while that ray is in flight.

The block chooses the slot of each ray freely. It sends the rays to the slices
in turn, in the order 0, 1, 2, 3, 0, and passes over a slice that has no free
slot or is still storing its previous ray. After a core reset slice 0 takes the
first ray, and each later ray goes to the first slice after the last one served
that can take it. In a block with free slots in every slice, rays offered back
to back therefore go to consecutive slices. A testbench can recognise the first
dispatch of a ray by its ray word, its root line and depth 0, and then follow
the ray by slice and tag, since a slot holds one ray from its first dispatch
until it leaves.

5.2 Ray out
-----------

A finished ray is sent at each transfer on the ray-out link. Once
``ray_out_valid`` is high, the block holds it and the ray-out fields stable
until the transfer. ``ray_out_ready`` may be low for any number of cycles. The
ray-out register is loaded only when it is empty, so at most one ray leaves
every two cycles. The order in which rays leave is free, and it normally
differs from the order in which they entered.

Each slice picks its ready slots, and its done slots while its own ray-out
register is empty, in round-robin order of slot number. When the done rays of
a slice wait behind a low ``ray_out_ready`` and no ray of that slice is still
traversing, they therefore leave in ascending order of slot, wrapping from 63
to 0. The first two rays of the slice to leave can be out of this order,
because they were picked before the wait.

5.3 Box test
------------

Dispatch and result use no handshake. The box-test pipeline must accept a
dispatch in each cycle in which ``btN_dsp_valid`` is high, which is at most
once per cycle per slice. It must return one result for each dispatch,
on the same slice's result ports and with the dispatch's tag, at most one
result per cycle per slice. The latency of a result is free, and results may
return in any order. A slot has at most one dispatch without a result, so a
slice has at most 64.

The block dispatches only the line that the traversal of the ray names, and
the node data of each dispatch equals the memory contents of that
line as delivered by the last fill of it.

The latency of the block is counted from the edge that samples
``btN_res_valid`` to the edge that loads the next dispatch of the same slot,
which is the edge after which ``btN_dsp_valid`` is seen high. On a node-cache
hit, with the slice and bank otherwise idle, it is 10 cycles for a line in any
bank and at any phase of the bank schedule, and the target is 11 cycles. A
request therefore never waits for its bank's turn while the slice has nothing
else to present (section 9.2). The specification, section 5 gives the stages.

The target of 11 cycles holds for the idle case only. With other requests in
the block the latency is longer, and the testbench checks the cases below on
an otherwise idle block. The latency of every hit under the sustained workload
is reported, not checked.

===============================================================  ===============
Case                                                             Latency
===============================================================  ===============
Hit, the request meets an empty request queue                    10 cycles
Hit, the request waits one cycle in its queue                    11 cycles
Second hit of one slice for one bank, result one cycle later     13 cycles
Hit after one lost arbitration, request from an empty queue      14 to 17 cycles
Hit after one lost arbitration, request from its queue           15 to 18 cycles
Hit after a RETRY answer                                         18 cycles
===============================================================  ===============

A request for a bank is presented at most every fourth cycle by one slice, so
each further request of the slice for that bank adds at least 4 cycles. A lost
arbitration adds 4 to 7 cycles, because the request is presented again only
when the schedule of section 9.2 gives its bank to the slice.

5.4 Memory request
------------------

A line request is issued at each transfer on the request link. Once
``mem_req_valid`` is high, the block holds it and ``mem_req_addr`` stable until
the transfer, and does not withdraw a request. ``mem_req_ready`` may be low for
any number of cycles. The block has at most one request outstanding for any
line, where a request is outstanding from its transfer until its fill is
sampled. Each requested address is the root of an accepted ray or the
pointer of an inner child returned in a box result.

5.5 Fill credit link
--------------------

Memory answers each request with one fill of the same address, in any
order and at any latency. It may send a fill only while it holds a credit. Its
credit count is 0 while the core is in reset, rises by one for each
``mem_fill_credit`` pulse and falls by one for each ``mem_fill_valid`` pulse.
At most one fill is sent per cycle. A fill without a credit, or for an address
that has no outstanding request, is a protocol error and its outcome is not
specified.

After each core reset ends, the block sends six credit pulses, at most one per
cycle. After that it sends one pulse whenever a fill entry is freed, which can be in the same cycle as a fill arrives. The
cycle of each pulse is free, so a testbench counts pulses rather than timing
them.

5.6 Register port
-----------------

The register port uses a four-phase handshake on ``csr_clk``:

1. The initiator raises ``csr_req`` with ``csr_write``, ``csr_addr`` and
   ``csr_wdata`` stable, and holds them until it sees ``csr_ack`` high.
2. The block performs the access once, drives ``csr_rdata`` and raises
   ``csr_ack``.
3. The initiator drops ``csr_req``.
4. The block drops ``csr_ack``. The initiator may start the next access once
   it sees ``csr_ack`` low.

``csr_clk`` may stop while ``csr_req`` and ``csr_ack`` are low. ``core_clk``
must run at least three times as fast as ``csr_clk``. A slower core clock can
leave the acknowledge of an abandoned access in flight after a register port
reset, where it would acknowledge the next access early.
``csr_ack`` rises within 8 ``csr_clk`` cycles after ``csr_req`` rises, and falls
within 8 cycles after ``csr_req`` falls, as long as the core is out of reset
and ``core_clk`` runs. ``csr_rdata`` holds the read value while ``csr_ack`` is
high after a read, and its value after a write is not specified. Both come
from ``csr_clk`` flops. An access with ``csr_addr[1:0]`` other than 0 has an
unspecified result.

6 Registers
===========

6.1 Register map
----------------

All registers are 32 bits wide and lie in the core domain. The map is given
below. Unmapped addresses read 0 and ignore writes, writes to read-only
registers are ignored, and unused bits read 0.

========  ===================  ======  ================================================
Address   Name                 Access  Contents
========  ===================  ======  ================================================
0x00      CTRL                 RW      Speculation enable and commands
0x04      STATUS               RO      Idle, invalidation and intake state
0x08      PF_SHARE             RW      Share of memory requests allowed for unused prefetches
0x0C      PF_WINDOW            RW      Throttle window in cycles
0x10      THROTTLED            RO      Slices whose speculation is suppressed
0x20+4s   DISPATCHES[s]        RO      Dispatches of slice s
0x30+4s   RAYS_DONE[s]         RO      Rays of slice s handed to the ray-out register
0x40+4s   PF_ISSUED[s]         RO      Prefetch requests issued for slice s
0x50+4s   PF_UNUSED[s]         RO      Lines prefetched for slice s and evicted unused
0x60+4b   BANK_HITS[b]         RO      Demand and woken reads of bank b answered with a hit
0x70+4b   BANK_MISSES[b]       RO      Demand reads of bank b answered parked or full
0x80+4b   BANK_INSTALLS[b]     RO      Fills installed in bank b
========  ===================  ======  ================================================

Here s is the slice (0 to 3) and b the bank (0 to ``NUM_BANKS`` - 1). With two
banks the addresses 0x68, 0x6C, 0x78, 0x7C, 0x88 and 0x8C are unmapped.

6.2 Fields
----------

The fields of the control and status registers are given below with their
values after a core reset.

===========  ======  =================  =====  ==================================================================
Register     Bits    Field              Reset  Meaning
===========  ======  =================  =====  ==================================================================
CTRL         [0]     SPEC_EN            1      Speculative prefetch of far children enabled
CTRL         [1]     INVALIDATE         0      Writing 1 starts an invalidation of the node cache. Reads 0
CTRL         [2]     CLEAR_COUNTERS     0      Writing 1 clears all counters. Reads 0
STATUS       [0]     IDLE               1      1 only when no ray is inside the block (every ray accepted on the ray-in link has left on the ray-out link) and the cache is empty (no line request, miss, fill or fill credit in flight)
STATUS       [1]     INVAL_BUSY         0      An invalidation is running
STATUS       [2]     INTAKE_OPEN        1      Ray intake is open
PF_SHARE     [7:0]   SHARE              32     Allowed share, in 1/256 of the memory requests of a window
PF_WINDOW    [15:0]  WINDOW             1024   Window length in core cycles. Values below 16 act as 16
THROTTLED    [3:0]   THROTTLED          0      Bit s is set while slice s is throttled
===========  ======  =================  =====  ==================================================================

The top counts the rays inside the block as ray-in transfers less ray-out
transfers.

Each counter is 32 bits wide, counts one per event, wraps, and is 0 after a
core reset. The edge at which each counter changes is given below, from its
event or from the port event that shows it, so that a read during traffic can
be checked. While STATUS.IDLE is 1 every counter is exact, and the sum of the
four ``RAYS_DONE`` counters equals the number of ray-out transfers since the
last reset or clear.

=================  ==========================================================  ===========================================================================================
Counter            Event                                                       Counted at
=================  ==========================================================  ===========================================================================================
DISPATCHES[s]      A ``btN_dsp_valid`` pulse of slice s                        The second edge after the edge that loads the dispatch register
RAYS_DONE[s]       A ray of slice s taken into the ray-out register            The edge after the edge that loads the ray-out register
PF_ISSUED[s]       A prefetch-class line of slice s issued (section 7.3)       Two edges after it is issued, and at most one edge after the edge that loads it into ``mem_req_addr``
PF_UNUSED[s]       An install that evicts a line of slice s still marked as    With the install in ``BANK_INSTALLS``
                   prefetched
BANK_HITS[b]       A demand or woken read of bank b answered hit               The edge that loads the dispatch register with its line, three edges after its ``req_grant`` is loaded
BANK_MISSES[b]     A demand read of bank b answered parked or full             Three edges after its ``req_grant`` is loaded, and no later than the edge that loads ``mem_req_addr`` with a line that it allocates
BANK_INSTALLS[b]   A fill installed in bank b                                  At least five edges after the edge that samples its ``mem_fill_valid``, and no later than the edge that raises the ``mem_fill_credit`` pulse that returns its fill entry
=================  ==========================================================  ===========================================================================================

Lines dropped by an invalidation or a reset are not counted in
``PF_UNUSED``. A demand read answered full counts again when the ray reads the
bank once more.

6.3 Throttle
------------

The throttle runs in windows of ``max(WINDOW, 16)`` core cycles, starting when
the core reset ends. At the end of each window, slice s is throttled for the
whole next window when

    PF_UNUSED events of slice s in the window x 256 > SHARE x memory requests issued in the window

and is free otherwise. A memory request is counted when it enters the south
port register, which can be up to two cycles before its transfer on the
link. While slice s is throttled, or while SPEC_EN is 0, no new
prefetch of slice s enters its prefetch queue, and a prefetch probe of slice s
allocates no line. Clearing the counters does not affect the window counts.

6.4 When a write takes effect
-----------------------------

A write is performed in the core domain before ``csr_ack`` rises, so the
initiator knows that it has taken effect when it sees the acknowledge. A read
returns the register's value at one core cycle between the rise of
``csr_req`` and the rise of ``csr_ack``, and which cycle is free. The effect of
each write on traffic is given below.

==================  ==========================================================================================
Write               Effect
==================  ==========================================================================================
SPEC_EN to 0        No new prefetch enters a queue, and queued probes allocate no line. Prefetch-class lines already allocated can still be requested, at most 7 per bank
SPEC_EN to 1        Prefetches are queued again from the next push, unless the slice is throttled
INVALIDATE          Acknowledged at once, without waiting for the invalidation (section 7.4). Ignored while INVAL_BUSY is 1
CLEAR_COUNTERS      All counters are cleared in one cycle. An event due to be counted at the edge that ends that cycle is lost
PF_SHARE            The window in progress keeps its old share, and the new share applies from the next window
PF_WINDOW           The window in progress keeps its old length, and the new length applies from the next window
==================  ==========================================================================================

7 Concurrent requests and ordering
==================================

7.1 Outcomes
------------

The table below gives the outcome wherever two requests can meet on one
address or resource. None of them loses or corrupts a request, so a testbench
checks each of them through the ray results, the dispatched lines and the
counters.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two slices request one bank in one cycle
     - The bank serves one access per cycle, in the order fill install, woken
       read, demand read, prefetch probe. Within one kind the slice scheduled
       to the bank in that cycle goes first, then the others in
       least-recently-granted order. A loser is not granted and is presented
       again when the schedule gives its bank to its slice. The order of
       dispatches that results is free.
   * - Two rays miss on one line
     - The first allocates the line's miss entry and the second joins it. One
       memory request is issued, and both rays are woken by its install.
   * - A read of line L granted in cycle t, and the install of L
     - An install in cycle t-1 or earlier is seen, and the read hits. An
       install cannot share cycle t with the read, because the install takes
       the bank. An install in cycle t+1 meets the read's tag compare, so the
       read is answered retry, its macro output is discarded and the ray reads
       again. An install in cycle t+2 or later finds the read already parked on
       the line's miss entry, and wakes it.
   * - A prefetch probe of line L meets the install of L in its compare cycle
     - The probe is dropped and allocates nothing.
   * - A demand read joins a prefetch-class line in the cycle in which its
       bank would drop it for age (its 64th cycle without being issued)
     - The join wins. The line becomes demand class and its request is kept.
   * - Two banks wake two rays of one slice in one cycle
     - Both wakes are kept, as a woken state of each slot. Woken slots are
       picked ahead of ready ones, one per cycle, and their order is free.
   * - The geometry macro of a slice
     - It has one port. The pick does not use it. A dispatch's geometry read is
       due two cycles after its bank grant, in the cycle after the slice has
       captured ``req_grant``, and always takes the macro. Ray-in writes the
       geometry of a new ray in a cycle with no read due. While it waits, the
       slice presents no demand or woken read, so the write waits at most
       four cycles. Its state write likewise waits for a
       cycle without a result's state write.
   * - A fill for a line whose set is locked
     - The fill waits in the fill buffer until the set unlocks, and fills for
       other sets install past it.
   * - A fill for a line already present
     - Cannot happen. A line is requested only after a read of it has missed,
       a line has at most one miss entry, and the entry lasts until the line
       is installed. Reads in between therefore join the entry or, in the
       install's own cycle, are retried, and do not request the line again.
   * - A register write during traffic
     - It takes effect before ``csr_ack`` rises (section 6.4).

7.2 Ray-out backpressure
------------------------

While ``ray_out_ready`` is low, the ray-out register holds its ray. Finished
rays then wait in their slots, which stay done, and a slice does not pick a
done slot while its own ray-out register is full. Other rays keep traversing.
As slots fill with done rays, ``ray_in_ready`` stays low. No ray is lost, and
traffic resumes when ``ray_out_ready`` rises.

7.3 Memory backpressure
-----------------------

While ``mem_req_ready`` is low, the request register holds its request, and up
to two more lines are taken from their miss entries into registers behind it.
These three count as issued. The other lines wait in their miss entries,
demand class ahead of prefetch class. A prefetch-class line that has waited 64
cycles without being issued is dropped, unless a demand read joins it. When the
miss entries or miss queue of a bank are full, its demand reads are answered
full and their rays wait until the bank has space. Hits, installs of lines
already requested and wakes go on.
No request is lost, and traffic resumes when ``mem_req_ready`` rises.

A ray answered full reads its bank again only after the bank has a free miss
entry and room in its miss queue. While a bank stays full, each ray that it
refuses therefore adds exactly one to ``BANK_MISSES``. The ray holds no
reserved room, so other reads can take the room before it reaches the bank,
and it can be answered full again any number of times. The wait of a ray for
its next dispatch therefore has no bound.

The lines of a bank are requested in round-robin order of its miss entries,
so their order is free in general. After a core reset and until a bank
installs its first line, it requests its demand lines in the order of their
misses, provided that it allocates no prefetch line in that time. The order
between banks is free.

7.4 Invalidation with rays in flight
------------------------------------

A write of CTRL.INVALIDATE is acknowledged at once and sets STATUS.INVAL_BUSY.
The block then closes ray intake (``ray_in_ready`` and STATUS.INTAKE_OPEN go
low), empties the prefetch queues and queues no prefetch until the end, and
waits until all slots are free or done
and no line request, miss entry, fill or outstanding credit is left. This
holds for every slot of every slice. A ray waiting for its box-test result
keeps the invalidation waiting, and a finished ray counts as done while it
waits in its slot or in its slice's ray-out register. It then
clears all valid bits of the node cache in one cycle, reopens intake and
clears INVAL_BUSY.

Rays accepted before the write finish normally, and each line they read comes
either from the cache or from a fill before the clear. If node memory changed
while they ran, they can see old or new contents, and which is free. A ray
accepted before the write but still waiting in the ray-in register may enter
a slice before or after the clear. Each ray accepted after intake reopens
reads each line from memory after the clear. The invalidation does not wait
for the ray-out register, so it finishes while ``ray_out_ready`` is low.

7.5 Prefetch queue
------------------

Each far child that enters a slice's prefetch queue is probed once, in the
order of entry, unless an invalidation empties the queue first. The slice
presents its next probe only after the grant of the previous one is known, and
pushes in consecutive cycles do not change this. A far child pushed while the
queue holds 4 entries is dropped. A probe that allocates a line adds one to
``PF_ISSUED[s]`` when the line's request is issued, unless a demand read has
joined the line before that. In an otherwise idle block, with at least two
free miss entries in its bank, each far child of a line that is neither cached
nor requested therefore adds one to ``PF_ISSUED[s]``. A slice presents at
most one probe in four cycles, because the grant of a probe is known three
cycles after the probe leaves the slice.

8 Resets
========

8.1 Core reset alone
--------------------

A core reset drops all rays, requests and fills in progress. The box
test, memory and the ray source and sink are reset with it, so no result, fill
or credit from before the reset may arrive after it. The register values and
counters return to their reset values, and no line of the node cache is valid.
The contents of the SRAMs are not reset.

The reset is used synchronously, so ``core_clk`` must run while
``core_rst_n`` is low, and ``core_rst_n`` must stay low for at least 8 core
cycles. The table below gives the ports from the fourth ``core_clk`` edge after
``core_rst_n`` falls until the reset ends. Data outputs are not reset and their
values are not specified.

==================  =====================================================================
Port                Value during a core reset
==================  =====================================================================
ray_in_ready        0
ray_out_valid       0
btN_dsp_valid       0
mem_req_valid       0
mem_fill_credit     0
csr_ack             Does not rise for an access whose ``csr_req`` rises during the reset
==================  =====================================================================

``ray_in_ready`` rises within 8 core cycles after ``core_rst_n`` rises. A ray
offered from the first core cycle after the reset is held by the source until
that edge and is then processed normally. Its root line misses, whatever the
tag macros hold.

The register port performs every access with the command that the initiator
holds for it, and each rise of ``csr_ack`` belongs to the access in progress,
for a core reset at any cycle of an access and at any ratio of ``core_clk`` to
``csr_clk`` from 3. ``csr_ack`` falls only after ``csr_req`` has fallen, also
across a core reset. An access that is pending across a core reset is
performed once before the reset and acknowledged, possibly during the reset or
just after it, or its request is seen again after the reset and it is
performed once then. Both can happen to one access when the reset follows its
first performance closely.

The core reset is passed to the ``csr_clk`` side through a synchronizer, and
after the reset the port performs no access until that side has seen it. An
acknowledge from before the reset completes the access only if it reaches the
``csr_clk`` side before the reset does, and a read then returns the register's
value from before the reset. Otherwise the acknowledge is ignored, and a read
returns the value of its performance after the reset. ``csr_rdata`` therefore
holds the value of a single performance and never mixes two. An access whose
``csr_req`` rises after the reset has ended is acknowledged within the bound of
section 5.6. A write performed only before the reset is undone by it, like
every other register value. No access is performed with the command of another
access.

8.2 Register port reset alone
-----------------------------

A register port reset abandons the access in progress. ``csr_clk`` must run
while ``csr_rst_n`` is low, which must last at least 4 ``csr_clk`` cycles.
``csr_ack`` is 0 from the first ``csr_clk`` edge after ``csr_rst_n`` falls until
the reset ends. A write that was in progress has either taken effect
whole or not at all, and which is free. The core side finishes or drops the
access and returns to idle. Registers and counters keep their values, because
they lie in the core domain, and traffic is not affected. A ``csr_req`` that
is high when the reset ends, including one raised in the first ``csr_clk``
cycle after ``csr_rst_n`` rises, starts a new access that completes normally.

9 Ports of trs_slice
====================

9.1 Port list
-------------

The slice is hardened once and placed four times. Its ports are listed below,
all on ``core_clk``. The scan ports are timed in mode shift with 4 ns and have
353 ps in func mode. The budget is the input or output delay outside the slice
in its own constraints.
The slice boundary budgets are derived in the specification, section 14.

================================  =====  ===  ========  ================================================================================
Port                              Width  Dir  Budget    Meaning
================================  =====  ===  ========  ================================================================================
core_clk                          1      in   clock     Core clock
core_rst_n                        1      in   588 ps    Reset already synchronized by the top. The slice re-times it through two flops
scan_en                           1      in   4 ns      Scan shift enable
scan_in                           8      in   353 ps    Chain inputs (west edge)
scan_out                          8      out  353 ps    Chain outputs through a lockup latch (east edge)
bt_dsp_valid                      1      out  825 ps    Dispatch register (north edge)
bt_dsp_tag                        10     out  825 ps    Dispatch register
bt_dsp_ray                        256    out  825 ps    Dispatch register
bt_dsp_node                       512    out  825 ps    Dispatch register
bt_res_valid                      1      in   825 ps    Result register (north edge)
bt_res_tag                        10     in   825 ps    Result register
bt_res_hit                        2      in   825 ps    Result register
bt_res_leaf                       2      in   825 ps    Result register
bt_res_t                          64     in   825 ps    Result register
bt_res_ptr                        56     in   825 ps    Result register
rin_valid                         1      in   588 ps    A ray-in beat for this slice
rin_beat                          1      in   588 ps    Beat number, 0 or 1
rin_data                          152    in   588 ps    Ray-in beat, shared by all slices
rin_ready                         1      out  588 ps    A free slot and an empty ray-in buffer
rout_valid                        1      out  588 ps    Ray-out register holds a ray
rout_data                         80     out  588 ps    Ray-out register
rout_grant                        1      in   588 ps    The top took ``rout_data`` at the previous edge
req_valid                         1      out  588 ps    Request register (south edge), captured by the top's request relay register
req_kind                          2      out  588 ps    0 demand, 1 woken, 2 prefetch
req_ptr                           28     out  588 ps    Line address
req_slot                          6      out  588 ps    Slot of the ray (not used for a prefetch)
req_grant                         1      in   588 ps    The request presented two cycles earlier was granted. Captured by the grant register
lret_valid                        1      in   588 ps    Line return from the top's line relay register, captured by the line register
lret_answer                       2      in   588 ps    0 hit, 1 parked, 2 full, 3 retry
lret_slot                         6      in   588 ps    Slot of the answered request
lret_line                         512    in   588 ps    Node line, valid with a hit
wake_valid                        4      in   588 ps    Bit b: bank b wakes a slot of this slice. Registered again in the slice
wake_slot                         24     in   588 ps    Slot woken by bank b in bits [6b+5:6b]
bank_space                        4      in   588 ps    Bit b: bank b accepts a new demand miss, level. Registered again in the slice
spec_enable                       1      in   588 ps    Speculation enabled and this slice not throttled
prefetch_flush                    1      in   588 ps    Empty the prefetch queue and accept no entry while high
phase                             2      in   588 ps    This slice's copy of the schedule counter, a slice number, captured by ``phase_seen``
slice_busy                        1      out  588 ps    Some slot is neither free nor done, or a request, queue entry or ray-in buffer is live, or a presented request waits for its grant
================================  =====  ===  ========  ================================================================================

The widths of ``wake_valid``, ``wake_slot``, ``bank_space`` and ``phase`` are
given for four banks and four slices. They are ``NUM_BANKS``,
``6*NUM_BANKS``, ``NUM_BANKS`` and ``PHASE_BITS`` (log2 of ``NUM_SLICES``) in
general.

9.2 Links inside the top
------------------------

The links between the slices and the top follow these rules:

- Ray in. The top sends a ray as beat 0 (ray bits [151:0]) and beat 1 ({4'b0,
  ray bits [299:152]}) in consecutive cycles, with ``rin_valid`` high for the
  chosen slice only. It sends only to a slice whose ``rin_ready`` is high, and
  starts no new ray into a slice within 4 cycles of its last beat to it. The
  300-bit ray is {id, root, tmax, tmin, invdir, origin} with origin in bits
  [95:0].
- Ray out. ``rout_data`` is {1'b0, status, leaf, t, hit, id} with id in bits
  [15:0]. The slice holds ``rout_valid`` and ``rout_data`` until it sees
  ``rout_grant`` and clears the register at the next edge. The top loads its
  ray-out register only when it is empty, so it grants at most every other
  cycle and never the same slice in the cycle after a grant.
- Request and grant. The slice can present a new request in each cycle. The
  top copies it into its request relay register at the next edge, and the
  banks arbitrate it in the cycle after. ``req_grant`` is high two cycles
  after the request was on ``req_*`` when it was granted, and the slice
  captures it and acts on it one cycle later. A queue whose head was
  presented is not presented again until its grant is known, so a queue or
  the prefetch queue is presented at most every fourth cycle. A request that
  was not granted stays at the head of its queue and is presented again only
  in a cycle in which the phase names its bank.
- Line return. In the cycle after ``req_grant`` reports a granted demand or
  woken read, ``lret_valid`` is high with its answer and slot, and
  ``lret_line`` carries the line when the answer is hit. A granted prefetch
  probe gets no line return.
- Wake. ``wake_valid[b]`` pulses once for each request of this slice that bank
  b answered parked, when its line is installed. Each bank wakes at most one
  slot of a slice per cycle.
- Phase. The top's counter rises by one every core cycle and wraps at
  ``NUM_SLICES``, and bank b gives priority to slice (b - counter) mod
  ``NUM_SLICES``. Slice s gets its own registered copy on ``phase``, equal to
  (s + counter + 3) mod ``NUM_SLICES`` in each cycle, and captures it in
  ``phase_seen``. In the next cycle ``phase_seen``, when it is below
  ``NUM_BANKS``, names the bank that gives the slice priority two cycles
  later, when the request loaded at the end of that cycle is arbitrated, and
  the slice presents that bank's queue first. When there is no named bank, or
  its queue is empty or waits for its grant, the slice presents the next queue
  that can be presented, counting upward from the bank it presented last, and
  a prefetch probe only when no queue can be presented. A queue whose head
  lost an arbitration can be presented only as the named queue.
