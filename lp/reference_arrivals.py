#!/usr/bin/env python3
# ============================================================================
# reference_arrivals.py : release 1.1's clock arrivals for the drop-in check
# ============================================================================
"""Write lp/reference_arrivals.json from release 1.1's top sign-off report.

The drop-in check of release 1.3 compares its mean clk arrivals with
release 1.1's. Release 1.1's figures are kept in the repository, so that
release 1.3 can be checked without signing release 1.1's top off again.
Release 1.4 keeps release 1.3's in spare/reference_arrivals.json, by
--release 1.3, and release 1.5 keeps release 1.4's in
metal/reference_arrivals.json, by --release 1.4, and release 1.6 keeps release
1.5's in fix/reference_arrivals.json, by --release 1.5.

    reference_arrivals.py [--release 1.3|1.4|1.5] REPORT
    reference_arrivals.py [--release 1.3|1.4|1.5] --check REPORT
"""

import json
import sys
from pathlib import Path

# Reference release: its file, and the run whose top report it holds
RELEASES = {
    "1.1": (Path("lp/reference_arrivals.json"), "r17"),
    "1.3": (Path("spare/reference_arrivals.json"), "r21"),
    "1.4": (Path("metal/reference_arrivals.json"), "r24"),
    "1.5": (Path("fix/reference_arrivals.json"), "r30"),
}


def arrivals(report_path, release, run):
    report = json.load(open(report_path))
    figures = {key: value for key, value in report["figures"].items()
               if key.startswith("clock_arrival_clk_")}
    if len(figures) != 9:
        sys.exit(f"reference_arrivals: {report_path} holds {len(figures)} clk arrivals, not 9")
    return {
        "note": f"written by lp/reference_arrivals.py from release {release}'s top sign-off report (run {run})",
        "name": report["name"],
        "verdict": report["verdict"],
        "figures": dict(sorted(figures.items())),
    }


def main(arguments):
    release = "1.1"
    if arguments[:1] == ["--release"] and len(arguments) > 1 and arguments[1] in RELEASES:
        release, arguments = arguments[1], arguments[2:]
    TARGET, run = RELEASES[release]
    check = arguments[:1] == ["--check"]
    paths = arguments[1:] if check else arguments
    if len(paths) != 1:
        sys.exit(__doc__)
    found = arrivals(paths[0], release, run)
    text = json.dumps(found, indent=1) + "\n"
    if check:
        # The level and its arrivals must agree. The verdict is the one of
        # the run that the file names, and a run with the release bars
        # gives another where rows are pending, so it is printed only.
        kept = json.loads(TARGET.read_text()) if TARGET.exists() else {}
        if any(kept.get(key) != found[key] for key in ("note", "name", "figures")):
            print(f"reference_arrivals: {TARGET} differs from {paths[0]}")
            return 1
        verdict = "" if kept.get("verdict") == found["verdict"] else \
            f" (verdict {found['verdict']} there, {kept.get('verdict')} in the run that the file names)"
        print(f"reference_arrivals: {TARGET} agrees with {paths[0]}{verdict}")
        return 0
    TARGET.write_text(text)
    print(f"reference_arrivals: wrote {TARGET}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
