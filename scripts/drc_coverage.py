#!/usr/bin/env python3
import argparse
import glob
import hashlib
import json
import math
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

WINDOW_UM = 10.0
WIRE_LAYERS = (20, 21, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90)  # M2 to M9, V1 to V8
BOUNDARY_LAYER = 235

# A window's stream holds every wire that comes within 0.6 um of the window, uncut, and the cells near it,
# whole. The window is therefore found from the innermost edges of the wires alone.
MARGIN_UM = 0.6
TOLERANCE_UM = 0.002

errors = []


def fail(text):
    errors.append(text)
    print(f"ERROR {text}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# DIE OUTLINE

def outline_from_def(path):
    units = None
    with open(path) as stream:
        for line in stream:
            found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = float(found.group(1))
            found = re.match(r"\s*DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", line)
            if found and units:
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", found.group(1))]
                if len(points) != 2:
                    sys.exit(f"drc_coverage: the die of {path} is not a rectangle")
                (x0, y0), (x1, y1) = points
                return x0 / units, y0 / units, x1 / units, y1 / units
    sys.exit(f"drc_coverage: no UNITS and DIEAREA in {path}")


def outline_from_gds(path):
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    layers = db.LayerMap()
    layers.map(db.LayerInfo(BOUNDARY_LAYER, 0), 0)
    options.set_layer_map(layers, False)
    layout.read(path, options)
    box = layout.top_cell().dbbox()
    if box.empty():
        sys.exit(f"drc_coverage: no outline on layer {BOUNDARY_LAYER}/0 in {path}")
    return box.left, box.bottom, box.right, box.top


# WINDOW PLACES

def wire_extremes(path):
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    layers = db.LayerMap()
    for index, number in enumerate(WIRE_LAYERS):
        layers.map(db.LayerInfo(number, 0), index)
    options.set_layer_map(layers, False)
    layout.read(path, options)
    if len(layout.top_cells()) != 1:
        return None
    top = layout.top_cell()
    inner = None
    for index in layout.layer_indexes():
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans())
            if inner is None:
                inner = [box.right, box.left, box.top, box.bottom]
            else:
                inner = [min(inner[0], box.right), max(inner[1], box.left),
                         min(inner[2], box.top), max(inner[3], box.bottom)]
            shapes.next()
    return [value * layout.dbu for value in inner] if inner else None


def fitting(low_edge, high_edge, origin, pitch, count):
    reach = MARGIN_UM + TOLERANCE_UM
    return [index for index in range(count)
            if origin + index * pitch - reach <= low_edge and origin + (index + 1) * pitch + reach >= high_edge]


def window_number(path):
    return int(re.search(r"window(\d+)\.gds$", path).group(1))


def read_draw(name, folder, grid):
    drc = os.path.join(folder, "drc") if os.path.isdir(os.path.join(folder, "drc")) else folder
    report_path = os.path.join(os.path.dirname(os.path.abspath(drc)), "report.json")
    streams = sorted(glob.glob(os.path.join(drc, "window*.gds")), key=window_number)
    if not streams:
        fail(f"{name}: no window streams in {drc}")
        return None, {}

    # SIGN-OFF'S WINDOW COUNT
    try:
        report = json.load(open(report_path))
        inputs = report["inputs"]
        checked_streams = [value for key, value in inputs.items() if key.endswith(".gds")]
        if len(checked_streams) != 1:
            raise KeyError("gds")
        notes = " ".join(report["checks"]["drc"]["notes"])
        ran, total = (int(value) for value in re.search(r"ran on (\d+) of the die's (\d+) windows", notes).groups())
    except (OSError, ValueError, KeyError, AttributeError) as problem:
        fail(f"{name}: cannot read the window count from {report_path} ({problem.__class__.__name__})")
        return None, {}
    if total != grid["columns"] * grid["rows"]:
        fail(f"{name}: sign-off counts {total} windows, the outline gives {grid['columns']} x {grid['rows']}")
    if ran != len(streams):
        fail(f"{name}: the deck ran on {ran} windows, {len(streams)} streams found")

    # WINDOWS
    tiles = set()
    for path in streams:
        database = path[:-4] + ".lyrdb"
        try:
            if ElementTree.parse(database).getroot().tag != "report-database":
                raise ValueError
        except (OSError, ElementTree.ParseError, ValueError):
            fail(f"{name}: {os.path.basename(database)} is missing or not a marker database")
            continue
        try:
            inner = wire_extremes(path)
        except RuntimeError as problem:
            fail(f"{name}: {os.path.basename(path)} cannot be read ({str(problem).splitlines()[0]})")
            continue
        if inner is None:
            fail(f"{name}: {os.path.basename(path)} has no single top cell with wires to place it by")
            continue
        columns = fitting(inner[0], inner[1], grid["x0"], grid["width"], grid["columns"])
        rows = fitting(inner[2], inner[3], grid["y0"], grid["height"], grid["rows"])
        if len(columns) != 1 or len(rows) != 1:
            fail(f"{name}: {os.path.basename(path)} fits {len(columns)} x {len(rows)} windows, not exactly one")
            continue
        tiles.add((columns[0], rows[0]))
    return tiles, {"gds": checked_streams[0], "def": [value for key, value in inputs.items() if key.endswith(".def")]}


