#!/usr/bin/env python3
# ============================================================================
# islands.py : places of the spare-cell islands on a routed layout
# ============================================================================
"""Choose the places of the spare-cell islands of one level.

Islands go first where the control units' registers lie, until each of
them is within the control distance less a margin, then where any
register is still farther than the level's grid distance (at most the
other distance) less the margin, then
into the top's channels beside each partition's distance and phase pins,
and last among the control registers farthest from any island, until the
level has its count. Distances are Manhattan, from a register's centre to
the island's target; the margin leaves room for legalization and for the
island's own extent.

    islands.py --def FINAL.def --level LEVEL --lef LEF ... --units spare/units.toml \
        --tcl ISLANDS.tcl --json ISLANDS.json [--partition-lef LEF]
"""

import argparse
import fnmatch
import json
import re
import sys
import tomllib

import numpy

MARGIN_UM = 4.0
REGISTER_MASTERS = ("SDF", "DFF")

COMPONENT_RE = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
REGION_RE = re.compile(r"^\s*-\s+(\S+)\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\d+)\s+(\d+)\s*\)")


# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = 1000
    components, regions = [], {}
    section = None
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith(("COMPONENTS", "REGIONS")):
            section = line.split()[0]
        elif line.startswith("END "):
            section = None
        elif section == "COMPONENTS":
            match = COMPONENT_RE.match(line)
            if match:
                name, master, _, x, y, orient = match.groups()
                components.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
        elif section == "REGIONS":
            match = REGION_RE.match(line)
            if match:
                regions[match.group(1)] = tuple(int(value) / units for value in match.groups()[1:])
    return components, regions


