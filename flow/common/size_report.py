#!/usr/bin/env python3
# ============================================================================
# size_report.py : synthesized cells by unit, placed cells by origin
# ============================================================================
"""Count the cells of both levels by unit and by origin.

A register, clock gate or tie cell belongs to the unit in its own name. A
combinational cell counts with the registers and ports that its fan-out
reaches, in proportion where it reaches several units. Placed cells are
matched by instance name against the synthesized netlist.
"""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "checks"))
from scan_chains import read_cell_directions, read_netlist  # noqa: E402

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------
# Each unit lists the name prefixes of its cells, matched with bus indices
# removed, and the longest matching prefix wins. The last unit of a level,
# without prefixes, takes every other cell and the output ports.
PARTITION_UNITS = [
    ("angle units",                                  ["u_angle_array.g_angle.u_unit"]),
    ("symbol select and clock gate",                 ["u_angle_array."]),
    ("derotator",                                    ["u_derotator."]),
    ("deskew line control and valid line (SRAM A)",  ["u_deskew."]),
    ("re-skew line control and valid line (SRAM B)", ["u_reskew."]),
    ("phase delay",                                  ["u_phase_delay."]),
    ("port registers and configuration",             []),
]

TOP_UNITS = [
    ("distance input and phase output registers",    ["u_estimator."]),
    ("adder trees",                                  ["u_estimator.u_adder_tree"]),
    ("window",                                       ["u_estimator.u_window"]),
    ("min tree and argmin",                          ["u_estimator.u_argmin"]),
    ("unwrap",                                       ["u_estimator.u_unwrap"]),
    ("register port (rp_clk)",                       ["u_regport."]),
    ("register file",                                ["u_regfile."]),
    ("memory BIST",                                  ["u_mbist."]),
    ("test access port",                             ["u_tap."]),
    ("synchronizers, reset synchronizers included",  ["u_regport.u_ack_sync", "u_regfile.u_request_sync",
                                                      "u_mbist.u_start_sync", "u_tap.u_status_sync",
                                                      "u_tap.u_ack_sync", "u_core_reset_sync",
                                                      "u_rp_reset_sync"]),
    ("broadcast, configuration and reset registers", []),
]

UNLOADED  = "unloaded"
REGISTER  = re.compile(r"^(DFF|SDF|ICG|fakeregfile)")
FLIP_FLOP = re.compile(r"^(DFF|SDF)")
TIE       = re.compile(r"^TIE")
MACRO     = re.compile(r"^fakeregfile")
ANGLE     = re.compile(r"^u_angle_array\.g_angle\[(\d+)\]\.u_unit\.")


def unit_of(name, units):
    bare = re.sub(r"\[\d+\]", "", name)
    best, length = units[-1][0], 0
    for unit, prefixes in units:
        for prefix in prefixes:
            if bare.startswith(prefix) and len(prefix) > length:
                best, length = unit, len(prefix)
    return best


# ----------------------------------------------------------------------------
# Synthesized cells by unit
# ----------------------------------------------------------------------------
def bus_bits(name, span):
    if not span:
        return [name]
    step = -1 if span[0] >= span[1] else 1
    return ["%s[%d]" % (name, bit) for bit in range(span[0], span[1] + step, step)]


