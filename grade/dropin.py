#!/usr/bin/env python3
# ============================================================================
# dropin.py : outlines, pins, placements and bumps of two builds
# ============================================================================

import argparse
import json
import math
import re
import sys
import tomllib
from collections import Counter
from decimal import Decimal

TOKEN = re.compile(r'"[^"]*"|[();]|[^\s();]+')

# Every instance of a master other than the kit's standard cells is a block
# whose placement is compared (the partitions and the SRAMs).
STANDARD_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")

LEF_MACRO_DEFAULTS = {"ORIGIN": "0 0"}
LEF_MACRO_STATEMENTS = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "EEQ", "SOURCE")
LEF_PIN_STATEMENTS = ("DIRECTION", "USE", "SHAPE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY",
                      "GROUNDSENSITIVITY", "TAPERRULE")
LEF_HEADER_STATEMENTS = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
                         "CLEARANCEMEASURE", "USEMINSPACING", "FIXEDMASK")


class InputError(Exception):
    pass


def read_text(path):
    with open(path, encoding="latin-1") as stream:
        return stream.read()


def number(token):
    try:
        value = Decimal(token)
    except ArithmeticError:
        raise InputError(f"'{token}' is not a number")
    if not value.is_finite():
        raise InputError(f"'{token}' is not a number")
    return value


def micron_text(value):
    return format(value.normalize(), "f")


def canonical(tokens):
    words = []
    for token in tokens:
        try:
            words.append(micron_text(Decimal(token)))
        except ArithmeticError:
            words.append(token)
    return " ".join(words)


# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------
class Tokens:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.index = 0

    def peek(self):
        if self.index >= len(self.tokens):
            raise InputError(f"{self.path} ends early")
        return self.tokens[self.index]

    def next(self):
        token = self.peek()
        self.index += 1
        return token

    def done(self):
        return self.index >= len(self.tokens)

    def statement(self):
        words = []
        while (token := self.next()) != ";":
            words.append(token)
        if not words:
            raise InputError(f"{self.path}: empty statement near token {self.index}")
        return words

    def skip_block(self, name):
        while not (self.next() == "END" and self.peek() == name):
            pass
        self.index += 1


def read_lef_port(stream):
    port_class = ""
    layer = None
    width = ""
    shapes = []
    while stream.peek() != "END":
        words = stream.statement()
        key = words[0]
        if key == "CLASS":
            port_class = " ".join(words[1:])
        elif key == "LAYER":
            layer = " ".join(words[1:])
            width = ""
        elif key == "WIDTH":
            width = canonical(words[1:])
        elif key in ("RECT", "POLYGON", "PATH"):
            if layer is None:
                raise InputError(f"{stream.path}: {key} before any LAYER in a PORT")
            shape = canonical(words[1:])
            if key == "PATH":
                shape = f"width {width} {shape}"
            shapes.append(f"{layer} {key} {shape}")
        elif key == "VIA":
            shapes.append(f"VIA {canonical(words[1:])}")
        else:
            raise InputError(f"{stream.path}: unexpected '{key}' in a PORT")
    stream.next()
    if not shapes:
        raise InputError(f"{stream.path}: PORT without shapes")
    prefix = f"class {port_class}: " if port_class else ""
    return prefix + ", ".join(sorted(shapes))


def read_lef_pin(stream, name):
    pin = {"ports": []}
    while True:
        if stream.peek() == "END":
            stream.next()
            if stream.next() != name:
                raise InputError(f"{stream.path}: PIN {name} does not end with END {name}")
            break
        if stream.peek() == "PORT":
            stream.next()
            pin["ports"].append(read_lef_port(stream))
            continue
        words = stream.statement()
        if words[0] in LEF_PIN_STATEMENTS:
            pin[words[0]] = " ".join(words[1:])
        elif not (words[0].startswith("ANTENNA") or words[0] == "PROPERTY"):
            raise InputError(f"{stream.path}: unexpected '{words[0]}' in PIN {name}")
    pin["ports"].sort()
    return pin


