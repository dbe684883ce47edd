#!/usr/bin/env python3
"""Windows of the die that sign-off's DRC runs checked, and their union, as reStructuredText tables."""

import argparse
import collections
import json
import math
import os
import re
import sys

import klayout.db as db

# Sign-off cuts the die into windows of about 10 um and writes each drawn one
# as drc/windowN.gds, which spans the whole die but holds only the shapes that
# touch its window, each whole. The routing vias (V1 to V8) of the top cell end
# within about 0.6 um of the window, while cells and wires can reach far beyond
# it, so the window is read from the vias' extent.
WINDOW_UM = 10.0
VIA_LAYERS = {21, 25, 35, 45, 55, 65, 75, 85}
VIA_MAX_UM = 0.5
MARGIN_UM = 1.5


def fail(message):
    sys.exit(f"drc_windows: {message}")


def window_number(path):
    return int(re.search(r"window(\d+)\.gds$", path).group(1))


def read_window(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.dbbox()
    columns = math.ceil(die.width() / WINDOW_UM - 1e-9)
    rows = math.ceil(die.height() / WINDOW_UM - 1e-9)
    pitch_x, pitch_y = die.width() / columns, die.height() / rows

    vias = db.Region()
    for index in layout.layer_indexes():
        if layout.get_info(index).layer in VIA_LAYERS:
            vias.insert(db.Region(top.shapes(index)))
    largest = int(VIA_MAX_UM / layout.dbu)
    vias = vias.with_bbox_width(0, largest, False).with_bbox_height(0, largest, False)
    if vias.is_empty():
        fail(f"{path} holds no vias")

    extent = vias.bbox().to_dtype(layout.dbu)
    center = extent.center()
    best = (int(center.x // pitch_x), int(center.y // pitch_y))
    window = db.DBox(best[0] * pitch_x, best[1] * pitch_y, (best[0] + 1) * pitch_x, (best[1] + 1) * pitch_y)
    bound = window.enlarged(MARGIN_UM, MARGIN_UM)
    if bound & extent != extent:
        fail(f"{path}: the vias span {extent}, more than window {best} ({window}) and {MARGIN_UM} um")
    return best, (columns, rows, pitch_x, pitch_y, die.width(), die.height())


def read_run(label, folder):
    report_path = os.path.join(folder, "report.json")
    if not os.path.isfile(report_path):
        fail(f"{folder} has no report.json")
    with open(report_path) as handle:
        report = json.load(handle)
    drc = report.get("checks", {}).get("drc")
    if drc is None:
        fail(f"{folder}: the report has no drc check")

    total = None
    for note in drc.get("notes", []):
        match = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if match:
            total = int(match.group(2))
    if total is None:
        fail(f"{folder}: the drc notes give no window count")

    paths = [os.path.join(folder, "drc", name) for name in os.listdir(os.path.join(folder, "drc"))
             if re.fullmatch(r"window\d+\.gds", name)]
    if not paths:
        fail(f"{folder}/drc holds no window GDS")
    windows = {}
    grid = None
    for path in sorted(paths, key=window_number):
        cell, grid = read_window(path)
        if cell in windows:
            fail(f"{path} and window{windows[cell]}.gds lie in one grid cell {cell}")
        windows[cell] = window_number(path)
    if grid[0] * grid[1] != total:
        fail(f"{folder}: a grid of {grid[0]} x {grid[1]} does not make the report's {total} windows")

    markers = collections.Counter()
    places = collections.defaultdict(list)
    with open(os.path.join(folder, "drc", "violations.txt")) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 5:
                markers[fields[0]] += 1
                places[fields[0]].append(tuple(float(value) for value in fields[1:]))

    beyond = [item for item in drc["items"] if item["name"].startswith("rule/")]
    figures = drc.get("figures", {})
    return {
        "label": label,
        "folder": folder,
        "status": drc["status"],
        "windows": windows,
        "grid": grid,
        "markers": markers,
        "places": places,
        "beyond": beyond,
        "violations": figures.get("drc_violations", {}).get("value"),
        "stock": figures.get("drc_stock_markers", {}).get("value"),
    }


def read_macros(def_path, lef_paths):
    sizes = {}
    for path in lef_paths:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text,
                                              re.MULTILINE | re.DOTALL):
            sizes[name] = (float(width), float(height))
    with open(def_path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    boxes = []
    pattern = r"^\s*-\s+\S+\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
    for master, x, y, orient in re.findall(pattern, text, re.MULTILINE):
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            left, bottom = float(x) / units, float(y) / units
            boxes.append(db.DBox(left, bottom, left + width, bottom + height))
    if not boxes:
        fail(f"{def_path} places none of the macros of {' '.join(lef_paths)}")
    return boxes


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", metavar="LABEL=FOLDER",
                        help="a sign-off output folder (with report.json and drc/) and its name in the tables")
    parser.add_argument("--def", dest="def_file", help="the layout's DEF, to tell which windows lie over a macro")
    parser.add_argument("--lef", action="append", default=[], help="a LEF file of the macros, with --def (repeated)")
    arguments = parser.parse_args()

    runs = []
    for argument in arguments.runs:
        label, _, folder = argument.partition("=")
        if not folder:
            fail(f"'{argument}' is not LABEL=FOLDER")
        runs.append(read_run(label, folder))

    grids = {run["grid"][:2] for run in runs}
    if len(grids) != 1:
        fail(f"the runs cut the die differently: {sorted(grids)}")
    columns, rows, pitch_x, pitch_y, width, height = runs[0]["grid"]
    total = columns * rows

    # Windows by run
    union = {}
    lines = []
    for run in runs:
        new = [cell for cell in run["windows"] if cell not in union]
        for cell in run["windows"]:
            union.setdefault(cell, run["label"])
        lines.append([run["label"], len(run["windows"]), len(new), len(union),
                      f"{100.0 * len(union) / total:.1f}%", run["status"], run["violations"], run["stock"]])
    print(f"Die {width:.3f} x {height:.3f} um in {columns} x {rows} = {total} windows of "
          f"{pitch_x:.3f} x {pitch_y:.3f} um\n")
    print(table(["run", "windows", "new", "union", "of the die", "drc", "markers judged",
                 "stock markers"], lines))

    # Union map, north up
    print(f"\nWindows checked (#) and never drawn (.), row {rows - 1} north, column 0 west::\n")
    for row in reversed(range(rows)):
        print(f"    {row:2d}  " + "".join("#" if (column, row) in union else "." for column in range(columns)))
    missing = [(column, row) for row in range(rows) for column in range(columns) if (column, row) not in union]
    print(f"\n{len(union)} of {total} windows checked, {len(missing)} never drawn.")

    # Windows over macros
    if arguments.def_file:
        macros = read_macros(arguments.def_file, arguments.lef)

        def over_macro(cell):
            window = db.DBox(cell[0] * pitch_x, cell[1] * pitch_y, (cell[0] + 1) * pitch_x, (cell[1] + 1) * pitch_y)
            return any((window & macro).area() > 0.5 * window.area() for macro in macros)

        print(f"\nWindows more than half over a macro ({len(macros)} macros):\n")
        rows_over = []
        for label, cells in [("drawn", list(union)), ("never drawn", missing)]:
            over = sum(1 for cell in cells if over_macro(cell))
            rows_over.append([label, len(cells), over, len(cells) - over])
        print(table(["windows", "all", "over a macro", "elsewhere"], rows_over))
    print()

    # Markers by rule in each run
    rules = sorted(set().union(*(run["markers"] for run in runs)))
    print(table(["rule"] + [run["label"] for run in runs],
                [[rule] + [run["markers"].get(rule, 0) for run in runs] for rule in rules]))

    # Rules beyond the stock ones
    beyond = [(run, item) for run in runs for item in run["beyond"]]
    print()
    if not beyond and all(not run["violations"] for run in runs):
        print("No marker beyond the stock rules in any run.")
    for run, item in beyond:
        rule = item["name"].split("/", 1)[1]
        print(f"{run['label']}: {item['name']} {item['status']}: {item.get('text', '')}")
        for box in run["places"].get(rule, [])[:10]:
            print(f"    {rule} at ({box[0]:.3f}, {box[1]:.3f}) to ({box[2]:.3f}, {box[3]:.3f}) um")


if __name__ == "__main__":
    main()
