# Kratie-CCU

Kratie-CCU is the cluster-culling unit of a GPU's mesh-shader front end, one per
graphics cluster. It walks each instance's cluster hierarchy for up to four views,
tests every node against the view frusta and, for the main camera, a Hi-Z occlusion
pyramid, and sends the surviving leaf clusters to the mesh-shader launcher. It is
built in ASAP7 at 800 MHz as two levels: the traversal tile `ccu_tile`, hardened
once and placed eight times, and the top `kratie_ccu` with ten SRAMs.

![kratie_ccu after routing](runs/kratie_ccu_final.png)

The picture is the routed top of run 23 (M4 to M7 and the outlines, made
with `flow/lib/image.py` from its routed database, before fill): the eight
tiles under their M7 straps, the spine with the staging SRAMs on the west
and the Hi-Z SRAMs on the east, and the launcher and front-end buses in the
centre channels. `runs/ccu_tile_final.png` shows the routed tile of the
same run.

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. Both levels give **SIGNOFF PASS**
on the build of run 23, and every own check passes, flat timing included.
`make signoff` was started from a clean checkout at commit b6e1522 and
rebuilt both levels to GDS. Its first sign-offs failed one check each: the
tile's `rtl` check could not pair the second edge unit's numerators after
synthesis had restructured them, and one tile output of the top was
loaded 2.15 fF over the new 32 fF limit of the tile's views. The first was
mended in the tile's sign-off configuration (commit aec52a7), after which
the tile's sign-off on the same build gave SIGNOFF PASS (27 checks). The
second was mended in the route fix (commit 3065c09), which `make
finish-top` reran with every earlier stage's inputs unchanged, and the
top's sign-off then gave SIGNOFF PASS (29 checks); the own checks and
`make handoff` were rerun on that build. So the release was not built by
one uninterrupted `make signoff` at a single commit, and the record in
`runs/release-build.rst` says which step ran at which commit. Later commits
change documents and run records only.

Open: streams of full trees lose up to 5 slots in 4,360 at 32 entries
(`tile_entries`), design review T1 and U2, and the items below.
`signoff run --release` on both levels was started on run 23's build and
did not finish, so no release verdict is recorded.

## After release 1.0

Two changes followed the release. The reserve cut of the tile scheduler
gained a third step, which ends the lost slots of tree streams at 24
entries (design review U1). It is built only below 32 entries, so the
32-entry scheduler is the logic of run 23, proved equal by a Yosys
equivalence check. Built at every size it also ended the losses at 32
entries, but the top bench's admission run then fell to 997 tests per
1,000 cycles, so that version (run 24) was stopped and left out. The
floorplans now set each level's core to the outline frozen at RTL freeze,
where run 23 had come out one placement site narrower. Run 24's floorplans
gave the frozen cores at both levels (tile 121.176 x 133.110 um, top
530.71 x 544.05 um). Run 25, a `make signoff` from a clean checkout of
commit 26008e8, rebuilds both levels with these changes. Its tile gave
SIGNOFF PASS at the first attempt (27 checks) on the frozen outline
(125.176 x 137.110 um, 17,163 um2): setup +17.6 ps, hold +15.7 ps at SS and
+6.2 ps at FF, mutants 27 of 30 and 19 of 20, IR drop 0.20%, 12.64 mW, 57.0%
routed. The top reached its GDS on the frozen outline (535.032 x 548.370
um, 52.8%), with setup +87.2 ps and hold +14.3 ps at SS and +13.6 ps at FF
in the flow's final report. The top's sign-off failed one check, `electrical`:
one tile output (`g_tile[5].u_tile/sts_err_instance[12]`) is loaded 33.05 fF
against the views' 32 fF, which the route fix left unbuffered (listed in
`signoff/pending`). The own checks of run 25 did not run. So run 25 is not
signed off, so the table below keeps run 23's figures, and the released build
keeps the narrower outline.

## Targets and measured results

Every figure is from run 23 of `runs/runs.rst`, the release build: tile
figures from `signoff run signoff/ccu_tile.toml --record` at commit aec52a7
(SIGNOFF PASS), top figures from `signoff run signoff/kratie_ccu.toml
--record` at commit 3065c09 (SIGNOFF PASS), own checks from
`make own-checks` on the same build, except where a row names another
source.