def read_lef_macro(stream, name):
    macro = {"statements": dict(LEF_MACRO_DEFAULTS), "pins": {}}
    while True:
        key = stream.peek()
        if key == "END":
            stream.next()
            if stream.next() != name:
                raise InputError(f"{stream.path}: MACRO {name} does not end with END {name}")
            return macro
        if key == "PIN":
            stream.next()
            pin_name = stream.next()
            if pin_name in macro["pins"]:
                raise InputError(f"{stream.path}: PIN {pin_name} appears twice")
            macro["pins"][pin_name] = read_lef_pin(stream, pin_name)
        elif key in ("OBS", "DENSITY"):
            stream.next()
            while stream.peek() != "END":
                stream.statement()
            stream.next()
        else:
            words = stream.statement()
            if words[0] in LEF_MACRO_STATEMENTS:
                macro["statements"][words[0]] = canonical(words[1:])
            elif words[0] != "PROPERTY":
                raise InputError(f"{stream.path}: unexpected '{words[0]}' in MACRO {name}")


def read_lef(path):
    text = re.sub(r"#[^\n]*", "", read_text(path))
    stream = Tokens(TOKEN.findall(text), path)
    macros = {}
    while not stream.done():
        key = stream.next()
        if key == "MACRO":
            name = stream.next()
            macros[name] = read_lef_macro(stream, name)
        elif key in ("UNITS", "PROPERTYDEFINITIONS"):
            stream.skip_block(key)
        elif key in ("SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE"):
            stream.skip_block(stream.next())
        elif key == "END":
            if stream.next() != "LIBRARY":
                raise InputError(f"{path}: END outside a MACRO")
            break
        elif key in LEF_HEADER_STATEMENTS:
            while stream.next() != ";":
                pass
        else:
            raise InputError(f"{path}: unexpected '{key}'")
    if not macros:
        raise InputError(f"{path}: no MACRO found")
    for name, macro in macros.items():
        if not macro["pins"]:
            raise InputError(f"{path}: MACRO {name} has no pins")
        if "SIZE" not in macro["statements"]:
            raise InputError(f"{path}: MACRO {name} has no SIZE")
    return macros


# ----------------------------------------------------------------------------
# DEF layout
# ----------------------------------------------------------------------------
def def_section(text, name, path):
    header = re.search(rf"^\s*{name}\s+(\d+)\s*;", text, re.M)
    if not header:
        raise InputError(f"{path}: no {name} section")
    end = re.compile(rf"^\s*END\s+{name}\b", re.M).search(text, header.end())
    if not end:
        raise InputError(f"{path}: {name} section does not end")
    body = re.sub(r"(?m)^\s*#.*$", "", text[header.end():end.start()])
    return int(header.group(1)), body


class DefReader:
    def __init__(self, path):
        self.path = path
        self.text = read_text(path)
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", self.text, re.M)
        if not units or int(units.group(1)) == 0:
            raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
        self.units = Decimal(units.group(1))

    def coordinate(self, token):
        if not re.fullmatch(r"-?\d+", token):
            raise InputError(f"{self.path}: '{token}' is not a database coordinate")
        return Decimal(int(token)) / self.units

    def points(self, tokens, start, count=None):
        points = []
        index = start
        while index < len(tokens) and tokens[index] == "(" and (count is None or len(points) < count):
            if index + 3 >= len(tokens) or tokens[index + 3] != ")":
                raise InputError(f"{self.path}: bad point near '{' '.join(tokens[index:index + 4])}'")
            points.append((self.coordinate(tokens[index + 1]), self.coordinate(tokens[index + 2])))
            index += 4
        if count is not None and len(points) != count:
            raise InputError(f"{self.path}: expected {count} points near '{' '.join(tokens[start:start + 8])}'")
        return points, index


def text_of_points(points):
    return " ".join(f"({micron_text(x)} {micron_text(y)})" for x, y in points)


def read_def_die(reader):
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", reader.text, re.M)
    die = re.search(r"^\s*DIEAREA\b([^;]*);", reader.text, re.M)
    if not design or not die:
        raise InputError(f"{reader.path}: no DESIGN or DIEAREA")
    points, end = reader.points(TOKEN.findall(die.group(1)), 0)
    if len(points) < 2 or end != len(TOKEN.findall(die.group(1))):
        raise InputError(f"{reader.path}: DIEAREA not understood")
    return {"design": design.group(1), "area": text_of_points(points)}


