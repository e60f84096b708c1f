#!/usr/bin/env python3
# ============================================================================
# query.py : nets and spare island of release 1.5's change order
# ============================================================================
# Finds the nets that the slip flag's logic reads in release 1.4's final top
# netlist by their logic function, not by name: every net is simulated on
# random patterns with the Liberty functions of its cells, and a net whose
# patterns equal a wanted function (or its inverse) is a candidate. Among
# equal candidates the one nearest the chosen island is taken.

import argparse
import gzip
import json
import random
import re
import sys

PATTERNS = 1024
MASK = (1 << PATTERNS) - 1
OUTPUT_PINS = {"Y", "QN", "Q", "H", "L", "CON", "SN", "GCLK"}


class QueryError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty, netlist and DEF
# ----------------------------------------------------------------------------
def read_functions(paths):
    functions = {}
    for path in paths:
        text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
        starts = [match for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin.group(2))
                direction = re.search(r"direction\s*:\s*(\w+)", pin.group(2))
                if function and direction and direction.group(1) == "output":
                    functions.setdefault(match.group(1), {})[pin.group(1)] = function.group(1)
    if not functions:
        raise QueryError("no cell functions in the Liberty files")
    return functions


def read_netlist(path, module):
    text = open(path).read()
    found = re.search(r"\bmodule\s+%s\s*\((.*?)\bendmodule" % re.escape(module), text, re.S)
    if not found:
        raise QueryError("no module %s in %s" % (module, path))
    cells = {}
    for match in re.finditer(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", found.group(1), re.S):
        master, name, body = match.groups()
        if master in ("input", "output", "inout", "wire", "assign"):
            continue
        pins = {pin: net.strip().lstrip("\\").strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name.lstrip("\\")] = (master, {pin: net for pin, net in pins.items() if net})
    return cells


def read_places(path):
    places = {}
    text = open(path).read()
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for match in re.finditer(r"-\s+(\S+)\s+\S+\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        places[match.group(1).replace("\\", "")] = (int(match.group(2)) / 1000.0, int(match.group(3)) / 1000.0)
    return places


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
def python_expression(function):
    return function.replace("!", "~").replace("*", " & ").replace("+", " | ").strip()


def simulate(cells, functions, forced, seed):
    generator = random.Random(seed)
    values, driver, states = {}, {}, {}
    for name, (master, pins) in cells.items():
        function = functions.get(master)
        if master.startswith("TIEHI"):
            if "H" in pins:
                values[pins["H"]] = MASK
            continue
        if master.startswith("TIELO"):
            if "L" in pins:
                values[pins["L"]] = 0
            continue
        if function is None or any("IQ" in text for text in function.values()) or master.startswith("ICG"):
            states[name] = forced.get(name, generator.getrandbits(PATTERNS))
            for pin, net in pins.items():
                if pin == "QN":
                    values[net] = ~states[name] & MASK
                elif pin in OUTPUT_PINS:
                    values[net] = states[name]
            continue
        for pin in function:
            if pin in pins:
                driver[pins[pin]] = name

    compiled = {}

    def evaluate(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            name = driver.get(current)
            if name is None:
                values[current] = generator.getrandbits(PATTERNS)
                stack.pop()
                continue
            master, pins = cells[name]
            inputs = [pins[pin] for pin in pins if pin not in functions[master]]
            missing = [net_name for net_name in inputs if net_name not in values]
            if missing:
                stack.extend(missing)
                continue
            environment = {pin: values[pins[pin]] for pin in pins if pin not in functions[master]}
            for pin, function in functions[master].items():
                if pin in pins:
                    code = compiled.setdefault(function, compile(python_expression(function), "liberty", "eval"))
                    values[pins[pin]] = eval(code, {}, environment) & MASK
            stack.pop()

    for _, (_, pins) in cells.items():
        for net in pins.values():
            evaluate(net)
    return values, states


# ----------------------------------------------------------------------------
# Query
# ----------------------------------------------------------------------------
def register(cells, pattern):
    names = [name for name in cells if re.fullmatch(pattern, name)]
    if len(names) != 1:
        raise QueryError("%d registers match %s" % (len(names), pattern))
    return names[0]


def query(arguments):
    functions = read_functions(arguments.liberty)
    cells = read_netlist(arguments.netlist, arguments.module)
    places = read_places(arguments.def_path)
    generator = random.Random(arguments.seed)

    flag_register = {
        "address": [register(cells, r"u_regport\.address_q\[%d\]\$\S*" % bit) for bit in range(8)],
        "write": register(cells, r"u_regport\.write_q\$\S*"),
        "write_data": register(cells, r"u_regport\.write_data_q\[2\]\$\S*"),
        "request": register(cells, r"u_regfile\.u_request_sync\.stage2\$\S*"),
        "ack": register(cells, r"u_regfile\.ack_q\$\S*"),
        "slip": register(cells, r"u_regfile\.u_monitor\.slip_event_q\$\S*"),
        "reset": register(cells, r"u_core_reset_sync\.stage2\$\S*"),
        "hold": register(cells, r"u_regfile\.hold_q\[2\]\$\S*"),
    }

    # Addresses at or one bit from 0x03 in three patterns of four, so that
    # the decode is seen both ways; request, write and reset mostly active.
    addresses = [generator.randrange(256) if index % 4 == 0 else 3 ^ (0 if index % 4 == 1 else 1 << generator.randrange(8))
                 for index in range(PATTERNS)]
    forced = {name: sum(((addresses[index] >> bit) & 1) << index for index in range(PATTERNS))
              for bit, name in enumerate(flag_register["address"])}
    often = lambda: generator.getrandbits(PATTERNS) | generator.getrandbits(PATTERNS)
    seldom = lambda: generator.getrandbits(PATTERNS) & generator.getrandbits(PATTERNS)
    forced[flag_register["request"]] = often()
    forced[flag_register["ack"]] = seldom()
    forced[flag_register["write"]] = often()
    forced[flag_register["reset"]] = seldom()
    values, states = simulate(cells, functions, forced, arguments.seed)

    address = [states[name] for name in flag_register["address"]]
    decode = MASK
    for bit, want in enumerate([1, 1, 0, 0, 0, 0, 0, 0]):
        decode &= address[bit] if want else ~address[bit] & MASK

    # The clk-domain reset is the synchronizer's output or its test bypass;
    # its function is found from the net that the monitor's counts read.
    hold_d = cells[flag_register["hold"]][1]["D"]
    slip_q = [name for name in cells if name.startswith("u_regfile.u_monitor.slip_q[")]
    select = [name for name in cells if name == "u_core_reset_sync.u_reset_select"]
    if len(select) != 1:
        raise QueryError("no reset select of the core reset synchronizer")
    reset_value = values[cells[select[0]][1]["Y"]]

    access = states[flag_register["request"]] & ~states[flag_register["ack"]] & reset_value & MASK
    wanted = {
        "access_n": ~access & MASK,
        "address3_n": ~decode & MASK,
        "write_n": ~states[flag_register["write"]] & MASK,
        "write_data2_n": ~states[flag_register["write_data"]] & MASK,
        "slip_n": ~states[flag_register["slip"]] & MASK,
        "reset_n": ~reset_value & MASK,
    }
    for name, value in wanted.items():
        if value in (0, MASK):
            raise QueryError("the patterns of %s are constant" % name)
    candidates = {name: sorted(net for net, value in values.items() if value == want) for name, want in wanted.items()}

    # The reset must be one that the monitor's counts read.
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
    counts_inputs = set()
    frontier = [cells[name][1]["D"] for name in slip_q]
    for _ in range(3):
        counts_inputs.update(frontier)
        following = []
        for net in frontier:
            name = drivers.get(net)
            if name and not cells[name][0].startswith(("SDF", "DFF")):
                following += [value for pin, value in cells[name][1].items() if pin not in OUTPUT_PINS]
        frontier = following
    candidates["reset_n"] = [net for net in candidates["reset_n"] if net in counts_inputs]

    # The flag flop stands in the island nearest the monitor's event register,
    # so that the clk leaf that it joins grows least; the decode and the read
    # term stand in the island nearest the read multiplexer of hold_q[2].
    islands = [entry for entry in json.load(open(arguments.islands))["islands"] if entry["unit"] == arguments.unit]
    if not islands:
        raise QueryError("no island of unit %s" % arguments.unit)
    drivers_of = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers_of[net] = name

    def nearest_island(anchor):
        x, y = places[anchor]
        island = min(islands, key=lambda entry: abs(entry["x"] - x) + abs(entry["y"] - y))
        prefix = "spare" + island["name"][len("island"):]
        if prefix + "_dff0" not in places:
            raise QueryError("no %s_dff0 in %s" % (prefix, arguments.def_path))
        return island["name"], prefix, places[prefix + "_dff0"]

    flag_island = nearest_island(flag_register["slip"])
    logic_island = nearest_island(drivers_of[hold_d])

    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            loads.setdefault(net, []).append(name)

    def nearest(net_names, spot):
        def distance(net):
            points = [places[name] for name in loads.get(net, []) if name in places]
            return min((abs(x - spot[0]) + abs(y - spot[1]) for x, y in points), default=1e9)
        return min(net_names, key=distance)

    at_flag = {"slip_n", "reset_n"}
    chosen_nets = {}
    for name, nets in candidates.items():
        if not nets:
            raise QueryError("no net carries %s" % name)
        chosen_nets[name] = nearest(nets, flag_island[2] if name in at_flag else logic_island[2])
    chosen_nets["read_old"] = hold_d
    chosen_nets["clock"] = cells[flag_register["slip"]][1]["CLK"]
    result = {
        "flag_island": flag_island[0], "flag_prefix": flag_island[1],
        "logic_island": logic_island[0], "logic_prefix": logic_island[1],
        "hold_register": flag_register["hold"], "slip_register": flag_register["slip"],
        "nets": chosen_nets, "candidates": candidates,
    }
    return result


def write_tcl(path, result):
    with open(path, "w") as stream:
        stream.write("# Written by metal/query.py from release 1.4's final top netlist\n")
        stream.write("set metal_flag_island %s\n" % result["flag_prefix"])
        stream.write("set metal_logic_island %s\n" % result["logic_prefix"])
        stream.write("set metal_hold_register {%s}\n" % result["hold_register"])
        for name, net in sorted(result["nets"].items()):
            stream.write("set metal_net(%s) {%s}\n" % (name, net))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--islands", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--module", default="slioch_cpr")
    parser.add_argument("--unit", default="register file and monitor")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--json", required=True)
    parser.add_argument("--tcl", required=True)
    arguments = parser.parse_args()
    try:
        result = query(arguments)
    except (QueryError, OSError, ValueError, KeyError) as error:
        print("query: %s" % error)
        return 1
    json.dump(result, open(arguments.json, "w"), indent=1)
    write_tcl(arguments.tcl, result)
    for name, net in sorted(result["nets"].items()):
        print("query: %-14s %s (of %d)" % (name, net, len(result["candidates"].get(name, [net]))))
    print("query: flag in %s, logic in %s" % (result["flag_island"], result["logic_island"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
