Partition routing and sign-off, second run
==========================================

The partition of run place_3 (the queue's kind bits on their own one-hot mux) was taken through the clock tree,
global and detailed routing, fill and GDS (``make part-cts``, ``part-grt``, then ``part-views``), and then through
a whole ``signoff run signoff/zls_part.toml`` at both modes and all three corners.

Global routing had no overflow and met setup (+0.26 ps) and hold (within the 10 ps margin) after its repair, so
detailed routing was started. It needed seven iterations:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 11209.
   [INFO DRT-0199]   Number of violations = 1648.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   finish__timing__setup__ws 2.88591
   finish__timing__hold__ws 1.9762

Sign-off passed 21 checks, among them slack, electrical, equiv, rtl, gatesim, coverage, mutants, power, ir, drc
and lvs. Its failures were the rows of tb/pending from run part_route_1 that no longer failed, and two open items:

.. code-block:: text

   OPEN  clocks  fail slew/func/TT: 64.837 ps (at most 60), u_invalidation.u_out.write_pointer$_SDFFE_PN0P_/CLK;
                 11 of 5645 pins over
   OPEN  record  runs/signoff.csv has no row for zls_part

The 11 slow clock pins are on two leaf nets, ``clknet_3_0_0_clk_regs`` and ``clknet_3_4_0_clk_regs``, each of which
also took a store macro's clock pin 57 and 60 um away in the hook that hangs the memories on the register tree.
The memories now get a ``BUFx8`` of their own beside the pin, fed from the net that feeds that leaf
(``flow/cts_post_macros.tcl``), and the partition is being routed again from its clock tree.

.. list-table::
   :header-rows: 1

   * - figure
     - run part_route_1
     - this run
   * - setup slack, SS (ps)
     - -13.1
     - +2.9
   * - hold slack, FF (ps)
     - +0.8
     - +3.7
   * - clock latency, SS (ps)
     - 332
     - 333
   * - clock skew (ps)
     - 
     - 89
   * - clock-pin slew, TT (ps)
     - 82.9 on 9 pins
     - 64.8 on 11 pins
   * - power (mW), IR drop
     - not measured
     - 15.8 mW, 0.15% (1.05 mV)
   * - placed cells, utilization
     - 29,866
     - 29,918, 63.9%

All figures are from signoff's own report of this run. The store macros are black boxes there, so power and IR
are estimates.
