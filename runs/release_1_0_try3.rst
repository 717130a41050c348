Release 1.0, third try of ``make signoff`` from a clean checkout (run release_1_0_try3)
=====================================================================================

- Commit built: c029ebf, in a fresh clone of main with ``build`` linked to a new, empty folder and the sign-off
  lock linked beside the clone before the start, as DEVELOPERS.md describes.
- Command: ``make signoff``, one command in the background, its whole output kept in a log beside the build
  folder. Threads: 8 for every flow stage (``ZLS_CORES``). Machine: 15 cores, 47 GB.
- Start 2026-12-25 19:31:00 UTC. Stopped by its process group at 20:44:50 UTC, during the top's clock tree,
  after the partition failed sign-off.

Partition stages
----------------

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
   * - synthesis
     - 0:30
   * - floorplan and power grid
     - 0:40
   * - placement
     - 2:26
   * - clock tree
     - 1:31
   * - global route
     - 2:23
   * - detailed route
     - 36:27
   * - fill, final report and GDS
     - 1:38
   * - ECO (90 swaps, 15 of them clock leaves)
     - about 1 min

The ECO read -8.4 ps of setup before its swaps (TNS -25.3 ps), swapped 15 clock leaves to SLVT (12 over 72 ps of
slew at SS, 3 late port-register leaves) and 75 cells on setup paths, and left hold at SS at +3.5 ps.

Sign-off of the partition
-------------------------

``signoff run signoff/zls_part.toml --release`` with its own ``--out`` and 4 jobs, beside the run, once the
ECO's database was written:

.. code-block:: text

   FAIL  clocks       8 of 10 items passed, 461 s
           fail slew/func/TT: 71.355 ps (at most 60), u_issue.u_queue/g_entry[6].word[144]$_DFF_P_/CLK; 10 of 5709 pins over
           fail slew/shift/TT: 71.355 ps (at most 60), u_issue.u_queue/g_entry[6].word[144]$_DFF_P_/CLK; 10 of 5709 pins over
   figures: ... cell_area_um2=3833.9 wire_length_um=1.6879e+05 power_mw=15.397 period_ns=1.111 setup_slack_ns=0.003839 hold_slack_ns=0.000295 timed_endpoints=23902 ...
   SIGNOFF FAIL zls_part (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed, with setup +3.8 ps at SS and hold +0.3 ps at FF. The run was stopped, since the top
could not be signed off on a partition that fails.

Cause
-----

All ten pins are registers of queue entry 6 on one leaf, ``clknet_leaf_2_u_issue.u_queue/g_entry[6].u_gate.gated_clk``.
Its buffer is already the SLVT ``BUFx8`` (the ECO swapped it for its slew at SS) and switches at 31.9 ps at TT,
but its 24 registers spread over 23 by 16 um and the router wired them with 87 um of metal, 20 um on M2, 45 on M3
and 22 on M4. The wire takes the slew from 31.9 to 71.4 ps. The ECO only swaps threshold voltages, so it cannot
mend a leaf whose slew comes from its wire.

Over every net that clocks registers in this layout, at TT on sign-off's parasitics (an OpenROAD session on
sign-off's database; the two store macros' own clock nets are left out):

.. list-table::
   :header-rows: 1

   * - registers on the leaf
     - leaves
     - worst pin slew, mean (ps)
     - worst pin slew, largest (ps)
   * - 5 to 16
     - 138
     - 17.0
     - 39.5
   * - 17 to 22
     - 18
     - 39.2
     - 49.2
   * - 24 to 26
     - 173
     - 42.4
     - 71.4

The stage-by-stage partition (run part_eco_5) read 56.2 ps at worst and run release_1_0_try2 55.0 ps, so the
leaves of 24 registers had stood within 5 ps of the limit before. Each clean build draws another pin order (run
folder_dependence) and so another placement and routing, and on this one a single leaf went over.

Fix
---

``CTS_CLUSTER_SIZE`` of the partition goes from 24 to 16 registers a leaf. It was first judged on this run's own
placed database, at the clock tree and global route (below); the new clean run started after that.

Judged on this run's placed database (its ``3_place.odb``, copied to a build folder of its own), with the clock
tree and global route rerun at 8 threads, against this run's own stages (flow metrics, ideal parasitics before
global route and global-route parasitics after it):

.. list-table::
   :header-rows: 1

   * - figure
     - leaves of 24 (this run)
     - leaves of 16
   * - leaf buffers below the gates and trunk
     - 313
     - 382
   * - scan hops between leaves, through a lockup latch
     - 464, 64
     - 551, 109
   * - global route: worst setup slack (ps)
     - +0.38
     - +0.28
   * - global route: worst hold slack (ps)
     - +9.8
     - +10.0
   * - global route: cells
     - 25,846
     - 26,523
   * - global route: wire length (um)
     - 213,266
     - 216,988
   * - global route: power (mW)
     - 17.86
     - 18.40

Setup and hold at global route stay where they were, for 2.6% more cells and 3% more power. The routed check on
the same database (detailed route, ECO and the partition's sign-off) ran beside the new clean run; its result is
below.

The routed check, on the same placed database with leaves of 16 (detailed route, fill, the ECO at 8 threads,
then ``signoff run signoff/zls_part.toml --record`` with 4 jobs, from a clone without the lock beside it):

.. code-block:: text

   PASS  clocks       10 of 10 items passed, 412 s
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   figures: bench_store_latency_cycles=5 synth_cells=20997 die_area_um2=9405.8 core_area_um2=8988.7 cell_area_um2=3904 wire_length_um=1.7188e+05 power_mw=15.554 period_ns=1.111 setup_slack_ns=0.005385 hold_slack_ns=0.002332 timed_endpoints=23992 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS zls_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - leaves of 24 (this run)
     - leaves of 16, same placement
   * - clock-pin slew at TT (ps)
     - 71.4
     - 43.4
   * - setup at SS (ps)
     - +3.8
     - +5.4
   * - hold at FF (ps)
     - +0.30
     - +2.33
   * - port registers off their mean at SS (ps, at most 55.5)
     - 47.5
     - 53.6
   * - mean clock arrival at SS (ps)
     - 290.1
     - 317.0
   * - clock power (mW)
     - 0.708
     - 0.778
   * - power at TT, workload (mW)
     - 15.40
     - 15.55
   * - cell area (um2)
     - 3,833.9
     - 3,904.0
   * - placed cells
     - 24,757
     - 25,434

The ECO on that database swapped 9 clock leaves (2 for slew at SS) where this run swapped 15 (12 for slew).
The smaller leaves cost 70 um2 of cells and 0.16 mW and moved the port registers 6 ps further from their mean,
which leaves 1.9 ps to sign-off's bar on this placement. The cell area lies 1.9% above the figure recorded in
``runs/signoff.csv`` (3,830.3 um2), within the record check's 2%.
