#!/usr/bin/env python3
# ============================================================================
# drop_map.py : static IR drop map of one rail as PNG
# ============================================================================

import argparse
import csv
import hashlib
import json
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

# ----------------------------------------------------------------------------
# Colours and glyphs
# ----------------------------------------------------------------------------
# Viridis at five points, low drop dark, high drop yellow
COLOUR_STOPS = np.array([
    [68, 1, 84],
    [59, 82, 139],
    [33, 145, 140],
    [94, 201, 98],
    [253, 231, 37],
], dtype=float)

# Cells that draw no current; the worst point is named after one that does.
PASSIVE_CELLS = re.compile(r"^(FILLER|TAP|PHY_|DECAP)")

EMPTY_COLOUR   = (225, 225, 225)
OUTLINE_COLOUR = (0, 0, 0)
BLOCK_COLOUR   = (255, 255, 255)
TEXT_COLOUR    = (0, 0, 0)

# 5 x 7 glyphs, one string of five bits a row
GLYPHS = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    "%": ["11000", "11001", "00010", "00100", "01000", "10011", "00011"],
    " ": ["00000"] * 7,
    "D": ["11100", "10010", "10001", "10001", "10001", "10010", "11100"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    "m": ["00000", "00000", "11010", "10101", "10101", "10101", "10101"],
    "a": ["00000", "00000", "01110", "00001", "01111", "10001", "01111"],
    "x": ["00000", "00000", "10001", "01010", "00100", "01010", "10001"],
    "d": ["00001", "00001", "01101", "10011", "10001", "10001", "01111"],
    "r": ["00000", "00000", "10110", "11001", "10000", "10000", "10000"],
    "o": ["00000", "00000", "01110", "10001", "10001", "10001", "01110"],
    "p": ["00000", "00000", "11110", "10001", "11110", "10000", "10000"],
}


def colour_of(fraction):
    position = np.clip(fraction, 0.0, 1.0) * (len(COLOUR_STOPS) - 1)
    low = np.minimum(np.floor(position).astype(int), len(COLOUR_STOPS) - 2)
    weight = (position - low)[..., None]
    return (COLOUR_STOPS[low] * (1.0 - weight) + COLOUR_STOPS[low + 1] * weight).astype(np.uint8)


def draw_text(image, text, left, top, scale):
    for index, character in enumerate(text):
        rows = GLYPHS[character]
        for row, bits in enumerate(rows):
            for column, bit in enumerate(bits):
                if bit == "1":
                    y = top + row * scale
                    x = left + (index * 6 + column) * scale
                    image[y:y + scale, x:x + scale] = TEXT_COLOUR


def text_width(text, scale):
    return len(text) * 6 * scale


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


