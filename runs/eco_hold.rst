Partition ECO: hold at FF after the clock-leaf swaps (run eco_hold)
===================================================================

The partition's setup ECO (``make part-eco``) swaps clock leaf buffers to their SLVT twins before its setup
repair, and it times hold at SS only. Every build since then signed off hold at FF within a fraction of
a ps of zero: +0.29 ps in run part_eco_5 and +0.30 ps in run release_1_0_try3, both on a scan hop out of a
swapped leaf, and +0.57 ps in run release_1_0_try2. This run adds the fast and typical corners to the ECO's
session and puts a swapped leaf back to RVT where the swap would eat the hold margin of the hops that it launches.
The change is kept on the branch ``eco-hold`` and is not in the clean build of run release_1_0_try4, which was
already building when it was checked.

Database and runs
-----------------

- Database: the routed partition of run release_1_0_try3 (commit c029ebf, leaves of 24 registers), copied with
  its flow results into a build folder of its own. No stage before the ECO was run again (``make -n part-eco``
  showed only the ECO's commands).
- Baseline: the ECO script of that commit, run by hand at 2 threads on the copy, made the same 90 swaps as the
  release run at 8 threads.
- ECO: ``make part-eco ZLS_CORES=2`` with the new ``flow/eco_part.tcl``, rebuilt once more after a log-only change
  with the same swaps and DEF.
- Sign-off: ``signoff run signoff/zls_part.toml --only slack,clocks -j 2`` on the ECO's database, against the
  release run's own ``--release`` report on its ECO.

Cause
-----

A leaf buffer swapped to SLVT clocks its registers about 10 ps earlier at FF and 30 ps at SS. The chains are
ordered by leaf, so the last register of a leaf's run feeds the first register of another leaf, often another
queue entry's gated branch, with QN straight into SI. That hop loses what its launch clock gained. The ECO
then read hold at SS only, where these hops kept a few ps, and accepted the swaps. The three hops under 5 ps at
FF after the release run's swaps, all launched from leaves swapped for their slew at SS:

.. list-table::
   :header-rows: 1

   * - hop (functional mode)
     - launch leaf
     - FF, leaf SLVT
     - FF, leaf RVT
     - SS, leaf SLVT
     - SS, leaf RVT
   * - ``u_issue.u_queue/g_entry[8].word[170]`` to ``g_entry[5].word[170]``
     - ``clkbuf_leaf_5_u_issue.u_queue/g_entry[8].u_gate.gated_clk``
     - 0.30
     - 10.60
     - 3.46
     - 36.68
   * - ``u_issue.u_queue/g_entry[4].word[151]`` to ``g_entry[11].word[151]``
     - ``clkbuf_leaf_2_u_issue.u_queue/g_entry[4].u_gate.gated_clk``
     - 0.98
     - 11.62
     - 5.07
     - 38.92
   * - ``u_issue.u_queue/g_entry[6].word[5]`` to ``u_pipeline/stage3_state[0]``
     - ``clkbuf_leaf_2_u_issue.u_queue/g_entry[6].u_gate.gated_clk``
     - 3.93
     - 14.08
     - 34.94
     - 68.88

Figures are sign-off's hold slack in ps, with the leaf SLVT in the release run and RVT again in this one. In the
release run the launch leaf of the first hop delays the clock 27.3 ps at FF, against 45.8 ps for the RVT leaf
that clocks ``g_entry[5]``.

Rule
----

The ECO now loads SS, FF and TT in one session, each corner reading the extracted wires. It picks and swaps the
leaves as before (over 72 ps of clock-pin slew at SS, or port registers over 44 ps after their mean). It then
times hold from every swapped leaf's registers at SS and FF. A leaf whose worst such path keeps less than 5 ps
goes back to RVT, and this repeats, because a leaf put back takes hold from hops into it. Two kinds of leaf stay
SLVT anyway: leaves with late port registers, and leaves that RVT would put over sign-off's 60 ps of clock slew at
TT while SLVT keeps them under. For those, the check after the setup repair stops the ECO (FLW-0962) if any hold
path from an SLVT leaf's registers, or through a cell swapped by the repair, keeps less than 5 ps at SS or FF. A
leaf put back that reads over 60 ps at TT either way gets a warning (FLW-0972), since only the tree can mend it.

The margin is small because sign-off's 8 ps of hold uncertainty is already in the slack. It only has to cover what
another session reads differently. With the release run's 90 swaps, the ECO's session read hold at FF on 5,768
endpoints under 30 ps. Every register path was within 0.0005 ps of sign-off's, and port inputs were up to 1.24 ps
lower, since sign-off picks the input delays' reference register after the swaps. Flat timing at the top can read
a block's inner hold a few ps lower still.

Only the functional mode is timed. The scan flops' SI hold checks do not depend on ``scan_en``, so the
functional mode already times every scan hop. In the release run's sign-off at FF, 69 of the 11,951 hold
endpoints differed between the two modes. Five differed by under 0.02 ps, and the other 64 start at lockup
latches, whose hold grows with the period (at least 0.53 ns functional and 4.97 ns shift).

Two traps of the three-corner session are noted in the script. The fast SIMPLE library has non-unate XOR, XNOR
and HA arcs that the slow one lacks, which the session drops (STA-1111). The agreement above was read with that
in place. The paths of one ``find_timing_paths`` are freed by the next, and keeping them crashed OpenROAD in
``Properties::getProperty``, so each search is now read at once. The ECO's first half takes 55 s at 2 threads
against 22 s before.

The ECO's lines:

.. code-block:: text

   ECO: 15 clock leaves to SLVT, 12 over 72 ps of slew, 3 with port registers over 44 ps after their mean of 321.3 ps
   ECO: clkbuf_leaf_2_u_issue.u_queue/g_entry[4].u_gate.gated_clk back to BUFx8_ASAP7_75t_R, 1.0 ps of hold from its registers as SLVT (slew at TT 54.8 ps as RVT, 48.3 as SLVT)
   ECO: clkbuf_leaf_2_u_issue.u_queue/g_entry[6].u_gate.gated_clk back to BUFx8_ASAP7_75t_R, 3.9 ps of hold from its registers as SLVT (slew at TT 77.2 ps as RVT, 71.4 as SLVT)
   [WARNING FLW-0972] Clock leaf clkbuf_leaf_2_u_issue.u_queue/g_entry[6].u_gate.gated_clk reads 77.2 ps of slew at TT as RVT and 71.4 ps as SLVT, over sign-off's 60 ps either way
   ECO: clkbuf_leaf_5_u_issue.u_queue/g_entry[8].u_gate.gated_clk back to BUFx8_ASAP7_75t_R, 0.3 ps of hold from its registers as SLVT (slew at TT 57.9 ps as RVT, 51.3 as SLVT)
   ECO: 12 clock leaves stay SLVT
   [INFO RSZ-0051] Resized 75 instances: 0 up, 0 up match, 0 down, 75 VT
   ECO: hold at fast on paths that the swaps made faster 5.2 ps, u_issue.u_queue/g_entry[1].word[124]$_DFF_P_/QN to u_issue.u_queue/g_entry[8].word[112]$_DFF_P_/SI
   ECO: 87 swaps written to .../zls_part/eco/swaps.tsv

The setup repair made the same 75 swaps as before and reached the same +6.05 ps in its own view.

Results
-------

Sign-off on the release run's database, with its own ECO and with this one:

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - release_1_0_try3 ECO
     - eco_hold
   * - hold at FF, functional
     - +0.30 ps (``g_entry[8].word[170]`` to ``g_entry[5].word[170]``)
     - +5.22 ps (``g_entry[1].word[124]`` to ``g_entry[8].word[112]``)
   * - hold at FF, shift
     - +0.30 ps (the same hop)
     - +5.20 ps (``return_out_res_ready`` to ``u_resolve/u_out.count[1]``, no swap on it)
   * - hold at SS, functional and shift
     - +3.46 ps (the same hop)
     - +18.41 ps (``dispatch_out_data[219]`` to ``g_entry[5].word[8]``)
   * - setup at SS, functional
     - +3.84 ps
     - +4.91 ps (both at ``return_out_res_data[85]``)
   * - clock-pin slew at TT
     - 71.4 ps, 10 of 5,709 pins over 60 ps
     - 77.2 ps, 13 of 5,709 pins over 60 ps
   * - port registers against their mean, SS
     - 47.5 ps
     - 47.1 ps
   * - swaps
     - 90
     - 87
   * - clock leaves swapped
     - 15
     - 12

The three hops under Cause gained 10.2 to 10.6 ps at FF. The worst hold at FF is now a hop from a leaf that stays
SLVT (5.22 ps) and, in the shift mode, a port input that no swap touches (5.20 ps). The ``slack`` check passed in
every item. The ``clocks`` check failed in its two slew items, as it did on the release run's own ECO.

Bad inputs
----------

The new check was run twice on this database with a copy of the script that was not committed. With the leaves
never put back, which is the release run's swap set, it stops at SS on that run's worst hop:

.. code-block:: text

   [ERROR FLW-0962] The ECO's swaps leave 3.5 ps of hold at slow, under the 5.0 ps margin, from u_issue.u_queue/g_entry[8].word[170]$_DFF_P_/QN to u_issue.u_queue/g_entry[5].word[170]$_DFF_P_/SI

With the margin raised to 15 ps, eight leaves go back to RVT. ``clkbuf_leaf_5_u_issue.u_queue/g_entry[7].u_gate.gated_clk``
stays SLVT, because it reads 63.4 ps at TT as RVT and 57.7 ps as SLVT, and the check stops the ECO:

.. code-block:: text

   ECO: clkbuf_leaf_5_u_issue.u_queue/g_entry[7].u_gate.gated_clk stays SLVT with 12.7 ps of hold from its registers (slew at TT 63.4 ps as RVT, 57.7 as SLVT)
   [ERROR FLW-0962] The ECO's swaps leave 12.7 ps of hold at fast, under the 15.0 ps margin, from u_issue.u_queue/g_entry[7].word[130]$_DFF_P_/QN to u_issue.u_queue/g_entry[10].word[141]$_DFF_P_/SI

Neither run wrote a swap list, so ``make part-eco`` stops there.

Failed and unchecked
--------------------

- Clock-pin slew at TT still fails, on the 13 pins of the ``g_entry[6]`` leaf. Its 24 registers hang on a long
  wire and read over 60 ps as RVT or SLVT, and putting the leaf back made its worst pin 5.8 ps worse. The fix is
  the smaller leaves of 16 registers, already on main, whose tree was not built here.
- Only the ``slack`` and ``clocks`` checks were run. The swaps keep every cell's layout and the wires are the
  release run's, so DRC, LVS and the rest were not repeated.
- The rule was not run on a tree with leaves of 16. Such leaves read at most 39.5 ps at TT in run
  release_1_0_try3, so the clock step should swap few of them for slew. ``make part-views``, the top and flat
  timing were not run on this database.
- Leaves with late port registers are never put back, and none came near the margin here (21.8 ps at FF and more).
- The ECO still picks slow leaves by their slew at SS. Eight of the twelve that it picked here read 53.3 to
  59.0 ps at TT as RVT, within sign-off's limit. The ratio of SS to TT slew ran from 1.11 (a store macro's
  buffer) and 1.19 (the ``g_entry[6]`` leaf, whose slew comes from its wire) to 1.44, not the 1.3 that the
  72 ps threshold assumes.
