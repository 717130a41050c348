Release 1.0, second try of ``make signoff`` from a clean checkout (run release_1_0_try2)
=====================================================================================

- Commit built: 736e5ec, in a fresh clone of main with ``build`` linked to a new, empty folder, as DEVELOPERS.md
  describes.
- Command: ``make signoff`` in the clone's root, one command in the background, its whole output kept in a log
  beside the build folder.
- Threads: 8 for every flow stage (``ZLS_CORES`` in ``mk/flow.mk``), 8 jobs for sign-off (``ZLS_SIGNOFF_JOBS``).
  Machine: 15 cores, 47 GB; sessions of at most 4 threads shared it (traces and checks, below).
- The clone's parent folder had no link to the sign-off lock when the run started. It was added at 15:13 UTC,
  before any sign-off step, so that ``signoff run`` compared the lock as CI does (``lock`` passed).
- Start 2026-12-25 14:36:03 UTC, end 18:21:59 UTC: 3 h 46 min.
- Result: the build and both levels' sign-off passed; ``scripts/signoff.sh`` ended "signoff: 7 passed, 3 failed",
  and make exited with status 2. One failed step, ``flat_timing``, is not a row of ``tb/pending``, so this run is
  not the release run. Its cause is below; the mend was not rebuilt from a clean checkout in this session.

The first try on 8fc866c stopped before any stage (``runs/release_1_0_try1.rst``).

Wall time of each stage
-----------------------

Flow stages are the ``Elapsed time`` of each log; the rest come from the files' times.

.. list-table::
   :header-rows: 1

   * - stage
     - zls_part
     - zls_top
   * - synthesis
     - 0:32
     - 0:30
   * - floorplan and power grid
     - 0:48
     - 0:42
   * - placement
     - 3:40
     - 3:24
   * - placed abstract, three corners
     - 0:28
     - 
   * - clock tree (with its repair and the scan reorder)
     - 1:32
     - 20:18
   * - global route
     - 2:36
     - 13:05
   * - detailed route
     - 47:22
     - 55:15
   * - fill, final report and GDS
     - 1:58
     - 2:12
   * - ECO (setup at the partition, hold at the top) with its GDS
     - 0:55
     - 5:08
   * - timing views, three corners
     - 5:12
     - 1:03
   * - hand-off
     - 
     - 0:43
   * - ``signoff run``
     - 6:39
     - 15:30

The top's placement ran after the partition's placed abstract (14:41 to 14:45), and its clock tree after the
partition's views (15:49 to 16:09).

Steps of ``scripts/signoff.sh``
-------------------------------

.. code-block:: text

   PASS signoff_zls_part (399 s)
       SIGNOFF PASS zls_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS signoff_zls_top (930 s)
       SIGNOFF PASS zls_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS ir_split (0 s)
   PASS xcheck (1 s)
   PASS scan_shift (284 s)
   FAIL flat_timing (419 s)
       FAIL flat func slow: WNS -1.7 ps, TNS -1.7 ps, worst hold 13.1 ps (hold TNS 0.0 ps), hops setup 206.9 ps, hold 43.0 ps, 124851 cells, 99 s
       PASS flat func fast: WNS 247.0 ps, TNS 0.0 ps, worst hold 0.6 ps (hold TNS 0.0 ps), hops setup 633.1 ps, hold 10.1 ps, 124851 cells, 104 s
       PASS flat shift slow: WNS 766.7 ps, TNS 0.0 ps, worst hold 13.1 ps (hold TNS 0.0 ps), hops setup 4582.5 ps, hold 43.0 ps, 124851 cells, 110 s
       PASS flat shift fast: WNS 946.7 ps, TNS 0.0 ps, worst hold 0.6 ps (hold TNS 0.0 ps), hops setup 4718.3 ps, hold 10.1 ps, 124851 cells, 100 s
   FAIL clock_skew (636 s)
   FAIL port_timing (162 s)
       FAIL views setup: 2508 pins, 2 more optimistic than flat; largest difference +6.80 ps at u_part1/return_out_res_last (views 423.06 ps, flat 416.26 ps)
       FAIL views hold: 2508 pins, 160 more optimistic than flat; largest difference +0.20 ps at u_part1/dispatch_in_data[204] (views 49.46 ps, flat 49.26 ps)
       FAIL views hold: 2508 pins, 74 more optimistic than flat; largest difference +0.46 ps at u_part1/dispatch_in_data[204] (views 142.46 ps, flat 142.00 ps)
       FAIL views setup: 2508 pins, 7 more optimistic than flat; largest difference +2.55 ps at u_part0/scan_in[0] (views 792.70 ps, flat 790.15 ps)
   PASS own_checks_fail_on_bad_input (444 s)
   PASS count_cells (1 s)
   signoff: 7 passed, 3 failed

