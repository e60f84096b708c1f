#!/usr/bin/env python3
# ============================================================================
# mask_layers.py : GDS layers that differ between two releases
# ============================================================================

import argparse
import os
import re
import sys
import time

import klayout.db as db

METAL = re.compile(r"^[MV][1-9]$")
MARKERS = {"BOUNDARY", "DIEAREA", "Die", "TEXT", "COMP"}
BOUNDARY = "BOUNDARY"
SHOWN = 12


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Layer map
# ----------------------------------------------------------------------------
def read_layer_map(paths):
    """Name of each GDS layer and datatype from the kit's layer properties
    (.lyp) and the layer map of its technology file (.lyt). The first file
    that names a layer wins."""
    names = {}
    for path in paths:
        text = open(path).read()
        if path.endswith(".lyp"):
            found = re.findall(r"<name>\s*\d+\s*/\s*\d+\s+([^<]*?)\s*</name>\s*<source>(\d+)/(\d+)@", text)
        else:
            found = re.findall(r"'([^':;]+?)\s*:\s*(\d+)/(\d+)'", text)
        for name, layer, datatype in found:
            names.setdefault((int(layer), int(datatype)), name.strip())
    if not names:
        raise CheckError("no layer names in %s" % " ".join(paths))
    return names


class Layers:
    def __init__(self, names):
        self.names = names

    def stem(self, key):
        name = self.names.get(key)
        return re.split(r"[ .]", name)[0] if name else None

    def kind(self, key):
        stem = self.stem(key)
        if stem is None:
            return "unmapped"
        if METAL.match(stem):
            return "metal"
        if stem in MARKERS:
            return "marker"
        return "base"

    def label(self, key):
        name = self.names.get(key)
        return "%s (%d/%d)" % (name if name else "unmapped", key[0], key[1])

    def mask(self, key):
        return self.stem(key) or "%d/%d" % key


# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------
def read_layout(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError("%s has %d top cells" % (path, len(tops)))
    return layout, tops[0]


def layer_keys(layout):
    return {(info.layer, info.datatype): index for index, info in
            ((index, layout.get_info(index)) for index in layout.layer_indexes())}


class Side:
    """One layout with its layer indexes and the layers that each cell
    holds, its children included."""

    def __init__(self, path, layers):
        self.layout, self.top = read_layout(path)
        self.keys = layer_keys(self.layout)
        self.layers = layers
        self.held = {}

    def index(self, key):
        return self.keys.get(key)

    def cell_layers(self, cell_index):
        if cell_index not in self.held:
            cell = self.layout.cell(cell_index)
            self.held[cell_index] = {key for key, index in self.keys.items()
                                     if not cell.bbox_per_layer(index).empty()}
        return self.held[cell_index]

    def is_via(self, cell_index):
        """A via holds shapes on metal and via layers alone. Every other
        cell, an empty placeholder included, is a base cell."""
        held = self.cell_layers(cell_index)
        return bool(held) and all(self.layers.kind(key) == "metal" for key in held)

    def own_region(self, cell, key):
        index = self.index(key)
        return db.Region(cell.shapes(index)) if index is not None else db.Region()

    def flat_region(self, cell, key, windows):
        index = self.index(key)
        if index is None:
            return db.Region()
        return db.Region(db.RecursiveShapeIterator(self.layout, cell, index, windows, False))

    def placed_box(self, array):
        """Placed box of an instance, from its boundary layer where the cell
        has one."""
        cell = self.layout.cell(array.cell_index)
        boundary = next((index for key, index in self.keys.items() if self.layers.stem(key) == BOUNDARY), None)
        if boundary is not None and not cell.bbox_per_layer(boundary).empty():
            return cell.bbox_per_layer(boundary).transformed(array.trans)
        return array.bbox(self.layout)


# ----------------------------------------------------------------------------
# Components of the DEF
# ----------------------------------------------------------------------------
def read_components(path):
    """Components by name as (master, x, y, orientation) in DEF units, with
    the DEF's units per micron and its site step."""
    units, step, components = 1000, None, {}
    statement = ""
    inside = False
    for line in open(path):
        if not inside:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("ROW ") and step is None:
                words = line.split()
                if "STEP" in words:
                    step = int(words[words.index("STEP") + 1])
            elif line.startswith("COMPONENTS"):
                inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        statement += " " + line.strip()
        if not statement.rstrip().endswith(";"):
            continue
        words = statement.split()
        statement = ""
        if words[:1] != ["-"]:
            raise CheckError("%s: unreadable component %s" % (path, " ".join(words[:4])))
        name, master = words[1].replace("\\", ""), words[2]
        place = next((position for position, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")), None)
        if place is None:
            components[name] = (master, None, None, None)
        else:
            components[name] = (master, int(words[place + 2]), int(words[place + 3]), words[place + 5])
    if not components:
        raise CheckError("%s holds no components" % path)
    return components, units, step


def compare_components(before, after):
    faults = []
    for name in sorted(set(before) - set(after)):
        faults.append("component %s (%s) is in the first DEF only" % (name, before[name][0]))
    for name in sorted(set(after) - set(before)):
        faults.append("component %s (%s) is in the second DEF only" % (name, after[name][0]))
    for name in sorted(set(before) & set(after)):
        if before[name][0] != after[name][0]:
            faults.append("component %s changes master from %s to %s" % (name, before[name][0], after[name][0]))
        elif before[name] != after[name]:
            faults.append("component %s moves from %s to %s" % (name, before[name][1:], after[name][1:]))
    return faults


def name_index(components, units):
    """Component names by master and placed origin in um."""
    return {(master, round(x / units, 4), round(y / units, 4)): name
            for name, (master, x, y, _) in components.items() if x is not None}


# ----------------------------------------------------------------------------
# Cell by cell comparison
# ----------------------------------------------------------------------------
class Differences:
    """Events of klayout's cell-by-cell comparison: the cell pairs and
    layers with differing shapes, and the instances found on one side
    only."""

    def __init__(self):
        self.shapes = set()
        self.texts = set()
        self.instances = {}
        self.one_sided_layers = []
        self.one_sided_cells = [[], []]
        self.dbu = False
        self.cells = None
        self.layer = None

    def connect(self, diff):
        diff.on_dbu_differs(lambda *_: setattr(self, "dbu", True))
        diff.on_begin_cell(self.begin_cell)
        diff.on_begin_layer(lambda info, *_: setattr(self, "layer", (info.layer, info.datatype)))
        diff.on_layer_in_a_only(lambda info: self.one_sided_layers.append((0, (info.layer, info.datatype))))
        diff.on_layer_in_b_only(lambda info: self.one_sided_layers.append((1, (info.layer, info.datatype))))
        diff.on_cell_in_a_only(lambda cell: self.one_sided_cells[0].append(cell.name))
        diff.on_cell_in_b_only(lambda cell: self.one_sided_cells[1].append(cell.name))
        diff.on_instance_in_a_only(lambda array, _: self.instance(0, array))
        diff.on_instance_in_b_only(lambda array, _: self.instance(1, array))
        for kind in ("polygon", "box", "path"):
            getattr(diff, "on_%s_in_a_only" % kind)(self.shape)
            getattr(diff, "on_%s_in_b_only" % kind)(self.shape)
        diff.on_text_in_a_only(self.text)
        diff.on_text_in_b_only(self.text)

    def begin_cell(self, cell_a, cell_b):
        self.cells = (cell_a.cell_index(), cell_b.cell_index())

    def instance(self, side, array):
        self.instances.setdefault(self.cells, ([], []))[side].append(array.dup())

    def shape(self, *_):
        self.shapes.add((self.cells, self.layer))

    def text(self, *_):
        self.texts.add((self.cells, self.layer))


def compare(before, after, layers, names):
    """Returns the layers that differ with where they differ, and the
    faults that fail the comparison on their own."""
    if before.top.name != after.top.name:
        raise CheckError("top cells %s and %s" % (before.top.name, after.top.name))
    events = Differences()
    diff = db.LayoutDiff()
    events.connect(diff)
    diff.compare(before.top, after.top, db.LayoutDiff.Verbose | db.LayoutDiff.NoProperties, 0)
    if events.dbu:
        raise CheckError("the two layouts have different database units")

    changed = {}
    faults = []
    sides = (before, after)
    side_names = ("first", "second")

    def mark(key, where):
        changed.setdefault(key, set()).add(where)

    # Layers on one side only
    for side, key in events.one_sided_layers:
        layout = sides[side]
        if not layout.top.bbox_per_layer(layout.index(key)).empty():
            mark(key, "%s layout only" % side_names[side])

    # Own shapes
    same_geometry = []
    for cells, key in sorted(events.shapes):
        cell_a, cell_b = before.layout.cell(cells[0]), after.layout.cell(cells[1])
        if (before.own_region(cell_a, key) ^ after.own_region(cell_b, key)).is_empty():
            same_geometry.append("%s %s" % (cell_a.name, layers.label(key)))
        else:
            mark(key, "shapes of %s" % cell_a.name)
    for cells, key in sorted(events.texts):
        mark(key, "texts of %s" % before.layout.cell(cells[0]).name)
    if same_geometry:
        print("mask layers: shapes redrawn to the same geometry in %s" % ", ".join(same_geometry))

    # Instances
    for cells, arrays in sorted(events.instances.items()):
        cell_a, cell_b = before.layout.cell(cells[0]), after.layout.cell(cells[1])
        windows = db.Region()
        touched = set()
        vias = [0, 0]
        for side, layout in enumerate(sides):
            for array in arrays[side]:
                windows.insert(array.bbox(layout.layout))
                touched |= layout.cell_layers(array.cell_index)
                if layout.is_via(array.cell_index):
                    vias[side] += 1
                    continue
                faults.append("%s: %s" % (cell_a.name, describe(layout, array, side_names[side],
                                                               names[side] if cell_a.name == before.top.name else {})))
        print("mask layers: %s has %d via instances in the first layout only and %d in the second only"
              % (cell_a.name, vias[0], vias[1]))
        windows.merge()
        for key in sorted(touched):
            flat = before.flat_region(cell_a, key, windows) ^ after.flat_region(cell_b, key, windows)
            if not (flat & windows).is_empty():
                mark(key, "instances in %s" % cell_a.name)

    for side in (0, 1):
        if events.one_sided_cells[side]:
            print("mask layers: cells in the %s layout only: %s"
                  % (side_names[side], " ".join(sorted(events.one_sided_cells[side])[:SHOWN])))
    return changed, faults


def describe(side, array, side_name, names):
    box = side.placed_box(array)
    master = side.layout.cell(array.cell_index).name
    dbu = side.layout.dbu
    place = "(%.3f, %.3f) %s" % (box.left * dbu, box.bottom * dbu, array.trans.to_s().split()[0])
    name = names.get((master, round(box.left * dbu, 4), round(box.bottom * dbu, 4)))
    if name is None and names:
        name = "(no component there)"
    return "base cell %s%s at %s in the %s layout only" % (master, " " + name if name else "", place, side_name)


# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------
def write_moved(gds, def_path, instance, output, layers):
    """Copies the GDS with the named top-level instance moved by one site
    to the right."""
    components, units, step = read_components(def_path)
    if instance not in components or components[instance][1] is None:
        raise CheckError("no placed component %s in %s" % (instance, def_path))
    if step is None:
        raise CheckError("no row step in %s" % def_path)
    master, x, y, _ = components[instance]
    side = Side(gds, layers)
    dbu = side.layout.dbu
    for placed in side.top.each_inst():
        if placed.cell.name != master:
            continue
        box = side.placed_box(placed.cell_inst)
        if (round(box.left * dbu, 4), round(box.bottom * dbu, 4)) == (round(x / units, 4), round(y / units, 4)):
            placed.transform(db.Trans(db.Vector(round(step / units / dbu), 0)))
            break
    else:
        raise CheckError("no instance of %s at (%d, %d) in %s" % (master, x, y, gds))
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    side.layout.write(output, options)
    print("mask layers: %s (%s) moved by one site (%.3f um) in %s" % (instance, master, step / units, output))


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def write_list(path, present, changed, layers, before, after):
    masks = {}
    for key in sorted(present):
        masks.setdefault(layers.mask(key), []).append(key)
    with open(path, "w") as stream:
        stream.write("# mask_layers.txt : written by metal/mask_layers.py\n")
        stream.write("# first   %s\n# second  %s\n\n" % (before, after))
        stream.write("%-9s %-9s %-8s %s\n" % ("mask", "class", "status", "GDS layers"))
        for mask, keys in sorted(masks.items(), key=lambda item: min(item[1])):
            status = "changed" if any(key in changed for key in keys) else "kept"
            stream.write("%-9s %-9s %-8s %s\n" % (mask, layers.kind(keys[0]), status,
                                                 " ".join("%d/%d" % key for key in keys)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="GDS of the earlier release")
    parser.add_argument("--after", help="GDS of the later release")
    parser.add_argument("--def-before", help="DEF of the earlier release's top")
    parser.add_argument("--def-after", help="DEF of the later release's top")
    parser.add_argument("--layer-map", action="append", required=True, help="kit layer properties or technology file")
    parser.add_argument("--list", help="mask list to write where the comparison passes")
    parser.add_argument("--move", help="write a copy of --before with this DEF component moved by one site")
    parser.add_argument("--moved", help="GDS copy that --move writes")
    arguments = parser.parse_args()

    try:
        needed = [arguments.before, arguments.after, arguments.def_before, arguments.def_after] + arguments.layer_map
        missing = [path for path in needed if path and not os.path.isfile(path)]
        if missing:
            raise CheckError("missing %s" % " ".join(missing))
        layers = Layers(read_layer_map(arguments.layer_map))
        if arguments.move:
            write_moved(arguments.before, arguments.def_before, arguments.move, arguments.moved, layers)
            return 0
        if not (arguments.after and arguments.def_before and arguments.def_after):
            raise CheckError("--after, --def-before and --def-after are needed")
        started = time.time()
        before = Side(arguments.before, layers)
        after = Side(arguments.after, layers)
        print("mask layers: first %s, second %s, top %s, read in %.0f s"
              % (arguments.before, arguments.after, before.top.name, time.time() - started))

        components = []
        named = []
        for path in (arguments.def_before, arguments.def_after):
            found, units, _ = read_components(path)
            components.append(found)
            named.append(name_index(found, units))
        component_faults = compare_components(*components)
        print("mask layers: %d components in the first DEF, %d in the second, %d differ"
              % (len(components[0]), len(components[1]), len(component_faults)))

        changed, instance_faults = compare(before, after, layers, named)
        print("mask layers: compared cell by cell in %.0f s" % (time.time() - started))
    except (CheckError, OSError, RuntimeError, ValueError, IndexError) as error:
        print("mask layers: cannot run: %s" % error)
        print("CHECK FAIL mask layers")
        return 1

    # Faults of cells and components
    for fault in (component_faults + instance_faults)[:SHOWN]:
        print("mask layers: %s: FAIL" % fault)
    hidden = len(component_faults) + len(instance_faults) - SHOWN
    if hidden > 0:
        print("mask layers: %d more cell and component faults" % hidden)

    # Layers
    present = set(before.keys) | set(after.keys)
    wrong = []
    for key in sorted(present):
        kind = layers.kind(key)
        if key not in changed:
            continue
        verdict = "" if kind == "metal" else ": FAIL"
        if verdict:
            wrong.append(layers.mask(key))
        print("mask layers: %-9s %-8s changed  %-24s %s%s" % (layers.mask(key), kind, layers.label(key),
                                                              ", ".join(sorted(changed[key])[:4]), verdict))
    masks = sorted({layers.mask(key) for key in changed if layers.kind(key) in ("base", "metal")},
                   key=lambda mask: min(key for key in changed if layers.mask(key) == mask))
    total = len({layers.mask(key) for key in present if layers.kind(key) in ("base", "metal")})

    if wrong or component_faults or instance_faults:
        reasons = []
        if wrong:
            reasons.append("layers other than metal and via changed: %s" % " ".join(sorted(set(wrong))))
        if instance_faults:
            reasons.append("%d base cell instances differ" % len(instance_faults))
        if component_faults:
            reasons.append("%d components differ" % len(component_faults))
        if arguments.list:
            print("mask layers: no mask list from a failing comparison")
        print("CHECK FAIL mask layers: %s" % ", ".join(reasons))
        return 1
    if arguments.list:
        write_list(arguments.list, present, changed, layers, arguments.before, arguments.after)
        print("mask layers: list in %s" % arguments.list)
    print("CHECK PASS mask layers: %d of %d masks changed, all metal or via%s"
          % (len(masks), total, (": " + " ".join(masks)) if masks else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
