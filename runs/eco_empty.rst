Partition ECO with no swap
==========================

The partition's setup ECO (``make part-eco``) writes the threshold-voltage swaps that close setup into
``swaps.tsv``. The ECO's DEF, the database for the views (``flow/views_swaps.tcl``) and the flat netlist
(``scripts/apply_swaps.py``) are all made from that file. A routed partition that meets setup by more than the
ECO's 6 ps margin gets no swap, and until now that stopped the flow. Release 1.1's ECO makes ten swaps, so the
case had not come up.

Cause
-----

We forced the case on a copy of run record_1_1's build with the scripts as they were (input below):

.. code-block:: text

   Before the ECO:
   worst slack max 7.39
   [INFO RSZ-0098] No setup violations found
   [ERROR FLW-0961] The ECO found no threshold-voltage swap

Had the ECO gone on, its empty file would have stopped the readers after it. Run by hand on an empty file,
``flow/views_swaps.tcl`` and ``scripts/apply_swaps.py`` stopped (``FAIL views_swaps: no swap in ...``,
``FAIL apply_swaps: no swap in ...``). The ECO rule's awk, sed and line count passed the empty file, but they
would have passed a cut one just as quietly, since a file of swap lines alone cannot tell a short list from a
truncated one.

Fix
---

``swaps.tsv`` now begins with a count line, ``# swaps N``, followed by exactly N swap lines. With no swap, the
file holds the count line alone. ``flow/eco_part.tcl`` writes it and skips the hold search through swapped
cells when there are none. Every reader checks the count line and the number of lines, so a missing, empty,
cut or headerless file fails, and the old failures stay (unparsed line, unknown instance, wrong master, unknown
cell). With no swap, the readers pass the routed database, DEF and netlist through as they were.

The ECO's DEF is now written by ``scripts/apply_swaps.py`` in place of awk and sed, with the same rule that each
swap must match exactly one component line of its old master. The line count of the diff against the routed DEF
stays as a second check. ``make check-tests`` runs every bad file through both readers (the script on a netlist
and on a small DEF, ``views_swaps.tcl`` on the placed database) and greps each failure for its own reason. It
also requires a file with no swap to pass and to leave the netlist, DEF and database unchanged. The old
single-line file in the project's test cases, which has no count line, serves as the headerless case. With the
count check taken out of either reader, or a netlist header written into the DEF, ``make check-tests`` failed.

Runs
----

Each run restarted from the routed partition of run record_1_1 (its ``6_final`` results, platform, objects and
logs copied into a folder of its own) and ran ``make part-eco part-views`` at ``ZLS_CORES=3`` on cores 12 to 14.
The ECO took about 2 minutes with its DEF and GDS, and the three views about 7.

- A: the scripts as they were (commit 3b791b5), on the routed partition as recorded.
- B: the new scripts (commit 792c8ec), on the same input.
- C: the new scripts, forced to find no swap. The input is the routed partition with record_1_1's ten swaps
  already made. ``6_final.odb`` is A's ``6_views.odb`` (the routed database with the swaps), ``6_final.def`` is
  A's ECO DEF, and ``6_final.v`` is the routed netlist with the swaps. The SPEF is the routed one, since a swap
  changes no wire. Neither the design nor the constraints changed. The ECO's session reads +7.39 ps of setup at
  SS against its 6 ps margin, so ``repair_timing`` finds nothing to repair.
- C0: the old scripts on C's input, which gave the lines under Cause.

After C's views, we ran the partition's lines of ``make handoff`` by hand (its files, both modes' constraints,
the scan chains, ``check_withdrawn.tcl`` and ``gds_cells.py``), and the flat netlist step of
``make flat-timing`` (``build/timing/netlists/zls_part.eco.v``).

Results
-------

MD5 sums as ``runs/build_digest.py`` takes them (a GDS with its time records set to zero, a SPEF without its
date line), given for A. The other columns say whether each file is the same.

