Lautaret-ZLS release 1.1
========================

Release 1.1 rebuilds the clock trees of both levels to the plan's Clock tree section and changes no function and
no port. Each tree is built once, at the clock-tree stage, to a stated structure, and every clock cell below the
top's central driver is SLVT at both levels. The partition's registers are now reached 179.2 ps after its clock
pin at SS (310.8 ps in release 1.0) and the block's registers 389.4 ps after ``clk`` (537.2 ps), and the store
macros' clock pins see 22.9 ps of slew at TT (103.9 ps). ``make clock-skew`` therefore passes against every clock
target of the plan, which was release 1.0's one failing step of ``make signoff``.

Release 1.1 is tagged ``v1.1``. It was built by run release_1_1, one ``make signoff`` of commit 7a207cc from a clean
checkout. That gave SIGNOFF PASS at the partition and at the top, with ``record`` passing against the figures of
1.1's recorded build (run record_1_1, written by ``signoff run --record`` into ``runs/signoff.csv``), and
``signoff run --release`` passed at both levels on its databases. Every database of both levels and every
hand-off file is the same file as in run record_1_1, but the top's global-route database, whose detailed route is
again the same file (``runs/release_1_1.rst``). The tag sits on the commit that holds the release record, and from
the built commit to it only documents, pictures, run records with the scripts of their own in ``runs/``, the
reasons in ``tb/pending`` and the README change.

Changes from release 1.0
------------------------

.. list-table::
   :header-rows: 1

   * - area
     - change
   * - partition clock tree
     - a root buffer at the clock pin, trunk buffers to groups of at most six clock gates, gates at their
       registers' centroid, branch buffers of up to six leaves, then the tree builder's leaves, all SLVT; the
       store macros on a trunk of their own with a repeater at each macro clock pin (runs part_tree_6 to
       part_tree_9)
   * - top clock tree
     - a planned center trunk, leaves halved right after the tree builder, one delay stage that matches the
       center to the partitions, matching on SS midpoints, every clock cell below the central driver SLVT, and
       no change of the tree at global route (runs top_tree_7 to top_tree_9)
   * - partition ECO
     - no more clock-leaf swaps
   * - constraints
     - a partition's ``scan_out`` keeps 250 ps of the half period in functional mode, so each level holds its
       half of the hop to the top's lockup latch
   * - flow
     - the synthesized netlist no longer names the build folder, and a clean build runs the top's synthesis,
       floorplan and placement once (run flow_items_1_1)

The contents of the release, the way to rebuild it and the hand-off views are as for release 1.0 below. The
hand-off files with their MD5 sums are in the Lautaret-ZLS integration notes, Hand-off views.

Figures
-------

From run release_1_1 (sign-off's figures; the flat figures from ``make flat-timing``, the clock figures from
``make clock-skew``), with release 1.0's (run release_1_0) beside them. Figures that involve the memories are
estimates on their typical-only models.

.. list-table::
   :header-rows: 1

   * - figure
     - ``zls_part`` 1.1
     - ``zls_part`` 1.0
     - ``zls_top`` 1.1
     - ``zls_top`` 1.0
   * - setup slack at SS, ``func``
     - +3.1 ps
     - +15.5 ps
     - +35.2 ps
     - +13.6 ps
   * - hold slack at FF (worst mode)
     - +2.07 ps
     - +3.96 ps
     - +9.0 ps
     - +1.76 ps
   * - placed cells (sign-off's count)
     - 23,877
     - 25,217
     - 27,283 (122,791 for the block)
     - 26,673 (127,541)
   * - SLVT share
     - 2.6%
     - 1.3%
     - 5.9%
     - 0.5%
   * - cell area
     - 3,859.4 um2
     - 3,890.7 um2
     - 3,997.7 um2
     - 3,924.7 um2
   * - wire length
     - 169,380 um
     - 171,614 um
     - 233,630 um
     - 218,121 um
   * - power at TT, workload
     - 15.95 mW
     - 15.54 mW
     - 89.72 mW (the block)
     - 87.30 mW
   * - static IR drop
     - 0.15%
     - 0.15%
     - 1.94%; 2.09% together
     - 1.93%; 2.08% together
   * - mean clock arrival at SS, from the level's ``clk`` pin (``make clock-skew``)
     - 179.2 ps
     - 310.8 ps
     - 389.4 ps, every register of the block
     - 537.2 ps
   * - clock skew (sign-off)
     - 50.1 ps
     - 116.4 ps
     - 80.0 ps
     - 77.7 ps
   * - port registers off the mean clock arrival at SS
     - 22.5 ps
     - 41.8 ps
     - 29.9 ps
     - 41.8 ps
   * - clock-pin slew at TT, registers
     - 33.7 ps
     - 47.1 ps
     - 29.4 ps
     - 46.6 ps
   * - clock-pin slew at TT, macros (``make clock-skew``)
     - 22.9 ps
     - 103.9 ps
     - 24.9 ps
     - 
   * - partition clock pins at FF, spread
     - 
     - 
     - 15.6 ps
     - 23.9 ps
   * - flat timing across both levels
     - 
     - 
     - setup +20.4 ps at SS, hold +7.5 ps at FF, worst hop +37.8 ps
     - setup +26.8 ps, hold +1.8 ps, worst hop +19.4 ps

The partition's setup at SS is on the resolve lane's output ``return_out_res_data[32]``, and its hold at FF runs
from ``rst_n`` to ``passed`` through an input buffer that the ECO made SLVT (run part_tree_6, and the design
review, DR54). Both are lower than release 1.0's and pass. Flat setup at SS lies inside a partition, on the
queue's read pointer to ``stage2_reference[7]``. The top's setup is no longer the hop from a partition's
``scan_out`` to its lockup latch. The store latency is 5 cycles, and the throughput 1000 quads per 1000 cycles
spread and 500 into one partition, as in release 1.0.

Known limits
------------

- ``make port-timing`` fails in the release build, the one failing step of ``make signoff``, and stands in
  ``tb/pending`` as ``port_timing``. The partition's fast view read hold up to 1.15 ps better than flat timing
  on the 16 partition scan inputs, each with at least 35 ps of hold. The cause lies in the comparison and not in
  the view. Its views session picked its own reference register for the top's input delays, 2.24 ps later than
  sign-off's, as a trace on copies of run record_1_1's files showed. The fix changes scripts that ``make signoff``
  runs, so it follows the tag with its record (run port_trace_1).
- Thin margins. The partition's setup is +3.1 ps at SS and its hold +2.07 ps at FF. The top's port registers lie
  up to 29.8 ps from their mean at SS against the plan's 30 ps (sign-off's limit is 55.5 ps).
