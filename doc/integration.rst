Kratie-CCU integration notes
============================

Kratie-CCU is delivered as one hard macro, ``kratie_ccu``, 535.032 x
548.370 um, that contains eight copies of the hardened tile ``ccu_tile`` and
ten SRAMs. The chip places one macro per graphics cluster. Every port is
registered inside the macro, and the macro has one supply pair. Figures for
both levels come from run 37, the build of release 1.3, as numbered in
the run table, except where a section names run 26, the build of release
1.1, whose floorplan and grid release 1.3 keeps. Where a figure is read from a
view, the view is the one written by that run.

Pins
----

The table is read from the abstract of run 37 (``kratie_ccu.lef``). Pin
shapes are 0.4 um deep at the outline and as wide as their layer's minimum
width (0.018 um on M3, 0.024 um on M4 and M5, 0.032 um on M6 and M7), each on
a track of its layer. Within one group the pins are dealt to the layers in
turn, so neighbours on one layer are two or three pins apart. The pitch
column gives the mean step between pins on one layer.

================== ====== ============================== ============ ===== ==============
interface          edge   position along the edge (um)   layers       pins  pitch per layer
================== ====== ============================== ============ ===== ==============
``lch_``           north  x 262.59 to 272.42             M3, M5, M7   130   0.229 um
``gfe_``           south  x 262.59 to 268.68             M3, M5, M7   130   0.142 um
``dpu_``           south  x 268.86 to 272.41             M3, M5, M7   76    0.142 um
``axi_``           west   y 139.69 to 408.68             M4, M6       325   1.660 um
``apb_``           east   y 140.89 to 400.96             M4, M6       81    6.502 um
clocks             south  ``clk`` at x 268.72            M5           1     between ``gfe_`` and ``dpu_``
\                  east   ``pclk`` at y 404.24           M6           1     north of the ``apb_`` pins
resets             south  ``rst_n`` at x 268.75          M7           1     between ``gfe_`` and ``dpu_``
\                  east   ``presetn`` at y 407.48        M4           1     north of the ``apb_`` pins
\                  west   ``axi_aresetn`` at y 174.54    M4           1     among the ``axi_`` pins
scan               south  x 127.48 to 137.20             M3, M5, M7   32    0.94 um
\                  south  x 397.74 to 407.53             M3, M5, M7   40    0.76 um
\                  south  ``scan_en`` at x 268.82        M3           1     between ``gfe_`` and ``dpu_``
power              face   22 straps per net              M9           2     25 um per net
================== ====== ============================== ============ ===== ==============

The launcher pins fill the north end of the 10 um channel between tiles 1
and 2, and the south row of 209 pins (``gfe_``, ``dpu_``, ``clk``,
``rst_n``, ``scan_en``) fills the south end of the channel between tiles 5
and 6. These are the densest windows on the macro, three layers at
0.142 um each on the south edge. The scan pins
sit in the channels between tiles 4 and 5 (chains 0 to 7 and 16 to 23) and
between tiles 6 and 7 (chains 8 to 15 and 24 to 35). ``axi_`` and ``apb_``
span the spine, whose height is that of the west and east edges less the
two tile rows.

Blocked layers and halo
-----------------------

The obstructions of the run 26 abstract cover the whole outline on M1 to M9 (and on the
threshold implant layers). The macro routes its signals on M2 to M7 and its
grid on M1, M2 and M5 to M9, and nothing of the chip can be routed across
it. Its supply pins are reached from the Pad layer above M9.

Inside the outline the core keeps 2.16 um from the edge, but the
obstructions cover that margin too, so the chip's wires reach every pin from
outside the outline. We ask for these keep-outs, free of standard cells and
other blocks:

========================= ========= ==================================================
edges                     keep-out  reason
========================= ========= ==================================================
north and south           10 um     130 and 209 wires leave 9.8 um windows and must
                                    spread on M4 and M6 before they meet cells
west and east             1 um      pins 0.8 um apart or more, sparser than the tiles'
                                    pins (0.5 um per layer), which route with a 1 um
                                    halo inside the macro
========================= ========= ==================================================

The keep-out must stay well below the distance at which an output needs a
buffer. Every output pin is limited to 10 fF, which is about 35 um of wire
at the 0.25 fF per um that run 22 extracted for its longest tile net
(29.5 fF over 118 um). The launcher and front-end buses also need a corridor
of their window's width, straight north and south on M3, M5 and M7, that
other blocks do not obstruct.

Clocks
------

=========== ========= ==============================================================
clock       period    use
=========== ========= ==============================================================
``clk``     1.25 ns   core clock, balanced to the eight tiles' clock pins, the top's
                      flops and the ten SRAMs
