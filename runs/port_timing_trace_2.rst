Views against flat timing: the hold misses on bit 124 traced (run port_timing_trace_2)
======================================================================================

On the clean build of run release_1_0_try4 (commit d85e6a9), ``make port-timing`` failed in hold at SS on four
pins, the two ends of each partition-to-partition hop of the dispatch chain on bit 124:

.. code-block:: text

   FAIL views hold: 2508 pins, 4 more optimistic than flat; largest difference +1.70 ps at u_part2/dispatch_out_data[124] (views 222.64 ps, flat 220.94 ps)

The views are not optimistic there. The flat session loses 3.93 fF of coupling capacitance on that net, 39% of
its load, because OpenSTA drops every coupling capacitor that sits on a partition's port node when it reads the
partition's SPEF into the flat design. Flat timing therefore drives the net too lightly, gets to the next
partition early with a sharp slew, and reads the hop's hold 16.6 ps low. With the coupling kept, the views read
this hop 14.9 ps below flat timing, as they read the other long output wires.

We read that run's databases in a build folder of our own, as ``make port-timing`` reads them (the top's ECO
netlist and SPEF, the partition's routed netlist with the ECO's swaps and its SPEF, the slow and fast views of the
run). The trace sessions source ``scripts/timing_setup.tcl``, read the design as ``scripts/port_timing.tcl``
does, with CRPR off, and then report paths, delay calculation and nets. They ran from a scratch folder and are
not part of the flow. No database was changed. Each session reproduced the comparison's slacks to the last
digit.

The hop from u_part2 to u_part3
-------------------------------

Hold at SS in the functional mode, with falling data. The two pins ``u_part2/dispatch_out_data[124]`` and
``u_part3/dispatch_in_data[124]`` lie on one net, so both read this path. Times in ps, capacitances in fF.

.. list-table::
   :header-rows: 1

   * - 
     - on the views
     - flat, as ``make port-timing`` reads it
     - flat, with the port node's coupling kept
   * - clock at u_part2's pin
     - 228.37, 10.9 ps slew
     - 228.30 at ``u_part2/clk_trunk/A``
     - same
   * - launching register
     - inside the view's arc
     - ``dispatch_out_data[124]$_DFF_P_`` (SDFHx1), clock pin at 498.82 behind ``u_forward_gate`` and
       ``clkbuf_leaf_8_forward_clk``, QN 88.12, then ``_2494_`` (INVx1) 15.40
     - same
   * - driver
     - the early arc ``clk`` to ``dispatch_out_data[124]``, 440.29 at every load, 418.27 with the top's 5%
     - ``output448`` (BUFx2), 41.97 at Ceff 6.39 of 6.53
     - ``output448``, 49.93 at Ceff 10.32
   * - slew at the driver
     - 58.11 at the pin, from the early arc's transition table at 10.46
     - 41.81
     - 64.56
   * - load
     - 10.46: the view's pin 7.46, the top's wire 1.27, u_part3's pin 1.73
     - 6.02 of wire, 0.36 to 0.51 of ``hold6223/A``
     - 9.96 of wire, the same pin
   * - wire to u_part3
     - 0.27 in the top's wire (103 ohm)
     - 2.99 from ``output448/Y`` to ``hold6223/A``, 42.59 ps slew there
     - 5.06, 65.97 ps slew there
   * - arrival at u_part3's pin
     - 646.91
     - 647.50 (647.58 at ``hold6223/A``)
     - 657.51 (657.60 at ``hold6223/A``)
   * - inside u_part3
     - the view's hold check at 58.11 ps and 9.89 ps of clock slew: 175.67
     - ``hold6223``, ``hold4734``, ``hold6224``, ``input32``, ``hold4735`` to ``port_data[124]/D``: 150.28
       from ``hold6223/A``, at D at 797.86
     - 156.86, at D at 814.45
   * - capture clock
     - 240.60 at u_part3's pin, 9.89 ps slew
     - 240.71 at ``u_part3/clk_trunk/A``, ``port_data[124]`` clock pin at 560.64 behind ``u_port_gate`` and
       ``clkbuf_leaf_5_port_clk``, library hold 8.28
     - same
   * - required
     - 240.60 + 8 + 175.67 = 424.27 at the pin
     - 560.64 + 8 + 8.28 = 576.92 at D, 426.56 at the pin
     - 576.92 at D, 419.98 at the pin
   * - hold slack
     - 222.64
     - 220.94
     - 237.53

