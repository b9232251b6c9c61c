Release build 1.2 (run 32)
==========================

Run 32 is the build of release 1.2: both levels to GDS with the flow that
redesigns the clock trees, the scan order and the hold repair
(``runs/hold-buffers.rst``), signed off with ``make signoff
SIGNOFF_FLAGS=--record``, with the routers pinned at eight threads.

How the build ran
-----------------

The build folder started empty in a fresh clone. ``make finish-tile
abstract-tile`` ran at commit dd12c1e, whose tile inputs are the same as
at the release commit (17:45 to 18:53). ``make signoff
SIGNOFF_FLAGS=--record`` then ran at commit d2f529c, which changes only
the top's routed clock ECO: the tile's stages printed "inputs unchanged",
the tile's sign-off passed, and the top's flow ran from synthesis to its
route clean-up, where the router stopped on a pin without access point::

    [ERROR DRT-1231] Pin u_node_xbar.response_data_reg\[979\]/SE does not have access point
    make[1]: *** [Makefile:158: route-clean-top] Error 1

The routed ECO already routes such a pin's net again and runs the router
once more; the clean-up did not. Commit 83f16c0 gives the clean-up the
same loop, and ``make signoff SIGNOFF_FLAGS=--record`` ran again at that
commit in the same build folder. Since a stage's stamp is the hash of its
inputs' content, the tile's clean-up, finish and views ran again (the
clean-up script is shared) and came out byte for byte equal to the first
time (databases and the five view files compared), the top's stages up to
the routed ECO printed "inputs unchanged", and the top ran again from its
clean-up. Every stage of run 32 therefore ran on the content that its
inputs have at 83f16c0, which is what a clean ``make signoff`` there would
run; it was not one uninterrupted run from an empty folder.

The tile
--------

Its flow ran from an empty folder, and ``make signoff`` gave::

    SIGNOFF PASS ccu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    figures: ... cell_area_um2=8699.8 ... power_mw=12.331 period_ns=1.25 setup_slack_ns=0.025324 hold_slack_ns=0.005016 ...

``signoff run signoff/ccu_tile.toml --release --out
build/signoff-release/ccu_tile`` on the same build (before the clean-up
script changed, on databases byte-equal to the later ones)::

    SIGNOFF PASS ccu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Its worst port register sat 17.4 ps from the mean at SS, its clock edges
26.7 ps at TT against 60, its drop 0.164% (``VDD``) and 0.185% (``VSS``),
and ``make clock-figures`` read 252.6 to 309.9 ps of insertion at SS
(spread 57.2 ps) and 407 hold buffers (0.7% of 58,033 cells), 24 of them
on scan links. ``scripts/scan_shift.sh ccu_tile`` passed on it (4 chains,
7,897 flops, longest 1,975).

The top
-------

The top's flow ran to its routed ECO once and from its clean-up three
times: at d2f529c (stopped by DRT-1231 in the clean-up), at 83f16c0 (the
clean-up ended with 86 markers beside the tiles' pin edges, and the route
fix buffered tile 5's clock pin, whose slack was that of a tile output
path, so the run was stopped in the route fix), and at 0bd9ace. There the
route fix took 20 slew and 10 hold buffers and its route ended with no
marker, and ``make signoff`` went on to the top's sign-off, alone on the
machine but for four short timing queries on the finished and clean-up databases. Its
checks as they ended::

    PASS  clocks       16 of 16 items passed, 425 s
    PASS  power        4 of 4 items passed, 504 s
    PASS  rtl          6 of 6 items passed, 614 s
    PASS  lvs          7 of 7 items passed, 922 s
    PASS  routing      6 of 6 items passed, 1226 s
    PASS  mutants      2 of 2 items passed, 1295 s
    PASS  ir           2 of 2 items passed, 1398 s

