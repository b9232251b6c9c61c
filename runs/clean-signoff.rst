Capacitance bound in the route fix and the clean sign-off (run 26)
==================================================================

Run 25's top failed one sign-off check on one tile output::

    FAIL  electrical   7 of 13 items passed, 219 s
            fail capacitance/func/SS: 1 pins over; worst g_tile[5].u_tile/sts_err_instance[12] 33.05 fF (at most 32)

The route fix already buffers every driver that OpenSTA's capacitance
check reports over its limit, and it had buffered one tile output of run
25 (``g_tile[0].u_tile/srv_data[31]``, 33.43 fF). We read every tile output
of run 25's top on the clean-up's extracted wires and on the final ones,
taking each net's whole load at SS, which for the failing pin gives
sign-off's 33.05 fF. Three nets were already over 32 fF before the fix, and
the capacitance check had passed two of them:

========================================== ================ ===========
tile output                                before the fix   final
========================================== ================ ===========
``g_tile[0].u_tile/srv_data[31]``          33.21 fF         buffered
``g_tile[7].u_tile/sts_err_instance[12]``  32.84 fF         32.84 fF
``g_tile[5].u_tile/sts_err_instance[12]``  32.57 fF         33.05 fF
``g_tile[0].u_tile/srv_data[41]``          31.80 fF         32.14 fF
========================================== ================ ===========

Sign-off named only the third, so it does not count the other two over its
limit in the same way. We did not find out how its figure differs.

So the capacitance check that the fix relied on reads these nets'
loads differently from sign-off (higher on the first, under the limit on
the next two), and the fix's own rerouting added up to half a femtofarad
to two nets. Commit 2d8c05f adds a bound of its own to the route fix: every
output of a hardened block whose net carries over 30 fF at SS gets a
buffer midway to its nearest load, as the slew misses do. The bound is the
top's ``route_fix`` setting, 2 fF under the views' limit.

Before the clean run, the fix was tried on a copy of run 25's build: the
route fix and the finish stage were run again by hand on the clean-up's
database. It buffered 15 tile outputs (30.09 to 32.84 fF) besides
``srv_data[31]`` and the slew miss of run 25, and the router ended with no
marker. On that database sign-off's timing checks gave::

    PASS  electrical   13 of 13 items passed, 180 s
    PASS  slack        36 of 36 items passed, 181 s
    figures: period_ns=1.25 setup_slack_ns=0.074617 hold_slack_ns=0.013368

and every own check passed on it (flat timing setup +17.6 ps and hold
+2.6 ps with no slew or capacitance miss, scan shift, the reset check on
RTL and netlist, the register-file report and the threshold mix). The IR
sum had no top report to read there, since only those two checks ran. The
fix's log line calls each of these buffers a slew buffer, whatever the
cause.

Run 26 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
2d8c05f with an empty build folder, started at 22:58. The tile's stages and
sign-off are those of run 25, whose inputs they share, and its figures came
out equal::

    SIGNOFF PASS ccu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The top's stages repeated run 25's up to the route fix, which buffered the
same 16 tile outputs and one slew miss as on the copy, and its sign-off
passed at the first attempt::

    PASS  electrical   13 of 13 items passed, 183 s
    PASS  slack        36 of 36 items passed, 184 s
    PASS  drc          3 of 3 items passed, 2752 s
    figures: ... die_area_um2=2.934e+05 ... power_mw=174.89 period_ns=1.25 setup_slack_ns=0.074617 hold_slack_ns=0.013368 ...
    SIGNOFF PASS kratie_ccu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The own checks then passed on the same build::

    PASS scan_shift ccu_tile: 4 chains, 7897 flops, longest 1975; each stream out after exactly its chain's length
    PASS scan_shift kratie_ccu: 36 chains, 68615 flops, longest 1975; each stream out after exactly its chain's length
    PASS reset_check rtl: 7 control outputs known from clk cycle 23 of the power-on reset and in all 776 cycles after it
    PASS reset_check netlist: 7 control outputs known from clk cycle 23 of the power-on reset and in all 776 cycles after it
    PASS flat_timing: 0 slew and 0 capacitance misses; setup WNS +17.6 ps (slow), +287.4 ps across tiles; hold WNS +2.6 ps (fast), +2.6 ps across tiles; clk skew 205.0 ps, insertion 694 and 705 ps top and tile (slow)
    PASS ir_sum: worst rail VSS drops 1.060% of the supply over both levels (at most 3%)
    PASS regfile_report: 7292 cells of the register file in each tile, box 53.51 x 64.53 um, placed in all 8 tiles
    PASS vt_mix ccu_tile: SLVT 0.29% of 63869 cells, utilization 56.6%
    PASS vt_mix kratie_ccu: SLVT 0.61% of 43001 cells, utilization 52.8%, widest channel 10.04 um

So one ``make signoff`` from a clean checkout of one commit gave SIGNOFF
PASS at both levels with the die-area goals, and every own check passed.
Run 25's sign-off stopped with the session before its report was written,
so its timing figures were seen passing but not kept.

=============================== ====================== ======================
top figure                      run 25 (26008e8)       run 26 (2d8c05f)
=============================== ====================== ======================
sign-off verdict                FAIL (electrical)      PASS, 29 checks
worst tile output load, SS      33.05 fF               29.86 fF
setup, SS                       passed, not kept       +74.6 ps
hold, SS / FF                   passed, not kept       +14.3 / +13.4 ps
route-fix buffers               2 slew, 3 hold         17 slew, 3 hold
flow's final report, setup      +87.2 ps               +87.5 ps
die                             535.032 x 548.370 um   535.032 x 548.370 um
own checks                      not run                all pass
=============================== ====================== ======================

The worst port register moved from run 23's 31.0 ps early to 47.2 ps late
at SS (``u_axi.axi_araddr_reg[3]``), within sign-off's 62.5 ps and beyond
the plan's 30 ps. Its outputs keep at least 176.9 ps of setup at SS, and the
specification takes the new figure. ``make handoff``, ``make
clock-figures`` and ``make regfile-picture`` then ran on the same build.
``make handoff`` ended with ``handoff: build/handoff written``: 9 files
for each level (GDS, SPEF, netlist, LEF, Liberty at SS, TT and FF, and the
SDC of each mode), the register-file report and cell list, and the nine
own checks' PASS lines.

``signoff run --release`` ran on the same build, each level with its own
``--out``. The tile's gave::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ccu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

and the top's::

    PASS  drc          3 of 3 items passed, 2960 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS kratie_ccu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both compared their figures with ``runs/signoff.csv`` as run 26 recorded
it, and both drew the same DRC windows as the plain runs (tile 37 of 182,
top 594 of 2,970), so the rest of each die was not checked by the deck.
