Release 1.0: the mended ECO and the top on run record_1_0_try1's partition (run record_1_0_preview)
===================================================================================================

Run record_1_0_try1 was stopped after its partition failed port skew, and a new clean build would have ended past
the session's sixth hour. Its routed partition was therefore taken on stage by stage: the mended ECO
(``flow/eco_part.tcl`` of commit c5745d8), the partition's views, and the top from synthesis to its ECO, then
``make handoff`` and ``scripts/signoff.sh``. This is no clean build and records nothing. It shows what the next
clean build of that commit should give, since every stage that it repeats gave the same databases (below).

- Database: run record_1_0_try1's partition through ``6_final.odb``, copied with its flow results into a build
  folder of its own, with a clone of main holding the mended ECO.
- Command: ``make top-eco``, then ``make handoff`` and ``scripts/signoff.sh``, at 8 threads and 8 jobs.
- From 03:32 to 05:43 UTC for the flow, sign-off from 05:45. A second build of the top shared the machine (below),
  so detailed routing took 77 minutes against 55 in run release_1_0_try4.

Top stages
----------

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
   * - partition ECO and views
     - about 9 min
   * - synthesis
     - 0:33
   * - floorplan and power grid
     - 0:42
   * - placement
     - 2:35
   * - clock tree
     - 21:34
   * - global route
     - 15:31
   * - detailed route
     - 77:03
   * - fill, final report and GDS
     - 1:52
   * - ECO with its GDS
     - to 05:43

At global route the flow read +21.8 ps of setup and +13.1 ps of hold at the top, with no overflow. Detailed
routing ended with no violation and 218,500 um of wire. The top's ECO rerouted 6 nets.

Sign-off
--------

.. code-block:: text

   PASS signoff_zls_part (376 s)
       SIGNOFF PASS zls_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL signoff_zls_top
       SIGNOFF FAIL zls_top (not signed off): 28 passed; failed: clocks; open: record; not applicable: frozen, antenna, rebuilt, faults

The top's failing items:

.. code-block:: text

   FAIL  clocks       13 of 16 items passed, 224 s
           fail port_skew/func/SS/clk: 0.071781 ns (at most 0.05555), u_invalidate.inv_valid$_SDFF_PN0_/CLK at 0.4402, mean 0.512; 1 of 502 port registers over
           fail slew/func/TT: 73.438 ps (at most 60), u_state_regs.u_apb.g_context[5].stencil_front_q[21]$_DFF_P_/CLK; 10 of 5200 pins over
           fail slew/shift/TT: 73.438 ps (at most 60), u_state_regs.u_apb.g_context[5].stencil_front_q[21]$_DFF_P_/CLK; 10 of 5200 pins over
   OPEN  record       16 of 17 items passed, 0 s
           fail wire_length_um: 2.185e+05, recorded as 2.2777e+05 (within 4.56e+03) [open: ...]

The new pin order gave the top a new placement and a new tree, and two of its leaves fall outside sign-off's
clock bars:

- Slew. The leaf ``clkbuf_1_0__f_u_state_regs.u_apb.g_context[5].stencil_front_clock`` (BUFx16f, behind that
  context's clock gate) drives 16 registers spread over 14 um by 31 um, with 14.7 fF of wire and 22.3 fF in all.
  Its pins read 73.4 ps at TT and 77.9 ps at SS. The top builds its leaves with ``CTS_CLUSTER_SIZE`` 20 and
  ``CTS_CLUSTER_DIAMETER`` 40, which allowed that spread.
- Port skew. ``u_invalidate.inv_valid`` hangs on ``clkbuf_2_1_0_clk_regs`` (BUFx12, 6 registers) and is clocked
  at 468.5 ps at SS, 72 ps before the mean of 512 ps as sign-off measures it (midway between early and late).
  That buffer is not a leaf: it is the second level of the top registers' tree and drives four leaf buffers, a
  load inverter and this one register, which stands 46 um from it. The register thus skips the leaf level, about
  45 to 60 ps at SS. Why the tree builder hung it there was not traced.

Both were read in a timing session of this run's top (TT and SS, the partitions as their views, the top's SPEF).
Neither has a fix yet. Each needs the top's tree built again and judged at global route before the next clean
build.

Every other check of both levels passed. Figures at sign-off:

.. list-table::
   :header-rows: 1

   * - figure
     - zls_part
     - zls_top
   * - setup at SS (ps)
     - +15.5
     - +10.5
   * - hold at FF (ps)
     - +3.96
     - +9.98
   * - clock-pin slew at TT (ps)
     - 47.1
     - 73.4 (fail)
   * - port registers off the mean (ps)
     - 41.8
     - 71.8 (fail)
   * - placed cells
     - 25,217
     - 26,650
   * - cell area (um2)
     - 3,890.7
     - 3,921.8
   * - wire length (um)
     - 171,614
     - 218,503
   * - power at TT (mW)
     - 15.54
     - 87.30
   * - IR drop (%)
     - 0.15
     - 1.93

Steps of ``scripts/signoff.sh``
-------------------------------

