Kratie-CCU integration notes
============================

Kratie-CCU is delivered as one hard macro, ``kratie_ccu``, that contains eight
copies of the hardened tile ``ccu_tile``. The chip places one macro per
graphics cluster. These notes cover what the integrator sees: clocks, resets,
port timing, power and the views that are handed over.

Clocks
------

========= ========= =====================================================
clock     period    notes
========= ========= =====================================================
``clk``   1.25 ns   core clock; enters on the south edge under the spine's
                    centre and is balanced to the tiles, the top's flops
                    and the ten SRAMs inside the macro
``pclk``  10 ns     APB clock, asynchronous to ``clk``; clocks only the
                    APB slave's bus side at the east end
========= ========= =====================================================

In scan shift both clocks run at 10 ns with ``scan_en`` high. There are 36
chains, from ``scan_in[i]`` to ``scan_out[i]``.

Port timing
-----------

Every input is captured in a flop and every output leaves from a flop. The
budgets below are the delay that the outside may use, as a share of the
port's clock period, counted from the mean clock arrival at the macro's
registers. Clock insertion inside the macro is not part of them, because the
port registers are placed within 30 ps of that mean.

================================= ======= =========== ==========
ports                             edge    clock       budget
================================= ======= =========== ==========
``lch_*``                         north   ``clk``     65%
``gfe_*``, ``dpu_*``              south   ``clk``     40%
``axi_*``                         west    ``clk``     50%
``apb_*``, ``presetn``            east    ``pclk``    50%
``rst_n``, ``scan_*``             south   ``clk``     50%, shift 40%
================================= ======= =========== ==========

The launcher port is the tightest. Of the 1.25 ns, 0.8125 ns belong to the
launcher and 37 ps to clock uncertainty, which leaves 0.40 ns from the queue
output flops' clock arrival to the north pins.

Resets
------

``rst_n`` must stay low for at least 32 ``clk`` cycles and ``presetn`` for at
least four ``pclk`` cycles. The power-on sequence asserts both together. A
core reset alone drains the AXI bursts that are still outstanding before the
core leaves reset, so the fabric must keep returning data during a core
reset. The launcher keeps returning credits during a core reset as well,
and they are counted.

Power
-----

The macro's supplies are ``VDD`` and ``VSS`` on M8 and M9 straps, fed at a
50 um pitch in both directions. Tiles use M1 to M6 and the top's signals M1
to M7.

Views
-----

``make handoff`` collects the views of both levels in ``build/handoff``.

=============================== ==============================================
file                            contents
=============================== ==============================================
``LEVEL.v``                     netlist of the routed level
``LEVEL.lef``                   abstract, with the pins and the occupied layers
``LEVEL_slow.lib``,             timing views at SS, TT and FF, each written in
``LEVEL_typical.lib``,          a session of its own with the extracted wires
``LEVEL_fast.lib``
``LEVEL_func.sdc``,             constraints of each mode, with the port
``LEVEL_shift.sdc``             budgets' reference registers resolved
``final.spef``, ``final.gds``   extracted wires and layout
=============================== ==============================================

Every input pin of a timing view carries a 320 ps ``max_transition``, the
kit cells' own limit, because the views would otherwise leave the nets that
drive the pins unchecked. Every output pin carries a ``max_capacitance``
equal to the load that the level's constraints time it with: 32 fF on the
tile, whose outputs leave from a BUFx4f at the pin, and 10 fF on the top. A
parent that needs a longer net must buffer it. The views carry no driving
cell on their inputs.

