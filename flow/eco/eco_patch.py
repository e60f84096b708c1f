# ============================================================================
# eco_patch.py : changed logic cones between two netlists
# ============================================================================
"""Find the logic that a resynthesized netlist changes in a routed one.

Registers pair by instance name. A register that the routed netlist lacks
is new, and an endpoint (a register or macro input, or an output port) is
changed when its cone in the new netlist reads a new register, or when its
register is named in --register. The cones of every changed endpoint are
copied from the new netlist. The patch is written as Tcl lists for
flow/eco/eco.tcl, with a summary of the estimate.

    eco_patch.py --new SYNTH.v --routed FINAL.v --liberty LIB ... \
        --tcl PATCH.tcl --summary SUMMARY.txt [--register PATTERN ...] \
        [--pair PATTERN=ROUTED ...] [--prefix NAME]

A register whose name differs from the routed one only in the suffix that
synthesis appends pairs with it, and --pair names a register that an
earlier change order built from another cell. New nets take the prefix
(eco by default), which a later change order sets apart from an earlier
one's.
"""

import argparse
import fnmatch
import gzip
import re
import sys
from collections import defaultdict

# ----------------------------------------------------------------------------
# Liberty pin directions
# ----------------------------------------------------------------------------
CELL_RE = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)")
PIN_RE = re.compile(r"^\s*(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)")
DIRECTION_RE = re.compile(r"^\s*direction\s*:\s*\"?(\w+)\"?")
SEQUENTIAL_RE = re.compile(r"^\s*(ff|latch|statetable|clock_gating_integrated_cell)\b")


