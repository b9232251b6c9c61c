# Kratie-CCU

Kratie-CCU is the cluster-culling unit of a GPU's mesh-shader front end, one per
graphics cluster. It walks each instance's cluster hierarchy for up to four views,
tests every node against the view frusta and, for the main camera, a Hi-Z occlusion
pyramid, and sends the surviving leaf clusters to the mesh-shader launcher. It is
built in ASAP7 at 800 MHz as two levels: the traversal tile `ccu_tile`, hardened
once and placed eight times, and the top `kratie_ccu` with ten SRAMs.

![kratie_ccu after routing](runs/kratie_ccu_final.png)

The picture is the routed top (M4 to M7 and the outlines, made with
`flow/lib/image.py` from the top's routed database of run 22 of
`runs/runs.rst`, before fill): the eight tiles under their M7 straps, the
spine with the staging SRAMs on the west and the Hi-Z SRAMs on the east,
and the launcher and front-end buses in the centre channels.
`runs/ccu_tile_final.png` shows the routed tile (run 12, whose routing runs
16 and 17 keep).

**Status: both levels give SIGNOFF PASS, and `make signoff` has run end to
end from a clean checkout; flat timing misses one slew limit by 8 ps (see
open items).** The RTL is frozen (specification, Sizes and margins).
`make signoff` in a fresh clone at commit 0e4baf0 (run 21 of
`runs/runs.rst`) rebuilt both levels to GDS with the figures of runs 16 and 20:
the tile's sign-off gave **SIGNOFF PASS**. The top's sign-off step was
stopped twice by the kernel for memory while other jobs shared the
machine, and run a third time alone on the same build it gave **SIGNOFF
PASS** (30 checks, its 18 recorded figures equal to run 20's); with it the
project's own checks all passed. Since then the
tile's views give every input pin a 320 ps slew limit, which run 20 broke
on 455 pins unseen, and the top was rebuilt on them (run 22, commit
df57e99): its full run with `--record` gives **SIGNOFF PASS** (29 checks).
Run 22's top was built by the Makefile's stages on run 21's tile, not by a
second `make signoff` from a clean checkout.

## Targets and measured results

Tile figures are from `signoff run signoff/ccu_tile.toml` (SIGNOFF PASS) on
run 16, the routed tile of run 12 with decap fill, which run 21 rebuilt
with equal figures. Top figures are from
`signoff run signoff/kratie_ccu.toml --record` (SIGNOFF PASS) on run 22
(commit df57e99), except where a row names another source. Bench figures
are from the same runs.

| target | specification | measured | where |
|---|---|---|---|
| core clock, tile | 1.25 ns at SS 0.63 V 100 C | setup +33.8 ps; slack check passes in func and shift | tile sign-off, run 16 |
| hold, tile (SS, FF) | met | +17.6 / +5.4 ps | tile sign-off, run 16 |
| core clock, top | 1.25 ns | setup +28.6 ps at SS | top sign-off `slack`, run 22 |
| hold, top (SS, FF) | met | +21.6 / +12.6 ps | top sign-off `slack`, run 22 |
| flat timing, both levels | met, with the cells' slew and capacitance limits | setup +39.5 ps, hold +3.8 ps (also across the tile boundary); 1 load at 328 ps against 320 ps, so the check fails | `make flat-timing`, runs 21 and 22 |
| node tests per 1,000 cycles | at least 1,000 | 1,000 | top bench `workload` |
| Hi-Z round trip | at most 7 cycles | 6 | top bench `workload` |
| same-cycle bypass hits | at least 1 | 4,635 (top), 1,346 (tile bench) | benches |
| lost slots, full trees (R1) | none | four trees: 0 of 4,099 at 24, 32 and 40 entries; tree streams (`r1_tree_stream`): 2 of 7,248 at 24 entries, 5 of 4,360 at 32, none at 40, so missed (open item `tile_entries`) | tile bench, entries bench |
| tile size | about 26,000 cells (plan), 52,000 locked | 57,267 after synthesis | tile sign-off `synth_cells` |
| utilization | tile 52%, top 52% | tile 52% of the placed netlist, 57.5% after clock tree and hold repair; top 52.2% placed, 53.0% routed | floorplan logs, tile sign-off, top sign-off, run 22 |
| tile aspect ratio | at most 1.5 | 1.10 (125.2 x 137.1 um) | tile sign-off |
| channels between tiles | at most 12 um | 10.04 um | `make vt-mix`, run 22 |
| SLVT share | at most 32% | tile 0.37%, top 0.64% | `make vt-mix`, runs 21 and 22 |
| routing layers | tile M1 to M6, top M1 to M7 | tile M2 to M6, top M2 to M7, 0 markers | sign-off `routing` |
| slew, capacitance | Liberty limits | both levels pass; the tile's views give every input pin 320 ps; worst top slew 295 ps at SS | sign-off `electrical`, runs 16 and 22 |
| clock skew | port registers within 30 ps of the mean (plan) | both levels pass sign-off's check (5% of the period, 62.5 ps); top: worst port register 32.3 ps before the mean at SS (`u_hiz_xbar.bank_write_data_reg[34]`), so the plan's 30 ps is missed there | sign-off `clocks`, run 22 |
| static IR drop | 3% per rail (tile 1%, top 2%) | tile 0.18%, top 0.89% (VDD), sum 1.07% | sign-off `ir` and `make ir-sum` on runs 16 and 22 |
| power | none set | tile 12.7 mW, top 174.2 mW with tiles | sign-off `power`, runs 16 and 22 |
| DRC, LVS | clean | both levels clean (DRC on sampled windows, tile 37 of 182 on run 16, top on run 22; LVS by connectivity, as ASAP7 has no deck) | sign-off `drc`, `lvs` |
| mutants | 85% (all), 70% (control) | tile 90% / 95%; top 86.7% / 75% | sign-off `mutants` (tile in CI, top on run 22) |
| scan chains | within one clock, at most 2,000 flops | 36 chains, 68,615 flops, longest 1,975, each shifts through | `make scan-shift`, runs 21 and 22 |
| register file | cell count and placed box in each tile | 7,303 cells with the read, bypass and write logic; box 42.8 x 72.6 um from (58.6, 3.8) um of the tile, placed in all eight tiles; global route has no overflow there (`runs/ccu_tile_regfile.png`) | `make regfile-report`, tile run 21, top run 22 |
| coverage | 90% lines and branches | tile 100% / 98.9%; top 100% / 99.5% | sign-off `coverage`, runs 16 and 22 |

## Clock trees and hold buffers

`make clock-figures` reads each level's routed database at SS with its own
extracted wires and sign-off's functional constraints, and takes the hold
buffers of each stage from that stage's log, checked against the buffers
in the database. The tile figures are from run 21 and the top figures from
run 22. Insertion runs from the level's `clk` port to its flops' clock pins.
The tile is timed alone, with the `BUFx2` driving cell that its constraints
give every input, and in flat timing (run 22) its flops sit 635.1 to
715.9 ps from the top's `clk` port.

| figure, SS | `ccu_tile`, run 21 | `kratie_ccu`, run 22 |
|---|---|---|
| `clk` insertion at the flops | 247.0 to 309.3 ps, mean 286.5 ps | 596.6 to 788.4 ps, mean 659.1 ps |
| spread, max minus min | 62.3 ps | 191.8 ps |
| buffers on the clock nets | 1,317 from the tree builder | 2,153: 861 from the tree builder, 18 from clock net repair, 1,245 balance pads, 26 root, tile and SRAM drivers, 3 from the routed clock ECO |
| hold buffers, clock stage | 7,109 | 12,670 |
| hold buffers, global route | 222 | none, not repaired there |
| hold buffers, routed ECO | 9 | 4,242 |
| hold buffers, route clean-up | 2 | 46 |
| hold buffers, route fix | no such stage | 3 |
| hold buffers in all | 7,342 | 16,961 |
| share of the level's cells | 11.3% of 65,125 | 39.8% of 42,664 |
| hold buffers ending only on scan inputs | 5,717 (78%) | 7,953 (47%) |
| utilization | 51.3% placed, 57.1% routed | 52.2% placed, 52.8% routed |

Cells are standard cells without fill, taps and decap. Sign-off also counts
the taps and reads the tile at 57.5%. The top's 16,961 hold buffers come
close to its 17,303 cells after synthesis.

Most hold buffers guard scan shift paths. The chains are stitched by
position at placement, before the tree exists, with each QN driving the next
SI directly, so 6,381 of the tile's 7,893 scan links join flops on different
leaf nets, and every tile link with a hold buffer is one of them (4,159
links, 5,818 buffers). The flow's constraints time SI at the 1.25 ns clock,
and the repairs add a margin to the 8 ps hold uncertainty (in the tile 10 ps
up to global route and 5 ps after routing, at the top 20 ps at the clock
stage and 15 ps after routing), which at the fast corner raised the
endpoints to mend from 1,700 to 4,579 in the tile and from 1,855 to 6,485 at
the top (counted once on the clock-stage databases with placement
estimates). At the top, with twice the tile's margin, even 1,553 of the
2,087 links within one leaf net took hold buffers. The top's insertion comes
from padding each of its 249 gate and leaf groups up to the latest one
(704.6 ps on placement estimates), and most of its spread from the 92 flops
behind ten balance pads, which arrive at 771.7 to 788.4 ps once routed while
every other flop lies within 596.6 to 701.1 ps.

## Open items

Every item is also in `signoff/pending` where it has a sign-off key.

- Flat timing across both levels (run 22) finds one load over the cells'
  320 ps slew limit: `place16346/A` at 328 ps, the only load of tile 5's
  `scan_out[0]`, 113 um from the pin. Timed through the tile's view, as the
  flow and sign-off time it, the load is under the limit. The tile's views
  give its output pins no capacitance limit, so nothing kept that wire short.
- The top's mutation check catches 26 of 30 mutants over all modules and
  15 of 20 in the control draw, each at its bar (run 22). Of the nine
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
- The route fix mends only the slow corner's slew and the fast corner's
  hold on the clean-up's wires; a capacitance miss there would stay.
- The Hi-Z test rarely culls, because view 0's single norm bound also covers
  the projection rows (design review T1). The context bound of 16 entries is
  measured, not proved (T2).
- The tile's utilization is 57.5% by sign-off's count once its 1,317 clock
  buffers and 7,342 hold buffers are in, against 52% at the floorplan (see
  Clock trees and hold buffers).
- The top's tree pads its gate and leaf groups on placement estimates; once
  routed, its registers spread over 192 ps at the slow corner (flat timing,
  run 22), and the routed clock ECO mends only late port registers and
  slow edges. The worst port register is 32.3 ps early at SS (run 22),
  against the plan's 30 ps.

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
walk search), `make model-sharing` (the exhaustive search of the sharing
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