def main():
    parser = argparse.ArgumentParser(description="Share of the die that sign-off's DRC draws have checked.")
    outline = parser.add_mutually_exclusive_group(required=True)
    outline.add_argument("--def", dest="def_path", help="routed DEF that gives the die outline")
    outline.add_argument("--gds", dest="gds_path", help="stream that gives the die outline")
    parser.add_argument("--threshold", type=float, default=90.0, help="least share of the die, in percent")
    parser.add_argument("draws", nargs="+", metavar="[NAME=]FOLDER",
                        help="a draw's --out folder or its drc folder")
    arguments = parser.parse_args()

    # GRID
    if arguments.def_path:
        x0, y0, x1, y1 = outline_from_def(arguments.def_path)
        outline_hash = sha256(arguments.def_path)
    else:
        x0, y0, x1, y1 = outline_from_gds(arguments.gds_path)
    columns = math.ceil((x1 - x0) / WINDOW_UM - 1e-9)
    rows = math.ceil((y1 - y0) / WINDOW_UM - 1e-9)
    grid = {"x0": x0, "y0": y0, "columns": columns, "rows": rows,
            "width": (x1 - x0) / columns, "height": (y1 - y0) / rows}
    total = columns * rows
    print(f"die {x1 - x0:.3f} x {y1 - y0:.3f} um, {columns} x {rows} windows of "
          f"{grid['width']:.3f} x {grid['height']:.3f} um, each window counted without its {MARGIN_UM} um margin")

    # DRAWS
    covered = set()
    hashes = {}
    print(f"{'draw':<24} {'windows':>7} {'share':>7} {'new':>4} {'total':>7}")
    for argument in arguments.draws:
        name, _, folder = argument.rpartition("=")
        folder = folder.rstrip("/")
        if not name:
            name = os.path.basename(folder[:-4] if folder.endswith("/drc") else folder)
        tiles, inputs = read_draw(name, folder, grid)
        if tiles is None:
            continue
        hashes.setdefault(inputs["gds"], []).append(name)
        if arguments.def_path and outline_hash not in inputs["def"]:
            fail(f"{name}: {arguments.def_path} is not the DEF that the draw checked")
        new = tiles - covered
        covered |= tiles
        print(f"{name:<24} {len(tiles):>7} {100 * len(tiles) / total:>6.1f}% {len(new):>4} "
              f"{100 * len(covered) / total:>6.1f}%")

    # STREAM
    if len(hashes) > 1:
        fail("the draws ran on different streams: "
             + "; ".join(f"{value[:12]} ({', '.join(names)})" for value, names in hashes.items()))
    elif hashes:
        stream_hash = next(iter(hashes))
        print(f"stream sha256 {stream_hash}")
        if arguments.gds_path and sha256(arguments.gds_path) != stream_hash:
            fail(f"{arguments.gds_path} is not the stream that the draws checked")

    # UNCHECKED WINDOWS
    print("windows checked (#) and not (.), north row first")
    for row in reversed(range(rows)):
        print(f"  {row:>2} " + "".join("#" if (column, row) in covered else "." for column in range(columns)))

    share = 100 * len(covered) / total
    if errors:
        print(f"FAIL {len(errors)} draw errors; {len(covered)} of {total} windows, {share:.1f}% of the die")
        return 1
    if share < arguments.threshold:
        print(f"FAIL {len(covered)} of {total} windows, {share:.1f}% of the die, under {arguments.threshold:g}%")
        return 1
    print(f"PASS {len(covered)} of {total} windows, {share:.1f}% of the die, threshold {arguments.threshold:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
