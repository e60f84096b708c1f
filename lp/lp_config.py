#!/usr/bin/env python3
# ============================================================================
# lp_config.py : sign-off configurations and design files of release 1.3
# ============================================================================
"""Write release 1.3's sign-off configurations, and its design files.

Release 1.3 is judged with everything of release 1.1's configurations but
its locked limits, design files, constraints and layouts, which lead to
the release's own files and build folders. The top reads the partition's
timing views from the partition's own sign-off extraction, and counts each
partition at the power that the release's partition run measured.

    lp_config.py                           write the configurations
    lp_config.py --check                   fail if a committed one differs
    lp_config.py --design TOP.json COPY    print the top's design file
    lp_config.py --partition-design TOP.json COPY
                                           print the partition's design file
    lp_config.py --partition-power REPORT  fail unless REPORT's power_mw is
                                           the one that the top counts
"""

import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "grade"))
from grade_config import replace_lines, write_targets  # noqa: E402

RELEASE = "lp"
PARTITION = "cpr_subcarrier"
TOP = "slioch_cpr"
VIEWS = "build/lp/partition_views"

# Power of one partition on the power-virus workload, as the release's
# whole partition run measured it (power_mw in func at the typical corner).
PARTITION_MW = 20.834

# The title is replaced by replace_lines, which adds this note under it
import grade_config  # noqa: E402
grade_config.NOTE = [
    "# Written by lp/lp_config.py from release 1.1's configuration; edit that",
    "# or the generator and run make lp-config.",
]


def partition_config():
    level = PARTITION
    replaced = {
        f'include = "signoff/{level}.limits.toml"': f'include = "signoff/{level}_{RELEASE}.limits.toml"',
        f'design  = "designs/{level}.json"': f'design  = "build/lp/{level}.json"',
        f'build = "build/{level}"': f'build = "build/{level}_{RELEASE}"',
    }
    for mode in ("func", "shift", "mbist"):
        replaced[f'sdc  = ["constraints/{level}.{mode}.sdc"]'] = \
            f'sdc  = ["constraints/{level}_{RELEASE}.{mode}.sdc"]'
    title = f"# {level}_{RELEASE}.toml : sign-off configuration of the subcarrier partition, release 1.3"
    text = replace_lines(Path(f"signoff/{level}.toml"), replaced, title)
    return text + "\n".join([
        "",
        "# " + "-" * 76,
        "# Power of the logic",
        "# " + "-" * 76,
        "# Recorded beside the locked bound on the whole partition, since the SRAMs'",
        "# share is set by their view.",
        "[[goal]]",
        'figure = "logic_power_mw"',
        'value  = "power_mw - macro_power_mw"',
        "",
    ])


def top_config():
    level = TOP
    partition = PARTITION
    replaced = {
        f'include = "signoff/{level}.limits.toml"': f'include = "signoff/{level}_{RELEASE}.limits.toml"',
        'design  = "design.json"': 'design  = "build/lp/design.json"',
        f'partition_run = "build/signoff/{partition}"': f'partition_run = "build/signoff/{partition}_{RELEASE}"',
        f'synth = "build/{level}/synth.v"': f'synth = "build/{level}_{RELEASE}/synth.v"',
        f'def   = "build/{level}/final.def"': f'def   = "build/{level}_{RELEASE}/final.def"',
        f'gds   = "build/{level}/final.gds"': f'gds   = "build/{level}_{RELEASE}/final.gds"',
        f'lef    = "build/{partition}/{partition}.lef"': f'lef    = "build/{partition}_{RELEASE}/{partition}.lef"',
        f'gds    = "build/{partition}/final.gds"': f'gds    = "build/{partition}_{RELEASE}/final.gds"',
        f'lib    = {{ slow = "build/{partition}/{partition}_ss.lib", typical = "build/{partition}/{partition}_tt.lib", '
        f'fast = "build/{partition}/{partition}_ff.lib" }}':
            f'lib    = {{ slow = "{VIEWS}/{partition}_ss.lib", typical = "{VIEWS}/{partition}_tt.lib", '
            f'fast = "{VIEWS}/{partition}_ff.lib" }}',
        "# The partition is hardened once and placed eight times. The levels check":
            "# The partition is hardened once and placed eight times. Its timing views\n"
            "# come from its own sign-off extraction, as the hand-off ships them. The levels check",
        "macro_mw.cpr_subcarrier = 21.9": f"macro_mw.cpr_subcarrier = {PARTITION_MW}",
        f"# them into build/{level}/bumps.toml (11 x 3 bumps, 16 um pads, four points":
            f"# them into build/{level}_{RELEASE}/bumps.toml (11 x 3 bumps, 16 um pads, four points",
    }
    for mode in ("func", "shift", "mbist"):
        replaced[f'sdc  = ["constraints/{level}.{mode}.sdc"]'] = \
            f'sdc  = ["constraints/{level}_{RELEASE}.{mode}.sdc"]'
    title = f"# {level}_{RELEASE}.toml : sign-off configuration of the top level, release 1.3"
    return replace_lines(Path(f"signoff/{level}.toml"), replaced, title)


