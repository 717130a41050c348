Second placement of both levels
===============================

Both levels were placed again (``make top-place``, which reruns the partition first) on the RTL with the tile
port and reset fixes, with the partition's flow now stitching its four scan chains by location before the
placement resizer, and with the top reading the abstract of the routed partition.

The partition missed by 60.7 ps at placement, against 0 ps before the chains were stitched in this stage:

.. code-block:: text

   Startpoint: u_issue.u_queue/read_pointer[0]$_SDFFE_PN0P_
   Endpoint: u_issue.u_queue/count[3]$_SDFF_PN0_
    106.77  214.86 ^ place3113/Y (BUFx5_ASAP7_75t_R)
    145.48  360.34 ^ u_issue.u_queue/place3112/Y (BUFx5_ASAP7_75t_R)
   ...
            -60.74   slack (VIOLATED)

The queue's read pointer fans out to the 13-way head mux of 259 bits, and the issue decision that follows it
feeds the queue count. Two placement buffers take 250 ps. The clock tree step of run part_cts_1 repaired the same
structure to +0.6 ps, but the placed figure is now 4.7 ps beyond the 56 ps that we allow before the tree. A
duplicated or one-hot read pointer is the fix we have in mind; it was not tried.

The top missed by 186.5 ps, on ``scan_in`` ports in functional mode:

.. code-block:: text

   Startpoint: scan_in[12] (input port clocked by clk)
   Endpoint: u_part3 (rising edge-triggered flip-flop clocked by clk)
                          -188.92  887.08   macro clock tree delay
                          -116.79  770.29   library setup time
                                  -186.51   slack (VIOLATED)

The flow's SDC leaves ``scan_en`` free, so a chain input on the west edge is timed at 1111 ps across 500 um to
``u_part3``, against the routed partition's clock latency of 189 ps. With the paths from ``scan_in`` cut in a
scratch session (not in the design's constraints), the top's worst slack is +48.4 ps, on the reorder buffer's port
count. The top's chains are not stitched yet, and the func-mode budget of the scan ports is ours to set, so this is
left for the top's scan work.

.. list-table::
   :header-rows: 1

   * - level
     - placed cells
     - WNS (ps)
     - TNS (ps)
     - WNS without scan_in paths (ps)
     - utilization
   * - zls_part
     - 21,461
     - -60.7
     - -252.3
     - 
     - 54.6%
   * - zls_top
     - 20,043
     - -186.5
     - -888.9
     - +48.4
     - center about 54%, 79.9% of the core with partitions
