#!/usr/bin/env python3
# ============================================================================
# slvt_share.py : SLVT share of placed instances per level
# ============================================================================

import argparse
import os
import re
import sys

LIMIT_PCT = 32.0
PARTITION_COPIES = 8

SLVT = re.compile(r"_ASAP7_75t_SL$")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(S?L|R)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def pick_layout(folder):
    for stage in ("final", "detail_place"):
        path = os.path.join(folder, stage + ".def")
        if os.path.exists(path):
            return path
    return None


def count_cells(path):
    """Logic cells and SLVT cells of a DEF's COMPONENTS. Taps, fillers and
    decaps carry no logic and count in neither, and macros stand apart."""
    counts = {"cells": 0, "slvt": 0, "physical": 0, "macros": 0}
    inside = False
    declared = None
    seen = 0
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS"):
                inside = True
                declared = int(stripped.split()[1])
                continue
            if stripped.startswith("END COMPONENTS"):
                break
            if not inside or not stripped.startswith("-"):
                continue
            fields = stripped.split()
            cell = fields[2]
            seen += 1
            if not STANDARD_CELL.search(cell):
                counts["macros"] += 1
            elif PHYSICAL_ONLY.match(cell):
                counts["physical"] += 1
            else:
                counts["cells"] += 1
                if SLVT.search(cell):
                    counts["slvt"] += 1
    if declared is None or seen != declared:
        raise ValueError("%s: %s components read, %s declared" % (path, seen, declared))
    return counts


def share(slvt, cells):
    return 100.0 * slvt / cells if cells else float("nan")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", default="cpr_subcarrier")
    parser.add_argument("--top", default="slioch_cpr")
    parser.add_argument("--build", dest="folders", action="append", default=[],
                        help="LEVEL=FOLDER in place of build/LEVEL")
    parser.add_argument("--def", dest="layouts", action="append", default=[],
                        help="LEVEL=FILE in place of the level's own layout")
    arguments = parser.parse_args()

    folders = {level: os.path.join("build", level) for level in (arguments.partition, arguments.top)}
    for item in arguments.folders:
        level, path = item.split("=", 1)
        folders[level] = path
    layouts = {level: pick_layout(folder) for level, folder in folders.items()}
    for item in arguments.layouts:
        level, path = item.split("=", 1)
        layouts[level] = path

    failures = 0
    counts = {}
    for level, path in layouts.items():
        if path is None or not os.path.exists(path):
            print("slvt: %-16s no placed layout" % level)
            failures += 1
            continue
        try:
            counts[level] = count_cells(path)
        except (ValueError, IndexError) as error:
            print("slvt: %-16s unreadable: %s" % (level, error))
            failures += 1
            continue
        found = counts[level]
        if found["cells"] == 0:
            print("slvt: %-16s no logic cells in %s" % (level, path))
            failures += 1
            continue
        percent = share(found["slvt"], found["cells"])
        verdict = "ok" if percent <= LIMIT_PCT else "FAIL"
        if verdict != "ok":
            failures += 1
        print("slvt: %-16s %7d of %7d cells, %5.1f%% (limit %.0f%%): %s  [%s; %d taps and fillers, %d macros left out]"
              % (level, found["slvt"], found["cells"], percent, LIMIT_PCT, verdict, path,
                 found["physical"], found["macros"]))

    if len(counts) == 2:
        partition, top = counts[arguments.partition], counts[arguments.top]
        cells = PARTITION_COPIES * partition["cells"] + top["cells"]
        slvt = PARTITION_COPIES * partition["slvt"] + top["slvt"]
        percent = share(slvt, cells)
        verdict = "ok" if percent <= LIMIT_PCT else "FAIL"
        if verdict != "ok":
            failures += 1
        print("slvt: %-16s %7d of %7d cells, %5.1f%% (limit %.0f%%): %s  [%d x partition + top]"
              % ("hierarchy", slvt, cells, percent, LIMIT_PCT, verdict, PARTITION_COPIES))

    print("CHECK %s slvt share" % ("PASS" if failures == 0 else "FAIL"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