Its hold report at FF (``timing/func/FF/hold.rpt``) holds one miss::

    Startpoint: g_tile[5].u_tile (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_survivor.g_slot[5].g_entry[0].data_reg[40]
    ...
                                           -0.0005   slack (VIOLATED)

so its ``slack`` check fails. Its IR analysis (``ir/VDD.log`` and
``ir/VSS.log``) read a worst drop of 0.87% on ``VDD`` (6.09 mV) and 0.82%
on ``VSS`` (5.77 mV), against 2% for the top (run 26: 0.862% and
0.864%). The flow's timing of the same database with
its extraction, the constraints read after the wires, gives -0.47 ps on the
same path. On the clean-up's extraction the endpoint had +0.53 ps, above
the route fix's hold bound of 0, and the fix's own rerouting then moved
it by -1.0 ps, the worst drift of the 643 register endpoints under 10 ps
(99th percentile -0.3 ps). Commit 846fc22 sets the bound to 2 ps; it was
not run, and it rebuilds the top from its floorplan. The sign-off ended::

    SIGNOFF FAIL kratie_ccu (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... power_mw=170.13 period_ns=1.25 setup_slack_ns=0.077874 hold_slack_ns=-0.000474 ...

Besides the hold miss (1 of 14,371 endpoints), ``electrical`` found one
tile output over its view's load, ``g_tile[0].u_tile/srv_data[12]`` at
32.48 fF against 32 at SS, which the route fix's 30 fF bound had not
caught on the clean-up's extraction; that was not traced further. The
``clocks`` check passed, with the worst port register of ``clk``
(``u_hiz_xbar.bank_write_data_reg[41]``) 33.4 ps before the mean of
576.4 ps at SS, 28.5 ps at TT and 25.9 ps at FF, within its 62.5 ps but
over the plan's 30 ps, while the routed clock ECO's own figure, on the
flow's derated arrivals, had put every port register within 19.3 ps.
The top's power was 170.1 mW (run 26: 174.9 mW). ``make own-checks`` had
started (the tile's scan shift passed again) and ``make handoff`` and the
top's ``signoff run --release`` were not run when this was written.

Traced after the build (run 33)
-------------------------------

The tile output over its load. ``g_tile[0].u_tile/srv_data[12]`` drives
net ``srv_data[12]``, which carried 27.64 fF on the clean-up's extraction
that the route fix read and 32.48 fF on the final extraction and on
sign-off's. The route fix had not touched it: it had put slew buffers on
five of tile 0's other ``srv_data`` outputs, 164 to 180 um east and 405
to 408 um north, and the router moved this net's wires while it routed
theirs. The hold miss is the same kind of move, the endpoint judged at
+0.53 ps before the fix's routing and -0.47 ps after it.

The route fix now runs in rounds (commit e929ce0): each round reads the
extracted wires of the one before, and a round that adds no cell ends
them, at most three. Run 33 ran it on a copy of run 32's clean-up
database, at eight threads: the first round (hold bound 2 ps) added 20
slew and 48 hold buffers and routed them in 19 minutes; the second, on the
first one's extraction, found no load over the slew or capacitance bound
and no hold endpoint under 2 ps (worst hold 2.10 ps at FF, worst setup
77.93 ps at SS, flow timing), so the rounds ended. ``srv_data[12]`` stayed
at 27.64 fF. Sign-off was not run on this database.

The port registers. Sign-off's ``clocks`` check measures each port
register from the mean arrival of all 5,306 flops of ``clk`` (its
reference register, ``u_node_xbar.response_data_reg[58]``, at 576.4 ps
at SS), which is also the register that the port budgets count from. The
routed clock ECO had balanced the port registers on their own mean, 14.7
ps earlier by sign-off's figures, so the 77 registers behind the Hi-Z
crossbar's write gate (64 ``bank_write_data``, 10 ``write_addr``,
``dpu_ready`` and ``write_waiting``) sat 28.8 to 33.4 ps before the
reference, and 75 of the 594 port registers more than 30 ps before it.
Next come the AXI read address and response registers (21.9 to 25.0 ps)
and the launcher data (up to 23.3 ps). Commit e929ce0 balances the port
registers on the mean of all flops.
