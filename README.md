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

The picture is the placed top of run top_route_6 (`make picture`, drawn by `scripts/layout_picture.py`), with
the power straps above M4 hidden. The partitions are shown as their abstracts, and the top's own logic stands in
the center between them.

![Routed zls_part: the two store macros in the north corners, clock buffers and gates in red, port registers in
blue, scan pins in green on the south edge](doc/images/zls_part_routed.png)

The second picture is the routed partition of run part_eco_5 (`make picture`, the same script, with the cells
that drive clock nets, the registers one timing stage from a data port and the scan pins marked by
`scripts/picture_marks.tcl`), with the wiring above M4 hidden.

**Status: not yet signed off.** The specification counts the design as signed off only when one `make signoff`
run from a clean checkout gives SIGNOFF PASS at every level and the project's own scripts pass. The first such
run that reached its end (run release_1_0_try2 on commit 736e5ec, 3 h 46 min at 8 threads,
`runs/release_1_0_try2.rst`) gave SIGNOFF PASS at both levels (partition 29 checks, top 30), and
`signoff run --release` passed on its databases at both levels. Three of the project's own steps failed:
`make clock-skew` and `make port-timing`, as listed in `tb/pending`, and `make flat-timing` (-1.7 ps of setup at
SS on `u_rob.port_count[7]`), which is not a pending row. Flat timing counted the top's input budgets from a
register of the flat design's own mean, a partition's, and not from the register that sign-off picks; the flat
scripts now take sign-off's registers (`scripts/reference_registers.tcl`), and on that run's databases flat timing
then passes (run port_timing_fix). That mend has not been rebuilt from a clean checkout, so release 1.0 is not
made and not tagged. The clean build also differs from the stage-by-stage runs below in every figure after
placement: the layout depends on the checkout's folder (the record names the traced part).

The clean run's figures: partition setup +15.6 ps at SS, hold +0.57 ps at FF, 24,525 cells, 15.37 mW; top setup
+28.1 ps, hold +6.7 ps, 26,740 cells, 86.67 mW for the whole block, IR drop 1.93% (top) and 2.08% with the
partition's share. The table below still gives the stage-by-stage runs part_eco_5 and top_eco_2; the record
compares both.

`signoff run signoff/zls_part.toml --record` passed every check on the partition (SIGNOFF PASS, 28 checks, run
part_eco_5, `runs/zls_part_signoff.txt`): setup +11.7 ps at SS, hold +0.3 ps at FF, clock-pin slew 56.2 ps at TT,
port registers within 51.7 ps of their mean, IR drop 0.15%. Its tree is the planned trunk with the scan chains
ordered by leaf clock net, and its ECO made 124 threshold-voltage swaps, 8 of them on clock leaves.
`signoff run signoff/zls_top.toml --record` passed every check on the top with its four partition instances
(SIGNOFF PASS, 29 checks, run top_eco_2, the routed top of run top_route_6 after its hold ECO): setup +30.6 ps
at SS, hold +3.4 ps at FF, clock-pin slew 46.4 ps at TT, clk port registers within 55.0 ps of their mean (limit
55.5), no router marker or short, LVS, the DRC deck, equivalence, crossings, gate-level simulation, mutants, IR
drop (1.93%) and both outlines within their goals. `signoff run --release` passed at both levels on the same
databases (partition 29 checks, top 30).
On those runs flat timing across both levels passed in both modes (setup +11.2 ps, hold +0.3 ps, the worst hop
+12.0 ps), with the budget reference that it had before run port_timing_fix.

## Targets and measured results

