Release 1.1, the clean release build (run release_1_1)
======================================================

- Commit built: 7a207cc, the head of main at the start, in a fresh clone with ``build`` linked to a new, empty
  folder (``/var/cache/zls/release11/build``) and the sign-off lock beside the clone before the start. It holds
  the record of release 1.1's build stage by stage (run record_1_1, ``runs/signoff.csv`` in commit 72eeeea).
- Command: ``make signoff`` in the clone's root, one command in the background, its whole output kept in a log
  beside the build folder, pinned to 8 of the machine's cores (``taskset -c 0-7``).
- Threads: 8 for every flow stage (``ZLS_CORES``), 8 jobs for sign-off. Machine: 15 cores (AMD EPYC), 47 GB,
  OpenROAD 26Q2, Yosys 0.69, signoff 1.6d. This run's release sign-off of the partition, the stage comparisons
  below and three timing and flow tasks on copies of run record_1_1's files shared the machine, on the other
  7 cores.
- Folders: run record_1_1 in ``/var/cache/zls/s26/build`` (reached from the main checkout as ``build``), this run
  in ``/var/cache/zls/release11/build`` (paths of different length).
- Start 2026-12-27 05:25:45 UTC, end 09:45:19 UTC (4 h 20 min).
- Result: SIGNOFF PASS at the partition (29 checks) and at the top (30 checks), ``record`` passing at both
  levels against run record_1_1's figures (15 of 15 and 17 of 17 items); ``signoff run --release`` gave SIGNOFF
  PASS at both levels. Of the steps of ``scripts/signoff.sh`` 9 passed and 1 failed, ``port_timing``, which is the
  row ``port_timing`` of ``tb/pending``. Every database and hand-off file is the same as run record_1_1's but the
  top's global-route database. This run is the release 1.1 build.

What changed after the recorded build
-------------------------------------

Run record_1_1 was built stage by stage from commits up to dedb47d, and its record is commit 72eeeea; the record
names the files that changed between its stages and shows that no stage's input changed after it ran.
``git diff --stat 72eeeea 7a207cc`` touches these files, which neither the build nor sign-off reads:

.. code-block:: text

    runs/part_tree_6.rst      |  8 +++++---
    runs/top_tree_figures.tcl | 12 +-----------
    2 files changed, 6 insertions(+), 14 deletions(-)

Wall time of each stage
-----------------------

``python3 runs/stage_times.py BUILD``: the ``Elapsed time`` of each stage's logs, minutes and seconds.

.. list-table::
   :header-rows: 1

   * - stage
     - zls_part
     - zls_top
   * - synthesis
     - 0:43
     - 0:47
   * - floorplan and power grid
     - 0:53
     - 1:09
   * - placement
     - 3:47
     - 3:38
   * - clock tree
     - 2:03
     - 4:22
   * - global route
     - 5:08
     - 29:42
   * - detailed route
     - 38:44
     - 86:41
   * - fill, final report and GDS
     - 2:30
     - 2:04

The steps after the flow's stages, from the files' times (UTC): the partition's final database at 06:18:06,
its ECO to 06:22:04, its three views to 06:28:40; the top's final database at 08:35:51, its ECO to 08:39:58, its
views to 08:40:53 and the hand-off to 08:41:48. ``scripts/signoff.sh`` then ran from 08:41 to 09:45.

The detailed route of the top took 86 min 41 s against 89 min 50 s in run record_1_1, with the same count of
violations after each of its passes (8,558, 1,947, 1,512, 50, 12, 7, 6, 6 and 0). Global route took 29 min 42 s
against 21 min 57 s, its 30 extra iterations with the same overflow in each.

Checkpoints
-----------

Each level's files were compared with run record_1_1's as its stages ended (``runs/build_digest.py``, below).
The partition was the same file at every stage through its GDS, ECO and views (06:28 UTC). Its release sign-off
beside the run (below, 06:29 to 06:46 UTC) passed with ``record`` at 15 of 15 items. The top was the same through
its clock tree (06:38); its global-route database was not (07:08, traced below).

The top's detailed route, final database, ECO, views and hand-off were the same files again (08:45). From then on
every figure of both levels was known to be run record_1_1's before sign-off read it.

Steps of ``scripts/signoff.sh``
-------------------------------

The closing lines of the run's log, with the partition's sign-off tail and the hand-off listing left out:

.. code-block:: text

   PASS signoff_zls_part (386 s)
       SIGNOFF PASS zls_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS signoff_zls_top (1034 s)
       SIGNOFF PASS zls_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS ir_split (0 s)
   PASS xcheck (1 s)
   PASS scan_shift (426 s)
   PASS flat_timing (320 s)
   PASS clock_skew (778 s)
   FAIL port_timing (168 s), last lines of build/signoff_logs/port_timing.log:
         u_part2/scan_in[3]: hold 160.30 ps on the views, 159.35 ps flat
         u_part3/scan_in[0]: hold 266.87 ps on the views, 266.18 ps flat
         u_part3/scan_in[1]: hold 264.65 ps on the views, 264.05 ps flat
         u_part3/scan_in[2]: hold 264.99 ps on the views, 264.41 ps flat
         u_part3/scan_in[3]: hold 295.72 ps on the views, 295.10 ps flat
       PASS views hold: 2510 pins, 0 more optimistic than flat; largest difference -0.59 ps at u_part1/dispatch_in_data[22] (views 141.22 ps, flat 141.81 ps)
       PASS views setup: 2510 pins, 0 more optimistic than flat; largest difference -3.78 ps at u_part2/return_out_res_data[68] (views 787.19 ps, flat 790.97 ps)
       make[1]: *** [mk/timing.mk:235: port-timing] Error 1
   PASS own_checks_fail_on_bad_input (690 s)
   PASS count_cells (3 s)
   signoff: 9 passed, 1 failed