| target | specification | measured | where |
|---|---|---|---|
| core clock, tile | 1.25 ns at SS 0.63 V 100 C | setup +13.3 ps; passes in func and shift | tile sign-off `slack` |
| hold, tile (SS, FF) | met | +14.9 / +5.2 ps | tile sign-off `slack` |
| core clock, top | 1.25 ns | setup +50.9 ps at SS | top sign-off `slack` |
| hold, top (SS, FF) | met | +18.6 / +13.8 ps | top sign-off `slack` |
| flat timing, both levels | met, with the cells' slew and capacitance limits | setup +19.0 ps, hold +2.3 ps (also across the tile boundary); 0 slew and 0 capacitance misses, so the check passes | `make flat-timing` |
| node tests per 1,000 cycles | at least 1,000 | 1,000 | top bench `workload` |
| Hi-Z round trip | at most 7 cycles | 6 | top bench `workload` |
| same-cycle bypass hits | at least 1 | 4,635 (top), 1,346 (tile bench) | benches |
| lost slots, full trees (R1) | none | four trees: 0 at 24, 32 and 40 entries; streams of twelve trees (roots 0, 600 and 790 slots apart): 0 at 24 and 40 entries, at 32 entries 5 of 4,360 (790 apart) and 5 (all at once), so missed (open item `tile_entries`); RTL at commit 26008e8 | tile bench, `make tile-entries` |
| tile size | about 26,000 cells (plan), 52,000 locked | 57,105 after synthesis, 53,057 without buffers and ties | tile sign-off `size` |
| utilization | tile 52%, top 52% | tile 52% of the placed netlist at the floorplan, 57.3% routed after clock tree and hold repair; top 52.7% routed | `make vt-mix` |
| tile aspect ratio | at most 1.5 | 1.10 (125.1 x 137.1 um) | tile sign-off |
| outline | tile 17,100 to 17,200 um2, top 293,000 to 293,800 um2 | 17,155 and 293,277 um2 | sign-off `goals` |
| channels between tiles | at most 12 um | 10.09 um | `make vt-mix` |
| SLVT share | at most 32% | tile 0.30%, top 0.67% | `make vt-mix` |
| routing layers | tile M1 to M6, top M1 to M7 | tile M2 to M6, top M2 to M7, 0 markers | sign-off `routing` |
| slew, capacitance | Liberty limits, and the views' pin limits | tile: worst slew 300 ps against 320; top: worst slew 277 ps, worst tile output load 31.7 fF against the views' 32 fF | sign-off `electrical` |
| port registers | budgets counted from their mean (plan: within 30 ps) | tile 17.9 ps; top 31.0 ps before the mean at SS (`u_feeder.arrival_fields_reg[20]`), against sign-off's 62.5 ps | sign-off `clocks` |
| static IR drop | 3% per rail (tile 1%, top 2%) | tile 0.22% (VSS); top 0.85% (VDD); sum over both levels 1.05% (VSS) | sign-off `ir`, `make ir-sum` |
| power | none set | tile 12.7 mW; top 174.4 mW with tiles | sign-off `power` |
| DRC, LVS | clean | both levels clean (DRC on sampled windows, tile 37 of 182, top 594 of 2,970; LVS by connectivity, as ASAP7 has no deck) | sign-off `drc`, `lvs` |
| mutants | 85% (all), 70% (control) | tile 90% / 95%; top 86.7% / 75% | sign-off `mutants` |
| scan chains | within one clock, at most 2,000 flops | 36 chains, 68,615 flops, longest 1,975, each shifts through | `make scan-shift` |
| register file | cell count and placed box in each tile | 7,274 cells with the read, bypass and write logic; box 50.5 x 64.8 um from (52.7, 5.9) um of the tile, placed in all eight tiles; global route has no overflow there (`runs/ccu_tile_regfile.png`) | `make regfile-report` |
| coverage | 90% lines and branches | tile 100% / 98.9%; top 100% / 99.5% | sign-off `coverage` |

## Clock trees and hold buffers

`make clock-figures` reads each level's routed database at SS with its own
extracted wires and sign-off's functional constraints, and takes the hold
buffers of each stage from that stage's log, checked against the buffers
in the database. All figures are from run 23's build. Insertion runs from
the level's `clk` port to its flops' clock pins; the tile is timed alone,
with the `BUFx2` driving cell that its constraints give every input.