- Clock power. Each partition's tree takes 1.36 mW at TT against 0.76 mW in release 1.0, since its leaves and
  branches are SLVT ``BUFx16f``.
- The top's global-route database. It differs between builds of the same inputs in a list of pin access points
  that the listing of ``runs/odb_contents.py`` does not reach, while the flow's logs, the guides and the
  preferred access points are the same; the detailed route that follows is the same file (run release_1_1).
- Estimates, extraction and test, as in release 1.0: memories with typical-only models, one extraction corner,
  and only scan shift signed off in test.

Lautaret-ZLS release 1.0
========================

Release 1.0 is the first hand-off of Lautaret-ZLS to chip integration: the late depth and stencil test slice
of one shader core, built in ASAP7 at 900 MHz as one hard block, ``zls_top``, with four copies of the hardened
partition ``zls_part``. Every partition's tile store is two ``fakeram_256x64``, since the memory release withdrew
``fakeram_256x128``, and both levels are built and signed off on the restricted memory set.

Release 1.0 is tagged ``v1.0``. It was built by run release_1_0 (build B), one ``make signoff`` of commit cea6bce
from a clean checkout, which gave SIGNOFF PASS at the partition and at the top, and ``signoff run --release``
passed at both levels on its databases. Its figures are those recorded from build A (run record_1_0_try2, commit
51f8a8e) in ``runs/signoff.csv``, which build B reproduced: every database of both levels and every hand-off file
is the same file in both builds, but the top's global-route database, which differs in the preferred pin access
points of one cell, while the detailed route after it is the same file. The tag sits on the commit that holds the
release record. From the built commit to the tagged one only documents, pictures, run records with two scripts of
their own in ``runs/`` that neither the build nor sign-off reads, the reasons in ``tb/pending`` and the README
change (``runs/release_1_0.rst``).

Contents
--------

The release is one commit of the repository and the views that ``make handoff`` builds from it.

.. list-table::
   :header-rows: 1

   * - item
     - where
   * - RTL of both levels, frozen at commit 83ed19e, with the partition queue at 13 entries
     - ``rtl/``
   * - testbenches of both levels, the reference model and the Murphi models
     - ``tb/``, ``model/``
   * - constraints of the modes ``func`` and ``shift`` at both levels
     - ``constraints/``
   * - flow scripts (synthesis, scan, floorplan, power grid, placement, clock tree, routing and ECO) and the
       make targets that run them
     - ``flow/``, ``mk/``
   * - sign-off configurations and limits of both levels
     - ``signoff/``
   * - the specification, interface, design review, integration notes and rebanking note
     - ``doc/``
   * - the table of runs and a record of each run that decided something
     - ``runs/``
   * - hand-off views: top GDS with the partitions merged, LEF, Liberty at SS, TT and FF, scan-inserted
       netlists, SPEF by corner, SDC by mode and scan chain lists of both levels
     - ``build/handoff`` after ``make handoff``; the Lautaret-ZLS integration notes, Hand-off views, list each
       view with its source and check

The latency and throughput measured on the new memories are in the Lautaret-ZLS tile store rebanking note, and
the hand-off files with their MD5 sums in the Lautaret-ZLS integration notes, Hand-off views.

Figures
-------

