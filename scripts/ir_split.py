#!/usr/bin/env python3
"""Static IR drop of each level against its share of the 3% budget, from sign-off's reports."""

import json
import sys

SHARES = {"zls_part": 0.5, "zls_top": 2.5}
TOTAL = 3.0


def drop_of(path, level):
    try:
        with open(path) as report_file:
            report = json.load(report_file)
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL ir_split: cannot read {level} report {path}: {error}")
    if report.get("name") != level:
        sys.exit(f"FAIL ir_split: {path} is the report of {report.get('name')}, not {level}")
    figures = report.get("figures", {})
    if "ir_drop_pct" not in figures:
        sys.exit(f"FAIL ir_split: {path} has no ir_drop_pct figure")
    return float(figures["ir_drop_pct"])


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: ir_split.py PARTITION_REPORT TOP_REPORT")
    drops = {
        "zls_part": drop_of(sys.argv[1], "zls_part"),
        "zls_top": drop_of(sys.argv[2], "zls_top"),
    }
    failed = False
    for level, share in SHARES.items():
        verdict = "PASS" if drops[level] <= share else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} {level} IR drop {drops[level]:.2f}% against its share of {share}%")
    total = sum(drops.values())
    verdict = "PASS" if total <= TOTAL else "FAIL"
    failed |= verdict == "FAIL"
    print(f"{verdict} both levels together {total:.2f}% against {TOTAL}%")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
