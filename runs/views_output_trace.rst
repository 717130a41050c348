Views' setup miss on return_out_res_last traced (run views_output_trace)
========================================================================

On the clean build's layout (run release_1_0_try2) with the mended scripts and views (run port_timing_fix),
``make port-timing`` failed on two outputs only, at SS setup:

.. code-block:: text

   FAIL views setup: 2508 pins, 2 more optimistic than flat; largest difference +6.80 ps at u_part1/return_out_res_last (views 423.06 ps, flat 416.26 ps)
     u_part1/return_out_res_last: setup 423.06 ps on the views, 416.26 ps flat
     u_part2/return_out_res_last: setup 457.19 ps on the views, 450.70 ps flat

The views are not optimistic there. Timed path by path, they read both outputs about 12 ps worse than flat
timing, as they read every other output. The flat session's figure is wrong. The pin slack that OpenSTA stores
at the top's first load of each output lacks the path's 19.01 ps of clock reconvergence credit, and
19.01 - 12.21 = 6.80 ps.

We read that run's databases in a build folder of our own, as ``make port-timing`` reads them (the top's ECO
netlist and SPEF, the partition's routed netlist with the ECO's swaps and its SPEF, the views written again in
run port_timing_fix). The sessions below source ``scripts/port_timing.tcl`` and then report. They were run from a
scratch folder and are not part of the flow. No database was changed.

Both paths side by side
-----------------------

Worst setup path through ``u_part1/return_out_res_last`` at SS in the functional mode, rising at the pin. It
ends at ``u_tile_port.u_output.out_last`` in both sessions.

.. list-table::
   :header-rows: 1

   * - 
     - on the views
     - flat
   * - clock at the partition's clock pin
     - 241.26 ps (10.1 ps slew)
     - 241.36 ps at ``u_part1/clk_trunk/A`` (10.1 ps slew)
   * - launching register
     - inside the view's arc
     - ``u_part1/u_resolve/u_out.read_pointer``, clock pin at 567.98 ps, clock to QN 100.53 ps
   * - driver
     - the view's late arc ``clk`` to ``return_out_res_last``
     - ``output832`` (``BUFx2_ASAP7_75t_SL``), about 2.5 um from the pin, input at 813.78 ps
   * - driver arc
     - 599.88 ps from the load table at Ceff 12.87 fF (596.97 ps at 11.52 fF, 621.85 ps at 23.04 fF), 629.87 ps
       with the top's 5% derate
     - 42.66 ps at Ceff 11.93 fF and 20.3 ps input slew, 44.79 ps with the derate
   * - arrival and slew at the driver
     - 871.13 ps, 89.67 ps at the pin
     - 858.57 ps, 82.00 ps at ``output832/Y``
   * - load
     - 14.35 fF: 13.48 fF of the top's wire, 0.38 fF of the view's pin, 0.49 fF of ``_31891_/B``
     - 14.28 fF: 13.79 fF of wire (0.31 fF of it inside the partition), 0.49 fF of ``_31891_/B``
   * - wire to the first load (``_31891_/B``, AND2x2)
     - 9.16 ps, 92.82 ps slew there
     - 10.58 ps, 86.27 ps slew there
   * - arrival at ``_31891_/B``
     - 880.29 ps
     - 869.16 ps
   * - ``_31891_`` delay
     - 50.26 ps
     - 49.18 ps
   * - arrival at ``out_last/D``
     - 1098.38 ps
     - 1086.16 ps
   * - required (clock pin at 1575.60 ps, less 35 ps of uncertainty and 38.17 ps of setup, plus 19.01 ps of
       reconvergence credit)
     - 1521.43 ps
     - 1521.43 ps
   * - slack of the worst path
     - 423.06 ps
     - 435.27 ps
   * - pin slack as ``make port-timing`` read it
     - 423.06 ps
     - 416.26 ps

