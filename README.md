# Lautaret-ZLS

Lautaret-ZLS is the late depth and stencil test slice of one shader core of a tile-based mobile GPU. Quads whose
shaders export depth or a stencil reference come back from the shader out of order, are put back in primitive
order by a 128-entry reorder buffer, and are tested against a packed D24S8 tile store in one of four identical
partitions. Every pixel that a late fragment writes is reported to hidden-surface removal, and the tile memory
engine clears, restores, resolves and discards tiles over a 128-bit tile port. The block is built in ASAP7 at
900 MHz in two levels: `zls_part`, one hardened partition placed four times, and `zls_top`, the top logic with
three two-port SRAMs. Each partition's store is two `fakeram_256x64`, since the memory release withdrew
`fakeram_256x128`.

![Routed zls_top: four partitions as abstracts, the center region with the three register files along the north
edge](doc/images/zls_top_routed.png)

The picture is the routed top of release 1.0 after its ECO (run release_1_0, commit cea6bce; `make picture`, drawn
by `scripts/layout_picture.py`), with the wiring above M4 hidden. The
partitions are shown as their abstracts, and the top's own logic stands in the center between them.

![Routed zls_part: the two store macros in the north corners, clock buffers and gates in red, port registers in
blue, scan pins in green on the south edge](doc/images/zls_part_routed.png)

The second picture is the routed partition of the same run after its ECO (`make picture`, with the cells that drive clock
nets, the registers one timing stage from a data port and the scan pins marked by `scripts/picture_marks.tcl`),
with the wiring above M4 hidden.

## Status

**Release 1.0 (tag `v1.0`): SIGNOFF PASS at both levels on the release build.** The release build B, one
`make signoff` of commit cea6bce from a clean checkout (run release_1_0, `runs/release_1_0.rst`, 3 h 59 min at 8
threads), gave SIGNOFF PASS at the partition (29 checks) and at the top (30 checks), with `record`
passing at both levels against the figures of the recorded build A, and `signoff run --release` passed at both
levels on its databases. Of the project's own steps in `scripts/signoff.sh`, 9 passed and
1 failed: `make clock-skew`, against the plan's clock targets, which is the row `clock_skew` of `tb/pending`
(below). Scan shift, four-state reset simulation, IR split, flat timing, views against flat timing, the cell
count and each check's bad input all passed.

The build repeats: build A (run record_1_0_try2, commit 51f8a8e, whose figures are `runs/signoff.csv`) and build
B, the same build inputs in two folders with paths of different length, gave the same file at every stage of
both levels but the top's global-route database, where the flow's pin access chose other access points for one
cell. The detailed route that follows, every later database and all 25 hand-off files are the same
(`runs/release_1_0.rst`).

## Targets and measured results

Every figure is from the release build B, run release_1_0 (commit cea6bce), unless the source says otherwise;
build A gave the same. Figures that involve the memories rest on their typical-only models and are estimates.