.. code-block:: text

   PASS signoff_zls_part (376 s)
   FAIL signoff_zls_top (967 s)
   PASS ir_split (0 s)
   PASS xcheck (1 s)
   PASS scan_shift (291 s)
   PASS flat_timing (291 s)
   FAIL clock_skew (688 s)
   PASS port_timing (145 s)
   PASS own_checks_fail_on_bad_input (471 s)
   PASS count_cells (2 s)
   signoff: 8 passed, 2 failed

Flat timing passes with the partition's port-node coupling grounded (run port_timing_trace_2):

.. code-block:: text

   PASS flat func slow: WNS 26.8 ps, TNS 0.0 ps, worst hold 17.3 ps (hold TNS 0.0 ps), hops setup 76.9 ps, hold 70.6 ps, 127529 cells, 59 s
   PASS flat func fast: WNS 228.4 ps, TNS 0.0 ps, worst hold 5.8 ps (hold TNS 0.0 ps), hops setup 537.1 ps, hold 16.8 ps, 127529 cells, 70 s

The views' comparison passes on this layout, in setup and hold at both corners:

.. code-block:: text

   PASS views setup: 2510 pins, 0 more optimistic than flat; largest difference -9.77 ps at u_part2/return_out_inv_data[3] (views 604.55 ps, flat 614.32 ps)
   PASS views hold: 2510 pins, 0 more optimistic than flat; largest difference -0.86 ps at u_part1/dispatch_in_data[0] (views 28.78 ps, flat 29.64 ps)
   PASS views hold: 2510 pins, 0 more optimistic than flat; largest difference -0.19 ps at u_part1/dispatch_in_data[255] (views 224.72 ps, flat 224.91 ps)
   PASS views setup: 2510 pins, 0 more optimistic than flat; largest difference -4.28 ps at u_part2/return_out_inv_data[3] (views 819.53 ps, flat 823.81 ps)

``make clock-skew`` fails against the plan's targets as in run release_1_0_try4, and shows the top's early port
register too (``u_invalidate.inv_valid`` at -71.6 ps at SS). The flat hops' setup margin at SS, 76.9 ps, is well
below run release_1_0_try4's 223.9 ps, which was read before the port-node coupling was counted; the cause of the
rest of the drop was not traced. The cell count reads 25,217 cells in the partition (SLVT 331, 1.3%) and 26,650
at the top.

A second build in another folder
--------------------------------

A second clone of main, in a folder with a longer path, started from the same copy of run record_1_0_try1's
partition and ran ``make top-eco`` at the same 8 threads on 4 cores. ``runs/build_digest.py`` with both build
folders:

.. code-block:: text

   zls_part eco/swaps.tsv, eco/6_final.odb, eco/6_final.def, eco/6_final.gds   same
   zls_part base/views/zls_part_slow.lib, _fast.lib, _typical.lib, zls_part.lef  same
   zls_top  base/1_2_yosys.v             d5e79ad8fecd d5e79ad8fecd same
   zls_top  base/1_synth.odb             21ece12872bb 21ece12872bb same
   zls_top  base/2_1_floorplan.odb       2cc88064e8c1 2cc88064e8c1 same
   zls_top  base/2_4_floorplan_pdn.odb   b40ea6978a74 b40ea6978a74 same
   zls_top  base/3_3_place_gp.odb        c65a63e8a8d6 c65a63e8a8d6 same
   zls_top  base/3_5_place_dp.odb        453d0495c747 453d0495c747 same
   zls_top  base/4_1_cts.odb             5fb87850e5f9 5fb87850e5f9 same
   zls_top  base/5_1_grt.odb             3d8ebc461c20 cd7eb4625e07 DIFFERS

Everything up to the top's clock tree repeats. The two global-route databases differ in size by 4 bytes. Their
stage metrics (setup +21.8 ps, hold +13.1 ps, 31,343 cells, 268,205 um of global-route wire) and their route
guide files are equal. The first difference is the count of one list of object ids, 844 in the first build and
845 in the second, which holds the same ids with one (9385) written twice. The bytes after it differ too, so other
such lists may differ. Which odb object the list belongs to was not found. The partition's global route, at the
same 8 threads, gave equal databases in run record_1_0_try1.

Detailed routing in the second folder, on 4 cores, read the same violation counts and wire length as the first
build at every iteration (10,561, 1,901, 1,360, 43, 22, 20, 20 and 0 violations, 218,500 um), and wrote the same
database:

.. code-block:: text

   zls_top  base/5_2_route.odb           e370c9e66ea3 e370c9e66ea3 same

So the list that differs at global route does not reach the router's result. The second folder then ran the
top's fill, final report and ECO too, and every later file is the same:

.. code-block:: text

   zls_top  base/6_final.odb, 6_final.def, 6_final.spef, 6_final.v, 6_final.gds   same
   zls_top  eco/6_final.odb              de56aa62942c de56aa62942c same
   zls_top  eco/6_final.def              0b1cd523dbd0 0b1cd523dbd0 same
   zls_top  eco/6_final.spef             57ac742158fe 57ac742158fe same
   zls_top  eco/6_final.gds              00487cf676c1 00487cf676c1 same

Sign-off and the project's steps were not run in the second folder.
