#!/usr/bin/env python3
"""Whether the DRC draws of a layout read every window that an ECO changed.

The draw table (draw, window file, column, line) is the one that
drc_windows.py writes, and the changed windows are those of
changed_windows.py. Each draw's report.json, beside its drc folder, must give
the drc check as passed with no marker in a judged rule, and must record the
same GDS and DEF content as the files given here. Exit 1 when a changed
window is read by no draw that passed, on a draw that failed or read another
layout, on a missing, empty or unparsed table, and on a window outside the
grid.

  check_drc_cover.py --draws DRAWS.tsv --changed WINDOWS.tsv --gds GDS --def DEF
      --draw NAME DRC_FOLDER [--draw ...]
"""
import argparse
import hashlib
import json
import os
import re
import sys

GRID = re.compile(r"^#.* grid of (\d+) x (\d+) windows")
DRAW_COLUMNS = ["draw", "file", "column", "line"]
CHANGED_COLUMNS = ["column", "line", "left_um", "bottom_um", "right_um", "top_um", "segments", "vias", "patches", "nets"]


def name(window):
    return f"c{window[0]}l{window[1]}"


def read_table(path, columns, failures):
    """(grid, rows) of a TSV with comment lines, a header and rows of COLUMNS."""
    try:
        text = open(path).read()
    except (OSError, UnicodeDecodeError) as error:
        failures.append(f"{path} cannot be read: {error}")
        return None, []
    grid, header, rows = None, False, []
    for number, line in enumerate(text.splitlines(), 1):
        if line.startswith("#"):
            found = GRID.match(line)
            if found:
                grid = (int(found.group(1)), int(found.group(2)))
            continue
        fields = line.split("\t")
        if not header and fields == columns:
            header = True
            continue
        if not header or len(fields) != len(columns):
            failures.append(f"{path} line {number} unparsed: {line[:80]!r}")
            continue
        rows.append((number, dict(zip(columns, fields))))
    if not header:
        failures.append(f"{path} has no header {' '.join(columns)}")
    if grid is None:
        failures.append(f"{path} names no grid of windows")
    if not rows:
        failures.append(f"{path} has no rows")
    return grid, rows


def window_of(path, number, row, grid, failures):
    """The row's (column, line), or None when it is not a square of the grid."""
    try:
        window = (int(row["column"]), int(row["line"]))
    except ValueError:
        failures.append(f"{path} line {number} unparsed: column {row['column']!r}, line {row['line']!r}")
        return None
    if grid and not (0 <= window[0] < grid[0] and 0 <= window[1] < grid[1]):
        failures.append(f"{path} line {number}: window {name(window)} lies outside the grid of {grid[0]} x {grid[1]}")
        return None
    return window


def read_draws(path, failures):
    grid, rows = read_table(path, DRAW_COLUMNS, failures)
    read, seen = {}, set()
    for number, row in rows:
        if not re.fullmatch(r"window\d+\.gds", row["file"]):
            failures.append(f"{path} line {number} unparsed: window file {row['file']!r}")
            continue
        if (row["draw"], row["file"]) in seen:
            failures.append(f"{path} line {number}: {row['file']} of draw {row['draw']} appears twice")
            continue
        seen.add((row["draw"], row["file"]))
        window = window_of(path, number, row, grid, failures)
        if window:
            read.setdefault(row["draw"], set()).add(window)
    return grid, read


