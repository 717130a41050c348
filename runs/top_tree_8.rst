The top's tree at the clock-tree stage, second trial (run top_tree_8)
====================================================================

- Commit: 030b84e, on the databases and views of run top_tree_7, at 4 threads (``make top-grt ZLS_CORES=4``).
  The clock tree took 5 minutes and global route 34.
- Figures: ``runs/top_tree_figures.tcl`` on the global-route database, as in run top_tree_7.

Run top_tree_7 left a ``pclk`` leaf at 79.8 ps of clock slew at TT and matched the center 17.7 ps early at SS.
This run asked the builder for leaves of 12 registers within 16 um (from 16 within 24), judged the leaves on four
global routes instead of two, made a leaf that was more than 10 ps over the limit stronger and cut it in two in
the same calibration, and matched every item on the midpoint of its early and late arrivals.

.. code-block:: text

   [INFO FLW-1006] Center delay: partitions 217.3 ps after the center's latest item, 10 stages of 20.1 ps (BUFx4_ASAP7_75t_SL)
   Calibration 4 at global route: target 510.9 ps, partitions -2.6 to 0.0 ps, 25 center items -5.6 to 7.4 ps against it, 101 pads, 10 delay stages
   [INFO FLW-1008] Clock items matched: 101 pads on 27 of 29 items, 10 center delay stages, 3 leaf halves
   [WARNING FLW-0990] Register clock pin u_state_regs.u_apb.g_context[7].stencil_back_q[27]$_DFF_P_/CLK keeps 68.5 ps at SS, over 55.0 ps

Both changes failed.

- The stage holds the slow and the fast corner, so a pin's early arrival is FF's. The midpoint of FF's early
  and SS's late arrival took half the center's gain at FF for delay at SS, and the center was matched 69.3 ps
  after the partitions on ``make clock-skew``'s midpoints at SS. The next run takes the late arrival over the
  constraints' late derate of 1.05, which is the midpoint at SS on a path that carries the 5% derates throughout.
- The builder takes its cluster limits as guides only. The APB context registers' leaves were again 16
  registers over up to 22 by 26 um. The judge's quick global routes (three congestion iterations) read their far
  pins at 55 to 68 ps at SS, and the stage's own global route, which reroutes them around congestion, at up to
  119.4 ps. The next run cuts every leaf over 12 registers or 16 um in two right after the builder, whatever
  the routes read.

.. list-table::
   :header-rows: 1

   * - figure (global route)
     - run top_tree_7
     - this run
   * - top's registers from the ``clk`` pin at SS, mean (min to max) (ps)
     - 526.6 (509.8 to 544.0)
     - 616.2 (599.1 to 637.0)
   * - top's mean against the partitions' at SS and FF (ps)
     - -17.7, +13.0
     - +69.3, +67.5
   * - partition clock pins' spread at SS and FF (ps, plan 20)
     - 9.4, 5.9
     - 9.7, 6.6
   * - top's port registers off its mean at SS (ps, plan 30)
     - -12.8 to +17.4
     - -11.1 to +20.8
   * - slowest register clock pin at SS and TT (ps, limit 60 at TT)
     - 85.1, 79.8
     - 119.4, 113.5
   * - setup at SS, hold at FF (ps)
     - +16.2, +15.0
     - +19.7, +15.0
   * - hold buffers of the global-route stage
     - 1,377
     - 873
   * - clock cells below the central driver, of them not SLVT
     - 1,096, 0
     - 1,150, 0

What went unchecked
-------------------

Nothing was routed. The fewer hold buffers and the better setup come with a center clocked 69 ps late, so they
say nothing about the tree that the next run builds.
