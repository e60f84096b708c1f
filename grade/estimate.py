# ============================================================================
# estimate.py : failing endpoints of a layout at the grade's period, by cause
# ============================================================================
"""Sort the failing endpoints that grade/estimate.tcl wrote by unit and cause.

    estimate.py --paths FILE.json [--paths ...] --report FILE.txt

Each endpoint's worst path gets one cause, the first that holds:
  clock arrival  the capture clock reaches its register so much earlier than
                 the launch clock that the path would meet setup with the
                 two arrivals equal
  wire           the wire delay on the data path alone exceeds the miss, and
                 is at least a quarter of the data path
  logic depth    more than DEPTH_LIMIT cells on the data path, so that the
                 miss is over 4 ps a cell at the grade's period
  cell choice    a path of ordinary depth and wire that misses by less than
                 what SLVT or a larger drive takes off its cells
The unit is the register's place in the hierarchy: the partition's unit
(u_angle_array, u_deskew, ...) or the top's (u_estimator, u_regfile, ...);
an output port counts as "port".
"""

import argparse
import collections
import json
import sys

DEPTH_LIMIT = 14
PS = 1e12


def unit_of(endpoint):
    if "/" not in endpoint:
        return "port"
    name = endpoint.rsplit("/", 1)[0]
    parts = name.split(".")
    if parts[0].startswith("u_sc") and "/" in name:
        return "partition." + name.split("/", 1)[1].split(".")[0]
    if parts[0].startswith("u_sc") and len(parts) > 1:
        return "partition." + parts[1]
    return parts[0] if parts[0].startswith("u_") else "top"


def path_figures(check):
    source = check.get("source_path") or []
    launch = check["source_clock_path"][-1]["arrival"] if check.get("source_clock_path") else 0.0
    capture = check["target_clock_path"][-1]["arrival"] if check.get("target_clock_path") else 0.0
    cells = wire = cell_delay = 0.0
    depth = 0
    slvt = 0
    previous = None
    for point in source:
        is_output = "capacitance" in point and point.get("instance")
        if previous is not None:
            step = point["arrival"] - previous["arrival"]
            if is_output:
                cell_delay += step
            else:
                wire += step
        if is_output:
            depth += 1
            if point.get("cell", "").endswith("_SL"):
                slvt += 1
        previous = point
    # The launching register's clock-to-output counts as a cell, not depth.
    depth = max(depth - 1, 0)
    return {
        "slack": check["slack"] * PS,
        # Late launch less early capture, with the pessimism of their common
        # branch given back as the timer does
        "skew": (launch - capture - (check.get("crpr") or 0.0)) * PS,
        "wire": wire * PS,
        "cells": cell_delay * PS,
        "depth": depth,
        "slvt": slvt,
    }


def cause_of(figures):
    miss = -figures["slack"]
    data = figures["wire"] + figures["cells"]
    if figures["skew"] >= miss:
        return "clock arrival"
    if figures["wire"] >= miss and data > 0 and figures["wire"] >= 0.25 * data:
        return "wire"
    if figures["depth"] > DEPTH_LIMIT:
        return "logic depth"
    return "cell choice"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--paths", action="append", required=True, metavar="LABEL=FILE")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []
    for item in args.paths:
        label, _, path = item.partition("=")
        try:
            text = open(path).read()
            # The timer prints its warnings into the same stream, ahead of the report.
            start = text.find('{"checks"')
            if start < 0:
                raise ValueError("no report of checks")
            checks = json.loads(text[start:])["checks"]
        except (OSError, ValueError, KeyError) as error:
            sys.exit(f"estimate: can't read {path}: {error}")
        table = collections.defaultdict(list)
        for check in checks:
            if check.get("type") != "check" or "slack" not in check:
                sys.exit(f"estimate: {path} holds an entry without a slack")
            figures = path_figures(check)
            table[(unit_of(check["endpoint"]), cause_of(figures))].append((figures, check["endpoint"]))
        lines.append(f"{label}: {len(checks)} endpoints miss setup")
        lines.append(f"  {'unit':28s} {'cause':14s} {'count':>6s} {'worst ps':>9s} {'depth':>6s} "
                     f"{'wire ps':>8s} {'skew ps':>8s} {'SLVT':>5s}  worst endpoint")
        for (unit, cause), rows in sorted(table.items(), key=lambda item: min(r[0]["slack"] for r in item[1])):
            worst, endpoint = min(rows, key=lambda row: row[0]["slack"])
            lines.append(f"  {unit:28s} {cause:14s} {len(rows):6d} {worst['slack']:9.1f} {worst['depth']:6d} "
                         f"{worst['wire']:8.1f} {worst['skew']:8.1f} {worst['slvt']:5d}  {endpoint}")
        causes = collections.Counter()
        for (unit, cause), rows in table.items():
            causes[cause] += len(rows)
        lines.append("  by cause: " + ", ".join(f"{cause} {count}" for cause, count in causes.most_common()))
        lines.append("")
    open(args.report, "w").write("\n".join(lines))
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
