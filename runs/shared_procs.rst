Shared clock-tree and scan procedures, results unchanged (run shared_procs)
===========================================================================

The clock-tree and scan scripts of both levels had several pieces written twice, some copied between the
partition's and the top's scripts and some written out again inside one script. They now stand once, in
``flow/cts_util.tcl`` (``flow/cts_clusters.tcl`` before, whose grouping procedures it keeps) and in the new
``flow/scan_util.tcl``, and each script keeps only its own steps. This run checks that the move changes no
result. We built the placement and clock-tree stages of both levels with the scripts from before and after the
move, and compared every file that the stages write.

.. list-table::
   :header-rows: 1

   * - procedure
     - written out before in
   * - ``trunk_buffer``
     - ``cts_trunk_part.tcl`` and ``cts_trunk_top.tcl`` (two copies), and written out in ``cts_branches_top.tcl``
       for the spine's repeater chains, the center's delay chain and the buffer at the clk port, and in
       ``cts_balance_part.tcl`` and ``cts_post_top.tcl`` for the memory trunk
   * - ``centroid``
     - ``cts_clusters.tcl``, and again as ``trunk_centroid`` in ``cts_trunk_top.tcl``
   * - ``memory_repeater``, ``macro_pin_centroid``
     - ``cts_balance_part.tcl`` and ``cts_post_top.tcl``, the repeater just outside the macro edge nearest each
       clock pin and the memory trunk at the pins' centroid
   * - ``zls_is_register_clock``
     - ``clock_leaf_halves.tcl``, and a test of its own in ``cts_lone_sinks.tcl``
   * - ``branch_buffer`` (now with an optional net name)
     - ``cts_branches_top.tcl``, and written out there again for the center's feed buffer
   * - ``scan_hook``, ``scan_link``
     - ``scan_stitch.tcl``, ``scan_stitch_top.tcl`` and ``scan_order.tcl``
   * - ``scan_serpentine``
     - ``scan_stitch_top.tcl``, and written out in ``scan_stitch.tcl``
   * - ``scan_chains_west_to_east``
     - ``scan_stitch.tcl`` and ``scan_order.tcl``

The scan-enable buffering and the clock-tree reports that ended both ``cts_post_macros.tcl`` and
``cts_post_top.tcl`` are now part of ``flow/cts_post.tcl``, which both already sourced for the repair.

One test is narrower than the copy that it replaces. ``cts_lone_sinks.tcl`` took any input pin of a core cell
that has a CLK pin as a register's clock pin, and the shared test takes only the CLK pin itself. A clock net
that reaches another pin of a register would have given a different count. On this build both find the same two
registers (``u_invalidate.inv_valid`` and the lockup latch ``scan_lockup_5``)::

   [INFO FLW-0987] Registers on branch nets given a leaf buffer of their own: 2

Setup
-----

- Build folder: seeded with ``cp -a`` from run record_1_1's build (platform copy, sources, objects, and both
  levels' results and logs through placement, with the partition's routed views that the top reads).
- Each side ran placement from ``3_3_place_gp.odb`` (scan stitching and repair, then detailed placement) and the
  clock-tree stage, the partition and then the top, at ``ZLS_CORES=4`` on four pinned cores, one run at a time.
  The partition ran through ``make part-place`` and ``make part-cts``. The top ran the flow's ``place`` and
  ``cts`` targets with the arguments that ``make top-cts`` passes, since that target would first build the
  partition's ECO and views again.
- A: the scripts of commit 7a207cc. Its clock-tree stages ran on record_1_1's ``3_place.odb``, before its own
  placement, which gave the same file.
- B: commit f0accdb, with every change but the last commit. B2: commit 8dcf6c1, which also shares the serpentine
  and the chains' order. Their clock-tree stages ran on their own placement.

Results
-------

The first 12 digits of each file's MD5 sum. ``4_1_cts.odb`` is the same file as ``4_cts.odb`` in every run.
record_1_1 ran at 8 threads. The partition's ``scan_chains.tsv`` is written twice, by the stitching at
placement and again by the reordering after the tree, so the recorded build holds only the second.