``pclk``    10 ns     APB clock, asynchronous to ``clk``, clocks only the APB
                      slave's bus side at the east end
=========== ========= ==============================================================

In scan shift both clocks run at 10 ns with ``scan_en`` high. There are 36
chains, from ``scan_in[i]`` to ``scan_out[i]``, and chain 35 holds the
``pclk`` flops. Since commit 84b8375, after release 1.1, the flow
stitches each level's chains again once its clock tree is built, in the
tree's order, so a chain's order of flops is only known from the routed
level: ``make handoff`` writes it (Views below), and test patterns must be
generated from those files, not from the RTL or the synthesized netlist.
Release 1.1's chains are stitched by placement, and its hand-off has no
scan views. Every chain inverts between flops, since ASAP7's scan
flop has only an inverted output.

The timing views give the insertion of each clock as two arcs on its pin,
``min_clock_tree_path`` and ``max_clock_tree_path``. They are the earliest
and latest arrival of that clock at any clock sink behind the pin, written by
OpenSTA's ``write_timing_model`` on the routed and extracted top. The tool
sets the constraints' 5% OCV derate aside while it writes a view, so the arcs
have none. We quote their rise values, since every flop is clocked on the
rising edge. Beside them stands the mean arrival that sign-off's clocks
check measures the port registers from, which is where the port budgets
count from.

========= ====================== ================ ====================== ================
corner    ``clk`` tree path,     ``clk`` register ``pclk`` tree path,    ``pclk`` register
          min to max (ps)        mean (ps)        min to max (ps)        mean (ps)
========= ====================== ================ ====================== ================
SS        463.6 to 610.6         568.6            94.6 to 184.1          158.6 
TT        360.6 to 474.1         440.6            75.8 to 142.5          119.7 
FF        302.3 to 399.1         368.7            65.3 to 119.2          98.3  
========= ====================== ================ ====================== ================