The hop from u_part1 to u_part0
-------------------------------

``u_part1/dispatch_out_data[124]`` and ``u_part0/dispatch_in_data[124]``, the mirrored copies of the same cells
and wires.

.. list-table::
   :header-rows: 1

   * - 
     - on the views
     - flat, as ``make port-timing`` reads it
     - flat, with the port node's coupling kept
   * - clock at u_part1's pin
     - 208.15, 11.2 ps slew
     - 208.08 at ``u_part1/clk_trunk/A``
     - same
   * - launching register
     - inside the view's arc
     - ``dispatch_out_data[124]$_DFF_P_``, clock pin at 478.70
     - same
   * - driver
     - the early arc, 418.27 with the top's 5%
     - ``output448``, 42.13 at Ceff 6.46
     - ``output448``, 50.08 at Ceff 10.40
   * - load and slew
     - 10.54, 58.47 ps at the pin
     - 6.10 of wire, 42.25 ps at the driver, 43.04 at ``hold6223/A``
     - 10.03 of wire, 65.00 ps, 66.43 at ``hold6223/A``
   * - arrival at u_part0's pin
     - 626.69
     - 627.58
     - 637.59
   * - inside u_part0
     - the view's hold check at 58.47 ps and 12.92 ps of clock slew: 176.69
     - the same five buffers to ``port_data[124]/D``, at D at 778.07
     - at D at 794.66
   * - capture clock
     - 260.26 at u_part0's pin, 12.9 ps slew
     - 260.37 at ``u_part0/clk_trunk/A``, clock pin at 581.46, library hold 8.28
     - same
   * - required
     - 444.95 at the pin
     - 597.73 at D, 447.25 at the pin
     - 597.73 at D, 440.67 at the pin
   * - hold slack
     - 181.75
     - 180.33
     - 196.92

The neighbouring bit 123 passes. Its output buffer ``output447`` stands 2.4 um from the pin, so the long wire
lies between the inverter and the buffer, inside the view's arc, and the view's pin has 0.38 fF. The views read
the u_part2 hop at 230.12 ps, flat timing at 245.30 ps, and 245.77 ps with the coupling kept.

Where the 1.70 ps come from
---------------------------

We timed the view's hold check again on the partition alone, as ``flow/views_derate.tcl`` times it (input at the
ideal clock edge, the clock port's slew set, no uncertainty), at the data slews that each session brings to the
pin. The margin equals flat timing's required time at the pin, less the clock pin and the uncertainty, within
0.03 ps.

.. list-table::
   :header-rows: 1

   * - data slew at u_part3's pin (clock 9.89 ps)
     - partition alone
     - view's table
   * - 42.59 ps (flat, as read)
     - 177.93
     - 180.51
   * - 58.11 ps (views)
     - 173.57
     - 175.67
   * - 65.97 ps (flat, coupling kept)
     - 171.36
     - 173.94

The table holds its 1 ps and the interpolation bound above the partition's own margin at every slew. The views
bring a slower slew than flat timing as read, so their check is 4.36 ps smaller there, and the table's 2.10 ps
of margin leaves it 2.29 ps under flat timing's 177.96 ps. Their arrival is 0.59 ps earlier, and 2.29 - 0.59 = 1.70 ps. On the u_part1 hop the
same terms are 2.30 and 0.88 ps, which leaves 1.42 ps.

The slew is what differs, and flat timing has it wrong. The view's pin capacitance is the whole net inside the
partition, 7.46 fF, as ``write_timing_model`` reads it on the partition alone. Flat timing sees 6.02 fF of wire
on the whole hop, less than that net alone.

Cause: coupling on port nodes is dropped in the flat design
-----------------------------------------------------------

