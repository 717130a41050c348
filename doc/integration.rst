Lautaret-ZLS integration notes
==============================

Lautaret-ZLS is delivered as one hard block, ``zls_top``, with four copies of the hardened partition ``zls_part``
inside. It sits between the shader core and HSR on its north edge and the tile memory engine on its south edge.
The behaviour at its ports is specified in the Lautaret-ZLS interface, and the structure behind it in the
Lautaret-ZLS plan.

Instantiation
-------------

``zls_top`` has no parameters. The partition's queue depth is fixed inside the block. In functional operation
``test_mode`` and ``scan_en`` are tied to 0.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - pin
     - requirement
   * - ``clk``
     - 900 MHz (1111 ps), running during ``rst_n``
   * - ``pclk``
     - 100 MHz, asynchronous to ``clk``, running during ``presetn``; both clocks at 10 ns in scan shift
   * - ``rst_n``
     - active low, asynchronous at the pin, at least 16 ``clk`` cycles
   * - ``presetn``
     - active low, asynchronous at the pin, at least 8 ``pclk`` cycles

Each reset may be applied alone. What that does to the other domain's traffic, and when the first transfer may
follow, is given in the Lautaret-ZLS interface, Resets. Note that the core reset clears the active copies of the
eight draw contexts, so software commits every context again after it.

The ``clk`` tree of the block starts at the west pin, and every register of the block, partitions included, is
reached about 450 ps after it at SS. The chip's tree should treat the pin as one sink with that insertion delay.

Port timing
-----------

Every output comes straight from a register, and every input goes to a register through a few gates at most. The
block is closed with the delays below at SS, 0.63 V, 100 C, and for hold at FF, with a ``BUFx4_ASAP7_75t_R``
driving each input and 10 fF on each output.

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

The APB ports are timed to ``pclk`` and all others to ``clk``. The minimum delays are 0. ``inv_valid`` has no
ready, so the receiver must take an invalidation in every cycle.

Floorplan edge
--------------

The die is about 535 x 100 um, long side east to west. These figures are the first estimate and are redone from
the first synthesis.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
     - position
   * - north
     - export, allocation, invalidation (228)
     - M5
     - over the center region, x from 232.5 to 302.5 um
   * - south
     - ``tile_in_*``, ``tile_out_*`` (260)
     - M5
     - under the center region, x from 232.5 to 302.5 um
   * - west
     - APB, ``pclk``, ``presetn``, ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
       (123)
     - M4, M6
     - lowest 12 um of the edge
   * - east
     - none
     -
     -

Signals of the block use M1 to M7, and over the partitions only M7, north to south. M8 and M9 carry the block's
power grid, so the chip routes no signal over the block.

Power
-----

The block has one supply, VDD and VSS, fed on its M9 straps from bumps at most 40 um apart on each rail, three
rows of 14 per rail. The static IR drop inside the block is at most 0.5% in a partition and 2.5% in the top, 3%
in all per rail. The first estimate of the power at 900 MHz is about 67 mW, with 1.25 W/mm2 on average and about
1.9 W/mm2 over the center region. The grid is sized for 2.5 W/mm2.

Scan
----

The block is fully scanned, with 18 chains. Chains 0 to 15 shift on ``clk`` and are about 1,480 flops long, and
chains 16 and 17 shift on ``pclk`` and hold about 990 flops between them. Shift runs at 10 ns on both clocks with
``scan_en`` high. ``test_mode`` is 1 for the whole scan test and bypasses both reset synchronizers, so the resets
come straight from the pins. Clock gates pass the clock while ``scan_en`` is high.

Views delivered
---------------

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - ``zls_top`` with the four partitions and all macros
   * - LEF
     - abstract of ``zls_top``, and of ``zls_part`` for the partition
   * - Liberty
     - timing model of ``zls_top`` at SS and FF
   * - netlist
     - scan-inserted netlists of ``zls_top`` and ``zls_part``
   * - SPEF
     - parasitics of both levels
   * - SDC
     - constraints of both levels, in the modes ``func`` and ``shift``

The block uses only ``fakeram_256x64`` and ``fakeregfile_128x64``, and no netlist refers to the withdrawn
``fakeram_256x128``. The latency and throughput measured on these memories are recorded in the Lautaret-ZLS plan,
Targets and results.
