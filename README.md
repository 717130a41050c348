# Lautaret-ZLS

Lautaret-ZLS is the late depth and stencil test slice of one shader core of a tile-based mobile GPU. Quads whose
shaders export depth or a stencil reference come back from the shader out of order, are put back in primitive
order by a 128-entry reorder buffer, and are tested against a packed D24S8 tile store in one of four identical
partitions. Every pixel that a late fragment writes is reported to hidden-surface removal, and the tile memory
engine clears, restores, resolves and discards tiles over a 128-bit tile port. The block is built in ASAP7 at
900 MHz in two levels: `zls_part`, one hardened partition placed four times, and `zls_top`, the top logic with
three two-port SRAMs. Each partition's store is two `fakeram_256x64`, since the memory release withdrew
`fakeram_256x128`.

![Placed zls_top: four partitions as abstracts, the center region with the three register files along the north
edge](doc/images/zls_top_placed.png)

The picture is the placed top of run top_place_2 (`make picture`, drawn by `scripts/layout_picture.py`), with
the power straps above M4 hidden. The partitions are shown as their abstracts, and the top's own logic stands in
the center between them.

**Status: not signed off.** The partition is routed to GDS with a setup ECO of two threshold-voltage swaps (run
part_eco_2), and `signoff run signoff/zls_part.toml` passes every check (SIGNOFF PASS, 29 checks): setup +5.7 ps
at SS, hold +3.6 ps at FF, IR drop 0.15%, clock slew and port-register skew within their limits. The top is
routed to GDS with its scan chains and its own clock tree (run top_route_1), and its first `signoff run` failed
15 checks, most because its final netlist does not read (a clock buffer and its net shared a name); the others
are setup -21.5 ps, hold -38.7 ps at FF, 24 router markers at one partition's chain pins and the `pclk` tree's
slew. Every miss is listed in `tb/pending`. Several of those misses came from top logic that the placer had
drawn west toward the APB pins, so that the clock trees spanned the die. The top was placed again with that logic
kept in the center, the reset synchronizers too (run top_place_2). Its clock tree now targets 804 ps, and after
global route it has no overflow, +20.6 ps setup and +10.0 ps hold. Its detailed routing reached 10 markers
after six passes, none at the partitions' edges, and was stopped in the seventh; it has not been through the
final stage or sign-off.

## Targets and measured results

| target | specification | measured | source |
|---|---|---|---|
| clock `clk` | 1111 ps (900 MHz), SS 0.63 V 100 C | partition routed: +5.7 ps at sign-off; top routed: -21.5 ps on 5 endpoints at sign-off; top placed again: +20.6 ps at global route (estimate) | runs part_eco_2, top_route_1, top_place_2 |
| hold, FF corner | no violation | partition +3.6 ps at sign-off; top -38.7 ps on 248 endpoints; top placed again: +10.0 ps at global route (estimate) | runs part_eco_2, top_route_1, top_place_2 |
| partition cells | about 22,000, `QUEUE_DEPTH` 8 to 16 | 21,342 placed at `QUEUE_DEPTH` 13 | run place_3 |
| top cells | about 12,000 | 20,084 placed | run place_3 |
| starting utilization | 54% | partition 53.9%, top center 53.5% | run place_3 (`make check-floorplan`) |
| SLVT share | at most 25% of cells | 0% at both levels | `make count-cells` on the same runs |
| store latency | at most 5 cycles | 5 | partition bench, test=latency (passes) |
| throughput, spread | one quad per cycle (at least 980 per 1000 cycles) | 1000 | top bench, test=workload (passes) |
| throughput, one partition | half rate (at least 490 per 1000 cycles) | 500 | top bench, test=workload (passes) |
| static IR drop | 3% per rail (0.5% partition, 2.5% top) | partition 0.15% (1.05 mV); top not measured (its netlist did not read) | runs part_eco_2, top_route_1 |
| setup uncertainty, hold uncertainty, OCV | 35 ps, 8 ps, 5% | in the constraints of both modes | `signoff run --early` in CI |
| port budgets | export 445 ps, allocation 555 ps, tile port 500 ps, invalidation 555 ps, APB 4.0 ns | in the constraints through `at_mean_arrival` | `signoff run --early` in CI |
| routing | no overflow, no DRC marker; partition M2 to M6, top to M7 | partition: 0 overflow, 0 markers, LVS clean; top: 0 overflow in global route, 24 router markers and 1 short at u_part0's chain pins; top placed again: 0 overflow, 10 router markers in the center after six passes (stopped) | runs part_eco_2, top_route_1, top_place_2 |
| clock slew at registers | at most 60 ps at TT | partition 35.8 ps; top 406.5 ps on 84 `pclk` pins | runs part_eco_2, top_route_1 |
| port registers against the mean clock arrival | within 5% of the period (55.5 ps) | partition 40.4 ps; top 76.2 ps at FF on 15 of 501 | runs part_eco_2, top_route_1 |
| partition power | (figure only) | 15.8 mW in the workload at TT, store macros by their Liberty | run part_eco_2 |
| withdrawn memory | no netlist references `fakeram_256x128` | both synthesized netlists clean | `make check-withdrawn` in CI |

