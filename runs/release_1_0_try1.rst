Release 1.0, first try of ``make signoff`` from a clean checkout (stopped at once)
=================================================================================

- Commit built: 8fc866c (``scripts/signoff.sh`` with ``make port-timing`` as one of its steps).
- Command: ``make signoff`` in a fresh clone of main, ``build`` linked to a new, empty folder, 8 threads
  (``ZLS_CORES`` in ``mk/flow.mk``), on the 15-core, 47 GB machine; started 2026-12-25 14:35 UTC.
- Result: stopped within seconds, before any stage ran, with make's exit status 2.

Tool lines
----------

::

    make --no-print-directory -f /opt/orfs/flow/Makefile WORK_HOME=.../build/flow FLOW_VARIANT=base NUM_CORES=8 ... DESIGN_CONFIG=.../flow/zls_part.mk finish
    /opt/orfs/flow/scripts/variables.mk:40: .../build/platform/asap7/config.mk: No such file or directory
    make[1]: *** No rule to make target '.../build/platform/asap7/config.mk'.  Stop.
    make: *** [mk/flow.mk:100: .../build/flow/results/asap7/zls_part/base/6_final.odb] Error 2

Cause
-----

``make signoff`` reaches the flow first through the hand-off's partition views, whose chain ends in the rule for
the partition's routed database. That rule ran the flow without the restricted platform copy (the memory release
without ``fakeram_256x128``), which only the stage targets (``part-place``, ``part-cts`` and the rest) named as a
prerequisite. Stage-by-stage builds always had the copy already, so the gap showed only on an empty build folder.

A dry run (``make -n signoff`` with the flow's own make replaced by ``echo``) on another empty folder then showed
two more gaps on the same path:

- No rule made the top's routed database, which the top's ECO reads: make stopped with "No rule to make target
  .../zls_top/base/6_final.odb".
- In a clean build the partition's routed views would have replaced its placed abstract before the top was placed,
  while every stage-by-stage build of the top (runs top_place_1 to top_route_6) placed it on the placed abstract
  and built its clock tree and later stages on the routed views. A clean build would then not repeat those runs.

Fix (commit 736e5ec, ``mk/flow.mk``)
------------------------------------

- The partition's routed database names the platform copy as an order-only prerequisite.
- A rule of its own builds the top's routed database (``finish`` of the flow), after the platform copy and the
  partition's routed views.
- ``make handoff`` places the top (``top-place``, on the placed abstract) before it asks for the partition's views.

The dry run on an empty folder then ran through the platform copy, the partition's placement and placed abstract,
where it stopped, since a dry run writes no database for the next rule to read. The second try was started on
736e5ec at 14:36 UTC (``runs/release_1_0.rst``).