All figures are from run 37 (views ``kratie_ccu_slow``,
``_typical`` and ``_fast``, read by ``scripts/view_figures.py``, and
sign-off's ``clocks`` check). The chip's clock tree must
bring ``clk`` to the macro's pin earlier than to the chip flops that talk to
the macro, by the registers' mean, as our top does for its tiles. The
same holds for ``pclk``. If the pin were balanced as an ordinary flop pin,
every port would lose that insertion from its budget.

The views' arcs do not match the arrivals at the flops.
``write_timing_model`` gives a tile's flops the arrival at the tile's
clock pin, without the tile's own insertion, and the arcs carry no OCV
derate. The flat timing of run 37, which reads the tiles' netlists, puts
``clk`` at the flops (top and tiles) at 566.2 to 673.4 ps at SS and 436.2 to
519.2 ps at TT on the late analysis, and from 316.1 ps at FF on the early
one. Those are the figures to balance against; the views' arcs are left as
the tool writes them.

Port timing
-----------

Every input is captured in a flop and every output leaves from a flop. The
budgets below are the delay that the outside may use, as a share of the
port's clock period, counted from the mean clock arrival at the macro's port
registers. Insertion inside the macro is therefore not part of them.

=================================== ======= =========== ==========
ports                               edge    clock       budget
=================================== ======= =========== ==========
``lch_*``                           north   ``clk``     65%
``gfe_*``, ``dpu_*``                south   ``clk``     40%
``axi_*``                           west    ``clk``     50%
``apb_*``                           east    ``pclk``    50%
``presetn``                         east    ``clk``     50%
``rst_n``, ``scan_en``              south   ``clk``     50%
scan chains 0 to 34                 south   ``clk``     50%
``scan_in[35]``, ``scan_out[35]``   south   ``pclk``    50%
=================================== ======= =========== ==========

In shift every budget is 40% of the 10 ns period. ``presetn`` is timed
against ``clk`` although it sits with the APB pins, because it has a
synchronizer in each domain and the ``clk`` side is the tighter.

The launcher port is the tightest. Of the 1.25 ns, 0.8125 ns belong to the
launcher and 37 ps to clock uncertainty, which leaves 0.40 ns from the queue
output flops' clock arrival to the north pins.

A port register away from the mean takes its offset from the slack of its
own port paths, which sign-off times with the register's real arrival. The
flow aims at 30 ps, and sign-off's own check allows 5% of the period
(62.5 ps for ``clk``, 500 ps for ``pclk``). The specification's section on
clock trees derives what the budgets need. Run 37 measured the following.

============ ======================================== ============== ========
corner       worst port register (of 598 on ``clk``   from the mean  allowed
             and 79 on ``pclk``)
============ ======================================== ============== ========
``clk`` SS   ``u_axi.fill_data_reg[129]``             34.6 ps early  62.5 ps
``clk`` TT   ``u_axi.fill_data_reg[129]``             24.9 ps early  62.5 ps
``clk`` FF   ``u_survivor.lch_data_reg[84]``          24.6 ps late   62.5 ps
``pclk`` SS  ``u_apb_slave.write_data_reg[20]``       27.3 ps early  500 ps
============ ======================================== ============== ========

Sign-off's check passes at every corner. At TT and FF every port register
of ``clk`` sits within the flow's 30 ps, and at SS the R-channel beat
register's earliest flops sit 34.6 ps early. Sign-off's worst setup path,
87.9 ps at SS, is a port path (``lch_credit`` into
``u_survivor.credit_returned_reg``). Its worst hold, +5.0 ps at SS and
+2.2 ps at FF, runs from a tile output into the status registers.

The views' port arcs contain the insertion, because they are measured from
the clock pin. For example, the latest launcher output leaves 785 ps after
the edge at ``clk`` at SS, of which roughly 0.56 ns is insertion. The table
gives the worst arc of each interface at a 10 fF load (run 37), the
earliest from the views' early arcs. A negative
setup means that the data may arrive that long after the edge at the pin.

=========== =========== ====================== ============= ======================
ports       setup, SS   clock to output, SS,   hold, FF      clock to output, FF,
                        latest                               earliest
=========== =========== ====================== ============= ======================
``lch_*``   -278 ps     807 ps                 306 ps        409 ps
``gfe_*``   -172 ps     842 ps                 317 ps        507 ps
``dpu_*``   -109 ps     986 ps                 278 ps        597 ps
``axi_*``   -146 ps     864 ps                 315 ps        410 ps
``apb_*``   97 ps       356 ps                 62 ps         159 ps
=========== =========== ====================== ============= ======================

The scan ports are left out, because the views give them the flow's
allowance of eight ``clk`` cycles for shift rather than a functional
budget.

Resets
------

The three resets are active low. ``rst_n`` resets the core, ``presetn`` the
APB side, and ``axi_aresetn`` is the ARESETn of the AXI read interface, which
must be the fabric's own reset for that interface. What each does, alone and
together, is in the specification (Clocks and resets). The chip's reset
controllers must keep to these rules:

- A power-on holds all three low from the time ``clk`` starts and releases
  ``rst_n`` and ``presetn`` within 4 ``clk`` cycles of each other. The
  launcher is in reset while both of the unit's resets are low, and leaves
  it no earlier.
- Any other pair of ``rst_n`` and ``presetn`` that overlap is released at least
  7 ``clk`` cycles apart.
- ``axi_aresetn`` falls only while ``rst_n`` is low, or in the same cycle, and
  stays low for at least 5 ``clk`` cycles.

A core reset alone can last longer than its 32 cycles, because the core waits
for a pending AR and for the bursts that the fabric has taken. Unless the
fabric is reset too, it must keep answering during a core reset. The
launcher may keep returning credits.

Power
-----

In the run 26 abstract the supply pins are ``VDD`` and ``VSS``, each 22
straps on M9 that run north to south over the whole core (y 2.15 to
546.22 um), 1.6 um wide at a 25 um pitch per net. Strap centres are at x = 4.16 + 25k um for ``VSS`` and
6.16 + 25k um for ``VDD``. M8 straps of the same size run east to west
under them, inside the macro and not as pins.

Sign-off's IR analysis of run 37 fed each net over its 22 M9 straps, each
held at the ideal supply along its whole length. The configuration gives no
separate feed points. The tile's analysis (run 37) fed the tile the same way
over its 25 M6 straps per net. We therefore ask the chip grid to land on
every strap of both nets from the Pad layer, with taps at most 25 um apart
along each strap, the straps' own pitch. Even then the top's drop will be
somewhat larger than below, because the analysis held each whole strap at
the supply. A feed at points was not analysed.

The limit is 3% per rail, shared between the levels, since their drops add.

============== ====== ================ ================ ===================
level          share  ``VDD``          ``VSS``          run
============== ====== ================ ================ ===================
``ccu_tile``   1%     0.164%           0.185%           run 37
``kratie_ccu`` 2%     0.883% (6.18 mV) 0.842% (5.90 mV) run 37
sum            3%     1.047%           1.027%           ``make ir-sum`` on
                                                        both
============== ====== ================ ================ ===================

The drop is computed at TT (0.7 V) with the workload's power, 170.6 mW for
the macro in run 37, and the SRAMs at the specification's 3 mW (256x64) and
5 mW (256x128). The drop from the chip's supply to the straps adds to these
figures.

SRAM models
-----------

The ten SRAMs are ``fakeram_256x128`` and ``fakeram_256x64`` from the ASAP7
platform. Their Liberty has one corner (typical, 0.7 V, 25 C) and a flat
access of 0.218 ns for any slew and load, and the flow uses it at SS, TT and
FF alike. The constraints derate the SRAM cells by 10% in each direction,
which makes the access 0.240 ns at the late edge, but that derate stands in
for a characterization. The figures that rest on these models are
therefore estimates: the slack of every path to or from an SRAM pin at each
corner, the power of the macro and the IR drop above.

Views
-----

``make handoff`` collects the views of both levels in
``build/handoff/ccu_tile`` and ``build/handoff/kratie_ccu``, and the
register-file report and the own checks' results in ``build/handoff``. It
stops on a file that is missing or empty. The views of release 1.3 were
written by ``make handoff`` on the build of run 37, after its ``make signoff``, and
every file in the table below came from that build (those of release 1.2
from run 35's and of release 1.1 from run 26's).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``LEVEL.v``
     - netlist of the routed level
   * - ``LEVEL.lef``
     - abstract, with the pins and the occupied layers
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing views at SS, TT and FF, each written in a session of its own
       with the extracted wires
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of each mode, with the port budgets' reference registers
       resolved
   * - ``final.spef``, ``final.gds``
     - extracted wires and layout
   * - ``LEVEL_scan.def``
     - the level's scan chains as a DEF ``SCANCHAINS`` section, traced
       from the routed database: each chain's scan-in and scan-out ports
       and its flops in shift order, for test pattern generation
   * - ``LEVEL_scan_chains.txt``
     - the same chains as a table: chain, scan-in and scan-out ports,
       length, and the flops in shift order; the top's chains 0 to 31 pass
       through the tiles, whose lengths come from the tile's table
   * - ``regfile_report.log``
     - the register file's cell count, area and placed box in the tile and
       in each of the eight tiles of the top
   * - ``regfile_cells.txt``
     - one line per counted register-file cell, with its part of the file,
       its instance and its placed box in the tile (um)
   * - ``own_checks.txt``
     - the result line (PASS or FAIL) of each of the project's own checks,
       which are scan shift in the tile and the top, the four-state reset
       check on RTL and netlist, flat timing, the summed IR drop, the
       register-file report and the threshold mix of each level

Every input pin of a timing view carries a 320 ps ``max_transition``, the
kit cells' own limit, because the views would otherwise leave the nets that
drive the pins unchecked. Every output pin carries a ``max_capacitance``
equal to the load that the level's constraints time it with: 32 fF on the
tile, whose outputs leave from a BUFx4f at the pin, and 10 fF on the top. A
parent that needs a longer net must buffer it. The views carry no driving
cell on their inputs.

Each output has two ``rising_edge`` arcs from its clock. The first is the
latest path to the pin, as ``write_timing_model`` writes it, and serves
setup. The second is the same table moved by the difference between the
earliest and the latest path at each edge, and serves hold: 8 to 14 ps at
FF and 15 to 27 ps at SS on the tile, because the timer takes the low end
of each pin's capacitance range on the early path. With one arc, the top
read hold across the tile boundary up to 9 ps better at FF than flat
timing did (run 34). OpenSTA merges arcs between the same pins and drops an
arc without a condition beside one that has one, so both arcs carry a
``when`` condition that always holds (``scan_en | !scan_en`` and
``!scan_en | scan_en``). A timer that reads the view takes the later arc
for setup and the earlier one for hold.

Known limits of this release
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - limit
     - figure
     - source
   * - The Hi-Z test rarely culls. View 0's one norm bound must also cover
       the projection rows, whose norms carry the pixel scale, so the near
       depth is ``w - 2,700 R`` and a lookup is made only for spheres beyond
       about 2,700 radii. Culling stays conservative, so the launcher
       receives more survivors than an exact test would send.
     - Norm bound about 2,700 for a 3840-pixel target. No run measures the
       cull rate.
     - Design review T1, open
   * - The context bound of 16 entries per walk is searched over every tree
       of six levels and four children, but the sharing rules are searched
       only with up to two instances and without the reserve cut.
     - Peak 16 entries in the walk search; 1,452,091 states of the sharing
       search at 24 entries.
     - Design review T2
   * - Streams of full trees lose a few test slots at 32 entries while a
       root waits, because the oldest instance waits for a decision while
       the younger ones hold every entry that its reserve leaves them.
     - 5 of 4,360 slots at 32 entries (roots 790 slots apart), none at 24
       or 40.
     - ``make tile-entries``, design review U2 (open item
       ``tile_entries``)
   * - The SRAM models are typical only, so SRAM path slack, the macro's
       power and the IR drop are estimates (SRAM models above).
     - Flat access of 0.218 ns at every corner, derated by 10%.
     - Platform views