# A port is its shapes and the point and orientation that place them. The
# placement status is left out, because PLACED and FIXED pins lie alike.
def read_def_pin(reader, tokens):
    if len(tokens) < 2 or tokens[0] != "-":
        raise InputError(f"{reader.path}: pin statement '{' '.join(tokens[:6])}'")
    name = tokens[1]
    pin = {"NET": "", "DIRECTION": "", "USE": ""}
    ports = []
    current = None
    index = 2
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise InputError(f"{reader.path}: pin {name}: unexpected '{tokens[index]}'")
        key = tokens[index + 1]
        index += 2
        if key == "PORT" or (current is None and key in ("LAYER", "POLYGON", "VIA", "PLACED", "FIXED", "COVER")):
            current = {"shapes": [], "place": ""}
            ports.append(current)
        if key in ("NET", "DIRECTION", "USE"):
            pin[key] = tokens[index]
            index += 1
        elif key in ("SPECIAL", "PORT"):
            pass
        elif key in ("LAYER", "POLYGON"):
            layer = tokens[index]
            index += 1
            while index < len(tokens) and tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                layer += f" {tokens[index]} {tokens[index + 1]}"
                index += 2
            points, index = reader.points(tokens, index, 2 if key == "LAYER" else None)
            if key == "LAYER":
                (x1, y1), (x2, y2) = points
                points = [(min(x1, x2), min(y1, y2)), (max(x1, x2), max(y1, y2))]
            elif len(points) < 3:
                raise InputError(f"{reader.path}: pin {name}: POLYGON with {len(points)} points")
            kind = "rect" if key == "LAYER" else "polygon"
            current["shapes"].append(f"{layer} {kind} {text_of_points(points)}")
        elif key == "VIA":
            via = tokens[index]
            index += 1
            if tokens[index] == "MASK":
                via += f" MASK {tokens[index + 1]}"
                index += 2
            points, index = reader.points(tokens, index, 1)
            current["shapes"].append(f"via {via} {text_of_points(points)}")
        elif key in ("PLACED", "FIXED", "COVER"):
            points, index = reader.points(tokens, index, 1)
            if index >= len(tokens):
                raise InputError(f"{reader.path}: pin {name}: placement without orientation")
            current["place"] = f"at {text_of_points(points)} {tokens[index]}"
            index += 1
        elif key in ("NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY") or key.startswith("ANTENNA"):
            while index < len(tokens) and tokens[index] != "+":
                index += 1
        else:
            raise InputError(f"{reader.path}: pin {name}: unexpected '+ {key}'")
    descriptions = []
    for port in ports:
        if not port["shapes"]:
            raise InputError(f"{reader.path}: pin {name} has a port without shapes")
        descriptions.append(", ".join(sorted(port["shapes"])) + (f" {port['place']}" if port["place"] else " unplaced"))
    pin["ports"] = sorted(descriptions)
    return name, pin


def read_def_pins(reader):
    declared, body = def_section(reader.text, "PINS", reader.path)
    pins = {}
    for statement in body.split(";"):
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        name, pin = read_def_pin(reader, tokens)
        if name in pins:
            raise InputError(f"{reader.path}: pin {name} appears twice")
        pins[name] = pin
    if len(pins) != declared:
        raise InputError(f"{reader.path}: PINS declares {declared} pins, {len(pins)} read")
    if not pins:
        raise InputError(f"{reader.path}: no pins")
    return pins


def read_def_blocks(reader):
    declared, body = def_section(reader.text, "COMPONENTS", reader.path)
    blocks = {}
    count = 0
    for statement in body.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise InputError(f"{reader.path}: component statement '{' '.join(words[:6])}'")
        count += 1
        if STANDARD_CELL.search(words[2]):
            continue
        tokens = TOKEN.findall(statement)
        name, master = tokens[1], tokens[2]
        place = "unplaced"
        index = 3
        while index < len(tokens):
            if tokens[index] == "+" and index + 1 < len(tokens) and tokens[index + 1] in ("PLACED", "FIXED", "COVER"):
                points, after = reader.points(tokens, index + 2, 1)
                if after >= len(tokens):
                    raise InputError(f"{reader.path}: component {name}: placement without orientation")
                place = f"{tokens[index + 1]} at {text_of_points(points)} {tokens[after]}"
                index = after + 1
            else:
                index += 1
        blocks[name] = {"master": master, "place": place}
    if count != declared:
        raise InputError(f"{reader.path}: COMPONENTS declares {declared} components, {count} read")
    if not blocks:
        raise InputError(f"{reader.path}: no block instances")
    return blocks


