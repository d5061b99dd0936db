#!/usr/bin/env python3
"""Which windows of the die each DRC draw read, from the window files that the
draw leaves in its drc folder, and how many of them the draws read together.

Sign-off's DRC deck runs on windows of about 10 um: the die is cut into
ceil(width / 10) columns and ceil(height / 10) lines of equal squares, and a
draw cuts each window it reads into a file of its own, with every shape that
lies on or near the window (and one tap cell). The draw does not name its
windows, so this script finds each file's square: the one square of the grid
all of whose drawn shapes in the full GDS (on the routing and via layers and
the cells' layers, flattened) are also in the file. A square beside the true
one reaches past the file's margin and holds shapes that the file lacks.

A file that matches no square, or more than one, is an error: the draw's
windows are then not known, and the script exits 1. So is a draw whose
report (report.json beside its drc folder) does not give the drc check as
passed.

Run with KLayout's Python module ($PYTHON_EXE):
  drc_windows.py --gds GDS --top mtr --draw NAME DRC_FOLDER [--draw ...] [--table OUT.tsv]
"""
import argparse
import glob
import json
import math
import multiprocessing
import os
import re
import sys

import klayout.db as db

WINDOW_UM = 10.0
DRAWN = 0


def squares(outline):
    """The grid of windows: {(column, line): DBox}, column 0 at the west, line 0 at the south."""
    columns = math.ceil(outline.width() / WINDOW_UM - 1e-9)
    lines = math.ceil(outline.height() / WINDOW_UM - 1e-9)
    width, height = outline.width() / columns, outline.height() / lines
    return columns, lines, {(i, j): db.DBox(outline.left + i * width, outline.bottom + j * height,
                                            outline.left + (i + 1) * width, outline.bottom + (j + 1) * height)
                            for i in range(columns) for j in range(lines)}


def drawn_layers(layout):
    return {(info.layer, info.datatype): index for index in layout.layer_indexes()
            if (info := layout.get_info(index)).datatype == DRAWN}


def square_shapes(full, full_layers, grid, top):
    """{square: {layer: (region, bbox)}}: the full GDS's drawn shapes that touch each square."""
    top_cell = full.cell(top)
    shapes = {}
    for square, box in grid.items():
        box = box.to_itype(full.dbu)
        shapes[square] = {}
        for key, index in full_layers.items():
            region = db.Region(top_cell.begin_shapes_rec_touching(index, box))
            if not region.is_empty():
                shapes[square][key] = (region, region.bbox())
    return shapes


def window_square(shapes, path, top):
    """The squares whose full-GDS shapes all lie in the window file at PATH."""
    part = db.Layout()
    part.read(path)
    cell = part.cell(top) or part.top_cell()
    regions = {key: db.Region(cell.begin_shapes_rec(index)) for key, index in drawn_layers(part).items()}
    boxes = {key: region.bbox() for key, region in regions.items()}
    found = []
    for square, layers in shapes.items():
        # a cheap test on the extents first, then shape by shape
        if all(key in boxes and boxes[key].contains(bbox.p1) and boxes[key].contains(bbox.p2)
               for key, (_, bbox) in layers.items()) \
                and all((region - regions[key]).is_empty() for key, (region, _) in layers.items()):
            found.append(square)
    return found


SHAPES = {}


def signal_points(def_file, grid, scale_hint=1000):
    """{square: n}: the route points of the DEF's signal nets (its NETS section, not SPECIALNETS) in each square."""
    text = open(def_file).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    scale = int(units.group(1)) if units else scale_hint
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not nets:
        sys.exit(f"FAIL {def_file}: no NETS section")
    counts = dict.fromkeys(grid, 0)
    boxes = list(grid.items())
    last = (0, 0)
    for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", nets.group(1)):
        if x == "*" and y == "*":
            continue
        point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
        last = point
        at = db.DPoint(point[0] / scale, point[1] / scale)
        for square, box in boxes:
            if box.contains(at):
                counts[square] += 1
                break
    return counts


def draw_verdict(folder):
    """The drc check's status in the report beside the draw's drc folder, with its marker counts."""
    path = os.path.join(os.path.dirname(os.path.abspath(folder)), "report.json")
    try:
        check = json.load(open(path))["checks"]["drc"]
    except (OSError, KeyError, ValueError) as error:
        return f"unread ({path}: {error})"
    figures = check.get("figures", {})
    counts = ", ".join(f"{name} {figure.get('value')}" for name, figure in sorted(figures.items()))
    return f"{check.get('status')} ({counts})"


