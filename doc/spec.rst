Kratie-CCU specification
========================

Kratie-CCU is the cluster-culling unit of one graphics cluster. The geometry
front end sends it instance descriptors, each naming the root of a cluster
hierarchy in the node staging buffer. Eight traversal tiles walk those
hierarchies, test every node against up to four view frusta and, for the main
camera (view 0), against a Hi-Z occlusion pyramid, and push the surviving leaf
clusters into two survivor queues that drain to the mesh-shader launcher.
Each tile starts one node test every eight cycles on its own phase, so the
unit starts one node test per cycle.

The unit is built in ASAP7 at 800 MHz (1.25 ns) as two levels: ``ccu_tile``,
hardened once and placed eight times, and the top ``kratie_ccu``, which holds
the ten SRAMs, the shared logic and the eight tile instances.

This document is the contract for the RTL, the reference model
(``model/ccu_model.py``) and both testbenches. The ports and registers are
tabulated in the interface document (Kratie-CCU interface), and the
integration notes cover clocks, views and floorplan for the chip team.

.. contents::
   :local:
   :depth: 1

Data formats
------------

All fields are little-endian bit ranges of the named word. Signed fields are
two's complement.

Descriptor (128 bits, ``gfe_data``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Bits [127:126] give the kind: ``2'b01`` is NODE_LOAD and ``2'b10`` is
INSTANCE. The kinds ``2'b00`` and ``2'b11`` are dropped and set
``ERROR.BAD_DESC``.

========= ========================= =====================================
bits      INSTANCE field            note
========= ========================= =====================================
[15:0]    ``tx``                    translation, signed
[31:16]   ``ty``                    translation, signed
[47:32]   ``tz``                    translation, signed
[50:48]   ``scale``                 power-of-two scale exponent, 0 to 7
[54:51]   ``view_mask``             views to test, bit v for view v
[64:55]   ``root``                  root node index, 0 to 1023
[80:65]   ``instance_id``           copied into every survivor
[125:81]  zero                      ignored
========= ========================= =====================================

========= ========================= =====================================
bits      NODE_LOAD field           note
========= ========================= =====================================
[39:0]    ``address``               L2 byte address, bits [4:0] ignored
[49:40]   ``first``                 first record index, bit 40 ignored
[57:50]   ``beats_minus_one``       256-bit beats to load, minus one
[125:58]  zero                      ignored
========= ========================= =====================================

A NODE_LOAD copies ``2 * (beats_minus_one + 1)`` records from L2 into the
staging buffer. Beat ``k`` holds records ``first + 2k`` (``rdata[127:0]``) and
``first + 2k + 1`` (``rdata[255:128]``). The load's half is ``first[9]``, and
the record index wraps inside that half, so a load never writes the other
half.

Node record (128 bits)
~~~~~~~~~~~~~~~~~~~~~~

========= ================= ==================================================
bits      field             note
========= ================= ==================================================
[15:0]    ``cx``            sphere centre, signed, object units
[31:16]   ``cy``            signed
[47:32]   ``cz``            signed
[63:48]   ``radius``        unsigned
[73:64]   ``first_child``   index of the first child record
[76:74]   ``child_count``   0 for a leaf cluster; 5 to 7 are read as 4
[79:77]   ``flags``         ignored
[111:80]  ``cluster_id``    copied into the survivor
[127:112] reserved          ignored
========= ================= ==================================================

The children of a node are the records ``first_child`` to
``first_child + child_count - 1`` (indices taken modulo 1024).

Survivor record (64 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~

========= ================= ==================================================
bits      field             note
========= ================= ==================================================
[31:0]    ``cluster_id``    from the node record
[47:32]   ``instance_id``   from the INSTANCE descriptor
[51:48]   ``view_mask``     views in which the cluster survived
[54:52]   ``level``         depth of the node, root = 0
[62:55]   zero
[63]      ``valid``         1 in every record that the unit sends
========= ================= ==================================================

Hi-Z quad (64 bits)
~~~~~~~~~~~~~~~~~~~

A Hi-Z word is an aligned 2x2 quad of 16-bit max-depth texels: [15:0] is the
texel at (even x, even y), [31:16] (odd x, even y), [47:32] (even x, odd y)
and [63:48] (odd x, odd y). Larger values are farther away.

Context (48 bits)
~~~~~~~~~~~~~~~~~

A context is a run of up to four siblings that share their parent's masks.

========= ================= ==================================================
bits      field             note
========= ================= ==================================================
[9:0]     ``node``          index of the run's next node
[11:10]   ``left``          siblings after ``node`` (0 to 3)
[13:12]   ``slot``          tile instance slot
[17:14]   ``live``          views still alive
[41:18]   ``inside``        plane-inside mask, bit 6v+p for plane p of view v
[44:42]   ``depth``         level of ``node``, root = 0
[47:45]   ``flags``         reserved, written as zero
========= ================= ==================================================

Node test
---------

Every arithmetic step below is exact in integers, so the RTL and the model
agree bit for bit.

World sphere
~~~~~~~~~~~~

For a node of an instance with translation ``t`` and scale ``s``::

   W = (c << s) + t        (each axis, 24-bit signed)
   R = radius << s         (23-bit unsigned)

Frustum planes
~~~~~~~~~~~~~~

Each view ``v`` has six planes with a normal ``n`` (three signed 16-bit
integers) and an offset ``d`` (signed 32-bit), and one norm bound ``nb_v``
(unsigned 16-bit). Software chooses ``nb_v`` no smaller than the Euclidean
norm of every plane normal of view ``v``, and, for view 0, of every
projection row, so that one radius term per view is conservative::

   dist = n.x * W.x + n.y * W.y + n.z * W.z + d    (43-bit signed)
   rt_v = R * nb_v                                 (39-bit unsigned)

A plane of a live view whose bit is clear in ``inside`` is tested. The view
dies if ``dist < -rt_v`` for any tested plane. A tested plane with
``dist >= rt_v`` sets its ``inside`` bit, and the children skip it. Planes of
dead views are not tested, and their ``inside`` bits are left as they were.

Screen rectangle and Hi-Z lookup
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

View 0 has three projection rows, each a normal and an offset like a plane.
They give ``u``, ``v`` and ``w``, computed as ``dist`` above, where ``u / w``
and ``v / w`` are the pixel coordinates of a point at depth ``w``. With
``rt = rt_0``::

   zn = w - rt     zf = w + rt     (44-bit signed)

The lookup is made only when view 0 is still live after its planes,
``CTRL.HIZ_ENABLE`` is set and ``zn >= 1``. Otherwise view 0 is kept.

For a positive ``z``, ``e`` is the position of its leading one and ``m`` the
seven bits below it (``z`` shifted left first when ``e < 7``). Two 128-entry
tables bound the reciprocal::

   RCP_HI[m] = ceil(2^22 / (128 + m))      1/z <= RCP_HI[m] / 2^(e+15)
   RCP_LO[m] = floor(2^22 / (129 + m))     1/z >  RCP_LO[m] / 2^(e+15)

Each rectangle edge divides a numerator ``x`` by ``zn`` or ``zf``, picked so
that the edge moves outward:

=========== ================ =========================== ==========
edge        numerator ``x``  ``x < 0``                   ``x >= 0``
=========== ================ =========================== ==========
``x0, y0``  ``u - rt``       ``RCP_HI`` of ``zn``, floor ``RCP_LO`` of ``zf``, floor
``x1, y1``  ``u + rt``       ``RCP_LO`` of ``zf``, ceil  ``RCP_HI`` of ``zn``, ceil
=========== ================ =========================== ==========

(For ``x1`` and ``y1`` the column split is ``x <= 0`` against ``x > 0``; at
``x = 0`` both give 0.) ``y0`` and ``y1`` use ``v`` in place of ``u``. With
the chosen ``z``'s ``e`` and table value ``r``, and ``k = max(0, e - 13)``::

   xs   = floor(x / 2^k)  for x0, y0        ceil(x / 2^k)  for x1, y1
   xc   = clamp(xs, -2^27, 2^27 - 1)
   edge = floor(xc * r / 2^(e + 15 - k))    (ceil for x1, y1)

The clamp cannot move a result that lies on the screen, because
``z / 2^k < 2^14``. A clamp at +-2^26 gives the same edges for the same
reason, and the RTL uses that one bit less. Edges are then clamped to the screen, ``x`` to 0..3839
and ``y`` to 0..2159.

The pyramid has 64x64-pixel texels at level 0 and doubles per level. The
lookup takes the lowest level ``L`` (0 to 6) at which the rectangle lies in
one quad, that is ``x0 >> (7+L) == x1 >> (7+L)`` and likewise for ``y``.
Level 5 always qualifies, because its quads span 4,096 pixels, so level 6
(address 702) is never read. The quad address is::

   addr = BASE[L] + qy * QW[L] + qx      qx = x0 >> (7+L), qy = y0 >> (7+L)

===== ===== ===== =====
L     QW    QH    BASE
===== ===== ===== =====
0     30    17    0
1     15    9     510
2     8     5     645
3     4     3     685
4     2     2     697
5     1     1     701
6     1     1     702
===== ===== ===== =====

The 703 quads use addresses 0 to 702 of the 1,024 Hi-Z words. The texels
covered are those whose column bit ``(x >> (6+L)) & 1`` lies between that of
``x0`` and ``x1``, and likewise for rows. ``tmax`` is the largest covered
texel. With ``dn = min(zn >> CTRL.DEPTH_SHIFT, 65535)``, view 0 dies if
``dn > tmax``. This is conservative because each texel holds the farthest
depth drawn in it.

Decision
~~~~~~~~

With ``live'`` the live mask after the planes and the Hi-Z test:

1. ``live' == 0``: the node is culled.
2. ``child_count == 0``: a survivor is sent with ``view_mask = live'``.
3. ``depth == 5``: the children are dropped, ``ERROR.CHILD_DROP`` is set and
   the instance id is recorded.
4. A child index outside the root's half (bit 9 differs, or the run wraps past
   the end of the half): the children are dropped and the error is recorded
   as in 3.
5. Otherwise the children are written as one run with ``live'``, the new
   ``inside`` mask and ``depth + 1``.

Rule 3 bounds every walk, so a record that names its own ancestor as a child
ends after six levels with the error set (design review R7).

Tile
----

Pipeline
~~~~~~~~

Tile ``t`` starts a test only in cycles where ``phase == t``. ``phase`` is a
three-bit count that every tile clears in the same cycle, because the core
reset reaches the tiles through equal pipelines. The top needs no phase of its
own, because it routes each answer by the request that it came with.

========== ================================================================
cycle      stage
========== ================================================================
0          pick, read port 0, ``nrq_`` flop
1          shortened run written back through port 0 (head fields only)
5          ``nrs_`` flop
6          world sphere, record fields into the result buffer, radius
           terms from one shared multiplier (views 0 to 3 ready at edges 7
           to 10)
7 to 16    plane lanes, each a pipeline of operand select and Booth digits,
           carry-save tree, add and compare. Lanes 1 to 3 evaluate their
           projection row first (``u``, ``v``, ``w`` ready at edge 9) and
           then their six planes. Lane 0 evaluates its planes in cycles 10
           to 15.
10 to 16   near and far depths, leading ones, reciprocal tables, then two
           edge units (rounding down and up) for ``x`` and then ``y``
16         read ports 1 and 2, live and inside masks
17         masks combined, level, quad address and covered texels,
           ``hrq_`` flop, masks into the result buffer
22         ``hrs_`` flop, read port 3
23         result flop: each covered texel against the near depth
24         decision, child run into write port 1, survivor into the
           compaction buffer, and the next pick in the same cycle
========== ================================================================

No lane does more than seven evaluations per test. Three tests are in flight
in a busy tile. The result buffer (three entries) keeps each test's cluster
id, first child and child count from cycle 6 and its new masks from cycle 17
until the decision (design review R3). Only a Hi-Z answer held in the
``hrs_`` flop at cycle 22 is used. Otherwise view 0 is kept.

The tile registers its ``rst_n`` input, so its phase count and its internal
reset run one cycle behind the port. Only the ``cfg_`` input flop is reset
from the port itself, so a plane write in the first cycle after reset is
kept. The node request of tile ``t`` therefore leaves at cycles
``8n + t + 2`` counted from the first cycle in which the port ``rst_n`` is
high, which is cycle 0.

Register file
~~~~~~~~~~~~~

``ccu_ctx_rf`` holds ``CTX_ENTRIES`` contexts (24 to 40 accepted, 32 as built)
in standard-cell flops, with four read ports and two write ports. Each read port
returns, in the cycle of its address, the value that a write port writes to
the same entry in that cycle, with write port 1 taking precedence over write
port 0. A read and its bypass reach the reading unit's input flops in the same
cycle.

=========== ==================================================================
port        use
=========== ==================================================================
write 0     root contexts from ``ctx_``; the shortened run after an issue
write 1     child runs at decisions
read 0      issue
read 1      live and inside masks for the plane lanes
read 2      live mask for the Hi-Z request
read 3      decision
=========== ==================================================================

An issue that takes the run's last sibling leaves the entry reserved for the
test. Any other issue shortens the run in place and reserves a free entry.
A decision writes the child run into the test's reserved entry, or frees it
when nothing is written; a freed entry counts as free for the pick in the
same cycle, and an oldest instance that ends there hands over its priority in
that cycle. Root contexts use write port 0 in cycles 1 to 6 of a slot
(cycle 1 only when there is no write-back), and a root waits in the input
register, with ``ctx_ready`` low, until the admission rule allows it.

Each read port returns only the fields that its unit uses. With the schedule
above, reads 1 to 3 never meet a same-cycle write, so every bypass hit is on
read 0. ``sts_bypass_hits`` is reported one cycle after the reads.

The newest run is found by a 16-bit creation stamp per run, compared modulo
2^16. Six-level walks keep two live stamps far closer than 2^15. Entries are thus consumed only at root admission and
at an issue that reserves a new entry.

In the routed tile of run 26 the file is 7,292 cells. Synthesis flattens the tile, so only the storage flops and
clock gates keep the ``u_ctx_rf`` name, and ``make regfile-report`` finds
the rest in the netlist. It follows the storage flops' outputs forward
through logic to the read outputs (``rd_data``, ``rd_bypass``) or to the
reading units' input flops (the plane test's mask flops ``inside_q`` and
``live_q``, the issue flops). From
every cell found it then goes back through logic to the write and read
ports, and takes a cell only when all its loads are in the file. A net that
keeps an RTL name from outside the file (``rd_data``, ``wr1_data``,
``issue_entry``) ends the trace.