def lead_design(design, sdc, copy=None):
    """The design file with the release's constraints, and its bench's case
    data read from COPY where release 1.1's copy named its own."""
    design["flow"]["sdc"] = [sdc]
    if copy:
        design["bench"]["plusargs"] = [args.replace("build/eco/src/", f"{copy}/")
                                       for args in design["bench"]["plusargs"]]
    return design


def partition_design(top_design_path, copy):
    """The partition's design file: its RTL from the copy, the rest of the
    copy's RTL and its bench, with the top's bench runs, as the bench."""
    base = json.load(open(f"designs/{PARTITION}.json"))
    top = json.load(open(top_design_path))
    own = [f"{copy}/{path}" for path in base["files"]]
    missing = [path for path in own if path not in top["files"]]
    if missing:
        sys.exit(f"lp_config: partition files not in the top's list: {missing}")
    base["files"] = own
    base["bench"]["files"] = [path for path in top["files"] if path not in own] + top["bench"]["files"]
    base["bench"]["inc"] = top["bench"].get("inc", [])
    base["bench"]["data"] = top["bench"].get("data", [])
    base["bench"]["plusargs"] = top["bench"]["plusargs"]
    if base.get("model"):
        base["model"] = top["model"]
    return lead_design(base, f"constraints/{PARTITION}_{RELEASE}.func.sdc")


TARGETS = {
    Path(f"signoff/{PARTITION}_{RELEASE}.toml"): partition_config,
    Path(f"signoff/{TOP}_{RELEASE}.toml"): top_config,
}


def main(arguments):
    if arguments[:1] == ["--design"] and len(arguments) == 3:
        design = json.load(open(arguments[1]))
        print(json.dumps(lead_design(design, f"constraints/{TOP}_{RELEASE}.func.sdc", arguments[2]), indent=2))
        return 0
    if arguments[:1] == ["--partition-design"] and len(arguments) == 3:
        print(json.dumps(partition_design(arguments[1], arguments[2]), indent=2))
        return 0
    if arguments[:1] == ["--partition-power"] and len(arguments) == 2:
        report = json.load(open(arguments[1]))
        measured = report["figures"]["power_mw"]
        if round(measured, 2) != round(PARTITION_MW, 2):
            print(f"lp_config: the partition run measured {measured:.2f} mW, the top counts "
                  f"{PARTITION_MW:.2f} mW; set PARTITION_MW and run make lp-config")
            return 1
        print(f"lp_config: the top counts the partition at its run's {measured:.2f} mW")
        return 0
    check = arguments == ["--check"]
    if arguments and not check:
        sys.exit(__doc__)
    return write_targets(TARGETS, check, "lp_config", "lp/lp_config.py")

if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