def pin_span(lef_path, patterns):
    """Lowest and highest y of the named pins in a block's abstract."""
    text = open(lef_path).read()
    heights = []
    for name, body in re.findall(r"PIN (\S+)(.*?)END \1", text, re.S):
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            for rect in re.findall(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", body):
                heights.append((float(rect[1]) + float(rect[3])) / 2)
    if not heights:
        sys.exit(f"islands: no pin {patterns} in {lef_path}")
    return min(heights), max(heights)


# ----------------------------------------------------------------------------
# Registers by unit
# ----------------------------------------------------------------------------
def registers(components, sizes, unit_table):
    found = []
    for name, master, x, y, _ in components:
        if not master.startswith(REGISTER_MASTERS):
            continue
        width, height = sizes[master]
        unit = next((entry for entry in unit_table
                     if any(fnmatch.fnmatchcase(name, pattern) for pattern in entry["patterns"])), None)
        if unit is None:
            sys.exit(f"islands: register {name} belongs to no unit")
        found.append({"name": name, "x": x + width / 2, "y": y + height / 2,
                      "unit": unit["name"], "control": unit["control"]})
    return found


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def nearest(point, islands):
    return min((distance(point, (island["x"], island["y"])) for island in islands), default=float("inf"))


# ----------------------------------------------------------------------------
# Choice of places
# ----------------------------------------------------------------------------
def cover(islands, targets, candidates, radius, reason):
    """Greedy cover: the candidate that brings the most uncovered targets
    within radius, ties to the lowest y, then x."""
    points = numpy.array([(t["x"], t["y"]) for t in targets])
    places = numpy.array(candidates)
    units = [t["unit"] for t in targets]
    while True:
        reach = numpy.array([nearest(tuple(point), islands) for point in points]) if islands else \
            numpy.full(len(points), numpy.inf)
        open_mask = reach > radius
        if not open_mask.any():
            return
        open_points = points[open_mask]
        span = numpy.abs(places[:, None, :] - open_points[None, :, :]).sum(axis=2) <= radius
        counts = span.sum(axis=1)
        order = numpy.lexsort((places[:, 0], places[:, 1], -counts))
        best = order[0]
        if counts[best] == 0:
            sys.exit(f"islands: no candidate covers the register at {open_points[0]}")
        covered = [unit for unit, inside in zip([u for u, o in zip(units, open_mask) if o], span[best]) if inside]
        unit = max(sorted(set(covered)), key=covered.count)
        islands.append({"x": round(float(places[best][0]), 3), "y": round(float(places[best][1]), 3),
                        "unit": unit, "reason": reason})


def lattice(targets, pitch=1.0):
    """Candidate places on a lattice over the targets' bounding box."""
    xs = [t["x"] for t in targets]
    ys = [t["y"] for t in targets]
    return [(x, y) for x in numpy.arange(min(xs), max(xs) + pitch, pitch)
            for y in numpy.arange(min(ys), max(ys) + pitch, pitch)]


def spread(islands, candidates, count, reason):
    """Adds islands at the candidates farthest from any island."""
    while len(islands) < count:
        best = max(candidates, key=lambda c: (nearest((c["x"], c["y"]), islands), -c["y"], -c["x"]))
        islands.append({"x": round(best["x"], 3), "y": round(best["y"], 3), "unit": best["unit"], "reason": reason})


def channel_islands(components, regions, sizes, partition, partition_lef):
    """One island in each channel beside a partition's pin edge, at the
    middle of its distance and phase pins."""
    low, high = pin_span(partition_lef, ["dist*", "phase*"])
    blocks = sorted((x, y, orient) for name, master, x, y, orient in components if master == partition)
    width = sizes[partition][0]
    edges = sorted([(x, x + width) for x, _, _ in blocks] + [(box[0], box[2]) for box in regions.values()])
    found = []
    for x, y, orient in blocks:
        east = orient in ("N", "R0", "FS", "MX")
        if east:
            right = min(left for left, _ in edges if left >= x + width - 1e-3)
            channel_x = (x + width + right) / 2
        else:
            left = max(right for _, right in edges if right <= x + 1e-3)
            channel_x = (left + x) / 2
        found.append({"x": round(channel_x, 3), "y": round(y + (low + high) / 2, 3),
                      "unit": "channel", "reason": "channel"})
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--units", required=True)
    parser.add_argument("--partition", default="cpr_subcarrier")
    parser.add_argument("--partition-lef")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    table = tomllib.load(open(args.units, "rb"))
    level = table[args.level]
    limits = table["distance"]
    sizes = read_sizes(args.lef + ([args.partition_lef] if args.partition_lef else []))
    components, regions = read_def(args.def_path)
    found = registers(components, sizes, level["unit"])
    control = [r for r in found if r["control"]]

    islands = []
    for unit in [entry["name"] for entry in level["unit"] if entry["control"]]:
        members = [r for r in control if r["unit"] == unit]
        cover(islands, members, lattice(members), limits["control_um"] - MARGIN_UM, "control")
    cover(islands, found, lattice(found), level.get("grid_um", limits["other_um"]) - MARGIN_UM, "grid")
    if args.partition_lef:
        islands.extend(channel_islands(components, regions, sizes, args.partition, args.partition_lef))
    spread(islands, control, level["islands"], "spread")

    for index, island in enumerate(islands):
        island["name"] = f"island{index:02d}"
        island["region"] = next((name for name, box in regions.items()
                                 if box[0] <= island["x"] <= box[2] and box[1] <= island["y"] <= box[3]), "")

    summary = {}
    for unit in [entry["name"] for entry in level["unit"]]:
        members = [r for r in found if r["unit"] == unit]
        if members:
            summary[unit] = {"registers": len(members), "control": members[0]["control"],
                             "islands": sum(i["unit"] == unit for i in islands),
                             "farthest_um": round(max(nearest((r["x"], r["y"]), islands) for r in members), 2)}
    json.dump({"level": args.level, "islands": islands, "units": summary}, open(args.json, "w"), indent=1)

    with open(args.tcl, "w") as stream:
        stream.write(f"# {args.tcl.split('/')[-1]} : written by spare/islands.py from {args.def_path}\n")
        stream.write("set spare_islands {\n")
        for island in islands:
            stream.write(f"  {{{island['name']} {island['x']} {island['y']} {{{island['unit']}}} {{{island['region']}}}}}\n")
        stream.write("}\n")

    for island in islands:
        print(f"islands: {island['name']} {island['reason']:8s} {island['x']:8.2f} {island['y']:7.2f}  {island['unit']}"
              + (f"  (region {island['region']})" if island["region"] else ""))
    for unit, figures in summary.items():
        print(f"islands: unit {unit}: {figures['registers']} registers, farthest {figures['farthest_um']} um")
    print(f"islands: {len(islands)} islands for {args.level}")


if __name__ == "__main__":
    main()