The partition's output net for bit 124 leaves ``output448`` at (72.3, 17.8) um and runs 35.1 um on M6 to its pin
at (108.6, 17.1) um, beside ``net2930`` (``place2931`` to ``output608``), which runs on the next M6 track for 32.0 um of that length. The extractor
puts that whole M6 segment's coupling on the segment's end, which is the port node:

.. code-block:: text

   *D_NET *14153 0.0074585
   *CONN
   *P dispatch_out_data[124] O
   *I *39242:Y O *D BUFx2_ASAP7_75t_R
   *CAP
   1 dispatch_out_data[124] 0.00160557
   3 *14153:26 0.00164262
   9 dispatch_out_data[124] *22109:22 0.00375817
   *RES
   5 *14153:26 dispatch_out_data[124] 417.636

(``*39242`` is ``output448`` and ``*22109`` is ``net2930``; the other coupling on the port node adds 0.18 fF.)

In a flat session the partition's SPEF is read once per copy with ``read_spef -path``. OpenSTA's reader then
builds the net's parasitics on the net outside the partition, and with the default reduction it grounds a
coupling capacitor only on those of its nodes whose net is the net being read. A port node belongs to the net
outside, so its coupling is lost. Ground capacitors on the same node are kept. On every one of the 2,002
partition pins that a top net joins, the wire capacitance that the flat session reports equals the two SPEFs'
totals less the coupling on the partition port nodes, to 0.01 fF:

.. code-block:: text

   2002 partition pins on top nets; flat wire equals the SPEF totals less the port-node coupling on 2002
     u_part3/dispatch_in_data[124]      top 1.275  all SPEF 9.958  port-node coupling 3.933  flat 6.024
     u_part0/dispatch_in_data[124]      top 1.351  all SPEF 10.034  port-node coupling 3.933  flat 6.101
     u_part2/return_in_res_data[91]     top 0.889  all SPEF 3.807  port-node coupling 1.129  flat 2.678
     u_part2/return_in_res_valid        top 1.268  all SPEF 5.055  port-node coupling 0.915  flat 4.140

