Lautaret-ZLS plan
=================

Lautaret-ZLS is the late depth and stencil test slice of one shader core. Quads whose shaders export depth or a
stencil reference return from the shader out of order. A reorder buffer puts them back in primitive order, and one
of four identical partitions tests each of them against its quarter of a packed D24S8 tile store. Every pixel that
a late fragment writes is reported to hidden-surface removal (HSR), and the tile memory engine (TME) clears,
restores, resolves and discards tiles over the tile port.

The block closes in ASAP7 at 900 MHz with about 100,000 placed cells and 11 SRAM macros. What is seen at the ports
and registers is specified in the Lautaret-ZLS interface, and this plan gives the structure, floorplan and clocking
behind it.

Design
------

The design has two levels. ``zls_part`` is one hardened partition, placed four times as ``u_part0`` to
``u_part3``, and partition ``p`` takes the quads with ``{qy[0], qx[0]} = p``. ``zls_top`` holds the top units,
three ``fakeregfile_128x64`` and the four partition instances.

.. list-table::
   :header-rows: 1

   * - unit
     - level
     - contents
   * - ``zls_rob``
     - top
     - 128-entry ring with quad positions and returned bits in flops, payload in three 128x64 register files
   * - ``zls_dispatch``
     - top
     - context merge, west and east dispatch chains, one credit counter per partition
   * - ``zls_state_regs``
     - top
     - APB slave on ``pclk``, APB and active copies of the eight contexts, commit handshake, STATUS
   * - ``zls_tile_port``
     - top
     - tile command decode, slot states and marks, completion order, ``tile_out``
   * - ``zls_invalidate``
     - top
     - merge of the two return chains' invalidation lanes onto ``inv_*``
   * - ``zls_part``
     - partition
     - port and downstream registers, input queue, E2 to E5 pipeline, return lanes
   * - ``zls_store_ram``
     - partition
     - wrapper of the two ``fakeram_256x64`` of the tile store

SRAMs, clock gates and synchronizers sit behind their own wrappers (``zls_store_ram``, ``zls_clock_gate``,
``zls_reset_sync`` and ``zls_sync``), so the rest of the RTL names no library cell.

Data flow
~~~~~~~~~

The rasterizer allocates a quad at the tail of the reorder buffer, whose position (slot, ``qx``, ``qy``) is kept in
flip-flops beside the ring. The export later writes its payload into the register files at the entry index it
carries, and the entry is marked returned once that write has completed. The head retires one quad per cycle when
its entry has returned, its tile slot lets it pass and its partition has a credit. While the head retires, the
register files are already read for the next entry, but only once that entry has returned, so a retire never uses
a word read before its export was written.

The retired quad picks up the active state of its context (front or back stencil state by its face bit) and is
registered onto one of two dispatch chains. The west chain runs through ``u_part1`` to ``u_part0`` and the east
chain through ``u_part2`` to ``u_part3``. Clear, restore and resolve operations from the tile port unit are merged
into the same chains, so quads and tile operations reach a partition in one order.

Each partition registers every operation at its upstream edge, keeps those for itself and registers the others
again at its downstream edge for the next partition. Its return chain carries credits, invalidations and resolve
data back toward the top in separate lanes, each flow-controlled hop by hop, so a stalled ``tile_out`` never
blocks invalidations. In ``u_part0`` and ``u_part3`` the downstream outputs are left open and the downstream
inputs are tied off at the top.

Marks and commits
~~~~~~~~~~~~~~~~~

A resolve, a discard and a commit each record the tail of the reorder buffer as a mark. A commit waits for the
head to reach its mark. A resolve or discard waits only for the quads of its own slot allocated before its mark,
which the slot counts, so quads of other slots ahead of the mark cannot hold it back and cannot touch its words. A
mark must tell a full buffer from an empty one. With a bare 7-bit index, a mark recorded while all 128 entries are
allocated equals the head at once, and the older quads would take the new state or end the drain early. So each
mark is kept as a count of the entries ahead of it, all of them for a commit and the slot's own for a resolve or
discard. The count falls with each retire that it covers, and the mark is reached when it is zero.

The active copy of a context is loaded in the cycle after the head reaches the commit's mark, and the head is held
for that cycle, so the first quad after the mark retires two cycles after the last quad before it and already sees
the new state. If the buffer is empty when the mark is recorded, the copy is made in the next cycle.

One four-phase handshake carries every posted commit. The APB side raises the request with the set of contexts
whose MARK_PENDING is set, and keeps the set until the acknowledge has fallen. The core marks every context of
the set when the request arrives through its synchronizer, sets their COPY_PENDING bits, and raises the acknowledge
one ``clk`` cycle later, holding it until the request falls. MARK_PENDING falls when the synchronized acknowledge
arrives, and a context posted while a handshake is open goes with the next request. The acknowledge follows the
mark, not the copy, so a commit of one context never waits for another's copy. COPY_PENDING reaches APB through
the status synchronizer, and both crossings are bounded to one ``clk`` period, so COPY_PENDING, set a cycle ahead,
never arrives after the acknowledge. The write lock (MARK_PENDING or COPY_PENDING) therefore has no gap. Neither
synchronizer is reset by ``presetn``, so the lock survives an APB reset.

Partition pipeline
------------------

.. list-table::
   :header-rows: 1

   * - stage
     - edge
     - work
   * - port
     - E1
     - input register of the dispatch chain; operations for another partition go on to the downstream register
   * - issue
     - E2
     - input queue of ``QUEUE_DEPTH`` entries, bypassed when empty; read of both store macros at the quad's address
   * - read
     - E3
     - four FP32 to 24-bit unorm conversions with clamp, beside the SRAM access; read data registered
   * - test
     - E4
     - forwarding mux, depth-bounds, stencil and depth tests, stencil operations; write data registered
   * - write
     - E5
     - store write; the invalidation for the written pixels is registered onto the return chain