| figure, SS | `ccu_tile`, run 23 | `kratie_ccu`, run 23 |
|---|---|---|
| `clk` insertion at the flops | 261.2 to 320.8 ps, mean 289.8 ps | 628.6 to 837.5 ps, mean 681.0 ps |
| spread, max minus min | 59.6 ps | 208.9 ps |
| buffers on the clock nets | 1,324 from the tree builder (30 of them delay buffers) | 2,267: 871 from the tree builder, 20 from clock net repair, 1,334 balance pads, 26 root, tile and SRAM drivers, 16 from the routed clock ECO |
| hold buffers, clock stage | 7,456 | 13,058 |
| hold buffers, global route | 220 | none, not repaired there |
| hold buffers, routed ECO | 2 | 2,130 |
| hold buffers, route clean-up | 0 | 90 |
| hold buffers, route fix | no such stage | 0 |
| hold buffers in all | 7,678 | 15,278 |
| share of the level's cells | 11.8% of 65,249 | 37.5% of 40,731 |
| hold buffers ending only on scan inputs | 6,221 (81%) | 8,036 (53%) |
| utilization, routed | 57.3% | 52.7% |

Cells are standard cells without fill, taps and decap. The top's 15,278
hold buffers come close to its 17,303 cells after synthesis.

Most hold buffers guard scan shift paths. The chains are stitched by
position at placement, before the tree exists, with each QN driving the next
SI directly. In the tile, 6,469 of the 7,893 scan links join flops on
different leaf nets, and 4,459 of those took 6,233 hold buffers, while none
of the 1,424 links within one leaf net took any. The flow's constraints time
SI at the 1.25 ns clock, and the repairs add a margin to the 8 ps hold
uncertainty (in the tile 10 ps up to global route and 5 ps after routing,
at the top 20 ps at the clock stage and 15 ps after routing). Counted once
on runs 21 and 22's clock-stage databases with placement estimates, that
margin raised the fast corner's endpoints to mend from 1,700 to 4,579 in the
tile and from 1,855 to 6,485 at the top. At the top, with twice the tile's
margin, 1,500 of the 1,997 links within one leaf net still took hold
buffers. The top's insertion comes from padding each gate and leaf group up
to the latest one, and most of its spread from the 123 flops behind 10 or 11
balance pads, which arrive at 804.6 to 837.5 ps once routed while the 95th
percentile is 729.0 ps. Reworking the tree and the hold repair is left for a
later release.

## Open items

Every item is also in `signoff/pending` where it has a sign-off key.

- The top's mutation check catches 26 of 30 mutants over all modules and
  15 of 20 in the control draw, each at its bar (run 23). Of the nine
  survivors, five are equivalent or change only what the specification
  leaves free (a bit of a signed compare with zero, a pick value used only
  when nothing is picked, the survivor order, a flag that only an APB
  master holding `PENABLE` past a transfer could see, and a plane write one
  cycle late that the same held word rewrites). One (`|slot_free` stuck at
  1 in the tile's root accept) is, by our reading of the feeder's hold and
  registered choice, out of reach from the ports, since no root is sent to
  a tile without a free slot; this was reasoned, not proved. Three change the
  tiles' age stamps and so the issue order, which the specification leaves
  open in part (interface, Where requests meet), and no run has shown them
  at the ports.
- The tile's mutation check catches 27 of 30 mutants over all modules and
  19 of 20 in the control draw. Of the four survivors, one changes only
  what the specification leaves free: bit 3 of `sts_hiz_cycles` toggling
  between `sts_hiz_valid` pulses, which the interface defines only with
  its pulse and the top reads only then. One changes the pick only when
  two offers' stamps differ by exactly 4,096 (bit 12 of one stamp
  difference held at 0), which needs a run to wait while 4,096 later runs
  are written. No run of the bench reaches that. Two rewrite the stamp of
  one entry (entry 28 in every cycle, entry 26 at every child run). A stamp
  is read only when an instance goes back to a run below its newest, and it
  orders only instances other than the oldest. Any instance but the oldest
  takes an entry only in a slot where the oldest has no run and so holds at
  most 3 entries, and the rule that keeps the oldest's reserve of 16 then
  leaves at most 19 in use. Entries 26 and 28 therefore go only to the
  oldest instance, or to
  the second oldest while the oldest drains, and the mutants show only if
  the second oldest then builds on that entry and comes back to it before
  the oldest ends, in a slot where a third instance offers. This was
  reasoned, not proved, and streams of full trees built to reach it did not.
