Top placement kept in the center
================================

Run top_route_1 left most of the top's own logic in the center, but 952 cells (163 um2) west of it: the APB
registers, the reset synchronizers and 227 context registers sat along the spine under ``u_part1`` and in the
channel between ``u_part0`` and ``u_part1``, drawn by the APB pins on the west edge. The clock trees then had to
reach them. The ``pclk`` tree was rooted in that channel at x = 121 um, with leaf nets 150 um long, and the
``clk`` register tree had a repeater at x = 121 um driving eleven leaf buffers at x = 237 to 252 um (155 ps of
wire delay at FF). The worst paths of several sign-off misses of that run lead back to this spread (the hold
path's capture clock came through that leaf, and the synchronizer of the removal miss stood at the west edge):

.. code-block:: text

   slew/func/TT: 406.51 ps (at most 60), u_state_regs.u_apb.prdata[13]$_SDFFE_PN0P_/CLK
   port_skew/func/FF/clk: 0.076205 ns (at most 0.05555), u_invalidate.inv_valid$_SDFF_PN0_/CLK at 0.5546, mean 0.4784
   hold/func/FF: -0.038701 ns, alloc_valid to u_rob.port_count[1]$_SDFFE_PN0P_/D (its clock 0.5635 ns, the mean 0.4482)
   removal/shift/SS: -0.14721 ns, presetn to u_apb_reset_sync.stage1$_DFF_PN0_/RESETN (the synchronizer at x = 1.7 um)

Changes
-------

- ``flow/place_blockages_top.tcl`` puts soft placement blockages over the spine beside the partitions and over
  both channels before global placement. Global placement keeps out of them, and legalization may still put
  repeaters and clock buffers there. The end strips stay open for the tie cells of the partitions' unused pins.
- ``flow/off_blocks_top.tcl`` moves every cell that the resizer left over a partition to just outside the
  nearest partition edge with rows, before each legalization at the top (placement, clock tree, global route).
  Without it 37 repeaters of the long nets from the west pins and the north edge were left unplaced, more than
  27 um from any row.
- ``flow/pdn_top.tcl`` stops the top's rails and M5 and M6 straps 2.16 um short of the partitions' east and west
  edges, where the router found no room to reach the chain pins in run top_route_1 (24 markers, two shorts).
- The top's repair gets a 20 ps setup margin (``SETUP_SLACK_MARGIN``), since the routed top read about 20 ps
  worse than global route in run top_route_1.

Two other ways were tried first and dropped. A placement fence (``odb::dbRegion``) around the center held the
logic there in global placement, but the placer treated it as one rectangle and put about 3,700 cells over the
register files inside it, and the buffers that timing-driven placement keeps joined no fence and drifted 200 um
east (-1411 ps after placement). Repair margins of 20% on slew and capacitance buffered the partition reset's
fanout as a chain of about 30 buffers (-810 ps after placement), so they were taken out again.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - run top_route_1
     - this run
   * - top cells west or east of the center (ties in the end strips included)
     - 960
     - 513
   * - worst setup slack after placement (SS, estimated parasitics)
     - +33.3 ps
     - +41.7 ps

The cells left outside the center are the 298 tie cells of ``u_part0`` and ``u_part3`` in the end strips and
the repeaters of the west pins' nets along the spine.

Clock tree (first look)
-----------------------

``make top-grt`` then built the clock tree on this placement. The branches were matched as before (target
874.3 ps at SS, every load of the central driver within 6 ps of it), but the free registers' tree still reaches
the core reset synchronizer, which the placer left at the west end strip beside the ``rst_n`` pin (x = 1.5 um).
Its level-one buffer therefore sits at x = 163 um and drives 15 leaf buffers over 336 um, and two leaf nets in
the center span 86 and 97 um. At FF with placement parasitics that leaf took 284 ps, against about 20 ps for the
others:

.. code-block:: text

   63.85  632.67 ^ clkbuf_1_0_1_clk_regs/Y (BUFx12_ASAP7_75t_R)
  283.57  916.25 ^ clkbuf_leaf_6_clk_regs/Y (BUFx8_ASAP7_75t_R)
   4.43  920.68 ^ u_rob.alloc_index[5]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_R)
 -269.96   slack (VIOLATED)   (hold, scan input, before repair)

Hold repair after the tree found 1,627 failing endpoints and stopped at -82.9 ps on that scan input
(``RSZ-0064``). Global route had no overflow (16.8% of the resource used) and ended, after its repair, at
+20.1 ps setup and -59.5 ps hold (460 endpoints before that repair), against -1.2 ps and -9.5 ps in run
top_route_1, so detailed routing was not started on it.

Reset synchronizers in the center
---------------------------------

Both reset synchronizers now move to the center's south-west corner after global placement
(``flow/place_post_top.tcl``), since their inputs are asynchronous and bounded to a whole period; the eight
flops are then legalized with the rest. Placement, the tree and global route were run again:

.. list-table::
   :header-rows: 1

   * - figure
     - synchronizers at the west edge
     - synchronizers in the center
   * - setup after placement (SS, estimated)
     - +41.7 ps
     - +40.6 ps
   * - clock tree target (SS, every load of the central driver within 7 ps of it)
     - 874.3 ps
     - 804.1 ps
   * - hold after repair at the tree (placement parasitics)
     - -82.9 ps
     - -8.1 ps
   * - global route overflow
     - 0
     - 0
   * - setup after repair at global route
     - +20.1 ps
     - +20.6 ps
   * - hold after repair at global route
     - -59.5 ps
     - +10.0 ps (295 endpoints before repair)

With setup and hold both met at global route, detailed routing was started on this database (``make
top-route``, 8 threads). Its passes left 10,027, 1,513, 1,174, 49, 10 and 10 markers. None is at the
partitions' edges any more, where all 24 of run top_route_1 were. The ten left after the sixth pass lie in the
center on M3, next to the M2 to M5 supply vias:

.. code-block:: text

   violation type: Metal Spacing
        srcs: net:_14857_ net:VDD
        bbox = (280.2570, 32.1130) - (280.2600, 32.1470) on Layer M3
   violation type: Short
        srcs: net:VDD net:net5162
        bbox = (265.0470, 15.9130) - (265.0500, 15.9470) on Layer M3

The seventh pass had not ended after ten minutes, and the router was stopped there, since the final stage and
sign-off could not follow within the session. The final stage and sign-off were not run on this database.

Not yet checked
---------------

The rows beside the partitions' east and west edges end 2 um from them, and the rails now end 2.16 um from
them, so the last cell of such a row (in the channels and the end strips) overlaps its rail only in part. The
placed database has such cells (for example ``wire1915`` at x = 121.446 to 122.310 um, rail to 122.28 um). No
cell can lie wholly past the rail's end, since the narrowest cell is wider than the 0.14 um left, but whether
sign-off's grid and LVS checks accept the partial overlap has not been seen yet.
