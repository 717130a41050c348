Views against flat timing, mended (run port_timing_fix)
=======================================================

Run port_timing_trace found two causes for the row ``port_timing`` on runs part_eco_5 and top_eco_2: the
comparison's flat session launched the top's inputs from another register than the views session (the
scan inputs, up to 50.07 ps at SS), and the views' own hold error of up to 0.40 ps on data inputs, where the
top's wire reaches the view's lumped pin capacitance later than flat timing's first load inside. Three changes:

- ``scripts/reference_registers.tcl``: a session on the top's database in OpenROAD, with the partitions as their
  views, reads the top's constraints and writes the register that ``at_mean_arrival`` picked for each clock, as
  sign-off picks it (one file a corner, of the functional mode).
- ``scripts/port_timing.tcl`` and ``scripts/flat_timing.tcl``: the flat sessions read the top's constraints with
  those registers in place of ``at_mean_arrival`` (``read_referenced_constraints`` in
  ``scripts/timing_setup.tcl``), so that the top's input budgets start where sign-off starts them. A flat session
  stops without that file, on an unparsed line of it, and on a register that the flat design lacks
  (``make port-timing-test``); the reference session stops without its database (``make timing-scripts-test``).
- ``flow/views_derate.tcl``: every hold point of an input check carries 1 ps, as every setup point already did.

On the release run's layout
---------------------------

Run release_1_0_try2's databases, copied to a build folder of their own, with the partition's views written again
(``make part-views``, 4 threads):

.. code-block:: text

   reference  clk: u_tile_port.u_write_fifo.g_entry[2].stored[53]$_DFF_P_/CLK
   reference  pclk: u_state_regs.u_apb.g_context[1].bounds_max_q[18]$_DFF_P_/CLK
   PASS flat func slow: WNS 23.5 ps, TNS 0.0 ps, worst hold 13.1 ps (hold TNS 0.0 ps), hops setup 206.9 ps, hold 43.0 ps, 124851 cells, 56 s
   PASS flat func fast: WNS 273.8 ps, TNS 0.0 ps, worst hold 0.6 ps (hold TNS 0.0 ps), hops setup 633.1 ps, hold 10.1 ps, 124851 cells, 57 s
   PASS flat shift slow: WNS 766.7 ps, TNS 0.0 ps, worst hold 13.1 ps (hold TNS 0.0 ps), hops setup 4582.5 ps, hold 43.0 ps, 124851 cells, 60 s
   PASS flat shift fast: WNS 946.7 ps, TNS 0.0 ps, worst hold 0.6 ps (hold TNS 0.0 ps), hops setup 4718.3 ps, hold 10.1 ps, 124851 cells, 57 s
   FAIL views setup: 2508 pins, 2 more optimistic than flat; largest difference +6.80 ps at u_part1/return_out_res_last (views 423.06 ps, flat 416.26 ps)
   PASS views hold: 2508 pins, 0 more optimistic than flat; largest difference -0.80 ps at u_part1/dispatch_in_data[204] (views 48.46 ps, flat 49.26 ps)
   PASS views hold: 2508 pins, 0 more optimistic than flat; largest difference -0.54 ps at u_part1/dispatch_in_data[204] (views 141.46 ps, flat 142.00 ps)
   PASS views setup: 2508 pins, 0 more optimistic than flat; largest difference -4.31 ps at u_part2/return_out_res_data[104] (views 732.31 ps, flat 736.62 ps)
   SIGNOFF PASS zls_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The checks' bad inputs, on the same databases with the final scripts (``make timing-scripts-test`` ran before
its reference-session line was added; that line's session was run by hand on a missing database):

.. code-block:: text

   PASS each timing script rejected its bad inputs
   ok   ports/missing_references: FAIL ZLS_REFERENCES: no file build/timing/test/ports/missing.references (scripts/reference_registers.tcl writes it)
   ok   ports/unparsed_references: FAIL unparsed.references: unparsed line 'clk no tab'
   ok   ports/absent_register: FAIL absent.references: no pin no_such_register/CLK in the flat design
   PASS the port comparison rejected its bad inputs
   FAIL ZLS_TOP_ODB: no file build/timing/test/missing.odb

The reference registers at SS and FF are those in the effective constraints of that run's top sign-off, in both
modes. A first version of the session in OpenSTA without the database counted the register files' and the
partitions' clock pins as registers and picked other registers in the shift mode, and a flat session that read the
parasitics both before and after the constraints, without a timing update between them, read the partitions'
clock nets with about twice their load (setup -163.8 ps); both were changed before the figures above.

Flat timing now reads +23.5 ps of setup at SS where sign-off reads +28.1 ps, and the +0.6 ps of hold at FF
inside the partition. The views' comparison fails on two outputs only: ``return_out_res_last`` of ``u_part1`` and
``u_part2`` read setup better on the views at SS by 6.80 and 6.49 ps. There the top loads the pin with 14.35 fF
and drives the partition clock pin with 10.1 ps of slew, both within the views' budgets, and the pin's slew on
the views is 89.7 ps; the cause was not traced. The top's sign-off with the new views passed (last line above).

On runs part_eco_5 and top_eco_2
--------------------------------

An earlier form of the first two changes, in which the views session of ``make port-timing`` wrote the registers
itself, was checked on the stage-by-stage databases with the views written again:

.. code-block:: text

   reference  clk: u_rob.g_position[105].stored[7]$_DFF_P_/CLK, as in the views session
   PASS views setup: 2508 pins, 0 more optimistic than flat; largest difference -10.24 ps at u_part2/return_out_res_data[86] (views 453.94 ps, flat 464.18 ps)
   PASS views hold: 2508 pins, 0 more optimistic than flat; largest difference -0.84 ps at u_part1/dispatch_in_data[161] (views 29.85 ps, flat 30.69 ps)
   PASS views hold: 2508 pins, 0 more optimistic than flat; largest difference -0.60 ps at u_part1/dispatch_in_data[161] (views 112.37 ps, flat 112.97 ps)
   PASS views setup: 2508 pins, 0 more optimistic than flat; largest difference -4.24 ps at u_part2/return_out_res_data[40] (views 739.81 ps, flat 744.05 ps)
   ok   ports/missing_references: FAIL ZLS_REFERENCES: no file build/timing/test/ports/missing.references (the views session of this corner writes it)
   ok   ports/unparsed_references: FAIL unparsed.references: unparsed line 'clk no tab'
   ok   ports/absent_register: FAIL absent.references: no pin no_such_register/CLK in the flat design
   PASS the port comparison rejected its bad inputs
   SIGNOFF PASS zls_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

(setup at SS, hold at FF, hold at SS, setup at FF; then the bad inputs; then ``signoff run`` of the top of run
top_eco_2 with the new views, 4 jobs, in a clone without the lock folder beside it, hence ``lock`` not
applicable). The top's setup and hold at sign-off stayed at +30.6 and +3.4 ps, since its worst paths do not touch
a partition pin. With only the first change, hold still read better on the views on 174 pins at FF (up to
0.16 ps) and 75 at SS (up to 0.40 ps), all data inputs of the partitions.
