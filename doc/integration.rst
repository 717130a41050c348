Lautaret-ZLS integration notes
==============================

Lautaret-ZLS is delivered as one hard block, ``zls_top``, with four copies of the hardened partition ``zls_part``
inside. It sits between the shader core and HSR on its north edge and the tile memory engine on its south edge.
The behaviour at its ports is specified in the Lautaret-ZLS interface, and the structure behind it in the
Lautaret-ZLS plan. These notes describe release 1.1. Its figures come from the release build, run release_1_1, a
clean build of commit 7a207cc: the partition's setup ECO and the top's hold ECO, each on its routed layout. That
build gave SIGNOFF PASS at both levels, and the recorded build (run record_1_1), built stage by stage from the same
inputs in another folder, gave the same databases and hand-off files but one intermediate database (the
Lautaret-ZLS release notes, release 1.1). Release 1.1 changed the clock trees of both levels and no port, pin or
function of release 1.0.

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
1.94% (13.6 mV) in the top and 0.15% (1.05 mV) in the partition, 2.09% in all (run release_1_1). A
chip grid that feeds the block more sparsely than this must repeat the analysis.

Sign-off's power check at TT, with each testbench's workload, gives 15.95 mW for one partition and 89.7 mW
for the top (run release_1_1). The top's figure counts each partition copy with the 15.95 mW of the partition's
own run, so it covers the whole block. Of it, 25.9 mW is the top's own cells and register files, and each
register file counts with 2.0 mW on top of its Liberty power. The block therefore takes about 90 mW
at 900 MHz. This is an estimate, since every memory has a typical-only model and the two workloads differ.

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

The block's ``clk`` tree starts at the west pin. At SS its registers are reached 354 to 424 ps after
the pin, 383 ps on average for the top's registers, and at FF 257 ps on average for the top's
registers (run release_1_1, sign-off's mean clock arrival, with the range from ``make clock-skew``). The chip's
tree should treat the ``clk`` pin as one sink with that insertion delay, because the port delays below count from
the clock at the block's port registers and not from the pin. The ``pclk`` tree reaches the top's registers
315 ps after its pin at SS and 201 ps at FF on average.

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
     - 7 to 21 (6, 7, 20 or 15 in the partition for ``scan_in[0]`` to ``scan_in[3]``, and one in the top)
   * - 16, 17
     - ``pclk``
     - 482, 483
     - none

The block holds 27,762 scan flops and 208 lockup latches in all. Shift runs at 10 ns on both clocks with
``scan_en`` high, so the longest chain shifts in 16.8 us. ``test_mode`` is 1 for the whole scan test and bypasses
both reset synchronizers, so the resets come straight from the pins. Clock gates pass the clock while ``scan_en``
is high. Only shift is constrained and signed off. Capture at speed was not timed, so a pattern set that captures
at 900 MHz needs its own timing.

The chain lists of the hand-off give each chain's flops and lockup latches in shift order from ``scan_in`` to
``scan_out``. The top's list holds only its own flops, and its segment list gives the order of partition chain,
lockup latch and top flops on each chain. Our scan shift simulation passes through all 18 chains of the routed top
and the four of the partition (run release_1_1).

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

We compare the views with flat timing by ``make port-timing``. The routed top is timed once with the partitions
as their views and once flat, with both levels' netlists and the same top SPEF, and the worst setup and hold slack
are compared at each of the 2,510 constrained pins of the four partition copies, at SS and FF in the functional
mode. Both sessions launch the top's inputs from the registers that sign-off picks for ``at_mean_arrival``
(``scripts/reference_registers.tcl``), and both read the pin slacks with CRPR off. Before the views were completed
as above, they read better than flat timing on nearly every pin, by up to 59.5 ps of setup at SS and 98.0 ps of
hold at FF (run part_views_1).

On the layout of run release_1_0_try4 four pins first read better on the views in hold at SS, by at most 1.70 ps:
the ends of the two partition-to-partition hops on bit 124 of the dispatch chain, where the hold margin is above
180 ps. The views were right there and flat timing was not (run port_timing_trace_2). The partition's output net
on that bit runs 35 um on M6 beside another net, and the extractor puts that coupling, 3.93 of the net's 9.96 fF,
on the port node. When the partition's SPEF is read into the flat design, OpenSTA drops coupling on a port node,
so flat timing drove the net too lightly and read the hop's hold 16.6 ps low. The flat sessions now read a copy
of the partition's SPEF with that coupling grounded (``scripts/ground_port_coupling.py``), and the views then
read every pin at least as pessimistically as flat timing, on that layout and on release 1.0's (run
release_1_0). On release 1.1's layout (run release_1_1) setup reads every pin at least 8.24 ps worse on the views
at SS and 3.78 ps worse at FF, and hold at least 0.59 ps worse at SS. At FF the views read hold up to 1.15 ps
better than flat timing on the 16 partition scan inputs, each with at least 35 ps of hold, and ``make
port-timing`` failed there in the release build. That is a third fault of the comparison and not of the views
(below). With the views session on sign-off's registers, on the same files, hold reads every pin at least 0.62 ps
worse on the views at FF and ``make port-timing`` passes (run port_trace_1).

