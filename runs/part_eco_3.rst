Partition rebuilt, setup ECO with registers held
================================================

The machine was replaced, and the build folder with it, so ``make part-final part-views part-eco`` rebuilt the
partition from the committed files (RTL frozen at 83ed19e, flow as at commit 706787a). The rebuilt partition
is not the database of run part_eco_2: the ECO's own session read -8.5 ps of setup at SS on 22 endpoints of the
routed database (-80.3 ps in all, worst ``return_out_inv_data[6]``), where run part_route_4 had missed on 4.

First ECO
---------

The repair made 25 threshold-voltage swaps, among them 18 output port buffers and the register
``u_resolve/u_out.read_pointer``. ``signoff run signoff/zls_part.toml`` on that database failed one check:

.. code-block:: text

   FAIL  slack        34 of 36 items passed
           fail hold/func/SS: -0.000788 ns (at least 0), u_resolve/u_out.read_pointer$_SDFFE_PN0P_/QN to u_resolve/u_out.g_entry[1].word[28]$_DFF_P_/SI; 1 of 11470 endpoints miss, by 0.000788 ns in all
           fail hold/shift/SS: -0.000788 ns (at least 0), u_resolve/u_out.read_pointer$_SDFFE_PN0P_/QN to u_resolve/u_out.g_entry[1].word[28]$_DFF_P_/SI; 1 of 11470 endpoints miss, by 0.000788 ns in all

The swapped register's faster clock-to-output reached its chain neighbour's scan input with no logic between.

Changes
-------

- ``flow/eco_part.tcl``: every register is ``dont_touch`` during the repair, and the session fails (FLW 965)
  if hold at its corner is negative after the swaps.
- ``flow/views_swaps.tcl`` and ``mk/flow.mk``: the partition's LEF and Liberty views were written from the
  routed database without the ECO's swaps. With 18 output port buffers among the swaps, the fast view's
  output arcs were up to 25 ps slower than the layout's (for example 333.0 against 308.4 ps at the smallest
  load), so the top's hold on those ports was judged on optimistic views. The views now come from the routed
  database with the swaps made in it (a swap keeps the footprint, so the routed wires and the extracted SPEF
  stand). A first try that wrote them from the ECO's own database, which is read back from its DEF, gave
  a fast view that differed from the earlier one in 3,019 lines (610 with the swaps alone), and was dropped.

Second ECO and sign-off
-----------------------

24 swaps, no register among them; the ECO's session read +6.4 ps of setup (margin 6 ps) and +10.2 ps of hold
at SS. ``signoff run signoff/zls_part.toml`` on the new database:

.. code-block:: text

   SIGNOFF PASS zls_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... cell_area_um2=4279.4 wire_length_um=1.6146e+05 power_mw=15.799 period_ns=1.111 setup_slack_ns=0.009302 hold_slack_ns=0.001996 ...

Setup +9.3 ps at SS, hold +2.0 ps. The check lines of the recorded run are in ``runs/zls_part_signoff.txt``.
