Overlapping resets and the top's rebuild (run 36)
=================================================

Cause
-----

``ccu_reset_ctrl`` took a power-on in every cycle in which both
synchronized reset requests were low. A power-on clears the AR flop, the
count of open bursts, ``axi_rready`` and the beat register in
``ccu_axi_rd`` and sets the launcher credits to eight, but in an overlap of
a core reset and an APB reset the L2 fabric and the launcher were not reset.
Three cases (design review V1), each with the fabric answering every burst
and the launcher not reset:

- ``rst_n`` low from cycle 0 to 250, ``presetn`` from 40 to 80, four 16-beat
  bursts open. The old last beats took the count below zero (0 to 7, 6, 5,
  4), so ``drained`` never held again and the core stayed in reset.
- ``rst_n`` rising at 50 instead. The core left reset with the four bursts
  open, the next load took the first old burst's beats as its records, and
  the count wrapped so that later bursts were blocked.
- The launcher holding eight beats. The credit count restarted at eight,
  beats went out without credits, and the 4-bit count wrapped to 0.

Fix
---

The decision now comes from the resets' ends (specification, Clocks and
resets): a power-on is the ``clk`` copies of both resets rising at most 5
cycles apart, which is within 4 cycles at the ports; 7 or more apart are
two resets alone. The starts can't decide it. The locked four-state reset
check holds both resets low from time zero for their minimum lengths
(32 ``clk``, four ``pclk``) from unknown state and needs every control
output known after that, so any record of which reset began first would
have to be cleared within about 28 cycles of both being low, and an APB
reset inside a core reset always lasts that long. The open-burst count
counts AR handshakes and is cleared, and the credits set, only at a
power-on's end; both counts saturate; ``axi_rready`` and the beat register
have no reset. A pending AR is withdrawn once both requests have been low
for 16 cycles (the 20th edge at the ports), counted by a shift register,
because AXI needs ARVALID low while the fabric is in reset. That is the
one effect that can't wait for the end, and it breaks the AXI handshake
rule in an overlap whose fabric holds ARREADY low that long (V2, open).

