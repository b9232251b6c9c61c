Output buffers at the tile pins and the release build
=====================================================

Run 23 of the run table. Run 22 signed off both levels, but flat timing
found one top load 8 ps over the 320 ps slew limit, and the build was not
one ``make signoff`` from a clean checkout. This record covers the fix for
that load, the scheduler change for 24 entries, and the clean build of both
levels that the release rests on.

Cause of the flat timing miss
-----------------------------

The miss was ``place16346/A`` at 328 ps, the only load of tile 5's
``scan_out[0]``. In run 21's tile every output left from a BUFx2 port
buffer, and global placement had left some of them far inside the tile
(68 um for ``scan_out[0]``, 64 um for ``nrq_valid``). The BUFx2 drove that
wire and 113 um of the top's. The tile's view models the buffer but not the
wire behind it, so the top's own timing put the load under the limit and
flat timing did not. On run 22's top the longest net from a tile output to
its first load was 118 um (``sts_err_instance[14]`` of tile 5), with
29.5 fF of wire at SS.

The fix (commit a150848) works on every output:

* the placement stage moves each tile output's port buffer beside its pin
  and makes it a BUFx4f; on run 21's global placement all 125 ended within
  3.1 um of their pins, with the same slow-corner WNS (80.4 ps);
* the tile's constraints load every output with 32 fF, the longest
  boundary net rounded up;
* the timing views give every output pin a ``max_capacitance`` equal to
  that load (32 fF on the tile, 10 fF on the top), so the top must buffer a
  longer net.

Clean build at b6e1522 (run 23)
-------------------------------

``make signoff SIGNOFF_FLAGS=--record`` was started at 06:29 in a fresh
clone with an empty build folder, at the default thread counts. The tile's
sign-off now runs beside the top's flow. It ended after 208 minutes with
exit 2:

================================== ============= ========
step                               ended         took
================================== ============= ========
tile, synthesis to timing views    07:21         52 min
tile sign-off, beside the top      07:36         15 min
top, synthesis to GDS              09:05         104 min
top sign-off, alone                09:50         45 min
own checks                         09:57         8 min
================================== ============= ========

Both sign-offs failed, each on one check, and every own check passed.

The tile failed ``rtl``::

    FAIL  rtl          4 of 5 items passed, 688 s
        fail registers: 47 of 7790 registers' next states differ from the RTL:
        u_hiz_test.kill, u_project.g_edge[1].near_q, hrq_addr[0], ...
        note: 143 registers of the RTL have no partner: u_hiz_test.texel_cover_q[3],
        u_project.numerator[122], ...

Synthesis of the changed scheduler gave the same register names as run 21
but restructured the logic ahead of the second edge unit's numerators: the
check paired none of ``numerator[1]`` (82 bits) or ``rt_less`` by next
state, and could not prove the 33 registers of ``g_edge[1]`` behind them.
The same netlist against the RTL from before the scheduler change failed
in the same way, so the change itself is not the cause. Listed under
``[[retimed]]`` with the reason (commit aec52a7), the check passed with 51
of 23,413 compare points on its random runs (run 21 had 19), and the whole
tile sign-off, run again on the same build at that commit, gave::

    PASS  rtl          6 of 6 items passed, 790 s
    SIGNOFF PASS ccu_tile: 27 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, faults, record

The top failed ``electrical`` on one pin, over the new view limit::

    FAIL  electrical   7 of 13 items passed, 189 s
        fail capacitance/func/SS: 1 pins over; worst g_tile[0].u_tile/srv_data[47]
        34.15 fF (at most 32)

The clean-up's ``repair_design`` sees no parasitics on the nets of its own
buffers, and the route fix mended only slew and hold, as the README's open
items said. The route fix now also takes a driver over its capacitance
limit and moves its far loads behind a buffer midway (commit 3065c09). The
clone was moved to that commit and ``make finish-top`` redid the route fix
and the GDS, and ``make signoff-top SIGNOFF_FLAGS=--record`` signed the top
off again. No input of an earlier stage differs between b6e1522 and
3065c09, which the stage hashes confirmed ("inputs unchanged" for every
stage before the route fix). The route fix added one buffer on
``srv_data[47]``, and the second top sign-off gave::

    PASS  electrical   13 of 13 items passed, 190 s
    PASS  drc          3 of 3 items passed, 2892 s
    SIGNOFF PASS kratie_ccu: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record

Flat timing on run 23's first top, before the route fix was changed::

    PASS flat_timing: 0 slew and 0 capacitance misses; setup WNS +19.0 ps (slow),
    +247.6 ps across tiles; hold WNS +2.3 ps (fast), +2.3 ps across tiles;
    clk skew 210.4 ps, insertion 681 and 676 ps top and tile (slow)

The own checks, run again on the final top, all passed with the same flat
timing figures; ``make ir-sum``, which reads the top's sign-off report, was
run once more after that report was written (1.053% on VSS), and
``make handoff`` wrote every view.

Before and after
----------------

========================== ===================== =====================
figure                     run 21 / 22           run 23
========================== ===================== =====================
tile setup / hold SS / FF  +33.8 / +17.6 / +5.4  +13.3 / +14.9 / +5.2
top setup / hold SS / FF   +28.6 / +21.6 / +12.6 +50.9 / +18.6 / +13.8
flat timing                1 slew miss (328 ps)  0 misses, setup +19.0,
                                                 hold +2.3
top port register, SS      32.3 ps early         31.0 ps early
IR drop, sum of levels     1.065%                1.053%
top power                  174.2 mW              174.4 mW
tile mutants (all/control) 86.7% / 90%           90% / 95%
register file              1,504 cells counted   7,274 cells
========================== ===================== =====================

Figures in ps; run 21 is the tile, run 22 the top.

Early port registers, tried and left out
----------------------------------------

The routed clock ECO moves only late port registers. On run 22's routed top
we tried a second rule in the same ECO: a port register more than 25 ps
before the mean moves behind a BUFx12f of its own on its leaf net. It took
13 buffers for 109 registers (the depth unit's write-data registers and the
feeder's arrival registers, in whole gated groups), and after the route ECO
the port registers spread from -27.9 to +22.7 ps of the mean (flow's own
figure at SS with OCV) against -41.6 to +25.5 ps without it, with setup
+58.7 ps and hold +0.9 ps there. It was not carried through the clean-up,
sign-off or flat timing in the time there was, so it is not in the flow.
The specification instead derives what the port budgets need of the port
registers (section Clock trees).

Not checked
-----------

``make signoff`` did not run end to end at the release commit: its tile
and top stages before the route fix ran at b6e1522, whose flow inputs are
the same, and the tile's sign-off, the route fix, the GDS, the top's
sign-off and the own checks ran again at the commits above. The top's second
sign-off ran beside the own checks and the hand-off, not alone, and passed.
``signoff run --release`` was started on both levels at the release commit;
it bars every open item, and ``signoff/pending`` holds two
(``tile_entries``, ``outline``), so it cannot pass. Its verdicts were not in
when this record was written.
