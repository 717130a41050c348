Partition routing and sign-off, third run
=========================================

The partition was routed again from its clock tree, with each store macro's clock pin on a ``BUFx8`` of its own
beside the pin, fed from the net that feeds the nearest leaf (``make part-final part-views``, then
``signoff run signoff/zls_part.toml``). Global routing had no overflow and missed setup by 5.7 ps before
detailed routing, which ended with no violation after seven iterations and +1.2 ps of setup in the flow's report.

Sign-off passed 27 checks. The clock-pin slew is now 46.6 ps, within 60, and only two items stay open:

.. code-block:: text

   OPEN  clocks  fail port_skew/func/SS/clk: 0.065399 ns (at most 0.05555),
                 u_invalidation.u_out.write_pointer$_SDFFE_PN0P_/CLK at 0.3988, mean 0.3334;
                 12 of 1183 port registers over
   OPEN  record  runs/signoff.csv has no row for zls_part

The late port registers are the ones that shared a leaf with a store macro before. The memory buffer beside the
pin now hangs 57 um of wire on the feed net, which is shared by several leaves, so they are clocked up to 65 ps
after the mean. The buffer is now placed beside the leaf instead, where it alone drives the wire to the memory,
and the partition is being routed once more.

.. list-table::
   :header-rows: 1

   * - figure
     - run part_route_2
     - this run
   * - setup slack, SS (ps)
     - +2.9
     - +1.3
   * - hold slack, FF (ps)
     - +3.7
     - +4.7
   * - clock-pin slew, TT (ps)
     - 64.8 (11 pins over 60)
     - 46.6
   * - port registers off the mean, SS (ps)
     - within 55.5
     - 65.4 (12 of 1,183 over 55.5)
   * - clock latency, skew (ps)
     - 333, 89
     - 333, 103
   * - IR drop, power
     - 0.15%, 15.8 mW
     - 0.15%, 15.8 mW
   * - placed cells, utilization
     - 29,918, 63.9%
     - 29,742, 63.8%
