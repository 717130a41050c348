Trace of the views' remaining miss and of the partition's hold at FF (run port_timing_trace)
=============================================================================================

Databases: the top of run top_eco_2 (``zls_top/eco/6_final.v`` and ``.spef``) and the partition of run part_eco_5
(the routed netlist with the ECO's swaps, ``build/timing/netlists/zls_part.eco.v``, its ``6_final.spef``, and the
views of ``zls_part/base/views``), as ``make port-timing`` reads them. Each session is OpenSTA with one corner
loaded, in the functional mode (``constraints/zls_top.func.sdc``), sourcing ``scripts/timing_setup.tcl``; the
session scripts below were run from a scratch folder and are not part of the flow. No database was changed.

Sessions
--------

``trace.tcl`` reads the design as ``scripts/port_timing.tcl`` does, flat (``ZLS_LEVEL=flat``) or on the views,
then reports the worst path through each named partition pin with the clock paths expanded. With
``ZLS_SPEF_FIRST`` set, the flat session reads the parasitics before the constraints, as ``scripts/flat_timing.tcl``
does:

.. code-block:: tcl

   source scripts/timing_setup.tcl
   set level $env(ZLS_LEVEL)
   read_libraries
   if {$level eq "flat"} {
       read_flat_design
       if {[info exists env(ZLS_SPEF_FIRST)]} { read_flat_parasitics }
       read_flat_constraints [input_file ZLS_SDC]
   } else {
       read_verilog [input_file ZLS_TOP_NETLIST]
       link_design zls_top
       read_spef [input_file ZLS_TOP_SPEF]
       set ::clock_tree_built 1
       read_sdc [input_file ZLS_SDC]
       set_propagated_clock [all_clocks]
       open_clock_gates
       read_spef $env(ZLS_TOP_SPEF)
   }
   foreach pin $env(ZLS_PINS) {
     foreach d {min max} {
       report_checks -path_delay $d -through [get_pins $pin] -format full_clock_expanded -fields {slew cap input_pins} -digits 2
     }
   }

``part_hold.tcl`` reads the partition alone (its netlist, SPEF and ``constraints/zls_part.func.sdc``) and reports
the hold path ``u_issue.u_queue/g_entry[5].word[68]`` to ``g_entry[8].word[65]``, once on the routed netlist
before the ECO (``zls_part/base/6_final.v``) and once with the ECO's swaps, at SS and at FF.

The views' miss: the two sessions launch the top's inputs at different times
-----------------------------------------------------------------------------

Hold at SS through ``u_part0/scan_in[2]``, side by side:

.. list-table::
   :header-rows: 1

   * - 
     - on the views (``make port-timing``)
     - flat (``make port-timing``)
     - flat, parasitics read first
   * - reference register of the input delay (``at_mean_arrival clk``)
     - ``u_rob.g_position[105].stored[7]``, clock at 466.93 ps
     - ``u_dispatch.east_data[21]``, clock at 416.18 ps
     - ``u_part3/u_pipeline/stage4_data[56]``, clock at 485.29 ps
   * - top's path, port to partition pin (``hold7226``, ``hold4598``, ``scan_in_buffer_2``, ``hold4599``)
     - 153.5 ps, at the pin at 621.34 ps
     - 154.1 ps, at the pin at 570.28 ps
     - same as flat
   * - inside the partition, pin to the first chain element
     - one hold check from ``u_part0/clk``: 197.96 ps (pin slew 52.8 ps, clock pin slew 12.9 ps)
     - ``hold5627``, ``hold3658``, ``hold5628``, ``scan_in_buffer_2``, ``hold3659`` (140.07 ps) to the SI of
       ``u_issue.u_queue/g_entry[4].word[184]``
     - same
   * - first element's clock
     - in the arc
     - ``u_part0/clk`` at 260.53 ps, ``clk_trunk``, ``clk_trunk_gates_0``, the gate
       ``u_issue.u_queue/g_entry[4].u_gate.u_icg`` (ICGx5, 89.0 ps, 112 ps of slew out), leaf
       ``clkbuf_leaf_9_u_issue.u_queue/g_entry[4].u_gate.gated_clk``; clock pin at 575.27 ps, library hold 22.18 ps
     - same
   * - required at the partition pin
     - 260.41 + 8 + 197.96 = 466.37 ps
     - 575.27 + 8 + 22.18 - 140.07 = 465.39 ps
     - same
   * - hold slack
     - 154.97 ps
     - 104.90 ps
     - 174.01 ps