.. list-table::
   :header-rows: 1

   * - file
     - A, MD5
     - record_1_1 (8 threads)
     - B
     - C, no swap
   * - ``eco/swaps.tsv``
     - b0f44a7bd04bf98938055d52ad6ddfcf
     - same
     - 3a78297d49a0beb7ba056161ec5a1324, the count line ``# swaps 10`` and then A's file
     - 1edf426365d93d0bb2a256e26f7346c7, ``# swaps 0`` alone
   * - ``eco/6_final.def``
     - 172c30aa294e82b702ce226027af24a7
     - same
     - same
     - same
   * - ``eco/6_final.odb``
     - e0b864ac125436822140ff04452be660
     - same
     - same
     - same
   * - ``eco/6_final.gds``
     - c2e6fc49f20e486fa402070fe7adebbd
     - same
     - same
     - same
   * - ``eco/6_final.v``
     - 809aa2a4d23293434cea242d5ed13009
     - same
     - same
     - same
   * - ``eco/6_final.spef``
     - 7be52b9ac199dfdd847c0047b4465e4f
     - same
     - same
     - same
   * - ``6_views.odb``
     - 580297c76694d82b5938b1bd70c1f1e8
     - same
     - same
     - same
   * - ``views/zls_part_slow.lib``
     - ec7499f6f553ea8ad4790b775de2d882
     - same
     - same
     - same
   * - ``views/zls_part_fast.lib``
     - de5573b96da78051e127e6399db8ae60
     - same
     - same
     - same
   * - ``views/zls_part_typical.lib``
     - 0dca061bed10b4b9bac5cd6150c24a1d
     - same
     - same
     - same
   * - ``views/zls_part.lef``
     - 07446fbe4bf3fd91a4d09ab6d8b96309
     - same
     - same
     - same

B made the same ten swaps as A (``Before the ECO: worst slack max -9.86``, ``final ... 7.388``), and every file
after ``swaps.tsv`` is the same. A at 3 threads equals the recorded build at 8.

In C, the ECO wrote ``# swaps 0``, ``apply_swaps.py`` passed the routed DEF through (``PASS apply_swaps: 0 swaps
applied``), and ``views_swaps.tcl`` wrote ``6_views.odb`` with the same MD5 as C's routed ``6_final.odb``. The
views were therefore written from the routed database without swaps, and they equal A's, which A wrote from
the same database after making its swaps. The ECO's own timing report after the rebuild from the DEF read
+5.48 ps of setup and +19.62 ps of hold, at SS with the flow's extraction. The partition's part of the hand-off
completed, and each of its twelve files equals the recorded build's hand-off:

.. code-block:: text

   constraints zls_part.func.sdc: 1674 port delays with a reference pin
   constraints zls_part.shift.sdc: 1674 port delays with a reference pin
   ok   build/handoff/zls_part/zls_part.v: 109996 lines, no fakeram_256x128
   ok   zls_part: 2 placements of fakeram_256x64 (expected 2), 0 shapes of its own

.. list-table::
   :header-rows: 1

   * - routed partition meets setup (C's input)
     - old scripts (C0)
     - new scripts (C)
   * - ``flow/eco_part.tcl``
     - FLW-0961, stop
     - ``# swaps 0``
   * - ECO DEF, database and GDS
     - not written
     - the routed DEF unchanged, its database and GDS
   * - ``flow/views_swaps.tcl``
     - stops on an empty file
     - ``6_views.odb`` equal to the routed database
   * - ``scripts/apply_swaps.py`` (flat netlist)
     - stops on an empty file
     - the routed netlist below its header line
   * - views and the partition's hand-off
     - not reached
     - written, equal to record_1_1's

Not checked
-----------

- Sign-off was not run on B or C. Their files are the same as record_1_1's, which signed off.
- ``make handoff`` itself was not run, since it also builds the top's ECO and views. Its partition lines were run
  by hand, and the top was not rebuilt.
- The forced case starts from a routed database that already holds swaps. No build whose own routing met setup
  was made.
- ``make flat-timing``, ``make port-timing`` and ``make clock-skew`` were not rerun. Only the flat netlist that
  they read was written again.
- A build folder from before this change holds a ``swaps.tsv`` without the count line, which the readers now
  reject. ``make`` reruns the ECO there, because its scripts changed, but ``ZLS_PART_SWAPS`` pointed at such a
  file fails.
- ``make check-tests`` ran on record_1_1's placed database (``3_place.odb``), not on the global placement that
  CI uses, and ``make ci`` was not run in full. ``signoff lock`` passed.
