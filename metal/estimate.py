#!/usr/bin/env python3
# ============================================================================
# estimate.py : spare cells, nets and layers of release 1.5's change
# ============================================================================
# Reads release 1.4's final top DEF and netlist with the query's nets and
# the estimate's slack files, and writes the estimate of the change order:
# the spare cells that it uses by island with the wire that each needs, the
# nets that it touches and the neighbours that the router may redraw with
# their layers, the layers to keep, and the slack of the new endpoints.

import argparse
import json
import re
import sys

ROUTING = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
VIAS = ["V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]

# Release 1.4's top rerouted 547 nets for 407 that its change order touched
REDRAW_RATIO = 547 / 407

# Spare cells of the change: island (flag or logic), role, cell, pins to
# nets (a query net, a new net of the flag, or a spare tie)
GATES = [
    ("flag", "dff0", "SDFHx1", "flag register", {"CLK": "@clock", "D": "next", "QN": "flag_n"}),
    ("flag", "inv0", "INVx2", "flag", {"A": "flag_n", "Y": "flag"}),
    ("flag", "nand0", "NAND2x1", "keep_n = !(flag & clear_n)", {"A": "flag", "B": "clear_n", "Y": "keep_n"}),
    ("flag", "aoi22", "AOI22x1", "next = rst_n & (slip | keep)",
     {"A1": "@slip_n", "A2": "keep_n", "B1": "@reset_n", "B2": "@reset_n", "Y": "next"}),
    ("logic", "nor0", "NOR2x1", "select = access & address 0x03",
     {"A": "@access_n", "B": "@address3_n", "Y": "select"}),
    ("logic", "nor1", "NOR2x1", "write2 = write & write data bit 2",
     {"A": "@write_n", "B": "@write_data2_n", "Y": "write2"}),
    ("logic", "nand0", "NAND2x1", "clear_n = !(select & write2)", {"A": "select", "B": "write2", "Y": "clear_n"}),
    ("logic", "inv0", "INVx2", "select_n", {"A": "select", "Y": "select_n"}),
    ("logic", "inv1", "INVx2", "read_old_n", {"A": "@read_old", "Y": "read_old_n"}),
    ("logic", "oai21", "OAI21x1", "read_next = read_old | (select & flag)",
     {"A1": "select_n", "A2": "flag_n", "B": "read_old_n", "Y": "read_next"}),
]
TIES = [("u_regfile.u_revision_tie0", "low", "high", "ID[0]"),
        ("u_tap.u_version_tie0", "high", "low", "IDCODE[28]"),
        ("u_tap.u_version_tie1", "low", "high", "IDCODE[29]")]


def read_def(path):
    text = open(path).read()
    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        components[match.group(1).replace("\\", "")] = (int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0)
    nets = {}
    section = text[text.index("\nNETS"):text.index("\nEND NETS")]
    for block in section.split("\n    - ")[1:]:
        name = block.split()[0].replace("\\", "")
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block.split("+")[0])
        layers = set(re.findall(r"\b(M\d)\b", block)) | {"V" + cut for cut in re.findall(r"\bVIA(\d)\d", block)}
        points = [(int(x) / 1000.0, int(y) / 1000.0) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)", block)]
        nets[name] = {"pins": [(inst.replace("\\", ""), pin) for inst, pin in pins], "layers": layers, "points": points}
    return components, nets


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def estimate(arguments):
    query = json.load(open(arguments.query))
    components, nets = read_def(arguments.def_path)
    islands = {"flag": query["flag_prefix"], "logic": query["logic_prefix"]}
    place = {}
    for island, role, *_ in GATES:
        name = "%s_%s" % (islands[island], role)
        if name not in components:
            raise ValueError("no %s in %s" % (name, arguments.def_path))
        place[(island, role)] = components[name]
    new_nets = {}
    for island, role, _, _, pins in GATES:
        for pin, net in pins.items():
            if not net.startswith("@"):
                new_nets.setdefault(net, []).append(place[(island, role)])
    new_nets["read_next"].append(components[query["hold_register"]])

    lines = ["Spare cells used, by island",
             "%-10s %-8s %-9s %-38s %s" % ("island", "role", "cell", "function", "wire to each input (um)")]
    boxes = []
    for island, role, cell, function, pins in GATES:
        here = place[(island, role)]
        wires = []
        for pin, net in pins.items():
            if net.startswith("@"):
                name = query["nets"][net[1:]]
                points = [components[inst] for inst, _ in nets[name]["pins"] if inst in components]
                far = min(points, key=lambda point: distance(point, here))
                wires.append("%s %s %.1f" % (pin, name, distance(far, here)))
                boxes.append((here, far))
            else:
                others = [point for point in new_nets[net] if point != here]
                if others:
                    far = max(others, key=lambda point: distance(point, here))
                    if pin not in ("Y", "QN"):
                        wires.append("%s %s %.1f" % (pin, net, distance(far, here)))
                    boxes.append((here, far))
        lines.append("%-10s %-8s %-9s %-38s %s" % (query[island + "_island"], role, cell, function, ", ".join(wires)))
    lines.append("")

    touched = {query["nets"][name] for name in query["nets"]}
    touched |= {"%s_%s" % (islands[key], side) for key in islands for side in ("high", "low")}
    for pair, old, new, bit in TIES:
        for inst, pin in [("%s_%s" % (pair, old), "L" if old == "low" else "H")]:
            net = next(name for name, entry in nets.items() if (inst, pin) in entry["pins"])
            touched.add(net)
            lines.append("%s: net %s moves from %s_%s to %s_%s, %.2f um apart" % (
                bit, net, pair, old, pair, new,
                distance(components["%s_%s" % (pair, old)], components["%s_%s" % (pair, new)])))
    lines.append("")
    lines.append("Touched nets in release 1.4 (%d, and %d new)" % (len(touched), len(new_nets)))
    reached = set()
    for name in sorted(touched):
        layers = sorted(nets[name]["layers"], key=lambda layer: (layer[0] == "V", int(layer[1])))
        reached |= nets[name]["layers"]
        lines.append("  %-24s %s" % (name, " ".join(layers)))

    # A neighbour is a net with a wire point inside the box of a new wire,
    # widened by a routing track each way.
    neighbours = {}
    margin = 0.2
    for a, b in boxes:
        x_low, x_high = min(a[0], b[0]) - margin, max(a[0], b[0]) + margin
        y_low, y_high = min(a[1], b[1]) - margin, max(a[1], b[1]) + margin
        for name, entry in nets.items():
            if name in touched or name in ("VDD", "VSS") or not entry["layers"]:
                continue
            if any(x_low <= x <= x_high and y_low <= y <= y_high for x, y in entry["points"]):
                neighbours[name] = entry["layers"]
    lines.append("")
    lines.append("Neighbours with wires in the boxes of the new wires: %d" % len(neighbours))
    by_layer = {layer: sum(1 for layers in neighbours.values() if layer in layers) for layer in ROUTING + VIAS}
    lines.append("  " + ", ".join("%s %d" % (layer, count) for layer, count in by_layer.items() if count))
    for layers in neighbours.values():
        reached |= layers
    kept = [layer for layer in ROUTING + VIAS if layer not in reached]
    # A signal route on the top signal layer can reach every layer up to it.
    lines.append("")
    lines.append("Layers reached by touched nets or neighbours: %s" % " ".join(
        layer for layer in ROUTING + VIAS if layer in reached))
    lines.append("Layers that no touched net or neighbour reaches: %s" % " ".join(kept))

    expected = round(len(touched | set(new_nets)) * REDRAW_RATIO)
    lines.append("")
    lines.append("Nets to route: %d touched and new; with release 1.4's ratio of redrawn to touched nets "
                 "(%.2f), about %d rerouted" % (len(touched | set(new_nets)), REDRAW_RATIO, expected))

    lines.append("")
    lines.append("Slack of the new endpoints, placement parasitics (ps)")
    for path in arguments.slack:
        for row in open(path).read().split("\n"):
            if row.strip():
                corner, label, kind, slack, start = row.split()
                lines.append("  %-3s %-5s %-6s %8.1f from %s" % (corner.upper(), label, kind, float(slack), start))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--query", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--slack", nargs=2, required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    try:
        report = estimate(arguments)
    except (OSError, ValueError, KeyError, StopIteration) as error:
        print("estimate: cannot run: %s" % error)
        return 1
    open(arguments.report, "w").write(report)
    sys.stdout.write(report)
    return 0


if __name__ == "__main__":
    sys.exit(main())
