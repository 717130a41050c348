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

The picture is the routed top of release 1.1 after its ECO (drawn on run record_1_1, whose layout run release_1_1
built again file for file; `make picture`, drawn by `scripts/layout_picture.py`), with the wiring above M4
hidden. The partitions are shown as their abstracts, and the top's own logic stands in the center between them.

![Routed zls_part: the two store macros in the north corners, clock buffers and gates in red, port registers in
blue, scan pins in green on the south edge](doc/images/zls_part_routed.png)

The second picture is the routed partition of the same run after its ECO (`make picture`, with the cells that drive
clock nets, the registers one timing stage from a data port and the scan pins marked by
`scripts/picture_marks.tcl`), with the wiring above M4 hidden.

## Status

**Release 1.1 (tag `v1.1`) is signed off at both levels.** Release 1.1 rebuilds both clock trees to the plan's
Clock tree section, each once at the clock-tree stage and with every clock cell SLVT, and changes no function and
no port. Its release build (run release_1_1, `runs/release_1_1.rst`), one `make signoff` of commit 7a207cc from a
clean checkout, gave SIGNOFF PASS at both levels with `record` passing against the figures of 1.1's recorded build
(run record_1_1), and `signoff run --release` passed at both levels. Every database and hand-off file is the same
file as in the recorded build but the top's global-route database. `make clock-skew` passes against every clock
target of the plan. The one failing step of `scripts/signoff.sh` in the release build was `make port-timing`,
whose cause lay in the comparison itself. The comparison is mended on main after the tag (run port_trace_1).

Since the tag, main also holds the flow's shared clock-tree and scan procedures (run shared_procs), a partition
ECO that accepts a result with no swap (run eco_empty), and a floorplan check that `make signoff` runs on both
signed-off databases (runs floorplan_check_1 and signoff_main_1). **Main at commit c0ad558 is signed off at both
levels:** its clean build (run signoff_main_1, `runs/signoff_main_1.rst`), one `make signoff` from a fresh
checkout, gave SIGNOFF PASS at both levels with `record` passing against run record_1_1's figures, and every
step of `scripts/signoff.sh` passed, 11 of 11, `make port-timing` and the floorplan check among them. Its 25
hand-off files have the MD5 sums of release 1.1's listing (GDS and SPEF summed without their time stamps), so no
layout of release 1.1 changed.

Release 1.0 (tag `v1.0`, run release_1_0, `doc/release.rst`) stays as it was signed off. `make ci` passed 7 of 7
on `v1.1`, on `v1.0` and on main after the tag, each from a fresh clone with an empty HOME
(`runs/release_1_1.rst`, After the tag), again on c0ad558, 280414f and 0760543 (`runs/signoff_main_1.rst`), and
on 3cf53ba, which changed only the plan and the design review.

## Targets and measured results

Every figure is from release 1.1's release build, run release_1_1, whose files are those of the recorded build
(run record_1_1), unless the source says otherwise; release 1.0's figure (run release_1_0) follows in brackets
where it differs. The clean build of main, run signoff_main_1, has the same hand-off files and the same sign-off
figures. Figures that involve the memories rest on their typical-only models and are estimates.

