Kratie-CCU interface
====================

This document lists what is seen at the ports and registers of both levels.
Formats and the culling arithmetic are in the Kratie-CCU specification. Every
top input is captured in a flop and every top output leaves from a flop.

Top ports (``kratie_ccu``)
--------------------------

============================ ===== ====== ==========================================
port                         dir   width  description
============================ ===== ====== ==========================================
``clk``                      in    1      core clock, 1.25 ns
``rst_n``                    in    1      core reset, active low
``pclk``                     in    1      APB clock, 10 ns, asynchronous to ``clk``
``presetn``                  in    1      APB reset, active low
``scan_en``                  in    1      scan shift enable, also clock-gate test enable
``scan_in``                  in    36     scan chain inputs
``scan_out``                 out   36     scan chain outputs
``gfe_valid``                in    1      descriptor valid
``gfe_ready``                out   1      descriptor accepted when both are high
``gfe_data``                 in    128    descriptor
``dpu_valid``                in    1      Hi-Z write valid
``dpu_ready``                out   1      Hi-Z write accepted when both are high
``dpu_addr``                 in    10     Hi-Z word address
``dpu_data``                 in    64     Hi-Z quad
``axi_aresetn``              in    1      reset of the AXI4 read interface (the
                                          fabric's ARESETn), active low
``axi_arvalid``              out   1      AXI4 read address channel
``axi_arready``              in    1
``axi_araddr``               out   40     byte address, 32-byte aligned
``axi_arid``                 out   4      always 0
``axi_arlen``                out   8      beats minus one, 0 to 15
``axi_arsize``               out   3      always 5 (32 bytes)
``axi_arburst``              out   2      always INCR (1)
``axi_rvalid``               in    1      AXI4 read data channel
``axi_rready``               out   1
``axi_rdata``                in    256    two node records
``axi_rid``                  in    4      ignored
``axi_rresp``                in    2      non-zero: the beat is dropped, error set
``axi_rlast``                in    1      last beat of a burst
``lch_valid``                out   1      launcher beat valid
``lch_data``                 out   128    [63:0] from queue 0, [127:64] from queue 1
``lch_credit``               in    1      each cycle in which it is high returns
                                          one beat credit
``apb_psel``                 in    1      APB3 slave on ``pclk``
``apb_penable``              in    1
``apb_pwrite``               in    1
``apb_paddr``                in    12     byte address, bits [1:0] ignored
``apb_pwdata``               in    32
``apb_prdata``               out   32
``apb_pready``               out   1
``apb_pslverr``              out   1
============================ ===== ====== ==========================================

Tile ports (``ccu_tile``)
-------------------------

Every tile port is registered inside the tile. ``tile_id`` is static, and
``cfg_hiz_enable`` and ``cfg_depth_shift`` change only as the rule for
``CTRL`` under APB registers allows.

============================ ===== ====== ==========================================
port                         dir   width  description
============================ ===== ====== ==========================================
``clk``                      in    1      core clock
``rst_n``                    in    1      tile reset, active low, synchronous
``scan_en``                  in    1
``scan_in``                  in    4
``scan_out``                 out   4
``tile_id``                  in    3      tile number, sets the issue phase
``nrq_valid``                out   1      node read request, cycle 0 of a test
``nrq_index``                out   10     node index
``nrs_valid``                in    1      node record returns five cycles later
``nrs_data``                 in    128    node record
``hrq_valid``                out   1      Hi-Z read request, cycle 17 of a test
``hrq_addr``                 out   10     quad address
``hrs_valid``                in    1      quad returns five cycles later
``hrs_data``                 in    64     quad
``ctx_valid``                in    1      root context, a one-cycle pulse sent only
                                          while ``ctx_ready`` is high and at least
                                          eight cycles after the tile's previous root
``ctx_data``                 in    81     INSTANCE descriptor bits [80:0]
``ctx_ready``                out   1      the tile can take a root
``srv_valid``                out   1      survivor record
``srv_data``                 out   64     survivor record
``srv_credit``               in    1      each cycle in which it is high returns
                                          one credit (two after reset)
``cfg_valid``                in    1      plane and view register write
``cfg_addr``                 in    10     APB word address (``apb_paddr[11:2]``)
``cfg_data``                 in    32     write data
``cfg_hiz_enable``           in    1      ``CTRL.HIZ_ENABLE``
``cfg_depth_shift``          in    5      ``CTRL.DEPTH_SHIFT``
``sts_headroom``             out   6      free entries beyond the oldest instance's reserve
``sts_idle``                 out   1      no instance in the tile
``sts_test_start``           out   1      a node test started
``sts_bypass_hits``          out   3      register-file reads served by a same-cycle write
``sts_hiz_valid``            out   1      a Hi-Z answer arrived (a lookup that is
                                          never answered gives none)
``sts_hiz_cycles``           out   4      its round trip in cycles
``sts_done_valid``           out   1      an instance finished
``sts_done_half``            out   1      its root's half
``sts_err_valid``            out   1      children were dropped
``sts_err_instance``         out   16     instance id of that node
============================ ===== ====== ==========================================

The node and Hi-Z requests of tile ``t`` leave only in cycles with
``phase == t`` and ``phase == t + 1`` (mod 8) respectively, so the top sees
at most one of each in a cycle. A request leaves the tile's request flop at
edge 0, and the top drives the answer on ``nrs_`` or ``hrs_`` from its egress
flop at edge 4, so the tile's input flop holds it at edge 5.

APB registers
-------------

Addresses are byte offsets. Unlisted addresses end with ``apb_pslverr``.
Reserved bits read as zero, and writes to them are ignored.
All registers except the plane and view block live in the core, so any access
to them during a core reset ends with ``apb_pslverr``. So does a plane write,
which crosses to the core too.

========= ===================== ====== ======= ===========================================
offset    register              access reset   fields
========= ===================== ====== ======= ===========================================
0x000     ``CTRL``              RW     0       [0] RUN, [1] HIZ_ENABLE, [12:8] DEPTH_SHIFT
0x004     ``STATUS``            RO             [0] IDLE, [1] HALF0_LOAD, [2] HALF1_LOAD,
                                               [3] DPU_BUSY, [4] QUEUE_EMPTY
0x008     ``ERROR``             RW1C   0       [0] CHILD_DROP, [1] AXI_RESP, [2] BAD_DESC
0x00C     ``ERROR_INSTANCE``    RO     0       [15:0] instance id of the first CHILD_DROP
                                               since the bit was last clear
0x010     ``PERF_CTRL``         RW     0       [0] ENABLE, [1] CLEAR (reads as 0)
0x014     ``PERF_NODE_TESTS``   RO     0       32-bit count
0x018     ``PERF_CYCLES``       RO     0       32-bit count
0x01C     ``PERF_HIZ_RT_MAX``   RO     0       [3:0] cycles
0x020     ``PERF_BYPASS_HITS``  RO     0       32-bit count
0x024     ``PERF_SURVIVORS``    RO     0       32-bit count
0x028     ``PERF_INSTANCES``    RO     0       32-bit count
0x02C     ``LCH_CREDITS``       RO     8       [3:0] launcher credits held
0x100     plane block           WO             see below
========= ===================== ====== ======= ===========================================

``STATUS.IDLE`` is set when the descriptor queue is empty, no load is pending
or in progress, every tile is idle and both survivor queues and their
ingress buffers are empty. ``HALFh_LOAD`` is set while half ``h`` has a load
pending or in progress. ``QUEUE_EMPTY`` is set when both survivor queues
are empty and no launcher beat is being read from them. ``CTRL.HIZ_ENABLE``
and ``CTRL.DEPTH_SHIFT`` may be changed only while ``STATUS.IDLE`` is set.

The plane block is broadcast to every tile over ``cfg_``:

=================================== ==========================================
offset                              contents
=================================== ==========================================
0x100 + 0x80 v + 0x10 p + 0x0       plane p of view v: [15:0] nx, [31:16] ny
0x100 + 0x80 v + 0x10 p + 0x4       [15:0] nz
0x100 + 0x80 v + 0x10 p + 0x8       [31:0] offset d
0x100 + 0x80 v + 0x60               [15:0] norm bound ``nb_v``
0x300 + 0x10 r + 0x0, 0x4, 0x8      projection row r of view 0 (u, v, w), as a plane
=================================== ==========================================

with v = 0 to 3, p = 0 to 5 and r = 0 to 2. Other offsets from 0x100 to 0x3FC
end with ``apb_pslverr``.

Where requests meet
-------------------

================================== =============================================
case                               outcome
================================== =============================================
staging fill and node read, one    The read wins; the beat waits with
bank                               ``axi_rready`` low.
depth-unit write and Hi-Z lookup,  The lookup wins; the write waits with
one bank                           ``dpu_ready`` low. A lookup of a word whose
                                   write is waiting returns the old quad.
survivor write and launcher read,  Writes and reads use alternate cycles, so
one queue                          they never meet.
NODE_LOAD into a half with         The load is parked and instances of the other
instances in the tiles             half go on; a second load or an instance of
                                   that half stops the queue until the parked
                                   load has finished.
plane write while running          ``apb_pslverr``, nothing written.
``lch_credit`` during a core reset Counted.
two descriptors, one cycle         Impossible at one port; the queue takes one
                                   per cycle.
runs of several instances, one     Issued by the scheduling rules of the
tile                               specification. Their order is free where
                                   the rules leave it open (two untested
                                   roots at once, the cycle in which a root
                                   arrives, survivor back-pressure), so
                                   ``PERF_BYPASS_HITS`` is a count of the
                                   design's own order and the record order
                                   is free, but the set of records is not.
================================== =============================================
