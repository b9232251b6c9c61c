Third reserve cut and the frozen outline (runs 24 and 25)
=========================================================

Tree streams lost slots while a root waited: 2 of 7,248 at 24 entries with
roots 600 slots apart, and 5 of 4,360 at 32 entries with roots 790 apart
(design review U1, U2). The review proposed a third step of the reserve
cut, to runs plus 9 once no run of depth 3 or less and no depth-2 test is
left, built at every size. Run 23 had also come out one placement site
narrower than the frozen outline, because the floorplans sized the core
from the synthesized area.

Commit 3a4395d built the third step at 24, 32 and 40 entries, and commit
0a47c29 set both cores to the frozen outline. On the RTL, ``make
tile-entries`` then gave 125.00 tests per 1,000 cycles and no lost slot in
every run at every size, and the tile bench passed. The occupancy model
searches the figure 9 (``cut_extra``) and a unit test sees its check fail
with 8.

Run 24 was ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout
of 0a47c29. The tile's floorplan gave the frozen core at 52.8% of the
placed netlist, and the tile's sign-off failed one check::

    FAIL  mutants      1 of 2 items passed, 586 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    SIGNOFF FAIL ccu_tile (not signed off): 26 passed; failed: mutants; ...

Three of the five survivors sit in the new counters and compare of the cut
(``second_work``, the slot reset of ``cut`` and the minimum). A mutation
run of the top on the same RTL then stopped before any mutant, because its
bench failed on the unmutated RTL::

    admission at the reserve: 997 node tests per kcycle
    BENCH FAIL tiles: admission at the reserve hold 997 node tests per kcycle at 87186000

The admission case holds every tile's younger instances at the oldest's
reserve. The occupancy model, run on that case, lost 40 slots with the cut
at 32 entries and 24 without it. The cut changes only one rule, the second
oldest's take, which it lets use entries that the full reserve kept free;
which waits follow from that on this case was not traced. Run 24 was stopped during the top's placement,
and commit 26008e8 builds the cut, all three steps, only below 2G entries
again.

============================ ================== ==================
figure                       run 23 (b6e1522)   run 24 (0a47c29)
============================ ================== ==================
tile die                     125.122 x 137.110  125.176 x 137.110
tile die area                17,155 um2         17,163 um2
tile cells after synthesis   57,105             58,091
tile setup, worst hold       +13.3 / +5.2 ps    +21.1 / +5.1 ps
tile mutants (all)           27 of 30           25 of 30, failed
top bench, admission         1,000              997, failed
lost slots, streams at 24    2 of 7,248         0
lost slots, streams at 32    5 of 4,360         0
============================ ================== ==================

At 32 entries the scheduler of 26008e8 is run 23's logic: a Yosys
equivalence check against b6e1522's scheduler (``equiv_make``,
``equiv_simple`` and ``equiv_induct -seq 5``) proved all 2,371 compared
cells equal, and the same check failed on 20 cells of ``cut`` with the cut
forced on. ``make tile-entries`` gives no lost slot at 24 and 40 entries,
and 5 at 32 as before (open item ``tile_entries``). The model lost 42
slots on the admission case at 24 entries with two steps of the cut and
with three.

Run 25 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
26008e8, started at 18:40. Its tile sign-off passed at the first attempt::

    PASS  mutants      2 of 2 items passed, 295 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS ccu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

on the frozen outline (125.176 x 137.110 um, 17,163 um2), with setup
+17.6 ps, hold +15.7 ps at SS and +6.2 ps at FF, 27 of 30 and 19 of 20
mutants caught, IR drop 0.20% and 57.0% of the core in cells. The synthesized
tile has 57,105 cells, as in run 23. The top reached its GDS on the frozen
outline (535.032 x 548.370 um) at 52.8% utilization; the flow's final report
reads setup +87.2 ps at SS and hold +14.3 ps at SS and +13.6 ps at FF, against
+47.4 ps of setup and -23.5 ps of hold at global route in run 23 and +7.1 ps
and -41.8 ps here, which the routed hold ECO mended. The top's sign-off, started at 21:57,
failed one check, with every other check seen passing by 22:33 (slack,
clocks, mutants, ir, lvs, routing and the rest) and drc not yet in::

    FAIL  electrical   7 of 13 items passed, 219 s
            fail capacitance/func/SS: 1 pins over; worst g_tile[5].u_tile/sts_err_instance[12] 33.05 fF (at most 32)

The route fix buffers drivers over the views' 32 fF but left this one
unbuffered. The miss is listed in signoff/pending. The own checks of run 25
had not run.
