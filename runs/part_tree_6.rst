Partition clock tree in SLVT to the plan (runs part_tree_6 to part_tree_9)
===========================================================================

Release 1.0's partition reached its registers 310.8 ps after its clock pin at SS on average (264.1 to 365.4 ps),
against the plan's 200 ps, and its store macros' clock pins read up to 103.9 ps of slew at TT
(``make clock-skew`` in run release_1_0). Four runs rebuilt the tree at the clock-tree stage, each judged at
global route with ``make clock-skew`` on its own ``5_1_grt.odb`` and the flow's global routes (the trial measure
of run tree_measure), all at 8 threads from the same placed database, made with the new functional budget of ``scan_out`` (250 ps
inside the partition, design review CK4). Run part_tree_9 is the build of the committed scripts from synthesis to
GDS. Its synthesis gave release 1.0's ``1_synth.odb``, and its first round of matching read the same branch means as
part_tree_8's (145.4 to 199.3 ps), so its placement is taken to be the trials'; their placed databases were not
kept to compare.

Release 1.0
-----------

The figures that this job moves, for both levels of run release_1_0, as ``runs/clock_figures.py`` prints them
(``python3 runs/clock_figures.py BUILD release_1_0`` on that run's build folder):

.. list-table:: Clock figures of run release_1_0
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
     - 310.8 / 365.4 over 5,768 registers
     - 537.2 / 608.8 over 26,730 registers
     - timing/skew/part-slow.log, top-slow.log (flat)
   * - top's own registers at SS, mean / latest (ps)
     - n/a
     - 510.1 / 546.2 over 4,234 registers
     - timing/skew/top-slow.log
   * - partition registers at SS from the top's clk pin, mean / latest (ps)
     - n/a
     - u_part0 551.8 / 606.6; u_part1 532.5 / 587.0; u_part2 554.2 / 608.8; u_part3 530.4 / 585.2
     - timing/skew/top-slow.log
   * - partition registers at SS from the copy's own clk pin, mean / latest (ps)
     - n/a
     - u_part0 307.5 / 362.2; u_part1 307.5 / 362.1; u_part2 307.3 / 361.8; u_part3 306.4 / 361.2
     - timing/skew/top-slow.log
   * - skew at SS, latest minus earliest register (ps)
     - 101.3 (365.4 - 264.1)
     - 77.7 top's own registers, 140.3 all registers
     - timing/skew/part-slow.log, top-slow.log
   * - sign-off's clock_skew_ns / port_skew_ns (ps)
     - 116.4 / 41.8
     - 77.7 / 41.8
     - signoff/\*/report.json
   * - port registers off their level's mean at SS, earliest / latest (ps)
     - -12.1 / +41.8 over 1,183, worst dispatch_out_data[144]$_DFF_P\_
     - -41.6 / +18.2 over 502, worst u_invalidate.inv_valid$_SDFF_PN0\_
     - timing/skew/part-slow.log, top-slow.log
   * - port registers of the partition copies in the flat top at SS, earliest / latest (ps)
     - n/a
     - u_part0 -12.0 / +34.9; u_part1 -12.1 / +41.8; u_part2 -12.1 / +41.8; u_part3 -12.0 / +34.9
     - timing/skew/top-slow.log
   * - partition clock pins at FF, spread (ps)
     - n/a
     - 23.9 (u_part0 182.1, u_part1 158.1, u_part2 167.3, u_part3 164.5)
     - timing/skew/top-fast.log
   * - partition clock pins at SS, spread (ps)
     - n/a
     - 22.9 (u_part0 244.3, u_part1 224.9, u_part2 246.9, u_part3 224.0)
     - timing/skew/top-slow.log
   * - slowest register clock pin at TT, slew (ps); sign-off's clock_slew_ps (at the top, its own registers)
     - 47.1 at port_data[259]$_DFF_P\_/CLK; sign-off 47.1
     - 47.1 at u_part0/port_data[259]$_DFF_P\_/CLK; sign-off 46.6
     - timing/skew/\*-typical.log, signoff/\*/report.json
   * - macro clock pins at TT, slew (ps)
     - u_pipeline/u_store/u_row0/clk 103.9, u_pipeline/u_store/u_row1/clk 94.5
     - u_rob.u_payload.u_payload0/wclk 30.2, u_rob.u_payload.u_payload0/rclk 29.7, u_rob.u_payload.u_payload2/wclk 29.7, u_rob.u_payload.u_payload1/wclk 29.5, u_rob.u_payload.u_payload2/rclk 29.2, u_rob.u_payload.u_payload1/rclk 29.1
     - timing/skew/part-typical.log, top-typical.log (the top's own macros)
   * - clock buffers and inverters on clk by master, pads and dummy loads left out
     - BUFx8_ASAP7_75t_R 366, BUFx12_ASAP7_75t_R 78, BUFx8_ASAP7_75t_SL 10 (10 of 454 SLVT)
     - BUFx8_ASAP7_75t_R 592, BUFx12_ASAP7_75t_R 167, BUFx16f_ASAP7_75t_SL 15, BUFx16f_ASAP7_75t_R 2 (15 of 776 SLVT)
     - runs/clock_cells.tcl on the database of the stage reached
   * - pads (delay buffers named \*_pad\_\*) on clk by master
     - BUFx2_ASAP7_75t_R 76 (0 of 76 SLVT)
     - BUFx2_ASAP7_75t_R 7 (0 of 7 SLVT)
     - runs/clock_cells.tcl on the database of the stage reached
   * - dummy loads on clk by master (the tree builder's clkload cells, no fanout)
     - BUFx8_ASAP7_75t_R 36, BUFx4_ASAP7_75t_R 16, INVx2_ASAP7_75t_R 15, INVx3_ASAP7_75t_SL 14, CKINVDCx8_ASAP7_75t_SL 13, INVx4_ASAP7_75t_R 7, INVx4_ASAP7_75t_SL 6, CKINVDCx6p67_ASAP7_75t_R 4, CKINVDCx5p33_ASAP7_75t_R 2, INVx5_ASAP7_75t_R 2, INVx5_ASAP7_75t_SL 1 (34 of 116 SLVT)
     - BUFx8_ASAP7_75t_R 96, INVx5_ASAP7_75t_R 30, INVx3_ASAP7_75t_SL 23, INVx5_ASAP7_75t_SL 19, INVx4_ASAP7_75t_R 17, BUFx4_ASAP7_75t_R 16, INVx2_ASAP7_75t_R 15, CKINVDCx5p33_ASAP7_75t_R 12, CKINVDCx6p67_ASAP7_75t_SL 10, CKINVDCx8_ASAP7_75t_R 3, CKINVDCx6p67_ASAP7_75t_R 2, INVx11_ASAP7_75t_SL 2, CKINVDCx12_ASAP7_75t_R 1, CKINVDCx12_ASAP7_75t_SL 1, INVx3_ASAP7_75t_R 1, INVx4_ASAP7_75t_SL 1 (56 of 249 SLVT)
     - runs/clock_cells.tcl on the database of the stage reached
   * - clock gates on clk by master
     - ICGx5_ASAP7_75t_R 24, ICGx1_ASAP7_75t_R 8 (0 of 32 SLVT)
     - ICGx1_ASAP7_75t_R 153 (0 of 153 SLVT)
     - runs/clock_cells.tcl on the database of the stage reached
   * - sinks of clk by master
     - SDFHx1_ASAP7_75t_R 5,645, DLLx1_ASAP7_75t_R 123, fakeram_256x64 2
     - SDFHx1_ASAP7_75t_R 4,217, DLLx1_ASAP7_75t_R 16, fakeregfile_128x64 6, zls_part 4, DFFASRHQNx1_ASAP7_75t_R 1
     - runs/clock_cells.tcl on the database of the stage reached
   * - cells of other clocks
     - n/a
     - pclk: 240 cells, BUFx8_ASAP7_75t_R 126, ICGx1_ASAP7_75t_R 40, BUFx16f_ASAP7_75t_R 33, INVx3_ASAP7_75t_SL 25, BUFx4_ASAP7_75t_R 8, INVx5_ASAP7_75t_R 2, BUFx10_ASAP7_75t_SL 1, BUFx12f_ASAP7_75t_SL 1, CKINVDCx5p33_ASAP7_75t_R 1, INVx2_ASAP7_75t_R 1, INVx4_ASAP7_75t_R 1, INVx5_ASAP7_75t_SL 1
     - runs/clock_cells.tcl on the database of the stage reached
   * - OpenSTA report_power groups at TT (mW). Its Clock group counts only cells without an output pin (taps, fill and decaps, no power here), because sign-off's session defines no clock, so the clock tree is counted in Combinational. An estimate, the memories by their typical-only Liberty and the partitions at the top by a view without power
     - Clock 0.000, Sequential 1.489, Combinational 2.911, Macro 5.137, Total 9.537
     - Clock 0.000, Sequential 1.169, Combinational 2.980, Macro 15.000, Total 19.150
     - runs/clock_power.tcl in sign-off's power session (signoff/\*/power, activity)
   * - clock-tree power at TT, the cells traced from each clock port, in the same session (mW)
     - clk tree 0.763 (678 cells); sign-off's clock_power_mw 0.763
     - clk tree 1.420 (1185 cells), pclk tree 0.027 (240 cells); sign-off's clock_power_mw 1.447
     - runs/clock_power.tcl in sign-off's power session (signoff/\*/power, activity)
   * - sign-off's power_mw at TT (mW), which adds power.macro_mw for each memory to OpenSTA's total, and at the top each partition's own power_mw
     - 15.54
     - 87.30
     - signoff/\*/report.json
   * - worst setup at SS, sign-off, both modes (ps)
     - +15.54
     - +13.59
     - signoff/\*/report.json
   * - worst hold at FF, sign-off, both modes (ps)
     - +3.96
     - +1.76
     - signoff/\*/report.json
   * - worst hold at SS, sign-off, both modes (ps)
     - +17.27
     - +25.36
     - signoff/\*/report.json
   * - flat across both levels: setup at SS (ps)
     - n/a
     - +26.8
     - timing/flat/{func,shift}-{slow,fast}.log
   * - flat across both levels: hold at FF (ps)
     - n/a
     - +1.8
     - timing/flat/{func,shift}-{slow,fast}.log
   * - flat across both levels: hold at SS (ps)
     - n/a
     - +17.3
     - timing/flat/{func,shift}-{slow,fast}.log
   * - hops between levels: setup at SS (ps)
     - n/a
     - +109.7 (u_part1 > top)
     - timing/flat/{func,shift}-{slow,fast}.log
   * - hops between levels: hold at FF (ps)
     - n/a
     - +19.4 (top > u_part2)
     - timing/flat/{func,shift}-{slow,fast}.log
   * - hops between levels: hold at SS (ps)
     - n/a
     - +68.4 (top > u_part2)
     - timing/flat/{func,shift}-{slow,fast}.log
   * - flow's own worst setup / hold at global route (ps)
     - +0.2 / +10.0
     - +21.8 / +14.1
     - flow/logs/asap7/\*/base/5_1_grt.json

Trials
------

Every buffer and gate of each trial is SLVT (``BUFx16f`` trunk and leaves, ``BUFx2`` pads, ``BUFx8`` macro
buffers, the gates swapped to ``ICGx8DC`` and ``ICGx5``). The tree builder's dummy loads, part RVT, stayed in
part_tree_6 and part_tree_7 and are removed from part_tree_8 on, since the levels that they balanced are gone. ``runs/tree_stages.tcl`` gives each level's stage delay.

**part_tree_6, release 1.0's structure in SLVT.** Quarter buffers, gates driving their leaves, the macros' buffers
beside the nearest free leaf with a repeater at each macro pin. A large gate's registers are spread over the
whole partition, so its net spanned the partition. On the global routes the queue entry's gate
``u_issue.u_queue/g_entry[9].u_gate.u_icg`` drove 82 fF, with 120 ps of slew at its output and 34.6 ps of wire
delay to the far leaf. The free registers' branch was about 100 ps early and got six pads, and the macros, two
stages below it, were clocked at 265 ps (rise, placement parasitics at the clock-tree stage) against a register
mean of 212 ps. The first round of matching also inflated its own target: a pad's input is 0.53 fF against
5.94 fF for an ``ICGx8DC`` clock pin, so padding gates sped up the quarter buffers, and every branch was padded
up to the 212.6 ps that the latest branch had read before any pad, 87 pads in all.

**part_tree_7, branch buffers and a trunk of the store macros.** Each gate now drives a branch buffer for each
group of up to six leaves by location. The macros hang on a trunk buffer fed from the root, each pin on a
``BUFx8`` beside the macro, and are matched like a branch. The gates went into four groups by location, and the
19 central gates (queue, stages, forwarding and port registers) landed on one trunk buffer with 113 fF of gate
clock pins, whose gates were the latest at 225.8 ps.

**part_tree_8, runs of at most six gates.** Each location group is cut into runs of at most six gates along its
longer side, seven trunk buffers in all. The matching then removed pads from branches that had overshot, which
made their trunk buffer slower for the other gates on it, and five pads went back and forth from round 2 to
round 7::

   Matching round 2: target 190.7 ps, branch means 178.2 to 207.6 ps, 5 pads added or removed
   Matching round 3: target 190.7 ps, branch means 175.2 to 214.1 ps, 5 pads added or removed

**part_tree_9, the committed scripts.** Pads are only added, against the latest branch without a pad, read
again after each round. The first build stopped in the repair after the tree, twice on the same inputs::

   [ERROR ORD-2018] Pin is not ITerm or BTerm or modITerm.
   Error: cts.tcl, 90 ORD-2018

A session of our own on the database written just before that repair ran it cleanly, so the fault was in the
flow's session. A backtrace (the stage run under gdb) put it in ``rsz::RepairDesign::repairDriver``, on a driver
whose pin no longer existed: the tree builder's repair of clock nets (``-repair_clock_nets``) had built the
resizer's list of drivers, and the buffers that the branch step removes stayed in it. The builder's repair is now
left off. It had changed nothing: part_tree_9's matching read the same branch means with and without it.

At global route
---------------

``make clock-skew`` at each corner on each trial's own ``5_1_grt.odb`` with the flow's global routes; arrivals
from the clock pin, mean (earliest to latest), ps. The flow's setup and hold slack and hold buffers are its own
figures at the end of that stage.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run tree_measure)
     - part_tree_6
     - part_tree_7
     - part_tree_8
     - part_tree_9
   * - insertion at SS
     - 338.4 (routed 310.8)
     - 202.5 (174.9 to 227.0)
     - 207.0 (188.0 to 237.9)
     - 186.6 (155.1 to 215.6)
     - 191.9 (169.5 to 219.4)
   * - insertion at TT / FF
     -
     - 156.8 / not run
     - 165.0 / 145.2
     - 147.8 / 128.4
     - 151.6 / 131.3
   * - port registers off the mean at SS
     -
     - -27.7 to +21.5
     - -19.0 to +29.6
     - -23.8 to +27.9
     - -22.4 to +22.2
   * - slowest register clock pin at TT
     -
     - 40.1
     - 40.4
     - 45.9
     - 45.9
   * - macro clock pins at TT
     -
     - 24.1
     - 23.9
     - 23.9
     - 23.9
   * - flow's setup / hold at global route
     - +0.2 / +10.0
     - -0.3 / +10.0
     - +0.0 / +10.0
     - +0.0 / +10.1
     - +0.4 / +8.8
   * - hold buffers at global route
     - 80
     - 227
     - 107
     - 124
     - 125
   * - clock cells by master (``runs/clock_cells.tcl``)
     - signed off: BUFx8 366, BUFx12 78, BUFx8 SLVT 10, BUFx2 76, ICGx5 24, ICGx1 8, 116 dummy loads
     - BUFx16f 444, BUFx8 40, BUFx2 87, ICGx8DC 24, ICGx5 8, 80 inverters (dummy loads)
     - BUFx16f 514, BUFx8 38, BUFx2 63, ICGx8DC 24, ICGx5 8, 80 inverters (dummy loads)
     - BUFx16f 517, BUFx8 2, BUFx2 45, ICGx8DC 24, ICGx5 8
     - BUFx16f 517, BUFx8 2, BUFx2 53, ICGx8DC 24, ICGx5 8

Stages of part_tree_9 at SS on its global routes (``runs/tree_stages.tcl``; cell delay, the wire into the cell,
late arrivals with the 5% derate)::

   level                       cells  cell (ps)  wire (ps)  slew (ps)   fanout
   root                            1       22.5        5.8       40.3      9.0
   free trunk buffer               1       21.6        0.4       17.5      2.0
   gate group buffer               7       30.1       34.0       24.5      4.6
   memory trunk buffer             1       22.0        0.4       18.3      2.0
   pad                            53       24.4        2.3       38.8      1.0
   clock gate                     32       23.4        1.3       35.9      2.6
   branch buffer                  69       26.3        4.8       43.8      5.5
   leaf buffer                   438       23.7        4.2       35.2     13.1
   memory pin repeater             2       37.4        4.2       42.9      1.0
   register clock pins          5647                   2.7

The largest single item is the root's wire to the seven gate-group buffers, 34 ps on the global routes: the root
stands beside the clock pin on the south edge, and the groups up to 85 um from it.

Routed (run part_tree_9)
------------------------

Run part_tree_9 is ``make part-final`` at 8 threads of commit 28f5112, from synthesis (``1_synth.odb`` with MD5
797d8019..., release 1.0's) to GDS in 42 minutes, then ``make part-eco part-views``. Detailed routing ended with
no violation. ``make clock-skew`` on its routed database and SPEF (6_final, before the ECO's ten swaps, none of
which is a clock cell):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run release_1_0)
     - part_tree_9 at global route
     - part_tree_9 routed
   * - insertion at SS, mean (earliest to latest)
     - 310.8 (264.1 to 365.4)
     - 191.9 (169.5 to 219.4)
     - 179.2 (156.8 to 206.9)
   * - insertion at TT / FF
     - 215.5 / 162.2
     - 151.6 / 131.3
     - 141.0 / 121.7
   * - port registers off the mean at SS
     - -12.1 to +41.8
     - -22.4 to +22.2
     - -22.4 to +22.1
   * - port registers off the mean at FF / TT
     - -8.2 to +24.6 / -9.7 to +30.8
     - -17.3 to +12.9 / -18.9 to +16.1
     - -13.6 to +13.1 / -15.1 to +16.2
   * - slowest register clock pin at TT
     - 47.1
     - 45.9
     - 33.7
   * - macro clock pins at TT
     - 103.9
     - 23.9
     - 22.9

Global route read the tree 12.7 ps late at SS (191.9 against 179.2 ps), in the same direction as on release
1.0's databases (run tree_measure), so a trial mean that meets the target at global route meets it routed.

Stages at SS on the routed parasitics (``runs/tree_stages.tcl``)::

   level                       cells  cell (ps)  wire (ps)  slew (ps)   fanout
   root                            1       22.0        5.5       37.8      9.0
   free trunk buffer               1       20.9        0.2       15.0      2.0
   gate group buffer               7       28.8       28.5       22.8      4.6
   memory trunk buffer             1       19.7        0.2       11.7      2.0
   pad                            53       23.8        1.7       37.1      1.0
   clock gate                     32       22.3        0.7       29.4      2.6
   branch buffer                  69       25.3        3.6       41.6      5.5
   leaf buffer                   438       23.4        3.6       34.5     13.1
   memory pin repeater             2       35.5        1.7       42.0      1.0
   register clock pins          5647                   2.2
   tree_stages: 5647 registers, late arrival mean 196.1 ps

An unpadded gated path is 166 ps late at SS (5.5 ps of wire to the root, then 22.0 + 28.5 + 28.8 + 0.7 + 22.3 +
3.6 + 25.3 + 3.6 + 23.4 + 2.2), and the pads add 30 ps to the mean, about 1.2 pads a register.

The ECO made ten threshold-voltage swaps of data cells (setup -9.9 ps before it in its three-corner session),
and no clock cell. Hold between registers at FF after the swaps was +7.5 ps in that session.

Sign-off
--------

``signoff run signoff/zls_part.toml --record -j 4`` on run part_tree_9's ECO database::

   SIGNOFF PASS zls_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=15.952 ... setup_slack_ns=0.00308 hold_slack_ns=0.002068 timed_endpoints=23870 ...

Two slacks ended lower than release 1.0's (+15.5 ps of setup at SS and +3.96 ps of hold at FF):

- Setup at SS +3.1 ps, from ``u_resolve/u_out.read_pointer`` to the output ``return_out_res_data[32]``, whose
  budget counts from the mean clock arrival. The resolve lane's read pointer fans out through a buffer of 27
  loads to every data bit. The ECO swaps threshold voltage until its own three-corner session reads 6 ps of
  margin (7.4 ps there on this path), and sign-off's one-corner session reads port paths against another
  reference register, 4.3 ps less here. Release 1.0's worst path was of the same kind, on the invalidation
  lane's output.
- Hold at FF +2.07 ps, from the input ``rst_n`` to ``passed``, an input whose budget counts from the mean clock
  arrival with a minimum delay of 0. The ECO made the ``rst_n`` input buffer ``input420`` SLVT for setup on other
  ``rst_n`` paths, and its check of paths that its swaps made faster read this one at 6.5 ps at FF, over its
  5 ps margin, against 2.07 ps at sign-off for the same reason as above.

Both are port paths, and the hops through them are timed again across both levels by flat timing.

``make scan-shift-part`` passed on the routed partition (4 chains of 1,411 or 1,412 flops, 48 lockup latches).
