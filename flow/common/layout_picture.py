#!/usr/bin/env python3
# ============================================================================
# layout_picture.py : placed cells of the routed hierarchy as PNG
# ============================================================================
"""Draw the routed top with every partition's own placement inside it.

Cell density is shaded per unit, using the register names that synthesis
keeps. Combinational and buffer cells have no unit in their names and are
drawn in grey. SRAMs are solid blocks; partitions and regions are outlined.
"""

import argparse
import re
import struct
import zlib

import numpy as np

# ----------------------------------------------------------------------------
# Units and colours
# ----------------------------------------------------------------------------
UNITS = [
    ("deskew line",            (70, 140, 255),  r"^(u_deskew|rx_data_q|rx_valid_q)"),
    ("angle array",            (255, 150, 40),  r"^u_angle_array"),
    ("distance port",          (255, 230, 60),  r"^dist"),
    ("phase delay",            (200, 90, 255),  r"^(u_phase_delay|phase_q)"),
    ("re-skew and derotator",  (60, 220, 120),  r"^(u_reskew|u_derotator|tx_)"),
    ("estimator",              (255, 80, 80),   r"^u_estimator"),
    ("register port and file", (80, 230, 230),  r"^(u_regport|u_regfile|u_rp_)"),
    ("BIST, TAP and control",  (240, 240, 240), r"^(u_mbist|u_tap|bist_|cfg_|partition_reset|u_core_reset)"),
]
OTHER_COLOUR     = (120, 120, 120)
SRAM_COLOUR      = (40, 90, 200)
BACKGROUND       = (12, 12, 20)
PARTITION_COLOUR = (220, 220, 220)
REGION_COLOUR    = (255, 80, 80)
SKIPPED_MASTERS  = re.compile(r"^(FILLER|TAPCELL|DECAP)")


# ----------------------------------------------------------------------------
# LEF and DEF reading
# ----------------------------------------------------------------------------
def read_macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"components": [], "regions": [], "units": 1000.0}
    section = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(w) for w in words if re.fullmatch(r"-?\d+", w)]
                design["die"] = numbers[:4]
            elif words[0] in ("COMPONENTS", "REGIONS"):
                section = words[0]
            elif words[0] == "END":
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    name = words[1].replace("\\", "")
                    design["components"].append(
                        (name, words[2], float(match.group(2)), float(match.group(3)), match.group(4)))
            elif section == "REGIONS" and words[0] == "-":
                numbers = [float(w) for w in re.findall(r"-?\d+", line)]
                design["regions"].append((words[1], numbers[:4]))
    scale = design["units"]
    design["die"] = [v / scale for v in design["die"]]
    design["components"] = [(n, m, x / scale, y / scale, o) for n, m, x, y, o in design["components"]]
    design["regions"] = [(n, [v / scale for v in box]) for n, box in design["regions"]]
    return design


def unit_of(name):
    for index, (_, _, pattern) in enumerate(UNITS):
        if re.match(pattern, name):
            return index
    return None


# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------
class Canvas:
    def __init__(self, die, width):
        self.x0, self.y0, x1, y1 = die
        self.scale = width / (x1 - self.x0)
        self.width = width
        self.height = int(round((y1 - self.y0) * self.scale))
        self.density = np.zeros((len(UNITS) + 1, self.height, self.width))
        self.image = np.zeros((self.height, self.width, 3))
        self.image[:] = BACKGROUND
        self.blocks = []
        self.outlines = []

    def pixel(self, x, y):
        column = int((x - self.x0) * self.scale)
        row = self.height - 1 - int((y - self.y0) * self.scale)
        return min(max(row, 0), self.height - 1), min(max(column, 0), self.width - 1)

    def add_cell(self, unit, x, y, width, height):
        row, column = self.pixel(x + width / 2.0, y + height / 2.0)
        layer = len(UNITS) if unit is None else unit
        self.density[layer, row, column] += width * height

    def render(self):
        pixel_area = (1.0 / self.scale) ** 2
        kernel = 3
        padded = np.pad(self.density, ((0, 0), (1, 1), (1, 1)))
        smooth = sum(padded[:, i:i + self.height, j:j + self.width]
                     for i in range(kernel) for j in range(kernel)) / (kernel * kernel)
        total = smooth.sum(axis=0)
        colours = np.array([unit[1] for unit in UNITS] + [OTHER_COLOUR], dtype=float)
        weights = smooth / np.maximum(total, 1e-12)
        mixed = np.einsum("khw,kc->hwc", weights, colours)
        strength = np.clip(total / pixel_area / 0.6, 0.0, 1.0)[..., None]
        self.image = self.image * (1.0 - strength) + mixed * strength
        for box, colour in self.blocks:
            top, left = self.pixel(box[0], box[3])
            bottom, right = self.pixel(box[2], box[1])
            self.image[top:bottom + 1, left:right + 1] = colour
        for box, colour in self.outlines:
            top, left = self.pixel(box[0], box[3])
            bottom, right = self.pixel(box[2], box[1])
            self.image[top, left:right + 1] = colour
            self.image[bottom, left:right + 1] = colour
            self.image[top:bottom + 1, left] = colour
            self.image[top:bottom + 1, right] = colour


def write_png(path, image):
    # Colours in steps of 16 keep the file small
    pixels = (np.clip(image, 0, 255).astype(np.uint8) // 16) * 17
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", header))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


# ----------------------------------------------------------------------------
# Placement of a child's cells in the parent
# ----------------------------------------------------------------------------
def transform(orient, width, height, x, y, cell_width, cell_height):
    if orient == "N":
        return x, y
    if orient == "FN":
        return width - x - cell_width, y
    if orient == "S":
        return width - x - cell_width, height - y - cell_height
    if orient == "FS":
        return x, height - y - cell_height
    raise ValueError(f"orientation {orient} of a partition is not drawn")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--partition", default="cpr_subcarrier")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    sizes = read_macro_sizes(args.lef)
    top = read_def(args.top_def)
    child = read_def(args.partition_def)
    child_width = child["die"][2] - child["die"][0]
    child_height = child["die"][3] - child["die"][1]
    canvas = Canvas(top["die"], args.width)

    def draw(components, origin, orient):
        for name, master, x, y, cell_orient in components:
            if SKIPPED_MASTERS.match(master) or master == args.partition:
                continue
            width, height = sizes[master]
            if cell_orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            if orient is not None:
                x, y = transform(orient, child_width, child_height, x, y, width, height)
            x, y = x + origin[0], y + origin[1]
            if master.startswith("fake"):
                canvas.blocks.append(([x, y, x + width, y + height], SRAM_COLOUR))
                canvas.outlines.append(([x, y, x + width, y + height], PARTITION_COLOUR))
                continue
            canvas.add_cell(unit_of(name), x, y, width, height)

    draw(top["components"], (0.0, 0.0), None)
    partitions = [c for c in top["components"] if c[1] == args.partition]
    for _, _, x, y, orient in partitions:
        draw(child["components"], (x, y), orient)
        canvas.outlines.append(([x, y, x + child_width, y + child_height], PARTITION_COLOUR))
    for _, box in top["regions"]:
        canvas.outlines.append((box, REGION_COLOUR))
    canvas.outlines.append((top["die"], PARTITION_COLOUR))

    canvas.render()
    write_png(args.png, canvas.image)
    print(f"picture: {len(partitions)} partitions, {canvas.width} x {canvas.height} px, {args.png}")
    for name, colour, _ in UNITS:
        print(f"unit: {name} rgb{colour}")


if __name__ == "__main__":
    main()
