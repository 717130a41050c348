Views against flat timing: the scan inputs' hold at FF traced (run port_trace_1)
================================================================================

On release 1.1's recorded build (run record_1_1), ``make port-timing`` failed in hold at FF on the 16 partition
scan inputs and passed everywhere else:

.. code-block:: text

   FAIL views hold: 2510 pins, 16 more optimistic than flat; largest difference +1.15 ps at u_part2/scan_in[0] (views 196.43 ps, flat 195.28 ps)

The views are not optimistic there. The two sessions launched the scan inputs from different registers. The
flat session reads the registers that sign-off picks for ``at_mean_arrival`` from ``ZLS_REFERENCES``, but the
views session still made its own pick, and at FF it took a register whose clock arrives 2.24 ps later on the
early path. With the same launch, the view reads the pin's hold 1.09 ps worse than flat timing.

We read copies of that build's files in a build folder of our own: the top's ECO netlist, SPEF and database,
the partition's routed netlist with the ECO's swaps, its SPEF and ``6_views.odb``, and the slow and fast views.
``make port-timing`` on the copies gave the recorded tables to the last digit. The trace sessions source
``scripts/port_timing.tcl`` and then report, and one more session times the partition alone as
``flow/views_derate.tcl`` does. They ran from a scratch folder at 2 threads and are not part of the flow. No
database or view was changed.

The path
--------

Hold at FF through ``u_part2/scan_in[0]``, rising data, from the top's port ``scan_in[8]``. Times in ps.

