#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : trace scan chains and write the shift expectation
# ============================================================================

import argparse
import fnmatch
import os
import re
import sys

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(S?L|R)$")
INVERTER = re.compile(r"^INVx\d+\w*_ASAP7_75t_(S?L|R)$")
BUFFER = re.compile(r"^(BUFx\d+\w*|HB\dxp\d+)_ASAP7_75t_(S?L|R)$")
TIE_LOW = re.compile(r"^TIELOx\d+_ASAP7_75t_(S?L|R)$")
TIED_PINS = ("CLK", "D", "SI", "SE")
FLAG_TIED_PINS = ("SI", "SE")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|\S")


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------
def strip_name(token):
    return token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # port -> (direction, msb, lsb)
        self.widths = {}         # bus net -> (msb, lsb)
        self.instances = []      # (cell, instance, {pin: [bit nets, msb first]})


def tokens_of(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def read_range(tokens, position):
    if tokens[position] != "[":
        return None, position
    msb = int(tokens[position + 1])
    lsb = int(tokens[position + 3])
    return (msb, lsb), position + 5


def expand(module, tokens, position):
    """Reads one connection expression, returns its bit nets, msb first."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = expand(module, tokens, position)
            bits.extend(part)
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if token == ")":
        return [], position
    if "'" in token:
        width, value = token.split("'")
        digits = value[1:]
        if value[0] in "bB":
            return ["const:" + bit for bit in digits.zfill(int(width))], position + 1
        number = int(digits, 16 if value[0] in "hH" else 10)
        return ["const:" + bit for bit in format(number, "0%db" % int(width))], position + 1
    name = strip_name(token)
    position += 1
    if tokens[position] == "[":
        if tokens[position + 2] == ":":
            msb, lsb = int(tokens[position + 1]), int(tokens[position + 3])
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, bit) for bit in range(msb, lsb + step, step)], position + 5
        return ["%s[%s]" % (name, tokens[position + 1])], position + 3
    if name in module.widths:
        msb, lsb = module.widths[name]
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, bit) for bit in range(msb, lsb + step, step)], position
    return [name], position


def read_netlist(path, modules):
    tokens = tokens_of(path)
    position = 0
    module = None
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            module = Module(strip_name(tokens[position + 1]))
            modules[module.name] = module
            while tokens[position] != ";":
                position += 1
            position += 1
        elif token == "endmodule":
            module = None
            position += 1
        elif module is None:
            position += 1
        elif token in ("input", "output", "inout", "wire", "reg"):
            direction = token
            position += 1
            span, position = read_range(tokens, position)
            while True:
                name = strip_name(tokens[position])
                if span:
                    module.widths[name] = span
                if direction in ("input", "output", "inout"):
                    module.ports[name] = (direction, span)
                position += 1
                if tokens[position] == ",":
                    position += 1
                    continue
                break
            position += 1
        elif token == "assign":
            left, position = expand(module, tokens, position + 1)
            right, position = expand(module, tokens, position + 1)
            for target, source in zip(left, right):
                module.instances.append(("assign", "assign:" + target, {"Y": [target], "A": [source]}))
            position += 1
        elif token in ("always", "initial", "parameter", "localparam"):
            raise SystemExit("%s: behavioral code in a netlist (%s)" % (path, token))
        else:
            cell = strip_name(token)
            name = strip_name(tokens[position + 1])
            position += 2
            pins = {}
            if tokens[position] != "(":
                raise SystemExit("%s: unreadable statement at %s %s" % (path, cell, name))
            position += 1
            while tokens[position] != ")":
                if tokens[position] == ".":
                    pin = strip_name(tokens[position + 1])
                    bits, position = expand(module, tokens, position + 3)
                    pins[pin] = bits
                    position += 1
                    if tokens[position] == ",":
                        position += 1
                else:
                    position += 1
            position += 2
            module.instances.append((cell, name, pins))
    return modules


def read_cell_directions(path):
    """Pin directions of the cell models, one module each."""
    outputs = {}
    current = None
    for line in open(path):
        found = re.match(r"\s*module\s+(\S+?)\s*\(", line)
        if found:
            current = found.group(1)
            outputs[current] = set()
            continue
        found = re.match(r"\s*output\s+(?:reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)", line)
        if found and current:
            outputs[current].add(found.group(1))
    return outputs


# ----------------------------------------------------------------------------
# Tracer
# ----------------------------------------------------------------------------
class Level:
    def __init__(self, module, cell_outputs, modules):
        self.module = module
        self.driver = {}
        self.loads = {}
        for cell, name, pins in module.instances:
            if cell in modules:
                outputs = {port for port, (direction, _) in modules[cell].ports.items() if direction == "output"}
            elif cell == "assign":
                outputs = {"Y"}
            elif cell in cell_outputs:
                outputs = cell_outputs[cell]
            elif cell.startswith("fakeregfile"):
                outputs = {"rdata_out"}
            else:
                outputs = set()
            for pin, bits in pins.items():
                for index, net in enumerate(bits):
                    width = len(bits)
                    label = pin if width == 1 else "%s[%d]" % (pin, width - 1 - index)
                    if pin in outputs:
                        self.driver[net] = (cell, name, label, pins)
                    else:
                        self.loads.setdefault(net, []).append((cell, name, label))


def port_bit(port, bit, module):
    return "%s[%d]" % (port, bit) if module.widths.get(port) else port


def trace(levels, modules, module_name, chain, prefix=""):
    """Walks a chain back from scan_out[chain] to scan_in[chain]. Returns the
    flops from scan input to scan output and the number of inversions."""
    level = levels[module_name]
    module = level.module
    net = port_bit("scan_out", chain, module)
    flops = []
    inversions = 0
    for _ in range(1000000):
        if net == port_bit("scan_in", chain, module):
            return list(reversed(flops)), inversions, None
        if net.startswith("scan_in[") or net.startswith("const:"):
            return list(reversed(flops)), inversions, "reaches %s at %s" % (net, prefix or module_name)
        if net not in level.driver:
            return list(reversed(flops)), inversions, "net %s has no driver in %s" % (net, prefix or module_name)
        cell, name, label, pins = level.driver[net]
        if SCAN_FLOP.match(cell):
            flops.append(prefix + name)
            inversions += 1
            net = pins["SI"][0]
        elif INVERTER.match(cell):
            inversions += 1
            net = pins["A"][0]
        elif BUFFER.match(cell) or cell == "assign":
            net = pins["A"][0]
        elif cell in modules and label.startswith("scan_out["):
            inner = int(label[len("scan_out["):-1])
            inner_flops, inner_inversions, error = trace(levels, modules, cell, inner, prefix + name + ".")
            flops.extend(reversed(inner_flops))
            inversions += inner_inversions
            if error:
                return list(reversed(flops)), inversions, error
            bits = pins["scan_in"]
            net = bits[len(bits) - 1 - inner]
        else:
            return list(reversed(flops)), inversions, "%s %s (%s) drives the chain" % (cell, prefix + name, label)
    return list(reversed(flops)), inversions, "no end"


# ----------------------------------------------------------------------------
# Recorded orders
# ----------------------------------------------------------------------------
def read_record(path):
    chains = {}
    current = None
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        if line.startswith("chain "):
            fields = line.split()
            current = int(fields[1])
            chains[current] = []
        else:
            chains[current].append(line.strip().replace("\\", ""))
    return chains


def scan_flops(modules, module_name, prefix=""):
    """Scan flops of a module and its submodules as {full name: (module,
    instance name, pins)}."""
    found = {}
    for cell, name, pins in modules[module_name].instances:
        if SCAN_FLOP.match(cell):
            found[prefix + name] = (module_name, name, pins)
        elif cell in modules:
            found.update(scan_flops(modules, cell, prefix + name + "."))
    return found


def untied_pins(level, pins, tied=TIED_PINS):
    """Pins of tied that neither a tie-low cell nor a constant 0 drives."""
    untied = []
    for pin in tied:
        net = pins.get(pin, [None])[0]
        driver = level.driver.get(net)
        if net != "const:0" and (driver is None or not TIE_LOW.match(driver[0])):
            untied.append(pin)
    return untied


def partition_instances(module, modules):
    return sorted((name, cell) for cell, name, _ in module.instances if cell in modules)


# ----------------------------------------------------------------------------
# Bad netlists for the negative runs
# ----------------------------------------------------------------------------
def break_chain(netlist, record, chain, output):
    """Copies the netlist with one flop of the chain bypassed: the SI of the
    flop after it takes the SI net of the bypassed flop."""
    order = record[chain]
    middle = len(order) // 2
    bypassed, following = order[middle], order[middle + 1]
    text = open(netlist).read()

    def si_net(flop):
        pattern = re.escape("\\" + flop) + r" \s*\((.*?)\);"
        found = re.search(pattern, text, flags=re.S)
        if not found:
            raise SystemExit("no instance %s in %s" % (flop, netlist))
        return found, re.search(r"\.SI\(([^()]*)\)", found.group(1)).group(1)

    _, bypassed_si = si_net(bypassed)
    found, following_si = si_net(following)
    body = found.group(0).replace(".SI(%s)" % following_si, ".SI(%s)" % bypassed_si)
    text = text[:found.start()] + body + text[found.end():]
    open(output, "w").write(text)
    print("scan: chain %d of %s bypasses %s in %s" % (chain, netlist, bypassed, output))


def rewire_netlist(netlist, instance, moves, output):
    """Copies the netlist with pins of one instance moved to other nets,
    moves being (pin, net) pairs."""
    text = open(netlist).read()
    found = re.search(r"(?<![\w$\\])%s\s*\((.*?)\);" % re.escape(instance), text, flags=re.S)
    if not found:
        raise SystemExit("no instance %s in %s" % (instance, netlist))
    body = found.group(0)
    for pin, net in moves:
        base = net.lstrip("\\").split("[")[0].split(" ")[0]
        if not re.search(r"^\s*(input|output|inout|wire)\b[^;]*[\s\\]%s[\s;,\[]" % re.escape(base), text, flags=re.M):
            raise SystemExit("no net %s in %s" % (net, netlist))
        pattern = r"\.%s\(([^()]*)\)" % re.escape(pin)
        if not re.search(pattern, body):
            raise SystemExit("%s has no pin %s in %s" % (instance, pin, netlist))
        body = re.sub(pattern, lambda match: ".%s(%s)" % (pin, net), body, count=1)
        print("scan: %s/%s moved to %s in %s" % (instance, pin, net, output))
    text = text[:found.start()] + body + text[found.end():]
    open(output, "w").write(text)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True, help="cell models, for pin directions")
    parser.add_argument("--netlist", action="append", required=True, help="top netlist first")
    parser.add_argument("--record", action="append", required=True, help="LEVEL=scan_chains.txt")
    parser.add_argument("--top", required=True)
    parser.add_argument("--expect", help="SystemVerilog include to write")
    parser.add_argument("--break-chain", type=int, help="write a netlist with one flop bypassed")
    parser.add_argument("--broken", help="where the broken netlist goes")
    parser.add_argument("--off-chain", help="instance name pattern of flops that may stay off the chains")
    parser.add_argument("--off-chain-reason", help="why those flops stay off the chains")
    parser.add_argument("--flag-flop", help="instance of the top that may stay off the chains in use, by exact name")
    parser.add_argument("--flag-reason", help="why that flop stays off the chains")
    parser.add_argument("--rewire", action="append", default=[], metavar="PIN=NET",
                        help="write a netlist with a pin of the flag flop moved")
    parser.add_argument("--rewired", help="where the rewired netlist goes")
    arguments = parser.parse_args()

    for path in arguments.netlist + [item.split("=", 1)[1] for item in arguments.record]:
        if not os.path.exists(path):
            print("scan structure: %s is missing" % path)
            return 1
    records = {}
    for item in arguments.record:
        level, path = item.split("=", 1)
        records[level] = read_record(path)

    if arguments.break_chain is not None:
        break_chain(arguments.netlist[0], records[arguments.top], arguments.break_chain, arguments.broken)
        return 0
    if arguments.rewire:
        if not (arguments.flag_flop and arguments.rewired):
            print("scan structure: --rewire needs --flag-flop and --rewired")
            return 1
        rewire_netlist(arguments.netlist[0], arguments.flag_flop,
                       [item.split("=", 1) for item in arguments.rewire], arguments.rewired)
        return 0

    modules = {}
    for path in arguments.netlist:
        read_netlist(path, modules)
    cell_outputs = read_cell_directions(arguments.cells)
    levels = {name: Level(module, cell_outputs, modules) for name, module in modules.items()}
    top = modules[arguments.top]
    span = top.widths.get("scan_out")
    count = abs(span[0] - span[1]) + 1 if span else 1

    # Expected order: the level's own record, and for a chain through a
    # partition, the partition's record under its instance name.
    expected = {}
    instances = partition_instances(top, modules)
    for chain in range(count):
        if chain in records[arguments.top]:
            expected[chain] = records[arguments.top][chain]
    for index, (name, cell) in enumerate(instances):
        per_partition = len(records[cell])
        instance_index = int(re.sub(r"\D", "", name) or index)
        for inner, order in records[cell].items():
            expected[instance_index * per_partition + inner] = [name + "." + flop for flop in order]

    failures = 0
    expectation = []
    on_chains = set()
    for chain in range(count):
        flops, inversions, error = trace(levels, modules, arguments.top, chain)
        on_chains.update(flops)
        want = expected.get(chain)
        verdict = "ok"
        if error:
            verdict = "broken: " + error
        elif want is None:
            verdict = "no recorded order"
        elif flops != want:
            verdict = "order differs from the record (%d traced, %d recorded)" % (len(flops), len(want))
        if verdict != "ok":
            failures += 1
        print("scan structure: chain %2d %5d flops, %d inversions: %s" % (chain, len(flops), inversions, verdict))
        length = len(want) if want is not None else len(flops)
        expectation.append((length, inversions % 2))

    # Every scan flop of the level and of its partitions is on some chain,
    # but for listed flops that are tied low
    if arguments.off_chain and not arguments.off_chain_reason:
        print("scan structure: flops listed off the chains without a reason")
        return 1
    if arguments.flag_flop and not arguments.flag_reason:
        print("scan structure: flag flop %s named without a reason" % arguments.flag_flop)
        return 1
    flops = scan_flops(modules, arguments.top)
    off_chains, listed, untied_flops, flag_faults = [], 0, 0, 0
    if arguments.flag_flop and arguments.flag_flop not in flops:
        print("scan structure: flag flop %s is not a scan flop of %s" % (arguments.flag_flop, arguments.top))
        flag_faults += 1
    elif arguments.flag_flop in on_chains:
        print("scan structure: flag flop %s is on a chain" % arguments.flag_flop)
        flag_faults += 1
    for name in sorted(set(flops) - on_chains):
        module_name, instance, pins = flops[name]

        # The flag flop is in use, so only its scan pins are held.
        if name == arguments.flag_flop:
            untied = untied_pins(levels[module_name], pins, FLAG_TIED_PINS)
            if untied:
                print("scan structure: flag flop %s is off the chains, but %s %s not tied low"
                      % (name, " ".join(untied), "is" if len(untied) == 1 else "are"))
                flag_faults += 1
            else:
                print("scan structure: flag flop %s off the chains with scan enable and scan input tied low, "
                      "because %s" % (name, arguments.flag_reason))
            continue

        if not arguments.off_chain or not fnmatch.fnmatchcase(instance, arguments.off_chain):
            off_chains.append(name)
            continue
        untied = untied_pins(levels[module_name], pins)
        if untied:
            print("scan structure: %s matches %s, but %s %s not tied low"
                  % (name, arguments.off_chain, " ".join(untied), "is" if len(untied) == 1 else "are"))
            untied_flops += 1
        else:
            print("scan structure: %s off the chains as listed: ok" % name)
            listed += 1
    if arguments.off_chain:
        print("scan structure: %d flops off the chains as listed (%s, because %s)"
              % (listed, arguments.off_chain, arguments.off_chain_reason))
    for name in off_chains[:10]:
        print("scan structure: %s is on no chain" % name)
    print("scan structure: %d scan flops off every chain" % len(off_chains))

    if arguments.expect:
        with open(arguments.expect, "w") as stream:
            stream.write("// written by checks/scan_chains.py\n")
            stream.write("localparam int CHAINS = %d;\n" % count)
            stream.write("localparam int LENGTH [CHAINS] = '{%s};\n" % ", ".join(str(length) for length, _ in expectation))
            stream.write("localparam bit INVERT [CHAINS] = '{%s};\n" % ", ".join(str(invert) for _, invert in expectation))
    print("scan structure: %d of %d chains as recorded" % (count - failures, count))
    return 1 if failures or off_chains or untied_flops or flag_faults else 0


if __name__ == "__main__":
    sys.exit(main())
