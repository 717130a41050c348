Release 1.0, fourth try of ``make signoff`` from a clean checkout (run release_1_0_try4)
=====================================================================================

- Commit built: d85e6a9, in a fresh clone of main with ``build`` linked to a new, empty folder and the sign-off
  lock linked beside the clone before the start, as DEVELOPERS.md describes.
- Command: ``make signoff`` in the clone's root, one command in the background, its whole output kept in a log
  beside the build folder.
- Threads: 8 for every flow stage (``ZLS_CORES`` in ``mk/flow.mk``), 8 jobs for sign-off (``ZLS_SIGNOFF_JOBS``).
  Machine: 15 cores, 47 GB. Other sessions shared it (listed below).
- Start 2026-12-25 20:56:36 UTC, end 2026-12-26 00:48:11 UTC (3 h 52 min).
- Result: SIGNOFF PASS at the partition (29 checks). The top passed 29 checks and failed one, ``record``: its wire
  length lies 2.6% below the figure recorded in ``runs/signoff.csv`` from run top_eco_2, against 2% allowed. So
  this run is not the release run, and release 1.0 is not made.

It builds the mends of the three earlier tries: the clean build's make rules (run release_1_0_try1), flat timing
on sign-off's reference registers (run release_1_0_try2), and clock leaves of at most 16 registers in the
partition (run release_1_0_try3). It also reads the views' comparison with CRPR off (run views_output_trace).

Wall time of each stage
-----------------------

Flow stages are the ``Elapsed time`` of each log; the rest come from the files' times.

.. list-table::
   :header-rows: 1

   * - stage
     - zls_part
     - zls_top
   * - synthesis
     - 0:31
     - 0:30
   * - floorplan and power grid
     - 0:42
     - 0:38
   * - placement
     - 2:51
     - 2:34
   * - clock tree (with its repair and the scan reorder)
     - 1:34
     - 23:05
   * - global route
     - 3:04
     - 23:01
   * - detailed route
     - 41:18
     - 55:44
   * - fill, final report and GDS
     - 1:35
     - 1:53
   * - ECO with its GDS
     - about 1 min (to 21:54:49)
     - about 4 min (to 23:50:52)
   * - timing views, three corners
     - 4:42 (to 21:59:31)
     - 1:00 (to 23:51:50)
   * - hand-off
     - 
     - about 1 min
   * - ``scripts/signoff.sh``
     - 
     - 23:52 to 00:48

The top's synthesis, floorplan and placement ran twice, once on the partition's placed abstract (from 21:01)
and again once the partition's routed views had replaced it (21:59 to 22:03); its clock tree then ran on the
views. Run release_1_0_try2's log shows the same three synthesis sessions. Why make takes the top's synthesis
database as out of date there was not traced. The top's global route took 23 minutes against 13 in run
release_1_0_try2, 18.5 of them in the router's first pass with 30 congestion iterations, and ended with no
overflow.

Steps of ``scripts/signoff.sh``
-------------------------------

The closing lines of the run's log, with the tails of the failing steps' logs left out:

.. code-block:: text

   PASS signoff_zls_part (375 s)
       SIGNOFF PASS zls_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL signoff_zls_top (914 s)
       SIGNOFF FAIL zls_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
   PASS ir_split (0 s)
   PASS xcheck (1 s)
   PASS scan_shift (301 s)
   PASS flat_timing (277 s)
       PASS flat func slow: WNS 23.4 ps, TNS 0.0 ps, worst hold 20.2 ps (hold TNS 0.0 ps), hops setup 223.9 ps, hold 69.4 ps, 128449 cells, 58 s
       PASS flat func fast: WNS 283.7 ps, TNS 0.0 ps, worst hold 4.2 ps (hold TNS 0.0 ps), hops setup 649.3 ps, hold 14.4 ps, 128449 cells, 58 s
       PASS flat shift slow: WNS 754.6 ps, TNS 0.0 ps, worst hold 20.2 ps (hold TNS 0.0 ps), hops setup 4582.8 ps, hold 69.4 ps, 128449 cells, 61 s
       PASS flat shift fast: WNS 939.1 ps, TNS 0.0 ps, worst hold 4.2 ps (hold TNS 0.0 ps), hops setup 4728.2 ps, hold 14.4 ps, 128449 cells, 65 s
   FAIL clock_skew (770 s)
       FAIL clock skew zls_part slow: 5752 registers, 1182 on port paths, 1 misses, 43 s
       PASS clock skew zls_part fast: 5752 registers, 1182 on port paths, 0 misses, 42 s
       FAIL clock skew zls_part typical: 5752 registers, 1182 on port paths, 1 misses, 39 s
       FAIL clock skew zls_top slow: 26670 registers, 4127 on port paths, 10 misses, 204 s
       FAIL clock skew zls_top fast: 26670 registers, 4127 on port paths, 2 misses, 220 s
       FAIL clock skew zls_top typical: 26670 registers, 4127 on port paths, 6 misses, 216 s
   FAIL port_timing (155 s)
       PASS views setup: 2508 pins, 0 more optimistic than flat; largest difference -9.89 ps at u_part1/return_out_res_data[8] (views 379.96 ps, flat 389.85 ps)
       PASS views hold: 2508 pins, 0 more optimistic than flat; largest difference -0.84 ps at u_part2/dispatch_in_data[118] (views 16.57 ps, flat 17.41 ps)
       FAIL views hold: 2508 pins, 4 more optimistic than flat; largest difference +1.70 ps at u_part2/dispatch_out_data[124] (views 222.64 ps, flat 220.94 ps)
       PASS views setup: 2508 pins, 0 more optimistic than flat; largest difference -4.40 ps at u_part2/return_out_res_data[8] (views 734.50 ps, flat 738.90 ps)
   PASS own_checks_fail_on_bad_input (530 s)
   PASS count_cells (2 s)
   signoff: 7 passed, 3 failed