def read_changed(path, failures):
    grid, rows = read_table(path, CHANGED_COLUMNS, failures)
    changed = []
    for number, row in rows:
        try:
            [float(row[key]) for key in ("left_um", "bottom_um", "right_um", "top_um")]
            [int(row[key]) for key in ("segments", "vias", "patches")]
        except ValueError:
            failures.append(f"{path} line {number} unparsed: {' '.join(row.values())[:80]!r}")
            continue
        window = window_of(path, number, row, grid, failures)
        if window:
            changed.append(window)
    return grid, changed


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def draw_passed(draw, folder, layout, failures):
    """True when the draw's report gives drc passed, with no judged marker, on the given GDS and DEF."""
    path = os.path.join(os.path.dirname(os.path.abspath(folder)), "report.json")
    try:
        report = json.load(open(path))
        check = report["checks"]["drc"]
        status = check["status"]
        markers = check["figures"]["drc_violations"]["value"]
        inputs = {os.path.realpath(key): value for key, value in report["inputs"].items()}
    except (OSError, ValueError, KeyError, TypeError) as error:
        failures.append(f"draw {draw}: {path} unread ({type(error).__name__} {error})")
        return False
    passed = True
    if status != "pass" or markers != 0:
        failures.append(f"draw {draw}: drc {status} with {markers} markers in judged rules ({path})")
        passed = False
    for kind, (file, digest) in layout.items():
        recorded = inputs.get(os.path.realpath(file))
        if recorded is None:
            failures.append(f"draw {draw}: {path} records no {kind} {file}")
            passed = False
        elif recorded != digest:
            failures.append(f"draw {draw}: read another {kind} (sha256 {recorded[:12]}, {file} has {digest[:12]})")
            passed = False
    print(f"draw {draw}: drc {status}, {markers} markers in judged rules, "
          + ", ".join(f"{kind} sha256 {inputs.get(os.path.realpath(file), 'none')[:12]}" for kind, (file, _) in layout.items()))
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--draws", required=True, help="the draw table of drc_windows.py")
    parser.add_argument("--changed", required=True, help="the changed windows of changed_windows.py")
    parser.add_argument("--gds", required=True, help="the GDS that every draw must have read")
    parser.add_argument("--def", dest="def_file", required=True, help="the DEF that every draw must have read")
    parser.add_argument("--draw", nargs=2, action="append", metavar=("NAME", "DRC_FOLDER"), required=True)
    args = parser.parse_args()

    failures = []
    layout = {}
    for kind, file in (("GDS", args.gds), ("DEF", args.def_file)):
        try:
            layout[kind] = (file, sha256(file))
        except OSError as error:
            failures.append(f"{kind} {file} cannot be read: {error}")
    draw_grid, read = read_draws(args.draws, failures)
    changed_grid, changed = read_changed(args.changed, failures)
    if draw_grid and changed_grid and draw_grid != changed_grid:
        failures.append(f"the draw table's grid {draw_grid} is not the changed windows' {changed_grid}")

    # A table that cannot be read or holds no row ends the check here, before
    # every changed window is reported as unread.
    if not read or not changed or draw_grid is None or changed_grid is None:
        for failure in failures:
            print(f"FAIL {failure}")
        print("FAIL DRC cover: a table was not read")
        sys.exit(1)

    # DRAWS
    given = [draw for draw, _ in args.draw]
    passed = set()
    for draw, folder in args.draw:
        if draw not in read:
            failures.append(f"draw {draw}: no window in {args.draws}")
        if len(layout) == 2 and draw_passed(draw, folder, layout, failures):
            passed.add(draw)
    for draw in sorted(set(read) - set(given)):
        failures.append(f"draw {draw} of {args.draws} has no report given")

    # COVER
    covered, uncovered = 0, 0
    for window in changed:
        readers = [draw for draw in given if window in read.get(draw, ())]
        good = [draw for draw in readers if draw in passed]
        if good:
            covered += 1
            print(f"{name(window)}: read by {', '.join(good)}")
        else:
            others = f" (read by {', '.join(readers)}, which did not pass)" if readers else ""
            print(f"FAIL {name(window)} read by no draw that passed{others}")
            uncovered += 1
    print(f"changed windows read: {covered} of {len(changed)}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures or uncovered:
        print(f"FAIL DRC cover: {uncovered} changed windows unread, {len(failures)} other failures")
        sys.exit(1)
    print(f"PASS DRC cover: every changed window read by a draw that passed, {len(given)} draws")


if __name__ == "__main__":
    main()
