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
