# ============================================================================
# grade_config.py : sign-off configurations and design file of a speed grade
# ============================================================================
"""Write the 1.1 GHz grade's sign-off configurations and partition design file.

The grade is judged with everything of the 1.0 GHz grade's configurations
but its locked limits, design files, constraints and layouts, which lead to
the grade's own files and build folders. The top's sign-off reads the
partition's timing views written from the partition's own sign-off
extraction, the views that the hand-off ships, and counts the partition's
power as the grade's partition run measured it.

    grade_config.py              write the files
    grade_config.py --check      fail if a committed one differs
"""

import json
import sys
from pathlib import Path

GRADE = "1100"
PERIOD_NS = 0.909

# Power of one partition on the power-virus workload, as the grade's whole
# partition run measured it (power_mw in func at the typical corner).
PARTITION_MW = 24.15

VIEWS = f"build/grade_{GRADE}/partition_views"

NOTE = [
    "# Written by grade/grade_config.py from the 1.0 GHz grade's configuration;",
    "# edit that or the generator and run make grade-config.",
]


def replace_lines(base, replaced, title):
    """Copy BASE with the lines of REPLACED swapped; every one must be found."""
    output = []
    found = set()
    lines = base.read_text().splitlines()
    for index, line in enumerate(lines):
        if line in replaced:
            found.add(line)
            line = replaced[line]
        output.append(line)
        if index == 1:
            output[-1] = title
            output.append("# " + "=" * 76)
            output.extend(NOTE)
    missing = set(replaced) - found
    if missing:
        sys.exit(f"grade_config: lines not found in {base}: {sorted(missing)}")
    return "\n".join(output) + "\n"


def release_config(base, release, top, title):
    """BASE, a release's top configuration, led to RELEASE's design file and
    layout, with the base's own notes on how it was written dropped."""
    replaced = {}
    for key, old in (("design  =", "design.json"), ("synth =", "synth.v"), ("def   =", "final.def"),
                     ("gds   =", "final.gds")):
        line = next(line for line in base.read_text().splitlines() if line.startswith(key))
        replaced[line] = f'{key} "build/{release if old == "design.json" else f"{top}_{release}"}/{old}"'
    line = next(line for line in base.read_text().splitlines() if line.startswith("# them into build/"))
    replaced[line] = f"# them into build/{top}_{release}/bumps.toml" + line.split("/bumps.toml", 1)[1]
    text = replace_lines(base, replaced, title).splitlines()
    ruled = "# " + "=" * 76
    header_end = text.index(ruled, 2) + len(NOTE) + 1
    body = text[header_end:]
    while body and body[0].startswith("#"):
        body = body[1:]
    return text[:header_end] + body


def partition_config():
    level = "cpr_subcarrier"
    replaced = {
        f'include = "signoff/{level}.limits.toml"': f'include = "signoff/{level}_{GRADE}.limits.toml"',
        f'design  = "designs/{level}.json"': f'design  = "designs/{level}_{GRADE}.json"',
        f'build = "build/{level}"': f'build = "build/{level}_{GRADE}"',
        "# The partition's own budgets, derived from the strip in the specification's":
            "# The partition's own budgets, derived again for the grade in the specification's",
        "# timing budgets, count from the mean clock arrival at its registers.":
            "# timing budgets: the share outside the partition is the same number of ps,\n"
            "# the share inside is 91 ps shorter. They count from the mean clock arrival\n"
            "# at its registers.",
    }
    for mode in ("func", "shift", "mbist"):
        replaced[f'sdc  = ["constraints/{level}.{mode}.sdc"]'] = \
            f'sdc  = ["constraints/{level}_{GRADE}.{mode}.sdc"]'
    title = f"# {level}_{GRADE}.toml : sign-off configuration of the subcarrier partition, 1.1 GHz grade"
    return replace_lines(Path(f"signoff/{level}.toml"), replaced, title)