The top's only failing check:

.. code-block:: text

   FAIL  record       16 of 17 items passed, 0 s
           fail wire_length_um: 2.2184e+05, recorded as 2.2777e+05 (within 4.56e+03)
   figures: bench_spread_quads_per_kcycle=1000 bench_single_quads_per_kcycle=500 synth_cells=19625 die_area_um2=53748 core_area_um2=52348 cell_area_um2=3923.5 wire_length_um=2.2184e+05 power_mw=87.252 period_ns=1.111 setup_slack_ns=0.028414 hold_slack_ns=0.006674 timed_endpoints=24744 exceptions=16 excepted_endpoints=3932 max_delays_ns=11.111
   SIGNOFF FAIL zls_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

The record check holds each level's main figures within 2% of ``runs/signoff.csv``, which was recorded on the
stage-by-stage layouts (runs part_eco_5 and top_eco_2). The top's wire length was 227,767 um there and 228,471 um
in run release_1_0_try2, and 221,839 um here. Every layout of the top is new, since the pin order of both levels
follows memory addresses (run folder_dependence), and this one routed with 2.6% less wire. Every timing,
electrical, layout, function and power check of the top passed. The partition's cell area, 3,903.8 um2, lay 1.9%
above its recorded figure, after the leaves of 16 registers added about 70 um2 (run release_1_0_try3).

