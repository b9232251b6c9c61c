The fabric's own reset and release 1.3 (run 37)
===============================================

Cause
-----

After run 36 the AXI master withdrew a pending AR once both of the unit's
resets had been low for 16 synchronized cycles, whatever the fabric did,
because ``rst_n`` and ``presetn`` cannot tell whether the fabric is being
reset. In an overlap that the reset table lets the fabric run through, this
breaks the AXI rule that ARVALID stays high until ARREADY (design review
V2). The case: a 256-beat NODE_LOAD of half 1 with its first AR held, ``rst_n``
low from cycle 0 to 220, ``presetn`` from 40 to 80, and the fabric raising
ARREADY at cycle 120. ``axi_arvalid`` fell after the edge of cycle 59 with no
handshake.

Fix
---

The AXI read port has a reset of its own, ``axi_aresetn``, the fabric's
ARESETn (9abd0d3). It passes a two-flop synchronizer in ``clk``, and only
its copy clears ARVALID and the count of bursts outstanding, and holds off
new requests. The 16-stage timer is gone, and the power-on decode from the
resets' ends sets only the launcher credits. A power-on asserts all three
resets, and ``axi_aresetn`` may fall only while ``rst_n`` is low.

A reading of the new scheme found three more faults (design review W1 to
W3). W1 was in the RTL: the core's drain counted only bursts that the
fabric had taken, so with a burst open and the next AR held past the
core's 12th edge the core left reset with that request pending, and its
beats would have filled the next load. The drain now waits for ARVALID to
fall as well (1681a48). W2 and W3 went into the specification: a power-on
holds ``axi_aresetn`` low from the time ``clk`` starts, and its minimum is
5 cycles so that ARVALID is low at one or more edges of the fabric's reset
in either synchronizer phase.

The four-state reset check holds ``axi_aresetn`` low from time zero until
both of the unit's resets have ended. With it held high the check fails::

    reset check: control outputs never all known, 712 cycles checked after power-on, 1371 unknown samples

Bench
-----

The AXI slave model takes the fabric's reset: while it is low the model
forgets its bursts and holds ARREADY and RVALID low, and a check wants
ARVALID low from the third edge of the reset and at the first two edges
after it. The ``power_on`` run gained the case above, then ``recover_a``;
a power-on that must withdraw a pending AR by the third edge of the
fabric's reset; and the fabric's reset (5 cycles) inside a core reset with
bursts open and an AR held. On the RTL before 9abd0d3 (with the new port
added and left unused) the run fails at the first of them::

    BENCH FAIL power_on: axi_arvalid fell at cycle 60 before arready at 49943000
    BENCH FAIL axi: arvalid dropped before arready at 49943000

The ``core_reset`` run gained W1's case (ARREADY held until cycle 120 after
a 32-cycle core reset). With the wait for a pending AR removed from the RTL
it fails::

    BENCH FAIL core_reset: core out of reset at cycle 45 with 16 old beats to come at 29409000

Every power-on of the bench now drops all three resets at one edge and
releases ``presetn`` within 4 cycles of ``rst_n``; before, a ``pclk`` edge
could put them up to 8 cycles apart, which the specification does not call
a power-on.

``signoff run --only mutants`` on the RTL of 1681a48 with the bench of
f0c5a2a caught 26 of 30 over all modules and 16 of 20 in the control draw,
the survivors of run 36 less the timer's (7, 10, 19 and 28; 92, 106, 107
and 109).

Run 37
------

``make signoff SIGNOFF_FLAGS=--record`` ran at 1681a48 in run 36's build
folder (04:38 to the top's GDS at 09:30: synthesis 04:41, placement
04:48, clock tree 04:53, detailed route 05:44, routed ECO 06:26, route fix
09:28); the bench and document
commits up to 88d9555 landed while the top's flow ran, before its sign-off
started. The tile's stages printed "inputs unchanged", and its sign-off
gave run 36's figures again::

    SIGNOFF PASS ccu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

``signoff run --release`` on the tile, at f0c5a2a with the same tile
inputs, gave SIGNOFF PASS (28 checks). The top ran from synthesis. The new
port lies on the west edge with the AXI pins (M4, y 174.53 um). The clock
stage padded 931 groups to the 95th percentile of their arrivals (669.3
ps) and its hold repair took 967 buffers. The routed clock ECO read::

    clock eco: 5323 flops of clk from 522.0 to 672.9 ps, mean 609.0 ps at the slow corner
    clock eco: port registers from -87.0 to +22.0 ps of the mean of all flops
    clock eco: 1413 flops more than 78 ps before the latest (672.9 ps), on 195 nets
    clock eco: more than 5% of the flops are early, so none is padded
    clock eco: 36 buffers at the route stage