Three faults of the comparison itself were found on the way. Its flat session first picked its own reference
register for the top's input budgets, which read hold on the scan inputs 50.07 ps better on the views at SS (run
port_timing_trace, mended in run port_timing_fix). With CRPR on, OpenSTA drops a path's arrival at a gate where
another path from another launch register arrives much later, and gives the dropped path the survivor's required
time. Behind ``u_tile_port.u_output.out_last`` that survivor was the path from the input ``tile_out_ready``, which
has no reconvergence credit, so flat timing read ``return_out_res_last`` of ``u_part1`` and ``u_part2`` 19.01 ps
low, a false miss of the views by 6.80 and 6.49 ps on the layout of run release_1_0_try2 (run views_output_trace).
By their worst paths the views read those outputs about 12 ps worse than flat timing, mostly because the late
arcs assume 30 ps of clock slew at the partition pin where the top gives about 10 ps. The views' own hold error at
data inputs, up to 0.42 ps where the top's wire reaches the view's lumped pin capacitance later than flat timing's
first load inside, is covered by the 1 ps on every hold point. On release 1.1's recorded build the views session
still picked its own reference register, which at FF launched the scan inputs 2.24 ps later than sign-off's and
read their hold up to 1.15 ps better than flat timing, while the view itself read 1.22 ps worse (run
port_trace_1). The views session now reads sign-off's registers as well. The shift mode and the typical view were
not compared.

