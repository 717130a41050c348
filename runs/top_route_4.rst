Top routed with long-wire repeaters and the former scan feeds removed
=====================================================================

Run top_route_3 failed sign-off only on six pins over the slew limit at SS (``runs/top_route_3.rst``): a port
buffer left driving nothing on the RTL's former feed of a partition's ``scan_in``, two scan input buffers that
drive 123 um to ``u_part1``, and three repeaters at the ends of 198 to 210 um nets along the spine, which the
25% slew margin at global route had not reached.

Changes
-------

- ``flow/scan_stitch_top.tcl`` (commit 75b2184): once each partition's ``scan_in`` pin takes its new buffer at
  the port, every buffer on its former feed that drives nothing is removed, back to the port. 24 buffers went
  over the 16 feeds.
- ``flow/grt_pre_top.tcl`` (commit 75b2184): before global routing, ``repair_design -max_wire_length 100`` on
  placement parasitics, legalized at once: 208 buffers on 159 long nets.
- ``flow/grt_post_top.tcl`` (commit 706787a): after the second hold repair, each driver of a register clock
  pin over 60 ps at SS on global-route parasitics becomes a BUFx16f. This placement's tree had one pclk leaf
  at 79.0 ps at SS at global route (run top_route_3: 63.7 ps there and 51.1 ps at TT at sign-off, limit 60 ps
  at TT). The resizer stops on inconsistent parasitics (``EST-0104``) when it runs after such a swap in the
  same session, by the timer's ``replace_cell`` or by the database's ``swapMaster`` (trial sessions on this
  run's global-route database), so the swap comes last and no repair follows it.

A first version of the last change went one size up at a time in two rounds and ran the hold repair after
them; the stage stopped on ``EST-0104``, and the run was restarted from global routing.

Clock tree stage
----------------

.. code-block:: text

   Calibration 0 at global route: target 850.4 ps, loads against it: clk_branch_u_part3_root -29.9,
     clk_branch_u_part2_root -24.5, clk_branch_u_part1_root -23.3, clk_branch_u_part0_root -28.2,
     clkbuf_0_clk 0.0, delaybuf_18_clk -18.9
   Calibration 1 at global route: target 850.4 ps, loads against it: clk_branch_u_part3_root -4.7,
     clk_branch_u_part2_root -0.5, clk_branch_u_part1_root 0.7, clk_branch_u_part0_root -3.1,
     clkbuf_0_clk -0.7, delaybuf_18_clk 5.6

Global route
------------

No overflow (16.6% of the resource used). The repair with the 25% slew margin found 3 slew violations (69 in
run top_route_3) and buffered them with 6 buffers. The hold repair started from 1,568 endpoints under its 15 ps
margin and the top went from 25,425 to 27,013 cells; the second hold repair added 6 buffers for 6 endpoints.
The clock-pin step made 8 drivers BUFx16f. The flow's own view then read hold +5.3 ps and setup +10.1 ps (it
had read +15.0 and +18.6 ps before the clock-pin step).

Own sessions on the global-route database (the sign-off constraints, one mode and corner each):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ps)
     - hold (ps)
     - slew or capacitance over the limit
   * - func, SS
     - +10.1
     - +20.7
     - none
   * - func, FF
     - +278.7
     - +5.3
     - none
   * - shift, SS
     - +747.4
     - +48.6
     - none
   * - shift, FF
     - +936.6
     - +15.2
     - none

The worst hold at FF is a scan input, ``u_state_regs.u_core.g_context[5].state[39]/SI``, and the worst setup
at SS the register file ``u_rob.u_payload.u_payload1/ren_in``. The clk port registers were at most 26.3 ps from
the mean at SS and 14.9 ps at FF; the slowest register clock pin read 59.2 ps at SS and 48.3 ps at FF.

Detailed routing was started on this database, knowing that run top_route_3 lost 8.3 ps of hold at FF between
global route and sign-off. The machine was restarted during detailed routing, which ended the run and emptied
the build folder: run top_route_4 has no routed result and no sign-off figure. Its global-route figures above
led to run top_route_5, which makes the slow clock leaves stronger in the tree stage, ahead of the repairs,
instead of after the hold repair (``runs/top_route_5.rst``).
