#!/usr/bin/env python3
"""Clock figures of a build at both levels as an RST list-table, to compare clock-tree trials with a release."""
import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

LEVELS = ("zls_part", "zls_top")
SHORT = {"zls_part": "part", "zls_top": "top"}
# newest first; the level's stage is the first database found
STAGES = [
    ("ECO", "eco/6_final.odb"),
    ("final", "base/6_final.odb"),
    ("detailed route", "base/5_route.odb"),
    ("global route", "base/5_1_grt.odb"),
    ("clock tree", "base/4_cts.odb"),
]
CLOCK_PORTS = {"zls_part": "clk", "zls_top": "clk pclk"}
HERE = Path(__file__).resolve().parent
NUMBER = r"([-+]?\d+(?:\.\d+)?(?:e[-+]?\d+)?)"


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


class Missing(Exception):
    """A figure that this build does not have, with the reason."""


# build and stage reached
class Build:
    def __init__(self, folder):
        self.folder = Path(folder)
        self.databases = {}
        for level in LEVELS:
            results = self.folder / "flow/results/asap7" / level
            found = [(stage, results / name) for stage, name in STAGES if (results / name).is_file()]
            if not found:
                continue
            stage, database = found[0]
            for _, older in found[1:]:
                if older.stat().st_mtime > database.stat().st_mtime:
                    fail(f"{database} is older than {older}: a stale copy of a later stage")
            self.databases[level] = (stage, database)
        if not self.databases:
            fail(f"{self.folder}: no database of either level under flow/results/asap7")
        self.full = all(self.databases.get(level, ("",))[0] == "ECO" for level in LEVELS)

    def stage(self, level):
        return self.databases[level][0] if level in self.databases else "no database"

    def newest(self, levels):
        return max((self.databases[level][1].stat().st_mtime for level in levels if level in self.databases), default=0)

    def input(self, name, levels):
        """A file that the figures rest on: required in a full build, and never older than its databases."""
        path = self.folder / name
        if not path.is_file():
            if self.full:
                fail(f"{path}: missing in a full build")
            stages = ", ".join(f"{level} at {self.stage(level)}" if level in self.databases else f"no {level} database"
                               for level in levels)
            raise Missing(f"not measured: no {name} ({stages})")
        if path.stat().st_mtime < self.newest(levels):
            fail(f"{path} is older than the database it should measure")
        return path

    def inside(self, text, log):
        """Every parasitics file that a log names must belong to this build."""
        for spef in re.findall(r"^parasitics\s+\S+\s+\d+ unannotated loaded pins \((\S+)\)", text, re.M):
            path = self.folder / spef[len("build/"):] if spef.startswith("build/") else Path(spef)
            if not path.resolve().is_relative_to(self.folder.resolve()):
                fail(f"{log} measured {spef}, which is not in {self.folder}")


def search(pattern, text, path, every=False):
    found = re.findall(pattern, text, re.M) if every else re.search(pattern, text, re.M)
    if not found:
        fail(f"{path}: no line matching '{pattern}'")
    return found