def top_config():
    level = "slioch_cpr"
    partition = "cpr_subcarrier"
    replaced = {
        f'include = "signoff/{level}.limits.toml"': f'include = "signoff/{level}_{GRADE}.limits.toml"',
        'design  = "design.json"': f'design  = "build/grade_{GRADE}/design.json"',
        f'partition_run = "build/signoff/{partition}"': f'partition_run = "build/signoff/{partition}_{GRADE}"',
        f'synth = "build/{level}/synth.v"': f'synth = "build/{level}_{GRADE}/synth.v"',
        f'def   = "build/{level}/final.def"': f'def   = "build/{level}_{GRADE}/final.def"',
        f'gds   = "build/{level}/final.gds"': f'gds   = "build/{level}_{GRADE}/final.gds"',
        f'lef    = "build/{partition}/{partition}.lef"': f'lef    = "build/{partition}_{GRADE}/{partition}.lef"',
        f'gds    = "build/{partition}/final.gds"': f'gds    = "build/{partition}_{GRADE}/final.gds"',
        f'lib    = {{ slow = "build/{partition}/{partition}_ss.lib", typical = "build/{partition}/{partition}_tt.lib", '
        f'fast = "build/{partition}/{partition}_ff.lib" }}':
            f'lib    = {{ slow = "{VIEWS}/{partition}_ss.lib", typical = "{VIEWS}/{partition}_tt.lib", '
            f'fast = "{VIEWS}/{partition}_ff.lib" }}',
        "# The partition is hardened once and placed eight times. The levels check":
            "# The partition is hardened once and placed eight times. Its timing views\n"
            "# come from its own sign-off extraction, as the hand-off ships them. The levels check",
        "macro_mw.cpr_subcarrier = 21.9": f"macro_mw.cpr_subcarrier = {PARTITION_MW}",
        f"# them into build/{level}/bumps.toml (11 x 3 bumps, 16 um pads, four points":
            f"# them into build/{level}_{GRADE}/bumps.toml (11 x 3 bumps, 16 um pads, four points",
    }
    for mode in ("func", "shift", "mbist"):
        replaced[f'sdc  = ["constraints/{level}.{mode}.sdc"]'] = \
            f'sdc  = ["constraints/{level}_{GRADE}.{mode}.sdc"]'
    title = f"# {level}_{GRADE}.toml : sign-off configuration of the top level, 1.1 GHz grade"
    return replace_lines(Path(f"signoff/{level}.toml"), replaced, title)


def set_period(design, sdc):
    """The design file with clk at the grade's period and the grade's constraints."""
    for clock in design["clocks"]:
        if clock["port"] == "clk":
            clock["period_ns"] = PERIOD_NS
            clock["target_ns"] = PERIOD_NS
    design["flow"]["sdc"] = [sdc]
    return design


def partition_design():
    level = "cpr_subcarrier"
    design = json.load(open(f"designs/{level}.json"))
    set_period(design, f"constraints/{level}_{GRADE}.func.sdc")
    return json.dumps(design, indent=2) + "\n"


TARGETS = {
    Path(f"signoff/cpr_subcarrier_{GRADE}.toml"): partition_config,
    Path(f"signoff/slioch_cpr_{GRADE}.toml"): top_config,
    Path(f"designs/cpr_subcarrier_{GRADE}.json"): partition_design,
}


def main(arguments):
    if arguments[:1] == ["--design"] and len(arguments) == 2:
        # The top's design file of the grade's patched copy, from stdin's
        design = json.load(sys.stdin)
        print(json.dumps(set_period(design, arguments[1]), indent=2))
        return 0
    check = arguments == ["--check"]
    if arguments and not check:
        sys.exit(__doc__)
    return write_targets(TARGETS, check, "grade_config", "grade/grade_config.py")


def write_targets(targets, check, tag, generator):
    """Write each target, or with CHECK count those that differ."""
    differs = 0
    for target, writer in targets.items():
        text = writer()
        if check:
            if not target.exists() or target.read_text() != text:
                print(f"{tag}: {target} differs from what {generator} writes")
                differs += 1
            else:
                print(f"{tag}: {target} is up to date")
        else:
            target.write_text(text)
            print(f"{tag}: wrote {target}")
    return 1 if differs else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