| target | specification | measured | source |
|---|---|---|---|
| clock `clk` | 1111 ps (900 MHz), SS 0.63 V 100 C | partition +3.1 ps (+15.5) and top +35.2 ps (+13.6) at sign-off (the partitions timed by their Liberty views); flat across both levels +20.4 ps (+26.8) | `signoff run`, `make flat-timing` |
| hold, FF corner | no violation | partition +2.07 ps (+3.96) and top +9.0 ps (+1.76) at sign-off; flat +7.5 ps (+1.8), the worst hop between levels +37.8 ps (+19.4) | `signoff run`, `make flat-timing` |
| partition cells | about 22,000, `QUEUE_DEPTH` 8 to 16 | 20,997 after synthesis at `QUEUE_DEPTH` 13; 23,877 at sign-off with the clock tree, scan and repair (25,217) | `signoff run`, `make count-cells` |
| top cells | about 12,000 | 19,625 after synthesis; 27,283 at sign-off (26,673) | `signoff run`, `make count-cells` |
| whole block | about 100,000 placed cells, 11 macros | 122,791 at sign-off (the top and four partitions; standard cells without taps, fill and decaps, as the plan's Cell count defines), 11 macros (127,541) | `make count-cells` |
| starting utilization | 54% | partition 53.9%, top center 53.5%, as each floorplan recorded it, read on the signed-off databases (run signoff_main_1) | `make check-floorplan`, a step of `make signoff` at both levels; CI checks the partition at global placement |
| SLVT share | at most 25% of cells | partition 2.6% (627 cells, 604 of them the clock tree), top 5.9% (1,622 cells) | `make count-cells` |
| store latency | at most 5 cycles | 5 | partition bench, test=latency, in sign-off's bench check |
| throughput, spread | one quad per cycle (at least 980 per 1000 cycles) | 1000 | top bench, test=workload, in sign-off's bench check |
| throughput, one partition | half rate (at least 490 per 1000 cycles) | 500 | top bench, test=workload, in sign-off's bench check |
| static IR drop | 3% per rail (0.5% partition, 2.5% top) | partition 0.15% (1.05 mV); top 1.94% (13.6 mV); together 2.09% | `signoff run`, `scripts/ir_split.py` |
| setup uncertainty, hold uncertainty, OCV | 35 ps, 8 ps, 5% | in the constraints of both modes | `signoff run --early` in CI |
| port budgets | export 445 ps, allocation 555 ps, tile port 500 ps, invalidation 555 ps, APB 4.0 ns | in the constraints through `at_mean_arrival`; a partition's `scan_out` keeps 250 ps of the half period in functional mode | `signoff run --early` in CI |
| routing | no overflow, no DRC marker; partition M2 to M6, top to M7 | both levels: no router marker, no short, the DRC deck clean, LVS clean | `signoff run` |
| clock slew at registers | at most 60 ps at TT | partition 33.7 ps (47.1); top 29.4 ps (46.6) | `signoff run` |
| port registers against the mean clock arrival | within 5% of the period (55.5 ps) | partition 22.5 ps (41.8); top 29.9 ps (41.8) | `signoff run` |
| plan's clock targets, SS | registers about 200 ps after a partition's pin and 450 ps after `clk`; port registers within 30 ps of their level's mean | partitions 179.2 ps (310.8), every register of the block 389.4 ps (537.2) on average; port registers within 22.5 ps (partitions) and 29.8 ps (top) | `make clock-skew` |
| plan's clock targets, FF and TT | partition clock pins within 20 ps at FF; macro clock pins at most 60 ps of slew at TT | 15.6 ps (23.9); 24.9 ps at the register files, 22.9 ps at the store macros (103.9) | `make clock-skew` |
| outline | partition at most 9,406 um2, top at most 53,748 um2 | 9,405.8 um2 and 53,747.7 um2 | `signoff run` (goals) |
| power | (figure only) | the whole block 89.7 mW at TT (87.3), with each partition at the 15.95 mW of its own workload, of which 1.36 mW is its clock tree (0.76); an estimate over two workloads, memories by their Liberty | `signoff run` |
| withdrawn memory | no netlist references `fakeram_256x128` | both netlists clean | `make check-withdrawn` in CI, `make handoff` |

## Closed and open

Closed:
- Main's clean build (run signoff_main_1): `make signoff` of c0ad558 from a fresh checkout, SIGNOFF PASS at both
  levels with `record`, and 11 of 11 steps of `scripts/signoff.sh`. It holds every change since the tag in one
  build, with the same hand-off files as release 1.1.
- The floorplan check at both levels: `make check-floorplan` and `make count-cells` fail on a level's missing
  database, CI leaves the top out by name, and `make signoff` checks both signed-off databases (run
  floorplan_check_1). That step first failed on both levels. The partition ECO's database, rebuilt from its DEF,
  had lost the floorplan's starting utilization, and the check followed the scan enable through at most 20 of the
  top's hold buffers. Both are mended.
- The interface and the plan match the design in twelve places (run interface_figures): the slot's drain, the
  commit handshake and STATUS, the tile port after a refused command, what software learns after each reset, and
  eight latencies and rules that were missing, each measured on the RTL before it went in.
- The plan's Marks and commits and design review DR17 say that the head is held for the cycle in which a commit's
  active copy is loaded, so the quad at the mark retires two cycles after the last quad before it (3cf53ba, measured
  on the RTL as its commit message gives).
- Release 1.1 (tag `v1.1`, `doc/release.rst`): the release build (run release_1_1) SIGNOFF PASS at both levels with
  `record` against run record_1_1, `signoff run --release` passing at both levels, and its hand-off, whose files
  and MD5 sums the integration notes list. Every database and hand-off file is the same file as in the recorded
  build but the top's global-route database (traced as far as the listing reaches, `runs/release_1_1.rst`).
- Release 1.0 (tag `v1.0`, `doc/release.rst`): the release build B (run release_1_0) SIGNOFF PASS at both levels,
  `signoff run --release` passing at both levels, and its hand-off, whose files and MD5 sums the integration
  notes list. Build B reproduced build A at every stage but the top's global-route database.
- Release 1.1's trees, built once at the clock-tree stage (the plan, Clock tree). The partition's tree has six
  levels, root, gate groups of at most six, gates at their registers' centroid, branch buffers, the builder's
  leaves and the store macros' own trunk with a repeater at each macro pin (runs part_tree_6 to part_tree_9).
  The top's center trunk is planned, its leaves are halved right after the builder, one delay stage matches the
  center to the partitions, and the spine is unchanged (runs top_tree_7 to top_tree_9). Every clock cell below
  the central driver is SLVT at both levels. Global route no longer changes a tree, and the partition's ECO no
  longer swaps clock leaves.
- Release 1.1's recorded build (run record_1_1): SIGNOFF PASS at both levels with `signoff run --record`. In the
  release build `make clock-skew`, flat timing, scan shift through every chain, four-state reset simulation, the
  IR split, the cell count and each own check's bad input pass (`scripts/signoff.sh`).
- The trial measure: `make clock-skew` reads the database and parasitics named on make's command line, so a tree
  is judged at the clock-tree stage or at global route (run tree_measure).
- Views against flat timing (`make port-timing`), after the tag: in the release build the partition's fast view
  read hold up to 1.15 ps better than flat timing on the 16 partition scan inputs, because the comparison's views
  session picked its own reference register, 2.24 ps later than sign-off's. Both sessions now read sign-off's
  registers, the views read every pin at least 0.62 ps worse than flat timing at FF on the same files, and the row
  `port_timing` is gone (run port_trace_1). The step's bad inputs now run in `make signoff` too.
- Flow code after the tag: the clock-tree and scan procedures that were written twice stand once
  (`flow/cts_util.tcl`, `flow/scan_util.tcl`), with every database through the clock-tree stage the same file
  (run shared_procs), and a partition ECO that finds no swap writes `# swaps 0` and the flow goes on (run
  eco_empty).
- Flow items of release 1.0: the synthesized netlist no longer names the build folder, the top is built once in
  a clean build, the equivalence check's one unproved point is explained in the integration notes, and the
  hold-buffer metric is explained (run flow_items_1_1).
- RTL freeze at commit 83ed19e, the restricted memory set, both benches and mutants with no survivor, the Murphi
  models, as in release 1.0.

Open:
- Slacks lower than release 1.0's, each passing: the partition's setup at SS +3.1 ps, on the resolve lane's output
  `return_out_res_data[32]`, and its hold at FF +2.07 ps, from the input `rst_n` to `passed`, whose input buffer
  the ECO made SLVT. The ECO reads port paths against another reference register than sign-off (design review
  DR54). Flat setup at SS is +20.4 ps, inside a partition on the queue's read pointer to `stage2_reference[7]`.
- The top's port registers stand up to 29.8 ps from their mean at SS, against the plan's 30 ps, and the partition
  clock pins spread to 15.6 ps at FF routed against 7.8 ps at global route.
- Clock power: each partition's tree takes 1.36 mW at TT against 0.76 mW in release 1.0, since its leaves and
  branches are SLVT `BUFx16f`.
- The top's global-route database is not the same file in two builds of the same inputs (48 bytes of pin access
  data, design review DR55); the detailed route after it was the same file in both releases.
