#!/usr/bin/env python3
# ============================================================================
# ir_results.py : IR drop results of every level for integration
# ============================================================================

import argparse
import csv
import json
import re
import shutil
import sys
import tomllib
from pathlib import Path

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import drop_map  # noqa: E402

RAILS = ("VDD", "VSS")


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def check_item(report, check, item):
    for entry in report["checks"][check]["items"]:
        if entry["name"] == item:
            return entry["text"]
    return ""


def figure(report, name):
    value = report["figures"].get(name)
    if value is None:
        sys.exit(f"{report['name']}: report.json has no figure {name}")
    return float(value)


def unit_of(name):
    if not name.startswith("u_"):
        return None
    return re.sub(r"\[.*", "", name.split(".")[0])


def macro_instances(def_path, lef_paths):
    sizes = drop_map.macro_sizes(lef_paths)
    masters = {}
    with open(def_path) as stream:
        in_components = False
        for line in stream:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                words = line.split()
                if len(words) >= 3 and words[0] == "-" and words[2] in sizes:
                    masters[words[1].replace("\\", "")] = words[2]
    return masters


# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------
def bumps_of_top(config, bumps_path):
    sources = config["power"]["sources"]
    bumps = []
    with open(bumps_path) as stream:
        for line in stream:
            words = line.split()
            if len(words) == 3 and words[0] in RAILS:
                bumps.append({"rail": words[0], "x_um": float(words[1]), "y_um": float(words[2])})
    pad = 0.0
    with open(Path(bumps_path).with_name("bumps.toml")) as stream:
        match = re.search(r"pads of ([0-9.]+) um", stream.read())
        if match:
            pad = float(match.group(1))
    for bump in bumps:
        points = [point for point in sources[bump["rail"]]
                  if abs(point[1] - bump["x_um"]) <= pad / 2 and abs(point[2] - bump["y_um"]) <= pad / 2]
        bump["pad_um"] = pad
        bump["feed_points"] = len(points)
        bump["feed_layer"] = points[0][0] if points else ""
    return bumps


def pins_of_block(lef_path):
    pins = []
    rail = None
    layer = None
    with open(lef_path) as stream:
        for line in stream:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "PIN":
                rail = words[1] if words[1] in RAILS else None
            elif words[0] == "OBS" or (words[0] == "END" and len(words) > 1):
                rail = None
            elif rail and words[0] == "LAYER":
                layer = words[1]
            elif rail and words[0] == "RECT":
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                pins.append({"rail": rail, "layer": layer, "x_um": round((x1 + x2) / 2, 4),
                             "y_um": round((y1 + y2) / 2, 4), "width_um": round(x2 - x1, 4),
                             "height_um": round(y2 - y1, 4)})
    return pins


# ----------------------------------------------------------------------------
# One rail of one level
# ----------------------------------------------------------------------------
def rail_results(csv_path, rail, supply, nominal, masters):
    names, xs, ys, drops = drop_map.read_drops(csv_path, rail, supply)
    active = np.array([not drop_map.PASSIVE_CELLS.match(name) for name in names])
    worst = int(np.flatnonzero(active)[np.argmax(drops[active])])
    named = np.array([unit_of(name) is not None for name in names])

    if names[worst] in masters:
        region = f"macro {masters[names[worst]]}"
        unit = unit_of(names[worst])
    else:
        candidates = np.flatnonzero(named)
        nearest = candidates[np.argmin(np.hypot(xs[candidates] - xs[worst], ys[candidates] - ys[worst]))]
        unit = unit_of(names[nearest])
        distance = float(np.hypot(xs[nearest] - xs[worst], ys[nearest] - ys[worst]))
        region = f"cells of {unit} (nearest named cell {distance:.1f} um away)"

    units = {}
    for index in np.flatnonzero(named):
        name = unit_of(names[index])
        entry = units.setdefault(name, {"cells": 0, "worst": -1.0, "index": index})
        entry["cells"] += 1
        if drops[index] > entry["worst"]:
            entry["worst"] = float(drops[index])
            entry["index"] = index

    return {
        "rail": rail,
        "worst_mv": round(float(drops[worst]), 3),
        "worst_pct": round(100.0 * float(drops[worst]) / (1000.0 * nominal), 4),
        "instance": names[worst],
        "x_um": float(xs[worst]),
        "y_um": float(ys[worst]),
        "unit": unit,
        "region": region,
        "mean_mv": round(float(drops[active].mean()), 3),
        "units": [{"unit": name, "named_cells": entry["cells"], "worst_mv": round(entry["worst"], 3),
                   "instance": names[entry["index"]], "x_um": float(xs[entry["index"]]),
                   "y_um": float(ys[entry["index"]])}
                  for name, entry in sorted(units.items(), key=lambda item: -item[1]["worst"])],
    }


