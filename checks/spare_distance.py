#!/usr/bin/env python3
# ============================================================================
# spare_distance.py : spare islands, register distances and clock leaves
# ============================================================================

import argparse
import csv
import fnmatch
import json
import os
import re
import sys
import tomllib

from scan_chains import Level, read_netlist

ROLES = {
    "dff0": "SDFHx1_ASAP7_75t_R", "dff1": "SDFHx1_ASAP7_75t_R",
    "tiehi": "TIEHIx1_ASAP7_75t_R", "tielo": "TIELOx1_ASAP7_75t_R",
    "inv0": "INVx2_ASAP7_75t_R", "inv1": "INVx2_ASAP7_75t_R",
    "nand0": "NAND2x1_ASAP7_75t_R", "nand1": "NAND2x1_ASAP7_75t_R",
    "nor0": "NOR2x1_ASAP7_75t_R", "nor1": "NOR2x1_ASAP7_75t_R",
    "buf4": "BUFx4_ASAP7_75t_R", "aoi22": "AOI22x1_ASAP7_75t_R",
    "oai21": "OAI21x1_ASAP7_75t_R", "xor2": "XOR2x1_ASAP7_75t_R",
}
SPARE = re.compile(r"^spare(\d\d)_(%s)$" % "|".join(ROLES))
TIES = {"tiehi": "high", "tielo": "low"}
REGISTER = re.compile(r"^(SDF|DFF)")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_REPEATER = re.compile(r"^(BUF|INV|HB|CKINV)\w*_ASAP7_75t_")
CLOCK_PIN = "CLK"

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
TURNED = ("E", "W", "FE", "FW")


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
def read_lefs(paths):
    """Sizes, output pins and input pins of every macro. A bus pin counts
    under its base name too, as the netlist reader names it."""
    sizes, outputs, inputs = {}, {}, {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro, pin = words[1], None
                outputs.setdefault(macro, set())
                inputs.setdefault(macro, set())
            elif words[:1] == ["SIZE"] and macro and pin is None:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[:1] == ["PIN"] and macro:
                pin = words[1]
            elif words[:2] == ["DIRECTION", "OUTPUT"] and pin:
                outputs[macro].update({pin, pin.split("[")[0]})
            elif words[:2] == ["DIRECTION", "INPUT"] and pin:
                inputs[macro].add(pin)
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
                pin = None
    return sizes, outputs, inputs


def read_def(path):
    units, die, components = 1000, None, {}
    inside = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = tuple(value / units for value in numbers[:4])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = COMPONENT.match(line)
            if match:
                name, master, _, x, y, orient = match.groups()
                components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
    if die is None or not components:
        raise CheckError("%s holds no die area or no placed components" % path)
    return die, components


def box(component, sizes):
    master, x, y, orient = component
    if master not in sizes:
        raise CheckError("no abstract of %s" % master)
    width, height = sizes[master]
    if orient in TURNED:
        width, height = height, width
    return x, y, x + width, y + height


def centre(component, sizes):
    left, bottom, right, top = box(component, sizes)
    return (left + right) / 2, (bottom + top) / 2


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# ----------------------------------------------------------------------------
# Islands
# ----------------------------------------------------------------------------
def find_islands(components, sizes, listed):
    """Islands of the layout by number, with their cells and centre, and
    the faults against the islands that islands.json lists."""
    members = {}
    for name, component in components.items():
        match = SPARE.match(name)
        if match:
            members.setdefault("island" + match.group(1), {})[match.group(2)] = (name, component)

    faults = []
    for island in sorted(set(listed) - set(members)):
        faults.append("%s is listed but has no cell in the layout" % island)
    for island in sorted(set(members) - set(listed)):
        faults.append("%s is in the layout but not listed" % island)

    islands = {}
    for island, cells in sorted(members.items()):
        for role in sorted(set(ROLES) - set(cells)):
            faults.append("%s has no %s cell" % (island, role))
        for role, (name, component) in sorted(cells.items()):
            if component[0] != ROLES[role]:
                faults.append("%s is %s, not %s" % (name, component[0], ROLES[role]))
        boxes = [box(component, sizes) for _, component in cells.values()]
        left = min(b[0] for b in boxes)
        bottom = min(b[1] for b in boxes)
        right = max(b[2] for b in boxes)
        top = max(b[3] for b in boxes)
        islands[island] = {"centre": ((left + right) / 2, (bottom + top) / 2), "cells": cells,
                           "unit": listed.get(island, {}).get("unit", "")}
    return islands, faults


def find_used(level, inputs, components):
    """Spare cells that a metal-only change uses, by name with the reason.
    A cell is used when an input has left its own island's tie nets or its
    output drives a net. A tie cell is used when its net reaches a cell
    outside its island."""
    used, faults = {}, []
    found = set()
    for cell, name, pins in level.module.instances:
        match = SPARE.match(name)
        if not match:
            continue
        found.add(name)
        number, role = match.groups()
        ties = {"spare%s_high" % number, "spare%s_low" % number}
        reasons = []
        if role in TIES:
            own = "spare%s_%s" % (number, TIES[role])
            nets = [net for pin, bits in pins.items() for net in bits]
            strangers = sorted({load for net in nets for _, load, _ in level.loads.get(net, [])
                                if not load.startswith("spare%s_" % number)})
            if nets != [own]:
                reasons.append("output on %s" % (" ".join(nets) or "no net"))
            elif strangers:
                reasons.append("%s feeds %s" % (own, strangers[0]))
        else:
            for pin in sorted(inputs.get(cell, set()) - set(pins)):
                reasons.append("%s open" % pin)
            for pin, bits in sorted(pins.items()):
                if pin in inputs.get(cell, set()):
                    away = [net for net in bits if net not in ties]
                    if away:
                        reasons.append("%s on %s" % (pin, away[0]))
                elif bits:
                    reasons.append("%s drives %s" % (pin, bits[0]))
        if reasons:
            used[name] = "island" + number, ", ".join(reasons)
    for name in sorted(name for name in components if SPARE.match(name) and name not in found):
        faults.append("%s is in the layout but not in the netlist" % name)
    return used, faults


# ----------------------------------------------------------------------------
# Registers by unit
# ----------------------------------------------------------------------------
def find_registers(components, sizes):
    return {name: centre(component, sizes) for name, component in components.items()
            if REGISTER.match(component[0]) and not SPARE.match(name)}


def unit_of(name, units):
    return next((unit for unit in units
                 if any(fnmatch.fnmatchcase(name, pattern) for pattern in unit["patterns"])), None)


# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------
def trace_clock(net, level, ports, cache):
    """Source of a clock net: ('port', PORT, INVERTED) through buffers and
    inverters only, else ('gated', GATE, _) or ('other', what stops the
    trace, _)."""
    path = []
    inversions = 0
    result = None
    for _ in range(200):
        if net in cache:
            kind, source, inverted = cache[net]
            result = (kind, source, (inversions + inverted) % 2)
            break
        path.append((net, inversions))
        if net in ports:
            result = ("port", net, inversions % 2)
            break
        if net not in level.driver:
            result = ("other", "no driver of %s" % net, 0)
            break
        cell, name, _, pins = level.driver[net]
        if CLOCK_GATE.match(cell):
            result = ("gated", name, 0)
            break
        if (CLOCK_REPEATER.match(cell) or cell == "assign") and "A" in pins:
            inversions += cell.startswith("INV")
            net = pins["A"][0]
            continue
        result = ("other", "%s %s" % (cell, name), 0)
        break
    if result is None:
        result = ("other", "no end", 0)
    for visited, before in path:
        cache[visited] = (result[0], result[1], (result[2] - before) % 2)
    return result


def find_leaves(level, ports, partition, registers, clocks):
    """Ungated leaf nets of each clock with the centres of their registers,
    and the counts of nets left out and why."""
    loads = {}
    for cell, name, pins in level.module.instances:
        if CLOCK_PIN in pins and REGISTER.match(cell) and name in registers:
            loads.setdefault(pins[CLOCK_PIN][0], []).append(name)
    feeds = {bits[0] for cell, _, pins in level.module.instances if cell == partition
             for pin, bits in pins.items() if pin == "clk"}

    leaves = {clock: {} for clock in clocks}
    left_out = {}
    cache = {}
    for net, names in sorted(loads.items()):
        kind, source, inverted = trace_clock(net, level, ports, cache)
        if net in feeds:
            kind = "partition clock"
        elif kind == "port" and source not in clocks:
            kind = "other"
        if kind == "port":
            leaves[source][net] = (inverted, [(name, registers[name]) for name in names])
        else:
            left_out[kind] = left_out.get(kind, 0) + 1
    if feeds:
        left_out["partition clock feeds"] = len(feeds)
    return leaves, left_out


def nearest_leaf(point, nets):
    """Nearest net as (net, distance, edge), the edge that its registers
    see of the clock."""
    best = None
    for net, (inverted, members) in sorted(nets.items()):
        for _, place in members:
            reach = distance(point, place)
            if best is None or reach < best[1]:
                best = (net, reach, "fall" if inverted else "rise")
    return best


# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------
def move_islands(def_path, components, sizes, die, registers, units, listed, unit_name, step, limit, output,
                 left_out=()):
    """Copies the DEF with every island within the limit of the unit's
    least-served register moved by step (Manhattan), each in the direction
    that keeps it in the die and takes it farthest from that register.
    Every control register has more than one island within reach, so a
    single island moved fails nothing. Islands left out of the check are
    neither counted nor moved."""
    islands, _ = find_islands(components, sizes, listed)
    islands = {name: island for name, island in islands.items() if name not in left_out}
    served = []
    for register, place in sorted(registers.items()):
        unit = unit_of(register, units)
        if unit is not None and unit["name"] == unit_name:
            reach = sorted(name for name, island in islands.items() if distance(place, island["centre"]) <= limit)
            served.append((len(reach), register, place, reach))
    if not served:
        raise CheckError("no register of unit %s" % unit_name)
    _, register, place, chosen = min(served)

    half = step / 2
    directions = [(step, 0), (-step, 0), (0, step), (0, -step),
                  (half, half), (half, -half), (-half, half), (-half, -half)]
    shifts = {}
    for name in chosen:
        boxes = [box(component, sizes) for _, component in islands[name]["cells"].values()]
        inside = [(dx, dy) for dx, dy in directions
                  if all(die[0] <= b[0] + dx and b[2] + dx <= die[2] and die[1] <= b[1] + dy and b[3] + dy <= die[3]
                         for b in boxes)]
        if not inside:
            raise CheckError("%s cannot move by %.1f um inside the die" % (name, step))
        centre_x, centre_y = islands[name]["centre"]
        shifts[name] = max(
            inside, key=lambda shift: distance(place, (centre_x + shift[0], centre_y + shift[1])))

    units_per_um = 1000
    with open(def_path) as source, open(output, "w") as copy:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units_per_um = int(line.split()[3])
            match = COMPONENT.match(line)
            spare = SPARE.match(match.group(1).replace("\\", "")) if match else None
            if spare and "island" + spare.group(1) in shifts:
                dx, dy = shifts["island" + spare.group(1)]
                x = int(match.group(4)) + round(dx * units_per_um)
                y = int(match.group(5)) + round(dy * units_per_um)
                line = line[:match.start(4)] + str(x) + line[match.end(4):match.start(5)] + str(y) + line[match.end(5):]
            copy.write(line)
    print("spare distance: %s of unit %s has %d islands within %.0f um: %s, moved by %.0f um in %s"
          % (register, unit_name, len(chosen), limit, " ".join(chosen), step, output))


# ----------------------------------------------------------------------------
# Spare list
# ----------------------------------------------------------------------------
def write_list(path, islands, nearest, clocks, used=None):
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream)
        header = ["instance", "cell", "x_um", "y_um", "orientation", "island"]
        if used is not None:
            header.append("used")
        for clock in clocks:
            header += [clock + "_leaf_net", clock + "_leaf_um", clock + "_leaf_edge"]
        writer.writerow(header)
        for island, entry in sorted(islands.items()):
            for name, (master, x, y, orient) in sorted(entry["cells"].values()):
                row = [name, master, "%.3f" % x, "%.3f" % y, orient, island]
                if used is not None:
                    row.append("yes" if name in used else "no")
                for clock in clocks:
                    found = nearest[island].get(clock)
                    row += [found[0], "%.2f" % found[1], found[2]] if found else ["", "", ""]
                writer.writerow(row)


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
def read_level(arguments, outputs, registers):
    modules = read_netlist(arguments.netlist, {})
    if arguments.level not in modules:
        raise CheckError("no module %s in %s" % (arguments.level, arguments.netlist))
    module = modules[arguments.level]
    for cell, name, _ in module.instances:
        if REGISTER.match(cell) and not SPARE.match(name) and name not in registers:
            raise CheckError("register %s of the netlist is not in the layout" % name)
    return Level(module, outputs, modules)