The hop with the least hold margin on the release layout runs from the top into ``u_part2``, where flat timing
reads +37.8 ps at FF. Between two partitions the least is +61.1 ps at FF (``u_part1`` to ``u_part0``). Flat timing
reads +20.4 ps of setup at SS, inside a partition, where sign-off reads +35.2 ps at the top and +3.1 ps in the
partition alone, and +7.5 ps of hold at FF, where sign-off reads +9.0 ps at the top. Where flat timing reads lower
than sign-off, the flat figure is the top's result.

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
     - release_1_1, 7a207cc
     - sign-off's DRC and LVS (run release_1_1); ``scripts/gds_cells.py`` in ``make handoff``
   * - partition layout
     - ``zls_part.gds``
     - ``make part-eco``
     - release_1_1, 7a207cc
     - sign-off's DRC and LVS (run release_1_1)
   * - top abstract
     - ``zls_top.lef``
     - ``make top-views``, from the ECO's database
     - release_1_1, 7a207cc
     - not checked on its own
   * - partition abstract
     - ``zls_part.lef``
     - ``make part-views``, from the routed database with the ECO's swaps
     - release_1_1, 7a207cc
     - sign-off's macro and levels checks at the top (run release_1_1)
   * - timing views, SS, TT, FF (estimates)
     - ``zls_top_slow.lib``, ``zls_top_typical.lib``, ``zls_top_fast.lib`` and the same for ``zls_part``
     - ``make top-views``, ``make part-views``
     - release_1_1, 7a207cc
     - the partition's by sign-off at the top and by flat timing across both levels (run release_1_1); the
       top's are not compared
   * - scan-inserted netlists
     - ``zls_top.v``, ``zls_part.v`` (each with its ECO's changes)
     - ``make top-eco``, ``make part-eco``
     - release_1_1, 7a207cc
     - sign-off's LVS, equivalence and gate-level simulation; ``scripts/check_withdrawn.tcl`` in ``make
       handoff``
   * - parasitics, SS, TT, FF
     - ``zls_top_slow.spef`` and the same for typical and fast, and for ``zls_part``
     - the flow's extraction in ``make top-eco`` and ``make part-eco``
     - release_1_1, 7a207cc
     - equal to sign-off's own extraction except for the header and the hierarchy divider
   * - constraints by mode
     - ``zls_top.func.sdc``, ``zls_top.shift.sdc`` and the same for ``zls_part``
     - ``make handoff`` (``scripts/write_constraints.tcl`` on each level's routed database with its ECO, SS)
     - release_1_1, 7a207cc
     - sign-off's constraint checks on the source constraints; the written files were not timed again
   * - scan chain lists
     - ``scan_chains.tsv`` of each level, and ``scan_segments.tsv`` of the top
     - stitching in the placement stage (``make top-place``), and for the partition the order by leaf clock
       net in its clock-tree stage (``make part-cts``)
     - release_1_1, 7a207cc
     - our scan shift simulation through every chain (run release_1_1)

``make handoff`` wrote these views in the release run (run release_1_1, commit 7a207cc; the top's LEF and timing
views by ``make top-views`` on the ECO's database). Its checks passed: neither netlist names ``fakeram_256x128``,
and the top's GDS holds 4 partitions, 8 store macros and 3 register files. The top's timing views were not compared
with flat timing.

The files of the release hand-off, with their MD5 sums (``runs/handoff_manifest.py``; a GDS is summed with its time
records set to zero and a SPEF without its date line, since both carry the time they were written). The recorded
build (run record_1_1) wrote the same files with the same sums. The top's LEF is the same file as release 1.0's.

.. include:: handoff_files.rst

The kit's ASAP7 extraction rules have one corner, so each level's three SPEF files are one extraction under three
names (hard links). Sign-off extracts the same way, and its SS, TT and FF parasitics are identical too.

The constraints are written back by the timer from the project's constraints of each mode. They are standard SDC
with times in ps and capacitances in fF, as in the ASAP7 Liberty. Each port delay names its reference register,
chosen on the routed clock tree at SS, and the chip's SDC should keep those references or replace them with the
insertion delay given under Clocks and resets.

Open items
----------

- The margins. The partition reads +3.1 ps of setup at SS, on the resolve lane's output
  ``return_out_res_data[32]``, and +2.07 ps of hold at FF, from the input ``rst_n`` to ``passed`` through an input
  buffer that its ECO made SLVT. The top reads +35.2 ps of setup at SS and +9.0 ps of hold at FF. The top's port
  registers lie up to 29.8 ps from their mean at SS, and the partitions' 22.5 ps, against sign-off's 55.5 ps.
- Every memory model is typical-only, so all timing and power figures that involve the memories are estimates,
  and the memory cells of the GDS are empty.
- Sign-off's check of the top's netlist against the RTL (``rtl``) proves every compare point but one, the next
  state of ``u_dispatch.west_data[3]``, which rests on its 64 random runs of 20,000 cycles (no difference) in
  every release build (runs release_1_0 and release_1_1). A tile operation takes the west chain only with
  partition bit 1 at 0, so synthesis feeds this register bit with ``retire_quad[4]`` gated by "no west tile
  operation" and drops the tile operation's partition bit. That bit comes from the head of the tile port's
  three-entry write FIFO, and at read index 3, which the FIFO never reaches, the RTL reads an unknown value where
  the netlist reads 0 and can still take the west chain. The only states in which the two differ therefore pass
  through an unknown of the RTL, which the check lets match either value, so it can neither prove the point nor
  report a difference. The east chain's bit 3 is proved, because at that index the netlist never takes the east
  chain.