Every operation takes one issue slot, and its write, if it has one, lands three edges after issue. An operation may
issue at edge ``t`` unless another issued at ``t-1`` or at ``t-3``, whose write lands at ``t``. So the
single-port macros never see a read and a write in one cycle, an idle partition always issues at E2, and a
partition accepts one operation every second cycle.

Reads are therefore two or at least four edges apart. At four or more, the older write has landed before the
younger read. At two, it has not, and the younger operation takes the older write data through the 128-bit
forwarding mux. For example, quad A issues at edge 10 and quad B, at the same address, at edge 12. A's write data
is registered at 12 and written at 13, B's read at 12 returns the old word, and at E4 (edge 14) B selects A's write
data, which is still in the write register because nothing can issue at 11. The address compare is made one cycle
earlier and registered with B's read data, so the mux select comes straight from a flop.

Tile operations use the same pipeline, hazard compare and forwarding. A tile write writes without reading. A clear
steps through the 64 words of its slot at the issue rate and writes each, and a resolve reads them at the same rate
and sends the data, after the forwarding mux, on the resolve lane. Each therefore holds the partition's queue for
about 128 cycles, and a resolve stalled by its lane holds it longer.

With an empty queue, an operation registered at E1 on edge ``c`` issues at ``c+1`` and is written at ``c+4``,
five edges after it reached the input port, which is the specification's bound. Its invalidation is on
``return_out_inv`` in the cycle after the write.

Memory release
--------------

The architecture assumed one ``fakeram_256x128`` per partition, and the new release withdraws that shape. Each
partition instead has two ``fakeram_256x64``, one per pixel row of the quad. The first holds pixels 0 and 1 in bits
[63:0] of the quad word, the second pixels 2 and 3. Both are read and written together at the word address
``{slot[1:0], qy[3:1], qx[3:1]}``, and four tiles of 64 quads fill the 256 words exactly. The area is unchanged
(two macros of 16.72 x 42 um against one of 16.72 x 84 um), and so is the latency, because both macros sit in the
same pipeline stage.

The build makes its run-time copy of the ASAP7 platform without the withdrawn shape, so any netlist that referred
to ``fakeram_256x128`` would fail to link. The measured latency and throughput on the new memories are recorded
under Targets and results.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - mode
     - period
     - serves
   * - ``clk``
     - ``func``
     - 1111 ps
     - all of the top except the APB side of ``zls_state_regs``, and the four partitions
   * - ``pclk``
     - ``func``
     - 10 ns, asynchronous to ``clk``
     - APB side of ``zls_state_regs`` in the center region
   * - ``clk``, ``pclk``
     - ``shift``
     - 10 ns each
     - scan shift

The only crossings are the commit handshake, the STATUS bits from the core and the APB copies of the contexts,
which the core reads while the write lock keeps them stable. Each is bounded to one ``clk`` period with its hold
check dropped, so the bits of a word arrive together.

Resets
------

The behaviour of ``rst_n`` and ``presetn``, their minimum lengths and what each does to the other domain's traffic
are given in the Lautaret-ZLS interface, Resets. No ASAP7 scan flop has an asynchronous reset, so the logic has
synchronous resets, and each clock must run during its reset. Each reset pin goes to a two-flop synchronizer in its
own domain whose first stage alone clears asynchronously. The RTL drives each partition's ``rst_n`` from its own
registered copy of the synchronized core reset, two stages deep. The partition uses its ``rst_n`` as it arrives,
with no register of its own at the port, so it leaves reset at the first edge at which the pin is high.
Synthesis merges the four equal copies into one register per stage, so one register drives all four partitions
through the buffers that the flow adds, and the path is timed like any other hop. In test, ``test_mode`` bypasses both synchronizers so that the resets
come straight from the pins.

Scan
----

Every flop is a scan flop except the first stage of each reset synchronizer. Clock gates are ``ICGx1`` behind
``zls_clock_gate``, with the test enable on ``scan_en``, so every gated flop shifts.

Chains never mix clocks. Each partition has four chains. At the top, ``scan_in[15:0]`` each pass one partition
chain and then a share of the top's ``clk`` flops, and ``scan_in[17:16]`` hold the ``pclk`` flops. Chain ``c``
enters partition ``c / 4`` at its ``scan_in[c % 4]``. A lockup latch (``DLLx1``, open while ``clk`` is low) sits
between each partition's ``scan_out`` and the first top flop, so the shift from one tree to the other holds
however far the trees are apart. Both levels stitch their chains by location after global placement, each chain in
its own strip, and no chain ends on a synchronizer's first stage.

Once the partition's tree is built, each chain is ordered again inside its strip, leaf clock net by leaf clock net,
so that most neighbours share a leaf buffer and their shift path needs no hold repair. The leaves are taken in a
serpentine over their centroids in 6 um columns, and the flops of one leaf by nearest neighbour. Where the next leaf
is clocked more than 15 ps after the last (SS, placement parasitics), a lockup latch (``DLLx1``, named
``scan_lockup_*``) clocked by the launching leaf sits between the two, so the bit reaches the later leaf half a
period after it left. A latch costs about as much area as two hold buffers. Latches appear in the chain file in
their place, and they neither invert nor delay the shifted bit. On the tree of run part_tree_5 this leaves 5,129
of the 5,641 hops inside one leaf and puts 38 lockup latches in the partition. At global route 338 hold buffers
feed a scan input, against 4,096 with the chains in location order (run record part_tree_1). In run place_3 a partition chain had 1,411
flops and took 263 or 264 top flops after it, so chains 0 to 15 are about 1,675 long and shift in 16.8 us at
10 ns. The two ``pclk`` chains hold 482 and 483 flops.

The scan ports have budgets of our choosing. In shift mode they get 4.0 ns of the 10 ns cycle. In functional
mode the tester holds them still, so the top gives them 111 ps outside (10% of the period), which leaves the rest
for the 500 um from the west edge to ``u_part3``.

Sizes
-----

The queue dominates the partition. An operation on the dispatch chain is 261 bits, so twelve entries hold
12 x 261 = 3,132 flops (2,088 at eight entries, 4,176 at sixteen), plus pointers and a count.

