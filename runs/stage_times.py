#!/usr/bin/env python3
"""Wall time of each flow stage of a build at both levels, as an RST list-table, from the Elapsed time line
that ORFS writes at the end of each step's log (flow/logs/asap7/LEVEL/base/*.log).

usage: stage_times.py BUILD
"""
import re
import sys
from pathlib import Path

LEVELS = ("zls_part", "zls_top")
STAGES = [
    ("synthesis", r"1_.*"),
    ("floorplan and power grid", r"2_.*"),
    ("placement", r"3_.*"),
    ("clock tree", r"4_.*"),
    ("global route", r"5_1_.*"),
    ("detailed route", r"5_2_.*"),
    ("fill, final report and GDS", r"5_3_.*|6_.*"),
]
ELAPSED = re.compile(r"^Elapsed time: (?:(\d+):)?(\d+):(\d+(?:\.\d+)?)\[h:\]min:sec\.")


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


def elapsed(log):
    seconds = None
    for line in log.read_text(errors="replace").splitlines():
        match = ELAPSED.match(line)
        if match:
            hours, minutes, rest = match.groups()
            seconds = 3600 * int(hours or 0) + 60 * int(minutes) + float(rest)
    if seconds is None:
        fail(f"{log}: no Elapsed time line")
    return seconds


def text(seconds):
    whole = round(seconds)
    return f"{whole // 60}:{whole % 60:02d}"


def main():
    if len(sys.argv) != 2:
        fail("usage: stage_times.py BUILD")
    build = Path(sys.argv[1])
    columns = {}
    for level in LEVELS:
        folder = build / "flow/logs/asap7" / level / "base"
        # a running step writes NAME.tmp.log
        logs = sorted(log for log in folder.glob("[1-6]_*.log") if not log.name.endswith(".tmp.log"))
        if not logs:
            fail(f"{folder}: no stage log")
        times = {}
        for name, pattern in STAGES:
            found = [log for log in logs if re.fullmatch(pattern, log.stem)]
            if not found:
                fail(f"{folder}: no log of the stage {name}")
            times[name] = text(sum(elapsed(log) for log in found))
        columns[level] = times
    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - stage\n" + "".join(f"     - {level}\n" for level in LEVELS).rstrip("\n"))
    for name, _ in STAGES:
        print(f"   * - {name}\n" + "\n".join(f"     - {columns[level][name]}" for level in LEVELS))


if __name__ == "__main__":
    main()