=================================================== =======
part                                                cells
=================================================== =======
storage flops (45 stored bits x 32 entries)         1,440
clock gates                                         64
buffers of the gated clocks                         374
read and bypass paths                               1,564
write data, write and read decode, bypass compare   3,850
total                                               7,292
=================================================== =======

Left out are 53 cells whose outputs also reach the scheduler, the result
buffer or the survivor compaction (buffers and a few enable gates), and the
1,143 hold buffers on the scan path between the file's flops. Without its
clock buffers the file is 6,918 cells, close to the 7,373 of the first
synthesis, which kept the hierarchy.

The cells cover 1,132 um2. Their box runs from (56.05, 4.05) to
(109.57, 68.58) um of the tile, 53.51 x 64.53 um or 20% of the tile. In the
top the box is at:

====== ====== ======================== ===================================
tile   orient origin (um)              register file box (um)
====== ====== ======================== ===================================
0      R0     (2.160, 409.050)         (58.21, 413.10) to (111.73, 477.63)
1      R0     (137.376, 409.050)       (193.43, 413.10) to (246.94, 477.63)
2      R0     (272.448, 409.050)       (328.50, 413.10) to (382.01, 477.63)
3      R0     (407.664, 409.050)       (463.72, 413.10) to (517.23, 477.63)
4      MX     (2.160, 2.160)           (58.21, 70.69) to (111.73, 135.22)
5      MX     (137.376, 2.160)         (193.43, 70.69) to (246.94, 135.22)
6      MX     (272.448, 2.160)         (328.50, 70.69) to (382.01, 135.22)
7      MX     (407.664, 2.160)         (463.72, 70.69) to (517.23, 135.22)
====== ====== ======================== ===================================

