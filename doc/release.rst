Lautaret-ZLS release 1.0
========================

Release 1.0 is the first hand-off of Lautaret-ZLS to chip integration: the late depth and stencil test slice
of one shader core, built in ASAP7 at 900 MHz as one hard block, ``zls_top``, with four copies of the hardened
partition ``zls_part``. Every partition's tile store is two ``fakeram_256x64``, since the memory release withdrew
``fakeram_256x128``, and both levels are built and signed off on the restricted memory set.

This is a draft: release 1.0 is not made. Its recorded build (build A, run record_1_0_try2, commit 51f8a8e, a
clean checkout) gave SIGNOFF PASS at the partition, and at the top failed only on rows of ``tb/pending`` that
excused nothing any more or stood for the old record. With those rows removed, ``signoff run --record`` on its
databases gave SIGNOFF PASS at both levels, and its figures are the record in ``runs/signoff.csv``. Every
database of that build is the same file as in builds of the same layout in other folders, but the top's
global-route database. The release is the second clean build of the commit that holds this record, which must
repeat it. The figures and hand-off views in the integration notes still come from run release_1_0_try4.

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

The latency and throughput measured on the new memories are in the Lautaret-ZLS tile store rebanking note.

Figures of the release run are not yet in.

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

Figures of the release run are not yet in.

Known limits
------------

The figures below are from run release_1_0_try4, the latest clean build.

- Sign-off of the top. ``record`` fails: the top's wire length lies 2.6% below the figure recorded from the
  stage-by-stage top (row ``zls_top:record:wire_length_um`` in ``tb/pending``). Each floorplan draws another pin
  order (run folder_dependence), so no rebuild can be held to recorded figures until the build repeats.
- Clock trees against the plan. ``make clock-skew`` fails on the plan's own targets, which are tighter than the
  specification's, and stays in ``tb/pending`` as ``clock_skew``. The block's registers are reached 531.7 ps after
  the ``clk`` pin at SS on average against 450 ps, and each partition's about 302 ps after its clock pin against
  200 ps. The partitions' port registers lie up to 45.9 ps and the top's up to 49.1 ps off their mean at SS
  against 30 ps, the partitions' clock pins within 24.7 ps of each other at FF against 20 ps, and the store
  macros' clock pins have up to 104.6 ps of slew at TT against 60 ps. Sign-off's clock checks pass.
- Views against flat timing. ``make port-timing`` passes since flat timing counts the coupling on partition port
  nodes (run port_timing_trace_2). The Lautaret-ZLS integration notes, Timing views, give the figures.
- Small margins. Hold at FF is +4.2 ps in the partition here, but the three earlier builds that reached sign-off
  (runs part_eco_5, release_1_0_try2 and release_1_0_try3) read +0.29 to +0.57 ps, each on a scan hop out of a
  clock leaf that the ECO swapped to SLVT. At the top sign-off reads +6.7 ps of hold at FF, and the ``clk`` port
  registers lie 49.3 ps from their mean against 55.5 ps.
- Estimates. Every memory has a typical-only model, derated by 10% at SS and FF, so the timing views, the power
  figures and the macro figures of the rebanking note are estimates. The kit has no layout for its fake memories,
  and their cells in the GDS are empty.
- The kit's extraction rules have one corner, so the SPEF of SS, TT and FF are one extraction.
- Only scan shift is constrained and signed off in test. Capture at speed was not timed.