.. list-table::
   :header-rows: 1

   * - file
     - record_1_1
     - A
     - B
     - B2
   * - zls_part 3_4_place_resized.odb
     - 3fe173ef28a8
     - 3fe173ef28a8
     - 3fe173ef28a8
     - 3fe173ef28a8
   * - zls_part 3_place.odb
     - 081640a90585
     - 081640a90585
     - 081640a90585
     - 081640a90585
   * - zls_part 3_place.sdc
     - 49c939cfbd87
     - 49c939cfbd87
     - 49c939cfbd87
     - 49c939cfbd87
   * - zls_part scan_chains.tsv, placement
     - overwritten
     - 178d30e78d3b
     - 178d30e78d3b
     - 178d30e78d3b
   * - zls_part 4_cts.odb
     - c4fe483d9578
     - c4fe483d9578
     - c4fe483d9578
     - c4fe483d9578
   * - zls_part 4_cts.sdc
     - 32ef1cba666d
     - 32ef1cba666d
     - 32ef1cba666d
     - 32ef1cba666d
   * - zls_part scan_chains.tsv, clock tree
     - cad46f9adda9
     - cad46f9adda9
     - cad46f9adda9
     - cad46f9adda9
   * - zls_part 4_cts_final.rpt
     - fed7f2102b25
     - fed7f2102b25
     - fed7f2102b25
     - fed7f2102b25
   * - zls_top 3_4_place_resized.odb
     - cf7b892c1fd2
     - cf7b892c1fd2
     - cf7b892c1fd2
     - cf7b892c1fd2
   * - zls_top 3_place.odb
     - 8947f4e8d998
     - 8947f4e8d998
     - 8947f4e8d998
     - 8947f4e8d998
   * - zls_top 3_place.sdc
     - c8c90fa7661d
     - c8c90fa7661d
     - c8c90fa7661d
     - c8c90fa7661d
   * - zls_top scan_chains.tsv
     - 898ce185285d
     - 898ce185285d
     - 898ce185285d
     - 898ce185285d
   * - zls_top scan_segments.tsv
     - be10498bcc87
     - be10498bcc87
     - be10498bcc87
     - be10498bcc87
   * - zls_top 4_cts.odb
     - fd8972a008bd
     - fd8972a008bd
     - fd8972a008bd
     - fd8972a008bd
   * - zls_top 4_cts.sdc
     - 368e7a9e1f3e
     - 368e7a9e1f3e
     - 368e7a9e1f3e
     - 368e7a9e1f3e
   * - zls_top 4_cts_final.rpt
     - e28bb960dab1
     - e28bb960dab1
     - e28bb960dab1
     - e28bb960dab1

The stages' metrics files (``3_4_place_resized.json``, ``3_5_place_dp.json``, ``4_1_cts.json``) and the
placement reports are the same in all runs too. The logs differ only in the thread count, the ``Took`` and
``Elapsed time`` lines and the folder's path. Every message of the flow's own scripts reads the same, for
example the partition's ``Clock branches matched in 1 rounds: 53 pads of 23.4 ps`` and the top's
``Clock items matched: 70 pads on 26 of 29 items, 1 center delay stages, 244 leaf halves``.

A at 4 threads gave record_1_1's files at 8 threads in both stages and at both levels, so the thread count alone
changes neither placement from scan stitching on nor the clock tree.

Wall time of each stage, minutes and seconds from its log:

.. list-table::
   :header-rows: 1

   * - stage
     - record_1_1 (8 threads)
     - A
     - B
     - B2
   * - zls_part scan stitching and repair
     - 0:47
     - 1:01
     - 1:04
     - 1:09
   * - zls_part detailed placement
     - 0:45
     - 0:58
     - 1:02
     - 1:01
   * - zls_part clock tree
     - 1:38
     - 2:17
     - 2:16
     - 2:24
   * - zls_top scan stitching and repair
     - 0:50
     - 1:01
     - 0:56
     - 0:54
   * - zls_top detailed placement
     - 0:50
     - 1:00
     - 1:03
     - 1:06
   * - zls_top clock tree
     - 3:26
     - 4:46
     - 5:15
     - 4:31

Not checked
-----------

The stages after the clock tree were not run. They read the same ``4_cts.odb`` and source none of the changed
files. Synthesis, the floorplan and global placement were not run either, since no script of theirs changed.
Two paths of ``cts_post_macros.tcl`` that neither level takes (``ZLS_MEMORY_FEED`` set to ``gates``, or unset)
were not changed and not run. Sign-off was not run.