The three failing steps: ``signoff_zls_top`` fails on ``record`` alone (above), which is now the row
``zls_top:record:wire_length_um`` of ``tb/pending``. ``clock_skew`` fails as the row ``clock_skew`` lists (the
plan's targets): the top's registers at 531.7 ps of insertion delay at SS against 450, each partition's about
302 ps from its pin against 200, port registers up to 45.9 ps (partitions) and 49.1 ps (top) off their mean
against 30, the partitions' clock pins within 24.7 ps at FF against 20, and the store macros' clock pins at up to
104.6 ps of slew at TT against 60. ``port_timing`` fails as the row ``port_timing`` lists: four pins of the
dispatch chain's partition-to-partition hops on bit 124 read hold at SS up to 1.70 ps better on the views, with
over 180 ps of margin; not traced. With CRPR off in both sessions, the setup misses on ``return_out_res_last`` of
run release_1_0_try2 are gone, and setup at SS reads every pin at least 9.9 ps worse on the views.

Flat timing passes on sign-off's reference registers: +23.4 ps of setup at SS (sign-off at the top: +28.4 ps),
+4.2 ps of hold at FF inside the partitions, and +14.4 ps on the worst hop (top to ``u_part2``) at FF. The cell
count reads 25,439 cells in the partition (SLVT 222, 0.9%) and 26,682 at the top (SLVT 114, 0.4%). The IR split
reads 2.08% against 3%.

Sign-off's release bars on this run's databases
-----------------------------------------------

``signoff run --release``, each level with its own ``--out`` and 4 jobs, beside the run. The partition's ran once
its ECO database was written (21:58 to 22:12 UTC), the top's once the run's own partition sign-off had written the
report that the check ``levels`` reads (from 00:02).

.. code-block:: text

   SIGNOFF PASS zls_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL zls_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

The top's release run failed on the same item as its run in ``scripts/signoff.sh`` (``wire_length_um``).

Figures against the earlier builds
----------------------------------

Written by ``python3 runs/release_figures.py`` with the build folders of runs part_eco_5 and top_eco_2 (the
stage-by-stage build), run release_1_0_try2 and this run, from each build's ``signoff/LEVEL/report.json``
(sign-off's figures) and the flow's stage metrics; "same as" compares the printed figures with this run's.

   .. list-table::
      :header-rows: 1

      * - level
        - figure
        - runs part_eco_5 and top_eco_2
        - run release_1_0_try2
        - run release_1_0_try4
        - same as runs part_eco_5 and top_eco_2
        - same as run release_1_0_try2
      * - zls_part
        - setup at SS (ps)
        - +11.7
        - +15.6
        - +14.2
        - no
        - no
      * - zls_part
        - hold at FF (ps)
        - +0.29
        - +0.57
        - +4.17
        - no
        - no
      * - zls_part
        - hold at SS (ps)
        - +7.2
        - +13.1
        - +20.2
        - no
        - no
      * - zls_part
        - cells after synthesis
        - 20,997
        - 20,997
        - 20,997
        - yes
        - yes
      * - zls_part
        - placed cells (sign-off's count)
        - 24,741
        - 24,525
        - 25,439
        - no
        - no
      * - zls_part
        - cell area (um2)
        - 3,830.3
        - 3,820.0
        - 3,903.8
        - no
        - no
      * - zls_part
        - utilisation (%)
        - 58.59
        - 58.48
        - 59.41
        - no
        - no
      * - zls_part
        - wire length (um)
        - 169,754
        - 168,340
        - 171,189
        - no
        - no
      * - zls_part
        - vias
        - 270,052
        - 270,815
        - 279,477
        - no
        - no
      * - zls_part
        - power at TT, workload (mW)
        - 15.39
        - 15.37
        - 15.52
        - no
        - no
      * - zls_part
        - clock power (mW)
        - 0.710
        - 0.702
        - 0.755
        - no
        - no
      * - zls_part
        - leakage (mW)
        - 0.265
        - 0.264
        - 0.264
        - no
        - yes
      * - zls_part
        - IR drop (%)
        - 0.15
        - 0.15
        - 0.15
        - yes
        - yes
      * - zls_part
        - mean clock arrival at SS (ps)
        - 297.4
        - 284.6
        - 306.3
        - no
        - no
      * - zls_part
        - clock skew (ps)
        - 100.0
        - 91.1
        - 104.7
        - no
        - no
      * - zls_part
        - port registers off their mean (ps)
        - 51.70
        - 44.81
        - 45.14
        - no
        - no
      * - zls_part
        - clock-pin slew at TT (ps)
        - 56.2
        - 55.0
        - 48.3
        - no
        - no
      * - zls_part
        - timed endpoints
        - 23,850
        - 23,964
        - 23,988
        - no
        - no
      * - zls_part
        - hold buffers after the tree
        - 2,511
        - 2,177
        - 2,902
        - no
        - no
      * - zls_part
        - hold buffers after global route
        - 38
        - 130
        - 81
        - no
        - no
      * - zls_part
        - global route: cells
        - 25,830
        - 25,614
        - 26,528
        - no
        - no
      * - zls_part
        - global route: worst setup slack, flow's view (ps)
        - 0.8676
        - 0.4741
        - 0.8403
        - no
        - no
      * - zls_top
        - setup at SS (ps)
        - +30.6
        - +28.1
        - +28.4
        - no
        - no
      * - zls_top
        - hold at FF (ps)
        - +3.36
        - +6.68
        - +6.67
        - no
        - no
      * - zls_top
        - hold at SS (ps)
        - +24.8
        - +30.1
        - +24.0
        - no
        - no
      * - zls_top
        - cells after synthesis
        - 19,625
        - 19,625
        - 19,625
        - yes
        - yes
      * - zls_top
        - placed cells (sign-off's count)
        - 26,615
        - 26,740
        - 26,682
        - no
        - no
      * - zls_top
        - cell area (um2)
        - 3,923.8
        - 3,930.9
        - 3,923.5
        - no
        - no
      * - zls_top
        - utilisation (%)
        - 81.24
        - 81.25
        - 81.24
        - yes
        - no
      * - zls_top
        - wire length (um)
        - 227,767
        - 228,471
        - 221,839
        - no
        - no
      * - zls_top
        - vias
        - 274,267
        - 275,554
        - 275,546
        - no
        - no
      * - zls_top
        - power at TT, workload (mW)
        - 86.82
        - 86.67
        - 87.25
        - no
        - no
      * - zls_top
        - clock power (mW)
        - 1.455
        - 1.413
        - 1.447
        - no
        - no
      * - zls_top
        - leakage (mW)
        - 0.393
        - 0.393
        - 0.393
        - yes
        - yes
      * - zls_top
        - IR drop (%)
        - 1.93
        - 1.93
        - 1.93
        - yes
        - yes
      * - zls_top
        - mean clock arrival at SS (ps)
        - 503.7
        - 481.5
        - 502.5
        - no
        - no
      * - zls_top
        - clock skew (ps)
        - 124.6
        - 143.7
        - 137.8
        - no
        - no
      * - zls_top
        - port registers off their mean (ps)
        - 54.98
        - 34.52
        - 49.30
        - no
        - no
      * - zls_top
        - clock-pin slew at TT (ps)
        - 46.4
        - 54.8
        - 51.9
        - no
        - no
      * - zls_top
        - timed endpoints
        - 24,744
        - 24,744
        - 24,744
        - yes
        - yes
      * - zls_top
        - hold buffers after the tree
        - 2,430
        - 2,086
        - 7
        - no
        - no
      * - zls_top
        - hold buffers after global route
        - 6
        - 14
        - 2
        - no
        - no
      * - zls_top
        - global route: cells
        - 31,301
        - 31,416
        - 31,375
        - no
        - no
      * - zls_top
        - global route: worst setup slack, flow's view (ps)
        - 22.1204
        - 18.8347
        - 22.5429
        - no
        - no

Every figure after the floorplan differs from the earlier builds, since each floorplan draws another pin order (run
folder_dependence). The partition's leaves of 16 registers add about 700 cells (more leaf buffers, 107 lockup
latches against 38 to 64, and hold buffers), 70 um2 and 0.05 mW of clock power, and take its worst clock pin from
55 to 48.3 ps of slew at TT. The partition's hold at FF is +4.17 ps, where runs part_eco_5, release_1_0_try2 and
release_1_0_try3 read +0.29 to +0.57 ps; its ECO swapped 8 clock leaves (6 for late port registers, both memory
clock buffers), and no scan hop out of a swapped leaf limits hold on this layout. The top's "hold buffers after the
tree" reads 7, where the flow's repair log shows its hold loop inserting about 2,000 buffers and then reporting 7;
not traced. The top reads its partitions through the views with 1 ps on every hold point (run port_timing_fix).

Hand-off
--------

``make handoff`` wrote ``build/handoff`` at 23:52 UTC. Its checks passed: neither netlist names
``fakeram_256x128``, and the top's GDS holds 4 partitions, 8 store macros and 3 register files. The top ECO put one
hold buffer on the routed top and routed its two nets with no router marker. The pictures and the pin table of the
integration notes were written from this run's databases (``make picture ZLS_TOP_PLACED=`` the top's ECO
database, ``make pin-table RUN=release_1_0_try4``), and the integration notes and the rebanking note take their
figures from it, as the best routed databases so far.

Sessions beside the run
-----------------------

The machine was shared: the routed check of run release_1_0_try3's fix (8 threads at a lower priority, 20:51 to
21:58, overlapping this run's first hour), the ECO hold study of run eco_hold (2 threads), the partition's
release check (4 jobs, 21:58 to 22:12), CI on commit fb5c389 (22:14 to 22:27, at a lower priority), the pictures
and pin table (single thread, 23:54) and the top's release check (4 jobs, from 00:02).

Not done, and next
------------------

- No release: the top's sign-off failed ``record``. No ``v1.0`` tag, and ``doc/release.rst`` stays a draft.
- The record check can only hold a rebuilt layout to its recorded figures if the build repeats. The pin order is
  the cause (run folder_dependence): with pins by name, or with a recorded pin order, a rebuild repeats through the
  clock tree, and ``runs/signoff.csv`` can then be recorded again from the layout that is to be released, with
  ``signoff run --record`` as the sign-off's own procedure says after a change that moves the figures.
- Listed in ``tb/pending`` until then: ``zls_top:record:wire_length_um``, with this run's figure. With that row,
  ``signoff run signoff/zls_top.toml`` (4 jobs, from a clone of f0954bc on this run's build, 00:53 to 01:21 UTC)
  ends ``SIGNOFF OPEN zls_top (not signed off): 29 passed; open: record``.
- The top's synthesis and placement rerun after the partition's views (above) was not traced.
- The partition's ECO with the hold rule of run eco_hold, and pins by name, are on branches and were not built
  here.