def read_liberty(paths):
    directions = defaultdict(dict)
    sequential = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                match = CELL_RE.match(line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = PIN_RE.match(line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = DIRECTION_RE.match(line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
                    continue
                if cell and SEQUENTIAL_RE.match(line):
                    sequential.add(cell)
    return directions, sequential


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
IDENT = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE_RE = re.compile(r"^\s*(" + IDENT + r")\s+(" + IDENT + r")\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION_RE = re.compile(r"\.(" + IDENT + r")\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
PORT_RE = re.compile(r"^\s*(input|output|inout)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*?)\s*;\s*$", re.S)
NUMBERED_RE = re.compile(r"^_\d+_$")
KEYWORDS = {"module", "endmodule", "wire", "input", "output", "inout", "assign", "reg"}


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def bits(expression):
    """Nets of a connection, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        inner = expression[1:-1]
        return [clean(part) for part in split_concatenation(inner)]
    if expression == "":
        return []
    if re.match(r"^\d+'[bh]", expression):
        raise SystemExit(f"eco_patch: constant connection {expression} is not handled")
    return [clean(expression)]


def split_concatenation(text):
    parts = []
    current = ""
    for token in re.findall(r"\\\S+\s|[^,\s]+|,|\s+", text):
        if token == ",":
            parts.append(current)
            current = ""
        elif not token.isspace():
            current += token
    if current.strip():
        parts.append(current)
    return [part.strip() for part in parts]


class Netlist:
    def __init__(self, path, directions):
        self.cells = {}                 # instance: master
        self.pins = {}                  # instance: {pin: net}
        self.ports = {}                 # port bit: direction
        self.drivers = {}               # net: (instance, pin) or ("", port)
        self.loads = defaultdict(list)  # net: [(instance, pin)]
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        for statement in self.statements(body):
            head = statement.split(None, 1)[0] if statement.split() else ""
            if head in ("input", "output", "inout"):
                self.read_port(statement)
                continue
            if head in KEYWORDS or not head:
                continue
            match = INSTANCE_RE.match(statement)
            if not match:
                raise SystemExit(f"eco_patch: cannot read '{statement[:80]}'")
            master, instance, connections = match.group(1), clean(match.group(2)), match.group(3)
            if master not in directions:
                raise SystemExit(f"eco_patch: no Liberty view of {master} ({instance})")
            self.cells[instance] = master
            self.pins[instance] = {}
            for pin, expression in CONNECTION_RE.findall(connections + ","):
                pin = clean(pin)
                nets = bits(expression)
                if len(nets) == 1 and pin in directions[master]:
                    names = [pin]
                else:
                    names = [f"{pin}[{len(nets) - 1 - k}]" for k in range(len(nets))]
                for name, net in zip(names, nets):
                    self.pins[instance][name] = net
                    base = name.split("[")[0]
                    direction = directions[master].get(name, directions[master].get(base))
                    if direction is None:
                        raise SystemExit(f"eco_patch: {master} has no pin {name}")
                    if direction == "output":
                        self.drivers[net] = (instance, name)
                    else:
                        self.loads[net].append((instance, name))
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[port] = ("", port)
            else:
                self.loads[port].append(("", port))

    def rename(self, old, new):
        self.cells[new] = self.cells.pop(old)
        self.pins[new] = self.pins.pop(old)
        for net, driver in self.drivers.items():
            if driver[0] == old:
                self.drivers[net] = (new, driver[1])
        for net, loads in self.loads.items():
            self.loads[net] = [(new if cell == old else cell, pin) for cell, pin in loads]

    @staticmethod
    def statements(body):
        statement = []
        for line in body.split("\n"):
            statement.append(line)
            if line.rstrip().endswith(";"):
                yield " ".join(statement).strip()
                statement = []

    def read_port(self, statement):
        match = PORT_RE.match(statement)
        direction, width, high, low, names = match.groups()
        for name in names.split(","):
            name = clean(name)
            if width:
                step = 1 if int(high) >= int(low) else -1
                for index in range(int(low), int(high) + step, step):
                    self.ports[f"{name}[{index}]"] = direction
            else:
                self.ports[name] = direction


# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------
def cone(netlist, net, boundary_cells):
    """Combinational cells behind a net, and the boundary nets that they read."""
    cells = set()
    inputs = set()
    stack = [net]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.drivers.get(net)
        if driver is None:
            raise SystemExit(f"eco_patch: net {net} has no driver")
        instance, _ = driver
        if instance == "" or instance in boundary_cells:
            inputs.add(net)
            continue
        if instance not in cells:
            cells.add(instance)
            for pin, input_net in netlist.pins[instance].items():
                if (instance, pin) in netlist.loads[input_net]:
                    stack.append(input_net)
    return cells, inputs


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--new", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--register", action="append", default=[])
    parser.add_argument("--pair", action="append", default=[])
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    arguments = parser.parse_args()

    directions, sequential = read_liberty(arguments.liberty)
    new = Netlist(arguments.new, directions)
    routed = Netlist(arguments.routed, directions)
    pair_named_registers(new, routed, arguments.pair)
    pair_renamed_registers(new, routed, sequential)

    # Registers and macros bound every cone.
    # Cells that the RTL instantiates keep their names in both netlists, and
    # the routed one's serve; cells that synthesis numbers are copied.
    new_boundary = {cell for cell, master in new.cells.items()
                    if master in sequential or not is_logic(master, directions)
                    or (cell in routed.cells and not NUMBERED_RE.match(cell))}
    routed_boundary = {cell for cell, master in routed.cells.items()
                       if master in sequential or not is_logic(master, directions)}

    new_registers = sorted(cell for cell in new_boundary if cell not in routed.cells)
    lost = sorted(cell for cell, master in routed.cells.items()
                  if master in sequential and cell not in new.cells)
    for cell in new_registers:
        if new.cells[cell] not in sequential:
            raise SystemExit(f"eco_patch: new macro {cell} is not handled")

    # Endpoints: inputs of registers and macros, and output ports
    endpoints = []
    for cell in sorted(new_boundary):
        for pin, net in sorted(new.pins[cell].items()):
            if (cell, pin) in new.loads[net]:
                endpoints.append((cell, pin, net))
    for port, direction in sorted(new.ports.items()):
        if direction == "output":
            endpoints.append(("", port, port))

    new_register_nets = {net for cell in new_registers
                         for pin, net in new.pins[cell].items() if new.drivers.get(net) == (cell, pin)}
    changed = []
    copied = set()
    for cell, pin, net in endpoints:
        cells, inputs = cone(new, net, new_boundary)
        named = any(fnmatch.fnmatchcase(cell, pattern) for pattern in arguments.register)
        if cell in new_registers or inputs & new_register_nets or named:
            if cell in new_registers and pin in ("CLK",):
                continue
            changed.append((cell, pin, net))
            copied |= cells

    # Boundary nets of the copied cones: a register's, macro's or port's net
    # of the routed netlist, or a new register's output.
    boundary_nets = set()
    for cell in copied:
        for pin, net in new.pins[cell].items():
            if (cell, pin) in new.loads[net]:
                driver_cell, _ = new.drivers[net]
                if driver_cell == "" or driver_cell in new_boundary:
                    boundary_nets.add(net)
    for cell, pin, net in changed:
        driver_cell, _ = new.drivers[net]
        if driver_cell == "" or driver_cell in new_boundary:
            boundary_nets.add(net)

    def routed_net(net):
        cell, pin = new.drivers[net]
        if cell == "":
            if pin not in routed.ports:
                raise SystemExit(f"eco_patch: port {pin} is missing in the routed netlist")
            return ("port", pin)
        if cell in new_registers:
            return ("new", cell, pin)
        if cell not in routed.cells:
            raise SystemExit(f"eco_patch: {cell} is missing in the routed netlist")
        if pin not in routed.pins[cell]:
            raise SystemExit(f"eco_patch: {cell}/{pin} is unconnected in the routed netlist")
        return ("net", routed.pins[cell][pin])

    # Old cones: endpoints of existing cells lose their nets, and the cells
    # that then drive nothing are swept.
    detached = [(cell, pin) for cell, pin, _ in changed if cell and cell not in new_registers]
    dead = sweep(routed, detached, routed_boundary)

    # ------------------------------------------------------------------------
    # Tcl patch
    # ------------------------------------------------------------------------
    def tcl_name(name):
        return "{" + name + "}"

    lines = ["# Written by flow/eco/eco_patch.py; read by flow/eco/eco.tcl", ""]
    lines.append("set eco_new_registers {")
    for cell in new_registers:
        outputs = [f"{pin} {arguments.prefix}_{net}" for pin, net in sorted(new.pins[cell].items())
                   if new.drivers.get(net) == (cell, pin)]
        lines.append(f"  {{{{{cell}}} {new.cells[cell]} {new.pins[cell].get('CLK', '')} {{{' '.join(outputs)}}}}}")
    lines.append("}")
    lines.append("set eco_cells {")
    for cell in sorted(copied):
        lines.append(f"  {{{{{cell}}} {new.cells[cell]}}}")
    lines.append("}")
    # Every pin of a copied cell, and the D pins of changed endpoints
    lines.append("set eco_connections {")
    for cell in sorted(copied):
        for pin, net in sorted(new.pins[cell].items()):
            lines.append("  " + connection(cell, pin, net, new, boundary_nets, routed_net, arguments.prefix))
    for cell, pin, net in changed:
        lines.append("  " + connection(cell, pin, net, new, boundary_nets, routed_net, arguments.prefix, endpoint=True))
    lines.append("}")
    lines.append("set eco_dead_cells {")
    for cell in sorted(dead):
        lines.append(f"  {tcl_name(cell)}")
    lines.append("}")
    # Clock leaf nets of the routed registers in each new register's domain
    lines.append("set eco_clock_leaves {")
    for clock in sorted({new.pins[cell].get("CLK", "") for cell in new_registers}):
        leaves = sorted({routed.pins[other]["CLK"] for other, master in new.cells.items()
                         if master in sequential and other in routed.cells
                         and new.pins[other].get("CLK") == clock and "CLK" in routed.pins[other]})
        lines.append(f"  {{{clock}}} {{{' '.join(leaves)}}}")
    lines.append("}")
    open(arguments.tcl, "w").write("\n".join(lines) + "\n")

    # ------------------------------------------------------------------------
    # Summary
    # ------------------------------------------------------------------------
    new_nets = {net for cell in copied for pin, net in new.pins[cell].items()
                if new.drivers.get(net, ("",))[0] == cell}
    with open(arguments.summary, "w") as stream:
        stream.write("# ECO patch estimate, written by flow/eco/eco_patch.py\n")
        stream.write(f"{'new registers':28s} {len(new_registers)}\n")
        stream.write(f"{'changed endpoints':28s} {len(changed)}\n")
        stream.write(f"{'copied logic cells':28s} {len(copied)}\n")
        stream.write(f"{'cells added':28s} {len(copied) + len(new_registers)}\n")
        stream.write(f"{'cells swept':28s} {len(dead)}\n")
        stream.write(f"{'new nets':28s} {len(new_nets) + len(new_registers)}\n")
        stream.write(f"{'boundary nets loaded':28s} {len(boundary_nets)}\n")
        # Nets whose pins change: the new ones, the boundary nets that gain
        # loads, the nets of swept cells and changed endpoints, a clock leaf
        # for every twenty new registers and one scan link more than them
        old_nets = {net for cell in dead for net in routed.pins[cell].values()}
        old_nets |= {routed.pins[cell][pin] for cell, pin in detached}
        clock_leaves = (len(new_registers) + 19) // 20
        touched = len(new_nets) + len(new_registers) + len(boundary_nets - old_nets) + len(old_nets) \
            + clock_leaves + len(new_registers) + 1
        stream.write(f"{'nets rerouted':28s} {touched}\n")
        registers = sorted({cell for cell, _, _ in changed if cell})
        stream.write(f"{'routed-only registers':28s} {len(lost)}\n")
        stream.write(f"{'changed registers':28s} {len(registers)}\n")
        for cell in registers:
            stream.write(f"  {cell}\n")
    print(open(arguments.summary).read(), end="")
    return 0


def pair_named_registers(new, routed, pairs):
    """Give each register that a --pair PATTERN=NAME matches the routed name,
    for a register that an earlier change order built from another cell."""
    for pair in pairs:
        pattern, name = pair.split("=", 1)
        matches = [cell for cell in new.cells if fnmatch.fnmatchcase(cell, pattern)]
        if len(matches) != 1 or name not in routed.cells or name in new.cells:
            raise SystemExit(f"eco_patch: --pair {pair} matches {len(matches)} registers of the new netlist")
        new.rename(matches[0], name)
        print(f"eco_patch: register {matches[0]} pairs with the routed {name}")


def pair_renamed_registers(new, routed, sequential):
    """Give a register the routed name that differs from its own only in the
    suffix that synthesis appends to its cell type, where exactly one routed
    register has that base name and the new netlist lacks the routed name."""
    def base(cell):
        return cell.split("$_", 1)[0]

    routed_by_base = defaultdict(list)
    for cell, master in routed.cells.items():
        if master in sequential and "$_" in cell:
            routed_by_base[base(cell)].append(cell)
    for cell in sorted(new.cells):
        if new.cells[cell] not in sequential or cell in routed.cells or "$_" not in cell:
            continue
        matches = routed_by_base.get(base(cell), [])
        if len(matches) == 1 and matches[0] not in new.cells:
            new.rename(cell, matches[0])
            print(f"eco_patch: register {cell} pairs with the routed {matches[0]}")


def connection(cell, pin, net, new, boundary_nets, routed_net, prefix, endpoint=False):
    """One pin's connection: {cell pin kind name}."""
    if net in boundary_nets and not (new.drivers[net][0] == cell):
        target = routed_net(net)
        if target[0] == "net":
            return f"{{{{{cell}}} {pin} net {{{target[1]}}}}}"
        if target[0] == "port":
            return f"{{{{{cell}}} {pin} port {{{target[1]}}}}}"
        return f"{{{{{cell}}} {pin} new {{{prefix}_{net}}}}}"
    return f"{{{{{cell}}} {pin} new {{{prefix}_{net}}}}}"


def is_logic(master, directions):
    pins = directions.get(master, {})
    return any(direction == "output" for direction in pins.values()) and not master.startswith(
        ("cpr_", "fakeregfile"))


def is_register_name(cell):
    return "$_" in cell or cell.endswith("_reg")


def sweep(netlist, detached, boundary_cells):
    """Cells of the routed netlist that drive nothing once the pins let go."""
    loads = {net: set(pins) for net, pins in netlist.loads.items()}
    for cell, pin in detached:
        net = netlist.pins[cell][pin]
        loads[net].discard((cell, pin))
    dead = set()
    candidates = {netlist.drivers[netlist.pins[cell][pin]][0] for cell, pin in detached}
    while candidates:
        cell = candidates.pop()
        if cell == "" or cell in dead or cell in boundary_cells:
            continue
        outputs = [net for pin, net in netlist.pins[cell].items() if netlist.drivers.get(net) == (cell, pin)]
        if any(loads.get(net) for net in outputs):
            continue
        dead.add(cell)
        for pin, net in netlist.pins[cell].items():
            if (cell, pin) in loads.get(net, set()):
                loads[net].discard((cell, pin))
                driver = netlist.drivers.get(net)
                if driver:
                    candidates.add(driver[0])
    return dead


if __name__ == "__main__":
    sys.exit(main())