# ----------------------------------------------------------------------------
# One level
# ----------------------------------------------------------------------------
def level_results(level, arguments, out):
    signoff_dir = Path(arguments.signoff_dir) / level
    config_path = Path(arguments.config_dir) / f"{level}.toml"
    build = Path(arguments.build_dir) / level
    if level in arguments.sources:
        build, signoff_dir, config_path = (Path(path) for path in arguments.sources[level])
    report = json.load(open(signoff_dir / "report.json"))
    config = tomllib.load(open(config_path, "rb"))
    def_path = build / "final.def"

    # The maps must be drawn on the layout that was signed off.
    drop_map.check_layout(signoff_dir / "report.json", def_path)

    lefs = list(arguments.macro_lef)
    masters = macro_instances(def_path, lefs)
    supply = drop_map.supply_volts(signoff_dir / "ir" / "VDD.voltage.csv", "VDD")
    level_out = out / level
    level_out.mkdir(parents=True, exist_ok=True)

    rails = []
    for rail in RAILS:
        csv_path = signoff_dir / "ir" / f"{rail}.voltage.csv"
        result = rail_results(csv_path, rail, supply if rail == "VDD" else 0.0, supply, masters)
        limit = re.search(r"at most ([0-9.]+)", check_item(report, "ir", f"drop/{rail}"))
        result["limit_pct"] = float(limit.group(1)) if limit else None
        result["signoff_text"] = check_item(report, "ir", f"drop/{rail}")
        shutil.copyfile(csv_path, level_out / f"{rail}.voltage.csv")
        picture = argparse.Namespace(
            csv=str(csv_path), def_file=str(def_path), lef=lefs, out=str(level_out / f"ir_{rail.lower()}.png"),
            net=rail, supply=None, nominal=supply, um_per_pixel=arguments.um_per_pixel.get(level, 0.25),
            scale_mv=None, fill=3, text_scale=2)
        drop_map.draw_map(picture)
        rails.append(result)

    power_text = check_item(report, "power", "total")
    workload = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", power_text)
    power = {name: round(figure(report, name), 4) for name in (
        "power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
        "macro_power_mw", "workload_ns", "workload_energy_nj")}
    power["workload"] = workload.group(1) if workload else ""
    power["mode"] = workload.group(2) if workload else ""
    power["corner"] = workload.group(3) if workload else ""
    power["macro_mw_setting"] = config.get("power", {}).get("macro_mw", {})

    if config.get("power", {}).get("sources"):
        feeds = {"kind": "bumps", "points": bumps_of_top(config, build / "bumps.rpt")}
    else:
        feeds = {"kind": "supply pins", "points": pins_of_block(build / f"{level}.lef")}
    with open(level_out / "feeds.csv", "w", newline="") as stream:
        fields = sorted({key for point in feeds["points"] for key in point}, key=lambda key: (key != "rail", key))
        writer = csv.DictWriter(stream, fieldnames=fields)
        writer.writeheader()
        writer.writerows(feeds["points"])

    macro_counts = {}
    for master in masters.values():
        macro_counts[master] = macro_counts.get(master, 0) + 1

    return {
        "level": level,
        "verdict": report["verdict"],
        "report": str(signoff_dir / "report.json"),
        "layout": str(def_path),
        "supply_v": supply,
        "rails": rails,
        "power": power,
        "feeds": feeds["kind"],
        "feed_count": {rail: sum(1 for point in feeds["points"] if point["rail"] == rail) for rail in RAILS},
        "macros": macro_counts,
        "notes": report["checks"]["power"].get("notes", []) + report["checks"]["ir"].get("notes", []),
    }


# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
def table(rows, header):
    widths = [max(len(str(row[k])) for row in rows + [header]) for k in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(header[k]).ljust(widths[k]) for k in range(len(header))), rule]
    lines += [" ".join(str(row[k]).ljust(widths[k]) for k in range(len(header))) for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def write_summary(results, arguments, path):
    title = "Static IR drop for hand-off"
    lines = ["=" * len(title), title, "=" * len(title), ""]
    lines += [
        "The figures below are the static drop of each level's own sign-off run at the power",
        "of the power-virus workload, fed at the level's own supply pins (partition) or at",
        "the bump feed points (top). The two levels' drops add.",
        "",
        "The SRAM has a typical-only Liberty view, which gives the macros' power on the",
        "workload. Every drop and power figure below rests on it and is an estimate: the",
        "partition's through its SRAMs' power, and the top's through the power of each",
        "partition, which the top counts at the partition's own run, SRAMs included.",
        "",
        "1. Worst drop per rail",
        "======================",
        "",
        "The worst static drop per level and rail is given below, in percent of the supply.",
        "",
    ]
    rows = []
    for level in results:
        for rail in level["rails"]:
            rows.append([level["level"], rail["rail"], f"{rail['worst_mv']:.2f}", f"{rail['worst_pct']:.3f}",
                         f"{rail['limit_pct']}", f"({rail['x_um']:.2f}, {rail['y_um']:.2f})",
                         rail["instance"], rail["region"]])
    lines += [table(rows, ["Level", "Rail", "mV", "%", "Limit %", "x, y (um)", "Instance", "Region"]), ""]

    lines += [f"The drops of the levels add. At {arguments.virus_scale} times the power-virus power they come",
              f"to the figures below, against {arguments.limit_pct}% per rail.", ""]
    rows = []
    for rail in RAILS:
        total = sum(next(entry["worst_pct"] for entry in level["rails"] if entry["rail"] == rail)
                    for level in results)
        rows.append([rail, f"{total:.3f}", f"{total * arguments.virus_scale:.3f}", f"{arguments.limit_pct}"])
    lines += [table(rows, ["Rail", "Sum at 1x %", f"Sum at {arguments.virus_scale}x %", "Limit %"]), ""]

    lines += ["2. Power the drop rests on", "==========================", "",
              "Each level's power on the power-virus workload is given below, from its sign-off run.", ""]
    rows = []
    for level in results:
        power = level["power"]
        rows.append([level["level"], f"{power['power_mw']:.2f}", f"{power['macro_power_mw']:.2f}",
                     f"{power['clock_power_mw']:.2f}", f"{power['leakage_power_mw']:.3f}",
                     power["workload"], power["mode"], power["corner"], f"{power['workload_ns']:.0f}"])
    lines += [table(rows, ["Level", "Total mW", "Macros mW", "Clock mW", "Leakage mW", "Workload", "Mode",
                           "Corner", "ns"]), ""]
    for level in results:
        counts = ", ".join(f"{count} x {master}" for master, count in level["macros"].items())
        settings = ", ".join(f"{name} = {value} mW" for name, value in level["power"]["macro_mw_setting"].items())
        if settings:
            source = f"counted at {settings}"
        else:
            each = level["power"]["macro_power_mw"] / max(sum(level["macros"].values()), 1)
            source = f"{each:.2f} mW each from their Liberty views"
        lines.append(f"* {level['level']}: macros {counts or 'none'}, {source}.")
    lines.append("")

    lines += ["3. Feeds", "========", "",
              "Each level is fed as given below; feeds.csv in the level's folder lists every feed.", ""]
    rows = [[level["level"], level["feeds"], level["feed_count"]["VDD"], level["feed_count"]["VSS"]]
            for level in results]
    lines += [table(rows, ["Level", "Feeds", "VDD", "VSS"]), ""]

    lines += ["4. Drop by unit", "===============", "",
              "The worst drop at a named cell of each unit is given below (VDD).", ""]
    rows = []
    for level in results:
        rail = next(entry for entry in level["rails"] if entry["rail"] == "VDD")
        for unit in rail["units"][:arguments.units]:
            rows.append([level["level"], unit["unit"], unit["named_cells"], f"{unit['worst_mv']:.2f}",
                         f"({unit['x_um']:.2f}, {unit['y_um']:.2f})"])
    lines += [table(rows, ["Level", "Unit", "Named cells", "Worst mV", "x, y (um)"]), ""]

    lines += ["5. Files", "========", "",
              "Each level's folder holds VDD.voltage.csv and VSS.voltage.csv (every supply pin with its",
              "position and voltage), the drop maps ir_vdd.png and ir_vss.png, and feeds.csv.",
              "ir_results.json holds every figure above. The sign-off notes were:", ""]
    for level in results:
        for note in level["notes"]:
            lines.append(f"* {level['level']}: {note}")
    lines.append("")
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Collect the IR drop results of every level.")
    parser.add_argument("--out", default="build/handoff/ir")
    parser.add_argument("--levels", nargs="+", default=["cpr_subcarrier", "slioch_cpr"])
    parser.add_argument("--signoff-dir", default="build/signoff")
    parser.add_argument("--build-dir", default="build")
    parser.add_argument("--config-dir", default="signoff")
    parser.add_argument("--source", action="append", default=[], metavar="LEVEL=BUILD,SIGNOFF,CONFIG",
                        help="layout folder, sign-off run and configuration of a level")
    parser.add_argument("--macro-lef", action="append", required=True, help="LEF of each macro master")
    parser.add_argument("--pixel", action="append", default=[], metavar="LEVEL=UM",
                        help="map resolution of a level in um per pixel")
    parser.add_argument("--virus-scale", type=float, default=1.25)
    parser.add_argument("--limit-pct", type=float, default=3.0)
    parser.add_argument("--units", type=int, default=8, help="units listed per level")
    arguments = parser.parse_args()
    arguments.um_per_pixel = {item.split("=")[0]: float(item.split("=")[1]) for item in arguments.pixel}
    arguments.sources = {item.split("=", 1)[0]: item.split("=", 1)[1].split(",") for item in arguments.source}
    if any(len(paths) != 3 for paths in arguments.sources.values()):
        parser.error("--source takes LEVEL=BUILD,SIGNOFF,CONFIG")

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    results = [level_results(level, arguments, out) for level in arguments.levels]
    (out / "ir_results.json").write_text(json.dumps(results, indent=2) + "\n")
    write_summary(results, arguments, out / "summary.rst")
    for level in results:
        for rail in level["rails"]:
            print(f"ir: {level['level']} {rail['rail']} {rail['worst_mv']:.2f} mV ({rail['worst_pct']:.3f}%) "
                  f"at {rail['instance']} ({rail['x_um']:.2f}, {rail['y_um']:.2f})")
    print(f"ir: results in {out}")


if __name__ == "__main__":
    main()