def count_units(module, cell_outputs, partition, units):
    """Cells and flip-flops per unit of one flat netlist."""
    own = units[-1][0]
    instances = {}
    driver_of = {}
    loads_of = collections.defaultdict(list)
    alias = {}
    for cell, name, pins in module.instances:
        if cell == "assign":
            alias[pins["Y"][0]] = pins["A"][0]
            continue
        instances[name] = (cell, pins)
        outputs = cell_outputs.get(cell, set())
        for pin, bits in pins.items():
            for net in bits:
                if pin in outputs:
                    driver_of[net] = name
                else:
                    loads_of[net].append(name)

    # Assigns as plain wires
    for target, source in alias.items():
        loads_of[source].extend(loads_of.get(target, []))
    port_nets = set()
    for port, (direction, span) in module.ports.items():
        if direction == "output":
            port_nets.update(bus_bits(port, span))
    port_nets.update(source for target, source in alias.items() if target in port_nets)

    # The partitions have no pin directions in the top's netlist, so a cell
    # that drives a partition input counts with the register behind it.
    def source_unit(name, depth=0):
        cell, pins = instances[name]
        outputs = cell_outputs.get(cell, set())
        for pin, bits in pins.items():
            if pin in outputs:
                continue
            for net in bits:
                driver = driver_of.get(net)
                if driver is None:
                    continue
                if REGISTER.match(instances[driver][0]):
                    return unit_of(driver, units)
                if depth < 4:
                    return source_unit(driver, depth + 1)
        return own

    shares = {}

    def reach(name):
        if name in shares:
            return shares[name]
        shares[name] = collections.Counter()
        cell, pins = instances[name]
        outputs = cell_outputs.get(cell, set())
        found = collections.Counter()
        for pin, bits in pins.items():
            if pin not in outputs:
                continue
            for net in bits:
                if net in port_nets:
                    found[own] += 1
                for load in loads_of.get(net, []):
                    load_cell = instances[load][0]
                    if load_cell == partition:
                        found[source_unit(name)] += 1
                    elif REGISTER.match(load_cell):
                        found[unit_of(load, units)] += 1
                    else:
                        found.update(reach(load))
        total = sum(found.values())
        if total:
            share = collections.Counter({unit: count / total for unit, count in found.items()})
        else:
            share = collections.Counter({UNLOADED: 1.0})
        shares[name] = share
        return share

    # Attribution
    cells = collections.Counter()
    flip_flops = collections.Counter()
    for name, (cell, pins) in instances.items():
        if MACRO.match(cell) or cell == partition:
            continue
        if REGISTER.match(cell) or TIE.match(cell):
            unit = unit_of(name, units)
            cells[unit] += 1
            if FLIP_FLOP.match(cell):
                flip_flops[unit] += 1
            continue
        for unit, share in reach(name).items():
            cells[unit] += share
    return cells, flip_flops


# ----------------------------------------------------------------------------
# Placed cells by origin
# ----------------------------------------------------------------------------
ORIGINS = [
    ("removed",   "removed by timing repair"),
    ("remapped",  "remapped by timing repair"),
    ("clock",     "clock tree buffers"),
    ("hold",      "hold buffers"),
    ("port",      "port buffers"),
    ("repair",    "buffers on long wires, slew, load"),
    ("tie",       "tie cells split by the layout"),
]


def origin_of(name, master, synthesized, partition):
    if master.startswith("FILLER") or master.startswith("DECAP"):
        return "fill"
    if master.startswith("TAPCELL"):
        return "taps"
    if MACRO.match(master) or master == partition:
        return "macros"
    if name in synthesized:
        return "synthesized"
    if TIE.match(master):
        return "tie"
    if name.startswith("clkbuf") or name.startswith("clock_balance") or name == "clk_partitions_root":
        return "clock"
    if name.startswith("hold"):
        return "hold"
    if re.match(r"(rebuffer|load_slew|max_length|split|wire)\d", name):
        return "repair"
    if re.match(r"(input|output)\d", name):
        return "port"
    if name.startswith("remap"):
        return "remapped"
    return "other: " + re.sub(r"\d+", "N", name)[:30]


def count_origins(def_path, synthesized, partition):
    origins = collections.Counter()
    inside = False
    with open(def_path) as def_file:
        for line in def_file:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside or not line.lstrip().startswith("- "):
                continue
            name, master = line.split()[1:3]
            origins[origin_of(name.replace("\\", ""), master, synthesized, partition)] += 1
    return origins


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def figure(value, signed=False):
    return ("{:+,.0f}" if signed else "{:,.0f}").format(value)


def measure(netlist, def_path, cell_outputs, partition, units):
    modules = {}
    read_netlist(netlist, modules)
    if len(modules) != 1:
        raise SystemExit("%s: expected one flat module, found %d" % (netlist, len(modules)))
    module = next(iter(modules.values()))
    cells, flip_flops = count_units(module, cell_outputs, partition, units)

    names = {name for cell, name, pins in module.instances if cell != "assign"}
    macros = sum(1 for cell, name, pins in module.instances if MACRO.match(cell) or cell == partition)
    origins = count_origins(def_path, names, partition)
    placed = sum(count for origin, count in origins.items() if origin not in ("fill", "taps", "macros"))
    synthesized = len(names) - macros
    origins["removed"] = origins["synthesized"] - synthesized

    angles = {ANGLE.match(name).group(1) for name in names if ANGLE.match(name)}
    partitions = sum(1 for cell, name, pins in module.instances if cell == partition)
    return {
        "module": module.name, "cells": cells, "flip_flops": flip_flops, "instances": len(names),
        "synthesized": synthesized, "origins": origins, "placed": placed, "angles": len(angles),
        "partitions": partitions,
    }


