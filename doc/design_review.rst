Kratie-CCU design review
========================

The plan was read against the requirements by engineers who had no part in
it, working concrete cases through it. A second reading of the plan added
cases S1 to S3. Each row gives the failing case, its severity, the fix now in
the specification, and the test or run that covers it. Bench runs are named
by their ``+test=`` argument. A third reading, of the reserve cut added to
the admission rule below ``2G`` entries, worked one and two full trees at 24
entries through the changed specification and added cases U1 to U4. A
fourth reading, of the third cut built at every size, worked one full tree
alone (peak 16, never above ``C``), two instances at 24 entries at the third
cut's two worst points (``C`` of 9 and 10, reached exactly, with both
invariants kept at every kind of step) and the cut at 32 and 40 entries, and
found no fault in the rules. The top bench then showed that the cut built at
32 entries costs slots in its admission run (U2), so it is built only below
``2G`` entries. It did not work four trees sharing a tile, and its own
search over every tree did not finish, so the figures 15 and 12 rest on the
occupancy model's check and 9 on its cut search. A fifth reading, of the
reset scheme after V1, worked a power-on from random starts with the resets
released in either order up to 4 cycles apart, core and APB resets
overlapping in each order with bursts open, close core resets, returned
credits and a pending AR through each, and the cycle counts against
synchronizers of unknown phase. It added V2 to V6. A sixth reading, of the
fabric's own reset that mends V2, worked a pending AR through each reset and
overlap with the fabric holding ARREADY, the fabric's reset at each phase of
a core reset's drain, a power-on with the fabric released before, with and
after the unit's resets, and the edge counts against synchronizers of either
phase. It added W1 to W3.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - 24 entries, four instances of full four-child trees. Reserving three
       entries per test leaves 22 waiting contexts, 2 free entries and
       nothing in flight by cycle 64, and the file locks up.
     - high
     - A context is a run of up to four siblings. Each test reserves one
       entry and the last sibling reuses its run's entry. A six-level walk
       holds at most 16 entries (specification, Scheduling and admission).
     - Tile bench run ``r1_full_trees`` at 32 entries, and the entries bench
       at 24, 32 and 40; the model's occupancy check. The four-tree run loses
       no slot at any of the three sizes since the draining reserve, the
       root-first pick and the reserve cut (specification, Scheduling and
       admission). With the third cut streams of trees lose none at 24 and
       40 entries, and still a few at 32 (U1, U2).
   * - R2
     - With four views, lane 0 had nine evaluations per test, so a tile
       could start a test only every 16 cycles and the unit made 500 tests
       per 1,000 cycles.
     - medium
     - Lanes 1 to 3 evaluate view 0's projection rows in cycle 12. No lane
       does more than seven evaluations.
     - Top bench ``workload`` with four views, figure
       ``node_tests_per_kcycle``.
   * - R3
     - The decision at cycle 24 needs the cluster id, child fields and new
       masks, which the node flop no longer holds, so children were retested
       in views that the parent had failed.
     - medium
     - A three-entry result buffer per tile, written at cycles 5 and 13 and
       read at 24.
     - Model comparison on scenes whose parents fail some views and lie
       fully inside some planes (top bench ``cull``, tile bench
       ``culling_a`` to ``culling_d``).
   * - R4
     - A NODE_LOAD parked behind a long instance of its half held 92
       instances of the other half for about 2,100 cycles.
     - medium
     - Each half has a pending load register, and instances of the other
       half keep flowing.
     - Top bench ``halves``: loads and instances interleaved in both halves.
   * - R5
     - A one-bit read epoch wrapped after two close core resets and took
       stale beats as records, and ``presetn`` alone cleared it in mid-load.
     - high
     - No epoch. The count of bursts outstanding is cleared only by the
       fabric's reset (V2), and the launcher credits only at the end of a
       power-on (V1). A core reset alone drains every burst that the fabric
       has taken.
     - Top bench ``core_reset`` (two close core resets with bursts
       outstanding), ``apb_reset`` (``presetn`` alone during a load) and
       ``power_on`` (both together).
   * - R6
     - A core reset dropped ``axi_arvalid`` before ``axi_arready``.
     - medium
     - A pending AR handshake completes through a core reset.
     - Top bench ``core_reset``: a core reset in each of 12 cycles of an AR
       handshake, with the bench's AXI protocol assertion.
   * - R7
     - A child run crossing into the other half read records of a half being
       loaded, and a record naming its ancestor walked for ever.
     - medium
     - Children outside the root's half or below the sixth level are dropped
       and ``ERROR.CHILD_DROP`` records the instance.
     - Top bench ``errors``: a half-crossing and a cyclic hierarchy.
   * - R8
     - With 0.36 to 0.45 ns of clock insertion the launcher pins seemed to be
       reached late.
     - medium, not a fault
     - Budgets count from the mean clock arrival. A port register's offset
       comes out of its own port paths' slack, which sign-off times with the
       real arrival (derived under Clock trees in the specification). The
       flow aims at 30 ps; run 26's worst was 47.2 ps late, on an AXI
       address output with at least 176.9 ps of setup to spare.
     - Sign-off checks ``sdc`` and ``clocks`` in mode ``func`` at every
       corner.
   * - R9
     - The plane-test estimate was short, putting the tile near 30,600
       cells at 32 entries against 26,000.
     - medium
     - One norm bound per view. The tile is counted at the first synthesis
       and ``CTX_ENTRIES`` is set within 24 to 40.
     - The first synthesis run record.
   * - S1
     - 24 entries, full six-level trees. The old rule admitted a second root
       while the first instance held 16 entries without counting the
       second's growth, and the tile hung with two half-grown instances.
       Counting both would admit only one instance per tile.
     - high
     - The oldest instance has priority and its worst case stays reserved.
       Others take an entry only while that reserve stays free, and each
       instance offers only its newest run.
     - Tile bench ``s1_two_instances`` and the entries bench at 24; the
       model's occupancy check. The run starts a test in every slot of its
       window (2,740 slots), and every tile run checks the issue order.
   * - S2
     - A second NODE_LOAD to a busy half overwrote the parked one, and the
       following instance walked stale records.
     - high
     - The queue also stops at a NODE_LOAD whose half has a load pending or
       in progress.
     - Top bench ``halves``: two consecutive loads to one busy half.
   * - S3
     - A queue read that spent a credit was cancelled by a core reset, and
       the credit was lost for good. Eight such resets hung the port.
     - high
     - The retained credit count is spent only when a beat leaves. Reads
       are gated by credits less an in-flight count that the core reset
       clears.
     - Top bench ``launcher``: core resets in mid-traffic with credits held
       back and returned during and after the reset, credit total checked.
   * - T1
     - Found by the tile bench. View 0's one norm bound must also cover the
       projection rows, whose norms carry the pixel scale (about 2,700 for a
       3840-pixel target), so the near depth is ``w - 2,700 R``. A lookup is
       made only for spheres beyond about 2,700 radii, and the rectangle is
       far larger than the sphere's image. Culling stays conservative but
       the Hi-Z test rarely culls.
     - medium, open
     - None yet. A separate radius term for the depth row would cost one
       more product per test in view 0.
     - Tile bench ``culling_a`` to ``culling_d`` and ``extremes`` exercise
       the lookups that do happen; no run measures the cull rate.
   * - T2
     - The context bound ``G = 16`` rests on the occupancy model's runs, not
       on a proof. With several instances in a tile, one instance's runs can
       stack out of level order, so the per-level argument of the plan does
       not hold as stated.
     - medium
     - No design change. The bound is now searched, not measured. One walk
       in which any slot may pass without an issue covers every instance in
       any mix, and over every tree of up to six levels and four children it
       holds at most 16 entries. The sharing rules without the reserve cut
       of U1, searched with up to two instances at 24 entries, never
       over-commit, break an invariant or deadlock (specification,
       Scheduling and admission). The search does not follow the reserve
       cut, and three or four instances rest on the invariants alone.
     - The occupancy model's walk search in ``make model-check``, with a unit
       test that sees it fail at ``G = 15`` on a 29-node tree; its sharing
       search in ``make model-sharing`` (1,452,091 states); the tile bench's
       assertions.
   * - U1
     - 24 entries with the reserve cut, full trees arriving 600 slots apart
       so that a root is always waiting. The oldest has just issued its last
       depth-3 sibling and holds 2 entries with ``C = 12``, and the younger
       instances hold the 12 that this leaves them, none with a last sibling
       on top, so no one may take an entry and the slot is idle. It repeats
       every 4,096 slots.
     - medium
     - A third cut, to runs plus 9 once no run of depth 3 or less and no
       depth-2 test is left (specification, Scheduling and admission).
     - Entries bench ``r1_tree_stream`` at 24 entries with
       ``+root_spacing`` 0, 600 and 790, over the slots in which an arrived
       root waits to be dealt: no lost slot (2 of 7,248 before).
       The occupancy model's cut search (figure 9) and its unit test that
       fails with 8.
   * - U2
     - The same wait at 32 entries, where the cut is not built: with trees
       790 slots apart the younger instances hold all 16 entries that the
       full reserve leaves them while the oldest waits for a depth-0
       decision.
     - low, open
     - Building the cut at every size ended the loss, but the top bench's
       admission run fell to 997 tests per 1,000 cycles and the occupancy
       model lost 40 slots on that case against 24, so the cut stays below
       ``2G`` entries and the case is open.
     - Entries bench ``r1_tree_stream`` at 32 entries, over the slots in
       which an arrived root waits to be dealt: 5 of 4,360 slots lost
       with ``+root_spacing=790``, 5 with every root there from the start;
       none at 40 entries (open item ``tile_entries``).
   * - U3
     - The cut's levels were counted from 1 at the root, while the survivor
       record counts from 0. Read in the record's numbering, the cut fires
       while the root test is in flight, ``C`` falls below what the oldest
       then holds, and the second oldest can take the last free entry.
     - medium
     - The specification states the cut on depths counted from the root
       at 0, as the scheduler counts them.
     - The occupancy model's check that no oldest instance holds more than
       its ``C``, and the entries bench at 24 entries.
   * - U4
     - The cut's reasoning named three new runs on each level, but a
       reachable mix holds four new runs at depth 5 after the cut, and the
       idle slots at the three points were 1, 2 and 2, not two each.
     - low
     - The figures 15 and 12 are given as measured, with the search that
       found them as the worst cases.
     - The occupancy model's check, as U3.
   * - V1
     - ``rst_n`` low from cycle 0 to 250 with four 16-beat bursts open and
       ``presetn`` low from 40 to 80. Both resets low at once were taken as
       a power-on, which cleared the open-burst count, so the old last beats
       took it below zero and the core never left reset. With ``rst_n``
       rising at 50 instead, the core restarted with the bursts open, the
       next load took an old burst's beats and five bursts were open. With
       the launcher holding eight beats, the credit count restarted at eight
       and later wrapped.
     - high
     - A power-on is told by the resets' ends, released within 4 cycles of
       each other, and resets released 7 or more apart act alone. The
       open-burst count counts AR handshakes, both counts saturate, and
       ``axi_rready`` and the beat register have no reset (specification,
       Clocks and resets).
     - Top bench ``power_on``: the three cases with the fabric answering
       every burst and the launcher holding its credits, then a checked
       case. It fails on the RTL before the fix.
   * - V2
     - ``presetn`` low from cycle 0 to 200, ``rst_n`` low from 30 to 62 and
       an AR waiting on ``axi_arready`` from cycle 10 to 70. Two resets
       alone, but ARVALID falls at about cycle 50 without a handshake,
       against R6.
     - medium
     - ``rst_n`` and ``presetn`` cannot tell whether the fabric is in
       reset, so the AXI read port has its own reset, ``axi_aresetn`` (the
       fabric's ARESETn). Only it clears ARVALID and the count of bursts
       outstanding, so any overlap of the unit's resets keeps a pending AR
       until ARREADY.
     - Top bench ``power_on``: ``rst_n`` low from 0 to 220, ``presetn`` from
       40 to 80 and ARREADY held until cycle 120, then a checked case. It
       fails on the RTL before the fix.
   * - V3
     - ``rst_n`` low from 20 to 250 and ``presetn`` from 120 to 252 with
       four bursts open and the launcher holding eight beats, neither of
       them reset. The ends are 2 cycles apart, so this is decided as a
       power-on, and stale beats fill the next load.
     - high
     - The integration notes require overlapping resets other than a
       power-on to be released at least 7 cycles apart.
     - A rule for the chip's reset controllers, with no test in the unit.
   * - V4
     - Both resets low from time zero for their minimum lengths, from
       unknown state. A counter of the cycles both are low starts unknown
       and stays so, so ARVALID would be unknown after the power-on.
     - medium
     - The withdrawal now follows ``axi_aresetn`` (V2), which the
       four-state check holds low with the power-on, so ARVALID is known
       from its third edge.
     - The four-state reset check on RTL and netlist (it fails with
       ``axi_aresetn`` held high).
   * - V5
     - The power-on window was given only as 4 and 7 cycles at the ports,
       without the threshold between the synchronized copies, the
       synchronizer that ``presetn`` passes in ``clk``, or the edges at which
       the counts change and the core leaves reset.
     - low
     - The specification gives the 5-cycle threshold on the ``clk`` copies
       and the fourth and 12th edges, and the third edge of
       ``axi_aresetn``.
     - Top bench ``power_on`` and ``core_reset``.
   * - V6
     - A start from all ones with the fabric released at cycle 10: ARVALID
       is high with a random address until the withdrawal, the fabric takes
       it, and its beats fill the first load.
     - low
     - The AR channel follows the fabric's own reset (V2), so a fabric
       released early meets ARVALID low from the third edge of its reset.
       The launcher must still be in reset while both of the unit's resets
       are low.
     - The four-state reset check, in which ARVALID is known from the
       third edge of the fabric's reset. No run releases the fabric before
       the unit's resets. The launcher's part is a rule for the chip's reset
       controllers, with no test in the unit.
   * - W1
     - Burst B1 taken and B2's AR pending, ``rst_n`` low from 0 to 32 and
       ARREADY held until cycle 300. B1's beats are drained by cycle 35, so
       the core left reset at the 12th edge with B2 still pending, and B2's
       beats, taken at cycle 300, would fill the first records of the next
       load.
     - high
     - A pending AR counts as open: the core leaves reset only once ARVALID
       is low as well as every taken burst drained.
     - Top bench ``core_reset``: this case with ARREADY held until cycle
       120. The core must stay in reset until the held burst's last beat
       and leave it within 16 cycles, then a checked load. It fails with
       the fix removed (the core left reset at cycle 45 with 16 old beats
       to come).
   * - W2
     - ``rst_n`` and ``presetn`` low from cycle 0 to 40 and ``axi_aresetn``
       only from 20 to 24, with the fabric running from cycle 0. The request
       register holds its power-up value until cycle 22, so the running
       fabric can take a random AR, for example one that crosses a 4 KB
       page.
     - medium
     - A power-on holds ``axi_aresetn`` low from the time ``clk`` starts
       (specification and integration notes). The unit cannot do it alone,
       because no other reset may withdraw an AR.
     - A rule for the chip's reset controllers. The four-state check holds
       all three resets low from time zero.
   * - W3
     - ``axi_aresetn`` low for 4 cycles with its synchronizer resolving
       late: ARVALID is cleared at the fourth edge, so it is high at every
       edge of the fabric's reset, against the AXI rule that it is low in
       reset.
     - low
     - The minimum is 5 ``clk`` cycles, and the specification gives the
       fourth edge for a late synchronizer.
     - The bench's AXI model checks ARVALID from the third edge of the
       fabric's reset.
