Release 1.1, the recorded build stage by stage (run record_1_1)
===============================================================

- Build folder: one build of both levels in the main checkout, stage by stage, at 8 threads for every flow
  stage (``ZLS_CORES``), on a machine of 15 cores and 47 GB that the trials of the top's tree shared at 4
  threads until 02:12 UTC.
- Partition: ``make part-final`` from synthesis at commit 28f5112 (run part_tree_9, 00:35 to 01:17 UTC on
  2026-12-27), then ``make part-eco part-views`` at commit 4725d8b (to 01:26).
- Top: ``make top-grt`` from synthesis at commit ae181ef on the partition's routed views (01:27), its clock tree
  and global route again at commit dedb47d (02:20 to 02:48), then ``make top-final`` (02:49 to 04:21),
  ``make top-eco`` and ``make handoff`` (to 04:27).
- Record: ``signoff run signoff/zls_part.toml --record -j 4`` (01:27 to 01:47) and ``signoff run
  signoff/zls_top.toml --record -j 8`` (04:27 to 04:48), each in its level's default folder.

No file that a stage reads changed after that stage ran. From 28f5112 to the commit that holds this record, the
files that the flow reads and that changed are the top's clock-tree and global-route scripts and settings
(``flow/cts_*_top.tcl``, ``flow/cts_branches_top.tcl``, ``flow/clock_*.tcl``, ``flow/grt_post_top.tcl``,
``flow/zls_top.mk``, its clock-tree settings only), which the top's clock tree and later stages read at
dedb47d, and ``flow/eco_part.tcl``, which the partition's ECO read at 4725d8b. The other changes are the
project's own scripts (``mk/timing.mk``, ``scripts/clock_skew.tcl``, ``tb/scan/scan_cells.v``), documents and
records.

Wall time of each stage
-----------------------

The ``Elapsed time`` of each stage's log, minutes and seconds (``runs/build_digest.py`` gives the files' sums
below).

.. list-table::
   :header-rows: 1

   * - stage
     - zls_part
     - zls_top
   * - synthesis
     - 0:42
     - 0:39
   * - floorplan and power grid
     - 0:53
     - 0:54
   * - placement
     - 3:17
     - 3:46
   * - clock tree
     - 1:38
     - 3:25
   * - global route
     - 4:00
     - 21:57
   * - detailed route
     - 33:52
     - 89:50
   * - fill, final report and GDS
     - 2:16
     - 2:19

