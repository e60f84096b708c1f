#!/usr/bin/env python3
"""Power breakdown of a signed-off level by kind and by unit.

Reads the per-instance power that a whole sign-off run writes
(RUN/power/instances.tsv: internal, switching and leakage power per
instance, typical corner, on the power-virus workload's activity) and the
level's routed netlist, and prints

  * power by kind: clock (tree buffers and clock gates), sequential (flops
    and latches, clock pin power included), hold buffers, other repair
    buffers (setup, slew, length and port buffers), combinational, macro;
    leakage is a column of each kind;
  * power by unit: a register's unit is the first part of its hierarchical
    name; a cell without one takes the unit of the nearest register or
    macro that its output reaches (breadth first);
  * hold buffers by the kind of pin that the buffers behind them end at:
    scan input (SI of a scan flop),
    macro pin (an input of a hardened partition or an SRAM), output port,
    other.

Usage: breakdown.py --run build/signoff/LEVEL --netlist build/LEVEL/final.v
                    [--json OUT.json] [--label NAME]
Any line of the netlist or the power table that cannot be read stops the
script with an error; nothing is skipped.
"""
import argparse
import collections
import csv
import json
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB)")
REPAIR_PREFIXES = ("rebuffer", "load_slew", "max_length", "input", "output",
                   "split", "wire", "max_cap", "fanout")
CLOCK_PREFIXES = ("clkbuf", "clkload", "clock_balance", "clk_", "cts", "clock_pad")


def fail(message):
    sys.exit("breakdown: " + message)


def read_power(path):
    rows = {}
    with open(path) as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        need = {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}
        if not reader.fieldnames or not need <= set(reader.fieldnames):
            fail(f"{path}: columns {reader.fieldnames} lack {need}")
        for row in reader:
            try:
                rows[row["instance"]] = (row["cell"], float(row["internal_w"]),
                                         float(row["switching_w"]), float(row["leakage_w"]),
                                         float(row["total_w"]))
            except (TypeError, ValueError):
                fail(f"{path}: unreadable row {row}")
    if not rows:
        fail(f"{path}: no rows")
    return rows