The view's hold requirement at the pin is 0.98 ps above the flat one, so on this pin the view is slightly
pessimistic. The 50.07 ps comes from the launch: the scan inputs' input delays are set against
``at_mean_arrival clk``, the register nearest the mean clock arrival of the session, and the two sessions pick
different registers. ``scripts/port_timing.tcl`` reads the constraints of its flat session before any
parasitics, so that register is chosen from unannotated wires, 50.75 ps earlier than the views session's. Read
with the parasitics first, the flat session's mean also counts the partitions' registers, which the views session
cannot see, and it picks a register 18.36 ps later than the views', so the views would then read
19.04 ps less hold than flat on this pin. The same holds for every pin whose worst path starts at a top input port
with such a delay, which is every scan input.

Setup at FF through ``u_part0/scan_in[0]`` has the same cause: the views session's reference is
``u_dispatch.west_data[226]`` at 313.30 ps (late), the flat one's ``u_part1/port_data[0]`` at 326.78 ps, so the
views launch 13.48 ps earlier. The view's setup requirement at the pin is pessimistic by about 9 ps (1301.43 ps on
the view, against 1370.76 - 60.41 = 1310.35 ps flat to the SI of ``u_part0/port_data[44]``, though on opposite
edges), which leaves the 3.38 ps. With the parasitics first the flat reference is
``u_part3/u_pipeline/stage3_stored[95]`` at 340.76 ps, and the views would read 17.36 ps more setup than flat.

Hold at FF through ``u_part1/dispatch_in_data[161]`` (0.16 ps better on the views) has no input delay: both
sessions launch from ``u_dispatch.west_data[161]`` at the same time. The top's wire reaches the view's pin at
320.35 ps and flat timing's first load inside at 319.93 ps, since the view models the pin as one lumped
capacitance. The view's hold requirement at the pin is 0.27 ps above the flat one (289.50 against
359.88 - 70.65 = 289.23 ps), which leaves 0.16 ps. These sub-picosecond differences on 174 pins at FF are the
views' own error; they were not traced pin by pin.

The comparison therefore needs both sessions to launch the top's inputs from the same register, which the
views session's choice gives, since the top's sign-off times the partitions by their views.

The partition's hold at FF: the ECO's clock step
------------------------------------------------

Sign-off of run part_eco_5 reads +0.3 ps of hold at FF on the scan hop from ``u_issue.u_queue/g_entry[5].word[68]``
to ``u_issue.u_queue/g_entry[8].word[65]`` (QN straight to SI). The ECO's clock step (``flow/eco_part.tcl``)
swapped the launch leaf ``clkbuf_leaf_0_u_issue.u_queue/g_entry[5].u_gate.gated_clk`` from BUFx8 RVT to SLVT,
since one of its 24 clock pins read 78.6 ps of slew at SS (``g_entry[5].word[249]``) against its 72 ps threshold.
The capture leaf ``clkbuf_leaf_1_u_issue.u_queue/g_entry[8].u_gate.gated_clk`` kept RVT.

.. list-table::
   :header-rows: 1

   * - 
     - SS before the swap
     - SS after
     - FF before the swap
     - FF after
   * - launch leaf delay
     - 82.67 ps
     - 52.10 ps
     - 42.25 ps
     - 32.04 ps
   * - launch clock pin
     - 270.91 ps
     - 240.36 ps
     - 142.52 ps
     - 132.29 ps
   * - capture clock pin
     - 318.57 ps
     - 318.57 ps
     - 168.01 ps
     - 168.01 ps
   * - hold slack of the hop
     - 41.22 ps
     - 7.19 ps
     - 11.17 ps
     - 0.29 ps

The ECO checks hold only at SS, the corner it has loaded, and accepts any swap set that leaves hold at 0 or
more there: it read 7.2 ps, this very hop. At FF the capture clock now trails the launch by 35.72 ps, and the hop's
43.31 ps from the launch clock pin to SI covers that, 8 ps of uncertainty and 7.85 ps of hold time, less 8.55 ps
of reconvergence pessimism, with 0.29 ps to spare. To judge this, the ECO would need hold at FF after its
swaps (a session with the fast Liberty, as sign-off has), with a margin at both corners, and for a leaf whose
registers launch scan hops into other leaves, either a hold buffer on those hops or the capture leaves swapped as
well.
