Interface figures measured on the RTL (run interface_figures)
=============================================================

Twelve statements of the interface and the plan were run as cases on the RTL of commit 57e3e4d (the RTL is the
same at d4b00f1 and c0ad558), with the three measurement benches in ``runs/interface_probes``. They are not
tests and give no verdict. Each prints the edges of its events, and the tables below are read from those lines.
The documents were then changed to what the design does. The RTL and the locked benches are unchanged.

- ``runs/interface_probes/run.sh commit ITEM CASES SEED``: the commit handshake, STATUS and the resets, in Icarus,
  ``clk`` at 1111.112 ps and ``pclk`` at exactly nine times that. The phase between the clocks is set before each
  case by stretching one ``pclk`` low phase across a whole ``clk`` period. Items 1, 11, 3, 4, 14 and 5 ran with
  seeds 1 and 7, the others with seed 1.
- ``runs/interface_probes/run.sh tile``: slot states and completions, in Verilator 5.046, since Icarus
  completes a discard as a resolve on this RTL (below). 23 resolves were checked word for word against a model of
  the store.
- ``runs/interface_probes/run.sh priority``: tile writes against a stream of quads, and the invalidation latency,
  in Icarus.

Cycle numbers follow the interface's Conventions: an event taken at edge c, an output "in cycle c+k" when edge
c+k samples it. The benches are RTL simulations with zero delays, so a synchronizer's metastability is not
modelled. The phase sweeps cover either outcome of a sampling edge.

Statements that were false
--------------------------

.. list-table::
   :header-rows: 1

   * - statement
     - case
     - measured
   * - a slot leaves draining when the head reaches its mark
     - slots 0 and 1 active, quad A of slot 1 allocated and not exported, resolve or discard of slot 0
     - completion beat at c+4 with A still at the head (2 cases). With four quads of slot 0 ahead of A, the
       completion came 3 cycles after the last of them retired (2 cases). With a quad B of slot 0 behind A, the
       slot waited for B, which waited for A (1 case). A commit with A and B in the buffer made its copy one
       edge after B retired.
   * - each context has its own handshake, COPY_PENDING is the synchronized acknowledge
     - COMMIT n with a quad ahead of the mark, then STATUS reads or context writes at every ``pclk`` edge
     - one shared request with the set of posted contexts. COPY_PENDING rises one ``clk`` cycle before the
       acknowledge and crosses in the status synchronizer. Both bits read 1 at exactly one ``pclk`` edge in 360 of
       360 cases (45 phases, 8 contexts, 2 seeds). The lock had no open edge, and 12 back-to-back context writes
       were refused in 180 of 180 cases.
   * - ``tile_in_ready`` rises at once after a refused clear or restore
     - all slots active, clear of slot s (or restore with 256 beats), then at once resolve of slot s+1
     - low at the one edge after the clear beat, or after the last data beat, and the resolve taken an edge later
       (8 of 8), with TILE_ERROR set and the slot still active
   * - after ``presetn``, COPY_PENDING tells whether a posted commit was marked
     - empty buffer, COMMIT, then ``presetn`` of 8 ``pclk`` cycles falling from 19 ns before to 60 ns after the
       COMMIT completes (9 phases, 23 offsets)
     - the first read showed 0 in 207 of 207, for 126 marked and 81 lost commits. A second COMMIT was accepted,
       marked and copied in all 207. With one quad in the buffer, COPY_PENDING read 1 after each of the 126
       marked commits and the second COMMIT got ``pslverr``, while it read 0 after each of the 81 lost ones.

Figures and rules that were missing
-----------------------------------

.. list-table::
   :header-rows: 1

   * - statement
     - case
     - measured
   * - a clear or restore at the edge of the last resolve beat or the discard completion
     - loads at -2 to +2 edges from that edge, for resolve and discard, clear and restore (20 cases)
     - dropped with TILE_ERROR at -2, -1 and 0, and accepted at +1 and +2
   * - STATUS lag
     - dropped export, dropped tile command, ``rst_n`` falling, and edge 5 of its release (296 cases each)
     - at most 32.2 ns, 32.2 ns, 33.1 ns and 28.9 ns from the event to the ``pclk`` edge that ends the read's
       setup phase, within three ``pclk`` plus four ``clk`` cycles (34.4 ns)
   * - a core reset returns the tail to entry 0
     - ``rst_n`` of 16 cycles with tails of 103, 6, 78, 127, 101 and 40 (6 cases)
     - ``alloc_index`` 0 at edges 1 to 5, and the first allocation, taken at edge 5, received entry 0
   * - MARK_PENDING falls within ten ``pclk`` cycles of the COMMIT
     - a lone COMMIT, and one written right behind another context's (240 cases each, 2 seeds), counted from the
       edge that completes the COMMIT to the completion of the first read that shows 0
     - 6 for a lone commit and 10 behind another, since a request waits for the previous acknowledge to fall.
       With 1, 2 or 3 idle cycles between the two COMMITs it was 9, 8 and 7. The bit itself falls by edge 9.
   * - tile writes against quads
     - restore or clear of slot 1 against a stream of quads of slot 0 that kept one partition at half rate, for
       each partition and 4 start offsets (16 cases each), and the same with no stream (4 cases each)
     - a restore's last data beat 256 or 257 cycles after its command beat and the slot active at 258 or 259
       against 256 and 258 without the stream; a clear's slot active after 5 or 6 cycles against 5. The
       tile write wins the partition's queue entry in a cycle where both want it, but a quad that took the last
       entry one edge before the write arrived delayed it by a cycle in 4 of 16 restores and 4 of 16 clears. With
       idle cycles between the TME's beats, the stream added 1 to 7 cycles to a restore. The document gives the
       rule without a figure.
   * - completion of a drained slot
     - resolves and discards of every slot at an idle block, and with other slots' retires around the take
       (12 cases)
     - c+4 in 12 of 12. A command taken one or two edges before the previous completion's last beat completed
       at c+5 or c+6, since its completion is then not the first open one.
   * - invalidation latency at an idle block
     - one quad for each partition, allocated 10 to 17 cycles before its export (8 cases a partition)
     - c+11 for partitions 1 and 2 and c+15 for partitions 0 and 3 in every case. The export is stored at c+1,
       retires at c+3, and reaches an inner partition's input register at c+4. The outer partitions take two hops
       more each way.
   * - CORE_RESET can be missed
     - ``rst_n`` of exactly 16 ``clk`` cycles at random times under back-to-back STATUS reads (1000 resets, 2 seeds)
     - CORE_RESET was seen at 2 ``pclk`` edges in 1758 and at 1 in 242 resets. Back-to-back reads missed 118
       of 2000.

Found on the way
----------------

Icarus 13 gives ``{command == CMD_DISCARD, command_slot}``, in the port connection of the completion queue in
the tile port, the value 0 in its first bit. ``CMD_DISCARD`` comes from the package through a wildcard import,
and its first use in the module is in a port connection, where Icarus appears to declare an implicit net of that
name instead. A 14-line module with one such port connection shows the same, and a module without it gives the
right value. The functional benches run in Verilator under ``signoff`` and pass. The project's Icarus runs are the
four-state reset check, which judges no completion, and the scan shift simulation, which reads netlists, so
neither is affected. An Icarus simulation of the RTL does show a discard as a resolve.

Not run: stalls on ``tile_out_ready``, gate-level simulation, and resets other than the minimum length.