def check(arguments):
    table = tomllib.load(open(arguments.units, "rb"))
    units = table[arguments.level]["unit"]
    limits = table["distance"]
    listed = {island["name"]: island for island in json.load(open(arguments.islands))["islands"]}
    sizes, outputs, inputs = read_lefs(arguments.lef)
    die, components = read_def(arguments.def_path)
    registers = find_registers(components, sizes)

    # Spare cells in use
    level = None
    used, used_faults, left_out = {}, [], set()
    if arguments.mark_used:
        level = read_level(arguments, outputs, registers)
        used, used_faults = find_used(level, inputs, components)
        left_out = {island for island, _ in used.values()}

    if arguments.move_unit:
        unit = next((unit for unit in units if unit["name"] == arguments.move_unit), None)
        if unit is None:
            raise CheckError("no unit %s at %s" % (arguments.move_unit, arguments.level))
        limit = limits["control_um"] if unit["control"] else limits["other_um"]
        move_islands(arguments.def_path, components, sizes, die, registers, units, listed,
                     arguments.move_unit, arguments.move_um, limit, arguments.moved_def, left_out)
        return 0

    print("spare distance: %s, %s with %s, %d islands listed" % (arguments.level, arguments.def_path,
                                                                arguments.netlist, len(listed)))
    failures = 0
    islands, faults = find_islands(components, sizes, listed)
    for fault in faults + used_faults:
        print("spare distance: %s: FAIL" % fault)
        failures += 1
    if not islands:
        raise CheckError("no spare island in %s" % arguments.def_path)
    if arguments.mark_used:
        for name, (island, reason) in sorted(used.items()):
            print("spare distance: %s used (%s)" % (name, reason))
        print("spare distance: %d spare cells used in %d islands (%s), %d islands keep all their cells"
              % (len(used), len(left_out), " ".join(sorted(left_out)) or "none", len(set(islands) - left_out)))
    places = {name: island["centre"] for name, island in islands.items() if name not in left_out}
    if not places:
        raise CheckError("no island keeps all its cells")

    # Registers by unit
    members = {unit["name"]: [] for unit in units}
    strays = []
    for name, place in sorted(registers.items()):
        unit = unit_of(name, units)
        if unit is None:
            strays.append(name)
            continue
        closest = min(places, key=lambda island: distance(place, places[island]))
        members[unit["name"]].append((distance(place, places[closest]), name))
    for name in strays[:10]:
        print("spare distance: register %s belongs to no unit: FAIL" % name)
    if strays:
        print("spare distance: %d registers belong to no unit" % len(strays))
        failures += 1

    for unit in units:
        found = members[unit["name"]]
        if not found:
            continue
        limit = limits["control_um"] if unit["control"] else limits["other_um"]
        reach, farthest = max(found)
        own = sum(island["unit"] == unit["name"] for name, island in islands.items() if name in places)
        verdict = "ok" if reach <= limit else "FAIL"
        failures += verdict != "ok"
        print("spare distance: unit %-40s %-7s %5d registers %3d islands  farthest %6.2f um (limit %2.0f) at %s: %s"
              % (unit["name"], "control" if unit["control"] else "other", len(found), own, reach, limit,
                 farthest, verdict))

    # Clock leaves of each island
    if level is None:
        level = read_level(arguments, outputs, registers)
    ports = {port for port, (direction, _) in level.module.ports.items() if direction == "input"}
    leaves, skipped = find_leaves(level, ports, arguments.partition, registers, arguments.clock)
    print("spare distance: leaf nets %s; left out %s" % (
        ", ".join("%s %d" % (clock, len(leaves[clock])) for clock in arguments.clock),
        ", ".join("%s %d" % item for item in sorted(skipped.items())) or "none"))

    nearest = {}
    for island, entry in sorted(islands.items()):
        place = entry["centre"]
        nearest[island] = {clock: nearest_leaf(place, leaves[clock]) for clock in arguments.clock}
        if island in left_out:
            cells = sorted(name for name, _ in entry["cells"].values() if name in used)
            print("spare distance: %s (%7.2f, %6.2f) %-40s used by %s: left out"
                  % (island, place[0], place[1], entry["unit"], " ".join(cells)))
            continue
        missing = [clock for clock in arguments.clock if nearest[island][clock] is None]
        verdict = "FAIL" if missing else "ok"
        failures += bool(missing)
        figures = "  ".join("%s %s%s %.2f um" % (clock, found[0], " (fall)" if found[2] == "fall" else "", found[1])
                            if found else "%s none" % clock
                            for clock, found in nearest[island].items())
        print("spare distance: %s (%7.2f, %6.2f) %-40s %s: %s"
              % (island, place[0], place[1], entry["unit"], figures, verdict))

    if arguments.list and failures:
        print("spare distance: no spare list from a failing layout")
    elif arguments.list:
        write_list(arguments.list, islands, nearest, arguments.clock, used if arguments.mark_used else None)
        print("spare distance: %d spare cells listed in %s"
              % (sum(len(island["cells"]) for island in islands.values()), arguments.list))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--units", required=True)
    parser.add_argument("--islands", required=True, help="islands.json of the level")
    parser.add_argument("--clock", action="append", required=True, help="clock port of the level")
    parser.add_argument("--partition", default="cpr_subcarrier")
    parser.add_argument("--list", help="CSV of the spare cells to write")
    parser.add_argument("--move-unit", help="write a copy of the DEF with the islands of this unit's least-served register moved")
    parser.add_argument("--move-um", type=float, default=60.0)
    parser.add_argument("--moved-def")
    parser.add_argument("--mark-used", action="store_true",
                        help="mark the spare cells that a metal-only change uses and leave their islands out")
    arguments = parser.parse_args()

    try:
        for path in [arguments.def_path, arguments.netlist, arguments.units, arguments.islands] + arguments.lef:
            if not os.path.exists(path):
                raise CheckError("%s is missing" % path)
        status = check(arguments)
    except (CheckError, OSError, KeyError, ValueError, SystemExit) as error:
        print("spare distance: cannot run: %s" % error)
        status = 2
    if arguments.move_unit:
        return status
    print("CHECK %s spare distance" % ("PASS" if status == 0 else "FAIL"))
    return status


if __name__ == "__main__":
    sys.exit(main())
