Four flow items left open by release 1.0 (run flow_items_1_1)
=============================================================

- Commit: 13fdbca and the four commits that follow it on this branch (synthesis netlist, ``make handoff``, the
  top's view links, the hold-buffer metric), with the integration note on the unproved compare point.
- Inputs: release 1.0's build B (run release_1_0, ``/var/cache/zls/release_b``), its logs, its sign-off folder and
  its make log. Our own runs used that build's platform copy and sources, and for the top its partition views.
- Threads: 3 (``ZLS_CORES=3``). Synthesis and the top's floorplan run single-threaded, so their files compare with
  build B's. No clean ``make signoff`` was run.

Build folder in the synthesized netlist
---------------------------------------

Yosys writes the source location of every cell into the netlist, and the slang frontend gives it relative to the
repository's root, which leads through ``build`` to the build folder:

.. code-block:: text

   (* src = "../build/src/rtl/zls_part_fifo.sv:108.63-108.83|/usr/local/bin/../share/yosys/techmap.v:287.21-287.22" *)

Builds A and B happen to sit at the same relative place, so their netlists matched. In a folder elsewhere the same
partition synthesis wrote ``../../wbuild/items/main/src`` into 5,752 attributes, and only those lines differed
(1_2_yosys.v ``8dbf87b3...`` against ``90c9d42c...``), while 1_synth.odb kept build B's sum, since OpenROAD reads no
attributes.

ORFS's ``SYNTH_REPEATABLE_BUILD`` unsets ``src`` in ``synth_canonicalize.tcl`` before the canonical RTLIL is written,
and nowhere else (the techmap step adds Yosys's own ``techmap.v`` locations back later, 55 in the partition, which
name the installation, not the folder). We tried it first, and it changed the mapping: ``zls_part_pipeline`` came out
with 3,419 cells instead of 3,344 (459.1 against 449.4 um2) and 1_synth.odb with ``0d8ff082...`` instead of
``797d8019...``. With checkpoints written after each step of the stock script, both designs were the same at
``mem.json`` (after coarse synthesis, attributes aside) and first differed after ``synth -run fine:``, where other
copies of equal wires in the FP32 converters' adders were kept. No pass reads the attributes, so we take the
cause to be the order of Yosys's hash tables, which the attributes change. We did not use the setting.

Instead ``flow/synth.tcl`` unsets ``src`` once the stock script has mapped and written the netlist, and writes it
again. The netlist is then the same text in any folder and the databases are build B's:

.. list-table::
   :header-rows: 1

   * - file
     - build B (release_1_0)
     - this change
   * - zls_part 1_2_yosys.v
     - ``90c9d42c...``, 5,752 ``src`` naming ``../build/src``
     - ``4997bdc5...`` in two folders of different path, no ``src``
   * - zls_part 1_synth.odb
     - ``797d8019...``
     - ``797d8019...`` in both folders
   * - zls_top 1_2_yosys.v
     - ``d5e79ad8...``, 5,529 ``src``
     - ``d9339daf...``, equal to build B's with its ``src`` removed
   * - zls_top 1_synth.odb
     - ``21ece128...``
     - ``21ece128...`` (build B's partition views)
   * - with ``SYNTH_REPEATABLE_BUILD`` (not used), zls_part 1_synth.odb
     - 
     - ``0d8ff082...``, 75 more cells in ``zls_part_pipeline``

Other files of build B that name its folder (``grep -r /var/cache/zls/release_b`` and ``../build/src`` over
``build/flow`` and the rest of ``build``):

- ``zls_top/base/6_views.odb`` and ``6_views.spef`` were absolute links to the top's ECO files. In a copied build
  folder they pointed back into the old one, so the top's views would have come from another build. They are now
  relative (``../eco/6_final.odb``).
- ``1_1_yosys_canonicalize.rtlil`` and ``mem.json`` of both levels keep the relative path in their ``src``. They are
  ORFS's intermediate files, read only inside synthesis, and make goes by their dates.
- Logs (``views_derate_*.log``, the ECO's ``eco.log``, ``apply.log`` and ``merge.log``), ``synth_stat.txt``, the
  scan simulation's logs and compiled benches, and the header comment of ``build/timing/netlists/zls_part.eco.v``
  name library and input paths. None of them is read by a later step or by sign-off.

Landing the change reruns synthesis in every existing build folder, since ``flow/synth.tcl`` is a prerequisite of
synthesis, and with it every later stage by date, although 1_synth.odb is unchanged.

The clean build's order
-----------------------

In build B the top's database, floorplan and placement ran twice, and the partition's placed abstract was written
for nothing. ``make handoff`` asked for ``top-place`` first, which wrote the placed abstract and placed the top on
it. ``part-views`` then wrote the routed abstract, which differs from the placed one in four lines (obstructions on
``SLVTN`` and ``SLVTP``, which the routed partition's SLVT cells bring, as ``generate_abstract`` on build B's
``3_place.odb`` showed against its routed LEF), so it kept its new date. ORFS's ``1_synth.odb`` and ``2_1_floorplan.odb``
depend on ``ADDITIONAL_LEFS``, and the top's ``finish`` rebuilt everything from ``1_synth.odb``. The make log shows
``synth_odb`` at lines 2741 and 7951, the floorplan at 2811 and 8021 and global placement at 3942 and 9152, and the
top's ``3_place.odb`` (14:27:42) is newer than the LEF (14:22:55). ORFS's make on a folder seeded in that state
(dry run) gives the cause:

.. code-block:: text

   /opt/orfs/flow/Makefile:406: update target 'zls_top/base/1_synth.odb' due to: zls_part/base/zls_part.lef
   /opt/orfs/flow/Makefile:410: update target 'zls_top/base/2_1_floorplan.odb' due to: zls_top/base/1_synth.odb zls_part/base/zls_part.lef

So the first pass was never used, and the released top was placed on the routed abstract. ``handoff`` also reached ``top-views``, whose ``top-final``
ran the flow's ``finish`` again, and ORFS merges the GDS on every ``finish`` (its merge depends on the phony
``check-klayout``), so the top's GDS was merged twice (log line 19259).

``make handoff`` now names ``part-views``, ``part-eco``, ``top-eco`` and the top's views file. A dry run of
``make -n signoff`` with ``ZLS_ORFS='echo ORFS'`` on a folder holding build B's placed partition lists these flow
calls in order:

.. list-table::
   :header-rows: 1

   * - before
     - after
   * - zls_part place, zls_top place, zls_part finish, zls_part views (three corners), zls_top finish, zls_top
       ECO report and GDS, zls_top finish, zls_top views (three corners)
     - zls_part finish, zls_part views (three corners), zls_top finish, zls_top ECO report and GDS, zls_top
       views (three corners)

The placed abstract does not appear before, since the seeded folder held one. The old list also repeats from
``zls_part finish`` on, because ``top-views`` calls make again and a dry run writes nothing for it to find.

Each stage now runs once, about 5 minutes less at 8 threads by build B's stage times (the placed abstract 24 s,
the top's database 10 s, floorplan 47 s, placement 219 s and one GDS merge 7 s). The single top pass has the
inputs of build B's second pass: its ``1_synth.odb`` and all four floorplan databases (``2_1`` to ``2_4``) are
build B's files.

The unproved compare point
--------------------------

Sign-off's ``rtl`` check at the top reads ``not a full proof: 1 of 17897 compare points rest on 20000 random
cycles (u_dispatch.west_data[3])``, and its ``points.txt`` lists ``undecided registers u_dispatch.west_data[3]``. In
the RTL the bit loads ``west_tile ? tile_op_partition[1] : retire_quad[4]``. In the synthesized netlist its D input
is ``AND2(head_position[4], NOT west_tile)``, because a west tile operation has partition bit 1 at 0. Partition bit
1 comes from the head of the tile port's write FIFO, which has three entries and a two-bit read index, so at index
3 the RTL reads an unknown. SAT queries on the synthesized netlist (Yosys, with the resolve sequencer idle and read
index 3) find a west tile operation possible even with all three entries' bit set, and an east one impossible. The
netlist reads that bit as 0 there. The only differences from the RTL therefore pass through an unknown, which the
check lets match either value, and the east chain's bit 3, which synthesis folded the same way, is proved. The
integration notes carry the paragraph. Nothing in the design is wrong.

The hold-buffer metric
----------------------

``cts__design__instance__count__hold_buffer`` and its global-route twin are written by OpenROAD's hold repair at
the end of every call, as the figure of its ``Inserted N hold buffers`` line, and a stage keeps the last one. In
build B:

.. list-table::
   :header-rows: 1

   * - stage
     - hold repairs (RSZ-0046, RSZ-0032)
     - metric
   * - partition, clock tree
     - 999 endpoints at -67.5 ps (store ``wd_in``, ``port_data``), 1,262 inserted
     - 1,262
   * - top, clock tree
     - 1,628 endpoints at -84.5 ps (``export_word``, ``beat_data``, ``allocated_position``), 2,346 inserted
     - 2,346
   * - partition, global route
     - 81 endpoints, 80 inserted
     - 80
   * - top, global route
     - the flow's, 1,071 endpoints and 1,123 inserted, then ``flow/grt_post_top.tcl``'s, 6 endpoints and 6 inserted
     - 6

The tree stage's figure is the first repair on a built tree, so it moves with every tree, while the top's
global-route figure is only the second repair's residue. ``runs/release_figures.py`` says so where it reads them.

Not checked
-----------

- No clean ``make signoff`` was run on these commits. The new order rests on the dry run and on the top's single
  pass matching build B through synthesis and floorplan. Placement and later stages were not rebuilt, since
  build B's were made at 8 threads.
- The Yosys pass whose choices follow the attributes was narrowed to ``synth -run fine:``, not further.
- The ``rtl`` check was not run again. The account of the unproved point rests on its files, on the synthesized
  netlist rather than the final one that it reads, and on ``signoff help logic`` for how unknowns are matched.
- The top's tree-stage figure of 7 in run release_1_0_try4, after a table of about 2,000 buffers, was not traced.
  That build is gone.