The summary lines of the other steps, from their logs in ``build/signoff_logs``:

.. code-block:: text

   PASS flat func slow: WNS 20.4 ps, TNS 0.0 ps, worst hold 40.0 ps (hold TNS 0.0 ps), hops setup 288.8 ps, hold 106.8 ps, 122802 cells, 71 s
   PASS flat func fast: WNS 278.8 ps, TNS 0.0 ps, worst hold 7.5 ps (hold TNS 0.0 ps), hops setup 635.3 ps, hold 37.8 ps, 122802 cells, 67 s
   PASS flat shift slow: WNS 761.3 ps, TNS 0.0 ps, worst hold 40.0 ps (hold TNS 0.0 ps), hops setup 4606.2 ps, hold 106.8 ps, 122802 cells, 69 s
   PASS flat shift fast: WNS 943.5 ps, TNS 0.0 ps, worst hold 7.5 ps (hold TNS 0.0 ps), hops setup 4735.7 ps, hold 37.8 ps, 122802 cells, 71 s
   PASS insertion delay of zls_part: mean 179.2 ps (min 156.8, max 206.9) over 5693 registers, plan at most 200 ps at slow
   PASS insertion delay of zls_top: mean 389.4 ps (min 353.5, max 424.4) over 26430 registers, plan at most 450 ps at slow
   PASS partition clock pins within 15.6 ps (u_part0 162.7, u_part1 154.8, u_part2 152.4, u_part3 147.1), plan at most 20 ps at fast
   PASS clock skew zls_part slow: 5693 registers, 1183 on port paths, 0 misses, 45 s, database build/flow/results/asap7/zls_part/base/6_views.odb, parasitics SPEF build/flow/results/asap7/zls_part/base/6_final.spef
   PASS clock skew zls_top slow: 26430 registers, 4135 on port paths, 0 misses, 198 s, flat netlists build/flow/results/asap7/zls_top/eco/6_final.v and build/timing/netlists/zls_part.eco.v, SPEF build/flow/results/asap7/zls_top/eco/6_final.spef and build/timing/netlists/zls_part.flat.spef
   PASS views setup: 2510 pins, 0 more optimistic than flat; largest difference -8.24 ps at u_part1/return_out_res_data[68] (views 449.37 ps, flat 457.61 ps)
   FAIL views hold: 2510 pins, 16 more optimistic than flat; largest difference +1.15 ps at u_part2/scan_in[0] (views 196.43 ps, flat 195.28 ps)
   PASS scan_shift zls_part: 4 chains, 5645 flops, 2888 cycles at 10 ns in 2 runs, 51 s
   PASS scan_shift zls_top: 18 chains, 27762 flops, 3416 cycles at 10 ns in 2 runs, 373 s
   PASS zls_part IR drop 0.15% against its share of 0.5%
   PASS zls_top IR drop 1.94% against its share of 2.5%
   PASS both levels together 2.09% against 3.0%

Every clock-skew line of all six runs (both levels at SS, TT and FF) passes, as in run record_1_1. The cell count
reads 23,877 cells in the partition (SLVT 627, 2.6%) and 27,283 at the top (SLVT 1,622, 5.9%), 122,791 in all.
``port_timing`` fails as the row ``port_timing`` lists, on the same 16 scan inputs and by the same 1.15 ps as in
run record_1_1. Its cause is in the comparison's views session, which picked its own reference register for the
top's input delays, 2.24 ps later than sign-off's, as a trace on copies of run record_1_1's files showed; that
trace is recorded with its fix after the tag (run port_trace_1).
Sign-off's equivalence check again leaves one compare point of the top, ``u_dispatch.west_data[3]``, to random
simulation (the integration notes give the cause).

Sign-off's release bars on this run's databases
-----------------------------------------------

``signoff run signoff/LEVEL.toml --release -j 4``, each level with its own ``--out``, beside the run on cores 8
to 11. The partition's ran once its views were written (06:29 to 06:46 UTC), the top's once the run's own
partition sign-off had written the report that the check ``levels`` reads (08:48 to 09:22 UTC).

.. code-block:: text

   SIGNOFF PASS zls_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS zls_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both ran ``record`` against ``runs/signoff.csv``: 15 of 15 items at the partition, 17 of 17 at the top.

This run against run record_1_1, stage by stage
-----------------------------------------------

Written by ``python3 runs/build_digest.py /var/cache/zls/s26/build /var/cache/zls/release11/build``: the MD5
sum of each stage's file in run record_1_1, and whether this run's is the same (a GDS summed with its time records
set to zero and a SPEF without its date line). Read at 08:45, once the hand-off was written.

