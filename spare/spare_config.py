#!/usr/bin/env python3
# ============================================================================
# spare_config.py : sign-off configurations and design files of release 1.4
# ============================================================================
"""Write release 1.4's sign-off configurations, and its design files.

Release 1.4 is judged with everything of release 1.3's configurations but
its locked limits, design files and layouts, and a [frozen] table against
release 1.3's final DEF with the change order's goals (spare/frozen.toml).
Its constraints stay release 1.3's.

    spare_config.py                           write the configurations
    spare_config.py --check                   fail if a committed one differs
    spare_config.py --design TOP.json COPY    print the top's design file
    spare_config.py --partition-design TOP.json COPY
                                              print the partition's design file
    spare_config.py --partition-power REPORT  fail unless REPORT's power_mw is
                                              the one that the top counts
"""

import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "lp"))
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "grade"))
import grade_config  # noqa: E402
import lp_config  # noqa: E402
import tomllib  # noqa: E402

PARTITION = lp_config.PARTITION
TOP = lp_config.TOP
RELEASE = "spare"
VIEWS = "build/spare/partition_views"

# Power of one partition on the power-virus workload, as the release's
# whole partition run measured it (power_mw in func at the typical corner).
PARTITION_MW = 20.834

FROZEN = Path("spare/frozen.toml")


def frozen_table(level):
    """The [frozen] table and the change order's goals of one level."""
    entry = tomllib.load(open(FROZEN, "rb"))[level]
    quoted = ", ".join(f'"{name}"' for name in entry["keep"])
    names = [f'"{name}"' for name in entry["except"]]
    rows = [", ".join(names[start:start + 6]) for start in range(0, len(names), 6)]
    excepted = rows[0] if len(rows) == 1 else "\n  " + ",\n  ".join(rows) + "\n"
    return "\n".join([
        "",
        "# " + "-" * 76,
        "# Release 1.3 as the start",
        "# " + "-" * 76,
        "# The change order adds its cells around the held release 1.3 layout.",
        "[frozen]",
        f'start  = "{entry["start"]}"',
        f"keep   = [{quoted}]",
        f"except = [{excepted}]",
        f'reason = "{entry["reason"]}"',
        "",
        "# " + "-" * 76,
        "# Goals of the change order",
        "# " + "-" * 76,
        "# From the estimate written before the first change order. No start cell",
        "# may move or change size.",
    ] + [line for figure, bound in (("cells_added", entry["cells_added"]), ("cells_removed", entry["cells_removed"]),
                                    ("cells_moved", 0), ("cells_resized", 0), ("nets_rerouted", entry["nets_rerouted"]))
         for line in ("[[goal]]", f'figure = "{figure}"', f"max    = {bound}", "")])


def partition_config():
    level = PARTITION
    base = Path(f"signoff/{level}_lp.toml")
    replaced = {
        f'include = "signoff/{level}_lp.limits.toml"': f'include = "signoff/{level}_{RELEASE}.limits.toml"',
        f'design  = "build/lp/{level}.json"': f'design  = "build/spare/{level}.json"',
        f'build = "build/{level}_lp"': f'build = "build/{level}_{RELEASE}"',
        'synth = "$build/synth.v"': f'synth = "build/{level}_lp/synth.v"',
    }
    title = f"# {level}_{RELEASE}.toml : sign-off configuration of the subcarrier partition, release 1.4"
    return grade_config.replace_lines(base, replaced, title) + frozen_table(level)


def top_config():
    level = TOP
    partition = PARTITION
    base = Path(f"signoff/{level}_lp.toml")
    replaced = {
        f'include = "signoff/{level}_lp.limits.toml"': f'include = "signoff/{level}_{RELEASE}.limits.toml"',
        'design  = "build/lp/design.json"': 'design  = "build/spare/design.json"',
        f'partition_run = "build/signoff/{partition}_lp"': f'partition_run = "build/signoff/{partition}_{RELEASE}"',
        f'synth = "build/{level}_lp/synth.v"': f'synth = "build/{level}_{RELEASE}/synth.v"',
        f'def   = "build/{level}_lp/final.def"': f'def   = "build/{level}_{RELEASE}/final.def"',
        f'gds   = "build/{level}_lp/final.gds"': f'gds   = "build/{level}_{RELEASE}/final.gds"',
        f'lef    = "build/{partition}_lp/{partition}.lef"': f'lef    = "build/{partition}_{RELEASE}/{partition}.lef"',
        f'gds    = "build/{partition}_lp/final.gds"': f'gds    = "build/{partition}_{RELEASE}/final.gds"',
        f'lib    = {{ slow = "{lp_config.VIEWS}/{partition}_ss.lib", typical = "{lp_config.VIEWS}/{partition}_tt.lib", '
        f'fast = "{lp_config.VIEWS}/{partition}_ff.lib" }}':
            f'lib    = {{ slow = "{VIEWS}/{partition}_ss.lib", typical = "{VIEWS}/{partition}_tt.lib", '
            f'fast = "{VIEWS}/{partition}_ff.lib" }}',
        f"macro_mw.cpr_subcarrier = {lp_config.PARTITION_MW}": f"macro_mw.cpr_subcarrier = {PARTITION_MW}",
        f"# them into build/{level}_lp/bumps.toml (11 x 3 bumps, 16 um pads, four points":
            f"# them into build/{level}_{RELEASE}/bumps.toml (11 x 3 bumps, 16 um pads, four points",
    }
    title = f"# {level}_{RELEASE}.toml : sign-off configuration of the top level, release 1.4"
    return grade_config.replace_lines(base, replaced, title) + frozen_table(level)


TARGETS = {
    Path(f"signoff/{PARTITION}_{RELEASE}.toml"): partition_config,
    Path(f"signoff/{TOP}_{RELEASE}.toml"): top_config,
}


def main(arguments):
    if arguments[:1] == ["--design"] and len(arguments) == 3:
        design = json.load(open(arguments[1]))
        sdc = f"constraints/{TOP}_{lp_config.RELEASE}.func.sdc"
        print(json.dumps(lp_config.lead_design(design, sdc, arguments[2]), indent=2))
        return 0
    if arguments[:1] == ["--partition-design"] and len(arguments) == 3:
        print(json.dumps(lp_config.partition_design(arguments[1], arguments[2]), indent=2))
        return 0
    if arguments[:1] == ["--partition-power"] and len(arguments) == 2:
        measured = json.load(open(arguments[1]))["figures"]["power_mw"]
        if round(measured, 2) != round(PARTITION_MW, 2):
            print(f"spare_config: the partition run measured {measured:.2f} mW, the top counts "
                  f"{PARTITION_MW:.2f} mW; set PARTITION_MW and run make spare-config")
            return 1
        print(f"spare_config: the top counts the partition at its run's {measured:.2f} mW")
        return 0
    check = arguments == ["--check"]
    if arguments and not check:
        sys.exit(__doc__)
    grade_config.NOTE = [
        "# Written by spare/spare_config.py from release 1.3's configuration and",
        "# spare/frozen.toml; edit those or the generator and run make spare-config.",
    ]
    return grade_config.write_targets(TARGETS, check, "spare_config", "spare/spare_config.py")


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
