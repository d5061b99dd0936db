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
windows are then not known, and the script exits 1.

Run with KLayout's Python module ($PYTHON_EXE):
  drc_windows.py --gds GDS --top mtr --draw NAME DRC_FOLDER [--draw ...] [--table OUT.tsv]
"""
import argparse
import glob
import math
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


def window_square(full, full_layers, grid, path, top):
    """The squares whose full-GDS shapes all lie in the window file at PATH."""
    part = db.Layout()
    part.read(path)
    cell = part.cell(top) or part.top_cell()
    part_layers = drawn_layers(part)
    regions = {key: db.Region(cell.begin_shapes_rec(index)) for key, index in part_layers.items()}
    # try the squares near the file's own vias first; every square is tried
    vias = db.Region()
    for key, region in regions.items():
        if key[0] in (21, 25, 35):
            vias += region
    centre = vias.bbox().to_dtype(part.dbu).center() if not vias.is_empty() else cell.dbbox().center()
    order = sorted(grid, key=lambda square: grid[square].center().distance(centre))
    top_cell = full.cell(top)
    found = []
    for square in order:
        box = grid[square].to_itype(full.dbu)
        matched = True
        for key, index in full_layers.items():
            region = db.Region(top_cell.begin_shapes_rec_touching(index, box))
            if region.is_empty():
                continue
            if key not in regions or not (region - regions[key]).is_empty():
                matched = False
                break
        if matched:
            found.append(square)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--gds", required=True, help="the GDS that sign-off's drc check read")
    parser.add_argument("--top", default="mtr")
    parser.add_argument("--draw", nargs=2, action="append", metavar=("NAME", "DRC_FOLDER"), required=True)
    parser.add_argument("--table", help="write draw, window file, column and line as TSV")
    args = parser.parse_args()

    full = db.Layout()
    full.read(args.gds)
    top = full.cell(args.top)
    if top is None:
        sys.exit(f"FAIL {args.gds} has no cell {args.top}")
    columns, lines, grid = squares(top.dbbox())
    full_layers = drawn_layers(full)
    print(f"die {top.dbbox().width():.3f} x {top.dbbox().height():.3f} um: {columns} x {lines} = {len(grid)} windows")

    read, rows, errors = {}, [], 0
    for name, folder in args.draw:
        files = sorted(glob.glob(os.path.join(folder, "window*.gds")),
                       key=lambda path: int(re.search(r"window(\d+)\.gds$", path).group(1)))
        if not files:
            print(f"FAIL draw {name}: no window files in {folder}")
            errors += 1
            continue
        mine = []
        for path in files:
            found = window_square(full, full_layers, grid, path, args.top)
            if len(found) != 1:
                print(f"FAIL draw {name}: {os.path.basename(path)} matches {len(found)} squares {found}")
                errors += 1
                continue
            mine.append(found[0])
            rows.append((name, os.path.basename(path), *found[0]))
        read[name] = mine
        print(f"draw {name}: {len(files)} files, {len(set(mine))} windows: "
              + " ".join(f"c{i}l{j}" for i, j in sorted(mine)))

    union = set().union(*(set(windows) for windows in read.values())) if read else set()
    print(f"read by at least one draw: {len(union)} of {len(grid)}")
    unread = sorted(set(grid) - union)
    print("never read: " + (" ".join(f"c{i}l{j}" for i, j in unread) if unread else "none"))
    counts = {square: sum(square in set(windows) for windows in read.values()) for square in grid}
    print("draws per window, line 0 at the bottom:")
    for j in reversed(range(lines)):
        print(f"  l{j} " + " ".join(f"{counts[(i, j)]:2d}" for i in range(columns)))
    if args.table:
        with open(args.table, "w") as out:
            out.write("draw\tfile\tcolumn\tline\n")
            out.writelines(f"{name}\t{file}\t{i}\t{j}\n" for name, file, i, j in rows)
    if errors:
        print(f"FAIL {errors} window files could not be placed on the grid")
        sys.exit(1)


if __name__ == "__main__":
    main()
