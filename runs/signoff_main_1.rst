Clean sign-off build of main after release 1.1 (run signoff_main_1)
===================================================================

- Commit built: c0ad558, the head of main, in a fresh clone with ``build`` linked to a new, empty folder
  (``/var/cache/zls/signoff2/build``) and the sign-off lock beside the clone before the start.
- Command: ``make signoff`` in the clone's root, one command in the background, its whole output kept in a log
  beside the build folder, pinned to 8 of the machine's cores (``taskset -c 0-7``).
- Threads: 8 for every flow stage, 8 jobs for sign-off. Machine: 15 cores, 47 GB, OpenROAD 26Q2, Yosys 0.69.
  A replaced machine, not the one of run release_1_1. CI and single-core RTL simulations (run
  interface_figures) shared it on other cores.
- Start 2026-12-27 17:23:57 UTC, end 20:48:59 UTC (3 h 25 min).
- Result: SIGNOFF PASS at the partition (29 checks) and at the top (30 checks), with ``record`` passing against
  ``runs/signoff.csv`` (run record_1_1's figures, unchanged), 15 of 15 and 17 of 17 items. Every step of
  ``scripts/signoff.sh`` passed, 11 of 11, with ``port_timing`` and the new ``check_floorplan`` among them.

.. code-block:: text

   PASS signoff_zls_part (393 s)
       SIGNOFF PASS zls_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS signoff_zls_top (1034 s)
       SIGNOFF PASS zls_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS ir_split (0 s)
   PASS xcheck (1 s)
   PASS scan_shift (238 s)
   PASS flat_timing (268 s)
   PASS clock_skew (713 s)
   PASS port_timing (145 s)
   PASS own_checks_fail_on_bad_input (677 s)
   PASS check_floorplan (7 s)
   PASS count_cells (2 s)
   signoff: 11 passed, 0 failed

What changed since the release build
------------------------------------

Run release_1_1 built 7a207cc. Since then main holds the port-timing comparison on sign-off's reference
registers (run port_trace_1), the shared clock-tree and scan procedures (run shared_procs), the ECO that accepts
no swap (run eco_empty), the floorplan step and its fixes (run floorplan_check_1) and document changes. None of
them was meant to change a layout, and this build shows it: the 25 hand-off files have the MD5 sums that
``doc/handoff_files.rst`` lists for run release_1_1 (``runs/handoff_manifest.py`` on this build's hand-off, its
listing equal line for line). The partition's ECO database is the one file that differs by design, since it
now carries the floorplan's starting utilization. Its netlist, GDS and parasitics are the same. The stage files
were not compared with run release_1_1's, whose build folder is not on this machine.

The figures of sign-off equal run release_1_1's: partition setup +3.08 ps at SS and top +35.2 ps, partition
clock tree 1.36 mW, power 15.95 mW (partition) and 89.72 mW (block), IR drop 0.15% and 1.94%.

The floorplan step
------------------

.. code-block:: text

   ok   starting utilization 53.9% (planned 54%)
   ok   pin edges checked, 0 misplaced
   ok   store macros 73.26 um apart, lower edges at 43.296 um
   ok   5645 scan flops, 0 other plain flops
   PASS check_floorplan zls_part
   ok   starting utilization 53.5% (planned 54%)
   ok   pin edges checked, 0 misplaced
   ok   west pins from 2.172 to 48.396 um
   ok   5182 scan flops, 0 other plain flops
   PASS check_floorplan zls_top

The top's starting utilization is that of its center region, 53.5% against the planned 54%, which the check holds
to within one point. ``make count-cells`` on the same databases gave 23,877 cells (2.6% SLVT) and 27,283 cells
(5.9% SLVT).

Stage times
-----------

``python3 runs/stage_times.py BUILD``, minutes and seconds:

.. list-table::
   :header-rows: 1

   * - stage
     - zls_part
     - zls_top
   * - synthesis
     - 0:28
     - 0:27
   * - floorplan and power grid
     - 0:40
     - 0:37
   * - placement
     - 2:33
     - 2:25
   * - clock tree
     - 1:25
     - 2:49
   * - global route
     - 3:18
     - 18:26
   * - detailed route
     - 25:14
     - 74:43
   * - fill, final report and GDS
     - 1:35
     - 2:05

The commits after c0ad558 change the README, documents, run records and the measurement benches of run
interface_figures, which neither the build nor sign-off reads, and one bad-input case of ``make check-tests`` in
``mk/flow.mk`` (below). ``git diff --stat c0ad558`` lists these 13 files.

``make ci`` passed 7 of 7 from fresh clones with an empty HOME on d4b00f1, on c0ad558 and on 280414f, the
commit that added this record. Its floorplan step printed ``check-floorplan: zls_top left out
(ZLS_CHECK_LEVELS=zls_part)`` and the same for the cell count.

After this build, commit 0760543 made the unknown-level case of ``make check-tests`` also require the guard's own
message. ``make check-tests`` at 0760543 on this build's files passed, and failed with ``FAIL check-floorplan
rejected an unknown level, but not for its name`` once the guard's message was altered in a scratch copy.
``make ci`` passed 7 of 7 on 0760543 from a fresh clone with an empty HOME. The rest of ``scripts/signoff.sh``
was not run again.

Not run: ``signoff run --release``, since this build is no release, and the stage-by-stage comparison with run
release_1_1, whose files are gone with that machine.