The placer puts the four plane lanes (18,314 cells) west of the file, so
only 448 lane cells are in the file's box (run 26). Trimmed by 2% of their
cells on each side, the lanes span (17.3, 18.8) to (65.8, 132.7) um and meet
the file's box in a strip 9.7 um wide. Global route has no overflow. Per
gcell we take the busier direction's usage over its capacity. The router
counts its 25% derating and the blockages as used, so an empty gcell reads
about 25%:

=================== ====== =============== =====================
region              mean   90th percentile gcells at 80% or more
=================== ====== =============== =====================
tile                56%    72%             3.6%
register file box   63%    78%             7.2%
lanes, trimmed      55%    69%             1.7%
strip of both       57%    71%             2.8%
=================== ====== =============== =====================

Congestion is thus highest in the file's own box, and the lanes sit beside
it rather than under it.
``make regfile-picture`` draws both on the congestion map
(``runs/ccu_tile_regfile.png``). The file's cells are drawn where the final
database has them, the other cells and the congestion come from the global
route database. In the picture the file is red and the lanes blue, the
black box is the file's and the purple one the lanes'. The congestion map
averages 4 x 4 gcells, in steps of 10% from dark blue (under 50%) through
green and yellow to red (90% or more).

Scheduling and admission
~~~~~~~~~~~~~~~~~~~~~~~~

