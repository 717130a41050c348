Lautaret-ZLS design review
==========================

The plan was reviewed against the requirements by working concrete cases through it: ordinary operation, limits
and mode changes, and budgets. A second reading of the plan and the interface added DR11 to DR21, the models and benches added DR22 to DR24, and the closure work on the built layouts added DR25 onwards. Every fix below
is in the Lautaret-ZLS plan or the Lautaret-ZLS interface, except where the table says the case is still open.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR1
     - The lookahead read of entry k+1 is issued at the edge at which k+1's export is written, so it returns the
       previous occupant's payload, and k+1 retires with it once its returned bit sets.
     - high
     - The read of head+1 is issued only once that entry's returned bit is set.
     - top bench: test=ordering (export_ahead_of_head)
   * - DR2
     - If only an active slot may retire, the last quads of a draining slot never retire and its resolve never
       leaves. If a draining slot may retire, the next tile's quads in that slot retire into the old tile.
     - high
     - A resolve records the tail as the slot's mark. Quads before it retire while the slot drains, later ones wait
       for the next clear or restore, and the resolve goes once the head has passed the mark.
     - Murphi tile-slot model; top bench: test=ordering (resolve_in_flight)
   * - DR3
     - With store reads on a fixed clock parity, a quad that reaches an idle partition on the wrong parity waits a
       cycle and is written six edges after the port.
     - high
     - An operation may issue at t unless another issued at t-1 or t-3, so an idle partition issues at once.
     - partition bench: test=latency (``FIGURE store_latency_cycles``)
   * - DR4
     - A resolve that issues two edges after the last quad to the same word reads before that quad's write lands,
       and forwarding served only younger quads.
     - high
     - Tile operations take part in the hazard compare, and resolve data passes the forwarding mux.
     - Murphi pipeline model; partition bench: test=latency; partition bench: test=ordering (resolve_first_word)
   * - DR5
     - Two partitions of one chain resolve at once. ``tile_out`` needs the far partition's beat first, and the near
       partition's beats fill the shared lane in front of it.
     - high
     - The tile port unit resolves one partition at a time, in the order that ``tile_out`` carries.
     - top bench: test=ordering (resolve_uneven)
   * - DR6
     - A quad of draw A waits behind a slow export, the driver commits draw B's state to the same context, and A's
       quad retires with B's state.
     - medium
     - A commit records the tail as its mark and takes effect when the head reaches it. Writes to a context with a
       commit pending complete with ``pslverr``.
     - top bench: test=commit (commit_slow_export)
   * - DR7
     - ``presetn`` changes the context registers while the core copies them, and with ``rst_n`` held, APB writes
       wait for an acknowledge that never comes.
     - medium
     - Context registers have no reset. ``presetn`` resets the APB interface, its side of the handshake and
       MARK_PENDING, and its minimum length covers a full return of the handshake. APB transfers complete during
       ``rst_n``, and a commit made then lands when the core leaves reset.
     - top bench: test=reset_commit, each reset alone in each cycle of a commit
   * - DR8
     - Four 110 um partitions, a 60 um center and two 10 um channels make 520 um against a 500 um die, and a 60 um
       center at 54% leaves 0.064 um2 for each top cell that is not a flop.
     - medium
     - Center region 70 um, end strips of 2.5 um, die 535 x 100 um, redone from the first synthesis.
     - placement of ``zls_top`` in runs top_place_1, place_2 and place_3, with the center's utilization measured
       by ``make count-cells``
   * - DR9
     - Scaled to about 2.5 W/mm2, an earlier IR result gives about 2.0% for the top with pad-sized feeds 50 um
       apart, and 4.2% with point feeds, which leaves the partition no share of 3%.
     - medium
     - 0.5% for the partition and 2.5% for the top, bumps at most 40 um apart on each rail, modelled as pad-sized
       feed areas on M9.
     - IR analysis of both levels in their ``signoff run`` with the bump feeds of ``scripts/bump_sources.tcl``,
       and ``scripts/ir_split.py`` for the sum: partition 0.15%, top 1.92%, together 2.07% (runs part_eco_3,
       top_route_5)
   * - DR10
     - With the forwarding register at one edge only, the hop from ``u_part1`` to ``u_part0`` crosses about 120 um
       of wire, not a short channel.
     - low
     - Partition ports are registered at both edges. The credit round trip is about 11 cycles, within the credits
       at half rate.
     - placed timing of the chain hops at the top on the partition's abstract (runs place_2, place_3); flat timing
       on the routed levels of run top_route_5: the hops meet setup by 119.7 ps (SS) and hold by 0.7 ps (FF),
       the worst flat hold of the design
   * - DR11
     - A commit is posted, and its handshake takes several ``pclk`` cycles. The first quads of the new draw are
       allocated before the mark is recorded and retire with the new state.
     - high
     - STATUS.MARK_PENDING[n] shows that the mark is not yet recorded, and the command processor waits for it to
       clear before allocating the draw's quads. Quads allocated in the cycle of the mark keep the old state.
     - Murphi tile-slot model; top bench: test=commit (commit_back_to_back)
   * - DR12
     - A discard recorded no mark, so the old tile's quads could retire into the next tile in that slot, or block
       the head.
     - high
     - A discard records the tail and drains the slot as a resolve does. The slot is empty only after the
       discard's completion beat on ``tile_out``.
     - Murphi tile-slot model; top bench: test=tile (discard_in_flight)
   * - DR13
     - A clear sent to a draining slot waits on ``tile_in`` for the slot, the drain waits for the head, and the
       head waits behind a quad of another slot whose clear is behind it on ``tile_in``.
     - high
     - The TME sends a clear or restore only to an empty slot, which it sees from the last resolve beat or the
       discard's completion. A clear or restore to a slot that is not empty is dropped with its data and sets
       STATUS.TILE_ERROR, so ``tile_in`` never stalls on it.
     - Murphi tile-slot model; top bench: test=tile (tile_wrong_command)
   * - DR14
     - ``presetn`` cleared the write lock while a marked commit waited for its copy, so a write to that context
       landed under the copy.
     - medium
     - COPY_PENDING lives in the core domain and reaches APB through synchronizers that ``presetn`` does not reset,
       so writes to the context are refused until the copy.
     - top bench: test=commit (apb_reset_copy_pending)
   * - DR15
     - All 128 entries are allocated, so head and tail hold the same index, and a commit or resolve records that
       index as its mark. A 7-bit compare says the head has reached the mark, so the copy is made, or the drain
       ends, before 128 older quads retire.
     - high
     - Marks tell a full buffer from an empty one (wrap bit or count), and the head reaches a mark only after every
       older entry has retired.
     - Murphi tile-slot model; top bench: test=commit (mark_full_rob)
   * - DR16
     - The core sets COPY_PENDING and the acknowledge together, and they cross in separate synchronizers. The
       acknowledge lands a ``pclk`` cycle first, MARK_PENDING falls while COPY_PENDING still reads 0, and a write
       to the context in that cycle changes it under the copy.
     - medium
     - The core sets COPY_PENDING one ``clk`` cycle ahead of the acknowledge, and both crossings are bounded to one
       ``clk`` period, so COPY_PENDING never reaches APB after the acknowledge and the lock has no gap.
     - Murphi tile-slot model; top bench: test=commit (commit_slow_export); clock-domain crossing check
   * - DR17
     - The last quad before a commit's mark retires, and the quad at the mark retires in the next cycle. A copy
       triggered from a registered compare of head and mark lands one edge late, and that quad takes the old
       state.
     - medium
     - The head is held for one cycle at the mark while the active copy is loaded, so the quad at the mark retires a
       cycle later and sees the new state.
     - top bench: test=commit (commit_back_to_back)
   * - DR18
     - The TME has a resolve of slot 1 accepted, starts a 256-beat restore of slot 2, and holds ``tile_out_ready``
       low until the restore is sent. Partition 0's resolve waits on its lane and holds its queue, the restore
       writes to partition 0 stop after 12 credits, ``tile_in_ready`` stays low, and neither link moves.
     - high
     - The interface requires the TME to take ``tile_out`` beats without waiting for progress on ``tile_in``, and
       to load a slot that quads wait for without waiting for other completions.
     - Murphi tile-slot model; top bench: test=tile (tile_out_stall)
   * - DR19
     - The interface's port table puts a forwarded operation on ``dispatch_out`` one cycle after ``dispatch_in``.
       With registers at both edges (DR10), an operation presented in cycle c is registered at edges c and c+1
       and is on ``dispatch_out`` in cycle c+2. A bench that follows the table fails the RTL, and a one-register
       partition brings back DR10.
     - medium
     - The interface puts a forwarded operation on ``dispatch_out`` two cycles after ``dispatch_in``, and the
       partition keeps its registers at both edges.
     - partition bench: forwarding monitor, in every test
   * - DR20
     - The top's estimate of 4,100 flops leaves out the tile port registers and the return lane inputs, about 770
       more. With 4,850 flops, a 70 um center at 54% leaves 0.10 um2 for each other cell, not 0.125.
     - low
     - The plan budgets 4,850 top flops and places the tile port registers in the spine under the center, which
       brings the figure to 0.15 um2.
     - first synthesis count (5,172 top flops); placement of ``zls_top`` in runs top_place_1 to place_3
   * - DR21
     - Spread along the 100 um west edge, about 110 of the 123 west pins must turn down to the spine inside the
       2.5 um end strip, which has about 160 vertical tracks on M3, M5 and M7 shared with the tie-offs and the
       grid.
     - low
     - West pins are spread over the lower half of the west edge (2.0 to 48.6 um) on M4 and M6, since two track
       pitches between neighbours on each layer need about 18 um, and the built end strip is 6.9 um wide.
     - ``make check-floorplan`` holds the west pins to 2.0 um up to half the edge, and passes on run top_route_5.
       The top's global route had no overflow (runs top_route_1 to top_route_5).

   * - DR22
     - A clear's last write still waits in the tile port's write queue when a resolve of the same slot arrives
       right behind it. The slot is still loading, so the resolve is dropped with TILE_ERROR, and the TME cannot
       tell when it may send the resolve.
     - high
     - Commands take effect in arrival order. After the last write of a clear or restore is taken,
       ``tile_in_ready`` stays low until the slot is active.
     - Murphi tile-slot model (fault variant 2); top bench: test=tile (close after load)
   * - DR23
     - With an empty reorder buffer the copy is made as soon as the mark is recorded, so a quad of the previous
       draw allocated after the COMMIT write takes the new state.
     - medium
     - Every quad of the previous draw is allocated before COMMIT is written.
     - Murphi tile-slot model; top bench: test=commit
   * - DR24
     - The APB logic leaves reset two to three ``pclk`` cycles after ``presetn`` rises, so with ``pready`` fixed
       at 1 a transfer in the first cycle after the reset is lost.
     - medium
     - ``pready`` is low while the APB logic is in reset, and the valid/ready ports keep their ready low until
       the core logic is out of reset, so a transfer offered then waits.
     - top bench: test=reset_apb, test=reset_core
   * - DR25
     - The interface bounded the release of the APB and core logic from reset only from above, so a release two
       edges early (the APB synchronizer's test bypass stuck on, mutant 18 of the top) met it.
     - low
     - The interface gives each release edge exactly: the top's ready outputs are low at clk edges 1 to 4 after
       ``rst_n`` rises and high from edge 5, ``pready`` is low at pclk edges 1 to 3 after ``presetn`` rises and
       high from edge 4, and the partition's return readies are low at edge 1 and high from edge 2.
     - top bench, every run (release monitors), test=reset_core and test=reset_apb (first-cycle transfers);
       partition bench, every run; runs mut_top4 and mut_part3
   * - DR26
     - The plan kept the store macros at least 10 um from the partition's chain edges, with the chain pins on M4
       over about 59.5 um of each edge, but the flow placed the macros 1.08 um from those edges and the chain pins
       in the 36 um band below them.
     - low
     - Two placements that keep 10 um (both macros in the middle of the north edge, and both inset 10.26 um) were
       worse at global route in setup, hold buffers and wire length, because the read-modify-write loop is logic
       rather than wire and traffic crossing at the macros' height goes over them. The plan now follows the built
       placement, and the floorplan check holds macros, pin band and layers to it.
     - run part_floorplan_1; ``make check-floorplan`` and ``make check-tests`` (bad floorplan input)
   * - DR27
     - The partition's tree reached its registers 319.5 ps after its clock pin at SS against the plan's 200 ps.
       The tree builder put the 33 clock gates on a tree of their own with two or three buffer levels after each
       gate, and delayed the free registers and the store macros to match.
     - medium
     - A planned trunk from the clock pin (one buffer for each quarter of the gates and one for the free
       registers), gates of 100 or more registers as ICGx5 driving their own leaves of up to 24 registers, and
       branches matched by pads. The mean arrival fell to 297.4 ps at SS on the routed partition (239 ps at
       global route), and the clock power to 0.71 mW. The plan's 200 ps is still missed and stays in the pending
       row ``clock_skew``: at 45 to 68 ps a level it needs one level fewer on both the trunk and the branches.
     - runs part_tree_1 to part_tree_5 (global route), part_eco_5 (sign-off)
   * - DR28
     - Scan chains ordered by location alone joined neighbours on gated branches up to 60 ps apart, so hold repair
       gave each partition 3,485 buffers, 3,344 of them on a scan input.
     - medium
     - After the tree is built the chains are ordered by leaf clock net first and location second, with a lockup
       latch where the next leaf is clocked more than 15 ps later (38 latches). The partition kept 338 hold
       buffers on scan inputs at global route, and its cells fell from 29,572 to 24,741 at sign-off.
     - runs part_scan_1, part_tree_5 (global route) and part_eco_5 (sign-off); ``make scan-shift-part``
   * - DR29
     - The top's tree reached its registers 750.2 ps after ``clk`` at SS against the plan's 450 ps, with about
       430 ps from the pin to each partition's clock pin against a planned 250.
     - medium
     - The spine is built from the ``clk`` port with SLVT BUFx16f chains sized from M6's resistance and
       capacitance for 55 ps of slew, with a repeater under each partition pin, and matched against the unpadded
       loads. At global route ``u_part0/clk`` moved from 520.7 to 259.1 ps and the top's registers from 861.8 to
       593.7 ps. The center's own trees were not rebuilt, so the 450 ps target stays in the pending row
       ``clock_skew``.
     - runs top_tree_1 to top_tree_5 (global route)
   * - DR30
     - The split buffer of a register file's read clock was legalized from the macro's origin, so it did not
       shorten the wire to the pin (``u_payload1/rclk`` at 79.5 ps of slew at SS). Sign-off's clock-pin check
       covers registers only.
     - low
     - Each register-file clock pin gets its split buffer just outside the macro edge nearest the pin's shape,
       and ``make clock-skew`` holds macro clock pins to the register pins' 60 ps at TT.
     - run top_tree_4 (46.2 ps at SS at global route); ``make clock-skew`` and ``make timing-scripts-test``
   * - DR31
     - The partition's timing views read better than flat timing on nearly every partition pin, by up to 59.5 ps of
       setup and 98.0 ps of hold. ``write_timing_model`` leaves out the derates, gives each output only its latest
       clock-to-output delay, gives each input check as one number at one slew, and leaves out the output wire
       under load.
     - high
     - ``flow/views_derate.tcl`` rewrites each corner's view: derated input checks as tables over the pin's and
       the clock pin's slews (setup 1 ps more), late output arcs raised to the routed arrival under load, and an
       early arc for each output. ``make port-timing`` compares the views with flat timing at every partition
       pin. On the rebuilt top 91 pins still read hold better at SS, by up to 50.1 ps on a scan input, which stood
       in the pending row ``port_timing`` until runs views_output_trace and port_timing_trace_2 (DR39, DR45).
     - runs part_views_1 and top_eco_2; ``make port-timing`` and ``make port-timing-test``
   * - DR32
     - The top's ECO stage had never given a result: its detailed router took up the whole die and was stopped
       with 1,005 markers after two passes (run top_route_2).
     - medium
     - The stage routes a cut-down copy of the top that keeps only the cells and routed nets within 25 um of the
       changed nets, copies the new wires back, and stops if the router moves a kept net beyond the copy. It
       repairs hold with 10 ps of margin at the partitions' clock pins, and its result is the top's signed-off
       layout.
     - runs top_eco_1 and top_eco_2 (SIGNOFF PASS)
   * - DR33
     - The README gave the partition 21,450 placed cells and 29,572 at sign-off, and the block 97,028 cells, which
       is sign-off's count of synthesized logic cells rather than the four partitions and the top added up.
     - low
     - The plan (Sizes, Cell count) defines one count, standard cells without taps, fill and decaps, per level at
       placement and at sign-off, and the README, plan and run index use it.
     - ``make count-cells`` on runs part_eco_5 and top_eco_2
   * - DR34
     - The pending row of a script of the project's own was keyed ``own:clock_skew``, with a colon, where the
       specification keys such rows without one.
     - low
     - The row is keyed ``clock_skew``, and the new row of ``make port-timing`` ``port_timing``.
     - ``signoff run --release`` on run part_eco_5
   * - DR35
     - The README showed only the placed top, so the partition's floorplan could not be judged from it.
     - low
     - ``make picture`` also draws the routed partition with the same script, with its clock drivers, port
       registers and scan pins marked.
     - run part_eco_5 (``doc/images/zls_part_routed.png``)
   * - DR36
     - The README said that both levels were signed off, although no ``make signoff`` run had passed and the
       project's own ``make clock-skew`` failed.
     - low
     - The README says that both levels pass ``signoff run`` stage by stage and that the design is not yet signed
       off until one ``make signoff`` run passes.
     - README, status
   * - DR37
     - Flat timing and the views' comparison counted the top's input budgets from another register than sign-off:
       ``at_mean_arrival`` in a flat session ranks the partitions' registers too, and the comparison picked it
       before reading parasitics. The comparison then read the views 50.1 ps too good on scan inputs, and the clean
       build's flat timing read -1.7 ps where sign-off reads +28.1 ps.
     - medium
     - ``scripts/reference_registers.tcl`` picks the registers as sign-off does (OpenROAD on the top's database with
       the partitions' views), and both flat scripts read the constraints with them. Every hold point of the views
       also carries 1 ps.
     - runs port_timing_trace, release_1_0_try2 and port_timing_fix; ``make flat-timing``, ``make port-timing``,
       ``make port-timing-test`` and ``make timing-scripts-test``
   * - DR38
     - A clean ``make signoff`` stopped at once (no rule built the restricted platform before the partition's flow,
       none built the top's routed database), and would have placed the top on the routed views.
     - medium
     - ``mk/flow.mk`` orders the platform, the top's placement on the placed abstract and the top's routed database
       in the clean build.
     - runs release_1_0_try1 and release_1_0_try2 (ran to its end)
   * - DR39
     - The views' comparison read each partition pin's slack as OpenSTA stores it. After CRPR path pruning a pin can
       carry another path's required time, so flat timing read ``u_part1/return_out_res_last`` 19.0 ps below its
       worst path (a false +6.80 ps miss of the views) and ``u_part0/return_out_inv_ready`` 44.9 ps above it, where
       an error of the views would go unseen.
     - medium
     - ``make port-timing`` reads the pin slacks with CRPR off in both sessions, so each pin's difference is that
       of its worst paths.
     - run views_output_trace; ``make port-timing`` and ``make port-timing-test``
   * - DR40
     - The pin scripts ordered the ports by their SWIG handles, which follow memory addresses, so every floorplan
       run drew another pin order and another layout, in any folder. Two clean builds of one commit differ.
     - medium
     - The pin scripts take the ports by name, and so does the partition's ECO. A second build of one commit in
       another folder gave the same databases at every stage of both levels, but for one list of ids in the top's
       global-route database.
     - runs folder_dependence, record_1_0_try1 and record_1_0_preview; ``make pin-order-test`` in CI
   * - DR41
     - Clock leaves of 24 registers read up to 71.4 ps of slew at TT on one clean build's routed wires, over
       sign-off's 60 ps, where earlier builds kept within 5 ps of it. The ECO's threshold-voltage swaps cannot mend
       a leaf whose slew comes from its wire.
     - high
     - The partition's leaves take at most 16 registers (``CTS_CLUSTER_SIZE``): 43.4 ps on the same placement,
       for 1.8% more cell area.
     - runs release_1_0_try3 and release_1_0_try4
   * - DR42
     - The partition's ECO judged hold at SS only, and its clock-leaf swaps left scan hops out of a swapped leaf
       within a fraction of a ps of zero at FF on every build.
     - medium
     - The ECO times SS and FF and puts back a leaf whose launched hold falls under 5 ps (+0.30 to +5.22 ps at
       FF on run release_1_0_try3's database). A leaf swapped for port skew stays SLVT and is held to no miss.
     - run eco_hold, with its section on leaves of 16
   * - DR43
     - The partition's ECO picked late port leaves against the port registers' own mean clock arrival, 40 ps
       after the mean of all registers that sign-off measures port skew against, and one clean build failed port
       skew at SS (56.3 ps against 55.5 ps).
     - high
     - The ECO takes the mean and each register's latency from sign-off's own measure, which the SDC sources
       (41.8 ps on the same database).
     - runs record_1_0_try1 and record_1_0_preview
   * - DR44
     - On the first layout with pins by name the top's tree put one gated leaf of 16 registers over 14 by 31 um
       (73.4 ps of slew at TT) and hung one port register on a second-level buffer (71.8 ps before the mean at
       SS). Sign-off fails both.
     - high
     - A register found on a net that drives tree buffers gets a leaf buffer of its own after the tree
       (``flow/cts_lone_sinks.tcl``), and at the end of global routing a leaf with a register clock pin over
       55 ps at SS is cut in two halves, the far half on a buffer of the driver's master fed from the driver's
       input (``flow/clock_leaf_halves.tcl``). On the same placement: port skew 41.8 ps, slew 46.6 ps, but hold
       at FF fell from +9.98 to +1.76 ps on a scan hop between two APB context registers.
     - runs record_1_0_preview and top_tree_6
   * - DR45
     - Flat timing dropped the coupling capacitance on the partitions' port nodes, because OpenSTA does so when a
       partition's SPEF is read into the flat design, so the views' comparison reported four false hold misses on
       bit 124 and flat timing read that hop light by 3.93 fF.
     - medium
     - The flat sessions read a copy of the partition's SPEF with that coupling grounded
       (``scripts/ground_port_coupling.py``). The row ``port_timing`` is dropped.
     - runs port_timing_trace_2 and record_1_0_preview; ``make port-timing``

Release 1.1 clock trees
-----------------------

The plan to rebuild both clock trees to the targets of the plan's Clock tree section was reviewed in the same
way, at limits, mode changes and budgets, before the trees were built (CK1 to CK5). The rows after them are the
findings of the work itself.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - CK1
     - New trees move area, wire length and power by more than the 2% that sign-off's ``record`` allows, so the
       clean build would fail ``record`` against release 1.0's figures, and a record written after it would be
       checked by nothing.
     - high
     - The stage-by-stage build of the release commit is recorded first (``signoff run --record`` at both
       levels), and the clean build of the commit that holds that record must then pass ``record`` unchanged.
     - run record_1_1; run release_1_1, whose sign-off passed ``record`` at both levels against it
   * - CK2
     - ``make clock-skew`` read the routed partition and the flat routed top whatever had just been built, so a
       tree could be judged only after detailed routing, and trials at global route were compared with figures
       from other builds and other measures (239.2 ps at global route in run part_tree_5 against 297.4 ps at
       sign-off in run part_eco_5).
     - high
     - The measure reads the database and parasitics named on make's command line (placement after the tree,
       the stage's own global routes, or a SPEF) and names both in every summary line. On release 1.0's
       databases both trial stages read the trees late, the partition's mean by 27.6 ps at global route at SS,
       and run part_tree_9 read 12.7 ps late there, so a trial mean that meets the target meets it routed. The
       partition clock pins read 15.8 ps at FF at global route against 23.9 ps routed, so a trial matches them
       to about 12 ps.
     - runs tree_measure and part_tree_9; ``make timing-scripts-test``; ``make clock-skew`` in run release_1_1
   * - CK3
     - Moving the store macros' clock feed to the pins puts a 58 um wire on a leaf net whose lateness once set the
       port skew, and moves the macros' arrival against the store inputs' hold.
     - medium
     - The macros hang on a trunk buffer of their own fed from the root, each clock pin on a ``BUFx8`` beside the
       macro, and that trunk is matched like any branch, so no register leaf carries a macro's wire. Routed, the
       macro clock pins read 22.9 ps of slew at TT and the port registers stay within 22.4 ps of the mean at SS
       (run part_tree_9).
     - run part_tree_9; the partition's sign-off; macro clock pins in ``make clock-skew`` (run release_1_1)
   * - CK4
     - The top's setup is set by the half-cycle functional hop from a partition's ``scan_out`` to the top's lockup
       latch (+13.6 ps in release 1.0). New leaves reorder the chains, and the partition's budget on
       ``scan_out`` allowed more than the hop has room for.
     - medium
     - In functional mode the partition keeps 250 ps of the half period for ``scan_out`` (an output delay of
       861 ps), and the top keeps the rest for its wire, the latch's setup and the uncertainty.
     - the partition's sign-off; flat timing; the top's sign-off (run release_1_1)
   * - CK5
     - The spine was matched at SS only. SLVT and RVT clock cells scale differently between SS and FF (about 1.7
       against 1.9 times), so mixed trees drift apart at FF and take the hop's hold budget.
     - medium
     - Every clock cell below the central driver is SLVT at both levels, and the hold budget of a hop between
       levels at FF is worked out in the plan's Clock tree section.
     - the partition clock pins at FF in ``make clock-skew``; flat hold at FF (run release_1_1)
   * - DR46
     - A clock gate's registers are spread over the whole partition, since a queue entry or a pipeline stage holds
       one bit of every lane, so a gate that drives its leaf buffers straight carries a wire across the partition:
       35 ps of wire delay and 120 ps of slew into the leaves at SS at global route, with every clock cell SLVT
       (run part_tree_6).
     - medium
     - A level of branch buffers below each gate, each driving up to six leaves of one area, placed at their
       centroid.
     - runs part_tree_7 to part_tree_9
   * - DR47
     - Most of the partition's gates stand together near its middle, where their registers' centroids fall, so a
       split of the gates by location put 19 gates (113 fF of gate clock pins) on one trunk buffer, whose
       branches were then the latest at 225.8 ps and set every other branch's pads (run part_tree_7).
     - medium
     - Gates are grouped by location and each group cut into runs of at most six gates, each run on a trunk
       buffer of its own.
     - runs part_tree_8 and part_tree_9
   * - DR48
     - A pad's input is lighter than a large gate's clock pin, so padding some gates speeds up the others on
       their trunk buffer. Matching that also removed the pads of a branch that overshot went back and forth over
       five pads for six rounds (run part_tree_8), and a target kept from the first round padded every branch up
       to a latency that none had any more (run part_tree_6).
     - low
     - The target is the latest branch without a pad, read again after each round, and pads are only added.
     - run part_tree_9
   * - DR49
     - The tree builder's own repair of clock nets leaves the resizer's list of drivers built. The branch step
       then removes the builder's upper levels, those buffers stay in the list, and the repair after the tree
       stopped on ORD-2018 (run part_tree_9, twice).
     - medium
     - The builder's repair of clock nets is left off in the partition. It had changed nothing in runs
       part_tree_6 to part_tree_8.
     - run part_tree_9
   * - DR50
     - A store macro fed from the free registers' tree sits below every pad of that branch, which matching makes
       the earliest: in run part_tree_6 the macros' clock pins read 265 to 282 ps after the clock pin at SS
       with placement parasitics, about 60 ps after the registers, which takes hold from the store's inputs and
       setup from its read data.
     - medium
     - The macros hang on a trunk buffer of their own on the root, each clock pin on a repeater beside it, and that
       trunk is matched like any branch.
     - runs part_tree_7 to part_tree_9; macro clock pins in ``make clock-skew``
   * - DR51
     - The top's tree is matched on the clock-tree stage's own arrivals, and the stage holds both corners. Late
       arrivals carry the 5% late derate, which the partitions' insertion delay from their views does not, so the
       center ended 17.7 ps early at SS on ``make clock-skew``'s midpoints (run top_tree_7). The stage's early
       arrivals are FF's, and their midpoint with SS's late arrival clocked the center 69.3 ps after the
       partitions at SS (run top_tree_8).
     - medium
     - Items are matched on the late arrival at SS over the late derate of 1.05, the midpoint at SS.
     - run top_tree_9 (the center 4.2 ps before the partitions at SS at global route)
   * - DR52
     - The tree builder takes its cluster size and diameter as guides only. At the top it made pclk leaves of 16
       registers over up to 22 by 26 um, which read 113.5 ps of clock slew at TT at global route against 60 ps,
       while the clock-tree stage's own matching routes had read them at 55 to 68 ps (run top_tree_8).
     - high
     - Every leaf over 12 registers or 16 um is cut in halves right after the builder, at the clock-tree stage.
       The check of leaves on the matching routes stays as a backstop.
     - run top_tree_9 (32.9 ps at TT at global route); sign-off's clock-pin slew
   * - DR53
     - An incremental global route inside the top's matching ran for over 15 minutes around the congestion of
       the first route (``FastRouteCore::findNetsNearPosition`` under ``endIncremental``, seen in a backtrace).
     - low
     - Each calibration routes the whole design again with three congestion iterations, about 2 minutes.
     - run top_tree_7
   * - DR54
     - The partition ECO's check of hold on paths that its swaps made faster reads port paths against the
       reference register that its own three-corner session picks. It passed the ``rst_n`` input buffer's swap
       to SLVT at 6.5 ps of hold at FF against its 5 ps margin, and sign-off read that path at 2.07 ps (run
       part_tree_9). Its setup margin reads such paths 4.3 ps more optimistic than sign-off too.
     - low
     - None in release 1.1's record: both slacks pass sign-off, and the hops through these ports are timed
       across both levels by flat timing. Open: the ECO should read port paths against sign-off's reference
       register, one corner per session.
     - run part_tree_9; the partition's sign-off
   * - DR55
     - Two builds of the same inputs write different top global-route databases: 48 bytes more in run record_1_1
       than in run release_1_1, first in a count of object ids after the access points (329 against 330). The
       flow's logs, every listed object, the preferred pin access points and the router's congestion markers are
       the same, and release 1.0's two builds differed there too.
     - low
     - None: the detailed router computes its own pin access, and its database and every later file are the same
       in both builds. The lists of access points that pin access keeps per pin are not exposed to OpenROAD's
       Python interface and were not read.
     - run release_1_1 (``runs/build_digest.py``, ``runs/odb_contents.py``)
   * - DR56
     - The views session of ``make port-timing`` picked its own reference register for the top's input delays,
       while the flat session read sign-off's. At FF on release 1.1's layout it launched the 16 partition scan
       inputs 2.24 ps later and read their hold up to 1.15 ps better than flat timing, a false miss of the views.
     - low
     - Both sessions read sign-off's registers (``ZLS_REFERENCES``), and ``port-timing-test`` stops the views
       session without them or on a register that the top lacks; ``make signoff`` now runs that test.
     - run port_trace_1; ``make port-timing``, ``make port-timing-test``
   * - DR57
     - A routed partition that meets setup by more than the ECO's 6 ps margin stopped the flow: the ECO ended with
       FLW-0961, and the readers of ``swaps.tsv`` stopped on an empty file. The ECO rule's sed and line count
       would have passed an empty or cut file without a word.
     - medium
     - ``swaps.tsv`` begins with ``# swaps N``, which every reader checks, and with no swap the database, DEF and
       netlist pass through unchanged.
     - run eco_empty; ``make check-tests``
   * - DR58
     - Clock-tree and scan code was written twice or more across the levels' scripts (trunk buffers, centroids,
       macro-pin repeaters, the scan-enable repair tail, the register test, scan links), so a fix to one copy
       could miss another.
     - low
     - One procedure each in ``flow/cts_util.tcl`` and ``flow/scan_util.tcl``. Placement and the clock-tree stage
       of both levels give the same files before and after.
     - run shared_procs
   * - DR59
     - A change to the top's settings or pin scripts that broke a channel, the spine or a pin edge would pass CI and
       ``make signoff``. The floorplan check and the cell count ran the top only where a file test found its
       database, CI passed none, and ``make signoff`` had no floorplan step.
     - medium
     - Both targets read every level named in ``ZLS_CHECK_LEVELS`` and fail on a missing database. CI leaves the
       top out by name, and ``make signoff`` checks both signed-off databases. The partition ECO's database keeps
       the floorplan's starting utilization, and the check follows the scan enable through buffers to any depth.
     - ``make check-tests`` (missing database, level left out, unknown level); runs floorplan_check_1 and
       signoff_main_1