``u_part2/return_out_res_last`` has a far smaller load than the record of run port_timing_fix implies. Its top
wire is 3.50 fF, 4.40 fF in all. The view's arc reads 581.30 ps at Ceff 4.31 fF (610.37 ps derated, 35.72 ps
slew at the pin), and flat timing's ``output832`` reads 26.88 ps derated (27.17 ps slew). The path reaches its
first load ``_31892_/A2`` (AO21x1) 9.94 ps later on the views, the AO21 adds 2.58 ps more for the slower slew,
and the worst path reads 457.19 ps on the views against 469.71 ps flat, where the comparison read 450.70 ps.

An output that passes with a similar load, ``u_part1/return_out_res_data[119]`` (14.14 fF, driven by
``output725``, also ``BUFx2_ASAP7_75t_SL``, about 1.2 um from its pin), reads 421.83 ps on the views and 432.68 ps
flat, both by its worst path and as the comparison reads it.

Where the 6.80 ps comes from
----------------------------

The two outputs are the west and east ``last`` flags that ``u_tile_port.u_output`` merges into
``out_last`` and ``skid_last`` (``_31891_`` to ``_31895_``). The input ``tile_out_ready`` also reaches that
logic. Its input delay counts from the reference register's clock pin, and its paths get no reconvergence
credit, so they set the worst required time at ``out_last/D`` (1502.42 ps against 1521.43 ps for a path out of
a partition).

OpenSTA keeps an arrival for each launch clock pin, for reconvergence credit, but it drops one at a gate where
another clock pin's arrival is later by more than any credit could make up (CRPR path pruning, on by default).
Going back through that gate, a dropped path takes the required time of a surviving path that differs only in
its launch clock pin. In the flat session this happened at ``_31895_``, and the survivor was the input's path,
which has no credit. OpenSTA's own trace of the required times at ``_31895_/B`` (``sta::set_debug search 4``):

.. code-block:: text

   flat:
     from tag 110919: 110919 default vmax clk ^ clk_src clk crpr_pin u_part1/u_resolve\/u_out.read_pointer$_SDFFE_PN0P_/CLK max
     to tag   72290: 72290 default ^max clk ^ clk_src clk crpr_pin null
     1502.364 - 22.840 = 1479.524 < INF
   views:
     from tag 55: 55 default vmax clk ^ clk_src clk crpr_pin u_part1/clk max
     to tag   54: 54 default ^max clk ^ clk_src clk crpr_pin u_part1/clk max
     1521.375 - 22.840 = 1498.535 < INF

Every pin upstream inherits the 19.01 ps shortfall. The path itself is timed right, since a path report
enumerates it again with its own credit:

.. code-block:: text

   flat, get_property slack_max_rise:   _31891_/B  416.262085
   flat, report_checks -through:        19.011 1559.608   clock reconvergence pessimism
                                        435.273   slack (MET)

On the views the same path arrives at ``_31895_`` 12.2 ps later. There its worst edge was kept and has its own
required time, so its pin slack, 423.06 ps, equals its worst path.

The comparison reads the pin slack, not the worst path, and this error goes both ways. On nine pins we read the
worst path through each pin (``find_timing_paths -through``) beside the slack that the comparison reads, at SS
(ps):

.. list-table::
   :header-rows: 1

   * - pin
     - views, setup: read, path
     - flat, setup: read, path
     - views, hold: read, path
     - flat, hold: read, path
   * - ``u_part1/return_out_res_last``
     - 423.06, 423.06
     - 416.26, 435.27
     - 230.58, 249.59
     - 257.16, 276.17
   * - ``u_part2/return_out_res_last``
     - 457.19, 457.19
     - 450.70, 469.71
     - 217.91, 236.92
     - 229.03, 248.04
   * - ``u_part0/return_out_inv_ready``
     - 510.81, 510.81
     - 610.18, 565.30
     - 199.81, 199.81
     - 271.93, 214.61
   * - ``u_part0/return_out_res_ready``
     - 527.76, 527.76
     - 595.32, 579.89
     - 196.30, 196.30
     - 260.80, 211.98
   * - ``u_part2/return_out_res_ready``
     - 592.76, 592.76
     - 633.15, 617.72
     - 180.91, 180.91
     - 211.17, 183.63
   * - ``u_part2/return_in_inv_valid``
     - 446.97, 446.97
     - 512.20, 512.20
     - 213.72, 213.72
     - 288.61, 227.95
   * - ``u_part0/rst_n``
     - 331.21, 331.21
     - 357.75, 355.99
     - 346.93, 346.93
     - 404.19, 349.08
   * - ``u_part1/return_out_res_data[119]``
     - 421.83, 421.83
     - 432.68, 432.68
     - 202.68, 202.68
     - 229.68, 229.68
   * - ``u_part2/return_out_res_data[19]``
     - 408.08, 408.08
     - 422.78, 420.30
     - 213.67, 213.67
     - 230.43, 230.43

