Clock trees measured at each stage of release 1.0's build (run tree_measure)
=============================================================================

- Commits: c55f878, a0e6ca1 and a1a0649 (``scripts/clock_skew.tcl``, ``mk/timing.mk``). The bad inputs and the routed
  measure were run again on the last of them, with the same lines.
- Databases: the build of run release_1_0 (commit cea6bce), copied unchanged into our own build folder. The
  partition's ``4_cts.odb``, ``5_1_grt.odb``, ``6_final.odb`` and ``6_views.odb``, the top's ``4_cts.odb``,
  ``5_1_grt.odb`` and its ECO's ``6_final.odb``, with the routed SPEFs, netlists and timing views of that run.
- Sessions: ``make clock-skew`` and its single targets at 2 threads, one session at a time. A partition session
  takes about 40 s, a top trial about 35 s and the flat top about 3.5 min.

``make clock-skew`` used to read the routed partition and the flat routed top whatever had just been built, so
a tree built at the clock-tree stage could only be judged after detailed routing. The measure now reads the
database and parasitics that make's command line names, and its summary line says which. A trial of the top
times the top's own database with the partitions as their timing views, and places each partition register at
its copy's clock pin plus the arrival that the partition's own measure found at the same corner.

What each input reads
---------------------

.. list-table::
   :header-rows: 1

   * - ``ZLS_SKEW_PARASITICS``
     - database
     - parasitics
   * - not set (sign-off's default)
     - partition ``6_views.odb``, top flat from both netlists
     - the routed SPEFs
   * - ``placement``
     - ``4_cts.odb`` of either level
     - ``estimate_parasitics -placement`` with the platform's layer values and clock wires on M5, as the flow
       estimates them after the tree
   * - ``global_route``
     - ``5_1_grt.odb`` of either level
     - ``estimate_parasitics -global_routing`` on the stage's own routes
   * - a file name
     - any database
     - that SPEF

The global-route stage writes its final routes into the database as guides. On the partition's
``5_1_grt.odb``, 25,651 of 25,654 nets carry guides and ``grt::have_routes`` reads 1, so the routes are loaded
and no second global route is needed. The partition's ``4_cts.odb`` has no guides, and the measure refuses
``global_route`` there. The top's ``4_cts.odb`` keeps guides on 22,833 of 27,273 nets from the branch matching
of ``flow/cts_branches_top.tcl``, yet ``grt::have_routes`` reads 0 there as well, so it is refused too.

A top trial reads the table ``registers.tsv`` that every partition session writes beside its log. Its first
line names the database and parasitics, and the top's log repeats it::

   partitions at their clk pins plus the register arrivals of zls_part alone at fast, database build/flow/results/asap7/zls_part/base/6_views.odb, parasitics SPEF build/flow/results/asap7/zls_part/base/6_final.spef (build/timing/skew/part-fast/registers.tsv)
   PASS clock skew zls_top fast: 27306 registers, 5234 on port paths, 0 misses, 34 s, database build/flow/results/asap7/zls_top/base/5_1_grt.odb, parasitics global routes of the database, partitions from build/timing/skew/part-fast/registers.tsv

Routed figures against release 1.0
----------------------------------

With no trial named, the six sessions gave every figure of run release_1_0's clock-skew logs, line for line.
The one change is a verdict. The partition level now judges its port registers against the 30 ps of the plan
at every corner, as the top already did, where it only noted them before.

.. list-table::
   :header-rows: 1

   * - session
     - misses in run release_1_0
     - misses now
     - port registers of ``zls_part``, farthest from the mean
   * - part-slow
     - 1
     - 2
     - +41.8 ps, now a miss
   * - part-fast
     - 0
     - 0
     - +24.6 ps
   * - part-typical
     - 1
     - 2
     - +30.8 ps, now a miss
   * - top-slow, top-fast, top-typical
     - 10, 2, 3
     - 10, 2, 3
     - unchanged

The top trial was checked against the flat measure on the top's routed database with its SPEF and the routed
partition's table. The top's own registers came out exactly as flat (510.1 ps mean, 468.5 to 546.2 ps at SS),
and so did their port registers (-41.6 to +18.2 ps). The clock pins read within 0.1 ps of flat at FF (u_part0
182.0 against 182.1 ps). The whole block read 540.3 ps at SS against 537.2 ps flat, and 612.3 against 608.8 ps
at its latest. The partition alone reads its registers 3.4 ps later than inside the flat top (310.8 against
about 307.4 ps from the pin), and the table counts 5,768 registers in every copy, where the flat top counts
5,480 in ``u_part0`` and ``u_part3``.

The gap between the stages
--------------------------

Each figure is a clock arrival from the level's own ``clk`` pin, mean and latest, and the gap is the trial
minus the routed figure. The routed partition is ``6_views.odb``, which carries the ECO's swaps. The column
without them (``6_final.odb`` with the same SPEF) shows what the swaps did.

.. list-table:: Partition registers from the partition's clock pin (ps)
   :header-rows: 1

   * - corner
     - clock tree
     - global route
     - routed, no ECO swaps
     - routed
     - gap at the clock tree
     - gap at global route
   * - SS
     - 325.4, 389.7
     - 338.4, 401.7
     - 311.3, 375.6
     - 310.8, 365.4
     - +14.6, +24.3
     - +27.6, +36.3
   * - FF
     - 167.1, 201.4
     - 175.2, 207.1
     - 162.4, 194.4
     - 162.2, 186.9
     - +4.9, +14.5
     - +13.0, +20.2
   * - TT
     - 223.8, 269.6
     - 233.6, 277.2
     - 215.8, 259.5
     - 215.5, 250.6
     - +8.3, +19.0
     - +18.1, +26.6

.. list-table:: Top registers from the top's clock pin (ps)
   :header-rows: 1

   * - corner
     - clock tree
     - global route
     - routed
     - gap at the clock tree
     - gap at global route
   * - SS
     - 542.6, 575.6
     - 536.3, 569.3
     - 510.1, 546.2
     - +32.5, +29.4
     - +26.2, +23.1
   * - FF
     - 319.1, 334.6
     - 309.2, 324.9
     - 296.0, 313.2
     - +23.1, +21.4
     - +13.2, +11.7
   * - TT
     - 399.4, 421.5
     - 390.6, 412.8
     - 372.9, 397.3
     - +26.5, +24.2
     - +17.7, +15.5

.. list-table:: Other targets (ps)
   :header-rows: 1

   * - figure
     - clock tree
     - global route
     - routed
   * - partition clock pins within, FF
     - 23.6
     - 15.8
     - 23.9
   * - partition port registers, farthest from the mean, SS
     - +64.3
     - +63.2
     - +41.8 (+64.4 without the ECO's swaps)
   * - top port registers, farthest from the mean, SS
     - -24.4
     - -35.3
     - -41.6
   * - store macro clock slew, TT
     - 116.2
     - 125.5
     - 103.9
   * - whole block, mean and latest, both levels at the stage, SS
     - 572.7, 652.1
     - 566.7, 649.1
     - 537.2, 608.8 (flat)

On this build both trial stages read the tree later than routed, not earlier. The partition's mean reads 27.6
ps late at global route and its latest register 36.3 ps late. Nearly all of the mean's gap comes from the
parasitics, because the routed database without the ECO's swaps reads 311.3 ps, 0.5 ps above the routed figure.
The swaps, which made 54 clock cells SLVT, took another 10.2 ps off the latest register and brought the port
registers from 64.4 to 41.8 ps off the mean. A trial whose mean insertion meets the target at global route will
meet it routed, and an aim under the target is not needed for the means.

The partition clock pins go the other way. The top's branches are matched on global-route parasitics, where they
read within 15.8 ps at FF, and routed they spread to 23.9 ps. A top trial at global route passes the 20 ps
target while the routed top misses it, so a trial must match the pins to about 12 ps at global route.

The design review's 60 ps (239.2 ps at global route in run part_tree_5 against 297.4 ps at sign-off in run
part_eco_5) came from two builds and two different measures. It was not seen here, and the session that gave
239.2 ps is not in the repository, so it could not be repeated.

Bad inputs
----------

``make timing-scripts-test`` runs every new path once on a bad input and requires the expected line. All passed
with these lines::

   ok   skew_before_tree: FAIL the clk port drives 85 register clock pins itself: no clock tree in database build/flow/results/asap7/zls_part/base/3_place.odb
   ok   skew_no_global_routes: FAIL 4_cts.odb holds no global routes for ZLS_PARASITICS=global_route (build/flow/results/asap7/zls_part/base/4_cts.odb)
   ok   skew_unknown_parasitics: FAIL ZLS_PARASITICS: no file global_routes (placement, global_route or a SPEF)
   ok   skew_part_tight_spread: FAIL port registers of zls_part: 1183 from -18.2 to +63.2 ps off the mean of 338.4 ps, worst dispatch_out_data[31]$_DFF_P_, limit 0 ps
   ok   skew_missing_table: FAIL ZLS_PART_ARRIVALS: no file build/timing/test/missing.tsv
   ok   skew_table_of_another_corner: FAIL registers.tsv was measured at slow, this session is at fast
   ok   skew_unparsed_table: FAIL unparsed_registers.tsv: unparsed line 'register	no_arrival'
   ok   skew_top_trial_tight_insertion: FAIL insertion delay of zls_top: mean 566.7 ps (min 501.0, max 649.1) over 27306 registers, plan at most 1 ps at slow
   ok   skew_top_trial_tight_spread: FAIL port registers of u_part0: 1183 from -18.2 to +63.2 ps off the mean of 572.2 ps, worst u_part0/dispatch_out_data[31]$_DFF_P_, limit 0 ps
   PASS each timing script rejected its bad inputs

The placed database is refused because a measure of a database without a tree would pass every target on
ideal arrivals. The earlier tests (missing SPEF, unlinked partition, truncated SPEF, missing database, tight
limits, slowed register-file clock) still fail as before.

Unchecked
---------

- The gaps come from one build, whose partition has the planned trunk with the builder's RVT leaves below it.
  Release 1.1's SLVT trees can have other gaps, so the first of its trials that is routed should be measured
  again at all three stages.
- Our global-route estimate was not compared figure by figure with the flow's own at the end of that stage,
  because the flow logs no clock arrival there. It reads the same routes and the platform's layer values.
- Why ``grt::have_routes`` reads 0 on the top's clock-tree database, which holds guides on most nets, was not
  traced.
- A top trial takes the partitions as measured alone. That is 3.4 ps later at SS than inside the flat top, and
  it counts 5,768 registers in each end copy, where the flat top counts 5,480. The cause of that difference
  was not traced.
- A top trial judges the store macros' clock slew from the partition's table. The partition pins are taken
  at the views' ``clk`` pins, where the flat measure takes the first cell inside each copy.
- No design changed, so setup, hold and sign-off were not run again.
