Third placement of both levels
==============================

Both levels were placed again (``make part-abstract`` and ``make top-place``) at commit 83ed19e plus the top's
scan stitching and scan port budgets of the following commit. Two changes were tried together, one at each level.

In the partition, the queue's two kind bits now come through a 13-way AND-OR mux selected by a one-hot copy of
the read pointer. Before, they came out of the 259-bit head mux, whose select tree took two placement buffers
(250 ps) before the issue decision and the queue count. An assertion in the queue holds the one-hot copy equal to
the decoded pointer, and it held in every bench run.

At the top, the chains are now stitched after global placement (``flow/scan_stitch_top.tcl``): sixteen chains each
pass one partition chain, a lockup latch and 263 or 264 of the center's ``clk`` flops, and two chains hold 482 and
483 ``pclk`` flops. The functional-mode budget of the scan ports is now 111 ps, since the tester holds them still
in functional operation. Before, it was 555 ps, the same as the allocation port.

.. code-block:: text

   zls_part  worst slack max 12.88   tns max 0.00
   zls_top   worst slack max -31.51  tns max -84.29
   Startpoint: scan_in[13] (input port clocked by clk)
   Endpoint: u_part3 (rising edge-triggered flip-flop clocked by clk)
     1   86.58  206.71  140.45  278.78 ^ scan_in_buffer_13/Y (BUFx4_ASAP7_75t_R)
               1658.55  546.33  825.12 ^ u_part3/scan_in[1] (zls_part)

The top's only misses are three scan inputs into ``u_part3``. The stitcher's input buffer drives 500 um of wire
unbuffered, and the placement resizer did not repair it (a slew of 1,659 ps). The clock tree stage buffers it,
with scan enable free. The top's worst path between registers has +37.5 ps (the tile port's write queue into a
context's count), from a separate timing session on the same database.

.. list-table::
   :header-rows: 1

   * - level
     - placed cells
     - flops
     - WNS (ps), run place_2
     - WNS (ps), this run
     - TNS (ps)
     - utilization
   * - zls_part
     - 21,342
     - 5,645
     - -60.7
     - +12.9
     - 0
     - 54.6%
   * - zls_top
     - 20,084
     - 5,184
     - -186.5
     - -31.5 (+37.5 between registers)
     - -84.3
     - center 53.5% at the start, 79.9% of the core with partitions

Both figures are estimates from placement parasitics, and the top's rest on the placed partition's abstract.