- Streams of full trees lose a few slots at 32 entries while a root waits:
  5 of 4,360 with roots 790 slots apart and 5 with all twelve roots there
  from the start, none at 24 or 40 (`make tile-entries`, open item
  `tile_entries`). The oldest instance waits for a decision while the
  younger ones hold every entry that its full reserve leaves them. The
  reserve cut that ends this at 24 entries cost the top bench's admission
  run 16 slots when built at 32 (design review U2), so it is not built
  there.
- The released build (run 23) is one placement site narrower than the
  frozen outline, inside the locked die-area goals. The floorplans now set
  the frozen cores; run 25 is the first full build with them.
- The Hi-Z test rarely culls, because view 0's single norm bound also covers
  the projection rows (design review T1). The context bound of 16 entries is
  searched exhaustively (T2), but the search of the sharing rules follows
  them before the reserve cut, with at most two instances. Of the reserve
  cut's figures, 9 is searched and 15 and 12 are measured by the occupancy
  model's check.
- The tile's utilization is 57.3% once its 1,324 clock buffers and 7,678
  hold buffers are in, against 52% at the floorplan, and hold buffers are
  37.5% of the top's cells (see Clock trees and hold buffers).
- The top's tree pads its gate and leaf groups on placement estimates; once
  routed, its registers spread over 209 ps at SS (run 23), and the routed
  clock ECO mends only late port registers and slow edges. The worst port
  register is 31.0 ps before the mean at SS (`u_feeder.arrival_fields_reg[20]`) (run 23), against the plan's 30 ps; the specification
  derives why the port budgets hold regardless (Clock trees). A rule for
  early port registers, tried on run 22, is described in
  `runs/release-build.rst` and is not in the flow.
- The tile's rtl check rests 51 of 23,413 compare points on its random runs,
  since synthesis restructured the second edge unit's numerators in run 23
  (`[[retimed]]` in `signoff/ccu_tile.toml`).
- The SRAM models are typical only, so every figure that rests on them
  (SRAM paths, macro power, IR drop) is an estimate; the IR analysis feeds
  each supply over all its M9 straps, not from point bumps.
## Building and testing

The tools needed are Yosys (with read_slang), OpenROAD, Verilator, Icarus
Verilog, KLayout, Python 3 and the `signoff` command, which is the project's
sign-off. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs, is

    make ci

It runs `signoff` on both levels for the lock, the design description, the
benches, the mutation check and coverage, the tile flow through placement,
the early sign-off checks of both levels and the floorplan check. These run
side by side (make `-j`), every one to its end, and `make ci` fails if any
one failed.

`make signoff` builds both levels to GDS (`make finish-top` and
`make abstract-tile` for the tile's views), runs `signoff` on each, and runs
the project's own checks (`make own-checks`): scan shift through every chain,
the four-state reset check in Icarus, flat timing across both levels, the
summed IR drop, the register-file report, and the threshold mix with
utilization and channels. `make handoff` writes the hand-off views of
both levels (GDS, LEF, Liberty at each corner, netlist, SPEF and the SDC
of each mode) to `build/handoff`. Other targets:
`make place-tile`, `make place-top`, `make early`, `make check-floorplan`,
`make images`, `make regfile-picture` (the register file and the plane
lanes on the tile's global route congestion), `make model-check` (the
reference model's unit tests and the occupancy check with its exhaustive
walk search and the search of the reserve cut's last figure), `make model-sharing` (the exhaustive search of the sharing
rules with two instances, about two minutes, not in CI), `make tile-entries`
(the tile bench's four full trees, and a stream of twelve with roots 0, 600
and 790 slots apart, at 24, 32 and 40 context entries) and
`make clock-figures` (clock insertion, clock buffers and hold buffers of both
routed levels).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top and tile testbenches |
| `model/` | bit-exact reference model, occupancy model, case generators |
| `tests/cases/` | bench inputs and expected results, generated by `model/gen_cases.py` and `model/gen_tile_cases.py` |
| `constraints/` | SDC per level, by clock and interface |
| `flow/` | Tcl flow library and per-level setup, floorplan, clock and ECO scripts |
| `signoff/` | sign-off configurations, locked limits and the open items |
| `designs/` | design descriptions read by `signoff` |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records and layout pictures |
