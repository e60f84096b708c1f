#!/usr/bin/env python3
# ============================================================================
# tie_pairs.py : write the kept tie pairs as tie cells
# ============================================================================
"""Write each black-box tie pair of a synthesized netlist as its two cells.

    tie_pairs.py --netlist BOXED.v --out NETLIST.v

An instance cpr_tie_pair NAME (.high(A), .low(B)) becomes
TIEHIx1_ASAP7_75t_R NAME_high (.H(A)) and TIELOx1_ASAP7_75t_R NAME_low
(.L(B)), and the black box's module declaration is dropped. An output counts
as connected where its net reaches another pin or an assignment. Synthesis
gives the unused output a net of its own that leads nowhere, and that cell's
output is left open.
"""

import argparse
import re
import sys

BOX = "cpr_tie_pair"
PAIRS = 12
CELLS = {"high": ("TIEHIx1_ASAP7_75t_R", "H"), "low": ("TIELOx1_ASAP7_75t_R", "L")}

NAME = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
INSTANCE = re.compile(r"^([ \t]*)" + BOX + r"\s+(" + NAME + r")\s*\((.*?)\)\s*;[ \t]*\n?", re.S | re.M)
DECLARATION = re.compile(r"^[ \t]*(?:\(\*[^\n]*\*\)\s*)*module\s+" + BOX + r"\b.*?\bendmodule\b[ \t]*\n?",
                         re.S | re.M)
PIN = re.compile(r"\.\s*\\?(" + NAME + r")\s*\(")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\[\s*\d+\s*\]|[^\s\w]")


def fail(message):
    print(f"tie pairs: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Connections of one instance
# ----------------------------------------------------------------------------
def connections(body, instance):
    """Returns {pin: expression} of the named connections in body."""
    pins = {}
    position = 0
    while True:
        match = PIN.search(body, position)
        if not match:
            break
        pin = match.group(1).rstrip()
        depth = 1
        index = match.end()
        start = index
        while depth:
            if index >= len(body):
                fail(f"{instance}: unbalanced connection of {pin}")
            character = body[index]
            if character == "\\":
                while index < len(body) and not body[index].isspace():
                    index += 1
                continue
            if character == "(":
                depth += 1
            elif character == ")":
                depth -= 1
            index += 1
        pins[pin] = body[start:index - 1].strip()
        position = index
    return pins


def net_key(expression):
    """Returns a bit net's name without escape and spaces, name[bit] for a bus bit."""
    return re.sub(r"\s+", "", expression.lstrip("\\"))


def references(text):
    """Counts the uses of every bit net in pin connections and assignments."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    counts = {}
    depth = 0
    assigning = False
    for index, token in enumerate(tokens):
        if depth == 0 and not assigning:
            if token == "assign":
                assigning = True
            elif token == "(" and index >= 2 and tokens[index - 2] == ".":
                depth = 1
            continue
        if token == "(":
            depth += 1
        elif token == ")":
            depth = max(depth - 1, 0)
        elif token == ";":
            assigning = False
        elif token.startswith("["):
            key = net_key(tokens[index - 1]) + re.sub(r"\s+", "", token)
            counts[key] = counts.get(key, 0) + 1
        elif token[0] == "\\" or token[0].isalpha() or token[0] == "_":
            if not (index + 1 < len(tokens) and tokens[index + 1].startswith("[")):
                counts[net_key(token)] = counts.get(net_key(token), 0) + 1
    return counts


def renamed(instance, suffix):
    if instance.startswith("\\"):
        return f"{instance}_{suffix} "
    return f"{instance}_{suffix}"


def connection(expression):
    return expression + " " if expression.startswith("\\") else expression


# ----------------------------------------------------------------------------
# Rewrite
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        text = open(arguments.netlist).read()
    except OSError as error:
        fail(f"cannot read {arguments.netlist}: {error.strerror}")

    text, declarations = DECLARATION.subn("", text)
    loads = references(INSTANCE.sub("", text))
    pairs = []

    def rewrite(match):
        indent, instance, body = match.group(1), match.group(2), match.group(3)
        pins = connections(body, instance)
        unknown = sorted(set(pins) - set(CELLS))
        if unknown:
            fail(f"{instance}: unknown pin {', '.join(unknown)}")
        used = [pin for pin in CELLS if pins.get(pin) and loads.get(net_key(pins[pin]), 0)]
        if len(used) != 1:
            fail(f"{instance}: {len(used)} outputs connected, expected exactly one")
        pairs.append((instance, used[0], pins[used[0]]))
        lines = []
        for pin, (cell, cell_pin) in CELLS.items():
            net = connection(pins[pin]) if pin == used[0] else ""
            lines.append(f"{indent}{cell} {renamed(instance, pin)} (.{cell_pin}({net}));\n")
        return "".join(lines)

    text = INSTANCE.sub(rewrite, text)
    if len(pairs) != PAIRS:
        fail(f"{len(pairs)} instances of {BOX} in {arguments.netlist}, expected {PAIRS}")
    if re.search(r"\b" + BOX + r"\b", text):
        fail(f"{BOX} is still named in the rewritten netlist")

    with open(arguments.out, "w") as out:
        out.write(f"// {arguments.out} : tie pairs written as tie cells by spare/tie_pairs.py\n")
        out.write(text)

    for instance, pin, net in pairs:
        cell, cell_pin = CELLS[pin]
        print(f"tie pair {renamed(instance, pin).strip()}: {cell} .{cell_pin}({net})")
    print(f"tie pairs: {len(pairs)} pairs written as tie cells, {declarations} declaration dropped")
    return 0


if __name__ == "__main__":
    sys.exit(main())
