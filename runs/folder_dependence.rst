Why the build depends on its checkout folder (run folder_dependence)
=====================================================================

The clean build of run release_1_0_try2 gave another partition layout than the stage-by-stage build of the same
sources, from the first step of global placement on. We traced it to the pin script. ``pin_names`` in
``flow/pin_util.tcl`` sorted the port handles that ``get_ports`` returns, and a handle spells out the port's
address. The partition's chain and south pins therefore took their positions in the order of their addresses in
memory, which changes from run to run under address randomization, and with the length of the folder's path
when randomization is off. The build depends on its folder only in the sense that every run draws another pin
order, in any folder.

Setup
-----

- Commit c029ebf, in three clones under one scratch folder, ``a`` and ``b`` (paths of equal length) and
  ``longer_c`` (7 characters longer), each with ``build`` linked to its own folder.
- Each build folder was seeded with the platform copy, the sources and the synthesis results of the
  stage-by-stage build, so all runs start from one netlist and one ``1_synth.odb``, unless noted.
- Each run removed the floorplan and placement results and ran ``make ZLS_CORES=2 part-floorplan`` or
  ``make ZLS_CORES=2 part-gp``, one run at a time. A run takes about 50 s to the floorplan and 2 min 20 s to
  global placement.
- Compared for each run: the MD5 sum of every result database, a DEF written from ``2_1_floorplan.odb`` and from
  ``3_3_place_gp.odb``, the pin positions read from ``2_1_floorplan.odb``, and the initial placement's lines in
  ``3_3_place_gp.log``.

Inputs
------

The synthesized netlists of the stage-by-stage build and of a fresh synthesis in ``longer_c`` differ in 5,752
lines, all of them ``src`` attributes (``../../var/cache/zls/build/src/rtl/...`` against ``../build/src/rtl/...``).
Once the attributes are stripped the files are equal. ``1_synth.odb`` is the same file for both netlists
(``797d8019740c``), so the attributes never reach the database. The SDC files of every stage, the hook scripts and
the platform copy are the same in every folder. No result database or SDC holds a folder path (``strings`` found
no ``/var/cache``, ``wbuild`` or ``build/src`` in ``1_synth.odb``, ``2_1_floorplan.odb``, ``3_3_place_gp.odb``
or the SDC files).

The first database that differs is ``2_1_floorplan.odb``. Between two runs in one folder its DEF differs only
inside ``PINS`` (1,118 lines), and ``3_2_place_iop.tcl`` holds the same set of pin positions under other names.
For example, ``dispatch_in_data[0]`` is on M4 at 10.236 um in the stage-by-stage build and at 21.18 um in an
earlier build of the same netlist in another folder. The set of positions is fixed by the pin script, and only
the port that each position gets changes.

Cause
-----

``get_ports`` returns SWIG handles, and ``lsort -dictionary`` sorts them as strings. Two sessions on the same
``1_synth.odb`` in one folder, each with the first four handles of ``dispatch_in_data*`` and the first names
after the sort:

.. code-block:: text

   handles  _00b9fad11e560000_p_Port _80b6fad11e560000_p_Port _40b5fad11e560000_p_Port _00b4fad11e560000_p_Port
   sorted   {dispatch_in_data[242]} {dispatch_in_data[246]} {dispatch_in_data[24]} {dispatch_in_data[253]} ...

   handles  _003941d728560000_p_Port _803641d728560000_p_Port _403541d728560000_p_Port _003441d728560000_p_Port
   sorted   {dispatch_in_data[228]} {dispatch_in_data[217]} {dispatch_in_data[239]} {dispatch_in_data[24]} ...

The hex digits are the address, lowest byte first. The machine randomizes addresses
(``/proc/sys/kernel/randomize_va_space`` is 2), so the order of the handles is new in every session. With
randomization off (``setarch x86_64 -R``) the order repeats, and it moves with anything that shifts the heap
before the ports are allocated. The working folder's path and the size of the environment did so in a scratch
session (a 500-character variable gave another order).

``pins_part.tcl`` walks that list down the chain band, M4 and M6 in turn, and places each downstream partner at
the same height, so the 413 chain pins and the 14 south pins change positions in every floorplan run. The
netlist, the floorplan's metrics and the band stay the same, and global placement starts from other pin
positions. ``pins_top.tcl`` takes the top's 611 pins through the same procedure (two sessions on the top's
``1_synth.odb`` gave two orders of its west and north pins).

Experiments
-----------

