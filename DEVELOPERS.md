# Working on Lautaret-ZLS

Every result is built under `build/`, which is not committed. Make it a link to a folder of its own on a disk
with room (about 10 GB for both levels), so that a fresh clone starts empty:

    mkdir -p /var/cache/zls/build && ln -sfn /var/cache/zls/build build

A clean build is a new clone with a new, empty folder behind that link.

## Building

The flow runs OpenROAD-flow-scripts from `$FLOW_HOME` (default /opt/orfs/flow) with the project's hooks in
`flow/`. Every stage runs at 8 threads (`ZLS_CORES` in `mk/flow.mk`), since the placer and the router can give
other results at another thread count. A trial may run
at fewer threads (`make ZLS_CORES=4 part-grt`) while other runs share the machine, but its figures are then its
own.

The pin scripts take the ports in the order of their names (`make pin-order-test` checks it). They used to sort
the ports' handles, which follow memory addresses, so that every floorplan drew another pin order and every
build was another layout (run folder_dependence). Any other list that the flow sorts must be sorted by name or
place too, never by handle. Global placement, resizing and the clock tree repeat exactly from one floorplan
database at one thread count.

The partition comes first, since the top reads its routed views:

| step | command | about |
|---|---|---|
| partition to GDS | `make part-final` | 45 min |
| partition setup ECO and views | `make part-eco part-views` | 10 min |
| top to GDS | `make top-final` | 125 min, 90 of them in detailed routing |
| hand-off views | `make handoff` | 3 min |
| sign-off of both levels and the project's own scripts | `scripts/signoff.sh` | 30 min |

`make signoff` does all of these in order. Stages rerun when the content of what they read changes: the sources
are mirrored into `build/src` by content when make starts, and each stage depends on its hook scripts there. A
change of a level's settings (`flow/zls_part.mk`, `flow/zls_top.mk`) restarts nothing by itself: clear the stage
with `make part-clean-STAGE` or `make top-clean-STAGE`.

Judge a change at global route (`make part-grt`, `make top-grt`) before routing in detail, and route only with
no overflow and timing nearly met.

## Sign-off runs

`signoff run signoff/LEVEL.toml` empties its output folder first. Give a run with `--only`, or any run beside
another, its own `--out`. The partition is signed off first, since the top's check `levels` reads its report.

## Run records

Each run that decided something gets a record in `runs/` and a row in `runs/index.rst`: the tool's own lines,
the cause, the fix and the figures before and after. The README's table names the run of each figure.

A clock-tree trial is compared with release 1.0 (run release_1_0) by one table, which
`python3 runs/clock_figures.py BUILD RUN` prints for the record: insertion delay, skew, port registers, the
partitions' clock pins, clock-pin slew, the clock cells by master, power at TT and slack at sign-off, flat and on
the hops. It reads the clock-skew and flat-timing logs, sign-off's reports and each level's newest database, and
prints "not measured" with the reason wherever a trial stopped short of a figure. A full build must have every
input, and a truncated log, or one older than its database, fails it. It takes under a minute at 2 threads
(`--threads`).
