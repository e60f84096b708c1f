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
HIGHLIGHT_COLOUR = (255, 0, 255)
TEXT_COLOUR      = (240, 240, 240)

# A cropped picture keeps this much around the region (um), so that the
# channels and the edges of the neighbouring partitions show.
CROP_MARGIN = 12.0

# 5 x 7 glyphs for the legend, upper case, one row of five bits per word
GLYPHS = {
    "A": "01110 10001 10001 11111 10001 10001 10001",
    "B": "11110 10001 10001 11110 10001 10001 11110",
    "C": "01110 10001 10000 10000 10000 10001 01110",
    "D": "11100 10010 10001 10001 10001 10010 11100",
    "E": "11111 10000 10000 11110 10000 10000 11111",
    "F": "11111 10000 10000 11110 10000 10000 10000",
    "G": "01110 10001 10000 10111 10001 10001 01111",
    "H": "10001 10001 10001 11111 10001 10001 10001",
    "I": "01110 00100 00100 00100 00100 00100 01110",
    "J": "00111 00010 00010 00010 00010 10010 01100",
    "K": "10001 10010 10100 11000 10100 10010 10001",
    "L": "10000 10000 10000 10000 10000 10000 11111",
    "M": "10001 11011 10101 10101 10001 10001 10001",
    "N": "10001 10001 11001 10101 10011 10001 10001",
    "O": "01110 10001 10001 10001 10001 10001 01110",
    "P": "11110 10001 10001 11110 10000 10000 10000",
    "Q": "01110 10001 10001 10001 10101 10010 01101",
    "R": "11110 10001 10001 11110 10100 10010 10001",
    "S": "01111 10000 10000 01110 00001 00001 11110",
    "T": "11111 00100 00100 00100 00100 00100 00100",
    "U": "10001 10001 10001 10001 10001 10001 01110",
    "V": "10001 10001 10001 10001 10001 01010 00100",
    "W": "10001 10001 10001 10101 10101 10101 01010",
    "X": "10001 10001 01010 00100 01010 10001 10001",
    "Y": "10001 10001 10001 01010 00100 00100 00100",
    "Z": "11111 00001 00010 00100 01000 10000 11111",
    "0": "01110 10001 10011 10101 11001 10001 01110",
    "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111",
    "3": "11111 00010 00100 00010 00001 10001 01110",
    "4": "00010 00110 01010 10010 11111 00010 00010",
    "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110",
    "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110",
    "9": "01110 10001 10001 01111 00001 00010 01100",
    " ": "00000 00000 00000 00000 00000 00000 00000",
    "(": "00010 00100 01000 01000 01000 00100 00010",
    ")": "01000 00100 00010 00010 00010 00100 01000",
    "-": "00000 00000 00000 11111 00000 00000 00000",
    ".": "00000 00000 00000 00000 00000 01100 01100",
    ",": "00000 00000 00000 00000 01100 00100 01000",
    "/": "00000 00001 00010 00100 01000 10000 00000",
    "_": "00000 00000 00000 00000 00000 00000 11111",
    "'": "01100 00100 01000 00000 00000 00000 00000",
}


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


def contains(box, x, y):
    return box[0] <= x < box[2] and box[1] <= y < box[3]


def clip(box, view):
    clipped = [max(box[0], view[0]), max(box[1], view[1]), min(box[2], view[2]), min(box[3], view[3])]
    return clipped if clipped[0] < clipped[2] and clipped[1] < clipped[3] else None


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
        self.marks = []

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

        # Marked cells are at least 3 px square with a dark rim, so that a
        # single cell still shows at the scale of the whole strip.
        spans = []
        for box in self.marks:
            top, left = self.pixel(box[0], box[3])
            bottom, right = self.pixel(box[2], box[1])
            row, column = (top + bottom) // 2, (left + right) // 2
            spans.append((min(top, row - 1), max(bottom, row + 1), min(left, column - 1), max(right, column + 1)))
        for rim, colour in ((1, BACKGROUND), (0, HIGHLIGHT_COLOUR)):
            for top, bottom, left, right in spans:
                top, left = max(top - rim, 0), max(left - rim, 0)
                bottom, right = min(bottom + rim, self.height - 1), min(right + rim, self.width - 1)
                self.image[top:bottom + 1, left:right + 1] = colour