The pick takes the newest run first. Runs written in the current cycle take
part, so a child run is often issued in the cycle of its decision through the
bypass, and it is counted as a bypass hit.

One walk of a six-level hierarchy, with three tests in flight and newest-first
order inside the instance, holds at most ``G = 16`` entries. On a full
four-child tree the peak is reached with one level-1 run, three runs at each
of levels 2 to 5 (one from each parent in flight) and three reserved
entries. When instances share a tile the runs of one instance can stack out of
level order (a level-4 run above a level-5 run, or four runs on one level),
so a per-level count proves nothing there. The bound comes from an
exhaustive search in the occupancy model instead. Inside an instance the
pick always takes the newest run, and a slot in which the instance does not
issue (another instance won the pick, the sharing rules held it back, or the
launcher stalled the tile) only shifts its timing. One walk in which any slot
may pass without an issue therefore covers every instance in every mix. Over
every tree of up to six levels and up to four children a node, with culled
nodes and dropped children as leaves, and every pattern of such slots, the
most entries a walk holds is exactly 16. It is reached with an issue in
every slot, by the full tree and by a 29-node tree whose root has four
children, three of which head a chain of two-child nodes (one child a leaf)
down to the sixth level. With ``G = 15`` the search fails on that tree.

Sharing the file between instances needs more than a count of free entries
(design review S1). The tile therefore orders its instances by age and keeps
the oldest one's growth covered.

An instance is *draining* when it has no run above the sixth level and no test
in flight above the fifth. While it drains it writes no run above the sixth
level, at most one sixth-level run for each fifth-level test in flight
(``near``), and that run goes into the test's own entry. Each issue takes at
most one entry, which its decision returns, and at most three tests are in
flight. A draining instance therefore never holds more than
``runs + near + 3`` entries, and that bound never rises. Its need is

* ``min(C - held, 3 + near - reserved)`` while it drains, with
  ``reserved = held - runs``;
* ``C - held`` otherwise.

``C`` is the instance's reserve. It is ``G``, except that with fewer than
``2G`` entries it is cut while the instance is the oldest. Depths here count from the root at 0, as the
survivor record's ``level`` field does. Once an instance has no run of depth
0 or 1 and no root test in flight, it never writes a run shallower than depth
2 again, and it has never been seen to hold more than its runs plus 15
entries. Once it also has no run of depth 2 and no depth-1 test in flight,
the figure is its runs plus 12, and once it also has no run of depth 3 and
no depth-2 test in flight, its runs plus 9. The scheduler counts that work
for each instance as it counts the draining work, and while the instance is
the oldest it keeps the smallest bound seen as ``C``, so ``C`` never rises.

The figures 15 and 12 are measured: the occupancy model checks at every step
that no oldest instance holds more than its ``C``, and a search over 24,047
start states found 15 and 12 exactly as the worst cases. The figure 9 is
searched. The model walks every start with no run or one run on depths 4
and 5 and any tests in flight at depth 3 or deeper, which covers every
state with no work left above depth 4 and more. A deeper stack adds
nothing: the bottom run is not touched while any run lies above it, so until
then it adds one entry to what is held and one to the runs, and once it is
the newest run again the walk is at a start with one run and some tests in
flight, which the search covers. The same search from every start with two
runs, about five minutes and not part of the model check, also finds 9. The worst
start is three depth-3 tests in flight and no run, for example at the end
of a depth-3 run of three nodes whose children head full subtrees. There
the walk reaches 9 entries, and with the figure set to 8 the model's check
fails.

The cut matters at 24 entries, where the younger instances share only
``24 - G = 8`` entries. On a full tree the oldest issues the last sibling of
a depth-1, depth-2 or depth-3 run with nothing else left, and then waits
three slots for that test's children. With the full reserve the younger
instances had filled their 8 entries by then, none had a last sibling on top,
and 1, 2 and 2 slots went idle at those points in the tile bench's four-tree
run. When trees keep arriving, so that a root is always waiting, the same
wait came at the end of a depth-4 run (design review U1). With all three
cuts the entries bench loses no slot at 24 entries, on the four-tree run and
on streams of trees with roots 600 or 790 slots apart or all there from the
start (on streams, over the slots in which an arrived root waits to be
dealt).

At 32 and 40 entries the cut is not built. Built at every size it ended the
losses of the tree streams at 32 entries too (design review U2), but the
top bench's admission run then measured 997 tests per 1,000 cycles (7,000
tests in 7,016 cycles), and the occupancy model lost 40 slots on that case
against 24 without the cut. The cut changes only the second oldest's
take, which may then use entries that the full reserve kept free, and the
waits that follow on that case were not traced. So
streams of full trees at 32 entries still lose 5 of 4,360 slots with roots
790 slots apart and 5 with all twelve roots there from the start, and the
miss is listed as open. At 40 entries no run loses a slot.