def read_def(path):
    reader = DefReader(path)
    layout = {"die": read_def_die(reader), "pins": read_def_pins(reader), "blocks": read_def_blocks(reader)}
    reader.text = None
    return layout


# ----------------------------------------------------------------------------
# Bump feed points
# ----------------------------------------------------------------------------
def read_bumps(path):
    try:
        with open(path, "rb") as stream:
            data = tomllib.load(stream)
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"{path}: {error}")
    sources = data.get("power", {}).get("sources")
    if not isinstance(sources, dict) or not sources:
        raise InputError(f"{path}: no [power] sources")
    feeds = {}
    for net, points in sources.items():
        if not isinstance(points, list) or not points:
            raise InputError(f"{path}: net {net} has no feed points")
        feeds[net] = Counter()
        for point in points:
            if (not isinstance(point, list) or len(point) != 3 or not isinstance(point[0], str)
                    or not all(isinstance(value, (int, float)) and not isinstance(value, bool) for value in point[1:])):
                raise InputError(f"{path}: net {net}: feed point {point!r} is not [layer, x, y]")
            feeds[net][(point[0], number(repr(point[1])), number(repr(point[2])))] += 1
    return feeds


def text_of_feed(feed):
    layer, x, y = feed
    return f"{layer} ({micron_text(x)} {micron_text(y)})"


# ----------------------------------------------------------------------------
# Clock arrival at the port registers
# ----------------------------------------------------------------------------
# The chip's tree is balanced to the reference's mean arrival of this clock,
# so its arrival in the main mode is compared at each corner. The sign-off
# gives the same tree in every mode, so another mode's figure must agree.
ARRIVAL_CLOCK       = "clk"
ARRIVAL_MODE        = "func"
ARRIVAL_CORNERS     = ("SS", "TT", "FF")
ARRIVAL_MODE_SPREAD = Decimal("0.1")
ARRIVAL_KEY         = re.compile(rf"clock_arrival_{ARRIVAL_CLOCK}_(\w+)_({'|'.join(ARRIVAL_CORNERS)})_ns")


def read_arrivals(path):
    try:
        with open(path, "rb") as stream:
            data = json.load(stream)
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: {error}")
    figures = data.get("figures") if isinstance(data, dict) else None
    if not isinstance(figures, dict):
        raise InputError(f"{path}: no figures")
    arrivals = {"path": path, "values": {}}
    for key, value in figures.items():
        match = ARRIVAL_KEY.fullmatch(key)
        if match:
            arrivals["values"][match.group(2), match.group(1)] = value
    return arrivals


def arrival_ps(arrivals, corner, mode):
    key = f"clock_arrival_{ARRIVAL_CLOCK}_{mode}_{corner}_ns"
    if (corner, mode) not in arrivals["values"]:
        raise InputError(f"{arrivals['path']}: no {key}")
    value = arrivals["values"][corner, mode]
    if not isinstance(value, (int, float)) or isinstance(value, bool) or not math.isfinite(value):
        raise InputError(f"{arrivals['path']}: {key} is {json.dumps(value)}, not a number")
    return number(repr(value)) * 1000


def text_of_ps(value, sign=""):
    return f"{value:{sign}.2f} ps"


# ----------------------------------------------------------------------------
# Pending row
# ----------------------------------------------------------------------------
# A known miss stands in the sign-off's pending file under a key without a
# colon, which the sign-off leaves to the project. The key's ending selects
# the items that its row covers. Only a comparison that was made and missed
# can be listed, never an input or figure that was not read.
PENDING_ITEMS = {"clock-arrival": tuple(f"{ARRIVAL_CLOCK} arrival {corner}" for corner in ARRIVAL_CORNERS)}
PENDING_KEY   = re.compile(rf"[\w.-]+-({'|'.join(PENDING_ITEMS)})")