.. list-table::
   :header-rows: 1

   * - partition flops
     - estimate
   * - port and downstream registers, 2 x (261 + 1)
     - 524
   * - queue, 12 x 261 and control
     - 3,145
   * - E2, E3 and E4 registers
     - 790
   * - return lanes with their skid registers
     - 460
   * - sequencer, issue history, reset
     - 30
   * - total
     - about 4,950

.. list-table::
   :header-rows: 1

   * - top flops
     - estimate
   * - quad positions (128 x 10), returned bits, pointers
     - 1,430
   * - export input register (used bits and valid)
     - 176
   * - APB copies of the contexts (8 x 111, on ``pclk``)
     - 888
   * - active copies of the contexts (8 x 111)
     - 888
   * - commit marks, STATUS, APB interface, synchronizers
     - 150
   * - dispatch chain registers (2 x 262) and credit counters
     - 544
   * - tile port registers, slot states, marks, completion order
     - 340
   * - return lane inputs from both chains, invalidation merge
     - 430
   * - total
     - about 4,850

The architecture's estimate of 4,100 top flops counts the reorder buffer, the contexts and the dispatch registers,
which come to about 4,080 here. The port registers of the tile port and the return lane inputs add about 770.

First synthesis
~~~~~~~~~~~~~~~

The counts below come from the flow's synthesis (``make part-synth``, ``make top-netlist``) and placement, on the
ASAP7 RVT cells at the slow corner (runs part_queue_depth and top_place_1, before scan stitching). Placed cells
include the scan flops, buffers and repair, and leave out taps. Today's counts are under Cell count below.

.. list-table::
   :header-rows: 1

   * - level
     - estimate
     - synthesized cells
     - flops
     - placed cells
   * - ``zls_part``, ``QUEUE_DEPTH`` 12, first RTL
     - about 22,000
     - 20,140
     - 4,955
     - 20,983
   * - ``zls_part``, ``QUEUE_DEPTH`` 13
     - about 22,000
     - 21,100
     - 5,633
     - 21,450
   * - ``zls_top`` (own cells)
     - about 12,000
     - 19,523
     - 5,172
     - 19,973
   * - whole block
     - about 100,000
     - 103,923
     - 27,704
     - 105,773

``QUEUE_DEPTH`` was placed at 12, 13 and 14 entries (21,516, 21,450 and 22,839 cells), and 13 came nearest
22,000, so the partition is built with 13 entries. The top is 63% above its estimate. Its flops match the estimate
of 4,850 within 7%, so the excess is logic: the 128-way position and returned-bit muxes of the reorder buffer, the
eight-way context select and the tile port's write queue. The center region was therefore widened (see Floorplan).

Cell count
~~~~~~~~~~