| target | specification | measured | source |
|---|---|---|---|
| clock `clk` | 1111 ps (900 MHz), SS 0.63 V 100 C | partition +15.5 ps and top +13.6 ps at sign-off (the partitions timed by their Liberty views); flat across both levels +26.8 ps | `signoff run`, `make flat-timing` |
| hold, FF corner | no violation | partition +3.96 ps and top +1.76 ps at sign-off; flat +1.8 ps, the worst hop between levels +19.4 ps | `signoff run`, `make flat-timing` |
| partition cells | about 22,000, `QUEUE_DEPTH` 8 to 16 | 20,997 after synthesis at `QUEUE_DEPTH` 13; 25,217 at sign-off with the clock tree, scan and repair | `signoff run`, `make count-cells` |
| top cells | about 12,000 | 19,625 after synthesis; 26,673 at sign-off | `signoff run`, `make count-cells` |
| whole block | about 100,000 placed cells, 11 macros | 127,541 at sign-off (the top and four partitions; standard cells without taps, fill and decaps, as the plan's Cell count defines), 11 macros | `make count-cells` |
| starting utilization | 54% | partition 53.9%, top center 53.5% | `make check-floorplan` (in CI) |
| SLVT share | at most 25% of cells | partition 1.3% (331 cells), top 0.5% (125 cells) | `make count-cells` |
| store latency | at most 5 cycles | 5 | partition bench, test=latency, in sign-off's bench check |
| throughput, spread | one quad per cycle (at least 980 per 1000 cycles) | 1000 | top bench, test=workload, in sign-off's bench check |
| throughput, one partition | half rate (at least 490 per 1000 cycles) | 500 | top bench, test=workload, in sign-off's bench check |
| static IR drop | 3% per rail (0.5% partition, 2.5% top) | partition 0.15% (1.05 mV); top 1.93% (13.5 mV); together 2.08% | `signoff run`, `scripts/ir_split.py` |
| setup uncertainty, hold uncertainty, OCV | 35 ps, 8 ps, 5% | in the constraints of both modes | `signoff run --early` in CI |
| port budgets | export 445 ps, allocation 555 ps, tile port 500 ps, invalidation 555 ps, APB 4.0 ns | in the constraints through `at_mean_arrival` | `signoff run --early` in CI |
| routing | no overflow, no DRC marker; partition M2 to M6, top to M7 | both levels: no router marker, no short, the DRC deck clean, LVS clean | `signoff run` |
| clock slew at registers | at most 60 ps at TT | partition 47.1 ps; top 46.6 ps | `signoff run` |
| port registers against the mean clock arrival | within 5% of the period (55.5 ps) | partition 41.8 ps at SS; top 41.8 ps | `signoff run` |
| outline | partition at most 9,406 um2, top at most 53,748 um2 | 9,405.8 um2 and 53,747.7 um2 | `signoff run` (goals) |
| power | (figure only) | the whole block 87.3 mW at TT, with each partition at the 15.5 mW of its own workload (an estimate over two workloads, memories by their Liberty) | `signoff run` |
| withdrawn memory | no netlist references `fakeram_256x128` | both netlists clean | `make check-withdrawn` in CI, `make handoff` |

## Closed and open

Closed:
- Release 1.0 (tag `v1.0`, `doc/release.rst`): the release build B (run release_1_0) SIGNOFF PASS at both levels,
  `signoff run --release` passing at both levels, and its hand-off (`make handoff`), whose files and MD5 sums the
  integration notes list.
- The build repeats: build A's figures are the record in `runs/signoff.csv`, and build B reproduced build A.
  Every database of both levels and every hand-off file is the same file in both builds, but the top's
  global-route database, which differs in the preferred pin access points of one cell, while the detailed route
  after it is the same file. Pins go by name at both levels (`make pin-order-test` in CI).
- The top's tree on the pins-by-name layout (run top_tree_6): a leaf buffer for each register that the tree
  builder hangs on a branch net, and leaves halved at global route. Port skew 41.8 ps at SS and clock-pin slew
  46.6 ps at TT.
- RTL freeze at commit 83ed19e (the plan, RTL freeze, with the outlines of both levels), the partition queue at
  13 entries.
- Both benches pass every run on the RTL and on the routed netlists, and mutants pass at both levels with no
  survivor. The interface gives every reset release exactly, and both benches check it on both sides (run record
  reset_release).
- The restricted memory set, and the check that no netlist names `fakeram_256x128`.
- The Murphi models of the tile-slot protocol and the partition pipeline (`make model`, outside CI).
- The project's own steps on the release build: scan shift through every chain, four-state reset simulation, IR
  split (2.08% of 3%), flat timing across both levels in both modes (setup +26.8 ps at SS, hold +1.8 ps at FF, the
  worst hop +19.4 ps), views against flat timing (`make port-timing`), the cell count and SLVT share, and each of
  the project's checks seen to fail on a bad input, all pass.

Open:
- The plan's clock targets (`make clock-skew`, row `clock_skew` in `tb/pending`, the one step of
  `scripts/signoff.sh` that fails): on the release build the top's registers at 537.2 ps of insertion delay at SS
  against 450 ps, each partition's at about 307 ps from its pin against 200 ps, the partitions' clock pins within
  23.9 ps of each other at FF against 20 ps, port registers up to 41.8 ps (partitions) and 41.6 ps (top) off
  their mean at SS against 30 ps, and the store macros' clock pins at up to 103.9 ps of slew at TT against 60 ps.
  Sign-off's own clock bars are met.
- Thin margins: the top's hold at FF is +1.76 ps at sign-off and +1.8 ps flat, on a scan hop with no logic
  between two APB context registers (`g_context[6].stencil_front_q[27]` to `g_context[4].stencil_front_q[27]`),
  whose launching half of a leaf was moved to its own buffer at global route. The top's ECO repairs hold to 0 ps
  on the flow's parasitics and left it. The partition's hold at FF is +3.96 ps on scan hops between clock leaves;
  its ECO puts a clock leaf back to RVT while a hop from it keeps under 5 ps, except a leaf swapped for port skew
  (run eco_hold). Setup at SS: partition +15.5 ps, top +13.6 ps.
- The flow's pin access at global route chose other access points for one cell of the top in a build of the same
  layout in another folder (run top_tree_6 against build A), so that stage's database is not always the same
  file; the detailed route, which computes its own pin access, was the same file. Why the choice differs was not
  traced.
- Estimates: every memory has a typical-only model, so timing through the memories, power and IR drop are
  estimates, and the memory cells in the GDS are empty.

History: the layouts were first closed stage by stage (runs part_eco_5 and top_eco_2, SIGNOFF PASS at both levels,
`runs/zls_part_signoff.txt` and `runs/zls_top_signoff.txt`). Four clean builds followed; the last of them (run
release_1_0_try4) passed at the partition and failed the top's `record`, because every build drew another pin
order (run folder_dependence). With pins by name, the first clean build was stopped on the partition's port skew
(run record_1_0_try1), the top's tree was mended (runs record_1_0_preview and top_tree_6), and build A (run
record_1_0_try2) made the record that build B, the release, reproduced. `runs/index.rst` lists every run.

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
| `make part-eco` | setup ECO on the routed partition (threshold-voltage swaps only), in the results' variant eco |
| `make top-eco` | hold ECO on the routed top, which routes only the nets that it changes, in the results' variant eco; its result is the top's signed-off layout |
| `make handoff` | GDS, LEF, Liberty by corner, netlist, SPEF, SDC by mode and scan chain lists of both levels in build/handoff |
| `make signoff` | both levels from a clean checkout to GDS, then `signoff run` at each level and the project's own scripts |
| `make xcheck` | the four-state reset simulation of both levels in Icarus |
| `make bumps` | the top's bump feed points for IR analysis, written to signoff/zls_top.power.toml |
| `make model` | the Murphi models of the tile-slot protocol and the partition pipeline (outside CI, needs rumur) |
| `make picture` | the layout pictures (the routed top after its ECO unless `ZLS_TOP_PICTURE` names another database) |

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
