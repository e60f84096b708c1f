#!/usr/bin/env python3
# ============================================================================
# view_diff.py : largest arc differences between two Liberty views
# ============================================================================

import argparse
import bisect
import hashlib
import re
import sys

TABLES = ["cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint"]
KINDS = ["delay", "transition", "setup and hold", "pulse and period"]


def kind_of(key):
    table, timing_type = key[-1], key[2]
    if table.startswith("cell_"):
        return "delay"
    if table.endswith("_transition"):
        return "transition"
    if timing_type in ("min_pulse_width", "minimum_period"):
        return "pulse and period"
    return "setup and hold"


class ViewError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty reading
# ----------------------------------------------------------------------------
class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.complex = {}
        self.groups = []


TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        yield token


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse(path):
    with open(path) as stream:
        items = list(tokens(stream.read()))
    root = Group("root", "")
    stack = [root]
    position = 0
    while position < len(items):
        word = items[position]
        if word == "}":
            stack.pop()
            position += 1
            continue
        following = items[position + 1] if position + 1 < len(items) else ""
        if following == ":":
            stop = items.index(";", position)
            stack[-1].attributes[word] = " ".join(unquote(item) for item in items[position + 2:stop])
            position = stop + 1
        elif following == "(":
            stop = items.index(")", position)
            arguments = [unquote(item) for item in items[position + 2:stop] if item != ","]
            after = items[stop + 1] if stop + 1 < len(items) else ""
            if after == "{":
                group = Group(word, arguments[0] if arguments else "")
                stack[-1].groups.append(group)
                stack.append(group)
                position = stop + 2
            else:
                stack[-1].complex.setdefault(word, []).append(arguments)
                position = stop + 2 if after == ";" else stop + 1
        else:
            raise ViewError("%s: cannot read near token %d (%s)" % (path, position, word))
    if len(stack) != 1:
        raise ViewError("%s: unbalanced braces" % path)
    return root


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


def read_view(path):
    libraries = [group for group in parse(path).groups if group.kind == "library"]
    if len(libraries) != 1:
        raise ViewError("%s: %d libraries" % (path, len(libraries)))
    library = libraries[0]
    templates = {}
    for group in library.groups:
        if group.kind == "lu_table_template":
            indexes = [numbers(group.complex[key][0][0]) if key in group.complex else None
                       for key in ("index_1", "index_2")]
            templates[group.name] = indexes
    cells = [group for group in library.groups if group.kind == "cell"]
    if len(cells) != 1:
        raise ViewError("%s: %d cells" % (path, len(cells)))

    arcs = {}
    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pins += [member for member in group.groups if member.kind == "pin"]
    for pin in pins:
        seen = {}
        for timing in pin.groups:
            if timing.kind != "timing":
                continue
            key = (pin.name, timing.attributes.get("related_pin", ""), timing.attributes.get("timing_type", ""),
                   timing.attributes.get("timing_sense", ""),
                   "early" if "sdf_cond" in timing.attributes else "late", timing.attributes.get("when", ""))
            seen[key] = seen.get(key, 0) + 1
            for table in timing.groups:
                if table.kind not in TABLES:
                    continue
                indexes = list(templates.get(table.name, [None, None]))
                for number, key_name in enumerate(("index_1", "index_2")):
                    if key_name in table.complex:
                        indexes[number] = numbers(table.complex[key_name][0][0])
                rows = [numbers(row) for row in table.complex["values"][0]]
                arcs[key + (seen[key], table.kind)] = (indexes, rows)
    return arcs


# ----------------------------------------------------------------------------
# Table lookup
# ----------------------------------------------------------------------------
def axis_weights(axis, value):
    if axis is None or len(axis) < 2:
        return [(0, 1.0)]
    upper = min(max(bisect.bisect_right(axis, value), 1), len(axis) - 1)
    lower = upper - 1
    fraction = (value - axis[lower]) / (axis[upper] - axis[lower])
    return [(lower, 1.0 - fraction), (upper, fraction)]


def lookup(table, first, second):
    (axis_1, axis_2), rows = table
    if len(rows) == 1 and axis_2 is None and len(rows[0]) > 1:
        axis_1, axis_2, rows = None, axis_1, rows
    total = 0.0
    for row, row_weight in axis_weights(axis_1, first):
        for column, column_weight in axis_weights(axis_2, second):
            total += row_weight * column_weight * rows[row][column]
    return total