Of the partition's 839 port nets, 416 have some coupling on the port node, 36.6 fF in all, and only three more
than 0.5 fF. Bit 124 loses 3.93 fF, three and a half times the next, which is why the miss shows on this bit
alone. The other outputs with a long wire behind their buffer (``dispatch_out_data`` 234, 155, 170, 136, 162 and
119, 5.6 to 7.5 fF on the view's pin) keep their coupling on inner nodes, and the views read them 13 to 17 ps
below flat timing at SS. ``write_timing_model`` and ``flow/views_derate.tcl`` read the SPEF with the partition as the top level and keep
the coupling. Sign-off extracts its own parasitics and times the top with the partitions as their views.

Fix
---

The flat sessions read a copy of the partition's SPEF in which each coupling capacitor on one of the net's own
port nodes is written as a ground capacitor on that node, which is what the reduction makes of coupling
elsewhere (``scripts/ground_port_coupling.py``, a rule in ``mk/timing.mk`` for
``build/timing/netlists/zls_part.flat.spef``, read by ``make flat-timing``, ``make port-timing`` and the top's
``make clock-skew``). It grounded 1,655 capacitors, 36.6 fF, and stops on a SPEF without nets or ports:

.. code-block:: text

   ground_port_coupling: 25877 nets, 1655 coupling capacitors on port nodes grounded (0.036612 in the SPEF's unit)
   FAIL /dev/null: 0 nets, 0 port connections

``make port-timing`` on the same databases, before and after, with the reference registers written again and
equal to sign-off's (``u_rob.returned[55]`` at SS, ``u_rob.g_position[40].stored[3]`` at FF):

.. code-block:: text

   PASS views setup: 2508 pins, 0 more optimistic than flat; largest difference -9.80 ps at u_part1/return_out_res_data[8] (views 379.96 ps, flat 389.76 ps)
   PASS views hold: 2508 pins, 0 more optimistic than flat; largest difference -0.84 ps at u_part2/dispatch_in_data[118] (views 16.57 ps, flat 17.41 ps)
   PASS views hold: 2508 pins, 0 more optimistic than flat; largest difference -0.60 ps at u_part1/dispatch_in_data[78] (views 253.08 ps, flat 253.68 ps)
   PASS views setup: 2508 pins, 0 more optimistic than flat; largest difference -4.35 ps at u_part2/return_out_res_data[8] (views 734.50 ps, flat 738.85 ps)

.. list-table::
   :header-rows: 1

   * - figure (run release_1_0_try4's layout)
     - before
     - after
   * - hold at SS, pins better on the views, largest difference
     - 4, +1.70 ps at ``u_part2/dispatch_out_data[124]``
     - 0, -0.60 ps at ``u_part1/dispatch_in_data[78]``
   * - ``u_part2/dispatch_out_data[124]``, hold at SS, views and flat
     - 222.64 and 220.94 ps
     - 222.64 and 237.53 ps
   * - ``u_part1/dispatch_out_data[124]``, hold at SS, views and flat
     - 181.75 and 180.33 ps
     - 181.75 and 196.92 ps
   * - ``u_part2/dispatch_out_data[124]``, setup at SS, flat
     - 607.48 ps
     - 584.95 ps
   * - hold at FF, largest difference
     - -0.84 ps at ``u_part2/dispatch_in_data[118]``
     - the same
   * - setup at SS, largest difference
     - -9.89 ps at ``u_part1/return_out_res_data[8]``
     - -9.80 ps at the same pin
   * - pins whose flat slack changed, SS and FF
     - 
     - 1,948 and 1,932, hold by at most +16.59 and +8.07 ps
   * - flat timing, func at SS: WNS, worst hold, hops setup and hold
     - +23.4, +20.2, +223.9, +69.4 ps
     - +23.4, +20.2, +219.5, +69.4 ps
   * - flat timing, func at FF: WNS, worst hold, hops setup and hold
     - +283.7, +4.2, +649.3, +14.4 ps
     - +283.6, +4.2, +647.4, +14.4 ps

Flat timing was optimistic in setup on the affected nets: bit 124's hop lost 22.5 ps of setup at SS, and the
worst hop (``u_part1`` to the top, ``u_resolve/u_out.not_empty`` through ``output833`` and
``return_out_res_valid``, 0.92 fF on its port node) 4.4 ps. No
figure of the sign-off changes. ``make port-timing-test`` still rejects its bad inputs with the changed flat
session (``PASS the port comparison rejected its bad inputs``), and the unchanged SPEF, the bad input here,
gives the four misses above.

The clean build of commit 1b91463
---------------------------------

A clean build of main's head (commit 1b91463, pins by name) was started at 02:07 UTC to be compared the same way
once its own ``make port-timing`` had run inside ``make signoff``. Its ``make signoff`` stopped at 03:22 UTC in
the top's clock tree stage and was not started again:

.. code-block:: text

   make[2]: *** [/opt/orfs/flow/Makefile:512: do-4_1_cts] Terminated
   make: *** [mk/flow.mk:198: .../zls_top/base/6_final.odb] Terminated

So that build has no routed top, no comparison and no side-by-side table. Its partition was routed and its
views written, and we read its SPEF. There the output buffer of bit 124 stands 3 um from its pin, the net has
0.49 fF and 0.01 fF of it on the port node, so the hops on bit 124 cannot miss this way on that layout. Across
its 839 port nets, 415 carry coupling on the port node, 33.1 fF in all, the most on ``dispatch_out_data[10]``
(1.59 of 3.07 fF), ``return_out_res_data[102]`` (1.33 fF), ``return_in_inv_ready`` (1.30 fF) and
``return_in_res_ready`` (1.14 fF). Those are the pins where flat timing without the fix reads too light a
load on that layout, by less than half of what bit 124 lost here.

Since then
----------

The fix went into main before any other clean build, so the row ``port_timing`` was dropped from ``tb/pending``
and the integration notes give the cause. The stopped build is run record_1_0_try1. On the top built stage by
stage on its partition (run record_1_0_preview), ``make port-timing`` passes with the views at least 0.19 ps
worse than flat timing in hold and 4.28 ps in setup.
