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

Detailed routing and sign-off
-----------------------------

The first detailed routing stopped improving at 24 markers after six passes (9,927, 1,703, 1,326, 79, 36, 24)
and was stopped; the second, cut off at eight passes (``DETAILED_ROUTE_END_ITERATION``), ended at the same 24.
They sit on the chain pins at ``u_part0``'s east edge (x 115.8 to 116.0 um), on M4 and M6, beside the top's
M6 supply straps:

.. code-block:: text

   fail rules/Metal_Spacing/M6: 9 ... VDD and dispatch_data[801] at 116.001 28.216 um ...
   fail shorts: 2 shorts: VDD to dispatch_data[977] on M6 at 115.996 19.664 um, VDD to dispatch_data[958] ...

The final report first stopped on PSM-0021 (no resistance on M8 and M9), and the GDS merge on the partition and
register files having no layout; ``flow/final_pre_top.tcl`` now gives M8 and M9 the extraction rules' resistance,
and the merge takes the partition's ECO GDS and lets the register files stay empty.

``signoff run signoff/zls_top.toml`` then passed 15 checks and failed 15 (runs/zls_top_signoff.txt). Most
failures have one cause: each clock branch buffer and pad had a net of the same name, so the final netlist does
not read (rtl, structure, crossings, equiv, power, ir, gatesim) and 37 clock nets have no full parasitics. The
nets now get names of their own in ``flow/cts_branches_top.tcl``; that is not yet rebuilt. The timing that was
judged:

.. code-block:: text

   fail setup/func/SS: -0.021491 ns, u_rob.head[1]$_SDFF_PN0_/QN to u_rob.u_payload.u_payload2/wen_in; 5 endpoints
   fail hold/func/FF: -0.038701 ns, alloc_valid to u_rob.port_count[1]$_SDFFE_PN0P_/D; 248 endpoints
   fail removal/shift/SS: -0.14721 ns, presetn to u_apb_reset_sync.stage1$_DFF_PN0_/RESETN
   fail slew/func/TT: 406.51 ps (at most 60), u_state_regs.u_apb.prdata[13]$_SDFFE_PN0P_/CLK; 84 of 5200 pins over

The ``pclk`` tree is the builder's own and was never looked at; its 406 ps slew is the next thing to mend, with
the supply straps beside the partitions' chain pins. Every failing item is listed in tb/pending.

Our flat timing check (``make flat-timing``) ran on these results and refused to time them: the top's SPEF left
33 loaded pins unannotated (the same clock nets) and each partition copy's two.
