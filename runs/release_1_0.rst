Release 1.0, the release build B (run release_1_0)
==================================================

- Commit built: cea6bce, in a fresh clone of main with ``build`` linked to a new, empty folder and the sign-off
  lock beside the clone before the start. It holds build A's record (run record_1_0_try2).
- Command: ``make signoff`` in the clone's root, one command in the background, its whole output kept in a log
  beside the build folder. The command was pinned to 8 of the machine's cores (``taskset -c 0-7``), as build A's
  was.
- Threads: 8 for every flow stage (``ZLS_CORES``), 8 jobs for sign-off. Machine: 15 cores, 47 GB. This run's
  checkpoint sign-offs, release runs and the comparisons below shared the machine, on the other 7 cores.
- Folders: build A in ``/var/cache/zls/rec_a2``, build B in ``/var/cache/zls/release_b`` (paths of different
  length).
- Start 2026-12-26 13:19:34 UTC, end 17:18:28 UTC (3 h 59 min).
- Result: SIGNOFF PASS at the partition (29 checks) and at the top (30 checks), ``record`` passing at both
  levels against build A's figures; ``signoff run --release`` gave SIGNOFF PASS at both levels. Of the steps of
  ``scripts/signoff.sh`` 9 passed and 1 failed, ``clock_skew``, which is the row ``clock_skew`` of ``tb/pending``
  (the plan's clock targets). Every database and hand-off file is the same as build A's but the top's
  global-route database. This run is the release 1.0 build.

What changed after build A
--------------------------

Build A built commit 51f8a8e. ``git diff --stat 51f8a8e cea6bce`` touches these files. The build reads none of
them; sign-off reads ``tb/pending`` and ``runs/signoff.csv``:

.. code-block:: text

    README.md             | 120 +++++++++---------
    doc/design_review.rst |   8 +-
    doc/release.rst       |  13 +-
    runs/index.rst        |  28 +++++
    runs/record_1_0.rst   | 328 ++++++++++++++++++++++++++++++++++++++++++++++++++
    runs/signoff.csv      |  22 ++--
    runs/top_tree_6.rst   |  87 +++++++++++++
    tb/pending            |   6 +-
    8 files changed, 532 insertions(+), 80 deletions(-)

The changes to ``tb/pending``: the four rows that build A's sign-off reported as excusing nothing or as standing
for the old record were removed before the record (commit c77539c: three ``zls_top:clocks`` rows and
``zls_top:record:wire_length_um``), and the row ``clock_skew`` took build A's figures (commit 179f404). Its key is
unchanged. ``runs/signoff.csv`` holds build A's figures, written by ``signoff run --record`` (commit 179f404).

Wall time of each stage
-----------------------

Flow stages are the ``Elapsed time`` of each log; the rest come from the files' times.

.. list-table::
   :header-rows: 1

   * - stage
     - zls_part
     - zls_top
   * - synthesis
     - 0:41
     - 0:33
   * - floorplan and power grid
     - 0:48
     - 0:39
   * - placement
     - 2:50
     - 2:35
   * - clock tree
     - 1:39
     - 23:34
   * - global route
     - 2:30
     - 16:58
   * - detailed route
     - 41:04
     - 69:13
   * - fill, final report and GDS
     - 1:52 (6_final.odb at 14:15:39)
     - 1:53 (6_final.odb at 16:18:00)
   * - ECO with its GDS
     - to 14:19:04
     - to 16:22:22
   * - timing views, three corners
     - to 14:24:10
     - to 16:23:19
   * - hand-off
     -
     - to 16:24:13
   * - ``scripts/signoff.sh``
     -
     - 16:24 to 17:18

Checkpoints
-----------

At global route the partition's flow read +0.22 ps of setup and +10.02 ps of hold with 80 hold buffers, as in
build A, and its ECO swapped the same cells (``swaps.tsv`` has the same MD5). The partition's release sign-off
beside the run (below) was its checkpoint. The top's files were compared with build A's as its stages ended: the
same through the clock tree (15:02), its global-route database not (15:23; traced below), and the detailed route
the same file again (16:22). From then on every top figure was known to be build A's before sign-off read it.

Steps of ``scripts/signoff.sh``
-------------------------------

The closing lines of the run's log, with the partition's sign-off tail and the handoff listing left out:

.. code-block:: text

   PASS signoff_zls_part (399 s)
       SIGNOFF PASS zls_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS signoff_zls_top (992 s)
       SIGNOFF PASS zls_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS ir_split (0 s)
   PASS xcheck (2 s)
   PASS scan_shift (290 s)
   PASS flat_timing (283 s)
   FAIL clock_skew (673 s), last lines of build/signoff_logs/clock_skew.log:
       FAIL clock skew zls_part slow: 5768 registers, 1183 on port paths, 1 misses, 39 s
       PASS clock skew zls_part fast: 5768 registers, 1183 on port paths, 0 misses, 39 s
       FAIL clock skew zls_part typical: 5768 registers, 1183 on port paths, 1 misses, 44 s
       FAIL clock skew zls_top slow: 26730 registers, 4134 on port paths, 10 misses, 187 s
       FAIL clock skew zls_top fast: 26730 registers, 4134 on port paths, 2 misses, 184 s
       FAIL clock skew zls_top typical: 26730 registers, 4134 on port paths, 3 misses, 174 s
   PASS port_timing (130 s)
   PASS own_checks_fail_on_bad_input (479 s)
   PASS count_cells (2 s)
   signoff: 9 passed, 1 failed

The summary lines of the passing flat timing and port timing steps, from their logs in ``build/signoff_logs``:

.. code-block:: text

   PASS flat func slow: WNS 26.8 ps, TNS 0.0 ps, worst hold 17.3 ps (hold TNS 0.0 ps), hops setup 109.7 ps, hold 68.4 ps, 127552 cells, 63 s
   PASS flat func fast: WNS 226.4 ps, TNS 0.0 ps, worst hold 1.8 ps (hold TNS 0.0 ps), hops setup 572.8 ps, hold 19.4 ps, 127552 cells, 57 s
   PASS flat shift slow: WNS 769.7 ps, TNS 0.0 ps, worst hold 17.3 ps (hold TNS 0.0 ps), hops setup 4498.5 ps, hold 68.4 ps, 127552 cells, 59 s
   PASS flat shift fast: WNS 945.6 ps, TNS 0.0 ps, worst hold 1.8 ps (hold TNS 0.0 ps), hops setup 4670.9 ps, hold 19.4 ps, 127552 cells, 62 s
   PASS flat func slow: WNS 26.8 ps, TNS 0.0 ps, worst hold 17.3 ps (hold TNS 0.0 ps), hops setup 109.7 ps, hold 68.4 ps, 127552 cells, 63 s
   PASS flat func fast: WNS 226.4 ps, TNS 0.0 ps, worst hold 1.8 ps (hold TNS 0.0 ps), hops setup 572.8 ps, hold 19.4 ps, 127552 cells, 57 s
   PASS flat shift slow: WNS 769.7 ps, TNS 0.0 ps, worst hold 17.3 ps (hold TNS 0.0 ps), hops setup 4498.5 ps, hold 68.4 ps, 127552 cells, 59 s
   PASS flat shift fast: WNS 945.6 ps, TNS 0.0 ps, worst hold 1.8 ps (hold TNS 0.0 ps), hops setup 4670.9 ps, hold 19.4 ps, 127552 cells, 62 s
   PASS views setup: 2510 pins, 0 more optimistic than flat; largest difference -9.71 ps at u_part2/return_out_inv_data[3] (views 602.78 ps, flat 612.49 ps)
   PASS views hold: 2510 pins, 0 more optimistic than flat; largest difference -0.85 ps at u_part1/dispatch_in_data[0] (views 28.40 ps, flat 29.25 ps)
   PASS views hold: 2510 pins, 0 more optimistic than flat; largest difference -0.33 ps at u_part1/dispatch_in_data[255] (views 218.10 ps, flat 218.43 ps)
   PASS views setup: 2510 pins, 0 more optimistic than flat; largest difference -4.08 ps at u_part1/return_out_res_data[15] (views 744.90 ps, flat 748.98 ps)

Every line above, and every figure of the clock-tree, IR, cell count and port timing logs, reads the same as in
build A (``runs/record_1_0.rst``), but the steps' times. Both levels' sign-off in the run passed against
``runs/signoff.csv``, build A's record, with ``record`` at 15 of 15 items (partition) and 17 of 17 (top).

``clock_skew`` fails as the row ``clock_skew`` lists, against the plan's targets: the top's registers at 537.2 ps
of insertion delay at SS against 450, each partition's about 307 ps from its pin against 200, port registers up
to 41.8 ps (partitions) and 41.6 ps (top, ``inv_valid``) off their mean against 30, the partitions' clock pins
within 23.9 ps at FF against 20, and the store macros' clock pins at up to 103.9 ps of slew at TT against 60. The
row's reason now names this run.

The cell count reads 25,217 cells in the partition (SLVT 331, 1.3%) and 26,673 at the top (SLVT 125, 0.5%),
127,541 in all. The IR split reads 0.15% for the partition, 1.93% for the top and 2.08% together, against 3%.

Sign-off's release bars on this run's databases
-----------------------------------------------

``signoff run signoff/LEVEL.toml --release``, each level with its own ``--out`` and 4 jobs, beside the run. The
partition's ran once its ECO database was written (14:21 to 14:34 UTC), the top's once the run's own partition
sign-off had written the report that the check ``levels`` reads (16:31 to 17:02 UTC).

.. code-block:: text

   SIGNOFF PASS zls_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS zls_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Build B against build A, stage by stage
---------------------------------------

Written by ``python3 runs/build_digest.py /var/cache/zls/rec_a2/build /var/cache/zls/release_b/build``: the MD5
sum of each stage's file in build A, and whether build B's is the same (a GDS summed with its time records set to
zero and a SPEF without its date line). Read at 16:35, once the top's ECO and views were written.

.. code-block:: text

   zls_part base/1_2_yosys.v                90c9d42cdd51dd2d1ec4a806bf23b535  same
   zls_part base/1_synth.odb                797d8019740c01a0ea8b514a6d85b576  same
   zls_part base/2_1_floorplan.odb          27d45da77d5a6811abc348875c7b629b  same
   zls_part base/2_2_floorplan_macro.odb    38dc9ab2bddad24d3bc4e0952c701045  same
   zls_part base/2_3_floorplan_tapcell.odb  fc55101f4d53ca74b3852a898df07a6b  same
   zls_part base/2_4_floorplan_pdn.odb      d274663aaa77b82b6160996a6e61ac80  same
   zls_part base/3_1_place_gp_skip_io.odb   d274663aaa77b82b6160996a6e61ac80  same
   zls_part base/3_2_place_iop.odb          d274663aaa77b82b6160996a6e61ac80  same
   zls_part base/3_3_place_gp.odb           7d2d47cefe4aa155df5131650497a718  same
   zls_part base/3_4_place_resized.odb      3fe173ef28a802f0b0be5a121d93f014  same
   zls_part base/3_5_place_dp.odb           081640a9058569484bfb8adb5f4a1a60  same
   zls_part base/4_1_cts.odb                dcd1713ec949b51ddb51e98799312153  same
   zls_part base/5_1_grt.odb                1558997cec786a979a0ac6f73c7fa901  same
   zls_part base/5_2_route.odb              77dbbeed5e60301895a2d5adfa86a639  same
   zls_part base/5_3_fillcell.odb           1c607fcf65eb59f487aabd9ce303f5ff  same
   zls_part base/6_1_fill.odb               1c607fcf65eb59f487aabd9ce303f5ff  same
   zls_part base/6_final.odb                193767dd8659dab4c88e6b2ffd136659  same
   zls_part base/6_final.def                6b86ca1a19d0a2a7c6ed7c327f3d7a65  same
   zls_part base/6_final.spef               f7b2834bb0acfee19d7590eea6e40347  same
   zls_part base/6_final.v                  68dce1af52c0c36a2c082968b9164e74  same
   zls_part base/6_final.gds                3b8c3a5a37dacd79b689030e4843f8ee  same
   zls_part base/views/zls_part_slow.lib    457644bacdd76ea05004b38fa95dd7b0  same
   zls_part base/views/zls_part_fast.lib    17746b7faf889059aa5939be6884aa82  same
   zls_part base/views/zls_part_typical.lib ce8636dd899d2f58dd17d7a17a5ce8dd  same
   zls_part base/views/zls_part.lef         07446fbe4bf3fd91a4d09ab6d8b96309  same
   zls_part eco/swaps.tsv                   11a6f2ccf521a897b47b9898780243a8  same
   zls_part eco/6_final.odb                 fc458a50d8eae8a4f9c274ce81449ecf  same
   zls_part eco/6_final.def                 ef2c7dad07be6bcec8e00609d2542b9a  same
   zls_part eco/6_final.gds                 69972868352e5e2c7fe4dd9fb4f3b4cb  same
   zls_top  base/1_2_yosys.v                d5e79ad8fecde144e04d36da3ad29d20  same
   zls_top  base/1_synth.odb                21ece12872bbab7836cf001b9894a0d9  same
   zls_top  base/2_1_floorplan.odb          2cc88064e8c1fa83790aaea040c1c89a  same
   zls_top  base/2_2_floorplan_macro.odb    1940900734d101acce319dcf229a00d1  same
   zls_top  base/2_3_floorplan_tapcell.odb  cce8900481c812c02d49ff238e4b77e3  same
   zls_top  base/2_4_floorplan_pdn.odb      b40ea6978a74602c73aacb10616aaee5  same
   zls_top  base/3_1_place_gp_skip_io.odb   5ce872d91da78655589c7e3ccf28828f  same
   zls_top  base/3_2_place_iop.odb          5ce872d91da78655589c7e3ccf28828f  same
   zls_top  base/3_3_place_gp.odb           c65a63e8a8d65c1344970741a0a299a8  same
   zls_top  base/3_4_place_resized.odb      25e9044b04e24a6ead781a8bbe2553d5  same
   zls_top  base/3_5_place_dp.odb           453d0495c7473ee0ef2fea30c37d1ae8  same
   zls_top  base/4_1_cts.odb                e8ef747adabbedf62ac5200461d9c5d0  same
   zls_top  base/5_1_grt.odb                733d3a59c0a12598534fbf76ff6a3330  differs (105e0f4c535d)
   zls_top  base/5_2_route.odb              f1535a49e5d733db09d0b7cac125a1b7  same
   zls_top  base/5_3_fillcell.odb           86ed13bd2921a9b701bc87282cc8653a  same
   zls_top  base/6_1_fill.odb               86ed13bd2921a9b701bc87282cc8653a  same
   zls_top  base/6_final.odb                a545ee81ec89b33fd29f2cd2509cdd43  same
   zls_top  base/6_final.def                160430294471395ecb3482a09b27bf83  same
   zls_top  base/6_final.spef               ef8a4c61030ceb8833b6e50478827e9d  same
   zls_top  base/6_final.v                  dcd5f970edb1ee360edb252c3f9a2fde  same
   zls_top  base/6_final.gds                ee5158c73a4b4a3d4029685192cad882  same
   zls_top  eco/6_final.odb                 894719bab569b881dbac8054572883b3  same
   zls_top  eco/6_final.def                 71da6334aea52eb1afc91dc4c208e880  same
   zls_top  eco/6_final.spef                3880f27c58c5cf44fb866daeec184ef4  same
   zls_top  eco/6_final.gds                 296d730a1a211017d4abbb96d277201c  same

Every file of both levels is the same in the two builds, from synthesis through the detailed route, the ECOs, the
views and the GDS, but one: the top's global-route database (traced below). The detailed route that follows it is
the same file, and so is every later one.

The hand-off files of the two builds, by ``python3 runs/handoff_manifest.py`` with both handoff folders (the same
sums; the list with sizes is the include ``doc/handoff_files.rst`` of the integration notes):

.. code-block:: text

   zls_top  scan_chains.tsv        91590acc47c47d7857e09715d95f182a  same
   zls_top  scan_segments.tsv      10a358d00d0b3e7d2be0a113cda70124  same
   zls_top  zls_top.func.sdc       2207878996fda322b30dd03ec4852b31  same
   zls_top  zls_top.gds            296d730a1a211017d4abbb96d277201c  same
   zls_top  zls_top.lef            6444aea0a25691d1d45408d5cb8531cb  same
   zls_top  zls_top.shift.sdc      1cb43160f3df7c3a25eed7a8213b8788  same
   zls_top  zls_top.v              76bb2292c5e8107540f973e58c65bae3  same
   zls_top  zls_top_fast.lib       3efe82b121c7b0e73d7ac37861f24df0  same
   zls_top  zls_top_fast.spef      3880f27c58c5cf44fb866daeec184ef4  same
   zls_top  zls_top_slow.lib       06dcde37ddb76b8bbd58e0bf67bc2ae1  same
   zls_top  zls_top_slow.spef      3880f27c58c5cf44fb866daeec184ef4  same
   zls_top  zls_top_typical.lib    277156c2e72d8f4d38767ec33b1fc76f  same
   zls_top  zls_top_typical.spef   3880f27c58c5cf44fb866daeec184ef4  same
   zls_part scan_chains.tsv        05638e5dfc61e0b59074ef77747a11ce  same
   zls_part zls_part.func.sdc      81c06ac257442576c98355bb0e228120  same
   zls_part zls_part.gds           69972868352e5e2c7fe4dd9fb4f3b4cb  same
   zls_part zls_part.lef           07446fbe4bf3fd91a4d09ab6d8b96309  same
   zls_part zls_part.shift.sdc     61fdeeabda1139da65b6737387541203  same
   zls_part zls_part.v             e80f28070258a0abbe2db993aab55b2b  same
   zls_part zls_part_fast.lib      17746b7faf889059aa5939be6884aa82  same
   zls_part zls_part_fast.spef     f9facbd5fb94fa7595e85db9ca28cda1  same
   zls_part zls_part_slow.lib      457644bacdd76ea05004b38fa95dd7b0  same
   zls_part zls_part_slow.spef     f9facbd5fb94fa7595e85db9ca28cda1  same
   zls_part zls_part_typical.lib   ce8636dd899d2f58dd17d7a17a5ce8dd  same
   zls_part zls_part_typical.spef  f9facbd5fb94fa7595e85db9ca28cda1  same
   PASS handoff_manifest: 25 files, the same in both hand-offs
   handoff_manifest: 25 files of run release_1_0 written to doc/handoff_files.rst

The top's global-route database, traced
---------------------------------------

The first file that differs between the builds is the top's global-route database, as between build A and run
top_tree_6 (the same layout built from the clock tree on in another folder). ``runs/odb_contents.py`` lists what a
database holds, one object a line: every port, instance with its id, placement and preferred pin access points, net
with its id, route guides and wire, the block's own access points, and module. The listings of build A and build B
differ in two lines only, the preferred access points of two pins of one cell, ``_31165_`` (an ``OA211x2`` of the
top's tile port, which drives ``u_tile_port.restore_active``): ``A2`` at (27, 81) in build A against (27, 117) in
build B, and ``Y`` at (405, 45) against (405, 81), in the cell's own coordinates. Run top_tree_6's listing is the
same file as build B's. The flow's global-route stage runs OpenROAD's ``pin_access`` before the router and stores
its choice in the database; the router's guides are the same in all three. The detailed router computes pin access
again, and its database is the same file in both builds (above).

The three files also differ in data that the listing does not reach: they are 39,187,972 (build A), 39,188,024
(build B) and 39,188,000 bytes (run top_tree_6) long, and build B and run top_tree_6, whose listings are equal,
first differ at byte 15,343,919. What that data is, and why ``pin_access`` chose other points for one cell, was not
traced; ``pin_access`` runs on the flow's 8 threads.

Figures against the earlier builds
----------------------------------

Written by ``python3 runs/release_figures.py "run release_1_0_try4" BUILD "build A (run record_1_0_try2)" BUILD
"build B (run release_1_0)" BUILD`` from each build's ``signoff/LEVEL/report.json`` (sign-off's figures) and the
flow's stage metrics; "same as" compares the printed figures with this run's.

.. list-table::
   :header-rows: 1

   * - level
     - figure
     - run release_1_0_try4
     - build A (run record_1_0_try2)
     - build B (run release_1_0)
     - same as run release_1_0_try4
     - same as build A (run record_1_0_try2)
   * - zls_part
     - setup at SS (ps)
     - +14.2
     - +15.5
     - +15.5
     - no
     - yes
   * - zls_part
     - hold at FF (ps)
     - +4.17
     - +4.61
     - +4.61
     - no
     - yes
   * - zls_part
     - hold at SS (ps)
     - +20.2
     - +17.3
     - +17.3
     - no
     - yes
   * - zls_part
     - cells after synthesis
     - 20,997
     - 20,997
     - 20,997
     - yes
     - yes
   * - zls_part
     - placed cells (sign-off's count)
     - 25,439
     - 25,217
     - 25,217
     - no
     - yes
   * - zls_part
     - cell area (um2)
     - 3,903.8
     - 3,890.7
     - 3,890.7
     - no
     - yes
   * - zls_part
     - utilisation (%)
     - 59.41
     - 59.26
     - 59.26
     - no
     - yes
   * - zls_part
     - wire length (um)
     - 171,189
     - 171,614
     - 171,614
     - no
     - yes
   * - zls_part
     - vias
     - 279,477
     - 276,783
     - 276,783
     - no
     - yes
   * - zls_part
     - power at TT, workload (mW)
     - 15.52
     - 15.54
     - 15.54
     - no
     - yes
   * - zls_part
     - clock power (mW)
     - 0.755
     - 0.763
     - 0.763
     - no
     - yes
   * - zls_part
     - leakage (mW)
     - 0.264
     - 0.266
     - 0.266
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
     - 306.3
     - 310.8
     - 310.8
     - no
     - yes
   * - zls_part
     - clock skew (ps)
     - 104.7
     - 116.4
     - 116.4
     - no
     - yes
   * - zls_part
     - port registers off their mean (ps)
     - 45.14
     - 41.76
     - 41.76
     - no
     - yes
   * - zls_part
     - clock-pin slew at TT (ps)
     - 48.3
     - 47.1
     - 47.1
     - no
     - yes
   * - zls_part
     - timed endpoints
     - 23,988
     - 24,020
     - 24,020
     - no
     - yes
   * - zls_part
     - hold buffers after the tree
     - 2,902
     - 1,262
     - 1,262
     - no
     - yes
   * - zls_part
     - hold buffers after global route
     - 81
     - 80
     - 80
     - no
     - yes
   * - zls_part
     - global route: cells
     - 26,528
     - 26,306
     - 26,306
     - no
     - yes
   * - zls_part
     - global route: worst setup slack, flow's view (ps)
     - 0.8403
     - 0.2202
     - 0.2202
     - no
     - yes
   * - zls_top
     - setup at SS (ps)
     - +28.4
     - +13.6
     - +13.6
     - no
     - yes
   * - zls_top
     - hold at FF (ps)
     - +6.67
     - +1.76
     - +1.76
     - no
     - yes
   * - zls_top
     - hold at SS (ps)
     - +24.0
     - +25.4
     - +25.4
     - no
     - yes
   * - zls_top
     - cells after synthesis
     - 19,625
     - 19,625
     - 19,625
     - yes
     - yes
   * - zls_top
     - placed cells (sign-off's count)
     - 26,682
     - 26,673
     - 26,673
     - no
     - yes
   * - zls_top
     - cell area (um2)
     - 3,923.5
     - 3,924.7
     - 3,924.7
     - no
     - yes
   * - zls_top
     - utilisation (%)
     - 81.24
     - 81.24
     - 81.24
     - yes
     - yes
   * - zls_top
     - wire length (um)
     - 221,839
     - 218,121
     - 218,121
     - no
     - yes
   * - zls_top
     - vias
     - 275,546
     - 274,260
     - 274,260
     - no
     - yes
   * - zls_top
     - power at TT, workload (mW)
     - 87.25
     - 87.30
     - 87.30
     - no
     - yes
   * - zls_top
     - clock power (mW)
     - 1.447
     - 1.447
     - 1.447
     - yes
     - yes
   * - zls_top
     - leakage (mW)
     - 0.393
     - 0.394
     - 0.394
     - no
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
     - 502.5
     - 510.3
     - 510.3
     - no
     - yes
   * - zls_top
     - clock skew (ps)
     - 137.8
     - 77.7
     - 77.7
     - no
     - yes
   * - zls_top
     - port registers off their mean (ps)
     - 49.30
     - 41.77
     - 41.77
     - no
     - yes
   * - zls_top
     - clock-pin slew at TT (ps)
     - 51.9
     - 46.6
     - 46.6
     - no
     - yes
   * - zls_top
     - timed endpoints
     - 24,744
     - 24,744
     - 24,744
     - yes
     - yes
   * - zls_top
     - hold buffers after the tree
     - 7
     - 2,346
     - 2,346
     - no
     - yes
   * - zls_top
     - hold buffers after global route
     - 2
     - 6
     - 6
     - no
     - yes
   * - zls_top
     - global route: cells
     - 31,375
     - 31,352
     - 31,352
     - no
     - yes
   * - zls_top
     - global route: worst setup slack, flow's view (ps)
     - 22.5429
     - 21.8441
     - 21.8441
     - no
     - yes

Build B reads every figure as build A does. The hold at FF in this table is the functional mode's; the record's
hold figure is the worst of both modes, +3.96 ps in the partition (scan shift at FF) and +1.76 ps at the top.

Every figure differs from run release_1_0_try4, which is another layout of both levels, and the differences were
traced to these causes, not path by path:

- The pin order. Run release_1_0_try4 placed the pins of both levels in an order that followed memory addresses
  (run folder_dependence); builds A and B place them by name. Every later figure of both levels follows from the
  new placement: cells, area, wire length (the top's 1.7% shorter), vias, power and the flow's own view at
  global route.
- The partition's ECO (runs record_1_0_try1 and eco_hold): it takes the mean of the port registers' clock arrival
  as sign-off does, and puts a clock leaf back to RVT where a scan hop from it would keep less than 5 ps of hold
  at FF. Port registers now lie 41.8 ps from their mean, against 45.1 ps.
- The top's tree (run top_tree_6): a leaf buffer for each register that the tree builder hangs on a branch net,
  and leaves halved at global route. The top's clock skew fell from 137.8 to 77.7 ps, its port registers from
  49.3 to 41.8 ps off their mean and its clock-pin slew from 51.9 to 46.6 ps. The halving also made the top's worst
  hold at FF, +1.76 ps on a scan hop between two APB context registers (run top_tree_6).
- The top's setup at SS is set in both layouts by a half-cycle hop that functional timing checks at 900 MHz: a
  partition's ``scan_out`` to the top's lockup latch, which is open while ``clk`` is low. Here it is
  ``u_part0/scan_out[3]`` to ``scan_lockup_3``, +13.6 ps: the output leaves the partition 585 ps after its clock
  pin with 208 ps of slew and crosses two wire buffers. In run release_1_0_try4 it was ``u_part3`` to
  ``scan_lockup_15``, +28.4 ps. The partition's worst setup, +15.5 ps, is the output ``return_out_inv_data[9]``
  from ``u_invalidation.u_out.read_pointer`` (the Lautaret-ZLS tile store rebanking note).
- The flat hops' setup at SS, +109.7 ps against +223.9 ps: in both layouts the worst hop runs from ``u_part1``'s
  ``u_resolve/u_out.not_empty`` to a clock gate's enable in the top's tile-port output, whose clock comes early
  (274.5 ps of skew here, 277.5 ps there); here the gate is ``u_tile_port.u_output.u_skid_gate``, in run
  release_1_0_try4 ``u_tile_port.u_output.u_out_gate``. Why this path is 114 ps longer was not traced.
- The flow's count of hold buffers after the tree (1,262 against 2,902 in the partition, 2,346 against 7 at the
  top) moves far more than the count after global route (80 and 6); what the metric counts at that stage was not
  traced.

From the built commit to the tag
--------------------------------

The tag ``v1.0`` sits on the commit that adds this record. ``git diff --stat cea6bce v1.0``:

.. code-block:: text

    README.md                      | 104 +++----
    doc/handoff_files.rst          | 109 +++++++
    doc/images/zls_part_routed.png | Bin 74420 -> 75231 bytes
    doc/images/zls_top_routed.png  | Bin 8512 -> 8740 bytes
    doc/integration.rst            | 111 +++----
    doc/rebanking.rst              |  46 +--
    doc/release.rst                | 116 +++++--
    doc/zls_top_pins.rst           |  18 +-
    runs/handoff_manifest.py       |  69 +++++
    runs/index.rst                 |  14 +
    runs/odb_contents.py           |  46 +++
    runs/release_1_0.rst           | 682 +++++++++++++++++++++++++++++++++++++++++
    tb/pending                     |   2 +-
    13 files changed, 1150 insertions(+), 167 deletions(-)

Documents, the two pictures, run records, two scripts of the run records (``runs/handoff_manifest.py``, which
writes the hand-off list of the integration notes, and ``runs/odb_contents.py``, which lists a database for the
trace above), the reason of the row ``clock_skew`` in ``tb/pending`` (its key unchanged) and the README. Neither
the build nor sign-off reads any of them but ``tb/pending``, and ``runs/signoff.csv`` stays as build A recorded
it.

Not done
--------

- Why ``pin_access`` chose other access points for one cell of the top in build A than in build B and run
  top_tree_6, and what the rest of the global-route files' difference holds, was not traced.
- The four ``port_timing`` pins of bit 124 were traced path by path on run release_1_0_try4's layout (run
  port_timing_trace_2); on builds A and B only their slacks were compared (``runs/record_1_0.rst``).
- Sign-off's equivalence check notes at the top that 1 of 17,897 compare points (``u_dispatch.west_data[3]``)
  rests on 20,000 random cycles rather than a proof, in both builds; it passes the check, and was not looked into.
- ``runs/handoff_manifest.py`` was seen to fail once, on build A's hand-off against run release_1_0_try4's (25
  files differ). ``runs/odb_contents.py`` ends with an error on a file that is no database.