| target | specification | measured | source |
|---|---|---|---|
| clock `clk` | 1111 ps (900 MHz), SS 0.63 V 100 C | partition routed: +11.7 ps at sign-off; top routed: +30.6 ps at sign-off (partitions timed by their Liberty views); flat across both levels: +11.2 ps (budget reference before run port_timing_fix); clean build: partition +15.6, top +28.1, flat +23.5 ps after the mend | runs part_eco_5, top_eco_2, release_1_0_try2, port_timing_fix |
| hold, FF corner | no violation | partition +0.3 ps at sign-off; top +3.4 ps at sign-off; flat +0.3 ps (inside the partition), worst hop +12.0 ps | runs part_eco_5, top_eco_2 |
| partition cells | about 22,000, `QUEUE_DEPTH` 8 to 16 | 21,365 placed at `QUEUE_DEPTH` 13; 24,741 at sign-off with the clock tree and repair | run part_eco_5 (`make count-cells`) |
| top cells | about 12,000 | 20,242 placed; 26,615 at sign-off with the clock trees and repair | runs top_route_6, top_eco_2 (`make count-cells`) |
| whole block | about 100,000 placed cells, 11 macros | 105,702 placed, 125,579 at sign-off (top and four partitions; standard cells without taps, fill and decaps, as the plan's Cell count defines), 11 macros | runs part_eco_5, top_eco_2 (`make count-cells`) |
| starting utilization | 54% | partition 53.9%, top center 53.5% | run place_3 (`make check-floorplan`) |
| SLVT share | at most 25% of cells | placed: 0% at both levels; signed off: partition 1.1% (283 of 24,741 cells), top 0.3% (85 of 26,615) | `make count-cells` on runs part_eco_5, top_route_6 and top_eco_2 |
| store latency | at most 5 cycles | 5 | partition bench, test=latency (passes) |
| throughput, spread | one quad per cycle (at least 980 per 1000 cycles) | 1000 | top bench, test=workload (passes) |
| throughput, one partition | half rate (at least 490 per 1000 cycles) | 500 | top bench, test=workload (passes) |
| static IR drop | 3% per rail (0.5% partition, 2.5% top) | partition 0.15% (1.05 mV); top 1.93% (13.5 mV); together 2.08% (`scripts/ir_split.py`) | runs part_eco_5, top_eco_2 |
| setup uncertainty, hold uncertainty, OCV | 35 ps, 8 ps, 5% | in the constraints of both modes | `signoff run --early` in CI |
| port budgets | export 445 ps, allocation 555 ps, tile port 500 ps, invalidation 555 ps, APB 4.0 ns | in the constraints through `at_mean_arrival` | `signoff run --early` in CI |
| routing | no overflow, no DRC marker; partition M2 to M6, top to M7 | partition: 0 overflow, 0 markers, LVS clean; top: 0 overflow, 0 router markers, no short, DRC deck clean | runs part_eco_5, top_eco_2 |
| clock slew at registers | at most 60 ps at TT | partition 56.2 ps; top 46.4 ps | runs part_eco_5, top_eco_2 |
| port registers against the mean clock arrival | within 5% of the period (55.5 ps) | partition 51.7 ps at SS; top 55.0 ps at SS, 31.6 ps at TT, 18.6 ps at FF | runs part_eco_5, top_eco_2 |
| outline | partition at most 9,406 um2, top at most 53,748 um2 | 9,405.8 um2 and 53,747.7 um2 (sign-off's goals pass) | runs part_eco_5, top_eco_2 |
| power | (figure only) | the whole block 86.8 mW at TT, in which each partition counts with the 15.4 mW of its own workload and the top's own cells and register files take the other 25.2 mW (an estimate over two workloads, memories by their Liberty) | runs part_eco_5, top_eco_2 |
| withdrawn memory | no netlist references `fakeram_256x128` | both synthesized netlists clean | `make check-withdrawn` in CI |

## Closed and open

Closed:
- RTL freeze at commit 83ed19e (the plan, RTL freeze, with the outlines of both levels).
- Partition, stage by stage: `signoff run signoff/zls_part.toml --record` passed (SIGNOFF PASS) on the ECO
  database of run part_eco_5.
- The release bars: `signoff run --release` passed at both levels on the same databases (SIGNOFF PASS zls_part,
  29 checks; SIGNOFF PASS zls_top, 30 checks; the record check of each compared against runs/signoff.csv).
- Top, stage by stage: `signoff run signoff/zls_top.toml --record` passed (SIGNOFF PASS) on run top_eco_2, the
  ECO of the routed top of run top_route_6, in both modes at SS, TT and FF, with its 'levels' check reading the
  partition's passing report and both outlines within their goals. One `make signoff` from a clean checkout has
  not been run, so the design is not yet signed off.
- The partition's clock tree on a planned trunk: 297.4 ps mean arrival at SS against 319.5 ps, 0.71 mW of clock
  power, and scan chains ordered by leaf clock net with 38 lockup latches, which cut the partition from 29,572 to
  24,741 cells (runs part_tree_5, part_scan_1, part_eco_5).
- The top's spine sized from the wire's resistance and capacitance: the top's registers at 503.7 ps mean arrival at
  SS against 750.2 ps, and the register files' split buffers beside their clock pins (runs top_tree_4,
  top_tree_5, top_eco_2).
- The partition's timing views carry derates, slew tables and early arcs, which took the largest difference from
  flat timing from 98 ps of hold to a fraction of a ps on the layout of run top_route_5 (run part_views_1, `make
  port-timing`; see Open for the rebuilt top).
- The top's ECO stage (`make top-eco`) works on the routed top: it put 4 hold buffers on the hops into the
  partitions and routed only the 8 changed nets, with no router marker, and its database is the top's
  signed-off layout (runs top_eco_1 and top_eco_2).
- RTL of both levels at full size, with the partition queue at 13 entries (21,365 placed cells, run part_eco_5).
- Both benches pass every run on the RTL, with the figures above, and mutants pass at both levels with no
  survivor (100%, runs mut_part3 and mut_top4). The interface gives every reset release exactly, and both
  benches check it on both sides (run record reset_release).
- The restricted memory set, and the check that no netlist names `fakeram_256x128`.
- The Murphi models of the tile-slot protocol and the partition pipeline (`make model`, outside CI).
- The project's own scripts on the routed levels (runs part_eco_5 and top_eco_2): flat timing in both modes at SS
  and FF, scan shift through every chain, four-state reset simulation (in CI) and IR split (2.08% of 3%) pass.
  Each is seen to fail on a bad input.

Open:
- The plan's clock targets (`make clock-skew` on runs part_eco_5 and top_eco_2, fails; row `clock_skew` in
  `tb/pending`): the top's registers at 524.3 ps of insertion delay at SS against 450 ps, each partition's at
  about 293 ps from its pin against 200 ps, the partitions' clock pins within 23.1 ps of each other at FF
  against 20 ps, the partitions' port registers up to 52.9 ps and the top's up to
  54.8 ps off their mean at SS against 30 ps, and the store macros' clock pins at 93.6 and 77.1 ps of slew at TT
  against 60 ps. Sign-off's own bars are met. The partition's tree needs one level fewer on both the trunk and
  the gated branches for 200 ps, and the top's center trees were not rebuilt.