# clock-skew and flat-timing logs
def skew_log(build, level, corner):
    levels = ("zls_part",) if level == "zls_part" else LEVELS
    path = build.input(f"timing/skew/{SHORT[level]}-{corner}.log", levels)
    text = path.read_text(errors="replace")
    search(rf"^(PASS|FAIL) clock skew {level} {corner}: \d+ registers, \d+ on port paths, \d+ misses, \d+ s(, (database|flat netlists) .+)?$",
           text, path)
    build.inside(text, path)
    log = {"path": path}
    log["insertion"] = {
        scope: tuple(float(value) for value in values) + (int(count),)
        for scope, count, *values in search(
            rf"^insertion\s+(\S+)\s+(\d+) registers, from the clk pin: min {NUMBER}, mean {NUMBER}, max {NUMBER} ps",
            text, path, every=True)
    }
    mean, low, high, count = search(
        rf"insertion delay of {level}: mean {NUMBER} ps \(min {NUMBER}, max {NUMBER}\) over (\d+) registers",
        text, path).groups()
    log["all"] = (float(mean), float(low), float(high), int(count))
    log["own_pin"] = {
        scope: (float(mean), float(low), float(high))
        for scope, mean, low, high in re.findall(
            rf"insertion delay of (u_part\d) from its clk pin: mean {NUMBER} ps \(min {NUMBER}, max {NUMBER}\)", text)
    }
    log["slowest"] = search(rf"slowest register clock pin (\S+) at {NUMBER} ps of slew", text, path).groups()
    log["macros"] = re.findall(rf"^note macro clock pin (\S+) at {NUMBER} ps of slew", text, re.M)
    log["ports"] = {
        scope: (int(count), float(low), float(high), worst)
        for scope, count, low, high, worst in search(
            rf"port registers of (\S+): (\d+) from {NUMBER} to {NUMBER} ps off the mean of [-\d.]+ ps, worst (\S+),",
            text, path, every=True)
    }
    pins = re.search(rf"partition clock pins within {NUMBER} ps \(([^)]*)\)", text)
    log["pins"] = (float(pins.group(1)), pins.group(2)) if pins else None
    if level == "zls_top" and not pins:
        fail(f"{path}: no line on the partition clock pins")
    return log


def flat_log(build, mode, corner):
    path = build.input(f"timing/flat/{mode}-{corner}.log", LEVELS)
    text = path.read_text(errors="replace")
    wns, hold, hop_setup, hop_hold = search(
        rf"^(?:PASS|FAIL) flat {mode} {corner}: WNS {NUMBER} ps, TNS {NUMBER} ps, worst hold {NUMBER} ps "
        rf"\(hold TNS {NUMBER} ps\), hops setup {NUMBER} ps, hold {NUMBER} ps, \d+ cells, \d+ s$",
        text, path).group(1, 3, 5, 6)
    hops = [(f"{source} > {sink}", float(setup), float(hold))
            for source, sink, setup, hold, skew in re.findall(
                rf"^(top|u_part\d) > (top|u_part\d)\s+\d+\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s", text, re.M)]
    if not hops:
        fail(f"{path}: no hop lines")
    return {"path": path, "wns": float(wns), "hold": float(hold), "hop_setup": float(hop_setup),
            "hop_hold": float(hop_hold), "hops": hops}


# OpenROAD sessions
def openroad(script, environment, scratch, name, threads):
    log = Path(scratch, f"{name}.log")
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(threads), str(HERE / script)]
    with open(log, "w") as output:
        status = subprocess.run(command, env={**os.environ, **environment}, stdout=output, stderr=subprocess.STDOUT)
    text = log.read_text(errors="replace")
    if status.returncode:
        print(text[-2000:])
        fail(f"{script} on {name} ended with status {status.returncode}")
    return text


def clock_cells(build, level, scratch, threads):
    if level not in build.databases:
        raise Missing(f"not measured: no database of {level}")
    database = build.databases[level][1]
    text = openroad("clock_cells.tcl", {"ZLS_ODB": str(database), "ZLS_CLOCK_PORTS": CLOCK_PORTS[level]},
                    scratch, f"cells_{level}", threads)
    for port in CLOCK_PORTS[level].split():
        search(rf"^TRACED {port} \d+ nets", text, database)
    cells = [line.split()[1:] for line in text.splitlines() if line.startswith("CELL ")]
    sinks = [line.split()[1:] for line in text.splitlines() if line.startswith("SINK ")]
    return {"database": database, "cells": cells, "sinks": sinks}


