Runs
====

Slow corner SS 0.63 V 100 C and fast corner FF, 5% OCV, 37 ps setup and 8 ps
hold uncertainty, scan flops in place. Before the clock tree, clocks are ideal
and wires are estimated from placement. Overflow and DRC columns stay empty
until a level is routed. "Working tree" marks runs on files that were changed
again before the commit named.

=== ========== ========= ============== ========= ======== ============= ======== ===== ============================
#   level      commit    stage          WNS (ps)  TNS (ps) hold SS / FF  overflow DRC   cells, area
=== ========== ========= ============== ========= ======== ============= ======== ===== ============================
1   ccu_tile   working   place          -171.2    -3059.1  8.3 / -0.2                    62,541 synthesized, 34% SLVT
                tree,
                before
                d380b20
2   ccu_tile   working   place          +20.2     0        11.3 / 0.0                    57,804 placed, 50.9%
                tree
3   kratie_ccu working   place          -68.1     -284.7   14.1 / -8.5                   22,762 placed, 52.2%
                tree
4   kratie_ccu working   place          -43.6     -92.2    14.5 / -13.8                  22,666 placed, 52.2%
                tree
5   ccu_tile   08864cf   place          +62.8     0        11.0 / -0.2                   54,748 placed, 51.3%
6   kratie_ccu 08864cf   place          +57.8     0        13.6 / -14.0                  22,624 placed, 52.2%
7   ccu_tile   4f1cda7   clock, repair  +5.5      0        23.6 / 9.8                    63,473, 56.9%
8   kratie_ccu 4f1cda7   place          +10.7     0        13.4 / -14.5                  22,584 placed, 52.2%
9   kratie_ccu 1232f10   clock          failed                                           hold repair ran out
                                                                                         (RSZ-0060)
10  ccu_tile   97c0a7f   routed,        +13.9     0        n/a / +2.9    0        0     63,647 without fill,
                         extracted                                                       57.0%
11  kratie_ccu 97c0a7f   routed,        +119.8    0        n/a / -36.1   0        0     33,890 without fill,
                         extracted                                                       52.5%, on run 10's
                                                                                         views
12  ccu_tile   a1db5af   routed, ECO,   +33.8     0        +17.6 / +5.4  0        0     64,889 placed before
                         extracted                                                       fill, 57.1%
13  kratie_ccu 68ba778,  clock, repair  failed                                           hold repair ran out
               before                                                                    (RSZ-0060): late
                                                                                         groups branched too
                                                                                         early
14  kratie_ccu 68ba778   routed, ECO,   +93.5     0        +13.8 / +1.6  0        0     40,179 at global
                         extracted                                                       route, 52.7%; on
                                                                                         run 12's views
15  kratie_ccu 1ef6056   routed, clock   +91.7     0        +20.0 / +8.0  0        0     499,489 with decap fill,
                         ECO, extracted                                                  52.7%; run 14 refilled,
                                                                                         route ECO and clean-up
                                                                                         again
16  ccu_tile   06e6b2f   routed, ECO,   +33.8     0        +17.6 / +5.4  0        0     run 12 with decap fill;
                         extracted                                                       views equal to run 12's
17  ccu_tile   ff5e9b0   clean rebuild  +33.8     0        +17.6 / +5.4  0        0     make signoff in a fresh
                         to views                                                        clone: equal to run 16
18  kratie_ccu ff5e9b0   global route   failed                                           hold repair at global
                                                                                         route not ended after
                                                                                         2 h 51 min; stopped
19  kratie_ccu c4163cc   routed, ECO,   +109.7    0        +20.6 / +7.3  0        0     run 18's tree; 3 slew
                         extracted                                                       misses, hold -1.8 ps at
                                                                                         sign-off
20  kratie_ccu c440ac0   route fix,     +109.7    0        +20.6 / +12.4 0        0     SIGNOFF PASS; 498,651
                         extracted                                                       with fill, 52.7%; run 19
                                                                                         and 4 buffers
21  ccu_tile   0e4baf0   clean rebuild  +33.8     0        +17.6 / +5.4  0        0     make signoff in a fresh
                         to GDS                                                          clone; SIGNOFF PASS,
                                                                                         figures equal to run 16
