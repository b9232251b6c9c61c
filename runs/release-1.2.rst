Release build 1.2 (runs 32 to 34)
=================================

Run 34 (last section) is the latest build towards release 1.2, which is
not made: flat timing fails hold. Run 32 was its first build: both levels to GDS with the flow that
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

Run 34, the release build
-------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran at commit e929ce0 in run 32's
build folder (00:14 to 05:22, sign-off of the top 03:54 to 04:57). The tile's stages printed "inputs
unchanged" up to its clean-up; its finish and views ran again for the new
final report and came out with the same database and view files (compared
byte for byte), and its sign-off gave::

    SIGNOFF PASS ccu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

with run 32's figures. The top ran from synthesis (its setup file had
changed), with the routers at eight threads. Its routed clock ECO put 13
port-register groups, 77 registers behind the Hi-Z write gate and three
AXI response registers, behind delay buffers (their worst 34.5 ps before
the mean of all flops, 618.3 ps). The clean-up met a pin without access
point on the same scan-enable pin as run 32, routed its net again, and
left 82 markers at the tiles' pin edges after its three rounds, each of
which gave the same 82. The route fix then ran three rounds:

====== ============== ============= ==================================
round  slew buffers   hold buffers  what it found
====== ============== ============= ==================================
1      20             42            run 32's tile outputs over 30 fF
                                    and endpoints under 2 ps; its
                                    marker rounds left none
2      1              3             one tile output at 31.42 fF and
                                    three endpoints at 1.7 to 1.8 ps,
                                    which round 1's routing had moved
3      0              2             one tile input at 2.0 ps, listed
                                    twice (see below)
====== ============== ============= ==================================

Round 3's two buffers went in front of the same pin,
``g_tile[4].u_tile/nrs_data[89]``: the tile's view has setup and hold
checks on its inputs, so ``all_registers -data_pins`` names the tile's
inputs as well as the block-pin list, and the fix takes the pin twice.
Sign-off passed on it; the fix (a unique endpoint list) is not in this
build.

The top's sign-off::

    SIGNOFF PASS kratie_ccu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... cell_area_um2=3967.8 ... power_mw=170.14 period_ns=1.25 setup_slack_ns=0.07623 hold_slack_ns=0.002097 ...

Setup kept +76.2 ps at SS (``lch_credit`` into
``u_survivor.credit_returned_reg``), hold +2.6 ps at SS (``gfe_data[59]``
into the feeder) and +2.1 ps at FF (a scan link into the Hi-Z crossbar);
the flow's final report, now reading the constraints again on the
extracted wires, gave the same +2.6 and +2.1 ps. The worst tile output
carried 29.84 fF at SS against 32 (``g_tile[0].u_tile/srv_data[18]``),
the worst slew was 269.2 ps against 320, and the ``clocks`` check put the
worst port register of ``clk`` 24.5 ps before the mean at SS
(``u_axi.axi_araddr_reg[23]``), 14.1 ps at TT and 12.6 ps at FF. Power
was 170.1 mW (run 26: 174.9 mW), and the static drop 0.870% on ``VDD``
and 0.825% on ``VSS``.

``make clock-figures`` on the final database: ``clk`` at the flops 581.9
to 656.8 ps at SS (spread 75.0 ps, mean 618.6 ps), 1,719 clock buffers
(857 balance pads, 16 from the routed clock ECO), 882 hold buffers (3.4% of
25,870 cells: clock stage 678, routed ECO 152, clean-up 5, route fix 47),
23 of which end only on scan inputs; 4,813 scan links within one leaf
net with no hold buffer, and 26 of 622 links across leaves with one.
Sign-off's arrivals put the port registers of ``clk`` from 24.5 ps before
(``u_axi.axi_araddr_reg[23]``) to 12.4 ps after the mean at SS, 14.1 ps
at TT and 12.6 ps at FF.

``make own-checks`` on the same build: scan shift passed at both levels
(4 chains and 7,897 flops; 36 chains and 68,615 flops, longest 1,975),
the reset check on RTL and netlist, ``ir-sum`` (1.034% on ``VDD`` over
both levels), the register-file report (7,293 cells, box 53.51 x 66.42 um)
and ``vt-mix`` (SLVT 0.34% and 1.18%, routed utilization 54.1% and 52.3%,
widest channel 10.04 um). Flat timing failed::

    FAIL flat_timing: 0 slew and 0 capacitance misses; setup WNS +30.1 ps (slow), +269.8 ps across tiles; hold WNS -9.0 ps (fast), -9.0 ps across tiles; clk skew 75.3 ps, insertion 619 and 627 ps top and tile (slow)

Its worst path runs from tile 1's ``u_compact.srv_valid_reg`` (clock at
329.1 ps at FF) through the tile's output buffer and two top gates into
``u_survivor.g_slot[1].write_select_reg`` (clock at 395.6 ps). The top's
sign-off, on the tile's views, kept at least +2.1 ps on every hold path
at FF. The views carry the derates on their input constraints
(``flow/lib/abstract.tcl``), but ``write_timing_model`` writes the
clock-to-output arcs without them, so the top sees a tile output about
5% of its clock-to-output later than flat timing, about 11 ps at FF.
Release 1.1's top kept a 20 ps margin at the boundary, which covered
it; this flow removed that margin once the input side was derated. The
mend is to derate the output arcs too, which changes the tile's views and
so rebuilds the top from its floorplan; it was not made in this run, and
the number of failing endpoints was not counted.

``make handoff`` on this build (after commit 6c4e8ef, whose views' sanity
bound let the top's views be written; the top's slow view had stopped on
``scan_en``, whose setup the derates move by 53 ps) wrote every file of
both levels, the scan views included.