The rules for taking an entry (a root, or an issue that reserves one) are:

* The oldest instance may take an entry while ``free >= 1``.
* The second oldest may take one while ``free - 1 >= need(oldest)``.
* Every other instance, and every root admission, keeps the full rule
  ``free - 1 >= G - held(oldest)``. An issue of a last sibling takes no
  entry and is always allowed.

Two invariants then hold at every cycle: ``free >= need(oldest)``, and
``free + held(oldest) + held(second) >= G``. An entry that the oldest takes
lowers its need by one and one that it returns raises it by one, and
otherwise its need only falls, also when it starts to drain or its reserve is
cut. Takes by the
second oldest keep the first invariant by their rule and leave the second
unchanged, and takes by the others meet the full rule, which implies both.
When the oldest instance ends, ``held(oldest) = 0``, so the second invariant
gives ``free >= G - held(second)``, the full cover for the new oldest. The
oldest can therefore always finish, and the file is never over-committed.
``G`` is the searched bound above.

A second search runs these rules as the scheduler evaluates them (the plan
before the decision, the counts of an issue one cycle late) over every path
with up to two instances in a 24-entry file, with launcher back-pressure in
any slot and roots admitted whenever the rule allows. Each instance is
reduced to its counts of runs and tests in flight and the kind of its newest
run, and a path is followed only while every instance's reduced state is one
that some walk reaches. No path over-commits the file, breaks either
invariant or leaves runs that nothing can issue (1,452,091 states), and the
file fills to all 24 entries. The search follows the rules without the
reserve cut, so it covers them as they stood before the cut. The cut only
lowers the oldest's need, which the invariants above allow. Three and four
instances rest on the invariants alone.

Each instance offers only its newest run, which keeps the order inside an
instance strictly newest-first and so keeps the bound ``G``. The pick takes
the oldest instance's offer when it is issuable. Otherwise, while the oldest
holds no run and has only sixth-level tests in flight (a narrower condition
than draining above), a root that has not been tested yet in an instance
behind the second oldest goes first among the younger offers, and in every
other case the newest issuable offer wins. The root rule closes the gap at hand-over: the
newest-first pick had left the youngest instance's root untested, so when it
became the oldest the tile waited on that root's test. A run is not issuable
while the compaction buffer has no room for its survivor (occupancy plus tests
in flight must stay under four), which is how launcher back-pressure stops the
tile without breaking the fixed pipeline.

The scheduler keeps two counts for each instance, one of runs above the sixth
level plus tests in flight above the fifth, and one of fifth-level tests in
flight. They are updated one cycle after the issue from the depth field that
read port 0 returns with the issued run, and every decision that uses them is
registered in the plan cycle.

The tile reports ``sts_headroom = free - (G - held(oldest))`` (``free`` with
no instance), saturated to 0..63, and asserts ``ctx_ready`` when an instance
slot is free and the headroom is at least one, or at least ``G`` with no
instance. With 24 entries a tile holds one instance covered for its worst
case and up to three more at one entry each, so roots culled at the root still
flow at the full rate.

The occupancy model, fed a stream of full six-level trees across eight tiles,
gives exactly 1,000 tests per 1,000 cycles at 24, 32 and 40 entries, with no
instance above 16 entries, no oldest instance above its ``C`` and neither
invariant broken. The tile bench loses no slot in its steady window with four
full trees at 24, 32 and 40 entries. We build 32 entries. At 24 the tile would
still be more than twice the planned 26,000 cells (see the sizes below), so
fewer entries cannot bring it near the plan.

Instances
~~~~~~~~~

The tile has four instance slots. A slot is freed, and ``sts_done_valid``
pulses with the root's half, once the instance has no run, no reserved entry
and no test in flight.

Survivors
~~~~~~~~~

Survivor records go through a four-entry compaction buffer to ``srv_``. The
port runs on credits: the tile holds two credits after reset, spends one per
record and gets one back in each cycle in which ``srv_credit`` is high.

Top
---

Descriptor queue and staging halves
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The feeder keeps, for each half, the number of instances dealt and not done,
one pending NODE_LOAD register and a flag for a load in progress. The head of
the descriptor queue is handled in order:

* INSTANCE of half ``h``: waits while half ``h`` has a load pending or in
  progress, then waits for a tile with ``ctx_ready``. It goes to the ready
  tile with the largest headroom (the lowest tile number on a tie). A tile
  that was dealt a root is not dealt another for eight cycles, which covers
  its status round trip.
* NODE_LOAD of half ``h``: waits while half ``h`` has a load pending or in
  progress (design review S2). Otherwise, if half ``h`` has instances in
  the tiles, it is parked in the pending register and the queue goes on.
  Otherwise the load starts.
* A pending load starts once its half has no instance left.

Every NODE_LOAD passes through its half's pending register, even when its
half is free, and pending loads of the two halves start in turn. The AXI
master runs one load at a time, so a second ready load waits. The queue holds
four descriptors, the one in the input register included. Software
double-buffers by alternating halves (design review R4). While ``CTRL.RUN``
is clear the queue deals no instance and neither parks nor starts a load,
but it still accepts descriptors while it has room. A load in progress and
the instances already dealt run to their end.

AXI reads
~~~~~~~~~

