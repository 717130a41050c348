Lautaret-ZLS release 1.0
========================

Release 1.0 is the first hand-off of Lautaret-ZLS to chip integration: the late depth and stencil test slice
of one shader core, built in ASAP7 at 900 MHz as one hard block, ``zls_top``, with four copies of the hardened
partition ``zls_part``. Every partition's tile store is two ``fakeram_256x64``, since the memory release withdrew
``fakeram_256x128``, and both levels are built and signed off on the restricted memory set.

This is a draft: release 1.0 is not made. Its clean run (run release_1_0_try2, commit 736e5ec) gave SIGNOFF
PASS at both levels and passed the release bars, but ``make flat-timing`` failed, which is not a row of
``tb/pending``. Its mend is checked on that run's databases (run port_timing_fix) and waits for a new clean run.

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

- Clock trees against the plan. ``make clock-skew`` fails on the plan's own targets, which are tighter than the
  specification's, and stays in ``tb/pending`` as ``clock_skew``. On runs part_eco_5 and top_eco_2 the block's
  registers were reached 524.3 ps after the ``clk`` pin at SS on average against 450 ps, and each partition's
  about 293 ps after its clock pin against 200 ps. The partitions' port registers lay up to 52.9 ps and the top's
  up to 54.8 ps off their mean at SS against 30 ps, the partitions' clock pins within 23.1 ps of each other at FF
  against 20 ps, and the store macros' clock pins had 93.6 and 77.1 ps of slew at TT against 60 ps. Sign-off's
  clock checks pass. The partition's tree needs one level fewer on its trunk and on its gated branches, and the
  top's center trees were not rebuilt.
- Views against flat timing. ``make port-timing`` fails on run top_eco_2 and stays in ``tb/pending`` as
  ``port_timing``. The partition's views read hold better than flat timing on 174 pins at FF, by at most 0.16 ps,
  and on 91 pins at SS, by up to 50.1 ps on the scan inputs of ``u_part0``, and setup better on 7 scan inputs at
  FF, by at most 3.4 ps. On the scan inputs the comparison's flat session launches the top's inputs from another
  reference register than the views session; the 0.16 ps at FF is the views' own error (run port_timing_trace). The Lautaret-ZLS integration notes, Timing views, give the
  worst pins.
- Small margins. Hold at FF is +0.3 ps in the partition (run part_eco_5), on a scan hop out of a clock leaf that
  the ECO swapped to SLVT, and flat timing across both levels reads the same. At the top sign-off reads +3.4 ps
  of hold at FF, and the ``clk`` port registers lie 55.0 ps from their mean against its 55.5 ps (run top_eco_2).
- Estimates. Every memory has a typical-only model, derated by 10% at SS and FF, so the timing views, the power
  figures and the macro figures of the rebanking note are estimates. The kit has no layout for its fake memories,
  and their cells in the GDS are empty.
- The kit's extraction rules have one corner, so the SPEF of SS, TT and FF are one extraction.
- Only scan shift is constrained and signed off in test. Capture at speed was not timed.