- Icarus 13 simulates a discard of the RTL tile port as a resolve (run interface_figures, Found on the way). The
  benches run in Verilator, and the project's Icarus runs judge no completion, so no check is affected.
- Estimates: every memory has a typical-only model, so timing through the memories, power and IR drop are
  estimates, and the memory cells in the GDS are empty.

History: the layouts were first closed stage by stage (runs part_eco_5 and top_eco_2, SIGNOFF PASS at both levels,
`runs/zls_part_signoff.txt` and `runs/zls_top_signoff.txt`). Four clean builds followed; the last of them (run
release_1_0_try4) passed at the partition and failed the top's `record`, because every build drew another pin
order (run folder_dependence). With pins by name, the first clean build was stopped on the partition's port skew
(run record_1_0_try1), the top's tree was mended (runs record_1_0_preview and top_tree_6), and build A (run
record_1_0_try2) made the record that build B, the release, reproduced. Release 1.1's trees were judged at global
route in runs part_tree_6 to part_tree_9 and top_tree_7 to top_tree_9, built stage by stage in run record_1_1, and
built again from a clean checkout in run release_1_1, the release. Main after the tag was built from a clean
checkout in run signoff_main_1. `runs/index.rst` lists every run.

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs the lock and function checks of `signoff` at both
levels, the reference model's self-test, the partition's flow through global placement, the top's synthesis, the
project's own checks (withdrawn memory, floorplan and scan targets, cell count and SLVT share, IR split, bump
feed points, four-state reset simulation) with a bad input for each, coverage at both levels, and
`signoff run --early` at both levels. CI builds no top layout, so its floorplan check and cell count read the
partition's placed database alone and name the top as left out; `make signoff` runs both at both levels.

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