.. list-table::
   :header-rows: 1

   * -
     - on the views
     - flat
   * - reference register of the input delay
     - ``u_tile_port.u_write_fifo.g_entry[2].stored[108]``, clock pin at 239.04
     - ``u_rob.g_position[3].stored[0]``, clock pin at 236.80 (sign-off's)
   * - top's path (``scan_in_buffer_8``, ``wire7289``, ``wire7288``, ``wire7287``)
     - 199.68, at the pin at 438.73 with 61.43 ps of slew
     - 199.55, at ``u_part2/hold4398/A`` at 436.35 with 60.99 ps
   * - partition's clock
     - 162.71 at ``u_part2/clk``, 6.47 ps of slew
     - 162.96 at ``u_part2/clk_trunk/A``, 6.64 ps
   * - inside the partition
     - the view's hold check, 71.58
     - ``hold4398``, ``scan_in_buffer_0``, ``hold4399`` (57.54) to SI of ``port_data[256]``, the first flop of
       chain 0 with no lockup latch ahead of it; its clock through ``clk_trunk``, ``clk_trunk_gates_0``,
       ``u_port_gate.u_icg`` (ICGx8DC), ``clkbuf_branch_41`` and ``clkbuf_leaf_15_port_clk`` to 296.50,
       library hold -5.89
   * - required at the partition pin
     - 162.71 + 8 + 71.58 = 242.30
     - 296.50 + 8 - 5.89 - 57.54 = 241.07
   * - hold slack
     - 196.43
     - 195.28

Reconvergence credit is 0.00 in both sessions with CRPR on, because the launch is an input delay, so CRPR plays
no part (the comparison reads both with it off). Both sessions read the top's functional constraints, with
``scan_en`` and ``test_mode`` held at 0 and every clock propagated, and both time the SI hold check.

The 1.15 ps add up as follows.

.. list-table::
   :header-rows: 1

   * - term
     - views less flat (ps)
   * - launch clock, the two reference registers' early arrivals
     - +2.24
   * - top's path to the partition, the view's lumped pin capacitance against flat timing's wire inside
     - +0.13
   * - view's hold requirement at the pin, above flat timing's
     - -1.22
   * - slack
     - +1.15

The view's requirement is its table (``index_1`` data slew 2 to 640 ps, ``index_2`` clock slew 2 to 60 ps) read at
61.43 and 6.47 ps: 71.58 ps. Timed alone as ``flow/views_derate.tcl`` times it, the partition needs 70.29 ps at
those slews, and a linear reading of its own margins at the grid points gives 70.27 ps. The derate script adds
1.00 ps to every hold point and 0.32 ps here for interpolation, from an eighth of the largest second difference of
the margins near the point (2.49 ps over the data slews 20, 60 and 160 ps at the sharpest clock). Flat timing reads 70.36 ps at the view's clock
arrival, 0.08 ps more than the partition alone. So 1.00 + 0.32 - 0.02 - 0.08 = 1.22 ps, and the view is right on
this pin.

Why the sessions picked different registers
-------------------------------------------

Sign-off's effective constraints of the top (run record_1_1, ``zls_top/timing/func``) count from
``u_rob.g_position[3].stored[0]`` at FF and ``u_rob.g_position[51].stored[1]`` at SS, as
``scripts/reference_registers.tcl`` wrote them. The views session of ``make port-timing`` picked its own:

.. code-block:: text

   fast: chosen clk,u_tile_port.u_write_fifo.g_entry[2].stored[108]$_DFF_P_/CLK
   slow: chosen clk,u_rob.g_position[51].stored[4]$_DFF_P_/CLK

Their clock arrivals on the views (ps):

.. list-table::
   :header-rows: 1

   * - register
     - FF early
     - FF late
     - SS early
     - SS late
   * - ``u_rob.g_position[3].stored[0]`` (sign-off, FF)
     - 236.80
     - 277.77
     - 352.97
     - 415.12
   * - ``u_tile_port.u_write_fifo.g_entry[2].stored[108]`` (views, FF)
     - 239.04
     - 275.32
     - 358.30
     - 416.14
   * - ``u_rob.g_position[51].stored[1]`` (sign-off, SS)
     - 242.47
     - 286.43
     - 350.99
     - 415.73
   * - ``u_rob.g_position[51].stored[4]`` (views, SS)
     - 242.32
     - 286.23
     - 350.86
     - 415.56

At FF the two registers differ by +2.24 ps early and -2.45 ps late, so they are about equally near any mean, and
a small shift of the mean swaps them. The views session has no database, and ``at_mean_arrival`` there counts
other clock pins than in sign-off's OpenROAD session (run port_timing_fix found the register files' and the
partitions' clock pins among them), so its mean moves. At SS its pick launched 0.13 ps earlier than sign-off's,
which made the views slightly more pessimistic in hold there, and nothing failed. Given its own FF register
through ``ZLS_REFERENCES``, the views session wrote the recorded ``views-fast.tsv`` byte for byte, and the
comparison failed as recorded.

So the cause is the comparison, not the view and not a limit of a Liberty view. The comment in
``scripts/port_timing.tcl`` said that the views session picks sign-off's registers too. That held on runs
part_eco_5 and top_eco_2, where the views session itself wrote the registers (run port_timing_fix), and nothing
checked it once the registers came from a session of their own.

Fix
---

The views session of ``scripts/port_timing.tcl`` reads the top's constraints with the registers of
``ZLS_REFERENCES`` in place of ``at_mean_arrival``, as the flat session does (``referenced_constraints`` in
``scripts/timing_setup.tcl``, split out of ``read_referenced_constraints``), and ``mk/timing.mk`` passes it the
file and builds it first. No view, constraint or flow input changes, so the layout and sign-off are untouched.
``make port-timing-test`` now also stops the views session without the file and on a register that the top
lacks:

.. code-block:: text

   ok   ports/views_missing_references: FAIL ZLS_REFERENCES: no file build/timing/test/ports/missing.references (scripts/reference_registers.tcl writes it)
   ok   ports/views_absent_register: FAIL absent.references: no pin no_such_register/CLK in the design
   PASS the port comparison rejected its bad inputs

``make port-timing`` on the same copies, before and after:

.. code-block:: text

   PASS views setup: 2510 pins, 0 more optimistic than flat; largest difference -8.24 ps at u_part1/return_out_res_data[68] (views 449.37 ps, flat 457.61 ps)
   PASS views hold: 2510 pins, 0 more optimistic than flat; largest difference -0.62 ps at u_part2/dispatch_in_data[2] (views 49.66 ps, flat 50.28 ps)
   PASS views hold: 2510 pins, 0 more optimistic than flat; largest difference -0.59 ps at u_part1/dispatch_in_data[22] (views 141.22 ps, flat 141.81 ps)
   PASS views setup: 2510 pins, 0 more optimistic than flat; largest difference -3.78 ps at u_part2/return_out_res_data[68] (views 787.19 ps, flat 790.97 ps)

.. list-table::
   :header-rows: 1

   * - figure (run record_1_1's files)
     - before
     - after
   * - hold at FF, pins better on the views, largest difference
     - 16, +1.15 ps at ``u_part2/scan_in[0]``
     - 0, -0.62 ps at ``u_part2/dispatch_in_data[2]``
   * - setup at SS, hold at SS, setup at FF, largest difference
     - -8.24, -0.59, -3.78 ps
     - the same
   * - ``u_part2/scan_in[0]``, hold at FF, views and flat
     - 196.43 and 195.28 ps
     - 194.19 and 195.28 ps
   * - scan inputs, views less flat at their closest: hold at FF, hold at SS
     - +1.15, -1.78 ps
     - -1.09, -1.66 ps
   * - scan inputs, views less flat at their closest: setup at FF, setup at SS
     - -8.53, -19.04 ps
     - -10.98, -19.21 ps
   * - rows that changed in the views tables
     -
     - the 16 scan inputs only: at FF hold -2.24 or -2.25 ps and setup -2.44 or -2.45 ps, at SS hold +0.12 or
       +0.13 ps and setup -0.17 or -0.18 ps
   * - flat tables, references, flat timing (func at SS and FF)
     -
     - unchanged, byte for byte; ``PASS flat func fast: WNS 278.8 ps ... hold 37.8 ps`` and ``PASS flat func
       slow: WNS 20.4 ps ... hold 106.8 ps`` as recorded

The rows that moved are the pins whose worst paths start at a top port with a delay counted from
``at_mean_arrival``, and each moved by the difference between the two registers' early or late arrivals.

Not checked
-----------

The fix was run on copies of run record_1_1's files only, not on a clean build nor on the release build. Which
clock pins ``at_mean_arrival`` counts in a session without a database was not traced further, since that
helper belongs to sign-off. The shift mode and the typical views were not compared, and
``make timing-scripts-test`` was not run (it needs the databases of every stage). Only ``u_part2/scan_in[0]`` was
traced path by path. Once the launches agree, the views read it 1.09 ps worse than flat timing at FF and
2.41 ps worse at SS, where the falling edge is the worst and its terms were not split up.
