#!/usr/bin/env python3
# ============================================================================
# revision_check.py : move each revision bit to its other tie cell
# ============================================================================
"""Simulate copies of the top netlist with one revision bit's net moved.

    revision_check.py --netlist FINAL.v --sim "COMMAND" --partition-rtl RTL.v
                      --model CELLS.v ... --work DIR [--fold BIT]

--fold BIT first ties the loads of BIT's net to a new tie cell of its value,
which is the bad input.
"""

import argparse
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

BENCH = Path(__file__).resolve().parent / "revision_tb.sv"
BENCH_TOP = "revision_tb"
PARTITION = "cpr_subcarrier"
SIM_TIMEOUT_S = 300

# Bit name, tie pair, field and bit of the field
BITS = [(f"ID[{k}]", f"u_regfile.u_revision_tie{k}", "id", k) for k in range(8)] + \
       [(f"IDCODE[{28 + k}]", f"u_tap.u_version_tie{k}", "idcode", 28 + k) for k in range(4)]
TIE_PINS = {"high": ("TIEHI", "H"), "low": ("TIELO", "L")}

TOKEN = re.compile(r"/\*.*?\*/|//[^\n]*|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|\S",
                   re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "assign", "tri", "supply0", "supply1"}
COLUMN = 64
RESULT = re.compile(r"^revision: ID (\S+) IDCODE (\S+)", re.M)


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------
class Instance:
    def __init__(self, master, name, name_text, start):
        self.master = master
        self.name = name
        self.name_text = name_text
        self.start = start
        self.end = start
        self.pins = {}           # pin -> [(net, start, end)]