21  kratie_ccu 0e4baf0   clean rebuild  +109.7    0        +20.6 / +12.4 0        0     498,651, equal to run 20;
                         to GDS                                                          SIGNOFF PASS when run
                                                                                         alone, figures equal to
                                                                                         run 20
22  kratie_ccu df57e99   route fix,     +58.4     0        +13.9 / +14.4 0        0     SIGNOFF PASS on views with
                         extracted                                                       pin slew limits; 500,143
                                                                                         with fill, 52.8%; flat
                                                                                         timing: 1 slew miss
23  ccu_tile   b6e1522,  clean rebuild  +13.3     0        +14.9 / +5.2  0        0     make signoff in a fresh
               aec52a7   to GDS                                                          clone; rtl failed, then
                                                                                         SIGNOFF PASS at aec52a7;
                                                                                         65,249 placed, 57.6%
23  kratie_ccu b6e1522,  clean rebuild  +50.9     0        +18.6 / +13.8 0        0     one capacitance miss,
               3065c09   to GDS, route                                                   then SIGNOFF PASS after
                         fix again                                                       the route fix; flat timing
                                                                                         passes; 52.9%
24  ccu_tile   0a47c29   clean rebuild  +21.1     0        n/a / +5.1    0        0     make signoff in a fresh
                         to GDS                                                          clone; third cut at every
                                                                                         size; mutants 25 of 30,
                                                                                         failed; frozen outline,
                                                                                         58,091 synthesized
24  kratie_ccu 0a47c29   place          stopped                                          top bench failed on the
                                                                                         RTL (admission 997);
                                                                                         frozen outline at the
                                                                                         floorplan
25  ccu_tile   26008e8   clean rebuild  +17.6     0        +15.7 / +6.2  0        0     make signoff in a fresh
                         to GDS                                                          clone; SIGNOFF PASS, frozen
                                                                                         outline, 63,869 placed,
                                                                                         57.0%
25  kratie_ccu 26008e8   clean rebuild  +87.2     0        +14.3 / +13.6 0        0     same make signoff; flow's
                         to GDS                                                          final report; sign-off
                                                                                         failed electrical (1 pin
                                                                                         33.05 fF); frozen outline
26  ccu_tile   2d8c05f   clean rebuild  +17.6     0        +15.7 / +6.2  0        0     make signoff in a fresh
                         to GDS                                                          clone; SIGNOFF PASS, equal
                                                                                         to run 25; --release PASS
26  kratie_ccu 2d8c05f   clean rebuild  +74.6     0        +14.3 / +13.4 0        0     same make signoff; SIGNOFF
                         to GDS                                                          PASS at the first attempt;
                                                                                         16 route-fix buffers on
                                                                                         tile outputs; own checks
                                                                                         pass; 53.0%; --release
                                                                                         PASS
27  ccu_tile   87ca99f   rebuild to     +17.6     0        +15.7 / +6.2  0        0     empty build folder; equal to
                         GDS                                                             run 26; rtl PASS
27  kratie_ccu 87ca99f   routed,        stopped                                          15,148 hold buffers at the
                         killed in                                                       clock stage, as run 26; the
                         the routed                                                      out-of-memory killer ended
                         ECO                                                             its routed ECO
28  ccu_tile   working   rebuild to     +1.6      0        +14.2 / +7.9  0        0     chains in tree order; 1,379
                tree,    GDS                                                             hold buffers (2.3%); sign-off
                before                                                                   timing only; rtl FAIL (48
                84b8375                                                                  registers, see record)
28  kratie_ccu working   routed ECO,    stopped                                          95th-percentile target (720
                tree     stopped                                                         ps), 3,568 hold buffers at
                                                                                         the clock stage; superseded
29  ccu_tile   working   rebuild to     +59.4     0        +8.9 / +4.9   0        0     margins 4 ps; 1,038 hold
                tree,    GDS                                                             buffers (1.8%); sign-off:
                before                                                                   every check but rtl and
                692115b                                                                  record, rtl PASS with the
                                                                                         lane sums retimed; 12.5 mW
