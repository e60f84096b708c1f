#!/usr/bin/env python3
# ============================================================================
# fix_config.py : sign-off configuration of release 1.6's top
# ============================================================================
"""Write release 1.6's top configuration from release 1.5's.

Release 1.6 is judged with everything of release 1.5's top configuration
but its design file and layout, and a [frozen] table against release 1.5's
final DEF with the change order's goals (fix/frozen.toml). The partition is
release 1.4's.

    fix_config.py            write the configuration
    fix_config.py --check    fail if the committed one differs
"""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "grade"))
import grade_config  # noqa: E402
import tomllib  # noqa: E402

TOP = "slioch_cpr"
RELEASE = "fix"
BASE = Path(f"signoff/{TOP}_metal.toml")
FROZEN = Path("fix/frozen.toml")
START_MARK = "# Release 1.4 as the start"


def frozen_table():
    entry = tomllib.load(open(FROZEN, "rb"))[TOP]
    quote = lambda names: ", ".join(f'"{name}"' for name in names)
    lines = [
        "# " + "-" * 76,
        "# Release 1.5 as the start",
        "# " + "-" * 76,
        "# New cells stand around the held layout of release 1.5. The old cones'",
        "# cells are removed, and no other cell moves.",
        "[frozen]",
        f'start  = "{entry["start"]}"',
        f"keep   = [{quote(entry['keep'])}]",
        f"except = [{quote(entry['except'])}]",
        f'reason = "{entry["reason"]}"',
        "",
        "# " + "-" * 76,
        "# Goals of the change order",
        "# " + "-" * 76,
        f"# {entry['goal_note']}",
    ]
    for figure in ("cells_added", "cells_removed", "cells_moved", "cells_resized", "nets_rerouted"):
        lines += ["[[goal]]", f'figure = "{figure}"', f"max    = {entry[figure]}", ""]
    return lines


def top_config():
    title = f"# {TOP}_{RELEASE}.toml : sign-off configuration of the top level, release 1.6"
    text = grade_config.release_config(BASE, RELEASE, TOP, title)

    start = text.index(START_MARK) - 1
    return "\n".join(text[:start] + frozen_table()).rstrip("\n") + "\n"


TARGETS = {Path(f"signoff/{TOP}_{RELEASE}.toml"): top_config}


def main(arguments):
    check = arguments == ["--check"]
    if arguments and not check:
        sys.exit(__doc__)
    grade_config.NOTE = [
        "# Written by fix/fix_config.py from release 1.5's configuration and",
        "# fix/frozen.toml; edit those or the generator and run make fix-config.",
    ]
    return grade_config.write_targets(TARGETS, check, "fix_config", "fix/fix_config.py")


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
