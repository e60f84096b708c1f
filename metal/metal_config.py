#!/usr/bin/env python3
# ============================================================================
# metal_config.py : sign-off configuration of release 1.5's top
# ============================================================================
"""Write release 1.5's top configuration from release 1.4's.

Release 1.5 is judged with everything of release 1.4's top configuration
but its locked limits, design file and layout, the flag's crossing in scan
shift, and a [frozen] table against release 1.4's final DEF with the change
order's goals (metal/frozen.toml). The partition is release 1.4's.

    metal_config.py            write the configuration
    metal_config.py --check    fail if the committed one differs
"""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "grade"))
import grade_config  # noqa: E402
import tomllib  # noqa: E402

TOP = "slioch_cpr"
RELEASE = "metal"
BASE = Path(f"signoff/{TOP}_spare.toml")
FROZEN = Path("metal/frozen.toml")
START_MARK = "# Release 1.3 as the start"

SHIFT_CROSSING = [
    "# The slip flag is off the chains with scan enable tied low, so its data",
    "# input stays live while the register port's registers shift on rp_clk.",
    "[[crossing]]",
    'scheme = "other"',
    'from   = ["u_regport.write_q", "u_regport.address_q", "u_regport.write_data_q"]',
    "to     = [\"{flag}\"]",
    'modes  = ["shift"]',
    'reason = "the slip flag is off the chains and nothing that shift loads depends on it, and rst_n clears it '
    'before functional use"',
    "",
]


def frozen_table():
    entry = tomllib.load(open(FROZEN, "rb"))[TOP]
    quote = lambda names: ", ".join(f'"{name}"' for name in names)
    lines = [
        "# " + "-" * 76,
        "# Release 1.4 as the start",
        "# " + "-" * 76,
        "# Only metal and vias change: every cell keeps its master, name and place.",
        "[frozen]",
        f'start  = "{entry["start"]}"',
        f"keep   = [{quote(entry['keep'])}]",
        f"layers = [{quote(entry['layers'])}]",
        f"except = [{quote(entry['except'])}]",
        f'reason = "{entry["reason"]}"',
        "",
        "# " + "-" * 76,
        "# Goals of the change order",
        "# " + "-" * 76,
        "# From the estimate written before the first change order.",
    ]
    for figure, bound in (("cells_added", entry["cells_added"]), ("cells_removed", entry["cells_removed"]),
                          ("cells_moved", 0), ("cells_resized", 0), ("nets_rerouted", entry["nets_rerouted"])):
        lines += ["[[goal]]", f'figure = "{figure}"', f"max    = {bound}", ""]
    return entry["except"][0], lines


def top_config():
    title = f"# {TOP}_{RELEASE}.toml : sign-off configuration of the top level, release 1.5"
    text = grade_config.release_config(BASE, RELEASE, TOP, title)
    locked = f'include = "signoff/{TOP}_spare.limits.toml"'
    text[text.index(locked)] = f'include = "signoff/{TOP}_{RELEASE}.limits.toml"'

    start = text.index(START_MARK) - 1
    flag, frozen = frozen_table()
    crossing = [line.replace("{flag}", flag) for line in SHIFT_CROSSING]
    return "\n".join(text[:start] + crossing + frozen).rstrip("\n") + "\n"


TARGETS = {Path(f"signoff/{TOP}_{RELEASE}.toml"): top_config}


def main(arguments):
    check = arguments == ["--check"]
    if arguments and not check:
        sys.exit(__doc__)
    grade_config.NOTE = [
        "# Written by metal/metal_config.py from release 1.4's configuration and",
        "# metal/frozen.toml; edit those or the generator and run make metal-config.",
    ]
    return grade_config.write_targets(TARGETS, check, "metal_config", "metal/metal_config.py")


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
