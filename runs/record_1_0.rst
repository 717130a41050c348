Release 1.0, the recorded build A (run record_1_0_try2)
=======================================================

- Commit built: 51f8a8e, in a fresh clone of main with ``build`` linked to a new, empty folder and the sign-off
  lock linked beside the clone before the start.
- Command: ``make signoff`` in the clone's root, one command in the background, its whole output kept in a log
  beside the build folder. The command was pinned to 8 of the machine's cores (``taskset -c 0-7``).
- Threads: 8 for every flow stage (``ZLS_CORES``), 8 jobs for sign-off. Machine: 15 cores, 47 GB. A test of the
  top's tree (run top_tree_6), its sign-off, CI and this record's sign-off runs shared the machine.
- Start 2026-12-26 08:08:46 UTC, end 12:53:42 UTC (4 h 45 min).
- Result: SIGNOFF PASS at the partition (29 checks). At the top ``clocks`` failed and ``record`` stayed open,
  both only on rows of ``tb/pending``, which were then taken out; ``signoff run --record`` on the run's databases
  gave SIGNOFF PASS at both levels, and its figures are now ``runs/signoff.csv``.

The commit holds the mends of run record_1_0_try1 (the partition ECO's port-skew mean) and run top_tree_6 (a leaf
buffer for each register that the tree builder hangs on a branch net, and leaves halved at global route).

Wall time of each stage
-----------------------

Flow stages are the ``Elapsed time`` of each log; the rest come from the files' times.

.. list-table::
   :header-rows: 1

   * - stage
     - zls_part
     - zls_top
   * - synthesis
     - 0:29
     - 0:29
   * - floorplan and power grid
     - 0:40
     - 0:46
   * - placement
     - 2:42
     - 4:14
   * - clock tree
     - 1:30
     - 25:16
   * - global route
     - 2:25
     - 17:17
   * - detailed route
     - 42:57
     - 78:32
   * - fill, final report and GDS
     - 1:44 (6_final.odb at 09:04:45)
     - 2:13 (6_final.odb at 11:20:16)
   * - ECO with its GDS
     - to 09:07:53
     - to 11:25:41
   * - timing views, three corners
     - to 09:13:13
     - to 11:26:59
   * - hand-off
     - 
     - to 11:28:13
   * - ``scripts/signoff.sh``
     - 
     - 11:28 to 12:53

The top's detailed route took 78:32 against 55:44 in run release_1_0_try4, and went through the same seven
passes, with the same counts of violations, as the same layout in run top_tree_6 (83:44 there).

Checkpoints
-----------

At global route the partition's flow read +0.22 ps of setup and +10.02 ps of hold with 80 hold buffers, as in run
record_1_0_try1. Its ECO swapped the same 10 clock leaves and 170 cells in all as the mended ECO did on that run's
database (``swaps.tsv`` has the same MD5), and left +5.8 ps of hold between registers at FF in its own session.

``signoff run signoff/zls_part.toml`` with its own ``--out`` and 4 jobs, beside the run (09:08 to 09:22):

.. code-block:: text

   PASS  clocks       10 of 10 items passed, 493 s
   PASS  record       15 of 15 items passed, 0 s
   figures: bench_store_latency_cycles=5 synth_cells=20997 die_area_um2=9405.8 core_area_um2=8988.7 cell_area_um2=3890.7 wire_length_um=1.7161e+05 power_mw=15.537 period_ns=1.111 setup_slack_ns=0.01554 hold_slack_ns=0.003957 timed_endpoints=24020 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS zls_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's clock tree, global route and routed databases of this run were judged ahead of it in run top_tree_6,
which built the same top placement (same MD5) with the same commit. Its sign-off at 09:57 passed every clock and
slack item (port skew 41.8 ps at SS, slew 46.6 ps at TT, setup +13.6 ps, hold +1.76 ps at FF), and its full
sign-off passed 28 checks, with ``clocks`` failing only on three rows of ``tb/pending`` that excused nothing any
more. This run's top databases are the same files as run top_tree_6's from the clock tree on, but the global
route (below), so those figures are this run's too.

The repeat on a small scale
---------------------------

The partition's floorplan and global placement of the same commit, built in a second folder with a longer path
at 8 threads on 4 cores (08:08:54 to 08:11:43), gave the same MD5 sums as this run, and as run record_1_0_try1:

.. code-block:: text

   27d45da77d5a6811abc348875c7b629b  2_1_floorplan.odb
   7d2d47cefe4aa155df5131650497a718  3_3_place_gp.odb

Steps of ``scripts/signoff.sh``
-------------------------------