A load is split into INCR bursts (``arsize`` 5, ``arburst`` INCR) of up to 16
beats that never cross a 4 KB boundary, with ``arid`` 0, so the data returns
in order. A load's bursts are issued in address order, each starting where
the last ended. Up to four bursts are outstanding. ``axi_arvalid`` leaves
from a flop and drops for one cycle after each handshake, so no burst can be
taken twice. Each beat writes two staging banks. A beat waits in a one-entry
register, so ``axi_rready`` drops for a cycle after each beat and the fill
runs at up to one beat every two cycles (one record per cycle). A beat with an error response is not written and sets
``ERROR.AXI_RESP``. A beat waits, with ``axi_rready`` low, for a cycle in
which neither of its banks is read by a tile.

Hi-Z buffer
~~~~~~~~~~~

``dpu_addr`` selects bank ``addr[1:0]`` and word ``addr[9:2]``. A depth-unit
write waits in a one-entry buffer, with ``dpu_ready`` low, until a cycle in
which its bank is not read. ``dpu_ready`` also drops for a cycle after each
accepted write, so writes arrive at most every other cycle. A lookup reads either the old or the new quad when
a write to the same word is waiting, so the depth unit is expected to finish
the pyramid before the instances that use it. ``STATUS.DPU_BUSY`` shows a
waiting write.

Survivor queues and launcher
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Tiles 0 to 3 (the north row) feed queue 0 and tiles 4 to 7 feed queue 1. Each
queue is one single-ported 256x64 SRAM that is written and read in alternate
cycles, which carries the 0.5 survivors per cycle that a row can make. A
launcher beat carries a record of queue 0 in ``lch_data[63:0]`` and one of
queue 1 in ``lch_data[127:64]``; a half with no record is all zero, so its
valid bit is clear. Every beat carries at least one record. The order of
records is free.

The launcher credit counter holds eight credits after power-on. It is spent
only when a beat leaves with ``lch_valid`` and grows by one in each cycle in
which ``lch_credit`` is high. Queue reads are gated by
``credits - reads_in_flight``, where the in-flight count is cleared by the
core reset, so a read that a reset cancels returns its credit (design review
S3).

Clocks and resets
-----------------

``clk`` (1.25 ns) clocks everything but the APB slave's bus side, which runs
on ``pclk`` (10 ns, asynchronous). In the ``shift`` mode both clocks run at
10 ns with ``scan_en`` high.

Each reset input goes through a two-flop synchronizer in every domain that
reads it and then acts synchronously. No flop has an asynchronous set or reset.

=================== ============ ==================================================
reset               min. length  effect
=================== ============ ==================================================
``rst_n`` alone     32 ``clk``   Clears the core. ``gfe_ready``, ``dpu_ready`` and
                                 ``lch_valid`` are low and APB accesses to core
                                 registers end with ``apb_pslverr`` until the core
                                 leaves reset. Descriptors in the queue, the walks,
                                 survivors not yet sent and a depth write still
                                 waiting for its bank are dropped. The SRAMs keep
                                 their contents, and a load cut off by the reset
                                 leaves its half partly written. A pending AR
                                 handshake completes, ``axi_rready`` stays high and
                                 R beats are dropped until the fabric has taken
                                 the pending AR and every burst that it has taken
                                 has returned its last beat, or until the fabric's
                                 reset has cleared them. The core leaves reset only
                                 then. Launcher credits returned meanwhile are
                                 counted.
``presetn`` alone   4 ``pclk``   Clears the APB side. An access in progress is
                                 abandoned; the core side finishes or drops its half
                                 of the handshake and takes no register action twice.
``axi_aresetn``     5 ``clk``    The fabric's reset. Clears the AXI master's request
                                 and its count of bursts outstanding. ``axi_arvalid``
                                 is low from the third ``clk`` edge at which
                                 ``axi_aresetn`` is low (the fourth if the
                                 synchronizer resolves late), and no request is
                                 made before the third edge after it is high
                                 again. It may fall only while ``rst_n`` is low, or
                                 in the same cycle as ``rst_n``.
power-on            as above     All three resets, each for at least its own
                                 minimum length, with ``rst_n`` and ``presetn``
                                 released within 4 ``clk`` cycles of each other. At
                                 power-up all three are low from the time ``clk``
                                 starts. The launcher must be in reset while both
                                 of the unit's resets are low, and leave it no
                                 earlier. At the fourth ``clk`` edge after the
                                 later of the two is high at its port, the
                                 launcher credits are set to eight.
=================== ============ ==================================================

The plane and view registers have no reset. They keep their values over
every reset, and after a power-on they hold nothing until written.

``rst_n`` reaches the core through the two synchronizer flops and a reset
register, so a descriptor, a depth write, an AR or a launcher beat can still
pass at each of the first four ``clk`` edges after ``rst_n`` falls. What such
a transfer brings is dropped with the rest. 32 ``clk`` cycles are 40 ns, four
``pclk`` cycles, so a core reset is also seen on the APB side. The core
reset reaches the tiles through a two-stage pipeline, equal for every tile.

The unit tells a power-on from two resets that overlap by the way they end,
because at power-up no flop holds a known value, so nothing can record which
reset began first. ``presetn`` also passes a two-flop synchronizer in the
``clk`` domain, and a power-on is decided when that copy and the core's copy
of ``rst_n`` rise at most 5 cycles apart. Each synchronizer can move a rise by
one cycle, so resets released within 4 ``clk`` cycles at the ports are always
a power-on, and resets released 7 or more cycles apart never are. These act
as two resets alone, each as its own row says, in whichever order they began.
Unless the launcher is reset with the unit, ``rst_n`` and ``presetn`` must
therefore be released at least 7 ``clk`` cycles apart. For example, with
``rst_n`` low from cycle 0 to 250 and ``presetn`` low from cycle 40 to 80, the
core drains the bursts that it had open and the credit count is kept.