# ----------------------------------------------------------------------------
# Layout: die and macro outlines
# ----------------------------------------------------------------------------
def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_outlines(def_path, sizes):
    units = 1000.0
    die = None
    blocks = []
    text = ""
    in_components = False
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+\.?\d*", line)]
                die = (numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                text += line
                if not line.rstrip().endswith(";"):
                    continue
                words = text.split()
                text = ""
                if len(words) < 3 or words[2] not in sizes:
                    continue
                for marker in ("FIXED", "PLACED"):
                    if marker in words:
                        at = words.index(marker)
                        x = float(words[at + 2]) / units
                        y = float(words[at + 3]) / units
                        orientation = words[at + 5]
                        width, height = sizes[words[2]]
                        if orientation in ("E", "W", "FE", "FW"):
                            width, height = height, width
                        blocks.append((words[1].replace("\\", ""), x, y, x + width, y + height))
    if die is None:
        sys.exit(f"{def_path}: no DIEAREA")
    return die, blocks


def supply_volts(csv_path, net):
    log = Path(csv_path).with_name(f"{net}.log")
    if log.exists():
        for line in open(log):
            if line.startswith("Supply voltage"):
                return float(line.split(":")[1].split()[0])
    sys.exit(f"no supply voltage in {log}: give --supply and --nominal")


def read_drops(csv_path, net, supply):
    names, xs, ys, drops = [], [], [], []
    with open(csv_path) as stream:
        for row in csv.DictReader(stream):
            voltage = float(row["Voltage"])
            names.append(row["Instance"].replace("\\", ""))
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            drops.append(supply - voltage if net == "VDD" else voltage)
    return names, np.array(xs), np.array(ys), np.array(drops) * 1000.0


# ----------------------------------------------------------------------------
# Map
# ----------------------------------------------------------------------------
def check_layout(report_path, def_path):
    recorded = json.load(open(report_path))["inputs"].get(str(def_path))
    digest = hashlib.sha256(Path(def_path).read_bytes()).hexdigest()
    if recorded != digest:
        sys.exit(f"{def_path} is not the layout of {report_path}")


def draw_map(arguments):
    if getattr(arguments, "report", None):
        check_layout(arguments.report, arguments.def_file)
    net = arguments.net or Path(arguments.csv).name.split(".")[0]
    supply = arguments.supply if arguments.supply is not None else supply_volts(arguments.csv, net)
    nominal = arguments.nominal if arguments.nominal is not None else supply_volts(arguments.csv, "VDD")
    names, xs, ys, drops = read_drops(arguments.csv, net, supply)
    die, blocks = read_outlines(arguments.def_file, macro_sizes(arguments.lef))
    die_llx, die_lly, die_urx, die_ury = die
    step = arguments.um_per_pixel
    columns = int(np.ceil((die_urx - die_llx) / step))
    rows = int(np.ceil((die_ury - die_lly) / step))

    def pixel_x(value):
        return np.clip(((value - die_llx) / step).astype(int), 0, columns - 1)

    def pixel_y(value):
        return np.clip(((die_ury - value) / step).astype(int), 0, rows - 1)

    # Worst drop of the pins in each pixel, -inf where there is none
    grid = np.full((rows, columns), -np.inf)
    np.maximum.at(grid, (pixel_y(ys), pixel_x(xs)), drops)

    # A macro draws its own pin's drop over its whole outline.
    drop_of = dict(zip(names, drops))
    block_pixels = []
    for name, llx, lly, urx, ury in blocks:
        left, right = pixel_x(np.array([llx, urx - 1e-6]))
        top, bottom = pixel_y(np.array([ury - 1e-6, lly]))
        block_pixels.append((left, right, top, bottom))
        if name in drop_of:
            grid[top:bottom + 1, left:right + 1] = drop_of[name]

    # Fill pixels between pins from their neighbours, a few steps far
    for _ in range(arguments.fill):
        empty = np.isneginf(grid)
        if not empty.any():
            break
        padded = np.pad(grid, 1, constant_values=-np.inf)
        neighbours = np.max([padded[1 + dy:rows + 1 + dy, 1 + dx:columns + 1 + dx]
                             for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
        grid = np.where(empty, neighbours, grid)

    top_drop = arguments.scale_mv if arguments.scale_mv else float(drops.max())
    picture = np.empty((rows, columns, 3), dtype=np.uint8)
    picture[:] = EMPTY_COLOUR
    known = ~np.isneginf(grid)
    picture[known] = colour_of(grid[known] / top_drop)

    for left, right, top, bottom in block_pixels:
        picture[top, left:right + 1] = BLOCK_COLOUR
        picture[bottom, left:right + 1] = BLOCK_COLOUR
        picture[top:bottom + 1, left] = BLOCK_COLOUR
        picture[top:bottom + 1, right] = BLOCK_COLOUR

    active = np.array([not PASSIVE_CELLS.match(name) for name in names])
    worst = int(np.flatnonzero(active)[np.argmax(drops[active])])
    worst_x, worst_y = int(pixel_x(xs[worst:worst + 1])[0]), int(pixel_y(ys[worst:worst + 1])[0])
    for offset in range(-4, 5):
        picture[np.clip(worst_y + offset, 0, rows - 1), worst_x] = BLOCK_COLOUR
        picture[worst_y, np.clip(worst_x + offset, 0, columns - 1)] = BLOCK_COLOUR

    # Frame: title above, colour scale to the right
    scale = arguments.text_scale
    line_height = 9 * scale
    margin = 6
    bar_width = 14
    labels = [f"{top_drop * k / 4:.2f}" for k in range(5)]
    label_width = max(text_width(label, scale) for label in labels)
    width = margin + columns + 2 + margin + bar_width + margin + label_width + margin
    height = margin + line_height + margin + rows + 2 + margin
    image = np.full((height, width, 3), 255, dtype=np.uint8)

    title = f"{net} drop mV max {drops.max():.2f} {100.0 * drops.max() / (1000.0 * nominal):.2f}%"
    while text_width(title, scale) > width - 2 * margin and scale > 1:
        scale -= 1
    draw_text(image, title, margin, margin, scale)
    scale = arguments.text_scale

    map_top = margin + line_height + margin
    image[map_top:map_top + rows + 2, margin:margin + columns + 2] = OUTLINE_COLOUR
    image[map_top + 1:map_top + 1 + rows, margin + 1:margin + 1 + columns] = picture

    bar_left = margin + columns + 2 + margin
    bar_top = map_top + 1
    levels = 1.0 - np.arange(rows) / max(rows - 1, 1)
    image[bar_top:bar_top + rows, bar_left:bar_left + bar_width] = colour_of(levels)[:, None, :]
    image[bar_top - 1, bar_left - 1:bar_left + bar_width + 1] = OUTLINE_COLOUR
    image[bar_top + rows, bar_left - 1:bar_left + bar_width + 1] = OUTLINE_COLOUR
    image[bar_top - 1:bar_top + rows + 1, bar_left - 1] = OUTLINE_COLOUR
    image[bar_top - 1:bar_top + rows + 1, bar_left + bar_width] = OUTLINE_COLOUR
    for k, label in enumerate(labels):
        y = bar_top + int(round((rows - 1) * (1.0 - k / 4)))
        top = int(np.clip(y - 7 * scale // 2, 0, height - 7 * scale))
        draw_text(image, label, bar_left + bar_width + margin, top, scale)

    write_png(arguments.out, image)
    print(f"drop map: {arguments.out}, {net} worst {drops.max():.3f} mV at {names[worst]} "
          f"({xs[worst]:.3f}, {ys[worst]:.3f}), {width} x {height} px")


def main():
    parser = argparse.ArgumentParser(description="Draw a static IR drop map from a voltage CSV.")
    parser.add_argument("--csv", required=True, help="NET.voltage.csv of an IR run")
    parser.add_argument("--def", dest="def_file", required=True, help="layout DEF, for the die and macros")
    parser.add_argument("--lef", action="append", default=[], help="LEF of each macro to outline")
    parser.add_argument("--report", help="report.json of the IR run, whose layout the DEF must be")
    parser.add_argument("--out", required=True)
    parser.add_argument("--net", help="VDD or VSS; default: from the CSV name")
    parser.add_argument("--supply", type=float, help="supply in V; default: from NET.log beside the CSV")
    parser.add_argument("--nominal", type=float, help="supply in V for the percentage; default: from VDD.log")
    parser.add_argument("--um-per-pixel", type=float, default=0.25)
    parser.add_argument("--scale-mv", type=float, help="drop at the top of the colour scale")
    parser.add_argument("--fill", type=int, default=3, help="pixels filled from neighbouring pins")
    parser.add_argument("--text-scale", type=int, default=2)
    draw_map(parser.parse_args())


if __name__ == "__main__":
    main()