.. code-block:: text

   zls_part base/1_2_yosys.v             4997bdc59d1ce39acb2d421e2aef351e  same
   zls_part base/1_synth.odb             797d8019740c01a0ea8b514a6d85b576  same
   zls_part base/2_1_floorplan.odb       27d45da77d5a6811abc348875c7b629b  same
   zls_part base/2_2_floorplan_macro.odb 38dc9ab2bddad24d3bc4e0952c701045  same
   zls_part base/2_3_floorplan_tapcell.odb fc55101f4d53ca74b3852a898df07a6b  same
   zls_part base/2_4_floorplan_pdn.odb   d274663aaa77b82b6160996a6e61ac80  same
   zls_part base/3_1_place_gp_skip_io.odb d274663aaa77b82b6160996a6e61ac80  same
   zls_part base/3_2_place_iop.odb       d274663aaa77b82b6160996a6e61ac80  same
   zls_part base/3_3_place_gp.odb        7d2d47cefe4aa155df5131650497a718  same
   zls_part base/3_4_place_resized.odb   3fe173ef28a802f0b0be5a121d93f014  same
   zls_part base/3_5_place_dp.odb        081640a9058569484bfb8adb5f4a1a60  same
   zls_part base/4_1_cts.odb             c4fe483d95782a282f993ea19f7f035a  same
   zls_part base/5_1_grt.odb             d9113ed786350f68c8a2a9ec6ad766b9  same
   zls_part base/5_2_route.odb           247a56a8e942ba84cc399023fe65387f  same
   zls_part base/5_3_fillcell.odb        4aa6cdbd885ea5a596183684e77e61a8  same
   zls_part base/6_1_fill.odb            4aa6cdbd885ea5a596183684e77e61a8  same
   zls_part base/6_final.odb             159ea4a55c845410a749960d8323ece1  same
   zls_part base/6_final.def             4023706888d046aece086b912e56ebc0  same
   zls_part base/6_final.spef            d339a859772f0b417c76ac49af4c83dd  same
   zls_part base/6_final.v               6970722ea6f312a0ce84cc72ad3ca50e  same
   zls_part base/6_final.gds             d437855e2f908a67d60c295a55b00637  same
   zls_part base/views/zls_part_slow.lib ec7499f6f553ea8ad4790b775de2d882  same
   zls_part base/views/zls_part_fast.lib de5573b96da78051e127e6399db8ae60  same
   zls_part base/views/zls_part_typical.lib 0dca061bed10b4b9bac5cd6150c24a1d  same
   zls_part base/views/zls_part.lef      07446fbe4bf3fd91a4d09ab6d8b96309  same
   zls_part eco/swaps.tsv                b0f44a7bd04bf98938055d52ad6ddfcf  same
   zls_part eco/6_final.odb              e0b864ac125436822140ff04452be660  same
   zls_part eco/6_final.def              172c30aa294e82b702ce226027af24a7  same
   zls_part eco/6_final.gds              c2e6fc49f20e486fa402070fe7adebbd  same
   zls_top  base/1_2_yosys.v             d9339daf2d8f1ffadc1eda508f1d9d26  same
   zls_top  base/1_synth.odb             21ece12872bbab7836cf001b9894a0d9  same
   zls_top  base/2_1_floorplan.odb       2cc88064e8c1fa83790aaea040c1c89a  same
   zls_top  base/2_2_floorplan_macro.odb 1940900734d101acce319dcf229a00d1  same
   zls_top  base/2_3_floorplan_tapcell.odb cce8900481c812c02d49ff238e4b77e3  same
   zls_top  base/2_4_floorplan_pdn.odb   b40ea6978a74602c73aacb10616aaee5  same
   zls_top  base/3_1_place_gp_skip_io.odb 5ce872d91da78655589c7e3ccf28828f  same
   zls_top  base/3_2_place_iop.odb       5ce872d91da78655589c7e3ccf28828f  same
   zls_top  base/3_3_place_gp.odb        12154a2ee7334e692076fd3a6591392b  same
   zls_top  base/3_4_place_resized.odb   cf7b892c1fd289b57b43f0b018f1c643  same
   zls_top  base/3_5_place_dp.odb        8947f4e8d9981ba87d3c0d3d7bc1da1e  same
   zls_top  base/4_1_cts.odb             fd8972a008bdce3c992a9a5ee005aab7  same
   zls_top  base/5_1_grt.odb             50eed99e0f78334d9884c324571e7615  differs (8d2795de1f83)
   zls_top  base/5_2_route.odb           464f6756a2c20a41a8ea084b0c85cb95  same
   zls_top  base/5_3_fillcell.odb        2ff323faeb597f34cb5046e9ea5b9af5  same
   zls_top  base/6_1_fill.odb            2ff323faeb597f34cb5046e9ea5b9af5  same
   zls_top  base/6_final.odb             cf3f5956f80e31fe70ff88c6d3d4578f  same
   zls_top  base/6_final.def             3e8695367279b0eae750bddc5590897b  same
   zls_top  base/6_final.spef            7864373d804b3e9d995e1c00cd50cb5d  same
   zls_top  base/6_final.v               7f84618b11aa1c9791c73d38c513d4b3  same
   zls_top  base/6_final.gds             9621e5241f65b6e4a38c0a900148e07c  same
   zls_top  eco/6_final.odb              cf3f5956f80e31fe70ff88c6d3d4578f  same
   zls_top  eco/6_final.def              3e8695367279b0eae750bddc5590897b  same
   zls_top  eco/6_final.spef             7864373d804b3e9d995e1c00cd50cb5d  same
   zls_top  eco/6_final.gds              9621e5241f65b6e4a38c0a900148e07c  same

Every file of both levels is the same in the two builds, from synthesis through the detailed route, the ECOs, the
views and the GDS, but the top's global-route database (traced below). The detailed route that follows it is the
same file, and so is every later one. The synthesized netlists are the same files too, although the two build
folders' paths differ in length: in release 1.0 they differed between builds A and B, since they named the build
folder (run flow_items_1_1).

The hand-off files of the two builds, by ``python3 runs/handoff_manifest.py`` with both handoff folders (the list
with sizes is the include ``doc/handoff_files.rst`` of the integration notes):

