Release build 1.2 (runs 32 to 35)
=================================

Run 35 (last section) is the release build. Run 32 was its first build: both levels to GDS with the flow that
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
at FF. This record first read the gap as the derates missing from the
views' clock-to-output arcs; the trace in the run 35 section found two
other causes, one in the views and one in the check itself.

``make handoff`` on this build (after commit 6c4e8ef, whose views' sanity
bound let the top's views be written; the top's slow view had stopped on
``scan_en``, whose setup the derates move by 53 ps) wrote every file of
both levels, the scan views included.

Run 35, the release build
-------------------------

The flat-timing miss of run 34 had two causes, traced on run 34's
databases with OpenSTA before this build.

The views' output arcs. ``write_timing_model`` writes one arc from
``clk`` to each output, taken from the latest path without derates. The
top derates that arc by 5% each way, which is right for setup, but for
hold it then takes 0.95 of the late path where flat timing takes 0.95 of
the early one. The two differ even without derates, because the timer
takes the low end of each pin's capacitance range (the kit's
``rise_capacitance_range`` and ``fall_capacitance_range``) on the early
path: on the tile alone at FF, at its 32 fF output load, ``srv_valid``
falls 208.57 ps after ``clk`` on the early path and 217.81 ps on the late
one (rising). Over the tile's 118 outputs with an arc the difference was
7.6 to 13.7 ps at FF and 14.6 to 27.2 ps at SS. Liberty can give one arc
only one table, and OpenSTA reads no ``min_delay_flag``, so commit bb0f1ff
writes every clock-to-output arc twice, the second moved by the early
path's difference at each edge (integration notes, Views). On run 34's top
the new fast view reads the ``srv_valid`` path at -4.7 ps and the worst
boundary path at -6.9 ps, against -5.5 and -7.9 ps flat; the new slow
view reads the worst boundary hold at SS -5.4 ps
(``u_status.drop_instance_reg[24]``), 5.0 ps below flat timing's -0.4 ps,
so it errs on the safe side there.

The check. ``scripts/flat_timing.tcl`` loaded the slow and fast corners
in one session, and the top's own clock arrivals at FF then moved: the
capture clock of the path above came at 395.6 ps, against 408.1 ps with
the fast corner alone, which is also what the top's timing on views
gives. It also read the constraints before the wires alone, so the port
budgets' reference register was picked on arrivals without wires, which
put ``gfe_data[59]``'s hold at SS at -54.2 ps where sign-off measured
+2.6 ps. The check now runs each corner in a session of its own and reads
the constraints again after the wires (commits bb0f1ff and 3b0cac8), and
it checks setup and hold at SS, TT and FF. On run 34's databases it
fails at every corner, on the boundary alone:

======== ================= ================= ==========================
corner   setup, overall    hold, overall     worst hold endpoint
======== ================= ================= ==========================
SS       +30.1 ps          -0.4 ps           ``u_status.drop_instance_reg[24]``
TT       +176.3 ps         -1.1 ps           ``u_status.drop_instance_reg[24]``
FF       +233.1 ps         -7.9 ps           ``u_survivor.g_slot[5].g_entry[0].data_reg[49]``
======== ================= ================= ==========================

``make signoff SIGNOFF_FLAGS=--record`` ran at commit bb0f1ff in run 34's
build folder (06:07 to 10:34). The tile's stages up to its finish printed
"inputs unchanged", its views ran again with the early arcs (118 on each
view), and its sign-off gave run 34's figures::

    SIGNOFF PASS ccu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The top ran from its floorplan, since its floorplan reads the tile's
views, with the routers at eight threads. The checkout moved to 3b0cac8
at 06:27, while the top's flow ran; that commit changes only the flat
check and the integration notes, so every flow stage ran on the content
that it has at 3b0cac8, and the own checks ran at 3b0cac8. With the early
arcs the clock stage found 629 hold endpoints (run 34: 481) and put in 760
hold buffers (678), and the routed ECO 68 (152). The clean-up met pins
without access point on two scan pins of the Hi-Z crossbar's response
register, routed their nets again, and ended with 234 markers, which its
three marker rounds left as they were. The route fix ran three rounds:

====== ============== ============= ==================================
round  slew buffers   hold buffers  what it found
====== ============== ============= ==================================
1      20             22            tile outputs over 30 fF, two
                                    over their 32 fF limit, and
                                    endpoints under 2 ps; its marker
                                    rounds left no marker
2      1              1             what round 1's routing had moved
3      0              0             nothing
====== ============== ============= ==================================

No endpoint was taken twice. The top's sign-off, alone on the machine::

    SIGNOFF PASS kratie_ccu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... cell_area_um2=3965.2 ... power_mw=170.12 period_ns=1.25 setup_slack_ns=0.079323 hold_slack_ns=0.002079 ...

