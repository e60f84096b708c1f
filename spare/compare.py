#!/usr/bin/env python3
# ============================================================================
# compare.py : release 1.4's sign-off figures against release 1.3's
# ============================================================================
"""Print the main figures of two whole sign-off runs side by side.

    compare.py --label LEVEL --before build/signoff/LEVEL_lp --after build/signoff/LEVEL_spare
"""

import argparse
import json
import re
import sys

FIGURES = [
    ("setup slack, ps",         "setup_slack_ns",    1000),
    ("hold slack, ps",          "hold_slack_ns",     1000),
    ("power, mW",               "power_mw",          1),
    ("power less macros, mW",   "logic_power_mw",    1),
    ("clock skew, ps",          "clock_skew_ns",     1000),
    ("placed cells",            "placed_cells",      1),
    ("cell area, um2",          "cell_area_um2",     1),
    ("wire length, um",         "wire_length_um",    1),
    ("cells added",             "cells_added",       1),
    ("cells removed",           "cells_removed",     1),
    ("nets rerouted",           "nets_rerouted",     1),
]
DROP_RE = re.compile(r"^([\d.]+) %")


def read(run):
    report = json.load(open(f"{run}/report.json"))
    figures = dict(report["figures"])
    if "logic_power_mw" not in figures and "macro_power_mw" in figures:
        figures["logic_power_mw"] = figures["power_mw"] - figures["macro_power_mw"]
    for item in report["checks"].get("ir", {}).get("items", []):
        match = DROP_RE.match(item["text"])
        if item["name"].startswith("drop/") and match:
            figures[f"ir_{item['name'][5:]}"] = float(match.group(1))
    return report["verdict"] if "verdict" in report else "", figures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--label", required=True)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    args = parser.parse_args()
    verdict_before, before = read(args.before)
    verdict_after, after = read(args.after)
    rows = list(FIGURES) + [(f"IR drop {net}, %", f"ir_{net}", 1) for net in ("VDD", "VSS")]
    print(f"compare {args.label}: {args.before} ({verdict_before}) against {args.after} ({verdict_after})")
    missing = []
    for label, key, scale in rows:
        if key not in after:
            missing.append(key)
            continue
        old = before.get(key)
        new = after[key] * scale
        text_old = f"{old * scale:12.3f}" if old is not None else f"{'-':>12s}"
        change = f"{new - old * scale:+10.3f}" if old is not None else ""
        print(f"  {label:24s} {text_old} {new:12.3f} {change}")
    if missing:
        sys.exit(f"compare: {args.after} has no figure {', '.join(missing)}")


if __name__ == "__main__":
    main()
