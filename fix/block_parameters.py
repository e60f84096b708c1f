#!/usr/bin/env python3
# ============================================================================
# block_parameters.py : hardened block parameters out of the top netlist
# ============================================================================
"""Drop the parameters of a hardened block's instances from a netlist.

The top passes N_ANGLES and DIST_W to its partitions, and synthesis writes
them on every black-box instance. The partition is hardened once, at the
defaults of its RTL, so each instance's parameters must equal those
defaults; they are then dropped, and the netlist names the hardened cell
as the layout does. Any other value fails.

    block_parameters.py --netlist IN.v --block NAME --rtl NAME.v --out OUT.v
"""

import argparse
import re
import sys

INSTANCE_RE = re.compile(r"^(\s*)(\w+) #\((.*)\) (\S+) \($")
ARGUMENT_RE = re.compile(r"\.(\w+)\((.*?)\)(?:, |$)")
DEFAULT_RE = re.compile(r"parameter\s+(\w+)\s*=\s*(\d+)")
LITERAL_RE = re.compile(r"(\d+)'s?([hdb])([0-9a-fA-F]+)")


def value(text):
    match = LITERAL_RE.fullmatch(text)
    if not match:
        return int(text)
    return int(match.group(3), {"h": 16, "d": 10, "b": 2}[match.group(2)])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    rtl = open(arguments.rtl).read()
    header = rtl[rtl.index(f"module {arguments.block}"):rtl.index(") (")]
    defaults = {name: int(number) for name, number in DEFAULT_RE.findall(header)}

    lines = open(arguments.netlist).read().split("\n")
    dropped = 0
    for index, line in enumerate(lines):
        match = INSTANCE_RE.match(line)
        if not match or match.group(2) != arguments.block:
            continue
        for name, text in ARGUMENT_RE.findall(match.group(3)):
            if name not in defaults:
                sys.exit(f"block parameters: {match.group(4)} sets {name}, which {arguments.block} lacks")
            if value(text) != defaults[name]:
                sys.exit(f"block parameters: {match.group(4)} has {name} = {value(text)}, but {arguments.block} "
                         f"is hardened at {defaults[name]}")
        lines[index] = f"{match.group(1)}{arguments.block} {match.group(4)} ("
        dropped += 1
    if not dropped:
        sys.exit(f"block parameters: no parameterized instance of {arguments.block} in {arguments.netlist}")
    open(arguments.out, "w").write("\n".join(lines))
    print(f"block parameters: {dropped} instances of {arguments.block} at the hardened defaults "
          f"({', '.join(f'{name} = {number}' for name, number in sorted(defaults.items()))})")


if __name__ == "__main__":
    main()
