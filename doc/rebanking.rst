Lautaret-ZLS tile store rebanking
=================================

Each of the four partitions keeps its quarter of the tile store, packed D24S8 for four tiles in flight, in a
single-port store that the partition reads and then writes for every quad. The block was planned around one
``fakeram_256x128`` per partition, a 128-bit word holding the four pixels of a quad. The memory release withdrew
that shape, so each partition now holds two ``fakeram_256x64``, one per pixel row of the quad. We wrote this
note for the team that owns the memory release.

Addressing and writes
---------------------

Pixel ``p`` of a quad lies at ``x = 2*qx + p[0]`` and ``y = 2*qy + p[1]``, so pixels 0 and 1 form the row at even y
of the quad and pixels 2 and 3 the row at odd y. Both macros sit behind the wrapper ``zls_store_ram`` in the
partition pipeline (``u_pipeline/u_store``).

.. list-table::
   :header-rows: 1

   * - instance
     - pixels
     - bits of the quad word
     - word address
   * - ``u_row0``
     - 0 and 1
     - [63:0]
     - ``{slot[1:0], qy[3:1], qx[3:1]}``
   * - ``u_row1``
     - 2 and 3
     - [127:64]
     - ``{slot[1:0], qy[3:1], qx[3:1]}``

The partition is chosen by ``{qy[0], qx[0]}``, so the remaining six quad bits and the tile slot make an 8-bit
address, and four slots of 64 quads fill the 256 words exactly. For example, a quad at ``qx = 5``, ``qy = 10``
in slot 2 goes to ``u_part1`` and is stored at word ``{2'b10, 3'b101, 3'b010}``, which is 170, in both macros.

Both macros always get the same address. A read enables both, and their outputs are joined into the 128-bit
quad word. A write enables each macro on its own: a quad writes a row only when the tests change a pixel of that
row, while a clear or restore beat writes both rows and a resolve writes neither. The issue rule of the pipeline
never puts a read and a write in the same cycle, so the wrapper takes the write address whenever either row
writes and the read address otherwise, and its assertion checks that they never meet.

Macro figures
-------------

The figures below are read from the kit's LEF and Liberty as installed. The withdrawn shape is still in the kit
and is only left out of the project's memory set. Both Liberty files are typical-only (0.7 V, 25 C), so every
power and timing figure here is an estimate.

.. list-table::
   :header-rows: 1

   * - figure
     - ``fakeram_256x64``
     - two ``fakeram_256x64`` (per partition)
     - ``fakeram_256x128`` (withdrawn)
   * - LEF size (um)
     - 16.72 x 42.0
     - 
     - 16.72 x 84.0
   * - LEF footprint (um2)
     - 702.2
     - 1,404.5
     - 1,404.5
   * - Liberty area (um2)
     - 688.0
     - 1,375.9
     - 1,375.9
   * - leakage (uW)
     - 128.9
     - 257.8
     - 128.9
   * - clock pin energy (pJ per edge, rise and fall)
     - 1.345
     - 2.69
     - 1.345
   * - clock to read data (ps)
     - 218
     - 218
     - 218

The two shapes differ in width and area only. Their Liberty files give the same leakage and the same clock
energy per macro, so the split doubles both. The clock pin's energy carries no condition on ``ce_in`` or
``we_in``, so the model charges the same energy for a read, a write and an idle cycle, and it cannot tell read
from write power. Every data, address and enable pin adds 0.013 pJ per transition. The data pins cost the same
for one 128-bit word as for two 64-bit halves, while the address and enable pins are now doubled.

Sign-off's power check on run release_1_0, the release build (TT, with the activity of the partition testbench's workload) gives
2.57 mW for each ``fakeram_256x64`` by its Liberty (2.43 mW internal, 0.13 mW leakage), 5.13 mW for the two.
By the same Liberty, one ``fakeram_256x128`` would take about 2.57 mW, so the split costs about 2.6 mW per
partition and 10.3 mW for the block. Sign-off adds the 3.0 mW per ``fakeram_256x64`` that the specification sets
for IR analysis to each macro's Liberty figure, so the macros count 11.14 mW of the partition's 15.5 mW, and the
IR analysis takes 5.57 mW for each.

Floorplan and read-modify-write loop
------------------------------------

The two macros sit in the north corners of the partition, mirrored about its vertical center line, with their
pins facing each other across the test logic (``flow/macros_part.tcl``). ``u_row0`` is at the west corner in
orientation MY, and ``u_row1`` at the east corner in R0. The read data of both rows therefore runs toward the
middle of the partition, where the stage registers and the per-pixel tests are placed. A single
``fakeram_256x128`` would have been 84 um tall in a partition 86.4 um high.

The loop runs over three edges. At E2 both macros are read. Their 128-bit read data goes through the forwarding
mux into the E3 register (``stage3_stored``). The mux selects the older quad's result (``stage4_data``) when that
quad, two issue slots ahead, has the same address and has not yet been written. The depth, bounds and stencil
tests then start from ``stage3_stored`` and end in the E4 registers, which hold the new word (``stage4_data``)
and the write enable of each row (``stage4_rows``). The merged read data and the forwarding mux therefore meet
one stage ahead of the compare, and the compare starts from a register.

