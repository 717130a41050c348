The top's tree at the clock-tree stage on the new partition (run top_tree_9)
===========================================================================

- Commit: 48d4ffb.
- Databases: the placed top of release 1.0, as in run top_tree_7, with the partition's routed views of run
  part_tree_9 (its slow, fast and typical Liberty and the ECO's GDS). The partition's abstract is the same file as
  release 1.0's (``cmp``), so the old one was kept. Make would still have rebuilt the top from synthesis, because
  synthesis, floorplan and placement depend on the partition's Liberty views by date, so the stages were run as
  ``do-4_1_cts do-4_cts do-5_1_grt`` of the top's flow at 4 threads. The top's placement therefore rests on
  release 1.0's partition views. The clock tree took 4 minutes and global route 26.
- Figures: ``runs/top_tree_figures.tcl`` on the global-route database, as in run top_tree_7. It fails on a
  database without global routes (``FAIL .../4_1_cts.odb holds no global routes``).

Two changes follow run top_tree_8. Right after the builder, every leaf of more than 12 registers, or whose
registers spread over more than 16 um, is cut in two halves, which took 221 leaves. Items are matched on the late
arrival over the late derate of 1.05, which is the midpoint at SS. The builder also runs without
``-repair_clock_nets`` now, since its list of repaired drivers outlives the cells that the scripts destroy after
it (ORD-2018 on the partition, run part_tree_9).

.. code-block:: text

   [INFO FLW-1009] Leaves over 12 registers or 16 um cut in halves: 221
   [INFO FLW-1006] Center delay: partitions 57.1 ps after the center's latest item, 2 stages of 24.9 ps (BUFx4_ASAP7_75t_SL)
   Calibration 0 at global route: target 409.3 ps, partitions -1.5 to 6.2 ps, 25 center items -6.2 to 13.2 ps against it, 51 pads, 2 delay stages
   Leaves at global route 1: 0 drivers to make BUFx16f_ASAP7_75t_SL, 0 leaves to halve
   Calibration 1 at global route: target 409.3 ps, partitions -1.5 to 6.2 ps, 25 center items -6.2 to 9.1 ps against it, 49 pads, 2 delay stages
   [INFO FLW-1008] Clock items matched: 49 pads on 27 of 29 items, 2 center delay stages, 221 leaf halves

The partition now reaches its registers 143.5 to 206.1 ps after its pin in its slow view, so the center needs
only two delay stages where it needed seven on release 1.0's partition.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure (global route)
     - release 1.0
     - run top_tree_7 (release 1.0's partition)
     - this run (partition of run part_tree_9)
   * - every register from the ``clk`` pin at SS, mean (ps, plan about 450)
     - 541.6
     - 541.5
     - 410.1
   * - top's registers at SS, mean (min to max) (ps)
     - 536.3 (501.0 to 569.3)
     - 526.6 (509.8 to 544.0)
     - 406.6 (393.2 to 421.7)
   * - top's mean against the partitions' at SS, FF and TT (ps)
     - -6.2, -22.2, -13.6
     - -17.7, +13.0, +3.1
     - -4.2, -16.9, -12.0
   * - partition clock pins' spread at SS and FF (ps, plan 20)
     - 23.8, 15.8
     - 9.4, 5.9
     - 7.9, 5.1
   * - top's port registers off its mean at SS (ps, plan 30)
     - -35.3 to +20.6
     - -12.8 to +17.4
     - -8.7 to +8.3
   * - slowest register clock pin at TT (ps, limit 60)
     - 48.5
     - 79.8
     - 32.9
   * - slowest register-file clock pin at TT (ps, limit 60)
     - 31.6
     - 25.0
     - 25.0
   * - setup at SS, hold at FF (ps)
     - +21.8, -1.2
     - +16.2, +15.0
     - +26.0, +15.0
   * - hold buffers of the clock-tree and global-route stages
     - 2,346 and 1,129
     - 96 and 1,377
     - 2,327 and 1,417
   * - clock cells below the central driver, of them not SLVT
     - 1,044, 1,033
     - 1,096, 0
     - 1,188, 0
   * - delay buffers of the tree builder (clk, pclk)
     - 21, 4
     - 0, 3
     - 0, 3
   * - overflow (resource used)
     - 0 (16.9%)
     - 0 (17.4%)
     - 0 (17.6%)
   * - cells, cell area (``scripts/count_cells.tcl``)
     - 26,669, 3,924.4 um2
     - 26,755, 3,933.9 um2
     - 26,695, 3,952.7 um2

Every clock figure of the plan is met at global route. The worst setup path at SS is ``alloc_valid`` to
``u_rob.port_count[7]``, +26.0 ps. The worst hold at FF is the flow's own margin (+15.0 ps, scan hops in the
ROB's position registers). The global-route stage left the tree alone: its 1,383 clock nets have the same driver,
master and pin count as in ``4_1_cts.odb``, and the legalization of the hold buffers moved 10 pads by up to 1.9 um.

At FF the top's registers are clocked 16.9 ps before the partitions'. The new partition's tree is SLVT and
wire-heavy like the top's spine, and its view speeds up 1.45 times from SS to FF against the top's 1.50. The
plan's hop takes 45 ps of clock-to-output at FF, 15 ps of OCV and 8 ps of hold uncertainty, which leaves 22 ps
for a receiver clocked after the sender. From the top into a partition the receiver is 16.9 ps later, and the
flow's hold repair left every path at FF at +15.0 ps or more.

The three ``pclk`` delay buffers (``delaybuf_0_`` to ``delaybuf_2_``, SLVT ``BUFx8``) are the builder's: they delay
``pclk``'s free registers to its gated ones. ``pclk`` is asynchronous to ``clk`` and its crossings are bounded
without clock latency, so it is not matched to ``clk``. Its 966 registers span 323.6 to 369.4 ps at SS, against
351.4 to 396.7 ps in release 1.0 (midpoints, in a session of the same kind).

What went unchecked
-------------------

Nothing was routed, so the gap between global-route and routed clock arrivals at the top, the routed clock-pin
slews, sign-off's port skew and ``make clock-skew`` (which reads the routed views) were not measured. The shift
mode and flat timing were not run. The top was not placed again on the new partition's views. The top's scan
chains are still stitched by location, not by leaf, so scan hops between leaves need hold buffers. The clock-tree
stage inserted 2,327 and global route 1,417, 269 more in all than release 1.0.
