Placement of both levels
========================

The tile RTL and the flow were still changing during runs 1 to 4, so those
runs are kept for what they showed, not as steps of one experiment.

Run 1 missed by 171 ps, on a path from the ``cfg_depth_shift`` input into
``acc_reg[47]``. Synthesis had let ABC pick SLVT cells freely, which also left
34% of the tile's cells in SLVT, over the 32% limit::

   slow: setup WNS -171.2 ps, TNS -3059.1 ps; hold WNS 8.3 ps

Synthesis now maps to LVT alone, and only the placer's repair swaps cells to
SLVT where a path needs it. Run 2, on a later RTL, placed at +20.2 ps with its
worst path from ``u_sched.active_reg[3]`` to ``nrq_index_reg[7]`` through 36
logic levels. Run 5, on the committed RTL, placed at +62.8 ps with no SLVT
cell::

   die 124.366 x 136.300 um, core 120.312 x 132.030 um
   utilization 51.3%
   slow: setup WNS 62.8 ps, TNS 0.0 ps; hold WNS 11.0 ps

Its worst path is the pick, ``u_result_buf.valid_reg[2]`` to
``nrq_index_reg[*]``. After the clock tree and repair (run 7) that path keeps
+5.5 ps, and hold repair added 6,693 buffers, mostly on scan shift paths,
which raised utilization to 56.9%.

At the top, runs 3 and 4 missed by 68 and 44 ps. In the flow's own mode
``scan_en`` is left free so that shift paths get hold repair, and it had been
timed at the functional period from a 50% input delay to every scan-enable pin
of a 530 um die. Sign-off never times that path, because its ``func`` mode
holds ``scan_en`` at 0 and its ``shift`` mode runs at 10 ns. The flow's SDC now
gives ``scan_en`` an eight-cycle setup and seven-cycle hold multicycle when no
sign-off mode is set, which stands for the 10 ns shift clock. That exception
exists only in flow runs; it is not yet backed by a testbench assertion and is
listed as open. The top then placed at +57.8 ps (run 6).

Run 8 times ``presetn`` against ``clk``, because against ``pclk`` it enters the
core-side synchronizer 5 ns late, which no bound can meet. Its worst path is
now ``presetn`` into ``u_apb_slave.u_reset_sync.meta_reg``, at +10.7 ps.

Not checked: the top was placed against an abstract of the tile taken after
its clock tree with estimated wires, so the top's figures are estimates until
the routed tile's views exist. Routability-driven placement did not converge
at the top (density overflow stayed at 0.54), so the top is placed for timing
alone. The 52% target leaves most of the 268.8 um spine empty.