From run release_1_0 (sign-off's figures; the flat figures from ``make flat-timing``). Figures that involve the
memories are estimates on their typical-only models.

.. list-table::
   :header-rows: 1

   * - figure
     - ``zls_part``
     - ``zls_top``
   * - setup slack at SS, ``func``
     - +15.5 ps
     - +13.6 ps
   * - hold slack at FF (worst mode)
     - +3.96 ps (``shift``; +4.61 ps in ``func``)
     - +1.76 ps
   * - placed cells (sign-off's count)
     - 25,217
     - 26,673 (127,541 for the block)
   * - SLVT share
     - 1.3%
     - 0.5%
   * - cell area
     - 3,890.7 um2
     - 3,924.7 um2
   * - outline
     - 108.864 x 86.400 um
     - 552.960 x 97.200 um
   * - wire length
     - 171,614 um
     - 218,121 um
   * - power at TT, workload
     - 15.54 mW
     - 87.30 mW (the block)
   * - static IR drop
     - 0.15% (1.05 mV)
     - 1.93% (13.5 mV); 2.08% together
   * - clock-pin slew at TT
     - 47.1 ps
     - 46.6 ps
   * - port registers off the mean clock arrival at SS
     - 41.8 ps
     - 41.8 ps
   * - flat timing across both levels
     -
     - setup +26.8 ps at SS, hold +1.8 ps at FF, worst hop +19.4 ps
   * - store latency
     - 5 cycles
     -
   * - throughput, spread and one partition
     -
     - 1000 and 500 quads per 1000 cycles

Rebuilding
----------

The release rebuilds from a clean checkout with the installed tools alone. Clone the repository, give it an
empty build folder (``build`` in the checkout, a plain folder or a link to a new, empty one), and run::

   make signoff

That one command builds the restricted memory set, both levels from synthesis to GDS with the partition's setup ECO
and the top's hold ECO, the timing views of both levels and the hand-off views, then runs ``signoff run`` at the
partition and at the top and the project's own scripts (IR split, four-state reset simulation, scan shift, flat
timing, clock tree against the plan, cell count and SLVT share, and the checks that each script rejects a bad
input). The flow runs on 8 threads and sign-off on 8 jobs (``ZLS_SIGNOFF_JOBS``). The run takes hours, so it stays
outside CI. Its closing line counts the steps that passed and failed. While the row ``clock_skew`` of
``tb/pending`` stands, the clock tree step fails, so the command ends with one failed step even when both levels
give SIGNOFF PASS.

The tools needed are the ``signoff`` command, OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys
with its slang frontend, Verilator, Icarus Verilog, KLayout with its Python module and Python 3.

A rebuild repeats. Build A (run record_1_0_try2) and build B (run release_1_0) are the same build inputs built from
clean checkouts in two folders whose paths differ in length, at 8 threads each: every stage's database of both
levels, from synthesis through the detailed route, the ECOs, the timing views and the GDS, is the same file in
both, and so are the 25 files of the hand-off, but the top's global-route database. There the flow's pin access at
global route chose other access points for two pins of one cell; the route guides are the same, the detailed
router computes its own pin access, and the detailed route that follows is the same file. The release record,
``runs/release_1_0.rst``, lists the MD5 sum of every stage's database of both builds. The thread count is fixed at
8 (``ZLS_CORES``), and the repeat was shown at that count only.

Known limits
------------

The figures below are from run release_1_0.

- Clock trees against the plan. ``make clock-skew`` fails on the plan's own targets, which are tighter than the
  specification's, and stays in ``tb/pending`` as ``clock_skew``; it is the one step of ``make signoff`` that
  fails. The block's registers are reached 537.2 ps after the ``clk`` pin at SS on average against 450 ps, and
  each partition's about 307 ps after its clock pin against 200 ps. The partitions' port registers lie up to
  41.8 ps and the top's up to 41.6 ps off their mean at SS against 30 ps, the partitions' clock pins within 23.9 ps
  of each other at FF against 20 ps, and the store macros' clock pins have up to 103.9 ps of slew at TT against
  60 ps. Sign-off's clock checks pass (port skew 41.8 ps against 55.5 ps, slew 47.1 ps against 60 ps). The
  partition's tree needs one level fewer on its trunk and gated branches, and the top's center trees were not
  rebuilt.
- Thin margins. Hold at FF is +1.76 ps at the top, on a scan hop with no logic between two APB context registers
  (``g_context[6].stencil_front_q[27]`` to ``g_context[4].stencil_front_q[27]``): the flow halved that clock leaf
  at global route, and the launching half lost the wire delay that had held the hop; the top's ECO repairs hold
  only to 0 ps on the flow's parasitics. The partition's hold at FF is +3.96 ps on scan hops between clock leaves.
  Setup at SS is +15.5 ps in the partition and +13.6 ps at the top.
- Pin access at the top's global route. In a build of the same layout in another folder (run top_tree_6), the
  flow's pin access at global route chose other access points for one cell, so that stage's database is not
  always the same file; the detailed route computes its own pin access and was the same file. Why the choice
  differs was not traced.
- Estimates. Every memory has a typical-only model, derated by 10% at SS and FF, so the timing views, the power
  figures and the macro figures of the rebanking note are estimates. The kit has no layout for its fake memories,
  and their cells in the GDS are empty.
- The kit's extraction rules have one corner, so the SPEF of SS, TT and FF are one extraction.
- Only scan shift is constrained and signed off in test. Capture at speed was not timed.