The views session read every pin's setup as its worst path, but hold on the two ``last`` outputs 19.01 ps
low as well. Flat timing read pins both ways, up to 57.3 ps better than their worst path (hold on
``u_part0/return_out_inv_ready``), so the comparison can hide a view error of that size there. With
reconvergence credit off, OpenSTA keeps every arrival and prunes nothing, and on each of these nine pins the pin
slacks of the two sessions then differ by what their worst paths differ by, within 0.01 ps, in setup and hold
(for example -12.21 ps on ``u_part1/return_out_res_last`` and -54.49 ps on ``u_part0/return_out_inv_ready`` at
setup).

The views' own error on these outputs
-------------------------------------

The views read these outputs 12.21 and 12.52 ps late, as they read every output by 10.6 ps or more at SS. The
view's clock-to-output arc is a table over the load only. ``flow/views_derate.tcl`` raised the late arc of
``return_out_res_last`` to the partition's arrival at 30 ps of clock slew and 30 fF, where the top drives the
clock pin with 10.1 ps. Timed alone at a lumped 14.35 fF on the pin (underated), the output arrives at
594.79 ps with 10.1 ps of clock slew, 602.32 ps with 30 ps, and the view's table reads 603.09 ps there. Of the
11.13 ps by which the views reach the first load later, the clock slew accounts for 7.9 ps (7.53 ps underated).
The other 3.2 ps come from the way each session splits the load between driver and wire (the view's table at
Ceff 12.87 fF with 9.16 ps of wire, against the buffer at Ceff 11.93 fF with 10.58 ps), and the AND2 then adds
1.08 ps for the slower slew. The driver stands about 2.5 um from the pin, so the partition's wire inside the arc
is short. No load or clock slew here is outside the views' budget (30 fF, 30 ps at SS).

Fix
---

``scripts/port_timing.tcl`` turns reconvergence credit off (``sta::set_crpr_enabled 0``) in both sessions
before it reads any slack. Pruning and its approximate required times then never happen. The comparison's
figures become slacks without credit, while the difference between the sessions at each pin stays that of the
worst paths. OpenSTA offers no Tcl switch for the pruning itself in this build, and reading every pin's worst
path with ``find_timing_paths`` would need about 10,000 path searches a corner. Sign-off and
``scripts/flat_timing.tcl`` read worst slacks at endpoints and paths through pins, which are exact, and
``flow/views_derate.tcl`` reads slacks at the partition's own ports, whose paths start at an input delay or end
at an output delay. None of them was changed.

``make port-timing`` on the same databases, before (run port_timing_fix) and after:

