Partition placement, first three runs
=====================================

The first placement of ``zls_part`` from the real RTL (``make part-place``, 8 threads) missed by 20.5 ps. That RTL
registered the dispatch chain once inside the partition. After the dispatch and credit lanes were given a second
register at the downstream edge, the second run missed by 11.6 ps. Every failing endpoint in that run started at
an input port:

.. code-block:: text

   Startpoint: return_out_res_ready (input port clocked by clk)
   Endpoint: u_resolve/u_through.count ...

The ready inputs of the two return lanes drove about five gate levels into the lane counters and read pointers,
after a 711 ps input budget. We put a two-entry output buffer in each lane, so that the ready only pops that
buffer, and the third run met timing at placement. The store latency in the partition's smoke test stayed at
5 cycles.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS (ps)
     - TNS (ps)
     - placed cells
   * - part_place_1
     - first RTL, one dispatch register
     - -20.5
     - -36.1
     - 
   * - part_place_2
     - dispatch and credits registered at both edges
     - -11.6
     - -23.2
     - 20,983
   * - part_place_3
     - ready inputs behind an output buffer
     - 0
     - 0
     - 21,516

In the third run the worst register-to-register path is the test stage (``stage3_operand`` through one lane's
compare into ``stage4_data``, 17 levels), with positive slack. A trial global route of the second run showed no
overflow, with M2 to M6 at 24% use. The clock tree, hold and routing were not run.