def add_legend(image, text, colour):
    text = text.upper()
    missing = sorted(set(text) - set(GLYPHS))
    if missing:
        raise SystemExit(f"layout_picture: no glyph for {''.join(missing)!r} in the legend")
    width = image.shape[1]
    scale = 2 if (len(text) * 6 + 14) * 2 <= width else 1
    padding = 4 * scale
    band = np.zeros((7 * scale + 2 * padding, width, 3))
    band[:] = BACKGROUND
    band[padding:padding + 7 * scale, padding:padding + 7 * scale] = colour
    left = 2 * padding + 7 * scale
    for index, character in enumerate(text):
        for row, bits in enumerate(GLYPHS[character].split()):
            for column, bit in enumerate(bits):
                x = left + (index * 6 + column) * scale
                if bit == "1" and x + scale <= width:
                    y = padding + row * scale
                    band[y:y + scale, x:x + scale] = TEXT_COLOUR
    return np.concatenate([image, band])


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
    parser.add_argument("--highlight", metavar="REGEX")
    parser.add_argument("--highlight-label", default="highlighted cells")
    parser.add_argument("--crop-region", metavar="REGION")
    args = parser.parse_args()
    highlight = re.compile(args.highlight) if args.highlight else None

    sizes = read_macro_sizes(args.lef)
    top = read_def(args.top_def)
    child = read_def(args.partition_def)
    child_width = child["die"][2] - child["die"][0]
    child_height = child["die"][3] - child["die"][1]
    view = top["die"]
    if args.crop_region:
        regions = dict(top["regions"])
        if args.crop_region not in regions:
            raise SystemExit(f"layout_picture: no region {args.crop_region} in {args.top_def}")
        box = regions[args.crop_region]
        view = clip([box[0] - CROP_MARGIN, box[1] - CROP_MARGIN, box[2] + CROP_MARGIN, box[3] + CROP_MARGIN], top["die"])
    canvas = Canvas(view, args.width)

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
            if args.crop_region and not contains(view, x + width / 2.0, y + height / 2.0):
                continue
            canvas.add_cell(unit_of(name), x, y, width, height)
            if highlight and highlight.match(name):
                canvas.marks.append([x, y, x + width, y + height])

    draw(top["components"], (0.0, 0.0), None)
    partitions = [c for c in top["components"] if c[1] == args.partition]
    for _, _, x, y, orient in partitions:
        draw(child["components"], (x, y), orient)
        canvas.outlines.append(([x, y, x + child_width, y + child_height], PARTITION_COLOUR))
    for _, box in top["regions"]:
        canvas.outlines.append((box, REGION_COLOUR))
    canvas.outlines.append((top["die"], PARTITION_COLOUR))

    # Boxes are cut at the border of the crop, which the die outline then frames
    if args.crop_region:
        canvas.blocks = [(clip(box, view), colour) for box, colour in canvas.blocks if clip(box, view)]
        canvas.outlines = [(clip(box, view), colour) for box, colour in canvas.outlines if clip(box, view)]

    canvas.render()
    image = canvas.image
    if highlight:
        if not canvas.marks:
            raise SystemExit(f"layout_picture: no cell matches {args.highlight}")
        marks = np.array(canvas.marks)
        print(f"highlight: {len(marks)} cells, x {marks[:, 0].min():.2f} to {marks[:, 2].max():.2f} um, "
              f"y {marks[:, 1].min():.2f} to {marks[:, 3].max():.2f} um")
        image = add_legend(image, f"{args.highlight_label} ({len(marks)} cells)", HIGHLIGHT_COLOUR)
    write_png(args.png, image)
    print(f"picture: {len(partitions)} partitions, {image.shape[1]} x {image.shape[0]} px, {args.png}")
    for name, colour, _ in UNITS:
        print(f"unit: {name} rgb{colour}")


if __name__ == "__main__":
    main()
