#!/usr/bin/env python3
# ============================================================================
# test_view.py : scan, test port and BIST views for the hand-off
# ============================================================================

import argparse
import csv
import fnmatch
import hashlib
import math
import os
import re
import shutil
import subprocess
import sys

PARTITION = "cpr_subcarrier"
TOP = "slioch_cpr"
LEVELS = (PARTITION, TOP)

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(S?L|R)$")
INVERTER = re.compile(r"^INVx\d+\w*_ASAP7_75t_(S?L|R)$")
BUFFER = re.compile(r"^(BUFx\d+\w*|HB\dxp\d+)_ASAP7_75t_(S?L|R)$")
CLOCK_GATE = re.compile(r"^ICGx\d+\w*_ASAP7_75t_(S?L|R)$")
TIE_LOW = re.compile(r"^TIELOx\d+_ASAP7_75t_(S?L|R)$")
TIED_PINS = ("CLK", "D", "SI", "SE")
FLAG_TIED_PINS = ("SI", "SE")


class ViewError(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF and DEF readers
# ----------------------------------------------------------------------------
def read_lef_outputs(paths):
    """Output pins of every macro in the LEF files."""
    outputs = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                macro = fields[1]
                outputs.setdefault(macro, set())
            elif fields[0] == "PIN" and macro:
                pin = fields[1]
            elif fields[0] == "DIRECTION" and macro and pin and fields[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif fields[0] == "END" and len(fields) > 1 and fields[1] == macro:
                macro = pin = None
    return outputs


def plain(name):
    return name.replace("\\", "")


class Layout:
    """Components, ports and net connections of one final DEF."""

    def __init__(self, path, outputs):
        self.path = path
        self.master = {}
        self.port_direction = {}
        self.net_of = {}
        self.members = {}
        self.outputs = outputs
        section = None
        statement = []
        for line in open(path):
            stripped = line.strip()
            head = stripped.split(" ", 1)[0]
            if head in ("COMPONENTS", "PINS", "NETS") and stripped.endswith(";") and section is None:
                section = head
                continue
            if stripped.startswith("END ") and stripped[4:] == section:
                section = None
                continue
            if section is None:
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                fields = text.split()
                self.master[plain(fields[1])] = fields[2]
            elif section == "PINS":
                name = plain(text.split()[1])
                found = re.search(r"\+ DIRECTION (\w+)", text)
                self.port_direction[name] = found.group(1) if found else ""
            else:
                self.read_net(text)
        if not self.master or not self.members:
            raise ViewError("%s holds no components or nets" % path)

    def read_net(self, text):
        name = plain(text.split()[1])
        connections = text.split(" + ", 1)[0]
        members = []
        for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
            key = (plain(owner), plain(pin))
            members.append(key)
            self.net_of[key] = name
        self.members[name] = members

    def driver(self, net):
        for owner, pin in self.members.get(net, []):
            if owner == "PIN":
                if self.port_direction.get(pin) == "INPUT":
                    return owner, pin
            elif pin in self.outputs.get(self.master.get(owner, ""), ()):
                return owner, pin
        return None

    def port_net(self, port):
        net = self.net_of.get(("PIN", port))
        if net is None:
            raise ViewError("%s: no net on port %s" % (self.path, port))
        return net

    def input_net(self, instance, pin):
        net = self.net_of.get((instance, pin))
        if net is None:
            raise ViewError("%s: %s/%s is open" % (self.path, instance, pin))
        return net

    def ports(self, stem):
        found = [name for name in self.port_direction if re.fullmatch(re.escape(stem) + r"\[\d+\]", name)]
        return sorted(found, key=lambda name: int(name[len(stem) + 1:-1]))


# ----------------------------------------------------------------------------
# Chains and clocks from the DEF
# ----------------------------------------------------------------------------
def clock_root(layout, net, seen=None):
    """Port or register pin at the root of a clock net, through buffers,
    inverters and clock gates."""
    for _ in range(256):
        source = layout.driver(net)
        if source is None:
            raise ViewError("%s: clock net %s has no driver" % (layout.path, net))
        owner, pin = source
        if owner == "PIN":
            return pin
        master = layout.master[owner]
        if CLOCK_GATE.match(master):
            net = layout.input_net(owner, "CLK")
        elif BUFFER.match(master) or INVERTER.match(master):
            net = layout.input_net(owner, "A")
        else:
            return "%s/%s" % (owner, pin)
    raise ViewError("%s: clock net %s does not end" % (layout.path, net))


def trace_chain(layouts, level, chain, prefix=""):
    """Flops from scan_in[chain] to scan_out[chain], inversions on the way,
    and the clock roots of the flops, seen from the level's ports."""
    layout = layouts[level]
    net = layout.port_net("scan_out[%d]" % chain)
    flops = []
    inversions = 0
    roots = set()
    for _ in range(1000000):
        source = layout.driver(net)
        if source is None:
            raise ViewError("%s chain %d: net %s has no driver" % (level, chain, net))
        owner, pin = source
        if owner == "PIN":
            if pin != "scan_in[%d]" % chain:
                raise ViewError("%s chain %d reaches port %s" % (level, chain, pin))
            flops.reverse()
            return flops, inversions, roots
        master = layout.master[owner]
        if SCAN_FLOP.match(master):
            flops.append(prefix + owner)
            inversions += 1
            roots.add(clock_root(layout, layout.input_net(owner, "CLK")))
            net = layout.input_net(owner, "SI")
        elif INVERTER.match(master):
            inversions += 1
            net = layout.input_net(owner, "A")
        elif BUFFER.match(master):
            net = layout.input_net(owner, "A")
        elif master in layouts and pin.startswith("scan_out["):
            inner = int(pin[len("scan_out["):-1])
            inner_flops, inner_inversions, inner_roots = trace_chain(layouts, master, inner, prefix + owner + ".")
            flops.extend(reversed(inner_flops))
            inversions += inner_inversions
            for root in inner_roots:
                if root.startswith(owner + ".") or "/" in root:
                    roots.add(root)
                else:
                    roots.add(clock_root(layout, layout.input_net(owner, root)))
            net = layout.input_net(owner, "scan_in[%d]" % inner)
        else:
            raise ViewError("%s chain %d: %s (%s) drives the chain" % (level, chain, owner, master))
    raise ViewError("%s chain %d does not end" % (level, chain))


def scan_flop_count(layouts, level, off_chain=None, flag=None):
    """Scan flops of a level and its partitions, less those whose instance
    names match off_chain and the level's own flop named flag."""
    count = 0
    for owner, master in layouts[level].master.items():
        if SCAN_FLOP.match(master):
            count += 0 if owner == flag or off_chain and fnmatch.fnmatchcase(owner, off_chain) else 1
        elif master in layouts:
            count += scan_flop_count(layouts, master, off_chain)
    return count


def untied_pins(layout, owner, pins):
    """Pins of an instance that no tie-low cell drives."""
    untied = []
    for pin in pins:
        driver = layout.driver(layout.input_net(owner, pin))
        if driver is None or not TIE_LOW.match(layout.master.get(driver[0], "")):
            untied.append(pin)
    return untied


def off_chain_flops(layout, off_chain, flag=None):
    """Own scan flops of a level that off_chain names, but the flag flop,
    with the pins of each that no tie-low cell drives."""
    found = {}
    for owner, master in sorted(layout.master.items()):
        if off_chain and owner != flag and SCAN_FLOP.match(master) and fnmatch.fnmatchcase(owner, off_chain):
            found[owner] = untied_pins(layout, owner, TIED_PINS)
    return found


def flag_flop(layout, chains, flag, reason):
    """The top's flag flop, which is in use and off the chains with its
    scan enable and scan input tied low, and the faults found on it."""
    master = layout.master.get(flag)
    if master is None or not SCAN_FLOP.match(master):
        return None, ["flag flop %s is not a scan flop of %s" % (flag, TOP)]
    problems = []
    if any(flag in entry["flops"] for entry in chains if entry["level"] == TOP):
        problems.append("flag flop %s is on a chain" % flag)
    untied = untied_pins(layout, flag, FLAG_TIED_PINS)
    if untied:
        problems.append("%s: flag flop %s is off the chains, but %s not tied low" % (TOP, flag, " ".join(untied)))
    clock = clock_root(layout, layout.input_net(flag, "CLK"))
    return {"level": TOP, "instance": flag, "cell": master, "clock": clock, "reason": reason}, problems


def read_chains(layouts, level):
    layout = layouts[level]
    inputs = layout.ports("scan_in")
    outputs = layout.ports("scan_out")
    if len(inputs) != len(outputs) or not outputs:
        raise ViewError("%s: %d scan inputs and %d scan outputs" % (level, len(inputs), len(outputs)))
    chains = []
    for chain in range(len(outputs)):
        flops, inversions, roots = trace_chain(layouts, level, chain)
        if len(roots) != 1:
            raise ViewError("%s chain %d mixes clocks %s" % (level, chain, sorted(roots)))
        via = ""
        if flops and "." in flops[0] and flops[0].split(".", 1)[0] in layout.master \
                and layout.master[flops[0].split(".", 1)[0]] in layouts:
            via = flops[0].split(".", 1)[0]
        chains.append({
            "level": level,
            "chain": chain,
            "scan_in": "scan_in[%d]" % chain,
            "scan_out": "scan_out[%d]" % chain,
            "clock": roots.pop(),
            "length": len(flops),
            "inverting": inversions % 2,
            "partition": via,
            "flops": flops,
        })
    return chains


# ----------------------------------------------------------------------------
# Cross-checks of the chains
# ----------------------------------------------------------------------------
def read_record(path):
    """The flow's record: chain -> (clock or None, flop names)."""
    chains = {}
    current = None
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if fields[0] == "chain":
            current = int(fields[1])
            chains[current] = (fields[2] if len(fields) == 4 else None, [])
        else:
            chains[current][1].append(plain(line.strip()))
    return chains


def check_against_record(chains, records):
    problems = []
    for entry in chains:
        level, chain = entry["level"], entry["chain"]
        if level == TOP and entry["partition"]:
            per_partition = len(records[PARTITION])
            partition = "u_sc%d" % (chain // per_partition)
            inner = chain % per_partition
            clock, names = None, [partition + "." + name for name in records[PARTITION][inner][1]]
        else:
            clock, names = records[level].get(chain, (None, None))
        if names is None:
            problems.append("%s chain %d has no record" % (level, chain))
        elif names != entry["flops"]:
            problems.append("%s chain %d: %d flops in the DEF, %d in the record, order %s" % (
                level, chain, entry["length"], len(names), "differs" if len(names) == entry["length"] else "unchecked"))
        if clock and clock != entry["clock"]:
            problems.append("%s chain %d: clock %s in the DEF, %s in the record" % (
                level, chain, entry["clock"], clock))
    return problems


def check_against_netlist(chains, netlists, cells):
    """The same chains traced in the final netlists by checks/scan_chains.py."""
    sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
    import scan_chains

    problems = []
    for level in LEVELS:
        modules = {}
        paths = [netlists[level]] + ([netlists[PARTITION]] if level == TOP else [])
        for path in paths:
            scan_chains.read_netlist(path, modules)
        cell_outputs = scan_chains.read_cell_directions(cells)
        levels = {name: scan_chains.Level(module, cell_outputs, modules) for name, module in modules.items()}
        for entry in (item for item in chains if item["level"] == level):
            flops, inversions, error = scan_chains.trace(levels, modules, level, entry["chain"])
            if error:
                problems.append("%s chain %d in the netlist: %s" % (level, entry["chain"], error))
            elif flops != entry["flops"] or inversions % 2 != entry["inverting"]:
                problems.append("%s chain %d: netlist gives %d flops and %d inversions, DEF %d and parity %d" % (
                    level, entry["chain"], len(flops), inversions, entry["length"], entry["inverting"]))
    return problems


# ----------------------------------------------------------------------------
# Test access port
# ----------------------------------------------------------------------------
def verilog_number(text):
    width, value = text.split("'")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
    return int(width), int(value[1:].replace("_", ""), base)


def tie_pair_field(text, field, bits, path):
    """Value of a field that kept tie pairs drive, one bit each: the bit is
    1 where its net is on the pair's high output."""
    value = 0
    driven = set()
    pattern = r"cpr_tie_pair\s+(\w+)\s*\(\s*\.high\s*\(([^()]*)\)\s*,\s*\.low\s*\(([^()]*)\)\s*\)\s*;"
    for instance, high, low in re.findall(pattern, text):
        for level, net in ((1, high), (0, low)):
            found = re.fullmatch(r"\s*%s\s*\[\s*(\d+)\s*\]\s*" % re.escape(field), net)
            if found:
                bit = int(found.group(1))
                if bit in driven:
                    raise ViewError("%s: %s[%d] is driven by two tie pairs" % (path, field, bit))
                driven.add(bit)
                value |= level << bit
    if driven != set(range(bits)):
        raise ViewError("%s: tie pairs drive bits %s of %s, not 0 to %d" % (path, sorted(driven), field, bits - 1))
    return value


def read_tap_rtl(path):
    text = open(path).read()
    constants = {}
    for name, value in re.findall(r"localparam\s+\[[^\]]+\]\s+(\w+)\s*=\s*(\d+'[bhdo][0-9a-fA-F_]+)", text):
        constants[name] = verilog_number(value)
    width = re.search(r"reg\s+\[(\d+):0\]\s+instruction\s*;", text)
    capture = re.search(r"CAPTURE_IR\)\s*begin\s*ir_shift\s*<=\s*(\d+'[bh][0-9a-fA-F_]+)", text)
    mbist_shift = re.search(r"MBIST:\s*dr_shift\s*<=\s*\{[^}]*dr_shift\[(\d+):1\]\s*\}", text)
    idcode_shift = re.search(r"IDCODE:\s*dr_shift\s*<=\s*\{\s*tdi,\s*dr_shift\[(\d+):1\]\s*\}", text)
    idcode_capture = [value.strip() for value in re.findall(r"IDCODE:\s*dr_shift\s*<=\s*([^;]+);", text)
                      if "tdi" not in value]
    if not (width and capture and mbist_shift and idcode_shift) or len(idcode_capture) != 1 or \
            not {"IDCODE", "MBIST", "IDCODE_VALUE"} <= set(constants):
        raise ViewError("%s: instruction register or data registers not found" % path)
    ir_bits = int(width.group(1)) + 1

    # IDCODE as captured: the constant, or a field from tie pairs above its
    # low bits, which the constant must then match
    idcode = constants["IDCODE_VALUE"][1]
    version_bits = 0
    if idcode_capture[0] != "IDCODE_VALUE":
        found = re.fullmatch(r"\{\s*(\w+)\s*,\s*IDCODE_VALUE\s*\[\s*(\d+)\s*:\s*0\s*\]\s*\}", idcode_capture[0])
        if not found:
            raise ViewError("%s: IDCODE capture %s not understood" % (path, idcode_capture[0]))
        low_bits = int(found.group(2)) + 1
        version_bits = 32 - low_bits
        version = tie_pair_field(text, found.group(1), version_bits, path)
        if version != idcode >> low_bits:
            raise ViewError("%s: tie pairs give version 0x%X, IDCODE_VALUE 0x%X" % (path, version, idcode >> low_bits))
        idcode = version << low_bits | idcode & ((1 << low_bits) - 1)
    return {
        "ir_bits": ir_bits,
        "ir_capture": verilog_number(capture.group(1))[1],
        "instructions": {
            "IDCODE": (constants["IDCODE"][1], int(idcode_shift.group(1)) + 1),
            "MBIST": (constants["MBIST"][1], int(mbist_shift.group(1)) + 1),
            "BYPASS": ((1 << ir_bits) - 1, 1),
        },
        "idcode": idcode,
        "version_bits": version_bits,
    }


def read_tap_document(path):
    """Instruction table of the test access port section of the interface
    document: name -> (code, register bits), and every IDCODE value that
    its row gives."""
    text = open(path).read()
    section = re.search(r"\n\d+\. Test access port\n=+\n(.*?)\n\d+\. ", text, re.S)
    if not section:
        raise ViewError("%s: no test access port section" % path)
    instructions = {}
    idcodes = set()
    row = None
    for line in section.group(1).splitlines():
        found = re.match(r"(\w+)\s+([01]{4})\s+(\d+) bits?\s+(.*)", line)
        if found:
            row = found.group(1)
            instructions[row] = (int(found.group(2), 2), int(found.group(3)))
            contents = found.group(4)
        elif row and line.startswith(" ") and line.strip():
            contents = line
        else:
            row = None
            continue
        if row == "IDCODE":
            idcodes.update(int(value.replace("_", ""), 16) for value in re.findall(r"0x([0-9A-Fa-f_]+)", contents))
    if not instructions or not idcodes:
        raise ViewError("%s: instruction table not found" % path)
    return instructions, idcodes


# ----------------------------------------------------------------------------
# Memory BIST
# ----------------------------------------------------------------------------
def read_mbist_rtl(path, sync_path):
    text = open(path).read()
    last = re.search(r"localparam\s+\[\d+:0\]\s+LAST_ELEMENT\s*=\s*(\d+'d\d+)", text)
    drain = re.search(r"localparam\s+\[\d+:0\]\s+DRAIN_LAST\s*=\s*(\d+'d\d+)", text)
    lead = re.search(r"localparam\s+\[\d+:0\]\s+ACTIVE_LAST\s*=\s*DRAIN_LAST\s*-\s*(\d+'d\d+)\s*;", text)
    active = re.search(r"assign\s+bist_active\s*=\s*(.*?);", text)
    address = re.search(r"reg\s+\[(\d+):0\]\s+address\s*;", text)
    single = re.search(r"read_then_write\s*=\s*\(element != 3'd0\) && \(element != LAST_ELEMENT\)", text)
    stages = len(re.findall(r"reg\s+\[WIDTH-1:0\]\s+stage\d+\s*;", open(sync_path).read()))
    if not (last and drain and address and single and active) or stages == 0:
        raise ViewError("%s: March C- sequence not found" % path)
    # bist_active either follows busy or falls ACTIVE_LAST's lead before it
    if active.group(1).strip() == "busy_q":
        active_lead = 0
    elif lead and active.group(1).strip() == "busy_q && !(draining && drain_count > ACTIVE_LAST)":
        active_lead = verilog_number(lead.group(1))[1]
    else:
        raise ViewError("%s: bist_active is neither busy nor busy ending ACTIVE_LAST early" % path)
    elements = verilog_number(last.group(1))[1] + 1
    return {
        "elements": elements,
        "operations_per_word": 2 * elements - 2,
        "words": 1 << (int(address.group(1)) + 1),
        "drain": verilog_number(drain.group(1))[1] + 1,
        "sync_stages": stages,
        "active_lead": active_lead,
    }


def read_mbist_log(path):
    text = open(path).read()
    if not re.search(r"^CHECK PASS memory BIST", text, re.M):
        raise ViewError("%s: the BIST run did not pass" % path)
    start = re.search(r"mbist timing: start tck (\d+) clk (\d+)", text)
    operations = re.search(r"mbist timing: operations reads (\d+) writes (\d+) first clk (\d+) last clk (\d+)", text)
    active = re.search(r"mbist timing: active clk (\d+) to (\d+), done clk (\d+) tck (\d+), "
                       r"pins unequal in (\d+) cycles", text)
    statuses = [(int(edge), done == "1", busy == "1", flags) for edge, done, busy, flags in re.findall(
        r"mbist timing: status capture tck (\d+) done (\S) busy (\S) flags (\S+)", text)]
    if not (start and operations and active and statuses):
        raise ViewError("%s: the timing lines are incomplete" % path)
    return {
        "start_tck": int(start.group(1)),
        "start_clk": int(start.group(2)),
        "reads": int(operations.group(1)),
        "writes": int(operations.group(2)),
        "first_operation": int(operations.group(3)),
        "last_operation": int(operations.group(4)),
        "first_active": int(active.group(1)),
        "last_active": int(active.group(2)),
        "done_clk": int(active.group(3)),
        "done_tck": int(active.group(4)),
        "unequal": int(active.group(5)),
        "statuses": statuses,
    }


def mbist_figures(sequence, measured, clk_ns, tck_ns):
    """Arithmetic of the run and its comparison with the simulation."""
    operations = sequence["operations_per_word"] * sequence["words"]
    busy_from = sequence["sync_stages"]
    done_at = busy_from + operations + sequence["drain"]
    # Worst case: one clk period to sample the start, one more if the first
    # synchronizer stage resolves late, then the run. Done then needs the two
    # tck synchronizer edges and a third edge to be captured.
    worst_ns = (done_at + 2) * clk_ns
    wait_tck = math.ceil(worst_ns / tck_ns)
    capture_after_start = wait_tck + 3
    figures = {
        "operations": operations,
        "busy_from": busy_from,
        "done_at": done_at,
        "busy_cycles": done_at - busy_from,
        "worst_ns": worst_ns,
        "idle_tck": wait_tck,
        "capture_after_start": capture_after_start,
    }

    # Start sampled at the clk edge after the tck edge (E), operations at the
    # pins one broadcast register after the controller
    edge = measured["start_clk"] + 1
    problems = []
    expected = [
        ("operations at the pins", measured["reads"] + measured["writes"], operations),
        ("reads", measured["reads"], operations // 2),
        ("first operation at the pins", measured["first_operation"] - edge, busy_from + 1),
        ("operation cycles", measured["last_operation"] - measured["first_operation"] + 1, operations),
        ("active cycles at the pins", measured["last_active"] - measured["first_active"] + 1,
         done_at - busy_from - sequence["active_lead"]),
        ("done after the start edge", measured["done_clk"] - edge, done_at),
        ("cycles with unequal pins", measured["unequal"], 0),
    ]
    for name, got, want in expected:
        if got != want:
            problems.append("%s: %d simulated, %d by arithmetic" % (name, got, want))
    earliest = measured["done_tck"] + 3
    for capture, done, busy, flags in measured["statuses"]:
        if done != (capture >= earliest):
            problems.append("status captured at tck %d reads done %d, done is readable from tck %d" % (
                capture, done, earliest))
    if earliest - measured["start_tck"] > capture_after_start:
        problems.append("done readable %d tck after the start, bound %d" % (
            earliest - measured["start_tck"], capture_after_start))
    figures["measured_capture_after_start"] = earliest - measured["start_tck"]
    figures["measured_done_ns"] = (measured["done_clk"] - measured["start_clk"]) * clk_ns
    return figures, problems


# ----------------------------------------------------------------------------
# Rewired layout for the negative run
# ----------------------------------------------------------------------------
def rewire_layout(folder, instance, moves, out):
    """Copies a level's final DEF, netlist and scan record with pins of one
    instance moved to other nets, moves being (pin, net) pairs."""
    sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
    import scan_chains

    path = os.path.join(folder, "final.def")
    lines = open(path).readlines()
    starts = [index for index, line in enumerate(lines) if re.match(r"NETS \d+ ;", line)]
    ends = [index for index, line in enumerate(lines) if line.strip() == "END NETS"]
    if len(starts) != 1 or len(ends) != 1:
        raise ViewError("%s: no single NETS section" % path)
    heads = {}
    for index in range(starts[0] + 1, ends[0]):
        fields = lines[index].split()
        if len(fields) > 1 and fields[0] == "-":
            heads[fields[1]] = index

    for pin, net in moves:
        if net not in heads:
            raise ViewError("%s: no net %s" % (path, net))
        connection = re.compile(r"\(\s*%s\s+%s\s*\)\s?" % (re.escape(instance), re.escape(pin)))
        found = [index for index in range(starts[0] + 1, ends[0]) if connection.search(lines[index])]
        if len(found) != 1:
            raise ViewError("%s: %s/%s is on %d nets" % (path, instance, pin, len(found)))
        lines[found[0]] = connection.sub("", lines[found[0]], count=1)
        head = heads[net]
        lines[head] = lines[head].replace("- %s" % net, "- %s ( %s %s )" % (net, instance, pin), 1)
        print("test view: %s/%s moved to %s in %s" % (instance, pin, net, out))

    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "final.def"), "w") as stream:
        stream.writelines(lines)
    scan_chains.rewire_netlist(os.path.join(folder, "final.v"), instance, moves, os.path.join(out, "final.v"))
    shutil.copy(os.path.join(folder, "scan_chains.txt"), os.path.join(out, "scan_chains.txt"))


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
def table(header, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(item).ljust(width) for item, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join((str(item) if str(item) else "\\").ljust(width)
                              for item, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def heading(text, mark):
    return "%s\n%s" % (text, mark * len(text))


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit():
    try:
        return subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                              check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"


def write_view(out, chains, flag, tap, sequence, measured, figures, sources, clk_ns, tck_ns):
    os.makedirs(out, exist_ok=True)

    # Chains, one row each
    with open(os.path.join(out, "scan_chains.csv"), "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["level", "chain", "scan_in", "scan_out", "clock", "length", "inverting",
                         "through", "first_flop", "last_flop"])
        for entry in chains:
            writer.writerow([entry["level"], entry["chain"], entry["scan_in"], entry["scan_out"], entry["clock"],
                             entry["length"], entry["inverting"], entry["partition"],
                             entry["flops"][0], entry["flops"][-1]])

    # Flop order, scan input first
    for level in LEVELS:
        with open(os.path.join(out, "scan_order_%s.txt" % level), "w") as stream:
            stream.write("# scan_order_%s.txt : flops of each chain from scan_in to scan_out\n" % level)
            for entry in (item for item in chains if item["level"] == level):
                stream.write("chain %d %s %d\n" % (entry["chain"], entry["clock"], entry["length"]))
                for flop in entry["flops"]:
                    stream.write("  %s\n" % flop)

    lines = []
    title = "Slioch-CPR test view"
    lines += ["=" * len(title), title, "=" * len(title), ""]
    lines += [
        "This view is written by ``handoff/test_view.py`` at commit %s from the final" % sources["commit"],
        "layouts and netlists listed in section 4. Scan shifts with ``test_mode`` and",
        "``scan_en`` at 1 and every clock pin at 50 MHz at most. Mission mode holds",
        "both at 0.", ""]

    # Scan
    lines += [heading("1. Scan chains", "="), ""]
    for number, level in enumerate(LEVELS, 1):
        level_chains = [entry for entry in chains if entry["level"] == level]
        lines += [heading("1.%d %s" % (number, level), "-"), ""]
        total = sum(entry["length"] for entry in level_chains)
        held = "" if level == PARTITION else ", its partitions' included"
        lines += [
            "``%s`` has %d chains holding %s scan flops%s. Each chain is listed" % (
                level, len(level_chains), format(total, ","), held),
            "below with its clock and length. A chain marked inverting returns the",
            "complement of the bit shifted in. ``scan_order_%s.txt`` gives the" % level,
            "flops of each chain from scan input to scan output.", ""]
        rows = []
        for entry in level_chains:
            rows.append([entry["chain"], entry["scan_in"], entry["scan_out"], entry["clock"], entry["length"],
                         "yes" if entry["inverting"] else "no", entry["partition"]])
        lines += [table(["Chain", "Scan in", "Scan out", "Clock", "Length", "Inverting", "Through"], rows), ""]
    longest = max(entry["length"] for entry in chains if entry["level"] == TOP)
    lines += [
        "At the top the longest chain holds %d flops, so one load or unload takes %d" % (longest, longest),
        "shift cycles, %.2f us at 50 MHz. Each chain was read from the final DEF and" % (longest * tck_ns / 1000.0),
        "agrees with the final netlist and with the order that the flow recorded.", ""]

    # Flop in use off the chains
    if flag:
        lines += [heading("1.3 Unscanned flop", "-"), ""]
        lines += [
            "The scan flop below is used as a register and is on no chain. Its scan",
            "enable and scan input are tied low, so a pattern can neither load nor",
            "unload it, and it takes its data input at every edge of its clock in",
            "shift as well.", "",
            table(["Level", "Instance", "Cell", "Clock", "Reason"],
                  [[flag["level"], flag["instance"], flag["cell"], flag["clock"], flag["reason"]]]), ""]

    # Test access port
    lines += [heading("2. Test access port", "="), ""]
    idcode = tap["idcode"]
    lines += [
        "The test access port follows IEEE 1149.1 with a %d-bit instruction register," % tap["ir_bits"],
        "which captures %s. Data shifts least significant bit first, and ``tdo``" % format(
            tap["ir_capture"], "0%db" % tap["ir_bits"]),
        "changes on the falling edge of ``tck``. Every code that the table does not",
        "name selects BYPASS. The instructions are listed below.", ""]
    rows = []
    for name, (code, bits) in tap["instructions"].items():
        rows.append([name, format(code, "0%db" % tap["ir_bits"]), bits])
    lines += [table(["Instruction", "Code", "Register bits"], rows), ""]
    lines += [
        "IDCODE is selected in Test-Logic-Reset. Its fields are given below.", "",
        table(["Field", "Bits", "Value"], [
            ["IDCODE", "31:0", "0x%04X_%04X" % (idcode >> 16, idcode & 0xFFFF)],
            ["version", "31:28", "0x%X" % (idcode >> 28)],
            ["part number", "27:12", "0x%04X" % ((idcode >> 12) & 0xFFFF)],
            ["manufacturer", "11:1", "0x%03X" % ((idcode >> 1) & 0x7FF)],
            ["fixed one", "0", idcode & 1]]), ""]
    if tap["version_bits"]:
        lines += [
            "The version field is set by tie cells, one TIEHI and TIELO pair for each",
            "bit, and was read from the pairs in ``%s``." % sources["tap"], ""]

    # BIST
    words = sequence["words"]
    lines += [heading("3. Memory BIST", "="), ""]
    lines += [
        "One run tests all sixteen SRAM macros at once with March C- at the ``clk``",
        "rate. ``clk`` and ``tck`` must run with ``rst_n`` and ``trst_n`` released,",
        "``test_mode`` and ``scan_en`` are 0, and the symbol inputs may idle. The",
        "sequence below starts a run from Test-Logic-Reset and reads its result,",
        "with the number of ``tck`` cycles of each step.", ""]
    mbist_code = format(tap["instructions"]["MBIST"][0], "0%db" % tap["ir_bits"])
    dr_bits = tap["instructions"]["MBIST"][1]
    ir_steps = 4 + tap["ir_bits"] + 2
    dr_steps = 3 + dr_bits + 2
    idle = figures["idle_tck"]
    rows = [
        ["1", "Test-Logic-Reset to Run-Test/Idle, ``tms`` = 0", 1],
        ["2", "instruction scan of MBIST (%s)" % mbist_code, ir_steps],
        ["3", "%d-bit data scan with bit 0 = 1, start at Update-DR" % dr_bits, dr_steps],
        ["4", "stay in Run-Test/Idle", "%d or more" % idle],
        ["5", "%d-bit data scan of zeros, read the status" % dr_bits, dr_steps],
    ]
    lines += [table(["Step", "Action", "tck cycles"], rows), ""]
    total = 1 + ir_steps + dr_steps + idle + dr_steps
    lines += [
        "The sequence takes %d ``tck`` cycles, %.2f us at 50 MHz. A status scan" % (total, total * tck_ns / 1000.0),
        "shifts out bit 0 (done) first, then bit 1 (busy) and the sixteen fail",
        "flags in bits 17:2. Flag 2k + m belongs to partition k, with m = 0 for",
        "SRAM A (deskew line) and m = 1 for SRAM B (re-skew line). A passing run",
        "reads done 1, busy 0 and every flag 0. A scan of zeros leaves a run",
        "alone, so step 5 may repeat until done is 1. A start while a run is",
        "going is ignored.", ""]
    lines += [
        "The run length follows from the controller. March C- makes %d operations" % sequence[
            "operations_per_word"],
        "on each of the %d words, one a cycle, %d in all. Busy rises %d cycles after" % (
            words, figures["operations"], figures["busy_from"]),
        "the first ``clk`` edge that samples the start request (E), and done rises",
        "at E + %d after %d cycles that drain the compare pipeline. At 1 GHz the run" % (
            figures["done_at"], sequence["drain"]),
        "ends within %.0f ns of the start edge, which is %d ``tck`` periods at 50 MHz." % (
            figures["worst_ns"], idle),
        "Done then passes two ``tck`` synchronizer stages, so the Capture-DR of step",
        "5 must come at least %d ``tck`` edges after the Update-DR of step 3." % figures["capture_after_start"],
        "At another ``clk`` or ``tck`` rate, step 4 lasts at least %d ``clk``" % (figures["done_at"] + 2),
        "periods, rounded up to whole ``tck`` cycles.", ""]
    lines += [
        "The run was simulated on the final netlists of both levels with the SRAM",
        "model, from the test access port. The figures below compare it with the",
        "arithmetic above. Operations are counted at the BIST pins of all eight",
        "partitions, one broadcast register after the controller.%s" % (
            " BIST active falls %d cycles before busy, so that the partitions" % sequence["active_lead"]
            if sequence["active_lead"] else ""),
    ] + (["leave the run at the edge at which busy falls."] if sequence["active_lead"] else []) + [""]
    rows = [
        ["operations, reads and writes", figures["operations"], measured["reads"] + measured["writes"]],
        ["reads", figures["operations"] // 2, measured["reads"]],
        ["clk cycles, start edge E to first operation at the pins", figures["busy_from"] + 1,
         measured["first_operation"] - measured["start_clk"] - 1],
        ["clk cycles with an operation", figures["operations"],
         measured["last_operation"] - measured["first_operation"] + 1],
        ["clk cycles with BIST active at the pins", figures["busy_cycles"] - sequence["active_lead"],
         measured["last_active"] - measured["first_active"] + 1],
        ["clk cycles, E to done", figures["done_at"], measured["done_clk"] - measured["start_clk"] - 1],
        ["tck edges, start Update-DR to first capture of done", "%d at most" % figures["capture_after_start"],
         figures["measured_capture_after_start"]],
    ]
    lines += [table(["Figure", "Arithmetic", "Simulated"], rows), ""]
    status_rows = [[capture - measured["start_tck"], int(done), int(busy), flags]
                   for capture, done, busy, flags in measured["statuses"]]
    lines += [
        "The simulated status scans read the values below, counted in ``tck`` edges",
        "after the start. The first is the capture of the scan that starts the run.", "",
        table(["Capture edge", "Done", "Busy", "Fail flags 15:0"], status_rows), ""]

    # Sources
    lines += [heading("4. Sources", "="), ""]
    lines += ["The view was read from the files below.", ""]
    rows = [[path, digest[:16]] for path, digest in sources["files"]]
    lines += [table(["File", "SHA-256, first 16 digits"], rows), ""]

    with open(os.path.join(out, "test_view.rst"), "w") as stream:
        stream.write("\n".join(lines))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.environ.get("HANDOFF_TEST", "build/handoff/test"))
    parser.add_argument("--lef", action="append", default=[], help="cell, macro and partition LEF")
    parser.add_argument("--cells", help="cell models, for checks/scan_chains.py")
    parser.add_argument("--mbist-log", help="log of handoff/mbist_timing_tb.sv")
    parser.add_argument("--mbist-rtl", default="rtl/cpr_mbist.v", help="the release's BIST controller RTL")
    parser.add_argument("--clk-period", type=float, default=1.0, help="ns")
    parser.add_argument("--tck-period", type=float, default=20.0, help="ns")
    parser.add_argument("--off-chain", help="instance name pattern of scan flops that stay off the chains")
    parser.add_argument("--off-chain-reason", help="why those flops stay off the chains")
    parser.add_argument("--flag-flop", help="instance of the top that stays off the chains in use, by exact name")
    parser.add_argument("--flag-reason", help="why that flop stays off the chains")
    parser.add_argument("--tap-rtl", default="rtl/cpr_tap.v", help="test access port RTL of the release")
    parser.add_argument("--folder", action="append", default=[], metavar="LEVEL=DIR",
                        help="layout folder of a level, build/LEVEL by default")
    parser.add_argument("--rewire", action="append", default=[], metavar="PIN=NET",
                        help="copy the top's layout with a pin of the flag flop moved")
    parser.add_argument("--rewired", help="folder of the rewired copy")
    arguments = parser.parse_args()
    if arguments.off_chain and not arguments.off_chain_reason:
        print("test view: flops listed off the chains without a reason")
        return 1
    if arguments.flag_flop and not arguments.flag_reason:
        print("test view: flag flop %s named without a reason" % arguments.flag_flop)
        return 1

    folders = {level: "build/%s" % level for level in LEVELS}
    folders.update(item.split("=", 1) for item in arguments.folder)

    if arguments.rewire:
        if not (arguments.flag_flop and arguments.rewired):
            print("test view: --rewire needs --flag-flop and --rewired")
            return 1
        try:
            rewire_layout(folders[TOP], arguments.flag_flop, [item.split("=", 1) for item in arguments.rewire],
                          arguments.rewired)
        except ViewError as error:
            print("test view: %s" % error)
            return 1
        return 0
    if not (arguments.lef and arguments.cells and arguments.mbist_log):
        print("test view: --lef, --cells and --mbist-log are needed")
        return 1
    defs = {level: "%s/final.def" % folders[level] for level in LEVELS}
    netlists = {level: "%s/final.v" % folders[level] for level in LEVELS}
    records = {level: "%s/scan_chains.txt" % folders[level] for level in LEVELS}
    sources = [arguments.tap_rtl, "rtl/cpr_mbist.v", "rtl/cpr_sync.v", "doc/interface.rst"]
    inputs = list(defs.values()) + list(netlists.values()) + list(records.values()) + sources + \
        arguments.lef + [arguments.cells, arguments.mbist_log]
    missing = [path for path in inputs if not os.path.exists(path)]
    if missing:
        print("test view: missing %s" % " ".join(missing))
        return 1

    try:
        outputs = read_lef_outputs(arguments.lef)
        layouts = {level: Layout(defs[level], outputs) for level in LEVELS}
        chains = read_chains(layouts, PARTITION) + read_chains(layouts, TOP)
        problems = check_against_record(chains, {level: read_record(path) for level, path in records.items()})
        problems += check_against_netlist(chains, netlists, arguments.cells)
        flag, flag_problems = None, []
        if arguments.flag_flop:
            flag, flag_problems = flag_flop(layouts[TOP], chains, arguments.flag_flop, arguments.flag_reason)
            problems += flag_problems
        for level in LEVELS:
            level_flag = arguments.flag_flop if level == TOP else None
            on_chains = sum(entry["length"] for entry in chains if entry["level"] == level)
            placed = scan_flop_count(layouts, level, arguments.off_chain, level_flag)
            if on_chains != placed:
                problems.append("%s: %d scan flops placed, %d on chains" % (level, placed, on_chains))

            # Listed flops stay off the chains only with their inputs tied low.
            listed = off_chain_flops(layouts[level], arguments.off_chain, level_flag)
            for owner, untied in sorted(listed.items()):
                if untied:
                    problems.append("%s: %s is off the chains, but %s not tied low" % (level, owner, " ".join(untied)))
            if listed:
                print("test view: %s: %d scan flops off the chains as listed (%s, because %s)" % (
                    level, len(listed), arguments.off_chain, arguments.off_chain_reason))

        if flag and not flag_problems:
            print("test view: %s: flag flop %s off the chains on %s, because %s" % (
                TOP, flag["instance"], flag["clock"], flag["reason"]))

        tap = read_tap_rtl(arguments.tap_rtl)
        documented, documented_idcodes = read_tap_document("doc/interface.rst")
        for name, (code, bits) in tap["instructions"].items():
            if documented.get(name) != (code, bits):
                problems.append("instruction %s: RTL %s, interface document %s" % (
                    name, (code, bits), documented.get(name)))
        if tap["idcode"] not in documented_idcodes:
            problems.append("IDCODE: RTL 0x%08X, interface document %s" % (
                tap["idcode"], " ".join("0x%08X" % value for value in sorted(documented_idcodes))))
        print("test view: IDCODE 0x%04X_%04X from %s%s" % (
            tap["idcode"] >> 16, tap["idcode"] & 0xFFFF, arguments.tap_rtl,
            ", version from tie pairs" if tap["version_bits"] else ""))

        sequence = read_mbist_rtl(arguments.mbist_rtl, "rtl/cpr_sync.v")
        measured = read_mbist_log(arguments.mbist_log)
        figures, mbist_problems = mbist_figures(sequence, measured, arguments.clk_period, arguments.tck_period)
        problems += mbist_problems
    except ViewError as error:
        print("test view: %s" % error)
        return 1

    for entry in chains:
        print("test view: %s chain %2d on %-6s %5d flops%s" % (
            entry["level"], entry["chain"], entry["clock"], entry["length"],
            " through " + entry["partition"] if entry["partition"] else ""))
    print("test view: BIST run of %d operations, done at E + %d clk, readable %d tck after the start" % (
        figures["operations"], figures["done_at"], figures["measured_capture_after_start"]))
    if problems:
        for problem in problems:
            print("test view: %s" % problem)
        print("test view: %d disagreements, no view written" % len(problems))
        return 1

    files = [(path, sha256(path)) for path in list(defs.values()) + list(netlists.values())]
    write_view(arguments.out, chains, flag, tap, sequence, measured, figures,
               {"commit": commit(), "files": files, "tap": arguments.tap_rtl}, arguments.clk_period, arguments.tck_period)
    print("test view: written to %s" % arguments.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
