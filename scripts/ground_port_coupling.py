#!/usr/bin/env python3
"""Write a partition's SPEF for reading into a flat design, with the coupling at its port nodes grounded.

Usage: ground_port_coupling.py IN.spef OUT.spef

OpenSTA reads a partition's SPEF into a flat design with read_spef -path, and there it drops every coupling
capacitor whose node is one of the partition's ports: the port node belongs to the net outside, so the
capacitor is not counted on the net inside (run port_timing_trace_2). Ground capacitors on the same node are
kept. Each such coupling capacitor is written here as a ground capacitor on the port node, which is what
OpenSTA's default reduction makes of coupling elsewhere. Other lines are copied unchanged.
"""
import sys


def main():
    if len(sys.argv) != 3:
        print("FAIL usage: ground_port_coupling.py IN.spef OUT.spef")
        return 1
    source, target = sys.argv[1:]
    nets = 0
    ports_seen = 0
    grounded = 0
    total = 0.0
    ports = set()
    section = None
    with open(source) as spef, open(target, "w") as out:
        for line in spef:
            fields = line.split()
            if line.startswith("*D_NET"):
                nets += 1
                ports = set()
                section = None
            elif line.startswith(("*CONN", "*CAP", "*RES", "*END")):
                section = fields[0]
            elif section == "*CONN" and len(fields) >= 2 and fields[0] == "*P":
                ports.add(fields[1])
                ports_seen += 1
            elif section == "*CAP" and len(fields) == 4 and ports & {fields[1], fields[2]}:
                node = fields[1] if fields[1] in ports else fields[2]
                line = f"{fields[0]} {node} {fields[3]}\n"
                grounded += 1
                total += float(fields[3])
            out.write(line)
    if nets == 0 or ports_seen == 0:
        print(f"FAIL {source}: {nets} nets, {ports_seen} port connections")
        return 1
    print(f"ground_port_coupling: {nets} nets, {grounded} coupling capacitors on port nodes grounded "
          f"({total:.6g} in the SPEF's unit)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