- The ECO's second half (``flow/eco_apply.tcl``) ends with a timing report that reads -62.1 ps of setup after
  1,001 STA-1648 warnings, on this run and on the release run alike. Sign-off reads +4.9 and +3.8 ps on the same
  databases. The cause was not traced.

Leaves of 16 (run release_1_0_try4's database)
----------------------------------------------

Before the rule went into main it was run on the routed partition of run release_1_0_try4 (commit d85e6a9, leaves
of 16), copied into a build folder of its own, with ``make part-eco ZLS_CORES=4``. It stopped twice.

.. code-block:: text

   ECO: clkbuf_leaf_9_port_clk stays SLVT with 4.7 ps of hold from its registers (slew at TT 21.5 ps as RVT, 18.2 as SLVT)
   ECO: worst hold slack after the swaps -0.9 ps
   [ERROR FLW-0965] The ECO's swaps leave hold at -0.9 ps

The -0.9 ps path runs from ``part_id[1]`` to ``return_out_credit[2]`` at FF. Its input delay counts from the
register that ``at_mean_arrival`` picks, and with three corners loaded it picks one clocked at 140.2 ps at FF,
another than sign-off's one-corner session, which signed the same swaps off at +4.17 ps. The check now takes the
worst hold between registers at each corner and leaves port paths to sign-off.

The leaf ``clkbuf_leaf_9_port_clk`` is swapped for port skew, and its scan hop from ``port_data[214]`` into
``u_resolve/u_out.g_entry[1].word[123]`` keeps 4.7 ps at FF as SLVT. Putting it back was measured in one session
a corner with the run's 25 swaps, from the port registers' own mean.

.. list-table::
   :header-rows: 1

   * - corner
     - worst port register off the mean, all RVT (ps)
     - all 8 leaves SLVT (ps)
     - leaf 9 back to RVT (ps)
   * - SS
     - 63.6
     - 39.5
     - 53.8
   * - TT
     - 38.8
     - 24.7
     - 31.8
   * - FF
     - 26.0
     - 22.5
     - 22.6

Sign-off read 45.1 ps of port skew on the swapped layout where this measure reads 39.5, so leaf 9 as RVT would
stand near 59 ps against sign-off's 55.5. Such a leaf therefore stays SLVT, its paths are held to no miss, and a
warning (FLW-0973) names each path under the margin. With both changes the ECO makes exactly the release run's 25
swaps, and its DEF and database have the same MD5 sums as that run's. Its lines:

.. code-block:: text

   ECO: worst hold between registers at slow after the swaps 20.2 ps, dispatch_out_valid$_SDFF_PN0_/QN to u_invalidation.u_through.g_entry[1].word[1]$_DFF_P_/SI
   ECO: worst hold between registers at fast after the swaps 4.2 ps, u_pipeline/stage3_state[51]$_DFF_P_/QN to u_issue.u_queue/write_pointer[3]$_SDFFE_PN0P_/SI
   [WARNING FLW-0973] A clock leaf kept as SLVT leaves 4.7 ps of hold at fast, under the 5.0 ps margin, from port_data[214]$_DFF_P_/QN to u_resolve/u_out.g_entry[1].word[123]$_DFF_P_/SI

The worst hold at FF, 4.2 ps, is a scan hop between two unswapped leaves, below the ECO's margin but not of its
making. It equals sign-off's +4.17 ps on that run.

The changed check was seen to stop the ECO on a bad input: the same database with the SDC's hold uncertainty
raised from 8 to 20 ps (a copy outside the repository).

.. code-block:: text

   ECO: worst hold between registers at fast after the swaps -7.8 ps, u_pipeline/stage3_state[51]$_DFF_P_/QN to u_issue.u_queue/write_pointer[3]$_SDFFE_PN0P_/SI
   [ERROR FLW-0965] The ECO's swaps leave hold between registers at -7.8 ps at fast

Only the ECO's first half and its swap list were compared on this database; the sign-off of run release_1_0_try4
stands for the same DEF and database. The GDS differs from that run's in its MD5 sum only, since the stream
carries the time it was written.