def bare(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(text):
    """Returns the instances of the netlist's one module by name, and the
    offset just after its header."""
    tokens = [(match.group(), match.start(), match.end()) for match in TOKEN.finditer(text)
              if not match.group().startswith(("/*", "//"))]
    instances = {}
    header_end = None
    index = 0

    def skip_statement(position):
        while tokens[position][0] != ";":
            position += 1
        return position + 1

    while index < len(tokens):
        word = tokens[index][0]
        if word == "module":
            index = skip_statement(index)
            header_end = tokens[index - 1][2]
            continue
        if word == "endmodule":
            index += 1
            continue
        if word in DECLARATIONS:
            index = skip_statement(index)
            continue
        instance = Instance(word, bare(tokens[index + 1][0]), tokens[index + 1][0], tokens[index][1])
        index += 2
        if tokens[index][0] != "(":
            raise CheckError(f"unexpected {tokens[index][0]} after instance {instance.name}")
        index += 1
        while tokens[index][0] != ")":
            if tokens[index][0] == ",":
                index += 1
                continue
            if tokens[index][0] != ".":
                raise CheckError(f"instance {instance.name}: connections must be by name")
            pin = bare(tokens[index + 1][0])
            index += 3
            nets = []
            depth = 1
            while depth:
                token, start, end = tokens[index]
                if token in "({":
                    depth += token == "("
                elif token == ")":
                    depth -= 1
                elif token[0] == "\\" or token[0].isalpha() or token[0] == "_":
                    key = bare(token)
                    if tokens[index + 1][0] == "[" and tokens[index + 3][0] == "]":
                        key = f"{key}[{tokens[index + 2][0]}]"
                        end = tokens[index + 3][2]
                        index += 3
                    nets.append((key, start, end))
                index += 1
            instance.pins[pin] = nets
        index += 1
        if tokens[index][0] != ";":
            raise CheckError(f"instance {instance.name} is not closed")
        instance.end = tokens[index][2]
        instances[instance.name] = instance
        index += 1
    if header_end is None:
        raise CheckError("no module in the netlist")
    return instances, header_end


def loads_of(instances, net, skip):
    return [(instance, pin, start, end) for instance in instances.values() if instance.name not in skip
            for pin, nets in instance.pins.items() for key, start, end in nets if key == net]


def escaped(text):
    return text + " " if text.startswith("\\") else text


# ----------------------------------------------------------------------------
# Tie pairs
# ----------------------------------------------------------------------------
class Pair:
    """The two cells of one bit, the net that reaches logic and its cell."""

    def __init__(self, text, instances, pair, value):
        self.cells = {}
        for side, (prefix, pin) in TIE_PINS.items():
            name = f"{pair}_{side}"
            if name not in instances:
                raise CheckError(f"no tie cell {name}")
            if not instances[name].master.startswith(prefix):
                raise CheckError(f"{name} is a {instances[name].master}, not a {prefix} cell")
            self.cells[side] = instances[name]
        skip = {cell.name for cell in self.cells.values()}
        self.nets = {}
        self.keys = {}
        for side, cell in self.cells.items():
            nets = cell.pins.get(TIE_PINS[side][1], [])
            if len(nets) > 1:
                raise CheckError(f"{cell.name}: more than one net on its output")
            if nets:
                key, start, end = nets[0]
                self.nets[side] = text[start:end].strip()
                self.keys[side] = key
        # A cell's own unused net can lead nowhere, so with a net on both
        # cells the one that reaches logic is the bit's.
        used = list(self.nets)
        if len(used) == 2:
            used = [side for side in used if loads_of(instances, self.keys[side], skip)]
        if len(used) != 1:
            raise CheckError(f"{pair}: no single tie output carries the bit")
        self.side = used[0]
        self.other = "low" if self.side == "high" else "high"
        self.net = self.nets[self.side]
        self.key = self.keys[self.side]
        if (self.side == "high") != bool(value):
            raise CheckError(f"{pair}: the net is on the {self.side} cell, expected the value {value}")

    def statement(self, side, net_text):
        cell = self.cells[side]
        pin = TIE_PINS[side][1]
        return f"{cell.master} {escaped(cell.name_text)} (.{pin}({escaped(net_text) if net_text else ''}));"

    def moved(self, text):
        """Returns the netlist with the two cells' nets swapped."""
        edits = [(self.cells[self.side], self.statement(self.side, self.nets.get(self.other, ""))),
                 (self.cells[self.other], self.statement(self.other, self.net))]
        for cell, statement in sorted(edits, key=lambda edit: edit[0].start, reverse=True):
            text = text[:cell.start] + statement + text[cell.end:]
        return text


def fold(text, instances, header_end, pair):
    """Ties every load of the pair's net to a new tie cell of the same value."""
    loads = loads_of(instances, pair.key, {cell.name for cell in pair.cells.values()})
    if not loads:
        raise CheckError(f"{pair.net} has no loads to fold")
    for _, _, start, end in sorted(loads, key=lambda load: load[2], reverse=True):
        text = text[:start] + "revision_fold" + text[end:]
    cell = pair.cells[pair.side]
    pin = TIE_PINS[pair.side][1]
    closing = text.rindex("endmodule")
    text = text[:closing] + f"  {cell.master} revision_fold_tie (.{pin}(revision_fold));\n" + text[closing:]
    text = text[:header_end] + "\n  wire revision_fold;" + text[header_end:]
    pins = ", ".join(f"{instance.name}.{pin}" for instance, pin, _, _ in loads)
    return text, pins


# ----------------------------------------------------------------------------
# Partition stub
# ----------------------------------------------------------------------------
def partition_stub(rtl, out):
    """Writes the partition's header with every output held at 0."""
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", Path(rtl).read_text(), flags=re.S)
    match = re.search(r"module\s+" + PARTITION + r"\b(.*?)\)\s*;", text, re.S)
    if not match:
        raise CheckError(f"no module {PARTITION} in {rtl}")
    header = match.group(0)
    ports = re.findall(r"\b(input|output)\s+(?:reg\s+|wire\s+)?(\[[^\]]*\]\s*)?([A-Za-z_]\w*)", header)
    outputs = [name for direction, _, name in ports if direction == "output"]
    if not outputs:
        raise CheckError(f"no outputs in the header of {PARTITION}")
    header = re.sub(r"\b(output)\s+reg\b", r"\1", header)
    header = "\n".join(line.rstrip() for line in header.splitlines() if line.strip())
    lines = [f"// {Path(out).name} : {PARTITION} with its outputs at 0, written by checks/revision_check.py",
             header, ""]
    lines += [f"    assign {name} = 0;" for name in outputs]
    lines += ["", "endmodule", ""]
    Path(out).write_text("\n".join(lines))


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
def simulate(sim, folder, files, expected_id, expected_idcode):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "files.f").write_text("".join(f"{Path(name).absolute()}\n" for name in files))
    command = shlex.split(sim) + ["-f", str(folder / "files.f"), "--top", BENCH_TOP,
                                  f"+expect_id={expected_id:08x}", f"+expect_idcode={expected_idcode:08x}"]
    with open(folder / "sim.log", "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=SIM_TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            return "--------", "--------", f"no result in {SIM_TIMEOUT_S} s"
    output = (folder / "sim.log").read_text(errors="replace")
    result = RESULT.search(output)
    if not result:
        return "--------", "--------", f"no result (exit {status})"
    id_read, idcode_read = result.groups()
    met = (status == 0 and "\nCHECK PASS" in "\n" + output
           and id_read == f"{expected_id:08x}" and idcode_read == f"{expected_idcode:08x}")
    return id_read, idcode_read, "pass" if met else "FAIL"


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sim", required=True)
    parser.add_argument("--partition-rtl", required=True)
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--id", default="43505202")
    parser.add_argument("--idcode", default="10001001")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--fold", choices=[bit for bit, _, _, _ in BITS])
    arguments = parser.parse_args()

    started = time.time()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    values = {"id": int(arguments.id, 16), "idcode": int(arguments.idcode, 16)}

    # Netlist, pairs and the folded copy
    try:
        needed = [arguments.netlist, arguments.partition_rtl, *arguments.model]
        missing = [name for name in needed if not Path(name).is_file()]
        if missing:
            raise CheckError(f"missing {', '.join(missing)}")
        text = Path(arguments.netlist).read_text()
        instances, header_end = read_netlist(text)
        if arguments.fold:
            bit, pair_name, field, index = next(entry for entry in BITS if entry[0] == arguments.fold)
            pair = Pair(text, instances, pair_name, (values[field] >> index) & 1)
            text, pins = fold(text, instances, header_end, pair)
            print(f"revision: {bit} folded, {pins} tied to a new cell instead of {pair.net}")
            instances, header_end = read_netlist(text)
        pairs = [Pair(text, instances, pair_name, (values[field] >> index) & 1)
                 for _, pair_name, field, index in BITS]
        partition_stub(arguments.partition_rtl, work / "partition_stub.v")
    except (CheckError, OSError, IndexError) as error:
        print(f"CHECK FAIL revision: {error}")
        return 1

    # Copies
    base = work / "unmodified"
    base.mkdir(exist_ok=True)
    (base / "netlist.v").write_text(text)
    runs = [("unmodified", base, values["id"], values["idcode"])]
    for (bit, _, field, index), pair in zip(BITS, pairs):
        folder = work / re.sub(r"\W", "", bit.lower())
        folder.mkdir(exist_ok=True)
        (folder / "netlist.v").write_text(pair.moved(text))
        expected = dict(values)
        expected[field] ^= 1 << index
        runs.append((bit, folder, expected["id"], expected["idcode"]))

    # Simulations
    def run(entry):
        _, folder, expected_id, expected_idcode = entry
        files = arguments.model + [work / "partition_stub.v", folder / "netlist.v", BENCH]
        return simulate(arguments.sim, folder, files, expected_id, expected_idcode)

    with ThreadPoolExecutor(max_workers=max(1, min(arguments.jobs, 4))) as pool:
        results = list(pool.map(run, runs))

    # Report
    base_id, base_idcode, base_verdict = results[0]
    print(f"revision: {'unmodified netlist':<{COLUMN}} ID {base_id}  IDCODE {base_idcode}  {base_verdict}")
    wrong = []
    for (bit, pair_name, _, _), pair, (id_read, idcode_read, verdict) in zip(BITS, pairs, results[1:]):
        moved = f"{bit:<11} {pair.net} from {pair_name}_{pair.side} to {pair.other}"
        print(f"revision: {moved:<{COLUMN}} ID {id_read}  IDCODE {idcode_read}  {verdict}")
        if verdict != "pass":
            wrong.append(bit)

    print(f"revision: {len(runs)} simulations in {time.time() - started:.0f} s")
    if base_verdict != "pass":
        print(f"CHECK FAIL revision: the unmodified netlist reads ID {base_id} IDCODE {base_idcode}, "
              f"expected {arguments.id} and {arguments.idcode}")
        return 1
    if wrong:
        print(f"CHECK FAIL revision: {len(wrong)} of {len(BITS)} bits wrong ({', '.join(wrong)})")
        return 1
    print(f"CHECK PASS revision: each of the {len(BITS)} bits changes exactly its own bit of ID or IDCODE")
    return 0


if __name__ == "__main__":
    sys.exit(main())