29  kratie_ccu working   routed,        +76.5              n/a / -31.8                   flops 562.4 to 634.2 ps at
                tree,    before the                                                      SS routed; 3,535 clock-stage
                before   routed ECO                                                      hold buffers; stopped after
                03bee59                                                                  the ECO took 7,165
30  ccu_tile   working   rebuild to     +64.3     0        +16.0 / +4.9  0        0     delay cells for hold; 376
                tree,    GDS                                                             hold buffers (0.6%); not
                before                                                                   signed off
                9f13d58
30  kratie_ccu working   see record     +70.8              n/a / -34.4                   AXI port group on its own
                tree,                                                                    driver, delay cells, no
                before                                                                   routed margin; 809 + 1,431
                9f13d58                                                                  hold buffers to the ECO
31  kratie_ccu working   run 30's       n/a                                              routed clock ECO reworked;
                tree,    routed                                                          flops 558.4 to 640.7 ps at
                before   database,                                                       SS, port registers -26.2 to
                44bb04d  ECO and                                                         +28.2 ps; 1,438 + 7 hold
                         clean-up                                                        buffers; 0 markers
32  ccu_tile   83f16c0   clean build    +25.3     0        +12.2 / +5.0  0        0     SIGNOFF PASS (27; 28 with
                         to GDS,                                                         --release); 407 hold buffers
                         sign-off                                                        (0.7% of 58,033); 12.33 mW
32  kratie_ccu 0bd9ace   routed, route  +77.4              n/a / -0.5    0        0     see record; flops 584.0 to
                         fix, sign-off                                                   658.0 ps at SS after the
                                                                                         clean-up; 845 hold buffers;
                                                                                         SIGNOFF FAIL: slack (hold
                                                                                         FF -0.47 ps, one path),
                                                                                         electrical (32.48 fF);
                                                                                         170.1 mW
33  kratie_ccu e929ce0   run 32's       +77.9              n/a / +2.1    0        0     route fix in rounds: round 1
                         clean-up                                                        20 slew and 48 hold buffers,
                         database,                                                       round 2 nothing to mend; not
                         route fix                                                       signed off
34  ccu_tile   e929ce0   run 32's       +25.3     0        +12.2 / +5.0  0        0     SIGNOFF PASS (27); run 32's
                         stages, new                                                     figures, views byte-equal
                         finish,
                         sign-off
34  kratie_ccu e929ce0   synthesis to   +76.2     0        +2.6 / +2.1   0        0     SIGNOFF PASS (29), but flat
                         GDS, sign-off                                                   timing fails hold (-9.0 ps
                                                                                         FF, tile output); flops 581.9
                                                                                         to 656.8 ps at SS, port
                                                                                         registers within 24.5 ps; 882
                                                                                         hold buffers (3.4%);
                                                                                         170.1 mW
35  ccu_tile   bb0f1ff   run 32's       +25.3     0        +12.2 / +5.0  0        0     SIGNOFF PASS (27; 28 with
                         stages, new                                                     --release); run 32's figures;
                         views, sign-                                                    views with early output arcs
                         off
35  kratie_ccu bb0f1ff   floorplan to   +79.3     0        +2.2 / +2.1   0        0     SIGNOFF PASS (29); flat
                         GDS, sign-off                                                   timing passes at SS, TT and
                                                                                         FF (hold +1.2 ps FF across
                                                                                         tiles); flops 555.9 to 634.2
                                                                                         ps at SS, port registers
                                                                                         within 27.4 ps; 857 hold
                                                                                         buffers (3.3%); 170.1 mW
36  ccu_tile   734ede9   empty folder   +25.3     0        +12.2 / +5.0  0        0     SIGNOFF PASS (27; 28 with
                         to views,                                                       --release); run 35's figures
                         sign-off at
                         4c2cccc
36  kratie_ccu 4c2cccc   synthesis to   +102.7    0        +5.8 / +2.0   0        0     SIGNOFF PASS (29), bench at
                         GDS, sign-off                                                   1760683; mended reset
                                                                                         control; flops 554.5 to 674.4
                                                                                         ps at SS (spread 119.9), port
                                                                                         registers within 26.8 ps;
                                                                                         1,585 hold buffers (5.9%);
                                                                                         170.6 mW
