The top's tree built at the clock-tree stage, first trial (run top_tree_7)
=========================================================================

- Commits: 787ff97, 5a35e6a and 4204580.
- Databases: the placed top of release 1.0 (run release_1_0, build B, ``3_place.odb`` and the stages before it,
  copied with their dates) and the partition's routed views of the same run, at 4 threads
  (``make top-grt ZLS_CORES=4``). The clock tree took 4 minutes and global route 25.
- Figures: ``runs/top_tree_figures.tcl`` on each global-route database (global-route parasitics, constraints of
  the functional mode, one corner a session), against the same sessions on release 1.0's ``5_1_grt.odb``.

Release 1.0 built the center's tree with the tree builder alone, and global route then made slow leaf drivers
stronger and cut slow leaves in two. The clock cells below the central driver were RVT but for the spine, and the
builder had balanced its two center trees with 21 delay buffers of its own. This run builds the whole tree once,
at the clock-tree stage, in SLVT:

- ``clk_center_root`` at the centroid of the center's sinks drives one buffer for each quarter of the 17 large
  gates (100 registers or more), of the 136 small gates and of the 488 free registers. Each gate stands at the
  centroid of its registers, and the builder builds only the trees below the gates and the free-register
  buffers, from SLVT buffers. The gates then become ``ICGx1_ASAP7_75t_SL``.
- The register files' six clock pins each get an SLVT ``BUFx8`` just outside the macro edge nearest the pin,
  fed from ``clk_center_memory`` at their centroid.
- The spine is as before, but every branch gets as many repeaters as the longest needs (one), so the four are
  the same chain of SLVT stages.
- A chain of SLVT ``BUFx4`` between the center's feed and ``clk_center_root`` (``clk_center_delay_*``) makes up
  most of the difference to the partitions, sized from one stage's measured delay. The rest is matched item by
  item (four branches, 17 large gates, four small-gate and three free-register quarter buffers, the register
  files' buffer) with SLVT pads, judged on global routes inside the stage, where slow leaves are also made
  stronger or cut in two.

.. code-block:: text

   [INFO FLW-1002] Center trunk: 17 large and 136 small clk gates, 488 free clk sinks, 40 pclk gates
   [INFO FLW-1006] Center delay: partitions 186.0 ps after the center's latest item, 7 stages of 26.2 ps (BUFx4_ASAP7_75t_SL)
   Calibration 0 at global route: target 555.8 ps, partitions -2.9 to 5.2 ps, 25 center items -5.0 to 17.1 ps against it, 74 pads, 7 delay stages
   Calibration 2 at global route: target 555.8 ps, partitions -2.9 to 5.1 ps, 25 center items -9.5 to 7.9 ps against it, 69 pads, 7 delay stages
   [INFO FLW-1008] Clock items matched: 69 pads on 27 of 29 items, 7 center delay stages, 4 leaf halves

Two attempts were stopped before this run. In the first, the pad target followed the latest partition from one
round to the next. Once the earliest partition had a pad, it became the latest and every other item was padded
after it (``Round 9: target 574.1 ps, 25 items early``), so the target now stays fixed between two global routes.
In the second, the incremental route of the second calibration had not ended after 15 minutes. A backtrace showed
it in ``grt::FastRouteCore::findNetsNearPosition``, called from ``getCongestionNets`` in ``endIncremental``, where
it ripped up nets around the congestion that the first route, with three congestion iterations, had left. Each
calibration now routes the whole design again with three iterations, which takes about two minutes.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure (global route)
     - release 1.0
     - this run
   * - top's registers from the ``clk`` pin at SS, mean (min to max) (ps)
     - 536.3 (501.0 to 569.3)
     - 526.6 (509.8 to 544.0)
   * - partitions' registers at SS, pin plus view (ps)
     - 542.5
     - 544.3
   * - top's mean against the partitions' at SS and FF (ps)
     - -6.2, -22.2
     - -17.7, +13.0
   * - partition clock pins' spread at SS and FF (ps, plan 20)
     - 23.8, 15.8
     - 9.4, 5.9
   * - top's port registers off its mean at SS (ps, plan 30)
     - -35.3 to +20.6 (``inv_valid``)
     - -12.8 to +17.4
   * - slowest register clock pin at SS and TT (ps, limit 60 at TT)
     - 54.7, 48.5
     - 85.1, 79.8 (a ``pclk`` context register)
   * - slowest register-file clock pin at TT (ps)
     - 31.6
     - 25.0
   * - setup at SS, hold at FF (ps)
     - +21.8, -1.2
     - +16.2, +15.0
   * - hold buffers of the global-route stage
     - 1,129
     - 1,377
   * - clock cells below the central driver, of them not SLVT
     - 1,044, 1,033
     - 1,096, 0

The partitions' clock pins now lie within 9.4 ps at SS and 5.9 ps at FF, and the top's port registers within
17.4 ps of their mean. Three things failed.

- A ``pclk`` leaf read 79.8 ps of clock slew at TT. The builder had made the leaves of the APB context registers
  16 registers over up to 21 by 27 um, driven by an SLVT ``BUFx8``. Only two rounds of leaf fixes ran, one fix
  each, and 34 register clock pins were still over 55 ps at SS when the stage ended.
- The center was matched on late arrivals, which carry the 5% late derate, against the partitions' undrated
  insertion delay from their view, so on ``make clock-skew``'s midpoints it ended 17.7 ps early at SS.
- At FF the center ended 13.0 ps after the partitions. Its path is SLVT and partly wire (SS to FF 1.52 times
  faster), the partition's view an RVT tree (1.85 times). This is the mismatch that an SLVT partition removes.

Setup at SS fell from +21.8 to +16.2 ps, on ``alloc_valid`` to ``u_rob.port_count[7]``: the input budget counts from
the mean arrival, and the capturing register is clocked about 10 ps before it. Hold at FF rose from -1.2 to
+15.0 ps at the cost of 248 more hold buffers.

What went unchecked
-------------------

Nothing was routed, and the figures rest on global routes. Port registers are judged against the top's own mean.
The shift mode was not timed.