def points(table):
    (axis_1, axis_2), rows = table
    if len(rows) == 1 and axis_2 is None and len(rows[0]) > 1:
        return [(None, value, 0, column) for column, value in enumerate(axis_1)]
    firsts = axis_1 if axis_1 is not None and len(rows) > 1 else [None]
    seconds = axis_2 if axis_2 is not None else [None]
    return [(first, second, row, column)
            for row, first in enumerate(firsts) for column, second in enumerate(seconds)]


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def compare(reference, other):
    """Largest difference of other against reference, at reference's points."""
    missing = sorted(set(reference) - set(other))
    extra = sorted(set(other) - set(reference))
    largest = {kind: None for kind in KINDS}
    for key, table in reference.items():
        if key not in other:
            continue
        kind = kind_of(key)
        for first, second, row, column in points(table):
            value = table[1][row][column]
            apart = lookup(other[key], first, second) - value
            if largest[kind] is None or abs(apart) > abs(largest[kind][0]):
                largest[kind] = (apart, value, key)
    return largest, missing, extra


def describe(key):
    pin, related, timing_type, _, side, when = key[:6]
    text = "%s to %s, %s %s" % (related or "-", pin, timing_type, key[-1])
    if timing_type in ("rising_edge", "falling_edge"):
        text += ", " + side
    return text + (", when %s" % when if when else "")


def sha256(path):
    with open(path, "rb") as stream:
        return hashlib.sha256(stream.read()).hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Compare the arcs of handed-off and signed-off Liberty views.")
    parser.add_argument("--corner", action="append", required=True, metavar="NAME=SIGNED,HANDED",
                        help="view that sign-off read and view handed off, at one corner")
    parser.add_argument("--out", required=True)
    parser.add_argument("--reference", choices=["signoff", "layout"], default="signoff",
                        help="what read the first view of each corner: the top's sign-off, or only its layout")
    arguments = parser.parse_args()

    rows = []
    problems = []
    sources = []
    for entry in arguments.corner:
        name, files = entry.split("=", 1)
        signed, handed = files.split(",")
        try:
            largest, missing, extra = compare(read_view(signed), read_view(handed))
        except (ViewError, OSError, KeyError, ValueError) as error:
            print("view diff: %s: %s" % (name, error))
            return 1
        for key in missing:
            problems.append("%s: %s is missing from %s" % (name, describe(key), handed))
        for key in extra:
            problems.append("%s: %s is not in %s" % (name, describe(key), signed))
        for kind in KINDS:
            if largest[kind] is None:
                problems.append("%s: no %s table" % (name, kind))
                continue
            apart, value, key = largest[kind]
            rows.append((name, kind, apart, value, describe(key)))
        sources += [(signed, sha256(signed)), (handed, sha256(handed))]

    lines = [
        "=================================",
        "Partition timing views: arc check",
        "=================================",
        "",
    ]
    if arguments.reference == "signoff":
        lines += [
            "The partition's views in this folder were written from the sign-off",
            "extraction of its layout, one corner a session. The top's sign-off read",
            "views of the same layout written from the router's extraction. The",
            "table below gives, for each corner and kind of table, the largest",
            "difference of a handed-off entry from the entry that the top's sign-off",
            "read (handed off minus read, at the read view's index points).",
            "",
        ]
        header = ("Corner", "Table", "Difference (ps)", "Read (ps)", "Arc")
    else:
        lines += [
            "The partition's views in this folder were written from the sign-off",
            "extraction of its layout, one corner a session, and the top's sign-off",
            "read these same files. The top's layout was built on views of the same",
            "partition layout written from the router's extraction. The table below",
            "gives, for each corner and kind of table, the largest difference of a",
            "handed-off entry from the entry of the router's view (handed off minus",
            "router's, at the router's view's index points).",
            "",
        ]
        header = ("Corner", "Table", "Difference (ps)", "Router (ps)", "Arc")
    body = [(name, kind, "%+.2f" % apart, "%.2f" % value, arc) for name, kind, apart, value, arc in rows]
    widths = [max(len(str(row[column])) for row in body + [header]) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines += [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in body]
    lines += [rule, "", "The comparison read the files below.", ""]
    source_header = ("File", "SHA-256, first 16 digits")
    source_rows = [(path, digest[:16]) for path, digest in sources]
    widths = [max(len(row[column]) for row in source_rows + [source_header]) for column in range(2)]
    rule = " ".join("=" * width for width in widths)
    lines += [rule, " ".join(cell.ljust(width) for cell, width in zip(source_header, widths)).rstrip(), rule]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in source_rows]
    lines += [rule, ""]

    for problem in problems:
        print("view diff: %s" % problem)
    if problems:
        print("view diff: %d arcs differ in kind or number, no report written" % len(problems))
        return 1
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(lines))
    for name, kind, apart, value, arc in rows:
        print("view diff: %-2s %-16s %+8.2f ps of %8.2f ps, %s" % (name, kind, apart, value, arc))
    print("view diff: written to %s" % arguments.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