def whole_numbers(values):
    """Largest-remainder rounding, so that the rows add up to the total."""
    whole = {key: int(value) for key, value in values.items()}
    missing = round(sum(values.values())) - sum(whole.values())
    for key in sorted(values, key=lambda key: whole[key] - values[key])[:missing]:
        whole[key] += 1
    return whole


def unit_table(level, result, units, total_label):
    order = [unit for unit, prefixes in units]
    order += sorted(set(result["cells"]) - set(order))
    cells = whole_numbers({unit: result["cells"][unit] for unit in order})
    rows = []
    for unit in order:
        label = unit
        if unit == "angle units":
            label = "angle units, %d of %s cells" % (result["angles"], figure(cells[unit] / result["angles"]))
        rows.append((level, label, figure(cells[unit]), figure(result["flip_flops"][unit])))
    rows.append((level, total_label, figure(sum(cells.values())), figure(sum(result["flip_flops"].values()))))
    return rows


def layout_table(partition, top):
    count = top["partitions"]

    def row(label, partition_value, top_value, signed=False):
        hierarchy = count * partition_value + top_value
        return (label, figure(partition_value, signed), figure(top_value, signed), figure(hierarchy, signed))

    rows = [row("synthesized", partition["synthesized"], top["synthesized"])]
    for origin, label in ORIGINS:
        rows.append(row(label, partition["origins"][origin], top["origins"][origin], signed=True))
    others = sorted(origin for origin in set(partition["origins"]) | set(top["origins"]) if origin.startswith("other"))
    for origin in others:
        rows.append(row(origin, partition["origins"][origin], top["origins"][origin], signed=True))
    taps = (partition["origins"]["taps"], top["origins"]["taps"])
    rows.append(row("placed cells", partition["placed"], top["placed"]))
    rows.append(row("taps", *taps))
    rows.append(row("placed cells and taps", partition["placed"] + taps[0], top["placed"] + taps[1]))
    rows.append(row("fill, not counted", partition["origins"]["fill"], top["origins"]["fill"]))
    return rows


def format_table(header, rows, numeric_from):
    widths = [max(len(line[column]) for line in [header] + rows) for column in range(len(header))]
    lines = []
    for line in [header, None] + rows:
        if line is None:
            lines.append("  ".join("-" * width for width in widths))
            continue
        cells = [text.rjust(width) if column >= numeric_from else text.ljust(width)
                 for column, (text, width) in enumerate(zip(line, widths))]
        lines.append("  ".join(cells).rstrip())
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--cells", action="append", required=True, help="cell and macro models, for pin directions")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    for path in [arguments.partition_netlist, arguments.partition_def, arguments.top_netlist,
                 arguments.top_def] + arguments.cells:
        if not os.path.exists(path):
            raise SystemExit("size report: %s is missing" % path)
    cell_outputs = {}
    for path in arguments.cells:
        cell_outputs.update(read_cell_directions(path))

    # Both levels
    partition = measure(arguments.partition_netlist, arguments.partition_def, cell_outputs, None, PARTITION_UNITS)
    top = measure(arguments.top_netlist, arguments.top_def, cell_outputs, partition["module"], TOP_UNITS)

    # Synthesized cells table
    rows = unit_table("partition", partition, PARTITION_UNITS, "one partition in all")
    rows += unit_table("top", top, TOP_UNITS, "the top's own logic in all")
    lines = ["Synthesized cells by unit (%s, %s)" % (arguments.partition_netlist, arguments.top_netlist), ""]
    lines += format_table(("Level", "Unit", "Cells", "Flip-flops"), rows, 2)
    lines += ["", "Netlist instances with macros and partitions: %s in the partition, %s in the top"
              % (figure(partition["instances"]), figure(top["instances"])), ""]

    # Layout additions table
    lines += ["Placed cells by origin (%s, %s)" % (arguments.partition_def, arguments.top_def), ""]
    lines += format_table(("Cells", "partition", "top's own", "hierarchy"), layout_table(partition, top), 1)
    lines += ["", "The hierarchy column counts %d partitions and the top's own cells." % top["partitions"]]

    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
