#!/usr/bin/env python3
# ============================================================================
# spare_size.py : design cells and spares of a level, apart
# ============================================================================
"""Count a final layout's cells and area, with the spares apart.

Spares (spareNN_*) are no function and stay out of the design's count, its
area and its utilization; the kept tie pairs of the revision fields are
design cells. Taps and fillers count in neither. Utilization is the cell
and macro area over the core area less the hardened partitions.

    spare_size.py --def FINAL.def --lef LEF ... [--start START.def]
"""

import argparse
import re
import sys

COMPONENT_RE = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
SPARE_RE = re.compile(r"^spare\d+_")


def read_sizes(paths):
    sizes, kinds = {}, {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["CLASS"] and macro:
                kinds[macro] = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = float(words[1]) * float(words[3])
    return sizes, kinds


def count(def_path, sizes, kinds):
    figures = {"design": 0, "design_um2": 0.0, "spare": 0, "spare_um2": 0.0, "macro_um2": 0.0, "blocks_um2": 0.0}
    core = None
    units = 1000
    inside = False
    for line in open(def_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            core = (numbers[2] - numbers[0]) * (numbers[3] - numbers[1]) / units ** 2
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = COMPONENT_RE.match(line)
            if not match:
                continue
            name, master = match.group(1).replace("\\", ""), match.group(2)
            if master not in sizes:
                sys.exit(f"spare_size: no LEF size for {master}")
            if master.startswith(PHYSICAL):
                continue
            if kinds.get(master) == "BLOCK":
                key = "blocks_um2" if master.startswith("cpr_") else "macro_um2"
                figures[key] += sizes[master]
            elif SPARE_RE.match(name):
                figures["spare"] += 1
                figures["spare_um2"] += sizes[master]
            else:
                figures["design"] += 1
                figures["design_um2"] += sizes[master]
    figures["core_um2"] = core
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--start")
    parser.add_argument("--label", required=True)
    args = parser.parse_args()

    sizes, kinds = read_sizes(args.lef)
    rows = [("release 1.3", count(args.start, sizes, kinds))] if args.start else []
    rows.append(("release 1.4", count(args.def_path, sizes, kinds)))
    print(f"size {args.label}:")
    print(f"  {'layout':12s} {'cells':>8s} {'area um2':>10s} {'spares':>7s} {'area um2':>9s} "
          f"{'utilization':>12s} {'with spares':>12s}")
    for label, figures in rows:
        free = figures["core_um2"] - figures["blocks_um2"]
        used = figures["design_um2"] + figures["macro_um2"]
        print(f"  {label:12s} {figures['design']:8d} {figures['design_um2']:10.1f} {figures['spare']:7d} "
              f"{figures['spare_um2']:9.1f} {100 * used / free:11.2f}% {100 * (used + figures['spare_um2']) / free:11.2f}%")


if __name__ == "__main__":
    main()
