Top placement, first run
========================

The first placement of ``zls_top`` (``make top-place``) used the partition's placed abstract as a macro four
times, ``u_part0`` and ``u_part1`` mirrored. It met timing at SS with the worst ``clk`` endpoint at +19.2 ps, on
the reorder buffer's head pointer into the 128-entry position mux. The crossing paths between ``pclk`` and ``clk``
had about 780 ps to spare against their 1111 ps bound.

The top came out at 19,973 placed cells and 5,172 flops, 63% above the planned 12,000 cells. The state registers
(1,938 flops), the reorder buffer (1,647) and the tile port (947) account for most of it. The center region was
therefore widened to 88.1 um, and the die is 547.8 x 95.0 um against the first estimate of 535 x 100 um. The
center is at 53.7% utilization at the start.

The placer's own congestion estimate reported 60% of the tiles overflowed, because the partition abstracts block
M1 to M6. A trial global route (M2 to M7) showed no overflow. The clock tree, hold and routing were not run, and the
figures rest on the partition's abstract, so they are estimates.