def place_file(job):
    """(path, squares) for one window file, in a worker that shares SHAPES with its parent."""
    path, top = job
    return path, window_square(SHAPES, path, top)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--gds", required=True, help="the GDS that sign-off's drc check read")
    parser.add_argument("--top", default="mtr")
    parser.add_argument("--draw", nargs=2, action="append", metavar=("NAME", "DRC_FOLDER"), required=True)
    parser.add_argument("--table", help="write draw, window file, column and line as TSV")
    parser.add_argument("--jobs", type=int, default=1, help="window files read side by side")
    parser.add_argument("--def", dest="def_file", help="also give the signal nets' route points in each window")
    args = parser.parse_args()

    full = db.Layout()
    full.read(args.gds)
    top = full.cell(args.top)
    if top is None:
        sys.exit(f"FAIL {args.gds} has no cell {args.top}")
    columns, lines, grid = squares(top.dbbox())
    SHAPES.update(square_shapes(full, drawn_layers(full), grid, args.top))
    print(f"die {top.dbbox().width():.3f} x {top.dbbox().height():.3f} um: {columns} x {lines} = {len(grid)} windows")

    folders = {}
    for name, folder in args.draw:
        folders[name] = sorted(glob.glob(os.path.join(folder, "window*.gds")),
                               key=lambda path: int(re.search(r"window(\d+)\.gds$", path).group(1)))
    jobs = [(path, args.top) for files in folders.values() for path in files]
    with multiprocessing.get_context("fork").Pool(max(1, args.jobs)) as pool:
        placed = dict(pool.map(place_file, jobs, chunksize=1))

    read, rows, errors = {}, [], 0
    for name, folder in args.draw:
        files = folders[name]
        if not files:
            print(f"FAIL draw {name}: no window files in {folder}")
            errors += 1
            continue
        mine = []
        for path in files:
            found = placed[path]
            if len(found) != 1:
                print(f"FAIL draw {name}: {os.path.basename(path)} matches {len(found)} squares {found}")
                errors += 1
                continue
            mine.append(found[0])
            rows.append((name, os.path.basename(path), *found[0]))
        read[name] = mine
        verdict = draw_verdict(folder)
        if not verdict.startswith("pass"):
            print(f"FAIL draw {name}: drc {verdict}")
            errors += 1
        print(f"draw {name}: drc {verdict}, {len(files)} files, {len(set(mine))} windows: "
              + " ".join(f"c{i}l{j}" for i, j in sorted(mine)))

    union = set().union(*(set(windows) for windows in read.values())) if read else set()
    print(f"read by at least one draw: {len(union)} of {len(grid)}")
    unread = sorted(set(grid) - union)
    print("never read: " + (" ".join(f"c{i}l{j}" for i, j in unread) if unread else "none"))
    counts = {square: sum(square in set(windows) for windows in read.values()) for square in grid}
    print("draws per window, line 0 at the bottom:")
    for j in reversed(range(lines)):
        print(f"  l{j} " + " ".join(f"{counts[(i, j)]:2d}" for i in range(columns)))
    if args.def_file:
        points = signal_points(args.def_file, grid)
        print("signal route points per window (thousands), line 0 at the bottom:")
        for j in reversed(range(lines)):
            print(f"  l{j} " + " ".join(f"{points[(i, j)] / 1000:4.1f}" for i in range(columns)))
        drawn = sorted((points[square], counts[square]) for square in grid)
        for name, part in (("never read", [p for p, c in drawn if c == 0]), ("read", [p for p, c in drawn if c > 0])):
            if part:
                print(f"{name}: {len(part)} windows, median {sorted(part)[len(part) // 2]} route points, "
                      f"range {part[0]} to {part[-1]}")
    if args.table:
        with open(args.table, "w") as out:
            out.write(f"# Windows read by each DRC draw on {args.gds}, written by scripts/drc_windows.py.\n"
                      "# column 0 is at the west and line 0 at the south of a grid of "
                      f"{columns} x {lines} windows.\n")
            out.write("draw\tfile\tcolumn\tline\n")
            out.writelines(f"{name}\t{file}\t{i}\t{j}\n" for name, file, i, j in rows)
    if errors:
        print(f"FAIL {errors} window files could not be placed on the grid")
        sys.exit(1)


if __name__ == "__main__":
    main()
