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

The picture is the routed top of the latest clean build (run release_1_0_try4, `make picture` with `ZLS_TOP_PLACED`
set to that run's top ECO database, drawn by `scripts/layout_picture.py`), with the wiring above M4 hidden. The
partitions are shown as their abstracts, and the top's own logic stands in the center between them.

![Routed zls_part: the two store macros in the north corners, clock buffers and gates in red, port registers in
blue, scan pins in green on the south edge](doc/images/zls_part_routed.png)

The second picture is the routed partition of the same run (`make picture`, with the cells that drive clock
nets, the registers one timing stage from a data port and the scan pins marked by `scripts/picture_marks.tcl`),
with the wiring above M4 hidden.

## Status

**Not yet signed off; release 1.0 is not made.** The latest clean build that ran to its end, one `make signoff`
of commit d85e6a9 (run release_1_0_try4, `runs/release_1_0_try4.rst`, 3 h 52 min at 8 threads), gave SIGNOFF
PASS at the partition (29 checks) and `signoff run --release` passed there too. The top passed 29 of its 30
checks and failed `record` (wire length 2.6% below the recorded figure, row `zls_top:record:wire_length_um` in
`tb/pending`), because every build drew another pin order and so another layout (run folder_dependence).

The pins now go by name (`make pin-order-test` in CI), and a build repeats: a second build of one commit in
another folder gave the same databases as the first for every stage of the partition, from synthesis through
detailed routing, its ECO and its views, and for the top through its ECO, with one list of ids in the top's
global-route database apart (runs record_1_0_try1 and record_1_0_preview). The first clean build of that commit (run record_1_0_try1) failed the partition's port
skew at SS (56.3 ps against 55.5 ps), because the ECO measured its late port registers against their own mean
rather than sign-off's. With the ECO mended, that run's partition passes sign-off (port skew 41.8 ps), but the
top built on it stage by stage (run record_1_0_preview) fails two of sign-off's clock bars: one gated leaf of 16
registers at 73.4 ps of slew at TT against 60 ps, and one port register clocked 71.8 ps before the mean against
55.5 ps. The recorded build waits for the top's tree to be mended.

## Targets and measured results

Every figure is from run release_1_0_try4 (commit d85e6a9) unless the source says otherwise. Figures that involve the
memories rest on their typical-only models and are estimates.

| target | specification | measured | source |
|---|---|---|---|
| clock `clk` | 1111 ps (900 MHz), SS 0.63 V 100 C | partition +14.2 ps and top +28.4 ps at sign-off (the partitions timed by their Liberty views); flat across both levels +23.4 ps | `signoff run`, `make flat-timing` |
| hold, FF corner | no violation | partition +4.2 ps and top +6.7 ps at sign-off; flat +4.2 ps, the worst hop between levels +14.4 ps | `signoff run`, `make flat-timing` |
| partition cells | about 22,000, `QUEUE_DEPTH` 8 to 16 | 20,997 after synthesis at `QUEUE_DEPTH` 13; 25,439 at sign-off with the clock tree, scan and repair | `signoff run`, `make count-cells` |
| top cells | about 12,000 | 19,625 after synthesis; 26,682 at sign-off | `signoff run`, `make count-cells` |
| whole block | about 100,000 placed cells, 11 macros | 128,438 at sign-off (the top and four partitions; standard cells without taps, fill and decaps, as the plan's Cell count defines), 11 macros | `make count-cells` |
| starting utilization | 54% | partition 53.9%, top center 53.5% | `make check-floorplan` (in CI) |
| SLVT share | at most 25% of cells | partition 0.9% (222 cells), top 0.4% (114 cells) | `make count-cells` |
| store latency | at most 5 cycles | 5 | partition bench, test=latency, in sign-off's bench check |
| throughput, spread | one quad per cycle (at least 980 per 1000 cycles) | 1000 | top bench, test=workload, in sign-off's bench check |
| throughput, one partition | half rate (at least 490 per 1000 cycles) | 500 | top bench, test=workload, in sign-off's bench check |
| static IR drop | 3% per rail (0.5% partition, 2.5% top) | partition 0.15% (1.05 mV); top 1.93% (13.5 mV); together 2.08% | `signoff run`, `scripts/ir_split.py` |
| setup uncertainty, hold uncertainty, OCV | 35 ps, 8 ps, 5% | in the constraints of both modes | `signoff run --early` in CI |
| port budgets | export 445 ps, allocation 555 ps, tile port 500 ps, invalidation 555 ps, APB 4.0 ns | in the constraints through `at_mean_arrival` | `signoff run --early` in CI |
| routing | no overflow, no DRC marker; partition M2 to M6, top to M7 | both levels: no router marker, no short, the DRC deck clean, LVS clean | `signoff run` |
| clock slew at registers | at most 60 ps at TT | partition 48.3 ps; top 51.9 ps | `signoff run` |
| port registers against the mean clock arrival | within 5% of the period (55.5 ps) | partition 45.1 ps at SS; top 49.3 ps | `signoff run` |
| outline | partition at most 9,406 um2, top at most 53,748 um2 | 9,405.8 um2 and 53,747.7 um2 | `signoff run` (goals) |
| power | (figure only) | the whole block 87.3 mW at TT, with each partition at the 15.5 mW of its own workload (an estimate over two workloads, memories by their Liberty) | `signoff run` |
| withdrawn memory | no netlist references `fakeram_256x128` | both netlists clean | `make check-withdrawn` in CI, `make handoff` |

## Closed and open

Closed:
- The partition from a clean checkout: SIGNOFF PASS and `signoff run --release` PASS (run release_1_0_try4).
- RTL freeze at commit 83ed19e (the plan, RTL freeze, with the outlines of both levels), the partition queue at
  13 entries.
- Both benches pass every run on the RTL and on the routed netlists, and mutants pass at both levels with no
  survivor. The interface gives every reset release exactly, and both benches check it on both sides (run record
  reset_release).
- The restricted memory set, and the check that no netlist names `fakeram_256x128`.
- The Murphi models of the tile-slot protocol and the partition pipeline (`make model`, outside CI).
- The hand-off views of both levels (`make handoff`), the integration notes with their manifest, and the rebanking
  note, all from run release_1_0_try4 (not signed off, as above).
- The project's own steps on the clean build of run release_1_0_try4: scan shift through every chain, four-state
  reset simulation, IR split (2.08% of 3%), flat timing across both levels in both modes (setup +23.4 ps at SS,
  hold +4.2 ps at FF) and the cell count and SLVT share pass, and each of the project's checks is seen to fail on a
  bad input.
- Views against flat timing (`make port-timing`): the four hold misses of run release_1_0_try4 were flat timing's
  own, which dropped the coupling on partition port nodes (run port_timing_trace_2). The flat sessions now read
  that coupling as ground capacitance, and the comparison passes on that run's layout and on run
  record_1_0_preview's. Its row in `tb/pending` is dropped.

Open:
- Release 1.0. The recorded build (`make signoff` of one commit from a clean checkout, whose figures go into
  `runs/signoff.csv`) and the release build (a second clean build of the commit that holds that record) are still
  to run. Before them, the top's tree must meet sign-off's clock bars on the new layout (run record_1_0_preview:
  the gated leaf `clkbuf_1_0__f_u_state_regs.u_apb.g_context[5].stencil_front_clock`, 16 registers over 14 by
  31 um, at 73.4 ps at TT, and `u_invalidate.inv_valid`, hung by the tree builder on a second-level buffer of
  the top registers' tree instead of a leaf, at 71.8 ps before the mean at SS). The row `zls_top:record:wire_length_um` stays until the record is made.
- The top's global-route database of two builds in different folders differs in one list of object ids (844
  against 845 entries, one id repeated) while the route guides, the stage's metrics and the detailed-route
  database that follows are equal (run record_1_0_preview); what the list holds was not found.
- The plan's clock targets (`make clock-skew`, row `clock_skew` in `tb/pending`): the top's registers at 531.7 ps
  of insertion delay at SS against 450 ps, each partition's at about 302 ps from its pin against 200 ps, the
  partitions' clock pins within 24.7 ps of each other at FF against 20 ps, port registers up to 45.9 ps
  (partitions) and 49.1 ps (top) off their mean at SS against 30 ps, and the store macros' clock pins at up to
  104.6 ps of slew at TT against 60 ps. Sign-off's own clock bars were met in run release_1_0_try4.
- Thin margins: partition hold at FF +4.0 ps on run record_1_0_try1's layout and +4.2 ps on run
  release_1_0_try4's, on scan hops between clock leaves. The ECO now times hold at FF as well as SS and puts a
  clock leaf back to RVT while a hop from it keeps under 5 ps, except a leaf swapped for port skew (run eco_hold).
  Top: hold at FF +10.0 ps and setup at SS +10.5 ps on run record_1_0_preview's layout.
- Estimates: every memory has a typical-only model, so timing through the memories, power and IR drop are
  estimates, and the memory cells in the GDS are empty.

History: the layouts were first closed stage by stage (runs part_eco_5 and top_eco_2, SIGNOFF PASS at both levels,
`runs/zls_part_signoff.txt` and `runs/zls_top_signoff.txt`). Three clean builds came before run release_1_0_try4: the
first stopped at once on the make rules (run release_1_0_try1), the second failed flat timing on its budget
reference (run release_1_0_try2), and the third failed the partition's clock slew on one leaf of 24 registers
(run release_1_0_try3). After it, the first clean build with pins by name was stopped when its partition failed
port skew (run record_1_0_try1). `runs/index.rst` lists every run.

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