.. code-block:: text

   zls_top  scan_chains.tsv        898ce185285d6f876807a09801283945  same
   zls_top  scan_segments.tsv      be10498bcc87ff4e57c3e993d72dc67c  same
   zls_top  zls_top.func.sdc       5b526ca7758163a5ff10f1eeb105c646  same
   zls_top  zls_top.gds            9621e5241f65b6e4a38c0a900148e07c  same
   zls_top  zls_top.lef            6444aea0a25691d1d45408d5cb8531cb  same
   zls_top  zls_top.shift.sdc      428b16d675f22f9bdd5ceb2df5f97e91  same
   zls_top  zls_top.v              7f84618b11aa1c9791c73d38c513d4b3  same
   zls_top  zls_top_fast.lib       408b00670ce7f4855968228e308f6608  same
   zls_top  zls_top_fast.spef      7864373d804b3e9d995e1c00cd50cb5d  same
   zls_top  zls_top_slow.lib       bfec800d3fb22f5a96a9b112a6da8f00  same
   zls_top  zls_top_slow.spef      7864373d804b3e9d995e1c00cd50cb5d  same
   zls_top  zls_top_typical.lib    a845b293d384eb67b69e6eae3b5b1b0f  same
   zls_top  zls_top_typical.spef   7864373d804b3e9d995e1c00cd50cb5d  same
   zls_part scan_chains.tsv        cad46f9adda9cbe03d8dc03a8c25ff2d  same
   zls_part zls_part.func.sdc      e46b1978f0183d4e343c0d18ce2de60c  same
   zls_part zls_part.gds           c2e6fc49f20e486fa402070fe7adebbd  same
   zls_part zls_part.lef           07446fbe4bf3fd91a4d09ab6d8b96309  same
   zls_part zls_part.shift.sdc     cac7d759ff8335ecedfa187b7ab76842  same
   zls_part zls_part.v             809aa2a4d23293434cea242d5ed13009  same
   zls_part zls_part_fast.lib      de5573b96da78051e127e6399db8ae60  same
   zls_part zls_part_fast.spef     7be52b9ac199dfdd847c0047b4465e4f  same
   zls_part zls_part_slow.lib      ec7499f6f553ea8ad4790b775de2d882  same
   zls_part zls_part_slow.spef     7be52b9ac199dfdd847c0047b4465e4f  same
   zls_part zls_part_typical.lib   0dca061bed10b4b9bac5cd6150c24a1d  same
   zls_part zls_part_typical.spef  7be52b9ac199dfdd847c0047b4465e4f  same
   PASS handoff_manifest: 25 files, the same in both hand-offs
   handoff_manifest: 25 files of run release_1_1 written to doc/handoff_files.rst

The top's global-route database
-------------------------------

The first file that differs between the two builds is the top's global-route database, as between release
1.0's builds A and B. Here the difference is smaller. ``runs/odb_contents.py``, which now also lists each net's
terminals in their stored order, its guides' congestion and jumper flags and the global router's congestion
markers (8,217 in its last pass, 28 in the passes of its extra iterations), gives the same 442,585 lines for both
databases, preferred pin access points included, where release 1.0's two listings differed in two access points
of one cell. The two global-route logs are the same but for times and folder names: every count of pin access,
every overflow figure of each of the 30 extra iterations, and every repair and timing line.

The files are 40,833,993 bytes (run record_1_1) and 40,833,945 bytes (this run). Read and written again by
OpenROAD, each gives itself back byte for byte, so the difference is in the data and not in how a file is written.
With every marker category removed the two still differ by 48 bytes, so it is not in the markers. The first byte
that differs is a count of object ids, 329 in run record_1_1 against 330 here, in a table that follows the access
points' own records. The access points that the listing reaches are the same, so the difference lies in the lists
of access points that the pin access step keeps for each pin and each instance class; that step runs on the flow's
8 threads. OpenROAD's Python interface does not expose those lists, and they were not read further.

The detailed router computes its own pin access, and its database is the same file in both builds, as are the
ECO, the views, the GDS and every hand-off file.

Figures against the recorded build
----------------------------------

Written by ``python3 runs/release_figures.py "build stage by stage (run record_1_1)" BUILD "release build (run
release_1_1)" BUILD`` from each build's ``signoff/LEVEL/report.json`` (sign-off's figures) and the flow's stage
metrics.

