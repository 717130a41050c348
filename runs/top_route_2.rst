Top routed with port buffers at the pins
========================================

Run top_place_2 met setup and hold at global route with its own repair constraints. Before its detailed route
was let run to the end, its global-route database was timed in both sign-off modes at SS and FF, with the
sign-off constraints and global-route parasitics (own sessions, not sign-off). Three kinds of miss showed up
that the flow's repair does not see:

.. code-block:: text

   max slew, func, SS (limit 320 ps)
   _26416_/A                  363.5 ps   test_mode drives the four partitions' test_mode pins from its pin
   scan_out_buffer_10/Y       350.5 ps   a chain's output buffer beside its last flop, 300 um from the pin
   hold, shift, FF
   u_rob.allocated_position[4]/D   -3.5 ps  (+6.2 ps worst in the functional mode)

- The chains end in the center, and each output buffer was placed beside the chain's last flop, so it drove the
  whole way to its pin on the west edge, up to 315 um; the resizer left these port nets unbuffered, and run
  top_route_1 read 0.494 ns of slew on one of them at sign-off.
- ``test_mode`` is held constant by the constraints, so the flow's port buffers leave it out and the resizer
  does not repair its net: the pin drove the partitions across the die.
- In shift mode ``test_mode`` changes which registers the mean clock arrival counts, and the clk inputs'
  reference register came 10 ps earlier at FF than in the functional mode (mean 442 against 452 ps), so hold on
  input paths was 10 ps tighter there than in what the flow repairs.

Changes (commit 9ffaa67)
------------------------

- ``flow/scan_stitch_top.tcl`` places each scan output buffer at its pin, like the input buffers, so the long
  net is an inner one that the resizer buffers, and builds a chain of five BUFx4 repeaters for ``test_mode``:
  one at the pin and one at each partition's ``test_mode`` pin, west to east.
- ``flow/grt_pre_top.tcl`` gives the repair after global routing a 10% slew margin (that stage only; the
  20% margins at every stage of run top_place_2 buffered the partitions' reset into a chain).
- ``flow/zls_top.repair.sdc`` lets the flow's repair see the clk inputs 12 ps earlier (``-min -12``), to
  cover the shift mode's earlier reference.

A 20 ps hold margin for the whole repair after global routing was tried first and stopped: the repair had
added 2,225 buffers, most on scan paths, and was still going.

Global route
------------

Own sessions on the global-route database (``estimate_parasitics -global_routing``, the sign-off constraints,
one mode and corner each):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ps)
     - hold (ps)
     - slew or capacitance over the limit
   * - func, SS
     - +20.5
     - +9.9
     - none
   * - func, FF
     - +281.3
     - +8.6
     - none
   * - shift, SS
     - +748.8
     - +41.4
     - none
   * - shift, FF
     - +937.2
     - +8.5
     - none

Global route had no overflow (16.8% of the resource used). The same sessions measured the clk registers on the
top's port paths against the mean clock arrival of all the top's registers, each arrival midway between early
and late as the constraints' mean takes it (clock gates left out). At FF the worst is 29.2 ps off the mean
(limit 55.5 ps). At SS 20 of 498 are over it, up to 64.5 ps early: the invalidation outputs' registers
(``u_invalidate.inv_data``), which hang on the free registers' tree (812 ps at SS), while most of the top's
registers sit behind clock gates with three more tree levels (860 to 890 ps). A first reading with the late
arrival alone had the gated registers 61 ps late instead; that measure was wrong and is not used.

Detailed route and final stage
------------------------------

Detailed routing (``make top-route``, 8 threads, at most 20 passes) left 10,189, 1,637, 1,215, 49, 8 and 8
markers, and none after the seventh pass, about 65 minutes in all. The final stage and GDS followed
(``make top-final``).

Sign-off
--------

``signoff run signoff/zls_top.toml -j 8`` on that database, 20 minutes (the excerpt is
``runs/zls_top_signoff.txt``). Every check that run top_route_1 could not judge, because its netlist did not
read, now runs, and rtl, equivalence, crossings, gate-level simulation, parasitics, power, IR drop, LVS,
routing (no router marker, no short) and the DRC deck pass. Figures of this run:

.. list-table::
   :header-rows: 1

   * - figure
     - run top_route_1
     - this run
   * - setup at SS
     - -21.5 ps (5 endpoints)
     - +27.5 ps
   * - hold at FF
     - -38.7 ps (248 endpoints)
     - -2.3 ps (2 endpoints, scan inputs)
   * - removal of ``presetn`` in shift mode
     - -147 ps
     - met
   * - clock-pin slew at TT (at most 60 ps)
     - 406.5 ps
     - 44.4 ps
   * - clk port registers from the mean at SS, FF (at most 55.5 ps)
     - 64.5 ps, 76.2 ps
     - 63.8 ps (25 of 498), met
   * - pins over the slew limit at SS
     - 68
     - 9
   * - router markers, shorts
     - 24, 2
     - 0, 0
   * - static IR drop
     - not measured
     - 1.92% (13.4 mV)
   * - power in the workload at TT
     - not measured
     - 88.2 mW (84.2 mW of it in the partitions and register files)

What failed:

- structure: 17 unread inputs, ``exp_data[191:175]``, which the interface reserves and ignores. They are now
  listed under ``[[allow]]`` with that reason.
- electrical: 9 pins over 320 ps at SS, worst ``place3141/A`` at 0.4205 ns. They are repeaters of long nets
  from the west pins along the spine (the APB write data to the context registers, 183 um from ``wire2512``
  at the pin to ``place3141``) and two scan input buffers that drive a partition's chain input 123 um away. The
  resizer had spaced these by its estimate, which the routed wires exceed.
- slack: hold -2.3 ps at FF on two scan inputs (``u_rob.allocated_position[6]`` to
  ``u_rob.g_position[15].stored[2]/SI``).
- clocks: at SS, 25 of the 498 clk port registers are more than 55.5 ps before the mean, worst
  ``u_invalidate.inv_data[12]`` 63.8 ps. As at global route, these hang on the free registers' tree, which the
  tree stage matched to the gated registers' trees within 12 ps on placement parasitics; on the routed wires it
  is about 60 ps earlier at SS. The fix belongs to the tree stage (matching on global-route parasitics), and is
  not made in this run.
- record: no row for the top in ``runs/signoff.csv`` yet. A second full run with ``--record`` wrote it (26 checks
  pass; structure passes with the reserved inputs listed), and the excerpt in ``runs/zls_top_signoff.txt`` is
  that run.

Own scripts on this database
----------------------------

- Flat timing (``make flat-timing``, both levels' netlists and each copy's SPEF): setup -6.2 ps at SS in the
  functional mode (TNS -45.6 ps, 16 endpoints), hold -2.0 ps at SS and -2.3 ps at FF, in both modes. The worst
  setup path lies inside ``u_part3`` (``u_issue.u_queue/read_pointer[1]`` to
  ``u_pipeline/stage2_reference[31]``), while the partition reads +5.7 ps alone (run part_eco_2): each copy sees
  its own clock arrival at its pin and its own parasitics, and the partition kept no setup margin for that.
- Clock skew (``make clock-skew``): insertion delay 726 ps at SS for the top's registers against the plan's
  450 ps, 316 ps inside each partition against 200 ps; partition clock pins within 35.3 ps of each other at FF
  (plan 20 ps); the top's port registers 63.5 ps from their mean at SS (limit 30 ps).
- Scan shift (``make scan-shift-top``): all 18 chains, 27,762 flops, shift through in 3,416 cycles at 10 ns
  (PASS).
- IR split (``scripts/ir_split.py`` on both levels' sign-off reports): partition 0.15% of its 0.5%, top 1.92% of
  its 2.5%, together 2.07% of 3% (PASS).

ECO on the routed database (stopped)
------------------------------------

``make top-eco`` (``flow/eco_top.tcl``) read the routed database with its extracted parasitics at SS and FF and
the flow's repair constraints. The resizer found 22 slew violations there (9 at sign-off, which reads its own
extraction) and repaired them with 16 buffers and 3 resized scan input buffers; hold repair then put 15 buffers
on the 15 endpoints under a 6 ps target and reached +6.2 ps in its estimate. The 31 new cells were legalized with
every other cell locked, after fill and decaps were taken out (with the decaps left in, no site was free for
them), and the wires of the 68 changed nets were removed. The detailed router then took up the whole die rather
than those nets (track assignment of every wire, 15 minutes a pass), with 1,929 markers after its first pass and
1,005 after its second. It was stopped there, since the final stage and sign-off could not follow within the
session, and none of its figures stands. A next round should route only the changed nets, with the rest of the
wiring kept as it is.