The top's clock-tree stage took 3 min 25 s, against 23 min 34 s in release 1.0, whose matching ran up to six
incremental global routes. Its detailed route ended with 6 markers after the 7th pass and 0 after the 8th.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS zls_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS zls_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` was not applicable in these runs, since they wrote the figures that it compares: 13 for the partition
and 15 for the top, now ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - zls_part, release 1.0
     - zls_part
     - zls_top, release 1.0
     - zls_top
   * - setup at SS (ps)
     - +15.5
     - +3.1
     - +13.6
     - +35.2
   * - hold at FF (ps)
     - +3.96
     - +2.07
     - +1.76
     - +9.0
   * - cell area (um2)
     - 3,890.7
     - 3,859.4
     - 3,924.7
     - 3,997.7
   * - wire length (um)
     - 171,614
     - 169,380
     - 218,121
     - 233,630
   * - power at TT (mW)
     - 15.54
     - 15.95
     - 87.30
     - 89.72
   * - clock latency / skew / port skew at SS (ps)
     - 310.8 / 116.4 / 41.8
     - 179.3 / 50.1 / 22.5
     - 510.3 / 77.7 / 41.8
     - 383.4 / 80.0 / 29.9
   * - clock-pin slew at TT (ps)
     - 47.1
     - 33.7
     - 46.6
     - 29.4
   * - static IR drop
     - 0.15%
     - 0.15%
     - 1.93%
     - 1.94%

The two lower slacks of the partition are named with their paths and causes in run part_tree_6. The top's
wire grew by 7%, with its leaves halved and the center's trees rebuilt.

The project's own steps
-----------------------

Each step of ``scripts/signoff.sh`` but the two sign-off runs, which the record runs above stand for, was run by
hand on this build with the same command, its log in ``build/signoff_logs``:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``make xcheck``
     - PASS at both levels
   * - ``make scan-shift-part scan-shift-top``
     - PASS: 4 chains and 5,645 flops in the partition, 18 chains and 27,762 flops through the top
   * - ``make flat-timing``
     - PASS: setup +20.4 ps at SS, hold +7.5 ps at FF, hops +288.8 ps setup and +37.8 ps hold at FF
   * - ``make clock-skew``
     - PASS at both levels and all three corners
   * - ``make port-timing``
     - FAIL: views more optimistic than flat in hold at FF on the 16 partition scan inputs, by up to 1.15 ps
       (``u_part2/scan_in[0]``, 196.43 ps on the views, 195.28 ps flat); the row ``port_timing`` of
       ``tb/pending``
   * - ``make scan-shift-test timing-scripts-test``
     - PASS: each timing script and the scan shift rejected its bad inputs
   * - ``make count-cells`` on both ECO databases
     - PASS: partition 23,877 cells, 2.6% SLVT; top 27,283 cells, 5.9% SLVT
   * - ``scripts/ir_split.py``
     - PASS: partition 0.15% of its 0.5%, top 1.94% of its 2.5%, together 2.09% of 3.0%

``make clock-skew`` at SS on the flat routed top::

   insertion  top        4234 registers, from the clk pin: min 353.5, mean 383.3, max 418.4 ps
   insertion  u_part0    5405 registers, from the clk pin: min 372.3, mean 394.8, max 422.3 ps
   insertion  u_part3    5405 registers, from the clk pin: min 354.2, mean 376.7, max 404.2 ps
   PASS insertion delay of zls_top: mean 389.4 ps (min 353.5, max 424.4) over 26430 registers, plan at most 450 ps at slow
   PASS port registers of top: 503 from -29.8 to +28.8 ps off the mean of 383.3 ps, worst u_rob.export_word[110]$_DFF_P_, limit 30 ps

and at FF::

   PASS partition clock pins within 15.6 ps (u_part0 162.7, u_part1 154.8, u_part2 152.4, u_part3 147.1), plan at most 20 ps at fast

At global route the same top had read its registers at 416.1 ps on average at SS, 26.7 ps later than routed, and
its partition clock pins within 7.8 ps at FF, 7.8 ps closer than routed, as run tree_measure found on release
1.0's databases. The top's worst setup path at SS is now inside the top (``u_rob.head[0]`` to
``u_rob.head_position[3]``, +35.2 ps), no longer the half-cycle hop from a partition's ``scan_out`` to its
lockup latch, which release 1.0 signed off at +13.6 ps.

Clock figures
-------------

``python3 runs/clock_figures.py BUILD record_1_1`` on this build (release 1.0's are in run part_tree_6):

.. list-table:: Clock figures of run record_1_1
   :header-rows: 1

   * - figure
     - zls_part
     - zls_top
     - source
   * - stage reached
     - ECO (flow/results/asap7/zls_part/eco/6_final.odb), sign-off PASS
     - ECO (flow/results/asap7/zls_top/eco/6_final.odb), sign-off PASS
     - flow/results, signoff/\*/report.json
   * - insertion delay at SS from the level's clk pin, mean / latest register (ps)
     - 179.2 / 206.9 over 5,693 registers
     - 389.4 / 424.4 over 26,430 registers
     - timing/skew/part-slow.log, top-slow.log (flat)
   * - top's own registers at SS, mean / latest (ps)
     - n/a
     - 383.3 / 418.4 over 4,234 registers
     - timing/skew/top-slow.log
   * - partition registers at SS from the top's clk pin, mean / latest (ps)
     - n/a
     - u_part0 394.8 / 422.3; u_part1 396.7 / 424.4; u_part2 393.5 / 421.2; u_part3 376.7 / 404.2
     - timing/skew/top-slow.log
   * - partition registers at SS from the copy's own clk pin, mean / latest (ps)
     - n/a
     - u_part0 173.1 / 200.6; u_part1 172.5 / 200.2; u_part2 172.4 / 200.1; u_part3 172.9 / 200.4
     - timing/skew/top-slow.log
   * - skew at SS, latest minus earliest register (ps)
     - 50.1 (206.9 - 156.8)
     - 64.9 top's own registers, 70.9 all registers
     - timing/skew/part-slow.log, top-slow.log
   * - sign-off's clock_skew_ns / port_skew_ns (ps)
     - 50.1 / 22.5
     - 80.0 / 29.9
     - signoff/\*/report.json
   * - port registers off their level's mean at SS, earliest / latest (ps)
     - -22.4 / +22.1 over 1,183, worst port_data[98]$_DFF_P\_
     - -29.8 / +28.8 over 503, worst u_rob.export_word[110]$_DFF_P\_
     - timing/skew/part-slow.log, top-slow.log
   * - port registers of the partition copies in the flat top at SS, earliest / latest (ps)
     - n/a
     - u_part0 -22.5 / +21.9; u_part1 -22.4 / +22.1; u_part2 -22.4 / +22.1; u_part3 -22.5 / +21.9
     - timing/skew/top-slow.log
   * - partition clock pins at FF, spread (ps)
     - n/a
     - 15.6 (u_part0 162.7, u_part1 154.8, u_part2 152.4, u_part3 147.1)
     - timing/skew/top-fast.log
   * - partition clock pins at SS, spread (ps)
     - n/a
     - 20.4 (u_part0 221.7, u_part1 224.2, u_part2 221.1, u_part3 203.8)
     - timing/skew/top-slow.log
   * - slowest register clock pin at TT, slew (ps); sign-off's clock_slew_ps (at the top, its own registers)
     - 33.7 at u_issue.u_queue/read_pointer[3]$_SDFFE_PN0P\_/CLK; sign-off 33.7
     - 33.7 at u_part0/u_issue.u_queue/read_pointer[3]$_SDFFE_PN0P\_/CLK; sign-off 29.4
     - timing/skew/\*-typical.log, signoff/\*/report.json
   * - macro clock pins at TT, slew (ps)
     - u_pipeline/u_store/u_row0/clk 22.9, u_pipeline/u_store/u_row1/clk 22.8
     - u_rob.u_payload.u_payload0/wclk 24.9, u_rob.u_payload.u_payload2/wclk 24.8, u_rob.u_payload.u_payload1/wclk 23.4, u_rob.u_payload.u_payload0/rclk 23.1, u_rob.u_payload.u_payload2/rclk 23.1, u_rob.u_payload.u_payload1/rclk 23.0
     - timing/skew/part-typical.log, top-typical.log (the top's own macros)
   * - clock buffers and inverters on clk by master, pads and dummy loads left out
     - BUFx16f_ASAP7_75t_SL 517, BUFx8_ASAP7_75t_SL 2 (519 of 519 SLVT)
     - BUFx8_ASAP7_75t_SL 591, BUFx12_ASAP7_75t_SL 272, BUFx16f_ASAP7_75t_SL 29, BUFx4_ASAP7_75t_SL 1 (893 of 893 SLVT)
     - runs/clock_cells.tcl on the database of the stage reached
   * - pads (delay buffers named \*_pad\_\*) on clk by master
     - BUFx2_ASAP7_75t_SL 53 (53 of 53 SLVT)
     - BUFx2_ASAP7_75t_SL 42, BUFx4_ASAP7_75t_SL 28 (70 of 70 SLVT)
     - runs/clock_cells.tcl on the database of the stage reached
   * - dummy loads on clk by master (the tree builder's clkload cells, no fanout)
     - none
     - BUFx8_ASAP7_75t_SL 119, INVx5_ASAP7_75t_R 39, INVx4_ASAP7_75t_R 30, INVx2_ASAP7_75t_R 21, INVx3_ASAP7_75t_SL 21, BUFx4_ASAP7_75t_SL 17, INVx5_ASAP7_75t_SL 9, CKINVDCx6p67_ASAP7_75t_SL 8, CKINVDCx5p33_ASAP7_75t_R 6, INVx3_ASAP7_75t_R 2, CKINVDCx8_ASAP7_75t_SL 1, INVx6_ASAP7_75t_SL 1 (176 of 274 SLVT)
     - runs/clock_cells.tcl on the database of the stage reached
   * - clock gates on clk by master
     - ICGx8DC_ASAP7_75t_SL 24, ICGx5_ASAP7_75t_SL 8 (32 of 32 SLVT)
     - ICGx1_ASAP7_75t_SL 153 (153 of 153 SLVT)
     - runs/clock_cells.tcl on the database of the stage reached
   * - sinks of clk by master
     - SDFHx1_ASAP7_75t_R 5,645, DLLx1_ASAP7_75t_R 48, fakeram_256x64 2
     - SDFHx1_ASAP7_75t_R 4,217, DLLx1_ASAP7_75t_R 16, fakeregfile_128x64 6, zls_part 4, DFFASRHQNx1_ASAP7_75t_R 1
     - runs/clock_cells.tcl on the database of the stage reached
   * - cells of other clocks
     - n/a
     - pclk: 365 cells, BUFx8_ASAP7_75t_SL 279, ICGx1_ASAP7_75t_R 40, INVx3_ASAP7_75t_SL 30, BUFx4_ASAP7_75t_SL 8, INVx4_ASAP7_75t_R 3, INVx5_ASAP7_75t_SL 2, CKINVDCx5p33_ASAP7_75t_R 1, CKINVDCx6p67_ASAP7_75t_SL 1, INVx3_ASAP7_75t_R 1
     - runs/clock_cells.tcl on the database of the stage reached
   * - OpenSTA report_power groups at TT (mW). Its Clock group counts only cells without an output pin (taps, fill and decaps, no power here), because sign-off's session defines no clock, so the clock tree is counted in Combinational. An estimate, the memories by their typical-only Liberty and the partitions at the top by a view without power
     - Clock 0.000, Sequential 1.494, Combinational 3.321, Macro 5.137, Total 9.952
     - Clock 0.000, Sequential 1.176, Combinational 3.732, Macro 15.001, Total 19.910
     - runs/clock_power.tcl in sign-off's power session (signoff/\*/power, activity)
   * - clock-tree power at TT, the cells traced from each clock port, in the same session (mW)
     - clk tree 1.355 (604 cells); sign-off's clock_power_mw 1.355
     - pclk tree 0.046 (365 cells), clk tree 2.114 (1390 cells); sign-off's clock_power_mw 2.161
     - runs/clock_power.tcl in sign-off's power session (signoff/\*/power, activity)
   * - sign-off's power_mw at TT (mW), which adds power.macro_mw for each memory to OpenSTA's total, and at the top each partition's own power_mw
     - 15.95
     - 89.72
     - signoff/\*/report.json
   * - worst setup at SS, sign-off, both modes (ps)
     - +3.08
     - +35.24
     - signoff/\*/report.json
   * - worst hold at FF, sign-off, both modes (ps)
     - +2.07
     - +9.00
     - signoff/\*/report.json
   * - worst hold at SS, sign-off, both modes (ps)
     - +28.93
     - +40.47
     - signoff/\*/report.json
   * - flat across both levels: setup at SS (ps)
     - n/a
     - +20.4
     - timing/flat/{func,shift}-{slow,fast}.log
   * - flat across both levels: hold at FF (ps)
     - n/a
     - +7.5
     - timing/flat/{func,shift}-{slow,fast}.log
   * - flat across both levels: hold at SS (ps)
     - n/a
     - +40.0
     - timing/flat/{func,shift}-{slow,fast}.log
   * - hops between levels: setup at SS (ps)
     - n/a
     - +288.8 (u_part1 > top)
     - timing/flat/{func,shift}-{slow,fast}.log
   * - hops between levels: hold at FF (ps)
     - n/a
     - +37.8 (top > u_part2)
     - timing/flat/{func,shift}-{slow,fast}.log
   * - hops between levels: hold at SS (ps)
     - n/a
     - +106.8 (u_part2 > top)
     - timing/flat/{func,shift}-{slow,fast}.log
   * - flow's own worst setup / hold at global route (ps)
     - +0.4 / +8.8
     - +20.1 / +14.2
     - flow/logs/asap7/\*/base/5_1_grt.json

Stage sums
----------

``runs/build_digest.py`` on this build (GDS with their time records set to zero, SPEF without its date); the
top's ECO changed no cell, so its ECO files are the routed ones.

.. code-block:: text

   zls_part	base/1_2_yosys.v	4997bdc59d1ce39acb2d421e2aef351e
   zls_part	base/1_synth.odb	797d8019740c01a0ea8b514a6d85b576
   zls_part	base/2_1_floorplan.odb	27d45da77d5a6811abc348875c7b629b
   zls_part	base/2_2_floorplan_macro.odb	38dc9ab2bddad24d3bc4e0952c701045
   zls_part	base/2_3_floorplan_tapcell.odb	fc55101f4d53ca74b3852a898df07a6b
   zls_part	base/2_4_floorplan_pdn.odb	d274663aaa77b82b6160996a6e61ac80
   zls_part	base/3_1_place_gp_skip_io.odb	d274663aaa77b82b6160996a6e61ac80
   zls_part	base/3_2_place_iop.odb	d274663aaa77b82b6160996a6e61ac80
   zls_part	base/3_3_place_gp.odb	7d2d47cefe4aa155df5131650497a718
   zls_part	base/3_4_place_resized.odb	3fe173ef28a802f0b0be5a121d93f014
   zls_part	base/3_5_place_dp.odb	081640a9058569484bfb8adb5f4a1a60
   zls_part	base/4_1_cts.odb	c4fe483d95782a282f993ea19f7f035a
   zls_part	base/5_1_grt.odb	d9113ed786350f68c8a2a9ec6ad766b9
   zls_part	base/5_2_route.odb	247a56a8e942ba84cc399023fe65387f
   zls_part	base/5_3_fillcell.odb	4aa6cdbd885ea5a596183684e77e61a8
   zls_part	base/6_1_fill.odb	4aa6cdbd885ea5a596183684e77e61a8
   zls_part	base/6_final.odb	159ea4a55c845410a749960d8323ece1
   zls_part	base/6_final.def	4023706888d046aece086b912e56ebc0
   zls_part	base/6_final.spef	d339a859772f0b417c76ac49af4c83dd
   zls_part	base/6_final.v	6970722ea6f312a0ce84cc72ad3ca50e
   zls_part	base/6_final.gds	d437855e2f908a67d60c295a55b00637
   zls_part	base/views/zls_part_slow.lib	ec7499f6f553ea8ad4790b775de2d882
   zls_part	base/views/zls_part_fast.lib	de5573b96da78051e127e6399db8ae60
   zls_part	base/views/zls_part_typical.lib	0dca061bed10b4b9bac5cd6150c24a1d
   zls_part	base/views/zls_part.lef	07446fbe4bf3fd91a4d09ab6d8b96309
   zls_part	eco/swaps.tsv	b0f44a7bd04bf98938055d52ad6ddfcf
   zls_part	eco/6_final.odb	e0b864ac125436822140ff04452be660
   zls_part	eco/6_final.def	172c30aa294e82b702ce226027af24a7
   zls_part	eco/6_final.gds	c2e6fc49f20e486fa402070fe7adebbd
   zls_top	base/1_2_yosys.v	d9339daf2d8f1ffadc1eda508f1d9d26
   zls_top	base/1_synth.odb	21ece12872bbab7836cf001b9894a0d9
   zls_top	base/2_1_floorplan.odb	2cc88064e8c1fa83790aaea040c1c89a
   zls_top	base/2_2_floorplan_macro.odb	1940900734d101acce319dcf229a00d1
   zls_top	base/2_3_floorplan_tapcell.odb	cce8900481c812c02d49ff238e4b77e3
   zls_top	base/2_4_floorplan_pdn.odb	b40ea6978a74602c73aacb10616aaee5
   zls_top	base/3_1_place_gp_skip_io.odb	5ce872d91da78655589c7e3ccf28828f
   zls_top	base/3_2_place_iop.odb	5ce872d91da78655589c7e3ccf28828f
   zls_top	base/3_3_place_gp.odb	12154a2ee7334e692076fd3a6591392b
   zls_top	base/3_4_place_resized.odb	cf7b892c1fd289b57b43f0b018f1c643
   zls_top	base/3_5_place_dp.odb	8947f4e8d9981ba87d3c0d3d7bc1da1e
   zls_top	base/4_1_cts.odb	fd8972a008bdce3c992a9a5ee005aab7
   zls_top	base/5_1_grt.odb	50eed99e0f78334d9884c324571e7615
   zls_top	base/5_2_route.odb	464f6756a2c20a41a8ea084b0c85cb95
   zls_top	base/5_3_fillcell.odb	2ff323faeb597f34cb5046e9ea5b9af5
   zls_top	base/6_1_fill.odb	2ff323faeb597f34cb5046e9ea5b9af5
   zls_top	base/6_final.odb	cf3f5956f80e31fe70ff88c6d3d4578f
   zls_top	base/6_final.def	3e8695367279b0eae750bddc5590897b
   zls_top	base/6_final.spef	7864373d804b3e9d995e1c00cd50cb5d
   zls_top	base/6_final.v	7f84618b11aa1c9791c73d38c513d4b3
   zls_top	base/6_final.gds	9621e5241f65b6e4a38c0a900148e07c
   zls_top	eco/6_final.odb	cf3f5956f80e31fe70ff88c6d3d4578f
   zls_top	eco/6_final.def	3e8695367279b0eae750bddc5590897b
   zls_top	eco/6_final.spef	7864373d804b3e9d995e1c00cd50cb5d
   zls_top	eco/6_final.gds	9621e5241f65b6e4a38c0a900148e07c

Not done
--------

The clean build of the commit that holds this record, which must pass ``record`` against it unchanged, and with
it ``signoff run --release``, ``scripts/signoff.sh`` as one command, the hand-off manifest and the comparison of
both builds stage by stage, are the release's, and were not run here. The trace of the third sum of release 1.0's
``5_1_grt.odb`` found in another folder was not made: that build is not on this machine, and the next clean build
will give the comparison afresh.