def power(build, level, cells, scratch, threads):
    folder = f"signoff/{level}"
    build.input(f"{folder}/report.json", (level,) if level == "zls_part" else LEVELS)
    script = build.input(f"{folder}/power/power.tcl", (level,))
    setting = {}
    for key in ("libs", "odb", "spef", "annotate"):
        value = search(rf"^set ::so::{key} (.*)$", script.read_text(), script).group(1)
        setting[key] = value.removeprefix("[list ").removesuffix("]").replace('"', "")
    listing = Path(scratch, f"tree_{level}.txt")
    listing.write_text("".join(f"{clock} {name}\n" for clock, kind, master, name, loads in cells))
    groups = Path(scratch, f"power_{level}.json")
    text = openroad("clock_power.tcl", {
        "ZLS_LIBERTY": setting["libs"], "ZLS_ODB": setting["odb"], "ZLS_SPEF": setting["spef"],
        "ZLS_ACTIVITY": setting["annotate"], "ZLS_PORTS": str(script.parent / "ports.sdc"),
        "ZLS_CELLS": str(listing), "ZLS_REPORT": str(groups)}, scratch, f"power_{level}", threads)
    trees = {clock: (int(count), float(watts)) for clock, count, watts in
             search(rf"^TREE (\S+) (\d+) {NUMBER}", text, level, every=True)}
    try:
        return {"groups": json.loads(groups.read_text()), "trees": trees}
    except ValueError as error:
        fail(f"{groups}: {error}")


def signoff_figures(build, level):
    path = build.input(f"signoff/{level}/report.json", (level,) if level == "zls_part" else LEVELS)
    try:
        report = json.loads(path.read_text())
    except ValueError as error:
        fail(f"{path}: {error}")
    figures = report.get("figures", {})
    needed = ["clock_skew_ns", "port_skew_ns", "clock_slew_ps", "power_mw", "clock_power_mw"]
    needed += [f"{kind}_slack_{mode}_{corner}_ns" for kind, corner in (("setup", "SS"), ("hold", "FF"), ("hold", "SS"))
               for mode in ("func", "shift")]
    for key in needed:
        if key not in figures:
            fail(f"{path}: no figure {key}")
    return report["verdict"], figures


def worst_slack(figures, kind, corner):
    return 1000 * min(figures[f"{kind}_slack_{mode}_{corner}_ns"] for mode in ("func", "shift"))


def grt_metrics(build, level):
    database = build.folder / f"flow/results/asap7/{level}/base/5_1_grt.odb"
    path = build.folder / f"flow/logs/asap7/{level}/base/5_1_grt.json"
    if level not in build.databases:
        raise Missing(f"not measured: no database of {level}")
    if not database.is_file():
        raise Missing(f"not measured: {level} stopped at {build.stage(level)}")
    if not path.is_file() or path.stat().st_mtime < database.stat().st_mtime:
        fail(f"{path}: missing, or older than {database}")
    try:
        metrics = json.loads(path.read_text())
        return metrics["globalroute__timing__setup__ws"], metrics["globalroute__timing__hold__ws"]
    except (ValueError, KeyError) as error:
        fail(f"{path}: {error}")


# table cells
def tally(entries):
    counts = {}
    for entry in entries:
        counts[entry] = counts.get(entry, 0) + 1
    return ", ".join(f"{name} {count:,}" for name, count in sorted(counts.items(), key=lambda item: (-item[1], item[0])))


def slvt_share(masters):
    return f"{sum(master.endswith('_SL') for master in masters)} of {len(masters)} SLVT"


def cell_rows(found):
    clk = [cell for cell in found["cells"] if cell[0] == "clk"]
    dummies = [master for clock, kind, master, name, loads in clk if loads == "0"]
    pads = [master for clock, kind, master, name, loads in clk if "_pad_" in name and loads != "0"]
    buffers = [master for clock, kind, master, name, loads in clk
               if kind == "buffer" and "_pad_" not in name and loads != "0"]
    gates = [master for clock, kind, master, name, loads in clk if kind == "gate" and loads != "0"]
    others = {}
    for clock, kind, master, name, loads in found["cells"]:
        if clock != "clk":
            others.setdefault(clock, []).append(master)
    listed = lambda masters: f"{tally(masters)} ({slvt_share(masters)})" if masters else "none"
    return {
        "buffers": listed(buffers),
        "pads": listed(pads),
        "dummies": listed(dummies),
        "gates": listed(gates),
        "sinks": tally(master for clock, master, pin, name in found["sinks"] if clock == "clk"),
        "others": "; ".join(f"{clock}: {len(masters)} cells, {tally(masters)}" for clock, masters in others.items())
        or "none",
    }