.. list-table::
   :header-rows: 1

   * - check
     - before: pins better on the views, largest difference
     - after
   * - setup at SS
     - 2, +6.80 ps at ``u_part1/return_out_res_last``
     - 0, -10.56 ps at ``u_part2/return_out_res_data[104]``
   * - hold at FF
     - 0, -0.80 ps at ``u_part1/dispatch_in_data[204]``
     - 0, -0.80 ps at the same pin
   * - hold at SS
     - 0, -0.54 ps at ``u_part1/dispatch_in_data[204]``
     - 0, -0.54 ps at the same pin
   * - setup at FF
     - 0, -4.31 ps at ``u_part2/return_out_res_data[104]``
     - 0, -4.31 ps at the same pin
   * - most pessimistic pin, setup at SS
     - -99.37 ps at ``u_part0/return_out_inv_ready``
     - -98.81 ps at ``u_part0/dispatch_in_data[116]``
   * - most pessimistic pin, hold at SS
     - -75.07 ps at ``u_part2/return_in_res_valid``
     - -49.47 ps at ``u_part1/return_out_inv_valid``
   * - most pessimistic pin, hold at FF
     - -40.79 ps at ``u_part2/return_in_inv_valid``
     - -27.08 ps at ``u_part1/scan_out[0]``
   * - most pessimistic pin, setup at FF
     - -51.75 ps at ``u_part2/scan_out[3]``
     - -51.76 ps at the same pin

.. code-block:: text

   PASS views setup: 2508 pins, 0 more optimistic than flat; largest difference -10.56 ps at u_part2/return_out_res_data[104] (views 398.78 ps, flat 409.34 ps)
   PASS views hold: 2508 pins, 0 more optimistic than flat; largest difference -0.80 ps at u_part1/dispatch_in_data[204] (views 34.94 ps, flat 35.74 ps)
   PASS views hold: 2508 pins, 0 more optimistic than flat; largest difference -0.54 ps at u_part1/dispatch_in_data[204] (views 122.45 ps, flat 122.99 ps)
   PASS views setup: 2508 pins, 0 more optimistic than flat; largest difference -4.31 ps at u_part2/return_out_res_data[104] (views 718.79 ps, flat 723.10 ps)

Each session still takes 19 s on the views and 44 s flat, at 2 threads.

The bad input is a slow view with two errors: the late arcs of ``return_out_res_last`` 20 ps faster on both
edges, and the setup checks of ``return_out_inv_ready`` 70 ps looser. The changed comparison fails on the views
session of that view against its flat table. The old one misses the check on the pin pair
``u_part0/return_out_inv_ready`` and ``u_part1/return_in_inv_ready``, where its flat figure was 44.9 ps too good:

.. code-block:: text

   after:
   FAIL views setup: 2508 pins, 8 more optimistic than flat; largest difference +44.92 ps at u_part1/return_out_inv_ready (views 541.53 ps, flat 496.61 ps)
     u_part0/return_out_inv_ready: setup 561.80 ps on the views, 546.29 ps flat
     u_part1/return_in_inv_ready: setup 561.80 ps on the views, 546.29 ps flat
     u_part1/return_out_res_last: setup 425.05 ps on the views, 416.26 ps flat
     u_part2/return_out_res_last: setup 459.18 ps on the views, 450.70 ps flat
   before:
   FAIL views setup: 2508 pins, 6 more optimistic than flat; largest difference +37.01 ps at u_part1/return_out_inv_ready (views 560.54 ps, flat 523.53 ps)

Four more pins of the first list and all six of the second are left out, and the second names neither pin of
that pair. With the rising arc alone 20 ps faster, the changed comparison did not flag ``return_out_res_last``,
since the falling path, 6.9 ps short of the rising one, became the pin's worst.

The comparison's own bad inputs (``make port-timing-test``) are still rejected with the change:

.. code-block:: text

   ok   ports/better_views: FAIL views hold: 2508 pins, 1 more optimistic than flat; largest difference +1.00 ps at u_part0/dispatch_in_valid (views 50.92 ps, flat 49.92 ps)
   ok   ports/absent_register: FAIL absent.references: no pin no_such_register/CLK in the flat design
   PASS the port comparison rejected its bad inputs

Not checked
-----------

The fix was run on this layout only, not on runs part_eco_5 and top_eco_2 nor from a clean checkout. Worst paths
were read against pin slacks on nine pins at SS, not at FF and not on every pin. The shift mode and the typical
views were not compared. The comparison takes each pin's worse edge, so an error on one edge of an arc can hide
behind the other edge, as the bad input shows. Why the pruning margin let the views session keep the path was not
traced past the arrival figures above.
