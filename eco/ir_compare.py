# ============================================================================
# ir_compare.py : worst drop before and after the ECO
# ============================================================================
"""Compare the static drop of two whole sign-off runs of the top.

For each rail, the worst drop over the whole top and over the center region
(the DEF's region 'center') from each run's node voltages, with the power
of the run's workload.

    ir_compare.py --before RUN --after RUN --def FINAL.def --report OUT.txt
"""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

RAILS = ("VDD", "VSS")
VOLTS = 0.7


def center_region(def_path):
    units = None
    with open(def_path) as stream:
        for line in stream:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*- center \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
            if match:
                if units is None:
                    sys.exit(f"ir_compare: no UNITS line ahead of the regions in {def_path}")
                return [int(value) / units for value in match.groups()]
    sys.exit(f"ir_compare: no region 'center' in {def_path}")


def worst_drop(run, rail, box):
    path = Path(run) / "ir" / f"{rail}.voltage.csv"
    if not path.exists():
        sys.exit(f"ir_compare: {path} does not exist")
    whole = (0.0, "")
    center = (0.0, "")
    with open(path) as stream:
        for row in csv.DictReader(stream):
            volts = float(row["Voltage"])
            drop = VOLTS - volts if rail == "VDD" else volts
            x, y = float(row["X location"]), float(row["Y location"])
            where = f"{row['Instance']} ({x:.1f}, {y:.1f})"
            if drop > whole[0]:
                whole = (drop, where)
            if box[0] <= x <= box[2] and box[1] <= y <= box[3] and drop > center[0]:
                center = (drop, where)
    if not whole[1]:
        sys.exit(f"ir_compare: {path} holds no node")
    return whole, center


def power_mw(run):
    report = json.load(open(Path(run) / "report.json"))
    for item in report["checks"]["power"]["items"]:
        match = re.match(r"([\d.]+) mW", item["text"])
        if item["name"] == "total" and match:
            return float(match.group(1))
    sys.exit(f"ir_compare: {run}/report.json gives no total power")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    box = center_region(arguments.def_path)
    lines = ["# ir_compare.txt : written by eco/ir_compare.py",
             f"# before {arguments.before}, after {arguments.after}",
             f"# center region x {box[0]:.3f} to {box[2]:.3f} um, y {box[1]:.3f} to {box[3]:.3f} um",
             f"power  before {power_mw(arguments.before):8.1f} mW  after {power_mw(arguments.after):8.1f} mW"]
    for rail in RAILS:
        before = worst_drop(arguments.before, rail, box)
        after = worst_drop(arguments.after, rail, box)
        for index, area in enumerate(("top", "center")):
            (drop_before, where_before), (drop_after, where_after) = before[index], after[index]
            lines.append(f"{rail} {area:6s} before {100 * drop_before / VOLTS:6.3f} %  after "
                         f"{100 * drop_after / VOLTS:6.3f} %  at {where_after}")
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