.. list-table::
   :header-rows: 1

   * - level
     - figure
     - build stage by stage (run record_1_1)
     - release build (run release_1_1)
     - same as build stage by stage (run record_1_1)
   * - zls_part
     - setup at SS (ps)
     - +3.1
     - +3.1
     - yes
   * - zls_part
     - hold at FF (ps)
     - +2.07
     - +2.07
     - yes
   * - zls_part
     - hold at SS (ps)
     - +28.9
     - +28.9
     - yes
   * - zls_part
     - cells after synthesis
     - 20,997
     - 20,997
     - yes
   * - zls_part
     - placed cells (sign-off's count)
     - 23,877
     - 23,877
     - yes
   * - zls_part
     - cell area (um2)
     - 3,859.4
     - 3,859.4
     - yes
   * - zls_part
     - utilisation (%)
     - 58.91
     - 58.91
     - yes
   * - zls_part
     - wire length (um)
     - 169,380
     - 169,380
     - yes
   * - zls_part
     - vias
     - 268,397
     - 268,397
     - yes
   * - zls_part
     - power at TT, workload (mW)
     - 15.95
     - 15.95
     - yes
   * - zls_part
     - clock power (mW)
     - 1.355
     - 1.355
     - yes
   * - zls_part
     - leakage (mW)
     - 0.312
     - 0.312
     - yes
   * - zls_part
     - IR drop (%)
     - 0.15
     - 0.15
     - yes
   * - zls_part
     - mean clock arrival at SS (ps)
     - 179.3
     - 179.3
     - yes
   * - zls_part
     - clock skew (ps)
     - 50.1
     - 50.1
     - yes
   * - zls_part
     - port registers off their mean (ps)
     - 22.46
     - 22.46
     - yes
   * - zls_part
     - clock-pin slew at TT (ps)
     - 33.7
     - 33.7
     - yes
   * - zls_part
     - timed endpoints
     - 23,870
     - 23,870
     - yes
   * - zls_part
     - hold buffers after the tree
     - 1,517
     - 1,517
     - yes
   * - zls_part
     - hold buffers after global route
     - 125
     - 125
     - yes
   * - zls_part
     - global route: cells
     - 24,966
     - 24,966
     - yes
   * - zls_part
     - global route: worst setup slack, flow's view (ps)
     - 0.4381
     - 0.4381
     - yes
   * - zls_top
     - setup at SS (ps)
     - +35.2
     - +35.2
     - yes
   * - zls_top
     - hold at FF (ps)
     - +9.00
     - +9.00
     - yes
   * - zls_top
     - hold at SS (ps)
     - +40.5
     - +40.5
     - yes
   * - zls_top
     - cells after synthesis
     - 19,625
     - 19,625
     - yes
   * - zls_top
     - placed cells (sign-off's count)
     - 27,283
     - 27,283
     - yes
   * - zls_top
     - cell area (um2)
     - 3,997.7
     - 3,997.7
     - yes
   * - zls_top
     - utilisation (%)
     - 81.38
     - 81.38
     - yes
   * - zls_top
     - wire length (um)
     - 233,630
     - 233,630
     - yes
   * - zls_top
     - vias
     - 291,180
     - 291,180
     - yes
   * - zls_top
     - power at TT, workload (mW)
     - 89.72
     - 89.72
     - yes
   * - zls_top
     - clock power (mW)
     - 2.161
     - 2.161
     - yes
   * - zls_top
     - leakage (mW)
     - 0.461
     - 0.461
     - yes
   * - zls_top
     - IR drop (%)
     - 1.94
     - 1.94
     - yes
   * - zls_top
     - mean clock arrival at SS (ps)
     - 383.4
     - 383.4
     - yes
   * - zls_top
     - clock skew (ps)
     - 80.0
     - 80.0
     - yes
   * - zls_top
     - port registers off their mean (ps)
     - 29.87
     - 29.87
     - yes
   * - zls_top
     - clock-pin slew at TT (ps)
     - 29.4
     - 29.4
     - yes
   * - zls_top
     - timed endpoints
     - 24,744
     - 24,744
     - yes
   * - zls_top
     - hold buffers after the tree
     - 2,324
     - 2,324
     - yes
   * - zls_top
     - hold buffers after global route
     - 22
     - 22
     - yes
   * - zls_top
     - global route: cells
     - 31,957
     - 31,957
     - yes
   * - zls_top
     - global route: worst setup slack, flow's view (ps)
     - 20.0695
     - 20.0695
     - yes

This run reads every figure as run record_1_1 does, as its files are the same. The hold at FF in this table is the
functional mode's, which is also each level's worst. Release 1.0's figures against these, and the causes of each
change, are in run record_1_1 and, for the two lower slacks, in run part_tree_6.

Clock figures of release 1.0 and release 1.1
--------------------------------------------

The clock figures that run part_tree_6 took as the baseline of the new trees, for release 1.0's release build and
this one, written by
``python3 runs/clock_figures.py RELEASE_1_0_BUILD release_1_0 BUILD release_1_1``. On this build alone the script
prints the table of run record_1_1 line for line.

.. list-table:: Clock figures of runs release_1_0, release_1_1
   :header-rows: 1

   * - figure
     - zls_part, release_1_0
     - zls_part, release_1_1
     - zls_top, release_1_0
     - zls_top, release_1_1
     - source
   * - stage reached
     - ECO (flow/results/asap7/zls_part/eco/6_final.odb), sign-off PASS
     - ECO (flow/results/asap7/zls_part/eco/6_final.odb), sign-off PASS
     - ECO (flow/results/asap7/zls_top/eco/6_final.odb), sign-off PASS
     - ECO (flow/results/asap7/zls_top/eco/6_final.odb), sign-off PASS
     - flow/results, signoff/\*/report.json
   * - insertion delay at SS from the level's clk pin, mean / latest register (ps)
     - 310.8 / 365.4 over 5,768 registers
     - 179.2 / 206.9 over 5,693 registers
     - 537.2 / 608.8 over 26,730 registers
     - 389.4 / 424.4 over 26,430 registers
     - timing/skew/part-slow.log, top-slow.log (flat)
   * - top's own registers at SS, mean / latest (ps)
     - n/a
     - n/a
     - 510.1 / 546.2 over 4,234 registers
     - 383.3 / 418.4 over 4,234 registers
     - timing/skew/top-slow.log
   * - partition registers at SS from the top's clk pin, mean / latest (ps)
     - n/a
     - n/a
     - u_part0 551.8 / 606.6; u_part1 532.5 / 587.0; u_part2 554.2 / 608.8; u_part3 530.4 / 585.2
     - u_part0 394.8 / 422.3; u_part1 396.7 / 424.4; u_part2 393.5 / 421.2; u_part3 376.7 / 404.2
     - timing/skew/top-slow.log
   * - partition registers at SS from the copy's own clk pin, mean / latest (ps)
     - n/a
     - n/a
     - u_part0 307.5 / 362.2; u_part1 307.5 / 362.1; u_part2 307.3 / 361.8; u_part3 306.4 / 361.2
     - u_part0 173.1 / 200.6; u_part1 172.5 / 200.2; u_part2 172.4 / 200.1; u_part3 172.9 / 200.4
     - timing/skew/top-slow.log
   * - skew at SS, latest minus earliest register (ps)
     - 101.3 (365.4 - 264.1)
     - 50.1 (206.9 - 156.8)
     - 77.7 top's own registers, 140.3 all registers
     - 64.9 top's own registers, 70.9 all registers
     - timing/skew/part-slow.log, top-slow.log
   * - sign-off's clock_skew_ns / port_skew_ns (ps)
     - 116.4 / 41.8
     - 50.1 / 22.5
     - 77.7 / 41.8
     - 80.0 / 29.9
     - signoff/\*/report.json
   * - port registers off their level's mean at SS, earliest / latest (ps)
     - -12.1 / +41.8 over 1,183, worst dispatch_out_data[144]$_DFF_P\_
     - -22.4 / +22.1 over 1,183, worst port_data[98]$_DFF_P\_
     - -41.6 / +18.2 over 502, worst u_invalidate.inv_valid$_SDFF_PN0\_
     - -29.8 / +28.8 over 503, worst u_rob.export_word[110]$_DFF_P\_
     - timing/skew/part-slow.log, top-slow.log
   * - port registers of the partition copies in the flat top at SS, earliest / latest (ps)
     - n/a
     - n/a
     - u_part0 -12.0 / +34.9; u_part1 -12.1 / +41.8; u_part2 -12.1 / +41.8; u_part3 -12.0 / +34.9
     - u_part0 -22.5 / +21.9; u_part1 -22.4 / +22.1; u_part2 -22.4 / +22.1; u_part3 -22.5 / +21.9
     - timing/skew/top-slow.log
   * - partition clock pins at FF, spread (ps)
     - n/a
     - n/a
     - 23.9 (u_part0 182.1, u_part1 158.1, u_part2 167.3, u_part3 164.5)
     - 15.6 (u_part0 162.7, u_part1 154.8, u_part2 152.4, u_part3 147.1)
     - timing/skew/top-fast.log
   * - partition clock pins at SS, spread (ps)
     - n/a
     - n/a
     - 22.9 (u_part0 244.3, u_part1 224.9, u_part2 246.9, u_part3 224.0)
     - 20.4 (u_part0 221.7, u_part1 224.2, u_part2 221.1, u_part3 203.8)
     - timing/skew/top-slow.log
   * - slowest register clock pin at TT, slew (ps); sign-off's clock_slew_ps (at the top, its own registers)
     - 47.1 at port_data[259]$_DFF_P\_/CLK; sign-off 47.1
     - 33.7 at u_issue.u_queue/read_pointer[3]$_SDFFE_PN0P\_/CLK; sign-off 33.7
     - 47.1 at u_part0/port_data[259]$_DFF_P\_/CLK; sign-off 46.6
     - 33.7 at u_part0/u_issue.u_queue/read_pointer[3]$_SDFFE_PN0P\_/CLK; sign-off 29.4
     - timing/skew/\*-typical.log, signoff/\*/report.json
   * - macro clock pins at TT, slew (ps)
     - u_pipeline/u_store/u_row0/clk 103.9, u_pipeline/u_store/u_row1/clk 94.5
     - u_pipeline/u_store/u_row0/clk 22.9, u_pipeline/u_store/u_row1/clk 22.8
     - u_rob.u_payload.u_payload0/wclk 30.2, u_rob.u_payload.u_payload0/rclk 29.7, u_rob.u_payload.u_payload2/wclk 29.7, u_rob.u_payload.u_payload1/wclk 29.5, u_rob.u_payload.u_payload2/rclk 29.2, u_rob.u_payload.u_payload1/rclk 29.1
     - u_rob.u_payload.u_payload0/wclk 24.9, u_rob.u_payload.u_payload2/wclk 24.8, u_rob.u_payload.u_payload1/wclk 23.4, u_rob.u_payload.u_payload0/rclk 23.1, u_rob.u_payload.u_payload2/rclk 23.1, u_rob.u_payload.u_payload1/rclk 23.0
     - timing/skew/part-typical.log, top-typical.log (the top's own macros)
   * - clock buffers and inverters on clk by master, pads and dummy loads left out
     - BUFx8_ASAP7_75t_R 366, BUFx12_ASAP7_75t_R 78, BUFx8_ASAP7_75t_SL 10 (10 of 454 SLVT)
     - BUFx16f_ASAP7_75t_SL 517, BUFx8_ASAP7_75t_SL 2 (519 of 519 SLVT)
     - BUFx8_ASAP7_75t_R 592, BUFx12_ASAP7_75t_R 167, BUFx16f_ASAP7_75t_SL 15, BUFx16f_ASAP7_75t_R 2 (15 of 776 SLVT)
     - BUFx8_ASAP7_75t_SL 591, BUFx12_ASAP7_75t_SL 272, BUFx16f_ASAP7_75t_SL 29, BUFx4_ASAP7_75t_SL 1 (893 of 893 SLVT)
     - runs/clock_cells.tcl on the database of the stage reached
   * - pads (delay buffers named \*_pad\_\*) on clk by master
     - BUFx2_ASAP7_75t_R 76 (0 of 76 SLVT)
     - BUFx2_ASAP7_75t_SL 53 (53 of 53 SLVT)
     - BUFx2_ASAP7_75t_R 7 (0 of 7 SLVT)
     - BUFx2_ASAP7_75t_SL 42, BUFx4_ASAP7_75t_SL 28 (70 of 70 SLVT)
     - runs/clock_cells.tcl on the database of the stage reached
   * - dummy loads on clk by master (the tree builder's clkload cells, no fanout)
     - BUFx8_ASAP7_75t_R 36, BUFx4_ASAP7_75t_R 16, INVx2_ASAP7_75t_R 15, INVx3_ASAP7_75t_SL 14, CKINVDCx8_ASAP7_75t_SL 13, INVx4_ASAP7_75t_R 7, INVx4_ASAP7_75t_SL 6, CKINVDCx6p67_ASAP7_75t_R 4, CKINVDCx5p33_ASAP7_75t_R 2, INVx5_ASAP7_75t_R 2, INVx5_ASAP7_75t_SL 1 (34 of 116 SLVT)
     - none
     - BUFx8_ASAP7_75t_R 96, INVx5_ASAP7_75t_R 30, INVx3_ASAP7_75t_SL 23, INVx5_ASAP7_75t_SL 19, INVx4_ASAP7_75t_R 17, BUFx4_ASAP7_75t_R 16, INVx2_ASAP7_75t_R 15, CKINVDCx5p33_ASAP7_75t_R 12, CKINVDCx6p67_ASAP7_75t_SL 10, CKINVDCx8_ASAP7_75t_R 3, CKINVDCx6p67_ASAP7_75t_R 2, INVx11_ASAP7_75t_SL 2, CKINVDCx12_ASAP7_75t_R 1, CKINVDCx12_ASAP7_75t_SL 1, INVx3_ASAP7_75t_R 1, INVx4_ASAP7_75t_SL 1 (56 of 249 SLVT)
     - BUFx8_ASAP7_75t_SL 119, INVx5_ASAP7_75t_R 39, INVx4_ASAP7_75t_R 30, INVx2_ASAP7_75t_R 21, INVx3_ASAP7_75t_SL 21, BUFx4_ASAP7_75t_SL 17, INVx5_ASAP7_75t_SL 9, CKINVDCx6p67_ASAP7_75t_SL 8, CKINVDCx5p33_ASAP7_75t_R 6, INVx3_ASAP7_75t_R 2, CKINVDCx8_ASAP7_75t_SL 1, INVx6_ASAP7_75t_SL 1 (176 of 274 SLVT)
     - runs/clock_cells.tcl on the database of the stage reached
   * - clock gates on clk by master
     - ICGx5_ASAP7_75t_R 24, ICGx1_ASAP7_75t_R 8 (0 of 32 SLVT)
     - ICGx8DC_ASAP7_75t_SL 24, ICGx5_ASAP7_75t_SL 8 (32 of 32 SLVT)
     - ICGx1_ASAP7_75t_R 153 (0 of 153 SLVT)
     - ICGx1_ASAP7_75t_SL 153 (153 of 153 SLVT)
     - runs/clock_cells.tcl on the database of the stage reached
   * - sinks of clk by master
     - SDFHx1_ASAP7_75t_R 5,645, DLLx1_ASAP7_75t_R 123, fakeram_256x64 2
     - SDFHx1_ASAP7_75t_R 5,645, DLLx1_ASAP7_75t_R 48, fakeram_256x64 2
     - SDFHx1_ASAP7_75t_R 4,217, DLLx1_ASAP7_75t_R 16, fakeregfile_128x64 6, zls_part 4, DFFASRHQNx1_ASAP7_75t_R 1
     - SDFHx1_ASAP7_75t_R 4,217, DLLx1_ASAP7_75t_R 16, fakeregfile_128x64 6, zls_part 4, DFFASRHQNx1_ASAP7_75t_R 1
     - runs/clock_cells.tcl on the database of the stage reached
   * - cells of other clocks
     - n/a
     - n/a
     - pclk: 240 cells, BUFx8_ASAP7_75t_R 126, ICGx1_ASAP7_75t_R 40, BUFx16f_ASAP7_75t_R 33, INVx3_ASAP7_75t_SL 25, BUFx4_ASAP7_75t_R 8, INVx5_ASAP7_75t_R 2, BUFx10_ASAP7_75t_SL 1, BUFx12f_ASAP7_75t_SL 1, CKINVDCx5p33_ASAP7_75t_R 1, INVx2_ASAP7_75t_R 1, INVx4_ASAP7_75t_R 1, INVx5_ASAP7_75t_SL 1
     - pclk: 365 cells, BUFx8_ASAP7_75t_SL 279, ICGx1_ASAP7_75t_R 40, INVx3_ASAP7_75t_SL 30, BUFx4_ASAP7_75t_SL 8, INVx4_ASAP7_75t_R 3, INVx5_ASAP7_75t_SL 2, CKINVDCx5p33_ASAP7_75t_R 1, CKINVDCx6p67_ASAP7_75t_SL 1, INVx3_ASAP7_75t_R 1
     - runs/clock_cells.tcl on the database of the stage reached
   * - OpenSTA report_power groups at TT (mW). Its Clock group counts only cells without an output pin (taps, fill and decaps, no power here), because sign-off's session defines no clock, so the clock tree is counted in Combinational. An estimate, the memories by their typical-only Liberty and the partitions at the top by a view without power
     - Clock 0.000, Sequential 1.489, Combinational 2.911, Macro 5.137, Total 9.537
     - Clock 0.000, Sequential 1.494, Combinational 3.321, Macro 5.137, Total 9.952
     - Clock 0.000, Sequential 1.169, Combinational 2.980, Macro 15.000, Total 19.150
     - Clock 0.000, Sequential 1.176, Combinational 3.732, Macro 15.001, Total 19.910
     - runs/clock_power.tcl in sign-off's power session (signoff/\*/power, activity)
   * - clock-tree power at TT, the cells traced from each clock port, in the same session (mW)
     - clk tree 0.763 (678 cells); sign-off's clock_power_mw 0.763
     - clk tree 1.355 (604 cells); sign-off's clock_power_mw 1.355
     - clk tree 1.420 (1185 cells), pclk tree 0.027 (240 cells); sign-off's clock_power_mw 1.447
     - pclk tree 0.046 (365 cells), clk tree 2.114 (1390 cells); sign-off's clock_power_mw 2.161
     - runs/clock_power.tcl in sign-off's power session (signoff/\*/power, activity)
   * - sign-off's power_mw at TT (mW), which adds power.macro_mw for each memory to OpenSTA's total, and at the top each partition's own power_mw
     - 15.54
     - 15.95
     - 87.30
     - 89.72
     - signoff/\*/report.json
   * - worst setup at SS, sign-off, both modes (ps)
     - +15.54
     - +3.08
     - +13.59
     - +35.24
     - signoff/\*/report.json
   * - worst hold at FF, sign-off, both modes (ps)
     - +3.96
     - +2.07
     - +1.76
     - +9.00
     - signoff/\*/report.json
   * - worst hold at SS, sign-off, both modes (ps)
     - +17.27
     - +28.93
     - +25.36
     - +40.47
     - signoff/\*/report.json
   * - flat across both levels: setup at SS (ps)
     - n/a
     - n/a
     - +26.8
     - +20.4
     - timing/flat/{func,shift}-{slow,fast}.log
   * - flat across both levels: hold at FF (ps)
     - n/a
     - n/a
     - +1.8
     - +7.5
     - timing/flat/{func,shift}-{slow,fast}.log
   * - flat across both levels: hold at SS (ps)
     - n/a
     - n/a
     - +17.3
     - +40.0
     - timing/flat/{func,shift}-{slow,fast}.log
   * - hops between levels: setup at SS (ps)
     - n/a
     - n/a
     - +109.7 (u_part1 > top)
     - +288.8 (u_part1 > top)
     - timing/flat/{func,shift}-{slow,fast}.log
   * - hops between levels: hold at FF (ps)
     - n/a
     - n/a
     - +19.4 (top > u_part2)
     - +37.8 (top > u_part2)
     - timing/flat/{func,shift}-{slow,fast}.log
   * - hops between levels: hold at SS (ps)
     - n/a
     - n/a
     - +68.4 (top > u_part2)
     - +106.8 (u_part2 > top)
     - timing/flat/{func,shift}-{slow,fast}.log
   * - flow's own worst setup / hold at global route (ps)
     - +0.2 / +10.0
     - +0.4 / +8.8
     - +21.8 / +14.1
     - +20.1 / +14.2
     - flow/logs/asap7/\*/base/5_1_grt.json

From the built commit to the tag
--------------------------------

The tag ``v1.1`` sits on the commit that adds this record. ``git diff --stat 7a207cc v1.1``:

.. code-block:: text

    README.md             |  59 ++++---
    doc/design_review.rst |  20 ++-
    doc/handoff_files.rst |  92 +++++-----
    doc/integration.rst   | 121 +++++++------
    doc/plan.rst          |  28 +--
    doc/release.rst       | 165 +++++++++++++++++
    runs/clock_figures.py |  49 ++++--
    runs/index.rst        |  13 ++
    runs/odb_contents.py  |  20 ++-
    runs/release_1_1.rst  | 772 ++++++++++++++++++++++++++++++++++++++++++++++++++++++++++++++++++++++++++++++++
    runs/stage_times.py   |  71 ++++++++
    tb/pending            |   2 +-
    12 files changed, 1243 insertions(+), 169 deletions(-)

Documents, the run index and records, three scripts of the run records in ``runs/`` (``runs/clock_figures.py``
now prints several builds side by side, ``runs/stage_times.py`` writes the stage times above and
``runs/odb_contents.py`` lists more of a database for the trace above), the hand-off list of the integration
notes, the reason of the row ``port_timing`` in ``tb/pending`` (its key unchanged) and the README. Neither the
build nor sign-off reads any of them but ``tb/pending``, and ``runs/signoff.csv`` stays as run record_1_1 wrote
it.

After the tag
-------------

``make ci`` (``.ci/run``) passed 7 of 7 on ``v1.1`` from a fresh clone with an empty build folder and an empty
HOME, on 7 cores (09:46 to 09:56 UTC), and 7 of 7 on main's head after the tag, 3d4f684, in the same way beside
it (to 09:58). The tag ``v1.0`` was not in this checkout's clone and was set again, annotated, on 9ede73c, the
commit whose ``git diff --stat cea6bce`` is the one that ``runs/release_1_0.rst`` gives for ``v1.0`` (13 files
changed, 1150 insertions, 167 deletions).

``make ci`` also passed 7 of 7 on ``v1.0`` in the same way (10:00 to 10:10 UTC), so the tag still names a
release whose checks pass with today's tools and lock. Release 1.0 was not built again.

Not done
--------

- What the 48 bytes of the top's global-route database hold was not read: the per-pin lists of access points are
  not exposed to OpenROAD's Python interface (design review, DR55).
- The repeat was shown at 8 threads only, as for release 1.0.
- ``make port-timing`` fails here as in run record_1_1. Its cause was traced on copies of run record_1_1's files,
  which are the same files as this run's (run port_trace_1, after the tag). The fix changes scripts that ``make
  signoff`` runs, so it was not part of this build.
- The top's timing views are not compared with flat timing, as in release 1.0.