Each row is one run. MD5 sums are the first 12 digits. "Iter 1" and "Iter 2" are the initial placement's first
residual and second wire length in ``3_3_place_gp.log``.

.. list-table::
   :header-rows: 1

   * - run
     - folder
     - setting
     - ``2_1_floorplan.odb``
     - ``3_3_place_gp.odb``
     - iter 1
     - iter 2
   * - stock_a1
     - a
     - as on main
     - ``3af7b19ef7b1``
     - 
     - 
     - 
   * - stock_a2
     - a
     - as on main, again
     - ``147fb4d571ce``
     - 
     - 
     - 
   * - noaslr_a1
     - a
     - randomization off
     - ``beaee9ffc3a7``
     - 
     - 
     - 
   * - noaslr_a2
     - a
     - randomization off, again
     - ``beaee9ffc3a7``
     - 
     - 
     - 
   * - noaslr_b1
     - b (same path length)
     - randomization off
     - ``beaee9ffc3a7``
     - 
     - 
     - 
   * - noaslr_c1
     - longer_c
     - randomization off
     - ``45287ecd8c34``
     - 
     - 
     - 
   * - stock_gp_b1
     - b
     - as on main
     - ``e12194afde1e``
     - ``24ce6152d8b5``
     - 0.00044254
     - 108,096,928
   * - stock_gp_b2
     - b
     - as on main, again
     - ``6b23c50f6b1b``
     - ``7f72c5595a5d``
     - 0.00066041
     - 108,099,599
   * - fix_gp_a1
     - a
     - pins by name
     - ``27d45da77d5a``
     - ``7d2d47cefe4a``
     - 0.00057638
     - 108,073,725
   * - fix_gp_c1
     - longer_c
     - pins by name
     - ``27d45da77d5a``
     - ``7d2d47cefe4a``
     - 0.00057638
     - 108,073,725
   * - fix_gp_a2
     - a
     - pins by name, again
     - ``27d45da77d5a``
     - ``7d2d47cefe4a``
     - 0.00057638
     - 108,073,725
   * - fix_synth_c1
     - longer_c
     - pins by name, own synthesis (other ``src`` attributes)
     - ``27d45da77d5a``
     - ``7d2d47cefe4a``
     - 0.00057638
     - 108,073,725
   * - replay_b1
     - b
     - pin order of the stage-by-stage build
     - ``c22097cc4e7c``
     - ``ec820a243816``
     - 0.00044254
     - 108,083,220
   * - replay_rel3_b1
     - b
     - pin order of a clean build of c029ebf in another folder
     - ``3ccf752bfd2a``
     - ``0ed6a6223f0e``
     - 0.00044254
     - 108,087,447

The stage-by-stage build has ``c22097cc4e7c`` and ``ec820a243816``, made at 8 threads. The clean build of
c029ebf, which was running in another folder at 8 threads during this run, has ``3ccf752bfd2a`` and
``0ed6a6223f0e`` from its own synthesis (the other ``src`` prefix). Both replays reproduce those databases bit
for bit, from the stage-by-stage netlist, in a third folder and at 2 threads. So the pin order alone decides
the partition's layout through global placement. The first residual is no witness of the pins, since three
different orders gave 0.00044254.

Global placement itself repeats. It gave one database from one floorplan in every pair above, across folders and
at 2 and 8 threads. No run at 1 thread was made.

The replays used a patch to ``pin_names`` that was never committed. It reads the order from a file named by
``ZLS_PIN_ORDER`` and keeps the ports of each call in that order. The order was read back from a floorplan
database by a scratch session, since the script places the upstream pins M4 first and then M6 in turn, each
layer lower than its previous pin, and the south pins from west to east:

.. code-block:: tcl

   set m4 [lsort -integer -decreasing -index 2 [lsearch -all -inline -index 1 $west M4]]
   set m6 [lsort -integer -decreasing -index 2 [lsearch -all -inline -index 1 $west M6]]
   for {set i 0} {$i < max([llength $m4], [llength $m6])} {incr i} {
       if {$i < [llength $m4]} { puts $out [lindex $m4 $i 0] }
       if {$i < [llength $m6]} { puts $out [lindex $m6 $i 0] }
   }
   foreach entry [lsort -integer -index 2 $south] { puts $out [lindex $entry 0] }

Fix, on the branch folder-dependence
------------------------------------

