Top routed with clock branches matched at global route
======================================================

Run top_route_2 went through sign-off with three misses (``tb/pending``): 25 clk port registers up to 63.8 ps
before the mean clock arrival at SS (limit 55.5 ps), 9 pins over the 320 ps slew limit at SS, and hold 2.3 ps
short at FF on two scan inputs. Reading its databases in own sessions (SS, the functional constraints) gave the
causes:

- Port-register skew. The tree stage (``flow/cts_branches_top.tcl``) matched the loads of the central clock
  driver by the mean arrival of the registers below each, but looked each register's pin up in the database by
  its timing name. The database escapes the brackets of bus-bit names, so every register with a bracket in its
  name was missed: 58 of the 488 registers on the free registers' tree and 7 of the 3,752 behind clock gates
  were counted. Counting all of them, the two trees' means on the stage's own placement parasitics were 15.6 ps
  apart (890.5 and 906.1 ps), and on global-route parasitics 58.6 ps (832.4 and 891.0 ps); the routed top read
  66.0 ps (744.7 and 810.7 ps). Global routing predicted the routed difference within 8 ps; placement
  parasitics did not.
- Slew. The eight inner nets over the limit at sign-off had read 245 to 306 ps at global route and read 320 to
  421 ps routed. They run along the spine beside many parallel nets: the sign-off extraction of the worst
  (``net2511``, 183 um from ``wire2512`` to ``place3141/A``) has 39.0 fF of coupling and 9.8 fF to ground,
  more than the layer capacitance that the global-route estimate uses. The ninth, ``wire1946/A``, is the first
  cell of the input ``paddr[8]``: timing-driven global placement had put its own repeaters in place of the port
  buffers and moved them toward their loads, so the pin drove 177 um of wire from the constraints' driving cell
  (172 ps at global route, 336 ps routed). 57 signal ports had their only cell more than 40 um from the pin.
- Hold. The repair after global routing brings its endpoints to its margin, but its buffers are then legalized
  and their nets routed again. The top's worst hold at FF was +8.5 ps at global route (10 ps margin) and
  -2.3 ps at sign-off.

Changes (commit d1947d5)
------------------------

- ``flow/cts_branches_top.tcl`` finds each register's database pin from its timing pin (all 4,240 clk registers
  of the top counted), and judges the match on a global route: the placement estimate, corrected by each load's
  offset to the global route, places the pads, and a global route (incremental after the first) checks them.
  Loads are padded to within 12 ps of the target on the estimate and accepted within 20 ps on the global route.
  The global route's guides are cleared before the stage goes on.
- ``flow/port_buffers_top.tcl`` (with the scan stitching, before the repair at placement, through
  ``flow/resize_pre_top.tcl``) moves the buffer of each signal port that joins a single buffer more than 10 um
  away to the pin; the repair that follows buffers the long inner net.
- ``flow/grt_pre_top.tcl``: slew margin 25% (was 10%) and hold margin 15 ps (was 10 ps) for the repair after
  global routing only.
- ``flow/grt_post_top.tcl``: a second hold repair once the first one's buffers are legal and their nets routed
  again, followed by its own legalization and incremental global route.

Clock tree stage
----------------

With every register counted, the first round on placement parasitics put the gated trees 250 ps and the free
tree 255 ps before the far partitions (target 797 ps at SS). The first global route after padding read, against
its latest load (841.8 ps):

.. code-block:: text

   Calibration 0 at global route: target 841.8 ps, loads against it: clk_branch_u_part3_root -20.2,
     clk_branch_u_part2_root -14.8, clk_branch_u_part1_root -15.4, clk_branch_u_part0_root -18.5,
     clkbuf_0_clk -27.6, delaybuf_16_clk 0.0
   Calibration 1 at global route: target 841.8 ps, loads against it: clk_branch_u_part3_root 5.0,
     clk_branch_u_part2_root 9.2, clk_branch_u_part1_root 8.6, clk_branch_u_part0_root 6.8,
     clkbuf_0_clk -3.8, delaybuf_16_clk -0.6
   Clock branches matched within 20.0 ps at global route: pads clk_branch_u_part2_root 6
     clk_branch_u_part1_root 6 clkbuf_0_clk 11 delaybuf_16_clk 11 clk_branch_u_part3_root 1 clk_branch_u_part0_root 1

A first version judged each load against the latest one at each global route; every overshooting pad moved the
target up and the others were padded after it, and the stage stopped after four calibrations (``FLW-0957``).
The target is now fixed at the first global route.

Global route
------------

Global route had no overflow (16.8% of the resource used). The repair with the 25% slew margin buffered 62 nets
with 80 buffers and resized 10 cells (65 buffers on 43 nets in run top_route_2). The hold repair with the 15 ps
margin started from 1,698 endpoints under it and raised the top from 25,084 to 26,861 cells; the second hold
repair found 22 endpoints under the margin after the first one's legalization (worst +8.0 ps, a scan input in
``u_state_regs``) and added 22 buffers. The flow's own view then read hold +15.0 ps and setup +16.8 ps.