def read_netlist(path):
    """Return {instance: (cell, {pin: net})}, module ports by direction."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if len(modules) != 1:
        fail(f"{path}: {len(modules)} modules, one expected")
    body = modules[0][2]
    ports = {"input": set(), "output": set()}
    # a port's bits are nets named PORT[i]; ports_of strips the index
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout"):
            names = statement.split(None, 1)[1]
            names = re.sub(r"\[[^\]]*\]", "", names)
            for name in names.split(","):
                ports.setdefault(head, set()).add(name.strip())
            continue
        if head in ("wire", "assign", "supply0", "supply1"):
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            fail(f"{path}: unreadable statement: {statement[:120]}")
        cell, name, pins = match.groups()
        name = name[1:] if name.startswith("\\") else name
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins):
            if not net:
                continue
            # a bus pin joined to a concatenation gets one entry a bit,
            # PIN[i], counted from the last element
            if net.startswith("{"):
                bits = [b.strip() for b in net.strip("{}").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    connections[f"{pin}[{index}]"] = bit[1:].strip() if bit.startswith("\\") else bit
            else:
                connections[pin] = net[1:].strip() if net.startswith("\\") else net
        instances[name] = (cell, connections)
    if not instances:
        fail(f"{path}: no instances")
    return instances, ports


def port_of(net):
    return re.sub(r"\[\d+\]$", "", net)


def kind_of(name, cell, macro_cells):
    base = cell.split("_ASAP7")[0]
    if cell in macro_cells:
        return "macro"
    if CLOCK_GATE.match(base) or name.startswith(CLOCK_PREFIXES):
        return "clock"
    if SEQUENTIAL.match(base):
        return "sequential"
    if name.startswith("hold"):
        return "hold buffer"
    if name.startswith(REPAIR_PREFIXES):
        return "repair buffer"
    return "combinational"


DEPTH = 1


def unit_of_name(name):
    if "." in name:
        return ".".join(name.split(".")[:DEPTH + 1][:-1]) if name.count(".") >= DEPTH else name.rsplit(".", 1)[0]
    match = re.match(r"(u_[A-Za-z0-9]+(?:_[A-Za-z]+)*)", name)
    return match.group(1) if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--macro", action="append", default=[],
                        help="cell name of a macro or hardened partition")
    parser.add_argument("--depth", type=int, default=1,
                        help="levels of the hierarchical name that name a unit")
    parser.add_argument("--json")
    parser.add_argument("--label", default="")
    args = parser.parse_args()
    global DEPTH
    DEPTH = args.depth

    power = read_power(f"{args.run}/power/instances.tsv")
    instances, ports = read_netlist(args.netlist)
    macro_cells = set(args.macro)

    # Nets: driver and loads
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if cell in macro_cells or pin not in OUTPUT_PINS:
                loads[net].append((name, pin))
    outputs = {}
    for name, (cell, pins) in instances.items():
        outputs[name] = [net for pin, net in pins.items() if pin in OUTPUT_PINS]

    # Unit of each instance
    unit = {}
    for name, (cell, pins) in instances.items():
        if cell in macro_cells:
            unit[name] = name
        else:
            u = unit_of_name(name)
            if u and SEQUENTIAL.match(cell) or (u and "." in name):
                unit[name] = u
    def nearest_unit(start):
        seen = {start}
        frontier = [start]
        for _ in range(64):
            following = []
            for inst in frontier:
                for net in outputs.get(inst, []):
                    if port_of(net) in ports["output"]:
                        return "ports"
                    for load, pin in loads.get(net, []):
                        if load in unit:
                            return unit[load]
                        if load not in seen:
                            seen.add(load)
                            following.append(load)
            if not following:
                return "unconnected"
            frontier = following
        return "unresolved"
    for name in instances:
        if name not in unit:
            unit[name] = nearest_unit(name)

    # Sums
    by_kind = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    missing = [name for name in instances if name not in power]
    physical = re.compile(r"^(FILLER|TAPCELL|DECAP|TIEHI|TIELO)")
    missing = [m for m in missing if not physical.match(instances[m][0])]
    if missing:
        fail(f"{len(missing)} netlist instances without power, first {missing[:5]}")
    total = [0.0, 0.0, 0.0, 0.0]
    for name, (cell, internal, switching, leakage, tot) in power.items():
        if name not in instances:
            if physical.match(cell):
                total = [a + b for a, b in zip(total, (internal, switching, leakage, tot))]
                by_kind["physical"][0] += 1
                for i, v in enumerate((internal, switching, leakage, tot)):
                    by_kind["physical"][i + 1] += v
                continue
            fail(f"power row {name} is not in the netlist")
        kind = kind_of(name, cell, macro_cells)
        u = unit[name] if kind != "macro" else "macros"
        for table, key in ((by_kind, kind), (by_unit, u)):
            table[key][0] += 1
            for i, v in enumerate((internal, switching, leakage, tot)):
                table[key][i + 1] += v
        total = [a + b for a, b in zip(total, (internal, switching, leakage, tot))]

    # Hold buffers by endpoint kind, through any buffers behind them
    scan_pins = {"SI"}
    hold_kinds = collections.Counter()
    hold_power = collections.Counter()
    for name, (cell, pins) in instances.items():
        if not name.startswith("hold"):
            continue
        # follow buffers forward to the first non-hold load
        frontier = [name]
        endpoint = None
        for _ in range(64):
            following = []
            for inst in frontier:
                for net in outputs.get(inst, []):
                    if port_of(net) in ports["output"]:
                        endpoint = endpoint or "output port"
                    for load, pin in loads.get(net, []):
                        if BUFFER.match(instances[load][0]):
                            following.append(load)
                        elif instances[load][0] in macro_cells:
                            endpoint = endpoint or "macro pin"
                        elif pin in scan_pins:
                            endpoint = endpoint or "scan input"
                        else:
                            endpoint = endpoint or "other"
            if endpoint or not following:
                break
            frontier = following
        endpoint = endpoint or "unconnected"
        hold_kinds[endpoint] += 1
        hold_power[endpoint] += power[name][4]

    mw = 1e3
    print(f"== power breakdown {args.label}: run {args.run}, netlist {args.netlist}")
    print(f"total {total[3]*mw:.3f} mW (internal {total[0]*mw:.3f}, switching {total[1]*mw:.3f}, leakage {total[2]*mw:.3f})")
    print(f"{'kind':<16}{'cells':>8}{'internal':>11}{'switching':>11}{'leakage':>10}{'total mW':>10}")
    for key, (n, a, b, c, d) in sorted(by_kind.items(), key=lambda kv: -kv[1][4]):
        print(f"{key:<16}{n:>8}{a*mw:>11.3f}{b*mw:>11.3f}{c*mw:>10.3f}{d*mw:>10.3f}")
    print(f"{'unit':<24}{'cells':>8}{'total mW':>10}{'leakage':>10}")
    for key, (n, a, b, c, d) in sorted(by_unit.items(), key=lambda kv: -kv[1][4]):
        print(f"{key:<24}{n:>8}{d*mw:>10.3f}{c*mw:>10.3f}")
    print("hold buffers by endpoint kind")
    for key in sorted(hold_kinds):
        print(f"  {key:<16}{hold_kinds[key]:>6}{hold_power[key]*mw:>10.3f} mW")
    if args.json:
        json.dump({"label": args.label, "run": args.run,
                   "total_mw": total[3] * mw,
                   "kind": {k: {"cells": v[0], "internal_mw": v[1]*mw, "switching_mw": v[2]*mw,
                                "leakage_mw": v[3]*mw, "total_mw": v[4]*mw} for k, v in by_kind.items()},
                   "unit": {k: {"cells": v[0], "total_mw": v[4]*mw, "leakage_mw": v[3]*mw}
                            for k, v in by_unit.items()},
                   "hold": {k: {"cells": hold_kinds[k], "total_mw": hold_power[k]*mw} for k in hold_kinds}},
                  open(args.json, "w"), indent=1, sort_keys=True)


if __name__ == "__main__":
    main()