The core leaves reset at the 12th ``clk`` edge after ``rst_n`` is high at its
port (the 13th if the synchronizer resolves late), so that a power-on whose
``presetn`` ends last is decided first. While an AR is pending or a burst is
open it leaves later, within 16 ``clk`` cycles after the drain's last beat.

The AXI read port has a reset of its own, ``axi_aresetn``, which is the
ARESETn of the fabric's read interface. It passes a two-flop synchronizer in
``clk``, and while that copy is low the AXI master holds ARVALID low, makes no
request and clears its count of bursts outstanding, because a fabric in reset
forgets every burst that it has taken. A request still pending when the
fabric's reset begins is withdrawn, which AXI allows only then. No other reset
touches the AR channel, so through a core reset, an APB reset or any overlap
of the two, a pending request keeps ARVALID, its address and its length until
ARREADY. For example, with ``rst_n`` low from cycle 0 to 220, ``presetn`` low
from cycle 40 to 80 and the fabric holding ARREADY low until cycle 120,
ARVALID stays high until the handshake at cycle 120, and the core takes that
burst's 16 beats and leaves reset after the last one.

``axi_aresetn`` may fall only while ``rst_n`` is low. If it fell while the
core ran a load, the beats of the bursts that the fabric had taken would
never come, and the load would end only with the next core reset. It may
rise before or after ``rst_n``. A load that starts while the fabric is still
in reset waits for it without a request. Within a core reset, the drain ends
as soon as the fabric's reset has cleared the request and the count of
bursts outstanding. The minimum of 5 cycles makes ``axi_arvalid`` low at one
or more edges of the fabric's reset in every synchronizer phase. At
power-up the request register holds any value until the third edge of the
fabric's reset, so ``axi_aresetn`` must be low from the time ``clk`` starts.

Clock gates are ``ICGx1`` behind ``ccu_clock_gate`` with the test enable on
``scan_en``. Scan is full: the tile has four chains and the top has 36
(``scan_in[4t+j]`` runs through chain ``j`` of tile ``t``, chains 32 to 34
hold the top's core flops and chain 35 its ``pclk`` flops). Chains stay in
one clock and hold at most 2,000 flops.

Clock trees
~~~~~~~~~~~

The tile's tree is built by the tool from strong LVT buffers on M4 and up.
Its insertion delay, which the tile's timing views give as the clock pin's
``max_clock_tree_path``, is about 260 ps at the slow corner.

The top's tree is built in three parts so that flops on both sides of a tile
boundary see the same edge. A root buffer beside the ``clk`` port feeds the
register tree, and the tile pins' tree hangs from the port beside it. The
register tree is built by the tool without its gate insertion model, with
the SRAM and tile clock pins off the net. Its sinks are then grouped by
clock gate, or by leaf buffer where no gate lies on the way, and every group
below a target is brought up to it by delay buffers in front of its gate, or
in front of its own flops where it has no gate. The target is the later of
the groups' 95th percentile and the tile pins' arrival plus the tile's own
insertion, so that the few latest groups stay where the tool put them and
the rest are not padded up to them. A group above the target that holds
port registers gets a driver of its own, fed from the nearest tree buffer
early enough for the wire between them. The eight tile pins hang on an
H-tree of their own along the spine's centre line (root, pair, column, and a
driver beside each pin), which gives every pin the same wire and buffers.
That tree must arrive earlier than the registers by the tile's insertion
delay, so whichever side is early is delayed: the register tree at its root
buffer, or each tile pin alone. Each SRAM gets a driver from the nearest
tree buffer that is early enough, and delay buffers up to 40 ps before the
registers' arrival, since an SRAM's clock-to-output is far longer than its
hold.

The groups are balanced on placement estimates, so the tree is checked
again once routed and extracted, and mended there by an ECO of the clock
nets that runs before the routed hold repair, at the slow corner with the
OCV derate:

- The port registers are balanced on the mean arrival of all the clock's
  flops, since the port budgets count from the register nearest that mean.
  A port register more than 25 ps after it gets a branch buffer of its own,
  fed from the buffer up its own path (never across a clock gate) whose
  branch lands nearest the mean, counting 20 ps for the buffer and 0.6 ps/um
  for the wire to the register, and placed beside that buffer. One more
  than 27 ps before the mean gets a delay buffer beside it. The port
  registers include the first stages of the ``rst_n``, ``presetn`` and
  ``axi_aresetn`` synchronizers, since sign-off measures them too.
- Flops more than 78 ps before the latest flop get a delay buffer on their
  own leaf net, so that the flops' spread stays within 80 ps where only the
  early side can move; the latest flops sit behind a gate's own tree, far
  from the root. This is skipped if more than 5% of the flops would move.
- A register or clock-gate pin whose edge is slower than 50 ps moves to a
  copy of its net's driver, placed among the slow pins and fed from the
  driver's own input, so that it keeps its arrival.

The route clean-up repeats the last rule on the ECO's own wires.

The scan chains are stitched again once the tree is built, in the tree's
order: the flops of one leaf net in a row, and the branches of each net
taken nearest first, so that consecutive flops share a clock edge wherever
possible. Scan ports, chain count, each chain's clock and the balance of
lengths stay.