def read_pending(path, key):
    reasons = []
    for line_number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split(None, 1)
        if not words or words[0].startswith("#") or words[0] != key:
            continue
        if len(words) < 2:
            raise InputError(f"{path} line {line_number}: row {key} gives no figures")
        reasons.append(words[1].strip())
    if len(reasons) > 1:
        raise InputError(f"{path}: {len(reasons)} rows under {key}")
    return {"path": path, "key": key, "listed": bool(reasons),
            "items": PENDING_ITEMS[PENDING_KEY.fullmatch(key).group(1)]}


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
class Report:
    def __init__(self, path):
        self.file = open(path, "w") if path else None
        self.items = 0
        self.failed = 0
        self.listed = 0
        self.faults = []
        self.pending = None

    def line(self, text):
        print(text)
        if self.file:
            self.file.write(text + "\n")
            self.file.flush()

    def item(self, name, differences, summary, failure=None, listable=False):
        self.items += 1
        for difference in differences:
            self.line(difference)
        count = len(differences)
        failure = failure or f"{count} difference" + ("s" if count > 1 else "")
        pending = self.pending
        if not differences:
            self.line(f"PASS: {name}: {summary}")
        elif listable and pending and pending["listed"] and name in pending["items"]:
            self.listed += 1
            self.line(f"LISTED: {name}: {failure}, listed under {pending['key']}")
        else:
            self.failed += 1
            self.line(f"FAIL: {name}: {failure}")

    def unread(self, name):
        self.items += 1
        self.failed += 1
        self.line(f"FAIL: {name}: not compared, an input was not read")


def port_differences(prefix, reference, new):
    missing = sorted((Counter(reference) - Counter(new)).elements())
    added = sorted((Counter(new) - Counter(reference)).elements())
    if len(missing) == len(added):
        return [f"{prefix}: port {port}, reference {old}" for port, old in zip(added, missing)]
    return [f"{prefix}: port missing: {port}" for port in missing] + [f"{prefix}: port added: {port}" for port in added]


def compare_named(label, kind, reference, new, compare):
    differences = []
    for name in sorted(reference.keys() - new.keys()):
        differences.append(f"{label} {kind} {name}: missing")
    for name in sorted(new.keys() - reference.keys()):
        differences.append(f"{label} {kind} {name}: added")
    changed = set()
    for name in sorted(reference.keys() & new.keys()):
        found = compare(f"{label} {kind} {name}", reference[name], new[name])
        if found:
            changed.add(name)
            differences.extend(found)
    return differences, len(changed | (reference.keys() ^ new.keys()))


def compare_pins(prefix, reference, new):
    differences = []
    for key in sorted((reference.keys() | new.keys()) - {"ports"}):
        if reference.get(key, "") != new.get(key, ""):
            differences.append(f"{prefix}: {key.lower()} {new.get(key, '') or 'none'}, "
                               f"reference {reference.get(key, '') or 'none'}")
    return differences + port_differences(prefix, reference["ports"], new["ports"])


def compare_lef(report, reference, new):
    if reference is None or new is None:
        report.unread("partition LEF macro")
        report.unread("partition LEF pins")
        return
    differences = [f"partition LEF macro {name}: missing" for name in sorted(reference.keys() - new.keys())]
    differences += [f"partition LEF macro {name}: added" for name in sorted(new.keys() - reference.keys())]
    for name in sorted(reference.keys() & new.keys()):
        old, now = reference[name]["statements"], new[name]["statements"]
        for key in sorted(old.keys() | now.keys()):
            if old.get(key) != now.get(key):
                differences.append(f"partition LEF macro {name}: {key} {now.get(key, 'none')}, "
                                   f"reference {old.get(key, 'none')}")
    summary = "; ".join(f"{name} class {macro['statements'].get('CLASS', 'none')}, size {macro['statements']['SIZE']}, "
                        f"origin {macro['statements']['ORIGIN']}" for name, macro in sorted(reference.items()))
    report.item("partition LEF macro", differences, summary)

    differences = []
    changed = 0
    total = 0
    for name in sorted(reference.keys() & new.keys()):
        found, count = compare_named(f"partition LEF {name}", "pin", reference[name]["pins"], new[name]["pins"],
                                     compare_pins)
        differences += found
        changed += count
        total += len(reference[name]["pins"])
    if not total:
        report.unread("partition LEF pins")
        return
    report.item("partition LEF pins", differences, f"{total} pins agree", f"{changed} of {total} pins differ")


