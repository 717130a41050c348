Release 1.0, first try of the recorded build (run record_1_0_try1)
=================================================================

- Commit built: 1b91463, the first with pins by name and the ECO's hold rule, in a fresh clone of main with
  ``build`` linked to a new, empty folder and the sign-off lock linked beside the clone before the start.
- Command: ``make signoff`` in the clone's root, one command in the background, its log kept beside the build.
- Threads: 8 for every flow stage (``ZLS_CORES``), 8 jobs for sign-off. Machine: 15 cores, 47 GB.
- Start 2026-12-26 02:07:02 UTC. Stopped 03:22:17 UTC by its process group, in the top's clock tree, after the
  partition's sign-off beside the run failed ``clocks``.
- Result: no record. The partition failed port skew at SS by 0.7 ps.

Partition
---------

The partition's flow ran as in run release_1_0_try4, with another pin order, so its layout is new.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
   * - synthesis
     - 0:33
   * - floorplan and power grid
     - 0:42
   * - placement
     - 2:36
   * - clock tree
     - 1:28
   * - global route
     - 2:31
   * - detailed route
     - 40:35
   * - fill, final report and GDS
     - 1:44 (6_final.odb at 03:00:48)
   * - ECO with its GDS
     - to 03:03:43
   * - timing views, three corners
     - to 03:08:27

At global route the flow read +0.22 ps of setup and +10.0 ps of hold with 80 hold buffers (run
release_1_0_try4: +0.84, +9.7 and 81). The ECO found -19.55 ps of setup, swapped 6 clock leaves (4 of them for
late port registers) and 160 cells in its repair, 166 swaps in all, and left +6.4 ps of setup and +5.8 ps of
hold between registers at FF in its own session.

A second build of the same commit, in a folder with a longer path and at the same 8 threads on 4 cores, gave the
same MD5 sums as this run for every partition database from synthesis to detailed route (run folder_dependence
lists the first five):

.. code-block:: text

   3fe173ef28a8 3_4_place_resized.odb
   081640a90585 3_5_place_dp.odb
   dcd1713ec949 4_1_cts.odb
   1558997cec78 5_1_grt.odb
   77dbbeed5e60 5_2_route.odb
   1c607fcf65eb 5_route.odb

Detailed routing took 40:36 here and 1:20:05 in the second folder, on half the cores, and gave the same
database. The global-route database of run folder_dependence that differed in 8 bytes came from runs at 4 threads.

Sign-off on the partition
-------------------------

``signoff run signoff/zls_part.toml`` with its own ``--out`` and 4 jobs, beside the run (03:04 to 03:15):

.. code-block:: text

   FAIL  clocks       9 of 10 items passed, 356 s
           fail port_skew/func/SS/clk: 0.056277 ns (at most 0.05555), dispatch_out_data[222]$_DFF_P_/CLK at 0.3673, mean 0.311; 9 of 1183 port registers over
   PASS  record       15 of 15 items passed, 0 s
   figures: ... cell_area_um2=3890.7 wire_length_um=1.7161e+05 power_mw=15.536 period_ns=1.111 setup_slack_ns=0.01554 hold_slack_ns=0.004066 ...
   SIGNOFF FAIL zls_part (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed, ``record`` too against the figures of runs part_eco_5 and top_eco_2. The run was
stopped at once, since a failing partition cannot be recorded.

Cause and fix
-------------

Sign-off holds each port register within 5% of the period (55.5 ps) of the mean clock arrival of all the
clock's registers, at each corner. The ECO picked its late leaves against the port registers' own mean, 351.1 ps
at SS here, while the mean of all registers was 311.0 ps. The port registers stand about 40 ps late on average (why
their branches are later was not traced). A register 56 ps after sign-off's mean was thus
only 16 ps after the ECO's, and its leaf stayed RVT. In run release_1_0_try4 the two means lay closer and port
skew read 45.1 ps.

``flow/eco_part.tcl`` now takes the means and each register's latency from ``::clock_arrival::measure``, the
procedure that the SDC sources and sign-off measures with, and swaps a leaf whose port registers stand over 44 ps
after the mean at any corner. On this run's routed partition, copied into a folder of its own, ``make
part-eco`` picked 10 leaves (8 for late port registers) and made 170 swaps:

.. code-block:: text

   ECO: 10 clock leaves to SLVT, 2 over 72 ps of slew, 8 with port registers over 44 ps after the mean clock arrival (311.3 ps at SS)
   ECO: worst hold between registers at fast after the swaps 5.8 ps, u_pipeline/stage3_quad[5]$_DFF_P_/QN to u_invalidation.u_own.g_entry[2].word[11]$_DFF_P_/SI

``signoff run signoff/zls_part.toml --only slack,clocks`` on that database:

.. list-table::
   :header-rows: 1

   * - figure
     - this run
     - with the fix
   * - port registers off the mean at SS (ps)
     - 56.3 (fail)
     - 41.8
   * - setup at SS (ps)
     - +15.5
     - +15.5
   * - hold at FF (ps)
     - +4.07
     - +3.96 (shift mode)
   * - clock-pin slew at TT (ps)
     - 47.1
     - 47.1

Not done
--------

- The top was stopped in its clock tree, so it has no figures from this run, and nothing was recorded.
- Only ``slack`` and ``clocks`` were run on the mended partition. The swaps keep every cell's layout and wires.
- A new clean build of the mended commit needs about 3 h 52 min. Started after the fix it would end past the
  session's sixth hour, so it starts first in the next session.
