Decap fill and the top's routed clock ECO
=========================================

Run 15 is run 14's routed top with three changes, each from a finding of the
first sign-off attempts: decaps in the fill, a clock ECO on the routed tree,
and a second hold repair on extracted wires. Run 16 is the tile of run 12
with the same fill. The tile's Liberty and LEF views came out byte for byte
equal to run 12's, so the top's floorplan, placement, tree and detailed
route of run 14 stand.

Fill
----

The top's one-site filler gave 9.06 million instances, which the sign-off
process could not hold in the machine's 47 GB. The fill now takes decaps
first, widest first (``DECAPx10`` is 22 sites), then ``FILLER`` and
``FILLERxp5``, in both thresholds, after routing as the platform's own flow
does::

    [INFO DPL-0001] Placed 456745 filler instances.

The database fell from 2.1 GB to 223 MB, and a sign-off session of the top
now reads it in a few minutes. DRC with the decaps passed at both levels
(tile 37 of 182 windows, top 594 of 2,970, each in rules that stock blocks
also break only).

Sign-off findings on run 14 with the new fill
---------------------------------------------

A run of the layout, timing and LVS checks on run 14 refilled passed
placement, grid, routing, LVS, parasitics, corners, slack, sdc,
constrained, exceptions, power (175.3 mW), IR (1.03% on VDD, 0.99% on VSS)
and macros, and failed two:

* ``clocks``: three port registers of the AXI master up to 151 ps after the
  port registers' mean (62.5 ps allowed), and four register clock pins with
  129 ps edges at the typical corner (60 allowed).
* ``electrical``: 24 pins up to 0.345 ns of slew at the slow corner (0.32
  allowed), all on long nets of the top's placement buffers.

The tree's groups had been padded with delay buffers to the latest group on
placement estimates (1,750 buffers, up to ten in front of one leaf). Routed,
the groups that took the most padding came out up to 150 ps late. A few
level-four tree buffers also drive registers directly over long wires, which
gives the slow edges.

Fixes
-----

* ``flow/kratie_ccu/clock_eco.tcl``, sourced by the route ECO, gives each
  late port register a branch of its own from the latest buffer on its own
  path (never across a clock gate) that leaves room for the branch, and moves
  each register or gate clock pin with an edge over 50 ps at the slow corner
  to a buffer of its own beside it. The route clean-up runs the edge part
  again on extracted wires. A first version took a branch for every late
  leaf from one tree buffer, and eleven branches on that net slowed its edge
  to 330 ps; the port registers were also counted through the scan and reset
  inputs, which reach every flop. The version kept counts 592 port registers
  and needed 7 buffers.
* The route clean-up repairs hold again at the top on extracted wires, with
  a 15 ps margin. The route ECO had reached +15 ps on its estimates and the
  routed top read +1.6 ps.
* The top's slew margin in the clean-up went from 5% to 20%. With 5%, 24
  long nets stayed up to 8% over the limit.

=========================== ============ ============
figure (flow, after routing) run 14       run 15
=========================== ============ ============
setup, slow                 +93.5 ps     +91.7 ps
hold, slow / fast           +13.8 / +1.6 +20.0 / +8.0
hold buffers at route ECO   758          1,808
instances with fill         9.06 million 499,489
=========================== ============ ============

Sign-off on run 15
------------------

The full run on run 15 passed lock, size, structure, design, crossings,
equiv, placement, parasitics, slack, corners, grid, exceptions, clocks
(16 of 16), constrained, sdc, power, macros, gatesim and rtl before the
kernel stopped the sign-off process at 19 GB, while two trial clean-ups of
12 GB each ran beside it. A second run of the checks it had not reached
passed bench (15 of 15), coverage, LVS, routing and IR (1.03% on VDD, 0.99%
on VSS), and the mutation check caught 26 of 30 in the all draw with the
top bench's new admission case (commit f8829bd) and 15 of 20 in the control
draw, and DRC (594 of 2,970 windows, in 4,066 s) and levels passed. The
summed IR drop over both levels is 1.20% on VDD and 1.17% on VSS
(``scripts/ir_sum.py`` on the two reports). ``make flat-timing`` on
runs 15 and 16 passes: setup +39.4 ps at the slow corner, hold +1.2 ps at
the fast corner, +1.2 ps across the tile boundary (it was -4.4 ps, on a
write-data path into a Hi-Z SRAM, and -1.7 ps across the boundary).

Slew on wires across the tiles
------------------------------

``electrical`` still fails on two pins::

    fail slew/func/SS: 2 pins over; worst place14663/A 0.3279 ns (at most 0.32),
    place13378/A 0.321 ns (at most 0.32)

Each is a single wire of 130 to 140 um that crosses a tile, where no row can
take a buffer midway, so ``repair_design`` leaves it. Three attempts were
made on the routed database:

1. A 20% slew margin in the clean-up: 24 pins over became 2.
2. A buffer placed halfway along each wire still over the limit after
   ``repair_design``, left for the legalizer to move to a channel: one load
   qualified at that point (``place14663/A``), and ``place13378/A`` crossed
   the limit only once the hold buffers were routed. The run was stopped
   before detailed routing ended, to keep the flow equal to run 15.
3. The same with loads within 3 to 10 ps of the limit and over 100 um from
   their driver: 442 to 451 loads qualified, and their buffers crowded the
   channels (18,590 router violations in the first pass). Stopped.

The committed clean-up is the one that made run 15. The wires need a
placement change ahead of routing (the placement buffers that drive them
kept out of the long run across a tile, or the nets routed on M7 with a
wider rule); that waits for the next rebuild of the top.