A level's cell count is its standard cells without taps, fill and decaps, and without macros. It is counted by
``make count-cells`` (``scripts/count_cells.tcl``) on the placed database (``3_place.odb``) and on the
signed-off database (each level's ECO result), so it includes scan flops, clock
buffers and every repair buffer. The whole block is the top plus four partitions. Sign-off's figure
``all_levels_cells`` is a different count: synthesized logic cells with buffers and ties aside, summed over the
levels, so it is lower.

.. list-table::
   :header-rows: 1

   * - level
     - placed
     - signed off
     - runs
   * - ``zls_part``
     - 21,367
     - 23,877
     - release_1_1
   * - ``zls_top`` (own cells)
     - 20,216
     - 27,283
     - release_1_1
   * - whole block (top and four partitions)
     - 105,684
     - 122,791
     - release_1_1

Release 1.0 (run release_1_0) signed off 25,217 partition and 26,673 top cells, 127,541 in all, so release 1.1
has 1,340 cells fewer in each partition and 610 more in the top. Its clock cells by kind are in the clock figures
of ``runs/release_1_1.rst``; the rest of the difference was not broken down by kind. Sign-off's ``all_levels_cells`` for the release
databases is 97,028 (18,248 top and 4 x 19,695 partition logic cells), as in release 1.0. Flat timing of the
release reports 122,802 cells, 11 more than this count (3 in the top's netlist and 2 in each partition's), which
was not traced.

Floorplan
---------

The outline is long and narrow, between the shader core and HSR to the north and the TME to the south.

.. code-block:: text

    north pins: export, allocation, invalidation (over the center)
   +---------+--+---------+----------+---------+--+---------+
   | u_part0 |ch| u_part1 |  center  | u_part2 |ch| u_part3 |
   |  (MY)   |  |  (MY)   | ROB, RFs |  (R0)   |  |  (R0)   |
   |         |  |         | dispatch |         |  |         |
   |         |  |         | state    |         |  |         |
   +---------+--+---------+----------+---------+--+---------+
   | spine: clk, pclk, resets, APB, scan                     |
   +---------------------------------------------------------+
    west pins, at the spine: APB, clocks, resets, scan
    south pins: tile port (under the center)

The outline is derived from the cell estimates at the starting utilization of 54%. A scan flop
(``SDFHx1``) is 0.365 um2, and we take 0.09 um2 for an average other cell.

* Partition. 4,950 flops (1,800 um2), 17,000 other cells (1,530 um2) and two macros (1,404 um2) make 4,740 um2,
  which needs 8,780 um2 at 54%. We take 110 x 88 um (9,680 um2). Sixteen queue entries add about 450 um2, which
  still fits at 54%.
* Height. 88 um of partition, a spine of 10 um and 2 um of edge margins give a die 100 um high.
* Center region. The top's 4,850 flops (1,770 um2), 7,150 other cells and three register files (843 um2) are
  placed in the center. At 70 x 88 um and 54%, that leaves 0.10 um2 per other cell, and the strip of spine under
  the center, which takes the tile port registers, raises it to 0.15 um2.
* Width. 4 x 110 um of partitions, 70 um of center and two 10 um channels make 530 um, and a strip of 2.5 um at
  each end brings the die to 535 x 100 um (53,500 um2, 5.35:1).

The first synthesis moved these figures. The partition at ``QUEUE_DEPTH`` 13 has 3,474 um2 of cells and
1,404 um2 of macros, and at 54% its die is 108.864 x 86.400 um (core inset 1.08 um on each side), on a step of
1.728 um in x and 2.16 um in y, so mirrored copies stay on the routing tracks. The top's own cells need a center
region of 88.1 um, with channels and spine of 8.64 um and end strips of 6.9 um, which give a die of
547.8 x 95.0 um (5.8:1). The end strips are wider than planned because the tie cells of ``u_part3``'s downstream
inputs and the west port buffers did not fit in 3.5 um. The table below keeps the first estimate, and
flow/floorplan_top.tcl holds the built one.

.. list-table::
   :header-rows: 1

   * - region
     - x (um)
     - y (um)
   * - west end strip
     - 0 to 2.5
     - 0 to 100
   * - ``u_part0`` (MY)
     - 2.5 to 112.5
     - 11 to 99
   * - channel
     - 112.5 to 122.5
     - 11 to 99
   * - ``u_part1`` (MY)
     - 122.5 to 232.5
     - 11 to 99
   * - center region
     - 232.5 to 302.5
     - 11 to 99
   * - ``u_part2`` (R0)
     - 302.5 to 412.5
     - 11 to 99
   * - channel
     - 412.5 to 422.5
     - 11 to 99
   * - ``u_part3`` (R0)
     - 422.5 to 532.5
     - 11 to 99
   * - east end strip
     - 532.5 to 535
     - 0 to 100
   * - spine
     - 0 to 535
     - 0 to 10

In the top, 54% applies to the center region, where the top's cells and register files are placed. Channels,
spine and end strips hold port-adjacent registers, buffers and tie-offs, and are mostly routing.

``u_part0`` and ``u_part1`` are mirrored (MY) so that every partition's upstream edge faces the center. The
partitions use M1 to M6 throughout, so the top crosses them only north to south on M7, and all east-west traffic
of the top goes through the chains or along the spine. The end strips hold the tie-offs of the far partitions'
downstream inputs.

Inside the partition the two store macros stand in the north corners, against the core's west and east ends
(1.08 um from the chain edges) and mirrored about the partition's vertical center line, with their pins facing
each other across the test logic, 73.3 um apart. The read data paths of both macros are then equal in length.
The chain pins take the two edges below the macros.

We compared this placement at global route with two that keep the macros at least 10 um off the chain edges
and give the chain pins the whole edge on M4 (run record part_floorplan_1). In the first, both macros stand in
the middle of the north edge with their pins 14.08 um apart. In the second, each keeps 10.26 um from its chain
edge. Every run used the same netlist and four threads.

.. list-table::
   :header-rows: 1

   * - at global route
     - macros in the corners
     - macros in the middle
     - macros 10.26 um in
   * - setup WNS and TNS after repair, flow's report (ps)
     - +1.7, 0
     - -4.0, -4.6
     - -4.4, -7.1
   * - setup WNS before repair (ps), endpoints
     - -30.1, 16
     - -37.6, 125
     - -94.0, 118
   * - read-modify-write, stage 3 to stage 4, SS functional (ps)
     - +5.9
     - +0.4
     - +3.4
   * - hold buffers added at global route
     - 128
     - 229
     - 503
   * - wire length (um), M6 usage
     - 203,731, 17.4%
     - 214,240, 30.5%
     - 210,815, 28.5%
   * - standard cell area (um2), taps
     - 4,244.5, 1,089
     - 4,346.5, 1,746
     - 4,403.5, 1,745

The macros' place does not set the loop's speed. Its worst stage, from the stage 3 registers through the
compare to the stage 4 row enables, is 15 or 16 cells deep and takes about 1,000 ps from the register's clock
pin, nearly all of it in cells. The store's read data reach stage 3 with more than 600 ps to spare in all three
runs. Moving the macros inward splits the north half of the partition, so the chain traffic that crosses it
at the macros' height goes over them on M6, and the rows beside the macros add taps. Both tries end below the
built placement on the flow's own figures, so we keep the macros in the corners.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - level
     - edge
     - ports
     - pins
     - layer and spacing
   * - ``zls_part``
     - upstream
     - ``dispatch_in_*`` (262), ``return_out_*`` (151)
     - 413
     - M4 and M6 in turn, from 40.4 um down to about 4 um (never below 1 um), at least two tracks apart on
       each layer
   * - ``zls_part``
     - downstream
     - ``dispatch_out_*`` (262), ``return_in_*`` (151)
     - 413
     - as upstream, at the heights of their upstream partners
   * - ``zls_part``
     - south
     - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, ``part_id``
     - 14
     - M5, near the middle of the edge
   * - ``zls_top``
     - north
     - export (194), allocation (19), invalidation (15)
     - 228
     - M5, three tracks (33 um), over the center
   * - ``zls_top``
     - south
     - ``tile_in_*`` (130), ``tile_out_*`` (130)
     - 260
     - M5, three tracks (37 um), under the center
   * - ``zls_top``
     - west
     - APB (81), ``pclk``, ``presetn``, ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, scan (36)
     - 123
     - M4 and M6 in turn, spread evenly from 2.0 um to half the edge (48.6 um)

Each edge takes its ports in the order of their names (``dispatch_in_data[2]`` before ``dispatch_in_data[10]``),
from the top of the chain band downwards and along the other edges from low to high. Each chain pin on the
downstream edge sits at the same height as its partner on the upstream edge, so every channel wire is straight.
The top of the chain band is 4 um below the macros (86.4 - 42.0 - 4.0 = 40.4 um),
and 413 pins over its 36.4 um need two layers. An M6 pin that would fall on a power strap moves down one track
at a time, so the band ends a little below 4 um. The pin script takes the strap pairs to lie 0.936 um lower
than pdngen puts them (pdngen centers the first strap, VSS, 1.0 um above the core's lower edge, and VDD
follows 0.384 um above it), so 32 of the 206 M6 pins on each edge lie on a strap or within one spacing of it.
The routed partition still passes DRC and LVS (run part_eco_3). With the strap position corrected, the clock
tree's hold repair ran out of buffers (run record part_floorplan_1), so the pins stay as built and the
floorplan check does not hold M6 pins to the straps.

The west pins are spread over the lower half of the west edge, beside the end strip. The strip is 6.9 um wide
and has about 440 vertical tracks on M3, M5 and M7, so the routes from the upper pins down to the spine fit
beside the tie-offs and the grid. In the placed top of run top_route_5 the west pins run from 2.2 to 48.4 um.
The plan first kept them in the lowest 12 um, next to the spine, for an end strip of 2.5 um, but the end strips
were widened to 6.9 um and the pin script was never changed, so the plan now follows the built top. At its
busiest point, just west of the center, the spine carries about 125 signals against more than 300 horizontal
tracks on M4 and M6.

Port budgets
------------

Every partition port is registered at the partition's edge, so each crossing between partitions, or between a
partition and the top, is one register-to-register hop through at most 10 um of channel. The period is shared out
over that hop as follows.

.. list-table::
   :header-rows: 1

   * - share of the hop
     - budget (ps)
     - first estimate at SS (ps)
   * - setup uncertainty
     - 35
     - 35
   * - sending partition, from the mean clock arrival to the output pin
     - 400
     - about 140 (scan flop clock to output about 95 with 5% derate, port buffer, a few um)
   * - channel wire, difference between the two partitions' clock arrivals, and OCV on the clock paths they do
       not share
     - 276
     - about 70 (under 10 for the wire, up to 30 of mismatch, about 30 of OCV)
   * - receiving partition, from the input pin to the register, with setup
     - 400
     - about 80 (port buffer, a few um, setup about 35)
   * - total
     - 1111
     - about 325

Each side's budget is written as an input or output delay of 1111 - 400 = 711 ps on every chain port, counted from
the mean clock arrival at the registers. The minimum delays are 0, so hold at a hop rests on the clock plan rather
than on the budgets. The receiving partition has checked its own hold against data that changes at its mean clock
arrival. Data leaves the sending partition about 45 ps after its clock at FF, so the hop holds while the
receiving partition's clock is less than that much later than the sender's. The top tree matches the four
partition clock pins within 20 ps at FF, and OCV on the unshared clock paths adds about 15 ps, which leaves about
10 ps. The top checks every hop with the partition's timing model, and our flat timing check repeats it on the
routed netlists. The model that ``write_timing_model`` writes leaves out the derates, the early clock-to-output
delays and the slews at the ports, so ``flow/views_derate.tcl`` adds them, and ``make port-timing`` holds the model
to flat timing at every partition pin (run part_views_1). Its late clock-to-output arcs assume a clock slew at the
partition pin of at most 30 ps at SS and 15 ps at FF, and at most 30 fF on an output pin.

On the routed top of run top_route_5 the old views read hold on the hops into a partition up to 12.6 ps better
than flat timing, which left the hop into ``u_part2`` at +0.7 ps at FF. The top's ECO stage (``make top-eco``)
repairs hold on the routed top with the hold uncertainty at the partitions' clock pins raised from 8 to 18 ps, so
that every hop keeps 10 ps. Against the old views it needed 13 ps more for their error (run top_eco_1), which the
rewritten views no longer have (run part_views_1). Its buffers are legalized among locked cells, and only the
nets that they change are routed again.

The top's own ports have the specification's delays, and every output comes straight from a register. What is
left inside, from an input pin to its register or from the clock to an output pin, is 631 ps for export, 521 ps
for allocation and invalidation, 576 ps for the tile port and 5,965 ps for APB.

Clock tree
----------

``clk`` enters on the west edge and runs along the spine to a central driver under the center region. From there,
matched branches run along the spine to the four partition clock pins and to the center's tree. ``pclk`` runs along
the spine to the APB side of ``zls_state_regs`` only.

Each partition's tree is built to one target insertion delay, and the top's tree matches it, so the partitions and
the top registers see the same clock. Our first target for the partition is 200 ps at SS, from its clock pin to
its registers. A partition has about 5,000 sinks and two macros in 110 x 88 um, which takes four buffer levels at
a fanout of about ten plus the pin buffer, at about 40 ps each. The top adds about 150 ps from the west pin to the
central driver (270 um) and about 100 ps on each branch, built to the 210 um to ``u_part0`` or ``u_part3``. Every
register of the block is then reached about 450 ps after the ``clk`` pin at SS. The center's tree is built to
300 ps after the central driver to match. Registers on port paths stay within 30 ps of the mean arrival.

The partition's tree is built once, at the clock-tree stage, in six levels from its clock pin, and every clock
cell in it is SLVT:

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - placed at
   * - root
     - one ``BUFx16f``
     - the clock pin
   * - trunk
     - a ``BUFx16f`` for each group of at most six clock gates, one for the free registers, one for the store macros
     - the centroid of what it drives, the store trunk halfway between the two macro clock pins
   * - pads
     - ``BUFx2``, in front of a branch root that is early
     - that root
   * - clock gates
     - ``ICGx8DC`` above 64 registers, ``ICGx5`` below
     - the centroid of the gate's registers
   * - branches
     - a ``BUFx16f`` for each group of up to six leaves
     - the centroid of its leaves
   * - leaves
     - ``BUFx16f``, up to 16 registers within 40 um
     - by the tree builder

The gates are first split into four groups by location, and each group is then cut into runs of at most six,
each on its own trunk buffer. Most large gates stand together near the middle of the partition, where the
centroids of their registers fall, and 19 of them on one trunk buffer made that branch the latest (run
part_tree_7). A gate's registers are spread over the whole partition, since a queue entry or a pipeline stage
holds one bit of every lane, so a gate drives a few branch buffers rather than its leaves. Without them its output
wire spanned the partition, with 35 ps of wire delay and 120 ps of slew into the leaves at SS (run part_tree_6).
The tree builder builds only the leaves, below each gate and below the free trunk buffer, and the levels that it
puts above them are replaced by our branch buffers. Its own repair of clock nets is left off, because it keeps
a list of drivers that the replaced buffers would stay in (run part_tree_9).

Each store macro's clock pin has a ``BUFx8`` just outside the macro's edge beside the pin, fed from the store
trunk. No register leaf carries a macro's wire, and the macros are matched like any other branch. Fed from the
free registers' tree as in release 1.0, they sat below all of that branch's pads and were clocked about 55 ps
after the registers (run part_tree_6).

Every branch root (each gate, the free trunk and the store trunk) is matched to the latest root without a pad, on
placement parasitics, by ``BUFx2`` pads in front of it, about 24 ps each. A pad's input is lighter than a large
gate's clock pin, so padding some gates speeds up the others on their trunk buffer. The target is therefore read
again after each round, and pads are only added, since removing them as well went back and forth (run
part_tree_8).

The number of levels follows from the stage delay. Routed at SS, an SLVT stage takes 20 to 29 ps in its cell, and
the wire into it 1 to 6 ps, except the root's wire to the gate groups, which takes 28.5 ps because the root stands
at the clock pin on the south edge and the groups up to 85 um from it (run part_tree_9, late arrivals with the 5%
derate). Five such stages, root, trunk, gate, branch and leaf, come to 166 ps from the pin, and the pads add about
30 ps to the mean. Halfway between early and late, as ``make clock-skew`` reads them, the registers are reached at
179 ps on average (157 to 207 ps). An RVT stage in release 1.0's tree took 45 to 68 ps, and the same five levels
would have missed 200 ps. Every clock cell is SLVT for a second reason: a tree of one threshold voltage keeps its
shape between SS and FF, since an SLVT cell is about 1.7 times faster at FF than at SS and an RVT one about 1.9
times. The tree has 604 SLVT cells, and the partition 627 in all, 2.6% of its cells (run part_tree_9).

At the top, the whole tree is built once, at the clock-tree stage, and the global-route stage repairs only data
nets on it. Every clock cell below the central driver is SLVT, like the spine and the partitions' trees, so that
what is matched at SS stays matched at FF.

Before the tree builder runs, ``flow/cts_trunk_top.tcl`` plans the center's trunk. Each clock gate is placed at the
centroid of its registers. A root buffer, ``clk_center_root``, at the centroid of the center's sinks drives one
SLVT ``BUFx16f`` for each quarter of the 17 large gates (100 registers or more), of the 136 small gates, and of the
488 registers and lockup latches that no gate clocks. A quarter of fewer than 16 sinks joins the nearest other
quarter, which leaves three for the free registers. The builder builds only the trees below each gate and each
free-register buffer, from SLVT ``BUFx4``, ``BUFx8`` and ``BUFx12``. It takes its limits of 12 registers within 16
um as guides only, and made pclk leaves of 16 registers over 22 by 26 um with 113.5 ps of slew at TT at global
route (run top_tree_8), so every leaf beyond either limit is then cut in two halves, the far half on a buffer of
the same kind at its centre. A register that the builder left on a branch net gets a leaf buffer of its own. The
gates then become ``ICGx1_ASAP7_75t_SL``. Each register-file clock pin gets an SLVT ``BUFx8`` just outside the
macro edge nearest the pin, and the six are fed from ``clk_center_memory`` at their centroid.

``flow/cts_branches_top.tcl`` builds the spine: a buffer beside the ``clk`` port, a chain to the central driver
under the center, a feed buffer to the center's trunk, and one chain along the spine to each partition's clock pin,
ending in a repeater under the pin. Every branch gets as many repeaters as the longest needs (one), so the four
branches are the same chain of SLVT stages at every corner.

A partition's registers are clocked at its pin's arrival plus its insertion delay, the mean of the shortest and
longest clock paths in its slow view. The center's path is shorter, and a chain of SLVT ``BUFx4`` between the feed
and ``clk_center_root`` (``clk_center_delay_*``) takes up the difference. Its length comes from one stage's delay
measured in the stage, two stages of 24.9 ps on the partition of run part_tree_9. These are the only delay buffers
of the clk tree.

What is left is matched item by item: the four branches, each large gate, each quarter buffer of small gates and
free registers, and ``clk_center_memory``. An item more than a chain stage early gets a ``BUFx4`` pad, then SLVT
``BUFx2`` pads (about 13 ps at SS), until it is within 8 ps of the latest partition. Arrivals are midpoints at SS,
as ``make clock-skew`` takes them. The stage holds both corners, so its early arrivals are FF's, and the midpoint
is taken as the late arrival over the late derate of 1.05. Matching on late arrivals left the center 17.7 ps early
at SS (run top_tree_7), and on the mixed midpoint 69.3 ps late (run top_tree_8). The judge is a global route of the
whole design with three congestion iterations, repeated until every item is within 12 ps. On the same routes a leaf
with a clock pin over 55 ps at SS gets an SLVT ``BUFx16f``, or is halved if it has one already.

pclk keeps the builder's tree from its port, with its 40 gates listed. The builder's three delay buffers on it
(``delaybuf_0_`` to ``delaybuf_2_``) delay its free registers to its gated ones, and are the only ones left at the
top.

The spine's stages are slow because of the buffers, not the wire. Non-leaf clock nets are routed on M6 and
M7, and on M6 (11.9 ohm/um, 0.176 fF/um) a 100 um span adds about 10 ps of wire delay, while the driving
buffer takes most of the stage. At SS a stage driving a 100 um span of M6 takes 67.9 ps with an RVT
``BUFx8``, 54.0 ps with an RVT ``BUFx16f``, 38.9 ps with an SLVT ``BUFx16f`` and 36.5 ps with an SLVT
``BUFx12f`` (``rsz::buffer_wire_delay``). So the spine uses SLVT ``BUFx16f`` in few, long spans, with as many
evenly spaced repeaters as keep every repeater input within 55 ps of slew on the wire's R and C, and the
repeater under each partition pin keeps the pin's 7.4 fF off the chain. That gives spans of 92 um on the trunk
and 108 um to ``u_part0`` and ``u_part3`` (one repeater each), seven stages from the ``clk`` pin to
``u_part0/clk`` and 259 ps at SS at global route, against 521 ps with the earlier ``BUFx8`` every 60 um (run
record top_tree_5).

As built (run record_1_1), every register of the block is reached 389.4 ps after the ``clk`` pin at SS on average
(353.5 to 424.4 ps), each partition's registers 179.2 ps after the partition's own pin, and the top's own registers
383.3 ps after ``clk``. The four partition clock pins lie within 15.6 ps of each other at FF, where global route
had read them within 7.8 ps, the top's port registers stand within 29.8 ps of its mean at SS, and the slowest
register-file clock pin reads 24.9 ps of slew at TT.

A hop between levels holds at FF while the capturing register's clock is later than the launching one's by less
than the data takes to change. Data leaves a port register about 45 ps after its clock at FF. The hold uncertainty
takes 8 ps, and the 5% derates on the clock paths that the two ends do not share, about 150 ps at FF on each side
from the central driver, about 15 ps. That leaves about 22 ps for the capturing clock to be late, against which the
partition clock pins are matched within 20 ps at FF. Every clock cell below the central driver is SLVT, so what is
matched at SS stays matched at FF, and the worst hop between levels keeps 37.8 ps of hold at FF in flat timing
(19.4 ps in release 1.0).

Macro clock pins are held to the same 60 ps of slew at TT as register clock pins, by ``make clock-skew``, because
sign-off's clock-pin check covers only registers.

``make clock-skew`` measures the trees against these targets at SS, FF and TT. Without other inputs it reads the
routed partition and the flat routed top, as ``scripts/signoff.sh`` needs. A trial names its own database on
make's command line with the parasitics of its stage, ``placement`` after the tree or ``global_route`` after
global route, so a tree can be judged before it is routed. For example, the partition's tree at global route is
judged by::

   make clock-skew-part-slow ZLS_SKEW=build/timing/skew_grt \
       ZLS_PART_SKEW_ODB=build/flow/results/asap7/zls_part/base/5_1_grt.odb ZLS_SKEW_PARASITICS=global_route

A trial of the top (``ZLS_TOP_SKEW_ODB``) times the top's own database with the partitions as their views, and
places each partition register at its copy's clock pin plus the arrival found by the partition's own measure at
the same corner. Every summary line names the database and parasitics that it read.

On release 1.0's build both trial stages read the trees later than routed (run tree_measure). At SS the
partition's mean arrival from its pin read 27.6 ps late at global route and 14.6 ps late after the tree, and the
top's own registers 26.2 and 32.5 ps late. On that evidence a mean that meets its target in a trial meets it
routed, and the first routed build with the new trees is measured at all three stages again. The partition
clock pins are the exception. They are matched on global-route parasitics, where they read within 15.8 ps at
FF, and routed they spread to 23.9 ps, so a trial must match them to about 12 ps at global route.

Power and IR drop
-----------------

Power straps are M1 and M2 rails and M5 and M6 straps in the partition. The top's own area has the same grid, and
M7, M8 and M9 straps above it, which join the partitions' M6 grid. The top's IR analysis is fed at bump
locations on M9, not over all straps. Bumps are at most 40 um apart on each rail, which gives three rows of 14
bumps per rail over the die, and each is modelled as a pad-sized feed area on an M9 strap.

The limit of 3% per rail is shared between the levels because their drops add, with 0.5% for the partition and
2.5% for the top. At the typical 0.7 V used for IR, that is 3.5 mV and 17.5 mV. IR power takes 3.0 mW for each
``fakeram_256x64`` and 2.0 mW for each ``fakeregfile_128x64``.

For the logic we take 1.5 uW per flop at 900 MHz, which includes its share of the tree and of the logic it drives.
A scan flop's clock pin alone costs about 0.5 fJ of internal energy and 0.48 fF of pin capacitance per cycle, about
0.67 uW.

.. list-table::
   :header-rows: 1

   * - region
     - area (um2)
     - power (mW)
     - density (W/mm2)
   * - one partition
     - 9,680
     - 6.0 macros + 7.4 logic = 13.4
     - 1.4
   * - center region with its spine strip
     - 6,860
     - 6.0 register files + 7.3 logic = 13.3
     - 1.9
   * - whole die
     - 53,500
     - 67
     - 1.25
   * - a ``fakeram_256x64`` footprint
     - 702
     - 3.0
     - 4.3

We size the grid for the architecture's 2.5 W/mm2, which leaves about a factor of two. The design review scaled an
earlier IR result to 2.0% for the top at 2.5 W/mm2 with pad-sized feeds 50 um apart. The drop goes with the square
of the bump pitch, so 40 um gives about 1.3%, and about 1.0% at the center's 1.9 W/mm2, against the top's 2.5%.
These figures are estimates until the first IR run of each level.

Threshold voltages
------------------

RVT is the base threshold voltage. SLVT cells are left to timing repair and may make up at most 25% of the cells
of each level (about 5,500 in a partition and 3,000 at the top). We expect them mainly in the E4 test logic, where
the read data and the forwarding mux meet the compares, and on the path from the register files through the
context merge to the dispatch registers.

Routing layers
--------------

.. list-table::
   :header-rows: 1

   * - level
     - signals
     - power
   * - ``zls_part``
     - M2 to M6
     - M1 and M2 rails, M5 and M6 straps
   * - ``zls_top``
     - M2 to M7, with M7 north to south only over the partitions
     - M1, M2, M5 and M6 in its own area, M7, M8 and M9 above
   * - both
     - M8 and M9 carry no signal
     -

Throughput and latency
----------------------

The head retires at most one quad per cycle. When consecutive quads spread over the partitions, each partition
sees a quad every fourth cycle on average, half of what it can take, so the block sustains one quad per cycle.
When every quad goes to one partition, the partition's one operation every second cycle sets the rate at half a
quad per cycle.

At half rate the credits must cover the round trip from a credit being spent to its return. For ``u_part0``, the
far end of the west chain:

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - 0
     - the head retires a quad for ``u_part0``, spends a credit and loads the west chain register
   * - 1, 2
     - ``u_part1`` port register, then its downstream register
   * - 3
     - ``u_part0`` port register (E1)
   * - 4
     - ``u_part0`` issues and the operation leaves its queue
   * - 5
     - the credit pulse is in ``u_part0``'s return register
   * - 6, 7
     - ``u_part1`` return input register, then its return output register
   * - 8
     - the top's return input register
   * - 9, 10
     - counter incremented, and a quad can retire on the returned credit

We plan with 11 cycles, in case the top registers the retire once more. At half rate a partition uses 5.5 credits
in that time, so six keep it busy. ``QUEUE_DEPTH`` 13 covers 26 cycles and leaves seven entries to absorb bursts of
spread traffic, and even eight entries would cover 16 cycles.

The latency from the partition's input port to the store write is five cycles with an empty queue, as shown under
Partition pipeline. An operation that arrives one cycle after another to the same partition waits one cycle in the
queue, which is queueing and not latency.

Verification
------------

The Lautaret-ZLS interface and this plan come before the RTL. A Python reference model computes, from the
interface, the conversion, tests and stencil operations of every pixel and the order of every output, and gives
the expected outputs for both testbenches.

The partition testbench (``zls_part_tb``) runs the tests ``function``, ``latency``, ``traffic``, ``workload`` and
``reset`` and prints ``FIGURE store_latency_cycles``. The top testbench (``zls_top_tb``) is self-checking and is
written from the interface by someone other than the RTL's author. Its sustained workload prints
``FIGURE spread_quads_per_kcycle`` and ``FIGURE single_quads_per_kcycle`` and gives the activity for power.

Two small Murphi models, run by ``make model`` outside CI, check the protocol before its RTL. The tile-slot model
checks allocation, export, retire, dispatch, commits and the tile port at message level, with three reorder entries,
two slots, two partitions and two queue entries, and a message that a state does not expect is an error. It assumes
a TME that takes ``tile_out`` beats without waiting to send on ``tile_in``. The pipeline model follows one
partition's read-modify-write pipeline cycle by cycle with its queue, issue rule and forwarding. Both check
ownership, data, order and deadlock, and every counterexample becomes a testbench test. A model that has to be cut
down to finish within five minutes is listed here with what it leaves out.

Each reset is tested alone and together with the other, at its minimum length, from a random start state, in
mid-traffic and in each cycle of a commit handshake, followed by a transfer in the first cycle after the reset ends.
That transfer must be taken exactly at the release edge that the interface gives, neither before nor after, and
after every reset the benches check the ready outputs on both sides of that edge. Our own scripts cover a scan shift
simulation through every chain, a four-state simulation in which no control output is unknown after reset, flat
timing of the chain hops across the hierarchy, and the floorplan and scan targets of this plan.

RTL freeze
----------

The RTL is frozen at commit 83ed19e, whose last change took the queue's kind bits off the head mux's select
tree. The partition was signed off on it (run part_eco_2, and again when rebuilt in run part_eco_3), the top
was signed off on it in run top_route_5, and no run since the freeze has called for an RTL change. A later RTL change needs a reason from a report, a review or a failing test.

At the starting utilization of 54%, the outlines are:

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - core (um)
   * - ``zls_part``
     - 108.864 x 86.400
     - 1.080 to 107.784 in x, 1.080 to 85.320 in y
   * - ``zls_top``
     - 552.960 x 97.200
     - 1.080 to 551.880 in x, 1.080 to 96.120 in y

Targets and results
-------------------

All timing is at SS, 0.63 V, 100 C, and hold also at FF. The measured figures, with the run that gave each, are
kept in the README's table of targets and results and in runs/, and are not repeated here.

.. list-table::
   :header-rows: 1

   * - target
     - value
     - measured by
   * - ``clk``
     - 900 MHz (1111 ps)
     - ``signoff run`` (slack) at each level, and our flat timing
   * - ``pclk``, scan shift
     - 100 MHz, ``pclk`` asynchronous
     - ``signoff run`` in modes func and shift
   * - clock uncertainty
     - setup 35 ps, hold 8 ps, with 5% OCV
     - ``signoff run --early`` in CI (sdc)
   * - input delay
     - export 445 ps, allocation 555 ps, tile port 500 ps, APB 4.0 ns
     - ``signoff run --early`` in CI (sdc)
   * - output delay
     - export 445 ps, allocation 555 ps, tile port 500 ps, invalidation 555 ps, APB 4.0 ns
     - ``signoff run --early`` in CI (sdc)
   * - clock tree
     - partition insertion 200 ps at SS; every register about 450 ps after the ``clk`` pin; port registers
       within 30 ps of the mean; partition clock pins matched within 20 ps at FF
     - ``make clock-skew`` (``scripts/clock_skew.tcl``), and sign-off's clocks check at each level
   * - starting utilization
     - 54% in the partition and in the top's center region
     - ``make check-floorplan``
   * - SLVT
     - at most 25% of cells
     - ``make count-cells``
   * - static IR drop
     - 0.5% partition, 2.5% top, 3% in all per rail
     - ``signoff run`` (ir) at each level, and ``scripts/ir_split.py`` for the sum
   * - cells and macros
     - about 100,000 placed cells, 11 macros
     - ``make count-cells``, and sign-off's figure placed_cells
   * - latency, partition input port to store write
     - at most 5 cycles
     - the partition testbench
   * - throughput, quads spread over partitions
     - at least 980 quads per 1,000 cycles
     - the top testbench
   * - throughput, quads to one partition
     - at least 490 quads per 1,000 cycles
     - the top testbench
