Partition routing, first run
============================

This run takes ``zls_part`` from the clock tree of ``part_cts_1.rst`` (run cts_2) through detailed routing, fill
and GDS with ``make part-route`` and ``make part-final``, then writes the routed views with ``make part-views``.
Signals route on M2 to M6, and clocks on M4 to M6.

Global routing ended with no overflow and setup 1.6 ps short on one path, so detailed routing was started. It
took 35 minutes on 8 threads and needed seven iterations:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 11248.
   [INFO DRT-0199]   Number of violations = 1848.
   [INFO DRT-0199]   Number of violations = 1313.
   ...
   [INFO DRT-0199]   Number of violations = 0.

The final report, with extracted parasitics and both corners loaded, then shows timing missed on both sides:

.. code-block:: text

   finish__timing__setup__ws -16.7323
   finish__timing__setup__tns -133.55
   finish__timing__hold__ws -1.87234
   finish__timing__hold__tns -3.68322

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - worst hold (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - global route
     - -1.6
     - -1.6
     - +2.7
     - 0
     - 
     - 4,329
   * - final (extracted)
     - -16.7
     - -133.6
     - -1.9
     - 0
     - 0
     - 4,329 (57.1% of the core, 63.8% with the macros)

Diagnosis
---------

Both misses come from the clock tree. The tree builder put the 33 clock gates on a tree of their own and then
delayed the ungated register tree by a chain of seven ``BUFx8`` (``delaybuf_15_clk`` to ``delaybuf_21_clk``,
about 235 ps at SS) to balance it against the gated branches. The worst setup path starts at one of the 70
ungated flops, which the clock reaches at 397 ps, and ends at an output port whose budget counts from the mean
arrival (370 ps):

.. code-block:: text

   Startpoint: u_resolve/u_out.read_pointer$_SDFFE_PN0P_
   Endpoint: return_out_res_data[126] (output port clocked by clk)
   396.50 ^ u_resolve/u_out.read_pointer$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_R)

The store macros were hung on leaves of that same delayed tree, 57 and 61 um from their clock pins, so they are
clocked about 80 ps after the mean of the flops. Their 50 ps hold requirement on the address is then missed at
the fast corner after five hold buffers:

.. code-block:: text

   Endpoint: u_pipeline/u_store/u_row1
   303.27 ^ u_pipeline/u_store/u_row1/addr_in[4] (fakeram_256x64)
   247.14 ^ u_pipeline/u_store/u_row1/clk (fakeram_256x64)
    50.00   library hold time
    -1.87   slack (VIOLATED)

Next run
--------

The ungated flops need a tree whose latency matches the gated branches without a delay chain at the root. The
stores need a clock buffer of their own near the pins, fed from the root of the register tree, and the chains
should be ordered by leaf net to cut the 3,485 hold buffers. Each of these is a change to the tree hooks and
reruns from ``make part-cts``.

Views
-----

The views were written one corner per session from the routed database and its SPEF, with an SDC whose clock
port has no driving cell. The clock-to-output of ``dispatch_out_valid`` is 484 ps in the slow view and 248 ps in
the fast one, so the fast view keeps its own corner. A picture of the routed partition is written to
``build/part_route/zls_part_routed.png``.

Sign-off
--------

``signoff run signoff/zls_part.toml`` on the final database gave SIGNOFF FAIL. That configuration has no
``[[mode]]`` entries yet, so its one mode read both SDCs and was timed at the shift period (``fail period/func:
clk: 10 ns``), and its slack does not count. A scratch copy with the modes and port budgets added
(``--only slack,clocks,sdc,electrical,constrained``) gave the timing below.

.. code-block:: text

   fail output_setup/func/SS: -0.0131 ns (at least 0), u_resolve/u_out.read_pointer$_SDFFE_PN0P_/QN to return_out_res_data[126]; 17 of 417 endpoints miss
   fail setup/func/SS: -0.001986 ns (at least 0), u_issue.u_queue/read_pointer[0]$_SDFFE_PN0P_/QN to u_pipeline/stage2_reference[13]$_DFF_P_/D
   fail slew/func/SS: 79 pins over; worst u_issue.u_queue/_14013_/B 0.3461 ns (at most 0.32)
   fail slew/func/TT: 82.886 ps (at most 60), u_resolve/u_through.not_empty$_SDFF_PN0_/CLK; 9 of 5632 pins over

Hold is met at every corner, but only by 0.8 ps at FF, so the 4 to 6 ps that flat timing at the top needs is not
there. The clock arrives at 332 ps at SS (229 ps at TT, 171 ps at FF), with 83 ps of skew. The clock slew
failure sits on the leaf that also drives a store macro 57 um away. Layout, routing, DRC, LVS, equivalence and
the RTL comparison passed. The benches fail on the RTL itself, so gate-level simulation, coverage, mutants,
power and IR drop could not be judged.
