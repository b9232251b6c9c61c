Tile pin limits and a full clean rebuild
========================================

Runs 21 and 22 of the run table. Run 20 signed off both levels, but
``make signoff`` had not run end to end, and 455 tile input pins were over
the cells' 320 ps slew limit without any check seeing them. This record
covers the first complete ``make signoff`` from a clean checkout, the slew
limit on the tile's pins, and the top rebuilt on it.

Clean rebuild at 0e4baf0 (run 21)
---------------------------------

``make signoff`` was started at 22:58 in a fresh clone with an empty build
folder, at the default thread counts (4, and 8 for routing). It took
4 hours 2 minutes:

================================== ============= ========
step                               ended         took
================================== ============= ========
tile, synthesis to timing views    00:03         65 min
top, synthesis to GDS              01:53         110 min
tile sign-off                      02:12         19 min
top sign-off                       stopped 02:28 15 min
own checks                         03:00         32 min
================================== ============= ========

The run gave the figures of runs 16 and 20. The tile's sign-off gave SIGNOFF PASS
with ``record`` comparing all 19 of its figures equal to run 16's. The
top's route fix added the same 2 slew and 2 hold buffers as in run 20, and
flat timing gave run 20's figures to the tenth of a picosecond (setup
+39.5 ps, hold +1.6 ps, clock spread 216.6 ps).

The top's sign-off was stopped by the kernel after 15 minutes, during its
power check, while other jobs of ours (the top of run 22 and a flat timing
run) shared the machine::

    Out of memory: Killed process 8862 (python3) total-vm:21730428kB,
    anon-rss:16999156kB

So ``make signoff`` ended with exit 2. The own checks that followed passed
but ``ir_sum``, which reads the top's sign-off report and found none. The
top's sign-off was then run again alone on the same build, with the same
command (``signoff run signoff/kratie_ccu.toml`` in the clone), and
``make ir-sum`` after it. That repeat was stopped the same way after 20
minutes, in the same check, while CI ran its mutation check beside it::

    Out of memory: Killed process 20009 (python3) total-vm:24930596kB,
    anon-rss:20839260kB

The top's sign-off needs about 21 GB at its power check, so it must run
with nothing large beside it on this 47 GB machine. Run a third time,
alone (03:54 to 04:49), it passed, with ``record`` comparing its figures
equal to run 20's, and ``make ir-sum`` passed after it::

    PASS  drc          3 of 3 items passed, 2999 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS kratie_ccu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS ir_sum: worst rail VDD drops 1.206% of the supply over both levels (at most 3%)

So every level of the clean checkout is signed off by the command, and its
own checks pass (flat timing by that commit's script, which had no slew
check yet), though not in one uninterrupted ``make signoff``.

Slew limit on the tile's pins (commit 284ec1d)
----------------------------------------------

``write_timing_model`` writes no ``max_transition`` on a view's pins, and
OpenSTA does not apply a library's ``default_max_transition`` to a pin. So
neither the top's repair nor sign-off checked the nets into a tile. Flat
timing with the new slew check, run on run 21's layout (whose flow figures equal
run 20's), shows what that left::

    electrical: 455 slew and 0 capacitance misses
    g_tile[3].u_tile/hold11348/A          320.00 1525.85 -1205.85 (VIOLATED)
    g_tile[3].u_tile/hold11478/A          320.00 1433.16 -1113.16 (VIOLATED)
    FAIL flat_timing: 455 slew and 0 capacitance misses; setup WNS +39.5 ps ...

The loads are the tiles' own hold buffers behind their pins, in every tile
(4 to 88 per tile). The abstract step now writes ``max_transition : 320``
into every input pin of the tile's and the top's views, the route fix
counts tile pins among its loads, and flat timing fails on any slew or
capacitance miss and on an SRAM input over its library's default limit
(227 ps), which STA does not hold either.

The same commit counts the ``rst_n`` and ``presetn`` synchronizers' first
stages among the port registers of the top's routed clock ECO, and lowers
its threshold for a late port register from 35 to 25 ps, for the plan's
30 ps. It also adds ``make handoff`` with the top's own timing views, LEF
and the SDC of each mode.

The top on the limited views (run 22)
-------------------------------------

Run 22 is commit df57e99 (the flow of 284ec1d and the bench's occupancy
run), built by ``make finish-top`` in the working checkout. Its tile stages
were copied from run 21, whose inputs are equal, so only the tile's views
were written again. The views differ from run 21's in the 346 added
``max_transition`` lines alone.

========================== ================ ================
stage                      runs 20 and 21   run 22
========================== ================ ================
placement repair           127 slew nets    41 slew nets
global route, setup / hold +3.1 / -27.8 ps  +30.6 / -18.8 ps
routed ECO hold buffers    1,160            4,242
route fix                  2 slew, 2 hold   0 slew, 3 hold
sign-off setup (SS)        +102.1 ps        +28.6 ps
sign-off hold (SS / FF)    +20.8 / +7.8 ps  +21.6 / +12.6 ps
worst slew (SS)            under 320 ps     295 ps
port register from mean    37.7 ps          32.3 ps
IR drop, VDD               1.03%            0.89%
power                      175.4 mW         174.2 mW
flat timing                455 slew misses  1 slew miss
========================== ================ ================

The limit moved the placement, so the two runs differ from placement on.
``signoff run signoff/kratie_ccu.toml --record`` on run 22 gave::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  mutants      2 of 2 items passed      (26 of 30 all, 15 of 20 control)
    SIGNOFF PASS kratie_ccu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup fell from +102.1 to +28.6 ps. The worst path now starts at the
``lch_credit`` input, whose budget counts from the port registers' mean,
and ends at ``u_survivor.credit_returned_reg``.

Own checks on runs 21 (tile) and 22 (top): scan shift, reset, register
file, threshold mix and the summed IR drop (1.065% on VDD) pass. Flat
timing fails on one load::

    electrical: 1 slew and 0 capacitance misses
    place16346/A                          320.00  328.11   -8.11 (VIOLATED)
    FAIL flat_timing: 1 slew and 0 capacitance misses; setup WNS +39.5 ps
    (slow), +247.9 ps across tiles; hold WNS +3.8 ps (fast), +3.8 ps across
    tiles; clk skew 191.8 ps, insertion 659 and 689 ps top and tile (slow)

``place16346`` is the only load of tile 5's ``scan_out[0]``, 113 um from the
pin. Timed through the tile's view, as the flow and sign-off time it, the
load is under the limit; flat, with the tile's own driver and wires, it is
8 ps over. The view gives the output pin no capacitance limit, so nothing
in the top's flow kept that wire short. It stands in ``signoff/pending``.

Seen but not mended
-------------------

- Port registers: the ECO now moves late ones only, and run 22's worst is
  early (``u_hiz_xbar.bank_write_data_reg[34]``, 32.3 ps before the mean at
  SS), so the plan's 30 ps is still missed. Sign-off's bar of 62.5 ps
  passes. The ``presetn`` synchronizer is now 28.2 ps after the mean at TT.
- The tile's output pins carry no capacitance limit in its views (the
  cause of the flat miss above).
- The routed ECO's detailed route ended with 769 markers, which the
  clean-up's reroute took to 0, as in earlier runs.
- Run 22 was not built by one ``make signoff`` from a clean checkout. Its
  top, abstract and hand-off stages ran by ``make`` from committed files in
  a checkout whose tile stages came from run 21.