def compare_def(report, label, block_kind, reference, new):
    if reference is None or new is None:
        for item in ("die area", "pins", block_kind):
            report.unread(f"{label} {item}")
        return

    differences = []
    for key in ("design", "area"):
        if reference["die"][key] != new["die"][key]:
            differences.append(f"{label} die {key} {new['die'][key]}, reference {reference['die'][key]}")
    report.item(f"{label} die area", differences,
                f"design {reference['die']['design']}, {reference['die']['area']} um")

    differences, changed = compare_named(label, "pin", reference["pins"], new["pins"], compare_pins)
    total = len(reference["pins"])
    report.item(f"{label} pins", differences, f"{total} pins agree", f"{changed} of {total} pins differ")

    def compare_block(prefix, old, now):
        return [f"{prefix}: {key} {now[key]}, reference {old[key]}" for key in ("master", "place") if old[key] != now[key]]

    differences, changed = compare_named(label, "instance", reference["blocks"], new["blocks"], compare_block)
    masters = Counter(block["master"] for block in reference["blocks"].values())
    listing = ", ".join(f"{count} {master}" for master, count in sorted(masters.items()))
    total = len(reference["blocks"])
    report.item(f"{label} {block_kind}", differences, f"{listing} agree", f"{changed} of {total} instances differ")


def compare_bumps(report, reference, new):
    if reference is None or new is None:
        report.unread("bump feed points")
        return
    for net in sorted(reference.keys() | new.keys()):
        old, now = reference.get(net, Counter()), new.get(net, Counter())
        differences = []
        if net not in new:
            differences.append(f"bumps {net}: net missing")
        elif net not in reference:
            differences.append(f"bumps {net}: net added")
        else:
            differences += [f"bumps {net}: feed point missing: {text_of_feed(feed)}"
                            for feed in sorted((old - now).elements())]
            differences += [f"bumps {net}: feed point added: {text_of_feed(feed)}"
                            for feed in sorted((now - old).elements())]
        report.item(f"bumps {net}", differences, f"{sum(old.values())} feed points agree")


def checked_arrival(prefix, label, arrivals, corner, unread, spread):
    try:
        main_arrival = arrival_ps(arrivals, corner, ARRIVAL_MODE)
    except InputError as error:
        unread.append(f"{prefix}: {label} {error}")
        return None
    modes = sorted(mode for where, mode in arrivals["values"] if where == corner and mode != ARRIVAL_MODE)
    for mode in modes:
        try:
            value = arrival_ps(arrivals, corner, mode)
        except InputError as error:
            unread.append(f"{prefix}: {label} {error}")
            continue
        if abs(value - main_arrival) > ARRIVAL_MODE_SPREAD:
            spread.append(f"{prefix}: {label} mode {mode} {text_of_ps(value)}, "
                          f"mode {ARRIVAL_MODE} {text_of_ps(main_arrival)}")
    return main_arrival


def compare_arrivals(report, reference, new, tolerance):
    for corner in ARRIVAL_CORNERS:
        name = f"{ARRIVAL_CLOCK} arrival {corner}"
        if reference is None or new is None:
            report.unread(name)
            continue
        unread = []
        spread = []
        old = checked_arrival(name, "reference", reference, corner, unread, spread)
        now = checked_arrival(name, "new", new, corner, unread, spread)
        if old is None or now is None:
            report.item(name, unread + spread, "", "not compared, a figure was not read")
            continue
        differences = unread + spread
        difference = now - old
        figures = f"reference {text_of_ps(old)}, new {text_of_ps(now)}, difference {text_of_ps(difference, '+')}"
        reasons = []
        if abs(difference) > tolerance:
            differences.append(f"{name}: mode {ARRIVAL_MODE} {text_of_ps(now)}, reference {text_of_ps(old)}, "
                               f"{text_of_ps(difference, '+')} against {micron_text(tolerance)} ps allowed")
            reasons.append(f"more than {micron_text(tolerance)} ps")
        if unread:
            reasons.append("another mode's figure was not read")
        if spread:
            reasons.append(f"modes differ by more than {micron_text(ARRIVAL_MODE_SPREAD)} ps")
        report.item(name, differences, f"{figures}, within {micron_text(tolerance)} ps",
                    f"{figures}, {', '.join(reasons)}", listable=not (unread or spread))


