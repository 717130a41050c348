Lautaret-ZLS integration notes
==============================

Lautaret-ZLS is delivered as one hard block, ``zls_top``, with four copies of the hardened partition ``zls_part``
inside. It sits between the shader core and HSR on its north edge and the tile memory engine on its south edge.
The behaviour at its ports is specified in the Lautaret-ZLS interface, and the structure behind it in the
Lautaret-ZLS plan. The figures below come from the databases that sign-off reads: run part_eco_5 for the
partition, and for the top run top_eco_2, which added four hold buffers to the routed top of run top_route_6.

Instantiation
-------------

``zls_top`` has no parameters. The partition's queue depth is fixed inside the block. In functional operation
``test_mode`` and ``scan_en`` are tied to 0. The block uses two memory shapes, ``fakeram_256x64`` (two in each
partition) and ``fakeregfile_128x64`` (three in the top), and no netlist of it names the withdrawn
``fakeram_256x128``. The Lautaret-ZLS tile store rebanking note gives how the store uses its two macros and what
was measured on them.

Outline and pins
----------------

The die is 552.960 x 97.200 um, long side east to west. Every pin is placed on the die edge. North and south pins
alternate between M5 (0.024 x 0.240 um) and M7 (0.032 x 0.240 um) and lie over the center region. West pins
alternate between M4 (0.240 x 0.024 um) and M6 (0.240 x 0.032 um) and lie in the lower half of the edge, beside
the spine that carries them inward. The east edge has no pins.

The table is generated from the routed top by ``make pin-table`` and gives, for each port, its edge, layers and
the span of its pins along the edge (x for north and south, y for west, from the die origin). The exact place of
every pin is in the top's LEF.

.. include:: zls_top_pins.rst

Signals of the block use M2 to M7, and over the partitions only M7, north to south. M8 and M9 carry the block's
grid. The block's LEF obstructs every layer from M1 to M9 from x = 0 to 551.88 um over the full height, so the
chip routes no signal over the block. The last 1.08 um at the east edge lies outside the block's core and is left
open in the LEF.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, with no switches. Its grid ends in M8 and M9 straps over the whole
die, and the chip connects to the M9 straps.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - net
     - width (um)
     - centers (um)
     - straps
   * - M9
     - vertical
     - ``VDD``
     - 1.6
     - x = 7.08 + 20 n, up to 547.08
     - 28
   * - M9
     - vertical
     - ``VSS``
     - 1.6
     - x = 5.08 + 20 n, up to 545.08
     - 28
   * - M8
     - horizontal
     - ``VDD``
     - 1.6
     - y = 7.08 + 20 n, up to 87.08
     - 5
   * - M8
     - horizontal
     - ``VSS``
     - 1.6
     - y = 5.08 + 20 n, up to 85.08
     - 5

The static IR drop is shared between the levels: at most 0.5% inside a partition and 2.5% in the top, 3% per
rail in all. The top was analysed with bumps at most 40 um apart on each rail, each modelled as a 16 um pad that
feeds the M9 strap below it. That is 56 ``VDD`` bumps on the straps at x = 27.08 + 40 n and 52 ``VSS`` bumps on
the straps at x = 45.08 + 40 n, in four rows at y = 8.0, 35.1, 62.1 and 89.2 um. With that feed sign-off read
1.93% (13.5 mV) in the top and 0.15% (1.05 mV) in the partition, 2.08% in all (runs top_eco_2 and part_eco_5). A
chip grid that feeds the block more sparsely than this must repeat the analysis.

Sign-off's power check at TT, with each testbench's workload, gives 15.4 mW for one partition (run part_eco_5)
and 86.8 mW for the top (run top_eco_2). The top's figure counts each partition copy with the 15.4 mW of the
partition's own run, so it covers the whole block. Of it, 25.2 mW is the top's own cells and register files, and
each register file counts with 2.0 mW on top of its Liberty power. The block therefore takes about 87 mW at
900 MHz. This is an estimate, since every memory has a typical-only model and the two workloads differ.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - pin
     - requirement
   * - ``clk``
     - 900 MHz (1111 ps), running during ``rst_n``; 10 ns in scan shift
   * - ``pclk``
     - 100 MHz (10 ns), asynchronous to ``clk``, running during ``presetn``; 10 ns in scan shift
   * - ``rst_n``
     - active low, asynchronous assertion at the pin, at least 16 ``clk`` cycles
   * - ``presetn``
     - active low, asynchronous assertion at the pin, at least 8 ``pclk`` cycles

