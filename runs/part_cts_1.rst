Partition scan chains and clock tree, first runs
================================================

These runs start from the placement of ``zls_part`` at ``QUEUE_DEPTH`` 13 (5,632 flops) and were made with
``make part-cts`` and ``make part-grt`` on 8 threads. Figures are at SS with placement or global-route
parasitics, so they are the flow's own and not sign-off's.

Scan chains
-----------

``flow/scan_stitch.tcl`` runs before the resizer at the end of global placement. It cuts the core into four
vertical strips with equal flop counts and snakes each chain up and down an even number of 3 um columns, so that
every chain starts and ends at the south edge beside its scan pins. A buffer is placed at each scan input, and a
buffer beside the last flop replaces the tie cell that drove each scan output. The order is written to
``scan_chains.tsv`` in the results folder for the shift simulation.

.. code-block:: text

   Scan chains stitched: 1408 1408 1408 1408 flops, order in .../scan_chains.tsv
   hops 5628 total 6856 um mean 1.22 max 13.7

Clock tree
----------

The store macros' clock pins are taken off the net before the tree is built and are put on the nearest leaf of
the ungated register tree afterwards. The tree is estimated with M5's resistance (``set_wire_rc -clock -layer
M5``), and repair then reads ``flow/zls_part.repair.sdc``, which is the functional SDC with scan enable left
free, so that the shift paths get hold repair.

The first global route (grt_1) was stopped after six minutes in ``repair_design``. A stack trace showed the
resizer buffering one net and rerouting every new branch:

.. code-block:: text

   grt::GlobalRouter::updateDirtyRoutes(bool)
   est::EstimateParasitics::ensureWireParasitic(...)
   rsz::Resizer::resizeToTargetSlew(...)
   rsz::RepairDesign::makeRepeater(...)

That net was ``scan_en``, which was held constant during placement and so still had its 5,924 loads on the port.
The second run (cts_2) calls ``repair_design`` in the clock tree hook right after the repair SDC is read, which
buffered it with placement parasitics in seconds (``Inserted 252 buffers in 1 nets``). Global routing then took
under four minutes.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - WNS (ps)
     - TNS (ps)
     - worst hold (ps)
     - hold buffers
     - overflow
     - cell area (um2)
   * - cts_1
     - clock tree
     - +0.5
     - 0
     - +10.0
     - 3,511
     - 
     - 
   * - grt_1
     - stopped in repair_design
     - 
     - 
     - 
     - 
     - 0
     - 
   * - cts_2
     - clock tree
     - +0.6
     - 0
     - +10.0
     - 3,485
     - 
     - 
   * - grt_2
     - global route
     - -1.6
     - -1.6
     - +2.7
     - 274 more
     - 0 (28.7% used)
     - 4,329 (57.1% of the core)

The worst setup path at global route is the test stage of the read-modify-write loop
(``u_pipeline/stage3_stored[23]`` to ``u_pipeline/stage4_rows[0]``). Layer use is 44% on M2, 34% on M3, 36% on
M4, 8% on M5 and 18% on M6.

Open points
-----------

The tree misses the planned insertion delay of about 200 ps. At SS with placement parasitics, the clock arrives
at the flops between 336 and 420 ps (mean 370 ps for the 5,562 flops behind clock gates, 400 ps for the 70
ungated ones), and at the clock gates between 162 and 296 ps. The tree builder puts the 33 clock gates on a tree
of their own, and each gated branch then adds two or three buffer levels after the gate.

The store macros are clocked at 448 and 453 ps, about 80 ps after the mean of the flops, because the nearest
ungated leaf lies 57 and 61 um away. A buffer of their own, on the ungated tree and next to the pins, would
remove most of that.

Hold repair added 3,485 buffers (8.4% of the area), and 3,344 of them drive a scan input. The chains cross many
gated branches, whose clocks differ by up to 60 ps. Ordering each chain by leaf net before location should cut
that count.
