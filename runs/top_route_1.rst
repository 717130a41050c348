Top back end, first run
=======================

The top was placed again on the routed partition's abstract (``make top-cts`` redid floorplan and placement,
since the abstract had changed), and then taken through its own clock tree, global and detailed routing, fill
and GDS (``make top-grt``, then ``make top-views``).

Placement met timing at +33.3 ps (estimate, placement parasitics), with 20,115 cells and the chains stitched as
in run place_3.

Clock tree
----------

The first tree of this run, with the center's trees matched only as one load, left the free registers' tree
230 ps after the gated one, because the tree builder had delayed it with delay buffers of its own. Hold repair
then stopped at -147 ps on the register files' write data, whose clock came off the late tree. Two changes
followed before the tree was built again: every load of the central driver is now matched on its own (both
center trees and the four partition branches), and the register files hang on the nearest net that clocks clock
gates. A first version of the matching let its target follow the latest load, and it climbed by a pad each round
until the 80-round bound stopped the stage (``FLW-0952``); the target is now fixed at the first round.

.. code-block:: text

   Partition insertion delay 262.8 to 384.6 ps, matched at 323.7 ps
   Round 12: target 863.1 ps, loads against it: clk_branch_u_part3_root -2.9, clk_branch_u_part2_root 5.2,
             clk_branch_u_part1_root 6.1, clk_branch_u_part0_root -1.1, clkbuf_0_clk 7.3, delaybuf_21_clk 9.4

Every register of the block is reached about 863 ps after the ``clk`` pin at SS, against the plan's 450 ps.
Hold repair after the tree left -44 ps at placement parasitics, on a scan input.

Global route had no overflow (17.0% of the routing resource used), with setup -1.2 ps and hold -9.5 ps after its
repair, so detailed routing was started.
