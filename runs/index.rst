Runs
====

Each row is one run of the flow at 1111 ps, SS corner, with scan flops and clock gates, 5% OCV and 35 ps setup
uncertainty. Placement figures use ideal clocks and estimated parasitics, and the top's figures rest on the
partition's abstract, so they are estimates. Hold is not judged before the clock tree is built.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - worst hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - placed cells
     - record
   * - part_place_1
     - zls_part
     - detailed placement
     - -20.5
     - -36.1
     - not built
     - 0 (trial global route)
     - not routed
     - 
     - 
     - part_place_1.rst
   * - part_place_2
     - zls_part
     - detailed placement
     - -11.6
     - -23.2
     - not built
     - 0 (trial global route)
     - not routed
     - 3,294
     - 20,983
     - part_place_1.rst
   * - part_place_3
     - zls_part
     - detailed placement
     - 0
     - 0
     - not built
     - not run
     - not routed
     - 3,386
     - 21,516
     - part_place_1.rst
   * - part_queue_13, 14, 13
     - zls_part
     - detailed placement
     - 0
     - 0
     - not built
     - not run
     - not routed
     - 3,474 / 3,627 / 3,474
     - 21,464 / 22,839 / 21,450
     - part_queue_depth.rst
   * - top_place_1
     - zls_top
     - detailed placement
     - 0 (worst +19.2)
     - 0
     - not built
     - 0 (trial global route)
     - not routed
     - 3,192
     - 19,973
     - top_place_1.rst