- Views against flat timing (`make port-timing`, fails; row `port_timing` in `tb/pending`): on run top_eco_2 the
  views read hold better than flat timing on 91 pins at SS by up to 50.1 ps and on 174 at FF by up to 0.16 ps, and
  setup on 7 scan inputs at FF by up to 3.4 ps. Run port_timing_trace found the causes: the comparison's flat
  session launched the top's inputs from another reference register than the views session, and the views had
  a sub-picosecond hold error at data inputs. Both are mended (run port_timing_fix): the flat sessions take
  sign-off's reference registers (`scripts/reference_registers.tcl`) and every hold point of the views carries
  1 ps. On the clean build's layout two outputs still read setup at SS better on the views, `return_out_res_last`
  of `u_part1` and `u_part2` by 6.80 and 6.49 ps; not traced.
- Release 1.0 is not made. Its clean run (run release_1_0_try2) failed `make flat-timing`, which is not a pending
  row; the mend above is checked on that run's databases but not rebuilt from a clean checkout. The next clean
  run also builds the new views (1 ps hold margin). The hand-off views (`make handoff`), the rebanking note and
  the integration notes with their manifest are written from runs part_eco_5 and top_eco_2. A clean build's layout
  depends on the checkout's folder (Yosys's `src` attributes carry the path, and global placement diverges from
  its first step; a further folder dependence was not traced).
- Thin margins: partition hold at FF +0.3 ps (+0.57 ps on the clean build) on a scan hop out of a clock leaf that
  the ECO swapped to SLVT (for its slew at SS; the ECO judges hold at SS only, where the hop kept 7.2 ps; run
  port_timing_trace), top
  hold at FF +3.4 ps, and the top's clk port registers 55.0 ps from their mean against 55.5 ps.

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
| `make top-eco` | hold ECO on the routed top, which routes only the nets that it changes, in the results' variant eco; its result is the top's signed-off layout |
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
- `doc/rebanking.rst`: the rebanking note for the memory release.
- `doc/release.rst`: the release notes.
- `DEVELOPERS.md`: the build folder, the order of the builds and the run records.
- `runs/index.rst`: the table of runs, with a record of each run that decided something.
