Partition routing and sign-off, fourth run
==========================================

The store macros' clock buffers were moved beside their leaf buffers, and the partition was routed again from its
clock tree (``make part-final part-views``), then signed off with ``signoff run signoff/zls_part.toml --record``,
which wrote the partition's row of runs/signoff.csv.

The clock check now passes: the port registers are within 40.4 ps of the mean clock arrival (at most 55.5), and
the clock-pin slew is 35.8 ps. Setup missed by 9.0 ps on four endpoints, on the path that the queue's one-hot kind
mux left alone, the read pointer through the 259-bit head mux into the pipeline's stage 2 registers:

.. code-block:: text

   FAIL  slack   fail setup/func/SS: -0.009017 ns (at least 0), u_issue.u_queue/read_pointer[1]$_SDFFE_PN0P_/QN
                 to u_pipeline/stage2_reference[31]$_DFF_P_/D; 4 of 11470 endpoints miss, by 0.02286 ns in all

The flow's own final report gave -9.0 ps on the same path, and global route +1.2 ps before detailed routing.
It is listed in tb/pending. An ECO on the routed database (resizing on these four paths) is the fix we have in
mind; it was not run.

.. list-table::
   :header-rows: 1

   * - figure
     - run part_route_3
     - this run
   * - setup slack, SS (ps)
     - +1.3
     - -9.0 (4 endpoints)
   * - hold slack, FF (ps)
     - +4.7
     - +3.6
   * - port registers off the mean, SS (ps)
     - 65.4
     - 40.4
   * - clock-pin slew, TT (ps)
     - 46.6
     - 35.8
   * - clock latency, skew (ps)
     - 333, 103
     - 334, 76
   * - IR drop, power
     - 0.15%, 15.8 mW
     - 0.15%, 15.8 mW
   * - placed cells, utilization
     - 29,742, 63.8%
     - 29,797, 63.8%