Each reset may be applied alone. What that does to the other domain's traffic, and when the first transfer may
follow, is given in the Lautaret-ZLS interface, Resets. Note that the core reset clears the active copies of the
eight draw contexts, so software commits every context again after it.

The block's ``clk`` tree starts at the west pin. At SS its registers are reached 443 to 592 ps after the pin,
504 ps on average for the top's registers, and at FF 293 ps on average for the top's registers (run top_eco_2,
sign-off's mean clock arrival, with the range from ``make clock-skew``). The chip's tree should treat the ``clk``
pin as one sink with that insertion delay, because the port delays below count from the clock at the block's
port registers and not from the pin. The plan aimed at 450 ps, and the longer tree is listed under Open items.
The ``pclk`` tree reaches the top's registers 340 ps after its pin at SS and 194 ps at FF on average.

Port timing
-----------

Every output comes straight from a register, and every input goes to a register through a few gates at most. The
block is closed with the delays below at SS, 0.63 V, 100 C, and for hold at FF, with a ``BUFx4_ASAP7_75t_R``
driving each input and 10 fF on each output. Each delay counts from the mean clock arrival at the block's port
registers of its clock, and the hand-off constraints name one register at that arrival as the reference pin of
every port delay.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - input delay
     - output delay
   * - export
     - ``exp_*``
     - 445 ps
     - 445 ps
   * - allocation
     - ``alloc_*``
     - 555 ps
     - 555 ps
   * - invalidation
     - ``inv_*``
     - 
     - 555 ps
   * - tile port
     - ``tile_in_*``, ``tile_out_*``
     - 500 ps
     - 500 ps
   * - APB
     - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``, ``prdata``, ``pready``, ``pslverr``
     - 4.0 ns
     - 4.0 ns
   * - scan, in functional mode
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - 111 ps
     - 111 ps

The APB ports and ``scan_in[17:16]``, ``scan_out[17:16]`` are timed to ``pclk`` and all others to ``clk``. The
minimum delays are 0. ``inv_valid`` has no ready, so the receiver must take an invalidation in every cycle. Both
resets are bounded to one period of their clock from the pin to their synchronizers, with no hold check.

Test mode and scan
------------------

The block is fully scanned with 18 chains, and chains never mix clocks. Chain ``c`` of 0 to 15 enters partition
``c / 4`` at its ``scan_in[c % 4]``, passes that partition's chain, a lockup latch (``DLLx1``, open while ``clk`` is
low) and then a share of the top's ``clk`` flops. Chains 16 and 17 hold the ``pclk`` flops.

Inside the partition each chain is ordered by leaf clock net. Where the next leaf is clocked more than 15 ps after
the last, a ``DLLx1`` lockup latch clocked by the launching leaf sits between them. A latch passes the bit on
within the same cycle, so the latches add no shift cycles.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops per chain
     - lockup latches per chain
   * - 0 to 15
     - ``clk``
     - 1,674 to 1,676 (1,411 or 1,412 in the partition, 263 or 264 in the top)
     - 6 to 14 (5, 9, 13 or 11 in the partition for ``scan_in[0]`` to ``scan_in[3]``, and one in the top)
   * - 16, 17
     - ``pclk``
     - 482, 483
     - none

The block holds 27,762 scan flops and 168 lockup latches in all. Shift runs at 10 ns on both clocks with
``scan_en`` high, so the longest chain shifts in 16.8 us. ``test_mode`` is 1 for the whole scan test and bypasses
both reset synchronizers, so the resets come straight from the pins. Clock gates pass the clock while ``scan_en``
is high. Only shift is constrained and signed off. Capture at speed was not timed, so a pattern set that captures
at 900 MHz needs its own timing.

