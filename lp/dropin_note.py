#!/usr/bin/env python3
# ============================================================================
# dropin_note.py : hand-off note of release 1.3's drop-in check
# ============================================================================
"""Write the hand-off's note on the drop-in check: whether release 1.3 drops
in for release 1.1's clock tree, with the three arrivals, and every item of
the check as it ran.

    dropin_note.py --report build/lp/dropin.txt --out build/lp/dropin.rst
"""

import argparse
import re
import sys

ARRIVAL = re.compile(r"^(PASS|FAIL|LISTED): clk arrival (SS|TT|FF): reference ([\d.]+) ps, new ([\d.]+) ps, "
                     r"difference ([+-][\d.]+) ps(?:.*, listed under (\S+))?")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = open(args.report).read().splitlines()
    if not any(line.startswith("dropin: PASS") for line in lines):
        sys.exit(f"dropin_note: {args.report} does not pass (make lp-dropin)")
    items = [line for line in lines if line.startswith(("PASS:", "FAIL:", "LISTED:"))]
    arrivals = [ARRIVAL.match(line) for line in items if line.split(": ")[1].startswith("clk arrival ")]
    if len(arrivals) != 3 or not all(arrivals) or any(match.group(1) == "FAIL" for match in arrivals):
        sys.exit(f"dropin_note: {args.report} does not hold the three clk arrival items, each passed or listed")
    others = [line for line in items if not line.split(": ")[1].startswith("clk arrival ")]
    if not others or any(not line.startswith("PASS") for line in others):
        sys.exit(f"dropin_note: {args.report} has a failing outline, pin, place or bump item")

    missed = [match for match in arrivals if match.group(1) == "LISTED"]
    text = ["Release 1.3 drop-in for release 1.1", "=" * 35, ""]
    text.append("Release 1.3 drops in for release 1.1 in outline, pins and their layers, "
                "partition and SRAM places and bumps (every such item below passes).")
    if missed:
        text.append("It is not a drop-in for the clock tree. The mean clk arrival at the top's "
                    "registers differs from release 1.1's by more than the 5 ps allowed, so the "
                    "chip's tree must be balanced to release 1.3's figures. The miss is an open item "
                    f"of the release's sign-off ({missed[0].group(6)}):")
    else:
        text.append("It is a drop-in for the clock tree too: the mean clk arrival at the top's "
                    "registers lies within 5 ps of release 1.1's at every corner.")
    text += ["", "====== =========== =========== ==========",
             "Corner Release 1.1 Release 1.3 Difference",
             "====== =========== =========== =========="]
    for match in arrivals:
        text.append(f"{match.group(2):<6} {match.group(3) + ' ps':<11} {match.group(4) + ' ps':<11} "
                    f"{match.group(5)} ps")
    text += ["====== =========== =========== ==========", "", "The check's items:", ""]
    text += [f"    {line}" for line in items]
    with open(args.out, "w") as out:
        out.write("\n".join(text) + "\n")
    print(f"dropin_note: {args.out}, clock tree {'not ' if missed else ''}a drop-in")


if __name__ == "__main__":
    main()