The 87 ps were two of the R-channel beat register's flops on one leaf; 28
groups of that register and 8 of the Hi-Z write path got a delay buffer.
The hold repair that followed took 415 buffers (run 36: 639). The clean-up
met pins without access point twice (DRT-1231, on
``u_node_xbar.response_data_reg[729]/SI`` and
``u_status.done_half_reg[6]/SI``), routed their nets again, ended its
route with 182 markers, and its three marker rounds routed the same 86
nets again and gave the same 182, as in run 35. It ran from 06:26 to
08:41, against 27 minutes in run 36. The route fix's first
round ended with no marker (16 slew and 36 hold buffers), its second took
6 hold buffers and its third found nothing.

The top's sign-off ran from 09:30 to 10:35 and passed, with every bench
run (59 s in all, against 69 s in run 36)::

    PASS  mutants      2 of 2 items passed, 1753 s
    SIGNOFF PASS kratie_ccu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... synth_cells=17307 ... power_mw=170.58 period_ns=1.25 setup_slack_ns=0.087867 hold_slack_ns=0.002207 ...

Its worst port register is ``u_axi.fill_data_reg[129]``, 34.6 ps before
the mean at SS (24.9 ps at TT, 24.6 ps at FF), within sign-off's 62.5 ps but
over the flow's aim of 30 ps; run 36 kept 26.8 ps. The R-channel beat
register's groups were the ones that the routed clock ECO delayed.

``make own-checks`` then ran (10:35 to 11:07) while the top's ``signoff
run --release`` ran beside it, to save time. With both, the machine ran
out of memory, and the kernel stopped the SS corner of flat timing
(``Out of memory: Killed process 8004 (sta)``), so that corner printed no
result line and ``make signoff`` ended with an error. Every other own check
passed::

    PASS scan_shift kratie_ccu: 36 chains, 68632 flops, longest 1975; each stream out after exactly its chain's length
    PASS reset_check netlist: 7 control outputs known from clk cycle 23 of the power-on reset and in all 744 cycles after it
    PASS flat_timing at typical: 0 slew and 0 capacitance misses; setup WNS +182.7 ps, +409.6 ps across tiles; hold WNS +6.5 ps, +6.9 ps across tiles; clk skew 83.0 ps, insertion 473 and 476 ps top and tile
    PASS flat_timing at fast: 0 slew and 0 capacitance misses; setup WNS +221.9 ps, +535.4 ps across tiles; hold WNS +2.2 ps, +3.2 ps across tiles; clk skew 60.0 ps, insertion 343 and 347 ps top and tile
    PASS ir_sum: worst rail VDD drops 1.047% of the supply over both levels (at most 3%)
    PASS vt_mix kratie_ccu: SLVT 1.18% of 26562 cells, utilization 52.4%, widest channel 10.04 um
    PASS check_floorplan kratie_ccu: every item passed on build/kratie_ccu/place.odb

with the tile's scan shift, the RTL reset check, the register-file report
and the tile's threshold mix and floorplan check. Flat timing at SS, run
again alone with the Makefile's command for that corner (11:09 to 11:20),
passed::

    PASS flat_timing at slow: 0 slew and 0 capacitance misses; setup WNS +30.1 ps, +188.4 ps across tiles; hold WNS +9.6 ps, +10.0 ps across tiles; clk skew 107.1 ps, insertion 611 and 615 ps top and tile

``make clock-figures`` on the final databases read 566.2 to 673.4 ps of
``clk`` insertion at the top's flops (spread 107.1 ps, latest
``u_feeder.entry_fields_reg[322]``) and 1,441 hold buffers (5.4% of 26,562
cells).

============================================ ================ ================
top, SS unless named                         run 36           run 37
============================================ ================ ================
cells after synthesis, placed                17,277, 26,820   17,307, 26,562
setup                                        +102.7 ps        +87.9 ps
hold at SS / TT / FF                         +5.8 / +7.4 /    +5.0 / +4.5 /
                                             +2.0 ps          +2.2 ps
worst port register from the mean            26.8 ps          34.6 ps
``clk`` at the flops, ``make clock-figures`` 554.5 to 674.4   566.2 to 673.4
                                             ps               ps
hold buffers                                 1,585 (5.9%)     1,441 (5.4%)
flat hold at SS / FF across tiles            +19.4 / +3.9 ps  +10.0 / +3.2 ps
IR drop VDD / VSS                            0.866 / 0.957%   0.883 / 0.842%
power                                        170.6 mW         170.6 mW
============================================ ================ ================

The top's ``signoff run --release`` (10:37 to 11:44, beside the own
checks) and ``make handoff`` (11:21 to 11:27) then passed, which makes run
37 release 1.3::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS kratie_ccu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Not done or not traced
----------------------

The top's spread (107.1 ps against release 1.2's 80) and the port register
34.6 ps from the mean (the plan's 30 ps) were not traced beyond the routed
clock ECO's lines above. The clean-up's marker rounds again repeated
without effect.
