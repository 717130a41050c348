Floorplan check at both levels of the signed-off layouts (run floorplan_check_1)
================================================================================

Until commit d4b00f1, ``make check-floorplan`` and ``make count-cells`` ran the top's check only where a file test
found its database, and CI passed ``ZLS_TOP_PLACED=none``. So the top's floorplan and scan targets ran only in
``make flow``, and ``scripts/signoff.sh`` had no floorplan step. Commit d4b00f1 made both targets read every level
named in ``ZLS_CHECK_LEVELS`` (both by default), fail on a level's missing database, and print a line for a level
left out. CI now leaves the top out by name, and ``make signoff`` checks both signed-off databases
(``eco/6_final.odb``) in a step of its own.

The bad input
-------------

``make check-tests`` gained, for each of the two targets and each level, a missing database, a check of the line
for the level left out, and an unknown level. On d4b00f1, in CI, the cases pass:

.. code-block:: text

   check-floorplan: zls_top left out (ZLS_CHECK_LEVELS=zls_part)
   PASS check_floorplan zls_part
   count-cells: zls_top left out (ZLS_CHECK_LEVELS=zls_part)
   PASS each check rejected its bad input

With the rules of 57e3e4d and the new cases, on CI's placed partition, the cases fail, as the old rules did on a
missing database:

.. code-block:: text

   FAIL check-floorplan did not name the level zls_top that it left out
   FAIL check-floorplan passed the missing database of zls_top

The second line comes from the top's case alone. The old rule then ran the partition's check, skipped the top and
exited 0.

What the step found on the layouts
----------------------------------

``make signoff`` of d4b00f1 was started in a fresh clone (``/var/cache/zls/release12``, 8 threads on cores 0 to
7) at 16:25:59 UTC and stopped at 17:22, during the top's global route, once the new step was seen to fail on
both levels. Its files were read as follows:

- The partition's ECO database has no starting utilization. The ECO rebuilds it from its DEF, which carries no
  database properties, so ``scripts/check_floorplan.tcl`` gives ``FAIL the floorplan recorded no starting
  utilization``. Every database of the base variant holds the floorplan's 53.9%. Everything else passed.
- The top's check passes at ``3_place.odb`` and fails after the clock tree, at ``4_cts.odb``, with ``FAIL 1648
  scan flops have SE off scan_en``. Shift-mode hold repair leaves chains of 5 to 31 buffers between ``scan_en``
  and the scan flops, and the check followed at most 20. Every scan flop reached ``scan_en`` through buffers
  alone.

Fixes, in commit c0ad558:

- ``flow/eco_apply.tcl`` copies the starting utilization from the routed database into the database that it
  rebuilds. On a copy of this build's routed partition the new script gave the same netlist, the same
  parasitics but the date line, and a database with the property.
- The check follows the enable through buffers to any depth and stops at a net that it has seen before.

On this build's files, with the fixed scripts:

.. code-block:: text

   zls_part, the ECO database rebuilt by the new eco_apply.tcl:
   ok   starting utilization 53.9% (planned 54%)
   ok   5645 scan flops, 0 other plain flops
   PASS check_floorplan zls_part
   zls_top, 4_cts.odb:
   ok   starting utilization 53.5% (planned 54%)
   ok   west pins from 2.172 to 48.396 um
   ok   5182 scan flops, 0 other plain flops
   PASS check_floorplan zls_top

The new trace still fails a bad input. A copy of the top's ``4_cts.odb`` with three scan flops' SE moved to new
undriven nets gave ``FAIL 3 scan flops have SE off scan_en``. This case is not among the committed bad inputs,
because the check-tests' damaged database comes from a locked script, ``tests/cases/bad_floorplan.tcl``.

The clean build of c0ad558 is run signoff_main_1.
