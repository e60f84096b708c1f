# ============================================================================
# eco_config.py : sign-off configuration of the ECO'd top
# ============================================================================
"""Write signoff/slioch_cpr_eco.toml from the release 1.0 top's configuration.

The ECO'd top is judged with everything of signoff/slioch_cpr.toml but its
design file and layout, which lead to the patched copy and the ECO's
results, and with the frozen table and goals of eco/frozen.toml.

    eco_config.py                write the configuration
    eco_config.py --check        fail if the committed one differs
"""

import sys
from pathlib import Path

BASE = Path("signoff/slioch_cpr.toml")
FROZEN = Path("eco/frozen.toml")
TARGET = Path("signoff/slioch_cpr_eco.toml")

# Lines of the release 1.0 configuration and their ECO replacements
REPLACED = {
    '# slioch_cpr.toml : sign-off configuration of the top level':
        '# slioch_cpr_eco.toml : sign-off of the top after the monitor ECO',
    'design  = "design.json"':
        'design  = "build/eco/design.json"',
    'synth = "build/slioch_cpr/synth.v"':
        'synth = "build/eco/slioch_cpr/synth.v"',
    'def   = "build/slioch_cpr/final.def"':
        'def   = "build/eco/slioch_cpr/final.def"',
    'gds   = "build/slioch_cpr/final.gds"':
        'gds   = "build/eco/slioch_cpr/final.gds"',
}

NOTE = [
    "# Written by eco/eco_config.py from signoff/slioch_cpr.toml and",
    "# eco/frozen.toml; edit those and run make eco-config.",
]


def generate():
    lines = BASE.read_text().splitlines()
    found = set()
    output = []
    for line in lines:
        if line in REPLACED:
            found.add(line)
            line = REPLACED[line]
        output.append(line)
        if line.startswith("# slioch_cpr_eco.toml"):
            output.append("# " + "=" * 76)
            output.extend(NOTE)
            output.append("# " + "=" * 76)
            continue
    missing = set(REPLACED) - found
    if missing:
        sys.exit(f"eco_config: lines not found in {BASE}: {sorted(missing)}")
    # The banner's closing rule follows the note now.
    text = "\n".join(output) + "\n"
    text = text.replace("# " + "=" * 76 + "\n" + "# " + "=" * 76 + "\n\n", "# " + "=" * 76 + "\n\n", 1)
    return text + "\n" + FROZEN.read_text()


def main(arguments):
    text = generate()
    if arguments == ["--check"]:
        if not TARGET.exists() or TARGET.read_text() != text:
            print(f"eco_config: {TARGET} differs from what eco/eco_config.py writes")
            return 1
        print(f"eco_config: {TARGET} is up to date")
        return 0
    TARGET.write_text(text)
    print(f"eco_config: wrote {TARGET}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