Own sessions on the global-route database (the sign-off constraints, one mode and corner each, read again once
the global-route parasitics were in, so that the constraints' mean clock arrival counts them):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ps)
     - hold (ps)
     - slew or capacitance over the limit
   * - func, SS
     - +17.2
     - +23.1
     - none
   * - func, FF
     - +273.7
     - +15.0
     - none
   * - shift, SS
     - +750.1
     - +47.9
     - none
   * - shift, FF
     - +938.2
     - +15.2
     - none

The clk registers on the top's port paths were at most 31.0 ps from the mean at SS and 18.0 ps at FF (limit
55.5 ps; 64.5 ps at SS in run top_route_2). The slowest clock pin slew was 63.7 ps at SS (the limit of 60 ps
applies at TT).

Detailed route and final stage
------------------------------

Detailed routing (``make top-final``, 8 threads) left 10,233 markers after the initial route, then 1,635,
1,151, 60, 8, 7, 7, 2 and none after the eighth optimization pass, 84 minutes in all; the final stage and GDS
followed.

Sign-off
--------

``signoff run signoff/zls_top.toml -j 8 --record`` on that database, with the three rows of run top_route_2
taken off ``tb/pending``, 18 minutes: ``SIGNOFF FAIL zls_top (not signed off): 28 passed; failed:
electrical``. The figures went to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - run top_route_2
     - this run
   * - setup at SS
     - +27.5 ps
     - +24.7 ps
   * - hold at FF (SS)
     - -2.3 ps on 2 scan inputs (-2.0 ps)
     - +6.7 ps (+19.7 ps)
   * - clk port registers from the mean at SS, TT, FF (at most 55.5 ps)
     - 63.8 ps (25 of 498 over), 41.7 ps, 28.7 ps
     - 35.1 ps, 25.2 ps, 19.7 ps
   * - clock-pin slew at TT (at most 60 ps)
     - 44.4 ps
     - 51.1 ps
   * - pins over the slew limit at SS
     - 9
     - 6
   * - router markers, shorts, DRC deck
     - 0, 0, clean
     - 0, 0, clean
   * - static IR drop
     - 1.92% (13.4 mV)
     - 1.92% (13.5 mV)
   * - power in the workload at TT
     - 88.2 mW
     - 88.2 mW
   * - cells placed at the top
     - 25,471
     - 26,883

The electrical check failed on six pins at SS (two at TT and FF):

.. code-block:: text

   scan_in_buffer_5/Y   0.4130 ns   BUFx2 at the scan_in[5] pin, 123 um to u_part1's chain input
   place3143/A          0.3832 ns   end of a 210 um net from wire3395 (BUFx16f) along the spine
   scan_in_buffer_6/Y   0.3719 ns   as scan_in_buffer_5, for scan_in[6]
   input792/A           0.3488 ns   a port buffer 173 um from scan_in[5] that drives nothing
   place3195/A          0.3444 ns   end of a 204 um net from wire3407 (BUFx16f)
   place3192/A          0.3286 ns   end of a 198 um net from wire3403 (BUFx16f)

``input792`` is what remained of the RTL's feed of ``u_part1``'s ``scan_in[1]``: the stitching connected
the partition's pin to its new buffer at the port and left the flow's port buffer and the repeaters of global
placement on the old feed, 24 buffers over the 16 feeds. The other five are nets that the 25% margin did not
reach: their estimate at global route was still under 240 ps.

Own scripts on this database
----------------------------

- Flat timing (``make flat-timing``, with the partition's ECO swaps, commit e6a6463): passes in both modes at
  both corners; setup +24.7 ps at SS, hold +4.5 ps at FF, chain hops setup 123.4 ps and hold 23.8 ps at
  worst. On run top_route_2's databases, the same script reads setup +2.2 ps at SS in the functional mode (it
  read -6.2 ps there without the swaps).
- Clock skew (``make clock-skew``): fails against the plan's targets, as before. Insertion delay 736.7 ps at SS
  (plan 450 ps), 315.7 ps inside each partition (plan 200 ps); the top's port registers -34.9 to +13.7 ps from
  their mean at SS against the plan's 30 ps (sign-off's limit of 55.5 ps is met); the partitions' clock pins
  within 31.1 ps of each other at FF (plan 20 ps); the partition's port registers within +40.1 ps at SS (plan
  30 ps), as on the partition alone.
- Scan shift (``make scan-shift-top``): all 18 chains, 27,762 flops, 3,416 cycles at 10 ns (PASS).
- IR split (``scripts/ir_split.py``): partition 0.15% of 0.5%, top 1.92% of 2.5%, together 2.07% of 3% (PASS).