The chain lists of the hand-off give each chain's flops and lockup latches in shift order from ``scan_in`` to
``scan_out``. The top's list holds only its own flops, and its segment list gives the order of partition chain,
lockup latch and top flops on each chain. Our scan shift simulation passes through all 18 chains of the routed top
(run top_eco_2) and the four of the partition (run part_eco_5).

Timing views
------------

The top is signed off with each partition as a macro of its Liberty view, one view per corner, and integration
should time the block the same way with the top's own views. The partition's views come from OpenROAD's
``write_timing_model`` on the routed partition, and ``flow/views_derate.tcl`` then completes them.
``write_timing_model`` times the partition without the 5% derates, writes each clock-to-output arc with the latest
arrival only, and gives each input check as one number for one input slew. In our views every setup and hold
check is instead a table over the slew at the pin and at the clock pin, timed with the derates, and every setup
point carries 1 ps more. Every output has its late arc and a second, early arc. The early arc carries
``sdf_cond : "early"`` only to keep it apart from the late one (OpenSTA would otherwise merge the two), and it
must be read for hold. This was tested in OpenSTA only. The late arcs hold while the top drives the partition
clock pin with at most 30 ps of slew at SS (15 ps at FF) and loads an output pin with at most 30 fF. The views
are written with the ``clk`` port's driving cell removed, since the timing model would otherwise count that cell
into every arc. The memories inside have typical-only models, derated by 10% at SS and FF, so every timing view
is an estimate.

We compared the views with flat timing on the layout of run top_eco_2 with ``make port-timing``. The routed top is
timed once with the partitions as their views and once flat, with both levels' netlists and the same top SPEF,
and the worst setup and hold slack are compared at each of the 2,508 constrained pins of the four partition
copies, at SS and FF in the functional mode. Before the views were completed as above, they read better than flat
timing on nearly every pin, by up to 59.5 ps of setup at SS and 98.0 ps of hold at FF (run part_views_1).

On run top_eco_2 the views read setup at SS no better than flat timing on any pin, but the three other checks
fail, so ``make port-timing`` fails and stays in ``tb/pending`` as ``port_timing``:

.. list-table::
   :header-rows: 1

   * - check
     - pins that read better on the views
     - largest difference
     - at pin
     - slack on the views, flat
   * - setup at SS
     - 0
     - 
     - 
     - 
   * - hold at FF
     - 174
     - 0.16 ps
     - ``u_part1/dispatch_in_data[161]``
     - 30.85 ps, 30.69 ps
   * - hold at SS
     - 91
     - 50.07 ps
     - ``u_part0/scan_in[2]``
     - 154.97 ps, 104.90 ps
   * - setup at FF
     - 7, all scan inputs
     - 3.38 ps
     - ``u_part0/scan_in[0]``
     - 798.33 ps, 794.95 ps

The cause was traced on the worst pins (run port_timing_trace). The views are not optimistic there: the two
sessions launch the top's inputs at different times. The scan inputs' input delays are set against
``at_mean_arrival clk``, the register nearest the session's mean clock arrival. ``scripts/port_timing.tcl`` reads
the constraints of its flat session before any parasitics, so flat timing picks that register from unannotated
wires: at SS ``u_dispatch.east_data[21]``, clocked 50.75 ps before the views session's
``u_rob.g_position[105].stored[7]``. Hold through ``u_part0/scan_in[2]`` then reads 50.07 ps better on the views,
while the view's own hold requirement at the pin (466.37 ps after the clock edge) is 0.98 ps above the flat one
(465.39 ps: the first chain element ``u_issue.u_queue/g_entry[4].word[184]`` is clocked at 575.27 ps through the
gate of ``g_entry[4]``, and the pin reaches its scan input in 140.07 ps). At FF the views session's reference is
clocked 13.48 ps before the flat one's, and the view's setup requirement on ``u_part0/scan_in[0]`` is about 9 ps
pessimistic, which leaves the 3.38 ps. Reading the parasitics first does not mend the comparison, since the flat
session's mean then counts the partitions' registers too and picks a register 18.36 ps after the views' at SS.
The comparison needs both sessions to launch the top's inputs from the register that the views session picks, as
the top's sign-off does. The 174 pins at FF are the views' own error: on
``u_part1/dispatch_in_data[161]`` the top's wire reaches the view's lumped pin capacitance 0.42 ps later than flat
timing's first load inside, against 0.27 ps of pessimism in the view's hold requirement. Elsewhere the views are
pessimistic, by up to 99.8 ps of setup and 77.5 ps of hold at SS on the ready pins of the return chain. The shift
mode and the typical view were not compared.

