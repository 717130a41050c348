Partition queue depth
=====================

The queue depth is the partition's sizing parameter, 8 to 16 entries, and it is set to the value whose placed cell
count comes nearest 22,000. We placed the partition at three depths (``make part-place`` with ``QUEUE_DEPTH``
changed in the shared package, outline redone at 54% each time).

.. list-table::
   :header-rows: 1

   * - QUEUE_DEPTH
     - flops
     - placed cells
     - cell area (um2)
     - core (um2)
     - WNS (ps)
   * - 12
     - 5,373
     - 21,516
     - 3,386
     - 8,758
     - 0
   * - 13
     - 5,632
     - 21,450
     - 3,474
     - 8,989
     - 0
   * - 14
     - 5,891
     - 22,839
     - 3,627
     - 9,369
     - 0

The cell count moves by a few hundred cells from run to run through buffering, so 12 and 13 came out alike. We
keep 13 entries, the nearest to 22,000. With 13 credits and a dispatch and credit round trip of about 12 cycles to
the far partition, one partition can still take one quad every second cycle.
