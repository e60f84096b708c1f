# ============================================================================
# pin_table.py : the top's placed pins of a layout as a table of place_pin
# ============================================================================
"""Write the top's west-edge and center pins of a routed DEF as place_pin commands.

A drop-in grade places these pins exactly where release 1.1 has them, since
the pin placer would put them elsewhere for another netlist. The symbol pins
follow their partition pins and are left out.

    pin_table.py --def RELEASE_TOP.def --out flow/slioch_cpr/pins_1100.tcl
"""

import argparse
import re
import sys

SYMBOL = re.compile(r"^(rx|tx)_")
PIN = re.compile(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*?);", re.S)
SHAPE = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACED = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.M | re.S)
    if not units or not section:
        sys.exit(f"pin_table: {args.def_file} has no UNITS or PINS section")
    dbu = int(units.group(1))
    rows = []
    count = 0
    for match in PIN.finditer(section.group(2)):
        count += 1
        name, body = match.group(1), match.group(3)
        if "USE POWER" in body or "USE GROUND" in body or SYMBOL.match(name):
            continue
        shapes = SHAPE.findall(body)
        places = PLACED.findall(body)
        if len(shapes) != 1 or len(places) != 1:
            sys.exit(f"pin_table: pin {name} has {len(shapes)} shapes and {len(places)} places, not one of each")
        layer, x1, y1, x2, y2 = shapes[0]
        x, y, orientation = places[0]
        if orientation != "N" or int(x1) != -int(x2) or int(y1) != -int(y2):
            sys.exit(f"pin_table: pin {name} is not a centered shape in orientation N")
        width = (int(x2) - int(x1)) / dbu
        height = (int(y2) - int(y1)) / dbu
        rows.append(f"place_pin -pin_name {{{name}}} -layer {layer} "
                    f"-location {{{int(x) / dbu:.3f} {int(y) / dbu:.3f}}} -pin_size {{{width:.3f} {height:.3f}}}")
    if count != int(section.group(1)) or not rows:
        sys.exit(f"pin_table: read {count} of {section.group(1)} pins, {len(rows)} to write")
    with open(args.out, "w") as stream:
        stream.write("# " + "=" * 76 + "\n")
        stream.write(f"# pins_1100.tcl : written by grade/pin_table.py from release 1.1's routed top\n")
        stream.write("# " + "=" * 76 + "\n")
        stream.write("# The 1.1 GHz grade places its west-edge and center pins here, where\n")
        stream.write("# release 1.1 has them. Regenerate with make grade-pin-table.\n\n")
        stream.write("\n".join(rows) + "\n")
    print(f"pin_table: {len(rows)} pins of {count} written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