Both were then mended (run port_timing_fix). ``scripts/reference_registers.tcl`` picks the registers of
``at_mean_arrival`` in a session on the top's database with the partitions as their views, as sign-off does, and
the flat sessions of ``make port-timing`` and ``make flat-timing`` read the top's constraints with those
registers; every hold point of the views carries 1 ps, as every setup point does. On runs part_eco_5 and
top_eco_2 the views then read no pin better than flat timing (an earlier form of the reference change). On the
layout of the clean build (run release_1_0_try2) hold and setup at FF pass, and setup at SS reads better on the
views on two outputs, ``return_out_res_last`` of ``u_part1`` and ``u_part2``, by 6.80 and 6.49 ps, with the load
and the clock slew within the budgets above; that cause was not traced, and ``make port-timing`` stays in
``tb/pending``.

The hop with the least hold margin on that layout runs from the top into ``u_part2``
(``u_dispatch.east_data[151]`` to ``u_part2/port_data[151]``). Flat timing reads +12.0 ps at FF there, and the
views read 0.03 ps more. Between two partitions the least is +49.2 ps at FF (``u_part1`` to ``u_part0``). Where
flat timing reads lower than sign-off, the flat figure is the top's result. Flat timing reads +11.2 ps of setup
at SS (``u_rob.port_count[7]``), where sign-off reads +30.6 ps at the top. Flat timing then counted the top's
input budgets from the mean clock arrival over every register, the partitions' included, and not over the top's
own registers as sign-off does; on the clean build's layout that read -1.7 ps on the same endpoint (run
release_1_0_try2). It now takes sign-off's registers, and reads +23.5 ps there against sign-off's +28.1 ps
(run port_timing_fix).

Hand-off views
--------------

