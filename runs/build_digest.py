#!/usr/bin/env python3
"""MD5 sums of each stage's results of a build, for comparing two builds stage by stage.

usage: runs/build_digest.py BUILD [BUILD ...]

BUILD is a build folder (the target of build/). With one build it prints one sum a file; with several it
prints a column for each and marks the rows where they differ. A GDS is summed with the times of its library and
structure records set to zero, and a SPEF without its *DATE line, since both carry the time they were written.
"""

import hashlib
import os
import struct
import sys

STAGES = [
    "1_2_yosys.v", "1_synth.odb", "2_1_floorplan.odb", "2_2_floorplan_macro.odb", "2_3_floorplan_tapcell.odb",
    "2_4_floorplan_pdn.odb", "3_1_place_gp_skip_io.odb", "3_2_place_iop.odb", "3_3_place_gp.odb",
    "3_4_place_resized.odb", "3_5_place_dp.odb", "4_1_cts.odb", "5_1_grt.odb", "5_2_route.odb",
    "5_3_fillcell.odb", "6_1_fill.odb", "6_final.odb", "6_final.def", "6_final.spef", "6_final.v", "6_final.gds",
]
LEVEL_FILES = {
    "zls_part": [("base", name) for name in STAGES]
    + [("base", "views/zls_part_slow.lib"), ("base", "views/zls_part_fast.lib"), ("base", "views/zls_part_typical.lib"),
       ("base", "views/zls_part.lef"), ("eco", "swaps.tsv"), ("eco", "6_final.odb"), ("eco", "6_final.def"),
       ("eco", "6_final.gds")],
    "zls_top": [("base", name) for name in STAGES]
    + [("eco", "6_final.odb"), ("eco", "6_final.def"), ("eco", "6_final.spef"), ("eco", "6_final.gds")],
}

# GDS record types whose data begin with modification and access times (12 two-byte words)
TIMED_RECORDS = {0x0102, 0x0502}


def gds_digest(path):
    digest = hashlib.md5()
    with open(path, "rb") as stream:
        data = stream.read()
    position = 0
    while position + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4:
            raise SystemExit(f"FAIL build_digest: bad GDS record at byte {position} of {path}")
        record = data[position:position + length]
        if kind in TIMED_RECORDS:
            record = record[:4] + bytes(24) + record[28:]
        digest.update(record)
        position += length
    digest.update(data[position:])
    return digest.hexdigest()


def spef_digest(path):
    digest = hashlib.md5()
    with open(path, "rb") as stream:
        for line in stream:
            if not line.startswith(b"*DATE "):
                digest.update(line)
    return digest.hexdigest()


def file_digest(path):
    if path.endswith(".gds"):
        return gds_digest(path)
    if path.endswith(".spef"):
        return spef_digest(path)
    digest = hashlib.md5()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    builds = sys.argv[1:]
    if not builds:
        raise SystemExit(__doc__)
    for build in builds:
        if not os.path.isdir(os.path.join(build, "flow", "results", "asap7")):
            raise SystemExit(f"FAIL build_digest: {build} holds no flow results")
    for level, files in LEVEL_FILES.items():
        for variant, name in files:
            sums = []
            for build in builds:
                path = os.path.join(build, "flow", "results", "asap7", level, variant, name)
                sums.append(file_digest(path) if os.path.isfile(path) else "missing")
            if len(builds) == 1:
                mark = ""
            elif "missing" in sums:
                mark = "missing"
            else:
                mark = "same" if len(set(sums)) == 1 else "DIFFERS"
            print(f"{level}\t{variant}/{name}\t" + "\t".join(sums) + (f"\t{mark}" if mark else ""))


if __name__ == "__main__":
    main()