37  ccu_tile   1681a48   run 36's       +25.3     0        +12.2 / +5.0  0        0     SIGNOFF PASS (27; 28 with
                         stages,                                                         --release at f0c5a2a); run
                         sign-off                                                        36's figures
37  kratie_ccu 1681a48   synthesis to   +87.9     0        +5.0 / +2.2   0        0     SIGNOFF PASS (29), bench at
                         GDS, sign-off                                                   88d9555; fabric reset port;
                                                                                         flops 566.2 to 673.4 ps at SS
                                                                                         (spread 107.1), port
                                                                                         registers within 34.6 ps;
                                                                                         1,441 hold buffers (5.4%);
                                                                                         170.6 mW
=== ========== ========= ============== ========= ======== ============= ======== ===== ============================

Records: first synthesis (runs 1 and 5), placement (runs 1 to 8), top clock
tree (runs 9, 11 and 13), routing and the routed-database ECO (runs 10 to 12 and 14),
first sign-off of the tile (runs 10 and 12), first sign-off of the top
(run 14), decap fill and the top's routed clock ECO (runs 15 and 16), the
top's slew margin, the route fix and a clean rebuild (runs 17 to 20), tile
pin limits and a full clean rebuild (runs 21 and 22), output buffers at
the tile pins and the release build (run 23), the third reserve cut and
the frozen outline (runs 24 and 25), the route fix's capacitance bound and
the clean sign-off (run 26), hold buffers and the top's clock tree (runs 27
to 32), the builds of release 1.2 (runs 32, 34 and 35) and its route fix in
rounds (run 33), overlapping resets with the top's rebuild (run 36), and
the fabric's own reset with the top's rebuild (run 37).

CI was run once at commit 23f96b4 in a fresh clone with an empty build folder
(``bash .ci/run``, ``CI=true``): exit 0 after 26 minutes, of which the top's
mutation check took 16 (24 of 30 caught at that commit, listed as open) and
the tile's synthesis and placement 9. The machine was also running another
mutation check at the time.

CI was run again at commit e186d3b in a fresh clone with an empty build
folder and an empty HOME (``bash .ci/run``, ``CI=true``): exit 0 after 38
minutes, beside a sign-off run of the top.

CI was run at commit 4f65c16 in a fresh clone with an empty build folder
and an empty HOME (``bash .ci/run``, ``CI=true``): exit 0 after 32
minutes, beside the clean rebuild's top sign-off, which the kernel stopped
for memory during it (run 21).

CI was run at commit 5c19e32, which runs its steps side by side and adds the
tile's mutation check, in a fresh clone with an empty build folder and an
empty HOME (``bash .ci/run``, ``CI=true``), held to four cores: exit 0 after
40 minutes, of which the top's mutation check took all 40 and the tile flow
through the early check 18. The same steps without the tile's mutants, one
after another on the same four cores at commit 06b7623, took 48 minutes.

CI was run at commit c597e1d in a fresh clone with an empty build folder
and an empty HOME (``bash .ci/run``), held to eight cores with
``taskset -c 7-14`` while run 23's top flow used the others: exit 0 after
1,226 s (20.4 minutes). The top's mutation check took 1,222 s of it and
the tile's 662 s; tile survivors 0, 9, 21 and 105, top survivors as listed
in the README.

CI was run at commit ecd6272 in a fresh clone with an empty build folder
and an empty HOME (``bash .ci/run``, ``CI=true``), at a lower priority
(``nice -n 10``) beside run 25's tile flow: exit 0 after 1,074 s (17.9
minutes). The tile's mutation check took 276 s and the top's 1,070 s; the
tile's survivors are the four of run 23's CI (0, 9, 21 and 105), as the
32-entry scheduler is unchanged.

CI was run at commit 359e1cc in a fresh clone with an empty build folder
and an empty HOME (``bash .ci/run``, ``CI=true``), held to six cores with
``taskset -c 9-14`` beside run 30's top flow: every step passed and none
failed in its log, in about 33 minutes (the top's mutation check 1,899 s,
the tile's 1,068 s). Its exit status was not captured.