def load(report, label, reader, path):
    try:
        return reader(path)
    except (OSError, InputError, UnicodeError) as error:
        report.line(f"FAIL: {label}: {error}")
    except IndexError:
        report.line(f"FAIL: {label}: {path}: a statement ends early")
    return None


def main():
    parser = argparse.ArgumentParser(description="Compare a drop-in build with its reference.")
    parser.add_argument("--ref-lef", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--ref-partition-def", required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--ref-top-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--ref-bumps", required=True)
    parser.add_argument("--bumps", required=True)
    parser.add_argument("--ref-signoff-report")
    parser.add_argument("--signoff-report")
    parser.add_argument("--arrival-tolerance-ps", type=float, default=5.0)
    parser.add_argument("--pending")
    parser.add_argument("--pending-key")
    parser.add_argument("--report")
    options = parser.parse_args()
    if (options.pending is None) != (options.pending_key is None):
        parser.error("--pending and --pending-key go together")
    if options.pending_key is not None and not PENDING_KEY.fullmatch(options.pending_key):
        parser.error(f"--pending-key '{options.pending_key}' is not a key without a colon ending in "
                     + " or ".join(f"-{ending}" for ending in PENDING_ITEMS))
    arrivals = options.signoff_report is not None
    if arrivals != (options.ref_signoff_report is not None):
        parser.error("--ref-signoff-report and --signoff-report go together")
    if not math.isfinite(options.arrival_tolerance_ps) or options.arrival_tolerance_ps < 0:
        parser.error("--arrival-tolerance-ps must be a number of at least 0")

    report = Report(options.report)
    report.line(f"dropin: reference {options.ref_lef} {options.ref_partition_def} {options.ref_top_def} "
                f"{options.ref_bumps}" + (f" {options.ref_signoff_report}" if arrivals else ""))
    report.line(f"dropin: new       {options.lef} {options.partition_def} {options.top_def} {options.bumps}"
                + (f" {options.signoff_report}" if arrivals else ""))

    # pending row
    if options.pending_key is not None:
        key = options.pending_key
        report.pending = load(report, "pending", lambda path: read_pending(path, key), options.pending)
        if report.pending is None:
            report.faults.append(f"{options.pending} was not read")
        elif report.pending["listed"]:
            report.line(f"dropin: pending   {options.pending} {key} covers {', '.join(report.pending['items'])}")
        else:
            report.line(f"dropin: pending   {options.pending} has no row {key}")

    compare_lef(report, load(report, "partition LEF", read_lef, options.ref_lef),
                load(report, "partition LEF", read_lef, options.lef))
    compare_def(report, "partition DEF", "macros", load(report, "partition DEF", read_def, options.ref_partition_def),
                load(report, "partition DEF", read_def, options.partition_def))
    compare_def(report, "top DEF", "blocks", load(report, "top DEF", read_def, options.ref_top_def),
                load(report, "top DEF", read_def, options.top_def))
    compare_bumps(report, load(report, "bumps", read_bumps, options.ref_bumps),
                  load(report, "bumps", read_bumps, options.bumps))
    if arrivals:
        compare_arrivals(report, load(report, "sign-off report", read_arrivals, options.ref_signoff_report),
                         load(report, "sign-off report", read_arrivals, options.signoff_report),
                         Decimal(repr(options.arrival_tolerance_ps)))

    pending = report.pending
    if pending and pending["listed"] and not report.listed:
        report.line(f"FAIL: pending {pending['key']}: listed in {pending['path']}, but none of "
                    f"{', '.join(pending['items'])} fails, so the row must be removed")
        report.faults.append(f"the row {pending['key']} lists no failing item")

    agreed = report.items - report.failed - report.listed
    if report.failed:
        counts = [f"{report.failed} of {report.items} items fail"]
    elif agreed == report.items:
        counts = [f"all {report.items} items agree"]
    else:
        counts = [f"{agreed} of {report.items} items agree"]
    if report.listed:
        counts.append(f"{report.listed} listed under {pending['key']}")
    failed = report.failed or report.faults
    report.line(f"dropin: {'FAIL' if failed else 'PASS'}, {', '.join(counts + report.faults)}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
