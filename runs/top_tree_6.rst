The top's tree built again on the first layout with pins by name (run top_tree_6)
===================================================================================

- Commit: 51f8a8e (``flow/cts_lone_sinks.tcl``, ``flow/clock_leaf_halves.tcl``).
- Databases: the top of run record_1_0_preview, whose placement is the same file as build A's (run
  record_1_0_try2, MD5 453d0495c747 for ``3_place.odb`` in both), restarted from its clock tree in a copy of that
  folder with ``make top-route``, ``make top-final`` and ``make top-eco`` at 8 threads on 7 cores.
- Wall time: clock tree 20:35, global route about 14 min, detailed route 83:44 (other runs shared the machine),
  final stage 2 min, ECO 3 min. Started 07:43:41, ECO written 09:49:18 UTC.

On run record_1_0_preview's top two of sign-off's clock bars failed. ``u_invalidate.inv_valid`` was clocked 71.8
ps before the mean of the top's registers at SS, because the tree builder had hung it on the second-level net
``clknet_2_1_0_clk_regs``, beside four leaf buffers and 46 um from its driver. And the gated leaf
``clkbuf_1_0__f_u_state_regs.u_apb.g_context[5].stencil_front_clock`` (BUFx16f, 16 registers over 14 by 31 um)
had 10 pins at up to 73.4 ps of slew at TT. Its own output slew was 16.7 ps. The router had threaded the net on
M2 and M3 from one register to the next, 20 ps of wire delay to the far end, so the slew hardly changed with the
corner (77.9 ps at SS). The flow's global route had read 77.4 ps at SS on that pin, but its backstop only makes
a driver stronger, and this one was already a BUFx16f.

Fixes
-----

After the tree, every register found on a net that also drives a tree buffer gets a buffer of the leaf master
beside it, fed from that net. Three registers were found, ``inv_valid`` and one on each of the dispatch unit's
gated nets::

   [INFO FLW-0986] Register u_invalidate.inv_valid$_SDFF_PN0_ on the branch net clknet_2_1_0_clk_regs gets the leaf buffer clkbuf_lone_1 (BUFx8_ASAP7_75t_R)
   [INFO FLW-0986] Register u_dispatch.west_data\[218\]$_DFF_P_ on the branch net clknet_1_0__leaf_u_dispatch.u_west_gate.gated_clk gets the leaf buffer clkbuf_lone_2 (BUFx8_ASAP7_75t_R)
   [INFO FLW-0986] Register u_dispatch.east_data\[111\]$_DFF_P_ on the branch net clknet_1_1__leaf_u_dispatch.east_clock gets the leaf buffer clkbuf_lone_3 (BUFx8_ASAP7_75t_R)

At the end of the global-route stage, every leaf with a register clock pin over 55 ps at SS on the global
routes has its registers cut in two halves across the longer side of their box. The far half gets a buffer of
the driver's master at its centre, fed from the driver's input net, so both halves stay at the same tree level.
Seven leaves were halved, all gated APB context registers (``stencil_front`` and ``stencil_back`` of contexts 0,
1, 2, 5, 6 and 7), and none was left over the limit::

   [INFO FLW-0989] Leaf halves, round 1: 7 nets with register clock pins over 55.0 ps, 7 halved

On run record_1_0_preview's global-route database, in a session of its own with a global route of its own
(probe, not the flow), the same procedure halved three leaves and took the worst pin from 77.4 to 47.8 ps at SS.

Result
------

``signoff run signoff/zls_top.toml --only clocks,slack`` on the ECO database:

.. list-table::
   :header-rows: 1

   * - figure
     - run record_1_0_preview
     - this run
   * - port registers off the mean clock arrival, clk at SS (ps, at most 55.5)
     - 71.8 (fail)
     - 41.8 (``inv_valid`` at 468.5 against 510.3)
   * - clock-pin slew at TT (ps, at most 60)
     - 73.4 (fail)
     - 46.6
   * - setup at SS (ps)
     - +10.5
     - +13.6
   * - hold at FF (ps)
     - +9.98
     - +1.76
   * - hold ECO
     - 3 cells
     - 4 cells

Every clock item passed, and ``clocks`` failed only on the three rows in ``tb/pending`` that no longer had
anything to excuse ("nothing fails under the pending row ...: remove the row"). The rows were removed.

The hold margin at FF fell to +1.76 ps on a scan hop with no logic between two APB context registers,
``u_state_regs.u_apb.g_context[6].stencil_front_q[27]`` (now on ``clkbuf_halve_6``) to
``g_context[4].stencil_front_q[27]/SI``. Halving took the launching half's wire delay away, so it launches a few
ps earlier. The top's ECO repairs hold to 0 ps on the flow's parasitics and left this hop alone. It passes, with
little margin.

Build A (run record_1_0_try2) gave the same ``4_1_cts.odb`` as this run (MD5 e8ef747adabb).

Not done
--------

- The full sign-off of this database (``signoff run signoff/zls_top.toml``, 6 jobs, beside build A) passed 28
  checks, failed ``clocks`` only on the three rows above, and left ``record`` open under its row (wire length
  218,120 um), in 22 minutes.
- The halves' limit (55 ps at SS on global routes) rests on one layout; a leaf whose routed wire grows well
  beyond its global route could still pass it and fail sign-off.