The paths below come from an OpenSTA session on sign-off's layout database and slow-corner parasitics of run
release_1_0, with the partition's functional constraints (``runs/rebanking_figures.tcl``). That session reads
the same worst slack as sign-off, +15.5 ps. Figures are at SS and rest on the typical-only macro view with a 10%
derate.

.. list-table::
   :header-rows: 1

   * - figure (run release_1_0)
     - value
   * - partition outline
     - 108.864 x 86.400 um
   * - ``u_row0`` (MY)
     - x 1.080 to 17.800 um, y 43.296 to 85.296 um
   * - ``u_row1`` (R0)
     - x 91.064 to 107.784 um, y 43.296 to 85.296 um
   * - distance between the two pin faces
     - 73.3 um
   * - clock at the macro pins, after the partition's pin
     - 382.6 ps (``u_row0``) and 380.5 ps (``u_row1``), with 110.3 ps and 101.1 ps of slew
   * - macro read to ``stage3_stored``, worst of each row
     - +641.2 ps (``u_row0``), +617.1 ps (``u_row1``)
   * - forwarding select to ``stage3_stored``
     - +312.2 ps
   * - forwarding data to ``stage3_stored``
     - +769.9 ps
   * - tests to ``stage4_data``
     - +37.2 ps
   * - tests to ``stage4_rows``, worst of the loop
     - +29.7 ps
   * - worst of the partition, not in the loop
     - +15.5 ps (``u_invalidation.u_out.read_pointer`` to the output ``return_out_inv_data[9]``)

The worst path of the loop starts at ``u_pipeline/stage3_stored[119]``, which holds a bit of pixel 3's stored
word. It passes an inverter, then twelve cells of pixel 3's tests (``XOR2x2``, ``OR4x1``, ``OR4x1``, ``AND2x4``,
``OR4x1``, ``OR3x1`` and ``NAND2x1`` in SLVT, ``AOI211x1``, ``OR4x1``, ``OR4x1``, ``OA31x2`` and ``AO21x2``) and
the ``OR3x1`` and ``AND2x2`` that form the write enable of ``u_row1``, and ends at ``u_pipeline/stage4_rows[1]``.
The data arrives at 1,318.5 ps against a required 1,348.2 ps. The launching register is clocked 325.0 ps after the
partition's clock pin and the capturing one 285.6 ps after it (396.6 ps in the next cycle), so about 39 ps of the
period go to skew between the gated trees of the two stages. The per-row write enable exists only because of the
split, and it adds the last two gates of this path.

The read side has margin. Each macro's clock pin has a ``BUFx8`` of its own, which the ECO's clock step swapped
to its SLVT twin for the slew at the pin. Read data follows the clock by about 240 ps (218 ps in the Liberty with
the 10% derate), and the worst read path of either row keeps more than 610 ps. On earlier layouts the forwarding
select carried the longest data wires into ``stage3_stored``, about 90 um from the address compare through two
buffers to the mux bits (run part_eco_5).

Latency and throughput
----------------------

Both macros are read in the same stage and written in the same stage, so the split leaves the pipeline as
planned. A quad registered at the partition's input port on edge ``c`` issues at ``c+1``, has its read data
registered at ``c+2`` and its result at ``c+3``, and is written at ``c+4``.

.. list-table::
   :header-rows: 1

   * - figure
     - bound
     - measured
     - run
   * - ``store_latency_cycles`` (partition testbench, test ``latency``)
     - at most 5 cycles
     - 5
     - release_1_0 (sign-off's bench check)
   * - ``spread_quads_per_kcycle`` (top testbench, test ``workload``)
     - one quad per cycle, at least 980
     - 1000
     - release_1_0 (sign-off's bench check)
   * - ``single_quads_per_kcycle`` (top testbench, test ``workload``)
     - half a quad per cycle, at least 490
     - 500
     - release_1_0 (sign-off's bench check)

The latency test sends quads to an idle partition on both clock parities, then streams at one quad every two
cycles with some quads at distance two on one word, so the forwarding mux is in use. The throughput is counted
over 4,000 cycles after a warm-up. The benches run on the RTL with the behavioural model of ``fakeram_256x64``.
Sign-off's gate-level simulations of the routed netlists give the same three figures.

Restricted memory set
---------------------

``scripts/release_memories.tcl`` builds the run-time copy of the ASAP7 platform in ``build/platform``. It copies
the kit file by file, leaves out every file whose name contains a withdrawn shape and drops every line that names
one from the text files it copies. Make builds the copy before the first stage, with ``fakeram_256x128`` as the
only withdrawn shape, and every stage of both levels reads the copy, so a netlist that used the withdrawn shape
would not link.

``make check-withdrawn`` runs ``scripts/check_withdrawn.tcl`` on the synthesized netlists of both levels and fails
on any whole-word mention of ``fakeram_256x128``. It also fails when a stage log names the full platform instead
of the copy. It runs in CI, where ``make check-tests`` also checks that it rejects a netlist holding the shape and
a missing netlist. ``make handoff`` runs the same check on the routed netlists that it delivers.
