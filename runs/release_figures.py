#!/usr/bin/env python3
"""Figures of several builds side by side, as an RST list-table, from the signoff command's report.json of each
level and the flow's stage metrics. Used for the release run records (runs/release_1_0_try2.rst, runs/release_1_0.rst).

usage: release_figures.py LABEL BUILD LABEL BUILD [LABEL BUILD ...]
BUILD is a build folder holding signoff/zls_part/report.json, signoff/zls_top/report.json and
flow/logs/asap7/LEVEL/base/*.json. Every figure must be found in every build, or the script fails. The last build
is compared with each of the others ("same as ...").
"""
import json
import sys
from pathlib import Path

FIGURES = [
    ("setup at SS (ps)", "setup_slack_func_SS_ns", 1000, "{:+.1f}"),
    ("hold at FF (ps)", "hold_slack_func_FF_ns", 1000, "{:+.2f}"),
    ("hold at SS (ps)", "hold_slack_func_SS_ns", 1000, "{:+.1f}"),
    ("cells after synthesis", "synth_cells", 1, "{:,.0f}"),
    ("placed cells (sign-off's count)", "placed_cells", 1, "{:,.0f}"),
    ("cell area (um2)", "cell_area_um2", 1, "{:,.1f}"),
    ("utilisation (%)", "utilisation_pct", 1, "{:.2f}"),
    ("wire length (um)", "wire_length_um", 1, "{:,.0f}"),
    ("vias", "vias", 1, "{:,.0f}"),
    ("power at TT, workload (mW)", "power_mw", 1, "{:.2f}"),
    ("clock power (mW)", "clock_power_mw", 1, "{:.3f}"),
    ("leakage (mW)", "leakage_power_mw", 1, "{:.3f}"),
    ("IR drop (%)", "ir_drop_pct", 1, "{:.2f}"),
    ("mean clock arrival at SS (ps)", "clock_arrival_clk_func_SS_ns", 1000, "{:.1f}"),
    ("clock skew (ps)", "clock_skew_ns", 1000, "{:.1f}"),
    ("port registers off their mean (ps)", "port_skew_ns", 1000, "{:.2f}"),
    ("clock-pin slew at TT (ps)", "clock_slew_ps", 1, "{:.1f}"),
    ("timed endpoints", "timed_endpoints", 1, "{:,.0f}"),
]
# A hold-buffer metric is what the last hold repair of its stage printed ("Inserted N hold buffers", RSZ-0032),
# since every repair_timing call writes it afresh. It is no count of the hold buffers in the database. The tree
# stage has one repair, the first on a built tree, and most of its buffers go to the store macros' data inputs and
# the input port registers, whose misses of 60 to 85 ps depend on where the tree puts their clocks. So a new tree moves
# it by a thousand. The top's global route repairs hold twice (flow/grt_post_top.tcl), and the figure is the second
# repair's few buffers. The flow's own repair there inserted 1,123 in run release_1_0.
METRICS = [
    ("hold buffers after the tree", "4_1_cts", "cts__design__instance__count__hold_buffer"),
    ("hold buffers after global route", "5_1_grt", "globalroute__design__instance__count__hold_buffer"),
    ("global route: cells", "5_1_grt", "globalroute__design__instance__count__stdcell"),
    ("global route: worst setup slack, flow's view (ps)", "5_1_grt", "globalroute__timing__setup__ws"),
]


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


def load(path):
    try:
        return json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        fail(f"{path}: {error}")


def main():
    arguments = sys.argv[1:]
    if len(arguments) < 4 or len(arguments) % 2:
        fail(next(line for line in __doc__.splitlines() if line.startswith("usage")))
    labels, builds = arguments[0::2], arguments[1::2]
    rows = []
    for level in ("zls_part", "zls_top"):
        reports = [load(Path(build, "signoff", level, "report.json"))["figures"] for build in builds]
        for name, key, scale, form in FIGURES:
            values = []
            for report, build in zip(reports, builds):
                if key not in report:
                    fail(f"{build}: {level} report.json has no figure {key}")
                values.append(form.format(report[key] * scale))
            rows.append((level, name, values))
        for name, stage, key in METRICS:
            values = []
            for build in builds:
                metrics = load(Path(build, "flow", "logs", "asap7", level, "base", f"{stage}.json"))
                if key not in metrics:
                    fail(f"{build}: {level} {stage}.json has no metric {key}")
                values.append(f"{metrics[key]:,}" if isinstance(metrics[key], int) else f"{metrics[key]:.4f}")
            rows.append((level, name, values))
    print(".. list-table::\n   :header-rows: 1\n")
    header = ["level", "figure", *labels, *(f"same as {label}" for label in labels[:-1])]
    print("   * - " + "\n     - ".join(header))
    for level, name, values in rows:
        same = ["yes" if value == values[-1] else "no" for value in values[:-1]]
        print("   * - " + "\n     - ".join([level, name, *values, *same]))


if __name__ == "__main__":
    main()