``clock_skew`` fails as the row ``clock_skew`` lists (the plan's targets): the block's registers at 517.4 ps
of insertion delay at SS against 450, each partition's about 281 ps from its pin against 200, the partitions'
port registers up to 44.9 ps off their mean against 30, and the store macros' clock pins at 93.9 ps of slew at TT
against 60. ``port_timing`` fails as the row ``port_timing`` lists; on this layout one output also reads setup
better on the views at SS (``u_part1/return_out_res_last``, 6.80 ps), which that row did not name.

``flat_timing`` fails at SS in the functional mode on one endpoint, ``u_rob.port_count[7]``, from the input port
``alloc_valid``. Its input delay (555 ps) counts from ``at_mean_arrival clk``, which in a flat session is the
register nearest the mean of every register, the partitions' included: here
``u_part1/u_issue.u_queue/g_entry[9].word[215]``, clocked at 557.2 ps. Sign-off times the top with the partitions
as their views and picks among the top's own registers, so its budget starts earlier, and it reads +28.1 ps of
setup at the top. The flat script therefore judged another budget than the specification's, as run
port_timing_trace found for the views' comparison. The mend (after this run) reads the top's constraints in both
flat scripts with the registers that a session on the views picks (``scripts/reference_registers.tcl``).

Sign-off's release bars on this run's databases
-----------------------------------------------

``signoff run --release``, each level with its own ``--out`` and 4 jobs, beside the run:

.. code-block:: text

   SIGNOFF PASS zls_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS zls_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partition's ran on its ECO database once the ECO was written; the top's once the run's own partition sign-off
had written its report, which the check ``levels`` reads.

Figures against the stage-by-stage runs
---------------------------------------

Written by ``runs/release_figures.py`` from each build's ``signoff/LEVEL/report.json`` (sign-off's figures) and
the flow's stage metrics (the flow's own view at the clock tree and global route); "same" compares the printed
figures.

   .. list-table::
      :header-rows: 1

      * - level
        - figure
        - runs part_eco_5 and top_eco_2
        - run release_1_0_try2
        - same
      * - zls_part
        - setup at SS (ps)
        - +11.7
        - +15.6
        - no
      * - zls_part
        - hold at FF (ps)
        - +0.29
        - +0.57
        - no
      * - zls_part
        - hold at SS (ps)
        - +7.2
        - +13.1
        - no
      * - zls_part
        - cells after synthesis
        - 20,997
        - 20,997
        - yes
      * - zls_part
        - placed cells (sign-off's count)
        - 24,741
        - 24,525
        - no
      * - zls_part
        - cell area (um2)
        - 3,830.3
        - 3,820.0
        - no
      * - zls_part
        - utilisation (%)
        - 58.59
        - 58.48
        - no
      * - zls_part
        - wire length (um)
        - 169,754
        - 168,340
        - no
      * - zls_part
        - vias
        - 270,052
        - 270,815
        - no
      * - zls_part
        - power at TT, workload (mW)
        - 15.39
        - 15.37
        - no
      * - zls_part
        - clock power (mW)
        - 0.710
        - 0.702
        - no
      * - zls_part
        - leakage (mW)
        - 0.265
        - 0.264
        - no
      * - zls_part
        - IR drop (%)
        - 0.15
        - 0.15
        - yes
      * - zls_part
        - mean clock arrival at SS (ps)
        - 297.4
        - 284.6
        - no
      * - zls_part
        - clock skew (ps)
        - 100.0
        - 91.1
        - no
      * - zls_part
        - port registers off their mean (ps)
        - 51.70
        - 44.81
        - no
      * - zls_part
        - clock-pin slew at TT (ps)
        - 56.2
        - 55.0
        - no
      * - zls_part
        - timed endpoints
        - 23,850
        - 23,964
        - no
      * - zls_part
        - hold buffers after the tree
        - 2,511
        - 2,177
        - no
      * - zls_part
        - hold buffers after global route
        - 38
        - 130
        - no
      * - zls_part
        - global route: cells
        - 25,830
        - 25,614
        - no
      * - zls_part
        - global route: worst setup slack, flow's view (ps)
        - 0.8676
        - 0.4741
        - no
      * - zls_top
        - setup at SS (ps)
        - +30.6
        - +28.1
        - no
      * - zls_top
        - hold at FF (ps)
        - +3.36
        - +6.68
        - no
      * - zls_top
        - hold at SS (ps)
        - +24.8
        - +30.1
        - no
      * - zls_top
        - cells after synthesis
        - 19,625
        - 19,625
        - yes
      * - zls_top
        - placed cells (sign-off's count)
        - 26,615
        - 26,740
        - no
      * - zls_top
        - cell area (um2)
        - 3,923.8
        - 3,930.9
        - no
      * - zls_top
        - utilisation (%)
        - 81.24
        - 81.25
        - no
      * - zls_top
        - wire length (um)
        - 227,767
        - 228,471
        - no
      * - zls_top
        - vias
        - 274,267
        - 275,554
        - no
      * - zls_top
        - power at TT, workload (mW)
        - 86.82
        - 86.67
        - no
      * - zls_top
        - clock power (mW)
        - 1.455
        - 1.413
        - no
      * - zls_top
        - leakage (mW)
        - 0.393
        - 0.393
        - yes
      * - zls_top
        - IR drop (%)
        - 1.93
        - 1.93
        - yes
      * - zls_top
        - mean clock arrival at SS (ps)
        - 503.7
        - 481.5
        - no
      * - zls_top
        - clock skew (ps)
        - 124.6
        - 143.7
        - no
      * - zls_top
        - port registers off their mean (ps)
        - 54.98
        - 34.52
        - no
      * - zls_top
        - clock-pin slew at TT (ps)
        - 46.4
        - 54.8
        - no
      * - zls_top
        - timed endpoints
        - 24,744
        - 24,744
        - yes
      * - zls_top
        - hold buffers after the tree
        - 2,430
        - 2,086
        - no
      * - zls_top
        - hold buffers after global route
        - 6
        - 14
        - no
      * - zls_top
        - global route: cells
        - 31,301
        - 31,416
        - no
      * - zls_top
        - global route: worst setup slack, flow's view (ps)
        - 22.1204
        - 18.8347
        - no

Flat timing on the stage-by-stage runs read setup +11.2 ps, hold +0.3 ps and the worst hop +12.0 ps; here
-1.7 ps (above), +0.6 ps and +10.1 ps at FF. ``make count-cells`` counted 24,525 cells in the partition (SLVT 196,
0.8%) against 24,741 (283), and 26,740 at the top (SLVT 89) against 26,615 (85). The IR split read 2.08% on both.
The partition's ECO made 48 swaps here (13 clock leaves) against 124 (8), from -33.2 ps before it against -13.0.

Why the figures differ
----------------------

The flow is meant to repeat exactly at a pinned thread count, and it does not repeat across checkouts:

- Both levels' netlists after synthesis are the same gates and nets; they differ only in Yosys's ``src``
  attributes, which carry the sources' path relative to the flow's folder (``../build/src/rtl/...`` here,
  ``../../var/cache/zls/build/src/rtl/...`` in the stage-by-stage build). The floorplan's metrics are the same,
  and its database's checksum is not.
- The partition's global placement diverged from its first step: the initial placement's first conjugate-gradient
  residual was 0.00051432 here and 0.00044254 stage by stage, from the same starting wire length. Every figure
  after placement differs from there (25 fewer cells at global placement, another clock tree, other ECO swaps).
- Global placement repeats exactly from one database: run again at 8 threads on this run's database in another
  folder, it wrote a database with the same checksum.
- With the stage-by-stage netlist (its ``src`` attributes) in another folder, floorplan and global placement
  matched the stage-by-stage first residual, and the second step's wire length differed (108,099,579 against
  108,083,220). So the attributes change the placement, and something else that depends on the folder does too;
  that was not traced.

Later, run folder_dependence found the cause, and two statements above do not hold. The ``src`` attributes never
reach the database, and matching first residuals say nothing about the pins. The pin script ordered the ports by
their handles, which follow memory addresses, so every floorplan run, in any folder, drew another pin order. That
record replays this run's order and the stage-by-stage order and reproduces each build's databases through global
placement.

The top differs since the partition's views do, and by the same attributes. Its placement was made on the
partition's placed abstract, as stage by stage; before 736e5ec, a clean build would have placed it on the routed
views.

Not done, and next
------------------

- No release: a step outside ``tb/pending`` failed. No ``v1.0`` tag, and ``doc/release.rst`` stays a draft.
- The flat scripts' mend (reference registers) was checked on this run's databases after the run (run
  port_timing_fix: flat timing passes, setup +23.5 ps at SS, hold +0.6 ps at FF), not by a new clean build, which
  takes about 3 h 50 min here and did not fit in the session.
- The build depends on the checkout's folder. Making synthesis write no ``src`` attributes would remove the
  traced part; the untraced part remains.