The closing lines of the run's log, with the partition's sign-off tail and the handoff listing left out:

.. code-block:: text

   PASS signoff_zls_part (448 s)
       SIGNOFF PASS zls_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL signoff_zls_top (2505 s)
       SIGNOFF FAIL zls_top (not signed off): 28 passed; failed: clocks; open: record; not applicable: frozen, antenna, rebuilt, faults
   PASS ir_split (0 s)
   PASS xcheck (2 s)
   PASS scan_shift (395 s)
   PASS flat_timing (318 s)
       PASS flat func slow: WNS 26.8 ps, TNS 0.0 ps, worst hold 17.3 ps (hold TNS 0.0 ps), hops setup 109.7 ps, hold 68.4 ps, 127552 cells, 73 s
       PASS flat func fast: WNS 226.4 ps, TNS 0.0 ps, worst hold 1.8 ps (hold TNS 0.0 ps), hops setup 572.8 ps, hold 19.4 ps, 127552 cells, 68 s
       PASS flat shift slow: WNS 769.7 ps, TNS 0.0 ps, worst hold 17.3 ps (hold TNS 0.0 ps), hops setup 4498.5 ps, hold 68.4 ps, 127552 cells, 67 s
       PASS flat shift fast: WNS 945.6 ps, TNS 0.0 ps, worst hold 1.8 ps (hold TNS 0.0 ps), hops setup 4670.9 ps, hold 19.4 ps, 127552 cells, 65 s
   FAIL clock_skew (732 s)
       FAIL clock skew zls_part slow: 5768 registers, 1183 on port paths, 1 misses, 45 s
       PASS clock skew zls_part fast: 5768 registers, 1183 on port paths, 0 misses, 44 s
       FAIL clock skew zls_part typical: 5768 registers, 1183 on port paths, 1 misses, 44 s
       FAIL clock skew zls_top slow: 26730 registers, 4134 on port paths, 10 misses, 184 s
       FAIL clock skew zls_top fast: 26730 registers, 4134 on port paths, 2 misses, 202 s
       FAIL clock skew zls_top typical: 26730 registers, 4134 on port paths, 3 misses, 207 s
   PASS port_timing (176 s)
       PASS views setup: 2510 pins, 0 more optimistic than flat; largest difference -9.71 ps at u_part2/return_out_inv_data[3] (views 602.78 ps, flat 612.49 ps)
       PASS views hold: 2510 pins, 0 more optimistic than flat; largest difference -0.85 ps at u_part1/dispatch_in_data[0] (views 28.40 ps, flat 29.25 ps)
       PASS views hold: 2510 pins, 0 more optimistic than flat; largest difference -0.33 ps at u_part1/dispatch_in_data[255] (views 218.10 ps, flat 218.43 ps)
       PASS views setup: 2510 pins, 0 more optimistic than flat; largest difference -4.08 ps at u_part1/return_out_res_data[15] (views 744.90 ps, flat 748.98 ps)
   PASS own_checks_fail_on_bad_input (545 s)
   PASS count_cells (2 s)
   signoff: 8 passed, 2 failed

``signoff_zls_top`` failed on the rows of ``tb/pending`` (below). ``clock_skew`` fails as the row ``clock_skew``
lists, against the plan's targets: the top's registers at 537.2 ps of insertion delay at SS against 450, each
partition's about 307 ps from its pin against 200, port registers up to 41.8 ps (partitions) and 41.6 ps (top,
``inv_valid``) off their mean against 30, the partitions' clock pins within 23.9 ps at FF against 20, and the
store macros' clock pins at up to 103.9 ps of slew at TT against 60. The row now gives these figures.

``port_timing`` passes. On bit 124 of the dispatch chain, whose four hops read hold at SS up to 1.70 ps better
on the views than flat in run release_1_0_try4, the views now read every hop worse than flat, from the
slacks in ``build/timing/ports``:

.. list-table::
   :header-rows: 1

   * - pin
     - hold at SS on the views (ps)
     - flat (ps)
   * - u_part1/dispatch_out_data[124]
     - 234.36
     - 249.50
   * - u_part2/dispatch_out_data[124]
     - 277.03
     - 291.45
   * - u_part1/dispatch_in_data[124]
     - 148.87
     - 150.17
   * - u_part2/dispatch_in_data[124]
     - 108.07
     - 109.10

The cell count reads 25,217 cells in the partition (SLVT 331, 1.3%) and 26,673 at the top (SLVT 125, 0.5%),
127,541 in all. The IR split reads 0.15% for the partition, 1.93% for the top and 2.08% together, against 3%.

The verdicts before and after recording
---------------------------------------