Setup kept +79.3 ps at SS (``lch_credit`` into
``u_survivor.credit_returned_reg``), hold +2.2 ps at SS (``gfe_data[0]``
into the feeder), +4.7 ps at TT (tile 1's ``sts_err_instance[6]`` into
``u_status.drop_instance_reg[22]``) and +2.1 ps at FF (a scan link in the
feeder). The worst tile output carried 29.85 fF at SS against 32, the
worst slew was 300.0 ps against 320, and the ``clocks`` check put the
worst port register of ``clk`` 27.4 ps before the mean at SS
(``u_axi.axi_araddr_reg[32]``), 19.9 ps at TT and 18.6 ps at FF. Power was
170.1 mW, and the static drop 0.870% on ``VDD`` and 0.825% on ``VSS``.

``make own-checks`` on the same build passed every check::

    PASS scan_shift ccu_tile: 4 chains, 7897 flops, longest 1975; each stream out after exactly its chain's length
    PASS scan_shift kratie_ccu: 36 chains, 68615 flops, longest 1975; each stream out after exactly its chain's length
    PASS reset_check rtl: 7 control outputs known from clk cycle 23 of the power-on reset and in all 776 cycles after it
    PASS reset_check netlist: 7 control outputs known from clk cycle 23 of the power-on reset and in all 776 cycles after it
    PASS flat_timing at slow: 0 slew and 0 capacitance misses; setup WNS +30.1 ps, +262.5 ps across tiles; hold WNS +8.5 ps, +8.5 ps across tiles; clk skew 85.5 ps, insertion 602 and 613 ps top and tile
    PASS flat_timing at typical: 0 slew and 0 capacitance misses; setup WNS +176.0 ps, +485.6 ps across tiles; hold WNS +6.5 ps, +6.9 ps across tiles; clk skew 60.2 ps, insertion 467 and 476 ps top and tile
    PASS flat_timing at fast: 0 slew and 0 capacitance misses; setup WNS +232.7 ps, +614.3 ps across tiles; hold WNS +1.2 ps, +1.2 ps across tiles; clk skew 48.4 ps, insertion 340 and 347 ps top and tile
    PASS ir_sum: worst rail VDD drops 1.034% of the supply over both levels (at most 3%)
    PASS regfile_report: 7293 cells of the register file in each tile, box 53.51 x 66.42 um, placed in all 8 tiles
    PASS vt_mix ccu_tile: SLVT 0.34% of 58033 cells, utilization 54.1%
    PASS vt_mix kratie_ccu: SLVT 1.22% of 25848 cells, utilization 52.3%, widest channel 10.04 um

The worst flat hold at FF runs from tile 5's
``u_compact.srv_data_reg[35]`` into
``u_survivor.g_slot[5].g_entry[0].data_reg[35]``; the top's sign-off, on
the views, put no boundary path under +2.1 ps at FF, so the fast view
still reads about 1 ps optimistic there, as on run 34. The clk skew in
these lines spans both levels' flops, which the top's spread target does
not count.

``make clock-figures`` on the final database: ``clk`` at the top's flops
555.9 to 634.2 ps at SS (spread 78.2 ps, mean 602.3 ps), 1,718 clock
buffers (857 balance pads, 15 from the routed clock ECO), 857 hold buffers
(3.3% of 25,848 cells: clock stage 760, routed ECO 68, clean-up 6, route
fix 23), 24 of which end only on scan inputs.

=============================== =========== =========== ==============
figure                          run 34      run 35      target
=============================== =========== =========== ==============
``clk`` spread at the flops, SS 75.0 ps     78.2 ps     at most 80 ps
``clk`` mean insertion, SS      618.6 ps    602.3 ps    below 694 ps
worst port register, SS         24.5 ps     27.4 ps     within 30 ps
hold buffers, top               882, 3.4%   857, 3.3%   at most 10%
hold buffers, tile              407, 0.7%   407, 0.7%   at most 3%
power, top                      170.1 mW    170.1 mW    below 174.9 mW
flat hold at FF, across tiles   -7.9 ps     +1.2 ps     met
=============================== =========== =========== ==============

``make handoff`` on this build wrote every file of both levels, the scan
views included (a first attempt, started while the flat checks were still
writing their logs, stopped on a missing result line; it was run again
after them). ``signoff run --release`` on the tile, on its own output
folder, gave::

    SIGNOFF PASS ccu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top's ``signoff run --release`` was stopped by the kernel for memory
at its 11th minute, while the own checks and the clock figures ran beside
it, and was started again alone (10:40 to 11:24)::

    SIGNOFF PASS kratie_ccu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its ``record`` check passed against the figures that run 35's
``--record`` had written (18 of 18), and its ``lock`` check passed.