What the port budgets need of the port registers follows from the port
paths. A register that sits d ps before the mean takes d ps from the setup
of its input paths and from the hold of its output paths, and a late one
takes d ps from the other two. Sign-off times every port path with its
register's real arrival, so a budget holds for every register whose own
port paths keep positive slack, and the offset that a register can take is
that slack. In run 26 the tightest port paths kept 74.6 ps of setup at SS
(``lch_credit`` into ``u_survivor.credit_returned_reg``) and 13.4 ps of hold
at FF (``apb_pwrite`` into ``u_apb_slave.write_reg``) at sign-off, so no
offset broke a budget. The register furthest from the mean was
``u_axi.axi_araddr_reg[3]``, 47.2 ps late at SS, which launches an AXI
address output. A late output register takes its offset from the output's
setup, and no output kept less than 176.9 ps of setup at SS (run 23: the
feeder's arrival registers, up to 31.0 ps early, whose input paths kept at
least 301.3 ps of setup). In run 35, the build of release 1.2, every port
register sat within 27.4 ps of the mean at SS, and the tightest port paths
kept 79.3 ps of setup at SS and 2.2 ps of hold at SS (``gfe_data`` into the
feeder's arrival registers). The 30 ps is therefore a target of the
clock ECO, not a bound that the budgets need, and sign-off's own check holds every offset
within 62.5 ps.

APB registers
-------------

An access to a core register, and a plane write, crosses to the core by a
request and acknowledge handshake and takes at least three ``pclk`` cycles.
The APB side answers the rest in two: an unlisted address, a plane-block
read, and any access made while the core is in reset. Reads of core
registers return a snapshot taken in the core. The register map, with the
response to each address, is given in the interface document.

Plane and view registers can be written only while ``CTRL.RUN`` is clear and
``STATUS.IDLE`` is set; a write at any other time ends with ``apb_pslverr``
and changes nothing. They are write-only and read as zero, and they have no
reset (see Clocks and resets).

An error that arrives in the cycle of its clear stays set and loads
``ERROR_INSTANCE`` again. When several tiles drop children in one cycle, the
lowest tile's instance is recorded. Writes to read-only registers are ignored
without an error.

Performance counters count while ``PERF_CTRL.ENABLE`` is set, and
``PERF_CTRL.CLEAR`` clears them all in one cycle. A write with both CLEAR
and ENABLE makes them count on from zero.

======================== ==========================================================
counter                  counts
======================== ==========================================================
``PERF_CYCLES``          ``clk`` cycles
``PERF_NODE_TESTS``      node tests started, all tiles
``PERF_HIZ_RT_MAX``      largest Hi-Z round trip seen, ``hrq_`` flop to result flop
``PERF_BYPASS_HITS``     register-file reads served by a same-cycle write
``PERF_SURVIVORS``       survivor records written to the queues
``PERF_INSTANCES``       instances finished
======================== ==========================================================

Sizes and margins
-----------------

The RTL is frozen at the tile scheduler's draining reserve (the commit that
adds this paragraph). Later RTL changes need a reason from a report, a review
or a failing test.

The tile synthesizes to about 56,200 cells at 32 entries. The plane lanes
(about 22,100 cells with their products) and the screen-rectangle unit
(about 10,400) are most of it, so the planned 26,000 cells were short, and 24
entries would save only about 1,800 cells.

The outline followed from 52% utilization of the netlist that was placed at
RTL freeze, with scan flops in, before the clock tree and repair:

========================= ===================== =========================
figure                    ``ccu_tile``          ``kratie_ccu``
========================= ===================== =========================
instance area             8,395.5 um2           150,070 um2 (tiles and
                                                SRAMs at LEF size)
core area at 52%          16,145 um2            288,596 um2
core width x height       121.176 x 133.110 um  530.712 x 544.050 um
core area, on the grid    16,130 um2            288,734 um2
margin to the die edge    2.0 um                2.16 um
die width x height        125.176 x 137.110 um  535.032 x 548.370 um
die area                  17,163 um2            293,395 um2
========================= ===================== =========================

The tile's core is as wide as it must be for an aspect of 1.1 and is snapped
to the placement grid (0.054 um across, 0.27 um rows). Its south edge, 125 um
long, carries all 470 or so signal pins on M3 and M5, at about 0.5 um per pin
on each layer. The clock tree and hold repair add about 10% of cells, so the
routed tile stands at 57% of its core.

The top's width is four tiles and three 10 um channels, 4 x 125.176 + 3 x 10
= 530.7 um of core, and the spine takes the height that 52% leaves:
544.05 - 2 x 137.11 = 269.8 um, far more than the 84 um of a staging SRAM.
These outlines are the goal for ``die_area_um2`` from here on. Each level's
setup gives its core as the frozen size, and the top's floorplan stops if a
row of tiles no longer fills its width, so a change to the netlist moves the
utilization, not the outline.

The launcher budget leaves 1.25 - 0.8125 - 0.037 = 0.40 ns from the queue
output flops to the north pins. The queue output flops therefore sit at the
centre of the spine's north side, under the centre channel of the north row,
about 140 um from the pins.

Each tile port is timed with 60% of the period outside the tile in
``func``. The top's side of a tile boundary path holds a flop, the spine bus
and a buffer, so it gets 750 ps, and the tile keeps
1.25 - 0.75 - 0.037 = 0.463 ns from its pin to its port flop, about three
times what a buffer and 30 um of wire take.

Each tile output leaves from a BUFx4f placed at its pin and is timed with a
32 fF load. That is the top's longest boundary net rounded up: in run 22,
``sts_err_instance[14]`` of tile 5 runs 118 um to its first load, with
29.5 fF of wire at the slow corner. The tile's views limit every output pin
to the same 32 fF, so the top buffers any longer net. Run 22 still had the
port buffers where global placement left them, up to 68 um inside the tile,
and a BUFx2 there drove both that wire and 113 um of the top's. The views
do not model the tile's part of the wire, so flat timing read the load at
the far end 8 ps over the 320 ps slew limit while the top's own timing had
passed it.