def escaped(text):
    """Register names end in an underscore, which reStructuredText reads as a reference."""
    return re.sub(r"_(?=\W|$)", r"\_", text.replace("*", r"\*"))


def ps(value, digits=1):
    return f"{value:+.{digits}f}"


def attempt(compute, *arguments):
    try:
        return compute(*arguments)
    except Missing as missing:
        return missing


def need(value):
    if isinstance(value, Missing):
        raise value
    return value


def table(folder, threads):
    build = Build(folder)

    # every input, or the reason it is missing
    skew = {(level, corner): attempt(skew_log, build, level, corner)
            for level in LEVELS for corner in ("slow", "fast", "typical")}
    flat = {(mode, corner): attempt(flat_log, build, mode, corner)
            for mode in ("func", "shift") for corner in ("slow", "fast")}
    signoff = {level: attempt(signoff_figures, build, level) for level in LEVELS}
    grt = {level: attempt(grt_metrics, build, level) for level in LEVELS}
    with tempfile.TemporaryDirectory() as scratch:
        cells = {level: attempt(clock_cells, build, level, scratch, threads) for level in LEVELS}
        watts = {level: attempt(lambda level: power(build, level, need(cells[level])["cells"], scratch,
                                                    threads), level) for level in LEVELS}
    tables = {level: attempt(lambda level: cell_rows(need(cells[level])), level) for level in LEVELS}
    slow = lambda level: need(skew[level, "slow"])
    figures = lambda level: need(signoff[level])[1]

    rows = []

    def row(name, source, part, top):
        values = []
        for level, compute in zip(LEVELS, (part, top)):
            values.append("n/a" if compute is None else str(attempt(compute, level)))
        rows.append((name, source, values))

    def stage(level):
        text = build.stage(level)
        if level in build.databases:
            text += f" ({build.databases[level][1].relative_to(build.folder)})"
        verdict = signoff[level]
        return text + (", no sign-off report" if isinstance(verdict, Missing) else f", sign-off {verdict[0]}")

    row("stage reached", "flow/results, signoff/*/report.json", stage, stage)

    # insertion delay and skew at SS
    def insertion(level):
        mean, low, high, count = slow(level)["all"]
        return f"{mean:.1f} / {high:.1f} over {count:,} registers"

    def own_registers(level):
        low, mean, high, count = slow(level)["insertion"]["top"]
        return f"{mean:.1f} / {high:.1f} over {count:,} registers"

    def copies(level, pin):
        log = slow(level)
        if pin == "top":
            values = {scope: entry[1:3] for scope, entry in log["insertion"].items() if scope != "top"}
        else:
            values = {scope: entry[0:3:2] for scope, entry in log["own_pin"].items()}
        if len(values) != 4:
            fail(f"{log['path']}: {len(values)} partition copies, not 4")
        return "; ".join(f"{scope} {mean:.1f} / {high:.1f}" for scope, (mean, high) in sorted(values.items()))

    def spread(level):
        mean, low, high, count = slow(level)["all"]
        if level == "zls_part":
            return f"{high - low:.1f} ({high:.1f} - {low:.1f})"
        own = slow(level)["insertion"]["top"]
        return f"{own[2] - own[0]:.1f} top's own registers, {high - low:.1f} all registers"

    def signoff_skew(level):
        return f"{1000 * figures(level)['clock_skew_ns']:.1f} / {1000 * figures(level)['port_skew_ns']:.1f}"

    row("insertion delay at SS from the level's clk pin, mean / latest register (ps)",
        "timing/skew/part-slow.log, top-slow.log (flat)", insertion, insertion)
    row("top's own registers at SS, mean / latest (ps)", "timing/skew/top-slow.log", None, own_registers)
    row("partition registers at SS from the top's clk pin, mean / latest (ps)", "timing/skew/top-slow.log",
        None, lambda level: copies(level, "top"))
    row("partition registers at SS from the copy's own clk pin, mean / latest (ps)", "timing/skew/top-slow.log",
        None, lambda level: copies(level, "own"))
    row("skew at SS, latest minus earliest register (ps)", "timing/skew/part-slow.log, top-slow.log",
        spread, spread)
    row("sign-off's clock_skew_ns / port_skew_ns (ps)", "signoff/*/report.json", signoff_skew, signoff_skew)

    # port registers and partition clock pins
    def ports(level):
        log = slow(level)
        scope = level if level == "zls_part" else "top"
        if scope not in log["ports"]:
            fail(f"{log['path']}: no port registers of {scope}")
        count, low, high, worst = log["ports"][scope]
        return f"{ps(low)} / {ps(high)} over {count:,}, worst {worst}"

    def copy_ports(level):
        entries = slow(level)["ports"]
        return "; ".join(f"{scope} {ps(entries[scope][1])} / {ps(entries[scope][2])}"
                         for scope in sorted(entries) if scope != "top")

    row("port registers off their level's mean at SS, earliest / latest (ps)",
        "timing/skew/part-slow.log, top-slow.log", ports, ports)
    row("port registers of the partition copies in the flat top at SS, earliest / latest (ps)",
        "timing/skew/top-slow.log", None, copy_ports)
    for corner, label in (("fast", "FF"), ("slow", "SS")):
        row(f"partition clock pins at {label}, spread (ps)", f"timing/skew/top-{corner}.log", None,
            lambda level, corner=corner: "{:.1f} ({})".format(*need(skew[level, corner])["pins"]))

    # clock-pin slew at TT
    def slowest(level):
        pin, value = need(skew[level, "typical"])["slowest"]
        return f"{float(value):.1f} at {pin}; sign-off {figures(level)['clock_slew_ps']:.1f}"

    def macro_slew(level):
        log = need(skew[level, "typical"])
        entries = [(pin, value) for pin, value in log["macros"] if level == "zls_part" or not pin.startswith("u_part")]
        if not entries:
            fail(f"{log['path']}: no macro clock pin")
        return ", ".join(f"{pin} {float(value):.1f}" for pin, value in entries)

    row("slowest register clock pin at TT, slew (ps); sign-off's clock_slew_ps (at the top, its own registers)",
        "timing/skew/*-typical.log, signoff/*/report.json", slowest, slowest)
    row("macro clock pins at TT, slew (ps)", "timing/skew/part-typical.log, top-typical.log (the top's own macros)",
        macro_slew, macro_slew)

    # clock cells on the level's newest database
    source = "runs/clock_cells.tcl on the database of the stage reached"
    for key, name in (("buffers", "clock buffers and inverters on clk by master, pads and dummy loads left out"),
                      ("pads", "pads (delay buffers named *_pad_*) on clk by master"),
                      ("dummies", "dummy loads on clk by master (the tree builder's clkload cells, no fanout)"),
                      ("gates", "clock gates on clk by master"),
                      ("sinks", "sinks of clk by master")):
        cell = lambda level, key=key: need(tables[level])[key]
        row(name, source, cell, cell)
    row("cells of other clocks", source, None, lambda level: need(tables[level])["others"])

    # power at TT
    def groups(level):
        found = need(watts[level])["groups"]
        return ", ".join(f"{group} {1000 * found[group]['total']:.3f}"
                         for group in ("Clock", "Sequential", "Combinational", "Macro", "Total"))

    def tree_power(level):
        found = need(watts[level])["trees"]
        text = ", ".join(f"{clock} tree {1000 * value:.3f} ({count} cells)" for clock, (count, value) in found.items())
        return f"{text}; sign-off's clock_power_mw {figures(level)['clock_power_mw']:.3f}"

    total = lambda level: f"{figures(level)['power_mw']:.2f}"
    power_source = "runs/clock_power.tcl in sign-off's power session (signoff/*/power, activity)"
    row("OpenSTA report_power groups at TT (mW). Its Clock group counts only cells without an output pin "
        "(taps, fill and decaps, no power here), because sign-off's session defines no clock, so the clock "
        "tree is counted in Combinational. An estimate, the memories by their typical-only Liberty and the "
        "partitions at the top by a view without power", power_source, groups, groups)
    row("clock-tree power at TT, the cells traced from each clock port, in the same session (mW)", power_source,
        tree_power, tree_power)
    row("sign-off's power_mw at TT (mW), which adds power.macro_mw for each memory to OpenSTA's total, and at the "
        "top each partition's own power_mw", "signoff/*/report.json", total, total)

    # slack
    for kind, corner in (("setup", "SS"), ("hold", "FF"), ("hold", "SS")):
        slack = lambda level, kind=kind, corner=corner: ps(worst_slack(figures(level), kind, corner), 2)
        row(f"worst {kind} at {corner}, sign-off, both modes (ps)", "signoff/*/report.json", slack, slack)

    def flat_slack(corner, key):
        return ps(min(need(flat[mode, corner])[key] for mode in ("func", "shift")))

    def hop_slack(corner, index):
        hops = [hop for mode in ("func", "shift") for hop in need(flat[mode, corner])["hops"]]
        worst = min(hops, key=lambda hop: hop[index])
        return f"{ps(worst[index])} ({worst[0]})"

    flat_source = "timing/flat/{func,shift}-{slow,fast}.log"
    for name, compute in (("flat across both levels: setup at SS", lambda level: flat_slack("slow", "wns")),
                          ("flat across both levels: hold at FF", lambda level: flat_slack("fast", "hold")),
                          ("flat across both levels: hold at SS", lambda level: flat_slack("slow", "hold")),
                          ("hops between levels: setup at SS", lambda level: hop_slack("slow", 1)),
                          ("hops between levels: hold at FF", lambda level: hop_slack("fast", 2)),
                          ("hops between levels: hold at SS", lambda level: hop_slack("slow", 2))):
        row(f"{name} (ps)", flat_source, None, compute)
    grt_slack = lambda level: "{:+.1f} / {:+.1f}".format(*need(grt[level]))
    row("flow's own worst setup / hold at global route (ps)", "flow/logs/asap7/*/base/5_1_grt.json",
        grt_slack, grt_slack)

    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("builds", nargs="+", metavar="BUILD RUN",
                        help="build folder (flow/, timing/ and signoff/ below it) and the run that it holds, "
                             "once for each column")
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()
    if len(arguments.builds) % 2:
        parser.error("give a run after each build folder")
    pairs = list(zip(arguments.builds[0::2], arguments.builds[1::2]))
    tables = [table(folder, arguments.threads) for folder, _ in pairs]
    names = [[(name, source) for name, source, _ in rows] for rows in tables]
    if any(entry != names[0] for entry in names):
        fail("the builds gave different rows")

    # columns by level, then by run
    runs = [run for _, run in pairs]
    if len(runs) == 1:
        print(f".. list-table:: Clock figures of run {runs[0]}\n   :header-rows: 1\n")
        heads = list(LEVELS)
    else:
        print(f".. list-table:: Clock figures of runs {', '.join(runs)}\n   :header-rows: 1\n")
        heads = [f"{level}, {run}" for level in LEVELS for run in runs]
    print("   * - figure\n" + "".join(f"     - {head}\n" for head in heads) + "     - source")
    for index, (name, source) in enumerate(names[0]):
        values = [rows[index][2][column] for column in range(len(LEVELS)) for rows in tables]
        print("   * - " + "\n     - ".join(escaped(text) for text in (name, *values, source)))


if __name__ == "__main__":
    main()
