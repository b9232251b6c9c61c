# Kratie-CCU

Kratie-CCU is the cluster-culling unit of a GPU's mesh-shader front end, one per
graphics cluster. It walks each instance's cluster hierarchy for up to four views,
tests every node against the view frusta and, for the main camera, a Hi-Z occlusion
pyramid, and sends the surviving leaf clusters to the mesh-shader launcher. It is
built in ASAP7 at 800 MHz as two levels: the traversal tile `ccu_tile`, hardened
once and placed eight times, and the top `kratie_ccu` with ten SRAMs.

![kratie_ccu after routing](runs/kratie_ccu_final.png)

The picture is the routed top of run 37, release 1.3 (M4 to M7 and the
outlines, made with `flow/lib/image.py` from its final DEF): the eight tiles under their M7
straps, the spine with the staging SRAMs on the west and the Hi-Z SRAMs on
the east, and the launcher and front-end buses in the centre channels.
`runs/ccu_tile_final.png` shows the routed tile (M5 and M6) of run 32,
which runs 34 to 37 repeat.

## Release 1.3 (run 37)

Release 1.3 is the build of run 37 (`runs/fabric-reset.rst`), the top with its own
AXI reset, `axi_aresetn`: only the fabric's reset now clears a pending AR
and the count of bursts outstanding, and a core reset waits for a pending
AR as well as for every burst taken (design review V2 and W1). `make
signoff SIGNOFF_FLAGS=--record` ran at commit 1681a48 in run 36's build
folder. The tile's stages printed "inputs unchanged" and its sign-off gave
**SIGNOFF PASS** (27 checks) with run 36's figures. The top ran from
synthesis to GDS, and the bench and document commits up to 88d9555 landed
before its sign-off started: **SIGNOFF PASS** (29 checks). `make
own-checks` then ran on the same build beside the top's `signoff run
--release`, and the kernel stopped its flat timing at SS for memory, so
`make signoff` ended with an error. Every other own check passed in that
run, and flat timing at SS, run again alone with the Makefile's command,
passed. `signoff run --release` gave SIGNOFF PASS on the tile (28 checks,
at f0c5a2a with the same tile inputs) and on the top (30 checks, started at
ccc9198 with run 37's recorded figures, which a6e66bc committed, and run
beside the own checks), and `make handoff` on the same build wrote
every view of both levels, the scan views included. So make signoff did
not pass as one run, and release 1.3 rests on its two sign-offs, its own
checks and the one corner run again. Commits after 1681a48 change only the
benches, the four-state check's stimulus, documents, run records and the
layout picture, so a clean `make signoff` at any of them rebuilds it. No
ECO script or patch of an earlier layout is left in the tree.

Against run 36, the top's RTL changed only in its reset control and AXI
master, and the top moved as follows (sign-off figures at SS unless named):

| figure | `kratie_ccu`, run 36 | `kratie_ccu`, run 37 |
|---|---|---|
| cells after synthesis, placed | 17,277, 26,820 | 17,307, 26,562 |
| setup | +102.7 ps | +87.9 ps |
| hold at SS / TT / FF | +5.8 / +7.4 / +2.0 ps | +5.0 / +4.5 / +2.2 ps |
| worst port register from the mean | 26.8 ps | 34.6 ps (`u_axi.fill_data_reg[129]`) |
| `clk` insertion at the flops (`make clock-figures`) | 554.5 to 674.4 ps, spread 119.9 ps | 566.2 to 673.4 ps, spread 107.1 ps |
| hold buffers | 1,585, 5.9% | 1,441, 5.4% |
| IR drop, VDD / VSS | 0.866% / 0.957% | 0.883% / 0.842% |
| power | 170.6 mW | 170.6 mW |

Release 1.2's targets of at most 80 ps of spread and of port registers
within 30 ps of the mean are missed on run 37 (open items); the hold
buffers stay within its 10% of the top's cells.

## Release 1.2

Release 1.2 takes any overlap of a core reset and an APB reset as a
power-on (design review V1), and its RTL withdraws a pending AR in an
overlap and can leave a core reset with an AR pending (V2, W1). Run 36
mended V1 and was not a release; run 37 mends all three.
Release 1.2 is the build of run 35 (`runs/release-1.2.rst`), one `make
signoff SIGNOFF_FLAGS=--record` at commit bb0f1ff in run 34's build
folder: the tile's stages up to its finish were unchanged, and the flow ran
again from the tile's views and the top's floorplan. The own checks ran
at 3b0cac8, which changes only the flat-timing check and documents. The
build gives **SIGNOFF PASS** on the tile (27 checks) and on the top (29
checks), the top's sign-off alone on the machine, and every own check
passed, flat timing at SS, TT and FF included. `signoff run --release` on
the same build gave SIGNOFF PASS on the tile (28 checks) and on the top
(30 checks; a first attempt, with the own checks running beside it, was
stopped by the kernel for memory). `make handoff` wrote every view of both
levels, the scan views included. Release 1.2 is commit abf51a1. Commits
after 3b0cac8 up to it, and after it, change only documents, run records,
the layout picture and `scripts/view_figures.py`, so a clean `make
signoff` at 3b0cac8 or abf51a1 rebuilds it.

Run 34, the build before, passed sign-off at both levels but failed flat
timing at FF by 7.9 ps across the tile boundary. The tile's views gave
each output one clock-to-output arc, from the late path, and the top read
hold from it; the views now carry a second arc from the early path
(integration notes, Views), and the top mends the boundary paths that
need it. Against release 1.1 (run 26), on the same RTL, netlists and
outline:

| figure | `ccu_tile`, run 26 | `ccu_tile`, run 35 | `kratie_ccu`, run 26 | `kratie_ccu`, run 35 |
|---|---|---|---|---|
| setup at SS (sign-off) | +17.6 ps | +25.3 ps | +74.6 ps | +79.3 ps |
| hold at SS / FF (sign-off) | +15.7 / +6.2 ps | +12.2 / +5.0 ps | +14.3 / +13.4 ps | +2.2 / +2.1 ps |
| hold buffers | 6,243, 9.8% of 63,869 cells | 407, 0.7% of 58,033 cells | 17,233, 40.1% of 43,001 cells | 857, 3.3% of 25,848 cells |
| `clk` spread at the flops (SS) | 39.8 ps | 57.2 ps | 205.0 ps | 78.2 ps |
| `clk` mean insertion (SS) | 287.4 ps | 286.6 ps | 694.0 ps | 602.3 ps |
| worst port register from the mean (SS) | 16.2 ps | 17.4 ps | 47.2 ps | 27.4 ps |
| power at sign-off | 12.6 mW | 12.33 mW | 174.9 mW | 170.1 mW |

Met on run 35, every target of this release: the top's spread at most 80
ps, its port registers within 30 ps of the mean and its mean insertion
under 694 ps; hold buffers at most 3% of the tile's cells and 10% of the
top's; lower power at both levels; SIGNOFF PASS at both levels and every
own check. The top's figures for hold buffers, spread and mean come from
`make clock-figures` on the final database, the port registers from
sign-off's clock arrivals. Flat timing across both levels keeps +8.5,
+6.9 and +1.2 ps of hold across the tiles' pins at SS, TT and FF (run 26's
check, with both corners in one session and hold at FF alone, read +2.6
ps).

## Release 1.1

Release 1.1 is commit 87ca99f. It is the build of run 26, one
`make signoff SIGNOFF_FLAGS=--record` from a clean checkout of commit
2d8c05f with an empty build folder. That run rebuilt both levels to GDS,
gave **SIGNOFF PASS** on the tile (27 checks) and on the top (29
checks) at the first attempt, and every own check passed, flat timing
included. `make handoff` on the same build wrote every view that the
integration notes list. Commits after 2d8c05f up to 87ca99f change only
documents, run records, pictures and `signoff/pending`, so a clean
`make signoff` at either commit rebuilds release 1.1. `signoff run
--release` on the same build gave SIGNOFF PASS on the tile (28 checks) and
on the top (30 checks). The repository holds no tags: releases are named
by commit.

Release 1.0 was commit b5ea9ae, run 23's build. Run 23 started from a
clean checkout of b6e1522, and its two levels passed only after a mend of
the tile's sign-off configuration (aec52a7) and a second route fix of the
top (3065c09), so it was not one uninterrupted `make signoff`. A clean
`make signoff` at 3065c09 is the nearest rebuild of it, and it was not run
as such. Its outline was one placement site narrower than the frozen one.
Since then the floorplans set each core to the frozen outline, the reserve
cut gained a third step that is built below 32 entries
(`runs/reserve-cut.rst`), and the route fix buffers every tile output with
over 30 fF on its net (`runs/clean-signoff.rst`). At 32 entries the
scheduler is still run 23's logic, proved equal by a Yosys equivalence
check.

Open: streams of full trees lose up to 5 slots in 4,360 at 32 entries
(`tile_entries` in `signoff/pending`), design review T1 and U2, and the
other items below.

## Targets and measured results

Every figure is from run 37 of `runs/runs.rst`: `make signoff
SIGNOFF_FLAGS=--record` at commit 1681a48 (the top bench at 88d9555), which
ran `signoff run` on each level (both SIGNOFF PASS) and then `make
own-checks` on the same build, except where a row names another source. The
tile's RTL, bench, netlist and outline are release 1.1's, and its figures
are run 35's again.

| target | specification | measured | where |
|---|---|---|---|
| core clock, tile | 1.25 ns at SS 0.63 V 100 C | setup +25.3 ps; passes in func and shift | tile sign-off `slack` |
| hold, tile (SS, FF) | met | +12.2 / +5.0 ps | tile sign-off `slack` |
| core clock, top | 1.25 ns | setup +87.9 ps at SS | top sign-off `slack` |
| hold, top (SS, FF) | met | +5.0 / +2.2 ps (TT +4.5 ps) | top sign-off `slack` |
| flat timing, both levels | met at SS, TT and FF, with the cells' slew and capacitance limits | setup +30.1 ps at SS (+188.4 ps across tiles); hold +9.6, +6.5 and +2.2 ps at SS, TT and FF (across tiles +10.0, +6.9 and +3.2 ps); 0 slew and 0 capacitance misses at each corner | `make flat-timing` (SS run again alone, see the current build) |
| node tests per 1,000 cycles | at least 1,000 | 1,000 | top bench `workload` |
| Hi-Z round trip | at most 7 cycles | 6 | top bench `workload` |
| same-cycle bypass hits | at least 1 | 4,655 (top), 1,346 (tile bench) | benches |
| lost slots, full trees (R1) | none | four trees: 0 at 24, 32 and 40 entries; streams of twelve trees (roots 0, 600 and 790 slots apart), over the slots in which an arrived root waits to be dealt: 0 at 24 and 40 entries, at 32 entries 5 of 4,360 (790 apart) and 5 (all at once), so missed (open item `tile_entries`); RTL at commit 26008e8, unchanged in release 1.1 | tile bench, `make tile-entries` |
| tile size | about 26,000 cells (plan), 52,000 locked | 57,105 after synthesis, 53,057 without buffers and ties | tile sign-off `size` |
| utilization | tile 52%, top 52% | tile 52.0% of the placed netlist at the floorplan, 54.1% routed after clock tree and hold repair; top 52.1% placed, 52.4% routed | `make check-floorplan`, `make vt-mix` |
| tile aspect ratio | at most 1.5 | 1.10 (125.176 x 137.110 um) | tile sign-off `placement` |
| outline | tile 17,100 to 17,200 um2, top 293,000 to 293,800 um2 | 17,163 and 293,395 um2 (top 535.032 x 548.370 um), the frozen outline | sign-off `goals` |
| channels between tiles | at most 12 um | 10.04 um | `make vt-mix` |
| SLVT share | at most 32% | tile 0.34%, top 1.18% | `make vt-mix` |
| routing layers | tile M1 to M6, top M1 to M7 | tile M2 to M6, top M2 to M7, 0 markers | sign-off `routing` |
| slew, capacitance | Liberty limits, and the views' pin limits | tile: worst slew 301.3 ps against 320; top: worst slew 298.8 ps at SS (`u_node_xbar.response_data_reg[51]/D`), worst tile output load 29.98 fF at SS and 30.12 fF at FF against the views' 32 fF | sign-off `electrical` |
| port registers | budgets counted from the mean (plan: within 30 ps) | tile 17.4 ps; top 34.6 ps before the mean at SS (`u_axi.fill_data_reg[129]`), so over the plan's 30 ps (open items), 24.9 ps at TT and 24.6 ps at FF, against sign-off's 62.5 ps | sign-off `clocks` |
| static IR drop | 3% per rail (tile 1%, top 2%) | tile 0.164% (VDD), 0.185% (VSS); top 0.883% (VDD), 0.842% (VSS); sum over both levels 1.047% (VDD) | sign-off `ir`, `make ir-sum` |
| power | none set | tile 12.33 mW; top 170.6 mW with tiles (release 1.1: 12.6 and 174.9 mW) | sign-off `power` |
| DRC, LVS | clean | both levels clean (DRC on sampled windows, tile 37 of 182, top 594 of 2,970; LVS by connectivity, as ASAP7 has no deck) | sign-off `drc`, `lvs` |
| mutants | 85% (all), 70% (control) | tile 90% / 95%; top 86.7% / 80% | sign-off `mutants` |
| scan chains | within one clock, at most 2,000 flops | 36 chains, 68,632 flops, longest 1,975, each shifts through | `make scan-shift` |
| register file | cell count and placed box in each tile | 7,293 cells with the read, bypass and write logic; box 53.51 x 66.42 um, placed in all eight tiles (`runs/ccu_tile_regfile.png` is run 26's) | `make regfile-report` |
| coverage | 90% lines and branches | tile 100% / 98.9%; top 100% / 99.5% | sign-off `coverage` |

## Clock trees and hold buffers

`make clock-figures` reads each level's routed database at SS with its own
extracted wires and sign-off's functional constraints, and takes the hold
buffers of each stage from that stage's database. Insertion runs from the
level's `clk` port to its flops' clock pins; the tile is timed alone, with
the `BUFx2` driving cell that its constraints give every input. Run 26 is
release 1.1, run 35 release 1.2 (`runs/release-1.2.rst`) and run 37 the
current build (`runs/fabric-reset.rst`; run 36's figures are in
`runs/reset-overlap.rst`).

| figure, SS | `ccu_tile`, run 26 | `ccu_tile`, runs 32 to 37 | `kratie_ccu`, run 26 | `kratie_ccu`, run 35 | `kratie_ccu`, run 37 |
|---|---|---|---|---|---|
| `clk` insertion at the flops | 267.4 to 307.3 ps, mean 287.4 ps | 252.6 to 309.9 ps, mean 286.6 ps | 638.2 to 843.2 ps, mean 694.0 ps | 555.9 to 634.2 ps, mean 602.3 ps | 566.2 to 673.4 ps, mean 611.1 ps |
| spread, max minus min | 39.8 ps | 57.2 ps | 205.0 ps | 78.2 ps | 107.1 ps |
| buffers on the clock nets | 1,332 | 1,330 | 2,581, of them 1,666 balance pads | 1,718, of them 857 balance pads and 15 from the routed clock ECO | 1,903, of them 958 balance pads and 37 from the routed clock ECO |
| hold buffers, clock stage | 6,123 | 351 | 15,148 | 760 | 967 |
| hold buffers, global route | 118 | 12 | not repaired there | not repaired there | not repaired there |
| hold buffers, routed ECO | 2 | 44 | 1,981 | 68 | 415 |
| hold buffers, route clean-up | 0 | 0 | 101 | 6 | 17 |
| hold buffers, route fix | no such stage | no such stage | 3 | 23, in two rounds (a third found nothing) | 42, in two rounds (36 and 6; a third found nothing) |
| hold buffers in all | 6,243, 9.8% of 63,869 cells | 407, 0.7% of 58,033 cells | 17,233, 40.1% of 43,001 cells | 857, 3.3% of 25,848 cells | 1,441, 5.4% of 26,562 cells |
| hold buffers ending only on scan inputs | 5,004 | 24 | 7,479 | 24 | 17 |
| worst port register from the mean (sign-off, SS) | 16.2 ps | 17.4 ps | 47.2 ps | 27.4 ps | 34.6 ps |

The run 35 and 37 columns are `make clock-figures` on each level's final
database with its own extraction; the tile's stages are those of run 32,
whose figures runs 34 to 37 repeat. Cells are standard cells without fill, taps and
decap. The flow of run 35 differs from release 1.1 in these ways,
each followed with its figures in `runs/hold-buffers.rst` and
`runs/release-1.2.rst`:

- The scan chains are stitched again after the clock tree, in the tree's
  order, so that consecutive flops share a leaf net wherever they can: in
  the tile, 6,919 of 7,893 links join flops on one leaf net (1,381 in
  release 1.1), and 24 of the 974 links across leaves take a hold buffer.
- Every hold margin over the 8 ps uncertainty rests on a measured
  difference: the tile keeps 4 ps at the clock stage and global route (the
  99th percentile of the drift to sign-off's extraction, run 28) and 5 ps
  in its routed ECO (flat timing inside a tile, run 26); the top mends to
  the uncertainty alone up to its clean-up, and its route fix to 2 ps over
  it (the drift of run 32's fix). The views carry the timing derates on their input
  constraints, which `write_timing_model` leaves out (5.1 to 10.8 ps of
  hold at FF), and an early copy of each clock-to-output arc beside the
  late one that the tool writes (7.6 to 13.7 ps earlier at FF), so the
  top no longer covers the tile boundary by a margin.
  Hold repair may use the kit's delay cells (HB1xp67 to HB4xp67).
- The top's groups are padded to the 95th percentile of their arrivals (or
  the tiles' flops, whichever is later), not to the latest group; late
  port-register groups get a driver of their own, and the SRAMs are
  clocked 40 ps before the registers.
- The routed clock ECO measures the extracted tree: port registers late
  on the mean of all flops (where the port budgets count from) get a
  branch from the buffer whose branch lands nearest that mean, early ones
  a delay buffer, flops more than 78 ps before the latest a delay buffer
  on their leaf net, and slow edges a copy of their driver.
- The route fix runs in rounds, each on the extracted wires of the one
  before, until one has nothing to mend (at most three), since its own
  routing moves its neighbours' wires: in run 32 a single round left one
  tile output at 32.48 fF and one hold endpoint at -0.47 ps.

The tile's spread grew from 39.8 to 57.2 ps with the chains in tree order
and the lower margins; the tile has no spread target of its own, and its
port registers sit within 17.4 ps of their mean.

## Open items

Every item is also in `signoff/pending` where it has a sign-off key.

- The top's mutation check catches 26 of 30 mutants over all modules and
  16 of 20 in the control draw, each at its bar (run 37, the survivors of
  run 36 less the removed reset timer's). Run 26 caught 15 of 20, with a
  third survivor on the tiles' age stamps that runs 36 and 37 do not
  leave. Of the eight
  survivors, five are equivalent or change only what the specification
  leaves free (a bit of a signed compare with zero, a pick value used only
  when nothing is picked, the survivor order, a flag that only an APB
  master holding `PENABLE` past a transfer could see, and a plane write one
  cycle late that the same held word rewrites). One (`|slot_free` stuck at
  1 in the tile's root accept) is, by our reading of the feeder's hold and
  registered choice, out of reach from the ports, since no root is sent to
  a tile without a free slot; this was reasoned, not proved. Two change the
  tiles' age stamps and so the issue order, which the specification leaves
  open in part (interface, Where requests meet), and no run has shown them
  at the ports.
- The tile's mutation check catches 27 of 30 mutants over all modules and
  19 of 20 in the control draw (run 26, as in run 23). Of the four survivors, one changes only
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
- The Hi-Z test rarely culls, because view 0's single norm bound also covers
  the projection rows (design review T1). The context bound of 16 entries is
  searched exhaustively (T2), but the search of the sharing rules follows
  them before the reserve cut, with at most two instances. Of the reserve
  cut's figures, 9 is searched and 15 and 12 are measured by the occupancy
  model's check.
- The top's route clean-up leaves markers that its own rounds do not
  clear: in run 35 it met pins without access point (DRT-1231) on two
  scan pins of the Hi-Z crossbar's response register
  (`u_node_xbar.response_data_reg[727]/SE` and `[730]/SI`), routed their
  nets again, and ended its first route with 234 markers beside the tiles'
  pin edges; each of its three marker rounds routed the same 89 nets again
  and gave the same 234 (run 34: 82), so about 30 minutes were spent for
  nothing. The route fix's first round, whose marker rounds also take the
  neighbouring cells' nets, ended with none. In run 36 the clean-up's
  first route ended with no marker. In run 37 it met two such pins
  (`u_node_xbar.response_data_reg[729]/SI` and
  `u_status.done_half_reg[6]/SI`), its route ended with 182 markers, and
  its three rounds each routed the same 86 nets again and left the same
  182, so the stage took 2 h 15 min against 27 minutes in run 36; the route
  fix's first round again ended with none. This depends on the layout and
  is not mended.
- The views' early clock-to-output arcs are moved by the difference
  measured at the tile's 32 fF output load, and the top's loads are 1 to
  30 fF. On run 34's top this left the fast view within 1.0 ps of flat
  timing on the boundary's worst paths, optimistic, and the slow view 5.0
  ps pessimistic (`runs/release-1.2.rst`, run 35). The flat check, which
  reads the tiles' netlists, covers the first.
- The top's views do not give `clk`'s arrival at the flops:
  `write_timing_model` takes a tile's clock pin for its flops, without the
  tile's own insertion, and writes no OCV derate. Run 37's views give
  463.6 to 610.6 ps at SS, and flat timing 566.2 to 673.4 ps (run 35's
  views gave a maximum below the minimum, 329.0 against 449.5 ps). The
  integration notes give the flat figures to balance against instead; the
  views' arcs are not corrected.
- The route fix's third round is the last, and nothing checks its own
  routing before the final extraction; sign-off does.
- The tile's rtl check rests 51 of 23,425 compare points on its random runs
  (run 26), since synthesis restructured the second edge unit's numerators
  (`[[retimed]]` in `signoff/ccu_tile.toml`).
- Every hold margin of the top's routed stages up to the clean-up is zero
  over the uncertainty; run 37's top sign-off kept +5.0 ps at SS and +2.2
  ps at FF, the route fix's 2 ps bound.
- Four rules fall to the chip's reset controllers and have no test in the
  unit (design review V3, V6 and W2). Overlapping core and APB resets other
  than a power-on are released at least 7 `clk` cycles apart, since resets
  released within 4 are a power-on. The launcher is in reset while both of
  the unit's resets are low. A power-on holds `axi_aresetn` low from the
  time `clk` starts, and `axi_aresetn` falls only while `rst_n` is low.
- The top's `clk` spread is 107.1 ps in run 37 (119.9 in run 36), against
  release 1.2's target of 80 ps (78.2 in run 35), and its worst port
  register sits 34.6 ps before the mean at SS, against the plan's 30 ps
  (26.8 in run 36; sign-off allows 62.5). The latest flop is
  `u_feeder.entry_fields_reg[322]` at 673.4 ps, against 634.2 ps for run
  35's latest, while the earliest moved little. At the route stage 1,413
  flops were more than 78 ps before the latest (672.9 ps), over the routed
  clock ECO's 5% bound, so it padded none. The same ECO found the R-channel
  beat register's groups up to 87.0 ps before the mean and gave 28 of them
  a delay buffer, and the hold repair that followed took 415 buffers (68 in
  run 35). The late branch that appeared in run 36, after a change of a few
  dozen flops in the reset control, was not traced in either run, and it
  is the next work on the top's tree.
- The top bench's twelve runs took 59 s together in run 37's sign-off (69
  s in run 36's), over the 40 s that sign-off advises for its gate-level
  and mutant repeats; sign-off still finishes, but slower.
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
the four-state reset check in Icarus, flat timing across both levels at SS, TT and FF, the
summed IR drop, the register-file report, the threshold mix with
utilization and channels, and the floorplan check of both placed levels.
Each fails the target if either level fails. `make handoff` writes the hand-off views of
both levels (GDS, LEF, Liberty at each corner, netlist, SPEF and the SDC
of each mode, and each level's scan chains as a DEF `SCANCHAINS` section
and a table, traced from the routed database) to `build/handoff`. Other
targets:
`make place-tile`, `make place-top`, `make early`, `make check-floorplan`,
`make images`, `make regfile-picture` (the register file and the plane
lanes on the tile's global route congestion), `make model-check` (the
reference model's unit tests and the occupancy check with its exhaustive
walk search and the search of the reserve cut's last figure), `make model-sharing` (the exhaustive search of the sharing
rules with two instances, about two minutes, not in CI), `make tile-entries`
(the tile bench's four full trees, and a stream of twelve with roots 0, 600
and 790 slots apart, at 24, 32 and 40 context entries) and
`make clock-figures` (clock insertion, clock buffers and hold buffers of both
routed levels; `FIGURES_STAGE=eco` or `global_route` judges them before
detailed routing, on estimated wires).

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