``make handoff`` writes the views below into ``build/handoff``, one folder per level. It fails when a netlist names
``fakeram_256x128`` or when the top's GDS does not hold the four partitions, the eight store macros and the three
register files. The kit has no layout for its fake memories, so their cells in the GDS are empty and must be
replaced by the memory release's layouts at chip assembly.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - written by (target, stage)
     - from (run, flow commit)
     - checked with
   * - top layout
     - ``zls_top.gds``
     - ``make top-eco``, the hold ECO on the routed top, with the partition's ECO layout merged
     - top_eco_2 on top_route_6, c044f47
     - sign-off's DRC and LVS (run top_eco_2); ``scripts/gds_cells.py`` in ``make handoff``
   * - partition layout
     - ``zls_part.gds``
     - ``make part-eco``
     - part_eco_5, c044f47
     - sign-off's DRC and LVS (run part_eco_5)
   * - top abstract
     - ``zls_top.lef``
     - ``make top-views``, from the ECO's database
     - top_eco_2, c044f47
     - not checked on its own
   * - partition abstract
     - ``zls_part.lef``
     - ``make part-views``, from the routed database with the ECO's swaps
     - part_eco_5, c044f47
     - sign-off's macro and levels checks at the top (run top_eco_2)
   * - timing views, SS, TT, FF (estimates)
     - ``zls_top_slow.lib``, ``zls_top_typical.lib``, ``zls_top_fast.lib`` and the same for ``zls_part``
     - ``make top-views``, ``make part-views``
     - top_eco_2, part_eco_5
     - the partition's by sign-off at the top and by flat timing across both levels (run top_eco_2); the
       top's are not compared
   * - scan-inserted netlists
     - ``zls_top.v``, ``zls_part.v`` (each with its ECO's changes)
     - ``make top-eco``, ``make part-eco``
     - top_eco_2, part_eco_5
     - sign-off's LVS, equivalence and gate-level simulation; ``scripts/check_withdrawn.tcl`` in ``make
       handoff``
   * - parasitics, SS, TT, FF
     - ``zls_top_slow.spef`` and the same for typical and fast, and for ``zls_part``
     - the flow's extraction in ``make top-eco`` and ``make part-eco``
     - top_eco_2, part_eco_5
     - equal to sign-off's own extraction except for the header and the hierarchy divider
   * - constraints by mode
     - ``zls_top.func.sdc``, ``zls_top.shift.sdc`` and the same for ``zls_part``
     - ``make handoff`` (``scripts/write_constraints.tcl`` on each level's routed database with its ECO, SS)
     - top_eco_2, part_eco_5
     - sign-off's constraint checks on the source constraints; the written files were not timed again
   * - scan chain lists
     - ``scan_chains.tsv`` of each level, and ``scan_segments.tsv`` of the top
     - stitching in the placement stage (``make top-place``), and for the partition the order by leaf clock
       net in its clock-tree stage (``make part-cts``)
     - top_route_6, part_eco_5
     - our scan shift simulation through every chain (runs top_eco_2 and part_eco_5)

``make handoff`` wrote these views from runs part_eco_5 and top_eco_2 (the top's LEF and timing views by
``make top-views`` on the ECO's database). Its checks passed: neither netlist names ``fakeram_256x128``, and the top's
GDS holds 4 partitions, 8 store macros and 3 register files. The top's timing views were not compared with flat
timing.

The kit's ASAP7 extraction rules have one corner, so each level's three SPEF files are one extraction under three
names (hard links). Sign-off extracts the same way, and its SS, TT and FF parasitics are identical too.

The constraints are written back by the timer from the project's constraints of each mode. They are standard SDC
with times in ps and capacitances in fF, as in the ASAP7 Liberty. Each port delay names its reference register,
chosen on the routed clock tree at SS, and the chip's SDC should keep those references or replace them with the
insertion delay given under Clocks and resets.

Open items
----------

- The clock trees are longer than planned (``make clock-skew`` on runs part_eco_5 and top_eco_2). At SS the
  block's registers are reached 524.3 ps after the ``clk`` pin on average against the plan's 450 ps, and each
  partition's about 293 ps after its clock pin against 200 ps. The partitions' port registers lie up to 52.9 ps
  and the top's up to 54.8 ps off their mean at SS against 30 ps, the partitions' clock pins lie within 23.1 ps
  of each other at FF against 20 ps, and the store macros' clock pins have 93.6 and 77.1 ps of slew at TT against
  60 ps. Sign-off's own limits are met. The partition's tree needs one level fewer on its trunk and on its gated
  branches to reach 200 ps, and the top's center trees were not rebuilt.
- The partition's views read better than flat timing on some pins of the rebuilt top (``make port-timing``, row
  ``port_timing`` in ``tb/pending``): hold on 174 pins at FF by at most 0.16 ps and on 91 pins at SS by up to
  50.1 ps, and setup on 7 scan inputs at FF by at most 3.4 ps. The SS and scan-input differences came from the
  comparison, whose flat session launched the top's inputs from another reference register than the views
  session, and the 174 pins at FF, up to 0.16 ps, from the views' own hold error; both are mended. On the clean
  build's layout two outputs, ``return_out_res_last`` of ``u_part1`` and ``u_part2``, still read setup at SS
  better on the views, by 6.80 and 6.49 ps (Timing views).
- The margins are small. Hold at FF is +0.3 ps in the partition, on a scan hop out of a clock leaf that the ECO
  swapped to SLVT, and flat timing across both levels reads the same +0.3 ps. The ECO swapped the leaf for its
  slew at SS (78.6 ps against its 72 ps threshold), which took the hop from 11.17 to 0.29 ps of hold at FF and from
  41.22 to 7.19 ps at SS; the ECO judges hold only at SS, where it read 7.2 ps (run port_timing_trace). Sign-off reads +3.4 ps of hold at
  FF at the top, and the top's ``clk`` port registers lie 55.0 ps from their mean against sign-off's 55.5 ps.
- Every memory model is typical-only, so all timing and power figures that involve the memories are estimates,
  and the memory cells of the GDS are empty.