``pin_names`` now sorts the port names, so every edge takes its ports in dictionary order
(``dispatch_in_data[2]`` before ``dispatch_in_data[10]``). Runs fix_gp_a1, fix_gp_c1, fix_gp_a2 and fix_synth_c1
then gave one floorplan and one placed database in two folders of different path length, twice in one folder,
and from a netlist with other ``src`` attributes. The fix is not on main.

Global placement against the address orders, from ``3_3_place_gp.json`` and the log (ideal clocks, estimated
parasitics):

.. list-table::
   :header-rows: 1

   * - pin order
     - setup WNS (ps)
     - HPWL at the second timing-driven step (um)
   * - stage-by-stage build (address order)
     - +21.4
     - 103,114,365
   * - clean build of c029ebf (address order)
     - +24.2
     - 103,156,728
   * - stock_gp_b2 (address order)
     - +16.4
     - 102,756,898
   * - by name (fix_gp_a1)
     - +8.8
     - 104,201,748

The placed database of fix_gp_a1 holds 21,363 cells (5,645 scan flops), 3,468.9 um2 of cell area and 54.6%
utilization (``scripts/count_cells.tcl``), and ``scripts/check_floorplan.tcl`` passes on it.

Cost
----

Either way of fixing the order changes the partition's pins and therefore its abstract, so both levels must be
rebuilt and signed off again. That lands only after release 1.0.

- Pins by name (the branch). It is a change of four lines, and the order can be read from the names. The name
  order read the worst setup of the four orders at global placement, 8 to 15 ps below the address orders, so it
  must be judged at global route before it replaces them.
- A recorded order. The order of a chosen build is written to a list per level by a script and read by
  ``pin_names``. The replays show that this reproduces that build's databases through global placement, so a
  list taken from the build that is signed off would let a clean checkout rebuild it. The cost is two generated
  lists (427 partition names and 611 top names) with their generator, and the list must be written again
  whenever a port is added.
- Dropping ``src`` attributes in synthesis, or building in a fixed path, changes nothing, because neither the
  attributes nor the path reach the databases.

Later stages, pins by name
--------------------------

From the same placed database (``7d2d47cefe4a``, pins by name), ``make ZLS_CORES=4 part-grt`` ran once in
folder ``a`` and once in ``longer_c``:

.. code-block:: text

   3fe173ef28a8 3_4_place_resized.odb   3fe173ef28a8 3_4_place_resized.odb
   081640a90585 3_5_place_dp.odb        081640a90585 3_5_place_dp.odb
   331dee1a787d 4_1_cts.odb             331dee1a787d 4_1_cts.odb
   3730aebba01a 5_1_grt.odb             1e26bf1d8667 5_1_grt.odb

Resizing with scan stitching, detailed placement and the clock tree repeat exactly. The two global-route
databases differ in 8 bytes of their size and in binary data past their middle, while the DEF written from each,
every instance with its master, place and orientation, every net's route guides, the block's properties and the
route guide file are equal, and so are the stage's metrics. What the 8 bytes hold was not found. Detailed routing
was not repeated.

Not checked
-----------

- Detailed routing and the ECO were not repeated (above for the stages up to global route).
- The top's flow was not run. Its pin order was shown to change only in sessions on its synthesized database.
- ``flow/eco_part.tcl`` sorted cell handles (``lsort -unique $port_registers``). There the list only feeds
  a mean and a set of clock leaves, so its order could change only the last bits of the mean. It goes by name
  since the pins do (run eco_hold, section on leaves of 16).
- Whether the name order times as well as an address order after the clock tree and routing.

Pins by name on main
--------------------

The pin procedure by name went into main with a test in CI (``make pin-order-test``: 48 ports declared in
opposite orders, bus ranges reversed, get the same pins; the procedure that sorted handles moved 16 of the 48).
The first clean build of it (run record_1_0) and a second build of the same commit, in a folder with a longer
path and at the same 8 threads on 4 cores, gave the same MD5 sums for the partition's synthesis, floorplan and
global placement:

.. code-block:: text

   90c9d42cdd51dd2d1ec4a806bf23b535 1_2_yosys.v
   797d8019740c01a0ea8b514a6d85b576 1_synth.odb
   27d45da77d5a6811abc348875c7b629b 2_1_floorplan.odb
   d274663aaa77b82b6160996a6e61ac80 2_4_floorplan_pdn.odb
   7d2d47cefe4aa155df5131650497a718 3_3_place_gp.odb

The placed database is the one that this run's folders ``a`` and ``longer_c`` gave with pins by name.