A reading of the new scheme against the requirements and the plan found
V2 to V6; the specification and the integration notes now give the
5-cycle threshold, the edges at which the counts change (4th), the core
leaves reset (12th) and ARVALID falls (20th), and the rules for the chip's
reset controllers (release overlapping resets 7 or more cycles apart unless
the fabric and launcher are reset; keep those in reset while both of the
unit's resets are low).

Bench
-----

The ``power_on`` run of the top bench runs the three cases and then a
checked case (b7a5476). On the RTL before 734ede9 the run fails in the
first case::

    BENCH FAIL power_on: axi_rready low at cycle 45 with 64 old beats to come

and each case fails when run alone (the core out of reset with 64 old beats
to come and the second load of half 0 never done; ``LCH_CREDITS`` reading 8
and eight beats without a credit). On the mended RTL the run passes in 8.8 s
(5.5 s before).

``signoff run --only mutants,bench,coverage`` on the mended RTL then left
a new survivor in the top, ``u_reset.both_in_reset`` stuck at 0 (25 of 30
caught, against a bar of 26)::

    FAIL  mutants      1 of 2 items passed, 1536 s
            fail all: 83.333 % (at least 85), 25 of 30 caught

The ``power_on`` run now also holds ARREADY low across a power-on and fails
unless ARVALID is low by the 21st edge (1760683). ARVALID falls at the 20th
edge on the RTL, the run fails on that mutant, and the check passed again
with 26 of 30 and 16 of 20 (the survivors of run 26: 7, 10, 20 and 28 over
all modules, 92, 106, 107 and 109 in the control draw).

Make targets
------------

``make vt-mix`` ran both levels in one shell loop whose exit status was the
top's alone, so a tile over the SLVT limit passed ``make own-checks``. Each
level's failure now fails it, and ``make own-checks`` (so ``make signoff``)
runs ``make check-floorplan`` on both levels, which prints one PASS or FAIL
line per level. In a scratch checkout whose tile database was missing,
``make check-floorplan CHECK_LEVELS="ccu_tile kratie_ccu"`` printed the
top's ``PASS check_floorplan kratie_ccu`` and exited 2.
The same tile-missing checkout shows the ``vt-mix`` fault and its mend.
The tile's run printed ``FAIL vt_mix: no database build/ccu_tile/final.odb``
and the top's printed ``PASS vt_mix kratie_ccu``. The Makefile before
e186360 then exited 0, and the Makefile after it exited 2.

Run 36
------

``make abstract-tile`` built the tile from an empty folder at 734ede9
(21:55 to 23:07), and ``make signoff SIGNOFF_FLAGS=--record`` ran at
4c2cccc in that folder (23:08 to 03:24, the own checks from 02:55). The tile's
stages printed "inputs unchanged", and its sign-off gave run 35's figures
again::

    SIGNOFF PASS ccu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

``signoff run --release`` on it gave SIGNOFF PASS (28 checks). The top ran
from synthesis. Its placement gave 52.1% utilization (``make
check-floorplan``), and ``make clock-figures`` at its clock stage, on
placement estimates, read 666.2 to 739.1 ps of insertion (spread 72.9 ps)
and 848 hold buffers. The routed clock ECO then read::

    clock eco: port registers from -44.9 to +11.1 ps of the mean of all flops
    clock eco: 1749 flops more than 78 ps before the latest (680.9 ps), on 222 nets
    clock eco: more than 5% of the flops are early, so none is padded
    clock eco: 27 buffers at the route stage

and its hold repair took 639 buffers, from -36.4 ps at
``u_feeder.arrival_fields_reg[34]/D`` (run 35: 68). The clean-up took 154
slew and 3 hold buffers and its first route ended with no marker (run 35
repeated three marker rounds to 234). The route fix ran three rounds (15
slew and 86 hold buffers, then 8, then 1). The two bench commits landed
while the top's flow ran, before its sign-off started::

    PASS  mutants      2 of 2 items passed, 1881 s
    SIGNOFF PASS kratie_ccu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... synth_cells=17277 ... power_mw=170.64 period_ns=1.25 setup_slack_ns=0.10273 hold_slack_ns=0.002001 ...

``make own-checks`` then passed every check on the same build::

    PASS reset_check netlist: 7 control outputs known from clk cycle 23 of the power-on reset and in all 744 cycles after it
    PASS flat_timing at slow: 0 slew and 0 capacitance misses; setup WNS +30.1 ps, +212.2 ps across tiles; hold WNS +16.3 ps, +19.4 ps across tiles; clk skew 119.9 ps, insertion 619 and 641 ps top and tile
    PASS flat_timing at fast: 0 slew and 0 capacitance misses; setup WNS +219.7 ps, +597.4 ps across tiles; hold WNS +2.0 ps, +3.9 ps across tiles; clk skew 74.9 ps, insertion 348 and 367 ps top and tile
    PASS ir_sum: worst rail VSS drops 1.141% of the supply over both levels (at most 3%)
    PASS vt_mix kratie_ccu: SLVT 1.16% of 26820 cells, utilization 52.4%, widest channel 10.04 um
    PASS check_floorplan kratie_ccu: every item passed on build/kratie_ccu/place.odb

with the scan shift of both levels (36 chains and 68,647 flops at the top),
the RTL reset check, flat timing at TT, the register-file report and the
tile's threshold mix and floorplan check.

============================================ ================ ================
top, SS unless named                         run 35           run 36
============================================ ================ ================
cells after synthesis, placed                17,303, 25,848   17,277, 26,820
setup                                        +79.3 ps         +102.7 ps
hold at SS / TT / FF                         +2.2 / +4.7 /    +5.8 / +7.4 /
                                             +2.1 ps          +2.0 ps
worst port register from the mean            27.4 ps          26.8 ps
``clk`` at the flops, ``make clock-figures`` 555.9 to 634.2   554.5 to 674.4
                                             ps               ps
hold buffers                                 857 (3.3%)       1,585 (5.9%)
IR drop VDD / VSS                            0.870 / 0.825%   0.866 / 0.957%
power                                        170.1 mW         170.6 mW
============================================ ================ ================

Not done or not traced
----------------------

The top's spread (119.9 ps against release 1.2's 80) and its hold buffers
(639 in the routed ECO against 68) were not traced: the latest flop,
``u_hiz_xbar.response_data_reg[291]``, moved from 634.2 to 674.4 ps while
the earliest stayed, and the port registers' delay buffers came before the
input-port hold misses, but no path or tree report was read for either.
``signoff run --release`` was not run on the top and ``make handoff`` was
not run, so run 36 is not a release. The top's views were not written
again. Design review V2 (a pending AR withdrawn in an overlap whose fabric
holds ARREADY for 20 edges) has no fix, and V3 and V6 are rules for the
chip's reset controllers with no test in the unit.