## Closed and open

Closed:
- RTL freeze at commit 83ed19e (the plan, RTL freeze, with the outlines of both levels).
- Partition sign-off: `signoff run signoff/zls_part.toml` on the ECO database of run part_eco_2 (see the
  partition rows above).
- RTL of both levels at full size, with the partition queue at 13 entries (21,450 placed cells).
- Both benches pass every run on the RTL, with the figures above, and mutants pass at both levels (100% and 97%).
- Both levels placed at full size at 1111 ps at SS with scan flops, stitched chains, clock gates, 5% OCV and
  uncertainty, within 56 ps of the period: partition +12.9 ps, top -31.5 ps (run place_3).
- The restricted memory set, and the check that no netlist names `fakeram_256x128`.
- The Murphi models of the tile-slot protocol and the partition pipeline (`make model`, outside CI).

Open:
- Top sign-off (run top_route_1): the netlist does not read until the renamed clock nets are rebuilt; setup,
  hold at FF, removal of `presetn` in shift mode, the `pclk` tree's slew, port-register skew, cell slew, 24 router
  markers and one short where the top's supply straps meet `u_part0`'s chain pins, IR drop not measured, and no
  sign-off record. Flat timing refused the top's SPEF (33 unannotated pins, every one on the clock branch nets
  whose names equal their buffers') and has no figures yet. Run top_place_2 holds the fixes for placement, the
  supply straps at the partitions' edges and the setup margin, and meets setup and hold at global route; its
  detailed routing and sign-off are not done yet, so none of these items is closed.
- Clock insertion delay: the partition's 334 ps against the plan's 200 ps (`make clock-skew` on the routed
  partition), and the top's registers about 863 ps after the `clk` pin against 450 ps (the clock tree stage of
  run top_route_1).
- The project's own scripts are written: scan shift simulation (passes on the routed partition and the placed
  top), four-state reset simulation (passes at both levels, in CI), flat timing (refused the routed top's SPEF),
  clock skew (run on the routed partition), IR split (not yet run, no top drop) and bump feed points. Each is
  seen to fail on a bad input. The scan shift of the routed top has not been run.
- One mutant survives at the top: the APB reset synchronizer's test bypass stuck on, which only moves the release
  of the APB reset earlier, within the delay that the interface allows (run mut_top3).

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs the lock and function checks of `signoff` at both
levels, the reference model's self-test, the partition's flow through global placement, the top's synthesis, the
project's own checks (withdrawn memory, floorplan and scan targets, cell count and SLVT share, IR split, bump
feed points, four-state reset simulation) with a bad input for each, coverage at both levels, and
`signoff run --early` at both levels.

| command | what it does |
|---|---|
| `make ci` | the checks of every landing |
| `make part-place`, `make part-abstract` | the partition through placement, and its abstract and timing views |
| `make part-cts`, `part-grt`, `part-route`, `part-final`, `part-views` | the partition's back end to GDS, and its routed views one corner per session |
| `make top-place` | the top through placement, with the partition as a macro |
| `make top-cts`, `top-grt`, `top-route`, `top-final`, `top-views` | the top's back end on the routed partition's views |
| `make handoff` | GDS, LEF, Liberty by corner, netlist, SPEF, SDC by mode and scan chain lists of both levels in build/handoff |
| `make signoff` | both levels from a clean checkout to GDS, then `signoff run` at each level and the project's own scripts |
| `make xcheck` | the four-state reset simulation of both levels in Icarus |
| `make bumps` | the top's bump feed points for IR analysis, written to signoff/zls_top.power.toml |
| `make model` | the Murphi models of the tile-slot protocol and the partition pipeline (outside CI, needs rumur) |
| `make picture` | the layout picture above |

Tools needed: the `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform, Yosys with its slang frontend, Verilator, Icarus Verilog, KLayout with its Python module, Python 3 and,
for `make model`, rumur. `build/` is a scratch folder and holds every generated result.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking and the derived sizes and margins.
- `doc/interface.rst`: ports, formats, registers, resets and the outcome wherever requests meet.
- `doc/design_review.rst`: the review table.
- `doc/integration.rst`: notes for chip integration.
- `runs/index.rst`: the table of runs, with a record of each run that decided something.
