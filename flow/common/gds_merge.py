# ============================================================================
# gds_merge.py : routed DEF and the kit's cell layouts into one GDS
# ============================================================================

import argparse
import os
import re
import sys

import klayout.db as db

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

TECH_FILE = os.path.join(PLATFORM, "KLayout", "asap7.lyt")
LEF_FILES = [
    os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef"),
    os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_SL_1x_220121a.lef"),
    os.path.join(PLATFORM, "lef", "fakeregfile_64x64.lef"),
]
CELL_GDS = [
    os.path.join(PLATFORM, "gds", "asap7sc7p5t_28_L_220121a.gds"),
    os.path.join(PLATFORM, "gds", "asap7sc7p5t_28_SL_220121a.gds"),
]

# Release 1.3 (GRADE lp) places RVT cells as well
if os.environ.get("GRADE") == "lp":
    LEF_FILES.insert(3, os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_R_1x_220121a.lef"))
    CELL_GDS.append(os.path.join(PLATFORM, "gds", "asap7sc7p5t_28_R_220121a.gds"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", action="append", default=[],
                        help="further LEF files, such as a block's abstract")
    parser.add_argument("--cells", action="append", default=[],
                        help="further GDS files that hold cells or blocks")
    parser.add_argument("--allow-empty", default="",
                        help="pattern of cells that may stay without a layout")
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(TECH_FILE)
    options = technology.load_layout_options

    # LEF files by absolute path: the technology file names them relative to
    # the flow's folder, and a via that is not found is dropped with a
    # warning only.
    config = options.lefdef_config
    config.lef_files = LEF_FILES + [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    # Cells come as empty placeholders that the kit's layouts fill.
    config.macro_resolution_mode = 2
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Layout of each placeholder from the first file that holds it
    sources = []
    for path in CELL_GDS + [os.path.abspath(path) for path in args.cells]:
        library = db.Layout()
        library.read(path)
        sources.append((path, library))

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    filled = 0
    empty = []
    missing = []
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index() or not cell.is_ghost_cell():
            continue
        name = cell.name
        source = None
        for path, library in sources:
            if library.has_cell(name):
                source = library.cell(name)
                break
        if source is None:
            if allowed is not None and allowed.fullmatch(name):
                cell.ghost_cell = False
                empty.append(name)
            else:
                missing.append(name)
            continue
        cell.ghost_cell = False
        cell.copy_tree(source)
        filled += 1

    if missing:
        print("gds: no layout for %s" % ", ".join(sorted(missing)))
        return 1

    # No time stamps: the library and structure dates are written as a fixed
    # date, so that the same layout merged again gives the same file.
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(args.gds, options)
    print("gds: %s, top cell %s, %d cells from the kit, empty: %s" %
          (args.gds, top.name, filled, ", ".join(sorted(empty)) or "none"))
    box = top.dbbox()
    print("gds: bounding box %.3f x %.3f um" % (box.width(), box.height()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