``scripts/signoff.sh`` in the run itself judged both levels against the figures recorded from the stage-by-stage
layouts (runs part_eco_5 and top_eco_2), with the ``tb/pending`` of commit 51f8a8e:

.. code-block:: text

   SIGNOFF PASS zls_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL zls_top (not signed off): 28 passed; failed: clocks; open: record; not applicable: frozen, antenna, rebuilt, faults

The top's ``clocks`` failed only on the three rows that run top_tree_6 had found stale ("nothing fails under the
pending row ...: remove the row"); every clock item passed. Its ``record`` stayed open under the row
``zls_top:record:wire_length_um``: the wire length, 218,121 um, lay 4.2% below run top_eco_2's 227,767 um.

The record was then made from a clone of commit c77539c, whose only changes to files that the build or sign-off
reads are those four rows taken out of ``tb/pending``, with ``build`` linked to this run's build folder:
``signoff run signoff/LEVEL.toml --record``, each level with its own ``--out`` and 4 jobs (partition 11:36 to
12:01, top 11:36 to 12:22 UTC, beside ``scripts/signoff.sh``). The top's check ``levels`` read this run's own
partition sign-off.

.. code-block:: text

   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS zls_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS zls_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figures
-----------

The figures written to ``runs/signoff.csv``, against those recorded before from runs part_eco_5 and top_eco_2.
The figures that did not change (bench throughput and latency, cells after synthesis, die and core area, the
period, exceptions and the top's timed endpoints) are left out.

.. list-table::
   :header-rows: 1

   * - level
     - figure
     - runs part_eco_5 and top_eco_2
     - this run
   * - zls_part
     - setup slack at SS (ps)
     - +11.7
     - +15.5
   * - zls_part
     - hold slack at FF (ps)
     - +0.29
     - +3.96
   * - zls_part
     - cell area (um2)
     - 3,830.3
     - 3,890.7
   * - zls_part
     - wire length (um)
     - 169,754
     - 171,614
   * - zls_part
     - power (mW)
     - 15.39
     - 15.54
   * - zls_part
     - timed endpoints
     - 23,850
     - 24,020
   * - zls_top
     - setup slack at SS (ps)
     - +30.6
     - +13.6
   * - zls_top
     - hold slack at FF (ps)
     - +3.36
     - +1.76
   * - zls_top
     - cell area (um2)
     - 3,923.8
     - 3,924.7
   * - zls_top
     - wire length (um)
     - 227,767
     - 218,121
   * - zls_top
     - power (mW)
     - 86.82
     - 87.30

The record check holds a slack within 2% of the period (22.2 ps) and every other figure within 2%. The top's
hold slack at FF, +1.76 ps, is the scan hop between two APB context registers that run top_tree_6 describes.

MD5 sums of each stage
----------------------

Written by ``python3 runs/build_digest.py`` with this run's build folder and run top_tree_6's, whose top placement
is run record_1_0_preview's and whose partition is run record_1_0_try1's (commit 1b91463, another folder) with
the mended ECO. The last column says whether run top_tree_6 has the same file. Every database is the same file
in both but the top's global route, as in run record_1_0_preview. The two global-route files differ in size by 28
bytes, first at byte 4,662,655, while the detailed route that follows is the same file. What the difference holds
was not found.

.. code-block:: text

   zls_part base/1_2_yosys.v               90c9d42cdd51dd2d1ec4a806bf23b535  same
   zls_part base/1_synth.odb               797d8019740c01a0ea8b514a6d85b576  same
   zls_part base/2_1_floorplan.odb         27d45da77d5a6811abc348875c7b629b  same
   zls_part base/2_2_floorplan_macro.odb   38dc9ab2bddad24d3bc4e0952c701045  same
   zls_part base/2_3_floorplan_tapcell.odb fc55101f4d53ca74b3852a898df07a6b  same
   zls_part base/2_4_floorplan_pdn.odb     d274663aaa77b82b6160996a6e61ac80  same
   zls_part base/3_1_place_gp_skip_io.odb  d274663aaa77b82b6160996a6e61ac80  same
   zls_part base/3_2_place_iop.odb         d274663aaa77b82b6160996a6e61ac80  same
   zls_part base/3_3_place_gp.odb          7d2d47cefe4aa155df5131650497a718  same
   zls_part base/3_4_place_resized.odb     3fe173ef28a802f0b0be5a121d93f014  same
   zls_part base/3_5_place_dp.odb          081640a9058569484bfb8adb5f4a1a60  same
   zls_part base/4_1_cts.odb               dcd1713ec949b51ddb51e98799312153  same
   zls_part base/5_1_grt.odb               1558997cec786a979a0ac6f73c7fa901  same
   zls_part base/5_2_route.odb             77dbbeed5e60301895a2d5adfa86a639  same
   zls_part base/5_3_fillcell.odb          1c607fcf65eb59f487aabd9ce303f5ff  same
   zls_part base/6_1_fill.odb              1c607fcf65eb59f487aabd9ce303f5ff  same
   zls_part base/6_final.odb               193767dd8659dab4c88e6b2ffd136659  same
   zls_part base/6_final.def               6b86ca1a19d0a2a7c6ed7c327f3d7a65  same
   zls_part base/6_final.spef              f7b2834bb0acfee19d7590eea6e40347  same
   zls_part base/6_final.v                 68dce1af52c0c36a2c082968b9164e74  same
   zls_part base/6_final.gds               3b8c3a5a37dacd79b689030e4843f8ee  same
   zls_part base/views/zls_part_slow.lib   457644bacdd76ea05004b38fa95dd7b0  same
   zls_part base/views/zls_part_fast.lib   17746b7faf889059aa5939be6884aa82  same
   zls_part base/views/zls_part_typical.lib ce8636dd899d2f58dd17d7a17a5ce8dd  same
   zls_part base/views/zls_part.lef        07446fbe4bf3fd91a4d09ab6d8b96309  same
   zls_part eco/swaps.tsv                  11a6f2ccf521a897b47b9898780243a8  same
   zls_part eco/6_final.odb                fc458a50d8eae8a4f9c274ce81449ecf  same
   zls_part eco/6_final.def                ef2c7dad07be6bcec8e00609d2542b9a  same
   zls_part eco/6_final.gds                69972868352e5e2c7fe4dd9fb4f3b4cb  same
   zls_top  base/1_2_yosys.v               d5e79ad8fecde144e04d36da3ad29d20  same
   zls_top  base/1_synth.odb               21ece12872bbab7836cf001b9894a0d9  same
   zls_top  base/2_1_floorplan.odb         2cc88064e8c1fa83790aaea040c1c89a  same
   zls_top  base/2_2_floorplan_macro.odb   1940900734d101acce319dcf229a00d1  same
   zls_top  base/2_3_floorplan_tapcell.odb cce8900481c812c02d49ff238e4b77e3  same
   zls_top  base/2_4_floorplan_pdn.odb     b40ea6978a74602c73aacb10616aaee5  same
   zls_top  base/3_1_place_gp_skip_io.odb  5ce872d91da78655589c7e3ccf28828f  same
   zls_top  base/3_2_place_iop.odb         5ce872d91da78655589c7e3ccf28828f  same
   zls_top  base/3_3_place_gp.odb          c65a63e8a8d65c1344970741a0a299a8  same
   zls_top  base/3_4_place_resized.odb     25e9044b04e24a6ead781a8bbe2553d5  same
   zls_top  base/3_5_place_dp.odb          453d0495c7473ee0ef2fea30c37d1ae8  same
   zls_top  base/4_1_cts.odb               e8ef747adabbedf62ac5200461d9c5d0  same
   zls_top  base/5_1_grt.odb               733d3a59c0a12598534fbf76ff6a3330  differs (e672d778ae8c)
   zls_top  base/5_2_route.odb             f1535a49e5d733db09d0b7cac125a1b7  same
   zls_top  base/5_3_fillcell.odb          86ed13bd2921a9b701bc87282cc8653a  same
   zls_top  base/6_1_fill.odb              86ed13bd2921a9b701bc87282cc8653a  same
   zls_top  base/6_final.odb               a545ee81ec89b33fd29f2cd2509cdd43  same
   zls_top  base/6_final.def               160430294471395ecb3482a09b27bf83  same
   zls_top  base/6_final.spef              ef8a4c61030ceb8833b6e50478827e9d  same
   zls_top  base/6_final.v                 dcd5f970edb1ee360edb252c3f9a2fde  same
   zls_top  base/6_final.gds               ee5158c73a4b4a3d4029685192cad882  same
   zls_top  eco/6_final.odb                894719bab569b881dbac8054572883b3  same
   zls_top  eco/6_final.def                71da6334aea52eb1afc91dc4c208e880  same
   zls_top  eco/6_final.spef               3880f27c58c5cf44fb866daeec184ef4  same
   zls_top  eco/6_final.gds                296d730a1a211017d4abbb96d277201c  same

Not done
--------

- The four ``port_timing`` pins of bit 124 were traced path by path on run release_1_0_try4's layout (run
  port_timing_trace_2). On this run's layout only their slacks were compared (above), not the paths.
