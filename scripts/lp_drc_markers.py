#!/usr/bin/env python3
"""The DRC markers of each draw in the windows that it read, by rule, and
whether any lies in a rule that sign-off judges.

A rule is judged when the draw's report names it in an item rule/NAME, and
the counts of violations.txt must agree with the report's figures, so that a
marker which the report does not account for fails too. A marker counts in
every window of its draw that it touches, as the deck reported it from each.
"""
import argparse
import collections
import hashlib
import json
import math
import os
import re
import sys

import klayout.db as db

WINDOW_UM = 10.0
TOUCH_UM = 1e-4
GRID = re.compile(r"^#.* grid of (\d+) x (\d+) windows")
TABLE_COLUMNS = ["draw", "file", "column", "line"]
MARKER = re.compile(r"^(\S+) (-?\d+(?:\.\d*)?) (-?\d+(?:\.\d*)?) (-?\d+(?:\.\d*)?) (-?\d+(?:\.\d*)?)$")
STOCK_NOTE = re.compile(r"^(\d+) markers lie in (\d+) rules that stock blocks break too, and are not judged$")


def name(square):
    return f"c{square[0]}l{square[1]}"


def squares(outline):
    """{(column, line): (left, bottom, right, top)}, as drc_windows.py cuts the die."""
    columns = math.ceil(outline.width() / WINDOW_UM - 1e-9)
    lines = math.ceil(outline.height() / WINDOW_UM - 1e-9)
    width, height = outline.width() / columns, outline.height() / lines
    return (columns, lines), {(i, j): (outline.left + i * width, outline.bottom + j * height,
                                       outline.left + (i + 1) * width, outline.bottom + (j + 1) * height)
                              for i in range(columns) for j in range(lines)}


def read_table(path, failures):
    """(grid, {draw: set of squares}) of the window table."""
    try:
        text = open(path).read()
    except (OSError, UnicodeDecodeError) as error:
        failures.append(f"window table {path} cannot be read: {error}")
        return None, {}
    grid, header, read = None, False, collections.defaultdict(set)
    for number, line in enumerate(text.splitlines(), 1):
        if line.startswith("#"):
            if found := GRID.match(line):
                grid = (int(found.group(1)), int(found.group(2)))
            continue
        fields = line.split("\t")
        if not header and fields == TABLE_COLUMNS:
            header = True
            continue
        if not header or len(fields) != 4 or not re.fullmatch(r"window\d+\.gds", fields[1]) \
                or not fields[2].isdigit() or not fields[3].isdigit():
            failures.append(f"window table {path} line {number} unparsed: {line[:80]!r}")
            continue
        read[fields[0]].add((int(fields[2]), int(fields[3])))
    if not header:
        failures.append(f"window table {path} has no header {' '.join(TABLE_COLUMNS)}")
    if grid is None:
        failures.append(f"window table {path} names no grid of windows")
    return grid, dict(read)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_report(draw, folder, layout, failures):
    """(judged rules, judged count, stock count, stock rule count or None), or None when the report is unread."""
    path = os.path.join(os.path.dirname(os.path.abspath(folder)), "report.json")
    try:
        report = json.load(open(path))
        check = report["checks"]["drc"]
        status = check["status"]
        judged_count = check["figures"]["drc_violations"]["value"]
        stock_count = check["figures"]["drc_stock_markers"]["value"]
        judged = {item["name"][len("rule/"):] for item in check["items"] if item["name"].startswith("rule/")}
        notes = check.get("notes", [])
        inputs = {os.path.realpath(key): value for key, value in report["inputs"].items()}
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        failures.append(f"draw {draw}: {path} unread ({type(error).__name__} {error})")
        return None
    if status != "pass":
        failures.append(f"draw {draw}: drc {status} ({path})")
    stock_rules = None
    for note in notes:
        if found := STOCK_NOTE.match(note):
            if int(found.group(1)) != stock_count:
                failures.append(f"draw {draw}: the report's note gives {found.group(1)} markers not judged, "
                                f"its figure {stock_count}")
            stock_rules = int(found.group(2))
    if stock_rules is None and stock_count:
        failures.append(f"draw {draw}: {path} has no note on the rules not judged")
    digests = []
    for kind, (file, digest) in layout.items():
        recorded = inputs.get(os.path.realpath(file))
        if recorded is None:
            failures.append(f"draw {draw}: {path} records no {kind} {file}")
        elif recorded != digest:
            failures.append(f"draw {draw}: read another {kind} (sha256 {recorded[:12]}, {file} has {digest[:12]})")
        digests.append(f"{kind} sha256 {(recorded or 'none')[:12]}")
    print(f"draw {draw}: drc {status}, {', '.join(digests)}")
    return judged, judged_count, stock_count, stock_rules


def read_markers(draw, folder, failures):
    """[(rule, (left, bottom, right, top))] of the draw's violations.txt."""
    path = os.path.join(folder, "violations.txt")
    try:
        text = open(path).read()
    except (OSError, UnicodeDecodeError) as error:
        failures.append(f"draw {draw}: {path} cannot be read: {error}")
        return None
    markers = []
    for number, line in enumerate(text.splitlines(), 1):
        found = MARKER.match(line)
        if not found:
            failures.append(f"draw {draw}: {path} line {number} unparsed: {line[:80]!r}")
            continue
        markers.append((found.group(1), tuple(float(found.group(k)) for k in range(2, 6))))
    return markers


def touched(box, windows):
    """The windows that a marker's box touches, edges included."""
    left, bottom, right, top = box
    return [square for square, (x0, y0, x1, y1) in windows.items()
            if left <= x1 + TOUCH_UM and right >= x0 - TOUCH_UM and bottom <= y1 + TOUCH_UM and top >= y0 - TOUCH_UM]


def count_text(counts):
    return ", ".join(f"{rule} {count:,}" for rule, count in sorted(counts.items(), key=lambda item: (-item[1], item[0])))


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--table", required=True, help="the window table of drc_windows.py")
    parser.add_argument("--gds", required=True, help="the GDS that every draw must have read")
    parser.add_argument("--def", dest="def_file", required=True, help="the DEF that every draw must have read")
    parser.add_argument("--top", default="mtr")
    parser.add_argument("--draw", nargs=2, action="append", metavar=("NAME", "DRC_FOLDER"), required=True)
    parser.add_argument("--out", help="write draw, window, rule, judged and markers as TSV")
    args = parser.parse_args()

    failures = []
    layout = {}
    for kind, file in (("GDS", args.gds), ("DEF", args.def_file)):
        try:
            layout[kind] = (file, sha256(file))
        except OSError as error:
            failures.append(f"{kind} {file} cannot be read: {error}")
    full = db.Layout()
    full.read(args.gds)
    top = full.cell(args.top)
    if top is None:
        sys.exit(f"FAIL {args.gds} has no cell {args.top}")
    grid, windows = squares(top.dbbox())
    table_grid, read = read_table(args.table, failures)
    if table_grid and table_grid != grid:
        failures.append(f"the window table's grid {table_grid} is not the GDS's {grid}")
    for draw in sorted(set(read) - {draw for draw, _ in args.draw}):
        failures.append(f"draw {draw} of {args.table} has no drc folder given")

    # DRAWS
    rows, judged_markers = [], []
    unjudged_by_window = collections.defaultdict(dict)
    for draw, folder in args.draw:
        mine = {square: windows[square] for square in read.get(draw, ()) if square in windows}
        if not mine:
            failures.append(f"draw {draw}: no window of it in {args.table}")
            continue
        verdict = read_report(draw, folder, layout, failures)
        markers = read_markers(draw, folder, failures)
        if verdict is None or markers is None:
            continue
        judged, judged_count, stock_count, stock_rules = verdict
        by_rule = collections.Counter(rule for rule, _ in markers)
        in_judged = {rule: count for rule, count in by_rule.items() if rule in judged}
        not_judged = {rule: count for rule, count in by_rule.items() if rule not in judged}
        if sum(in_judged.values()) != judged_count:
            failures.append(f"draw {draw}: violations.txt holds {sum(in_judged.values()):,} markers in judged rules, "
                            f"the report counts {judged_count:,}")
        if sum(not_judged.values()) != stock_count:
            failures.append(f"draw {draw}: violations.txt holds {sum(not_judged.values()):,} markers in rules not "
                            f"judged, the report counts {stock_count:,}")
        if stock_rules is not None and len(not_judged) != stock_rules:
            failures.append(f"draw {draw}: violations.txt has markers in {len(not_judged)} rules not judged, "
                            f"the report in {stock_rules}")
        for rule in sorted(judged - set(by_rule)):
            failures.append(f"draw {draw}: the report judges rule {rule}, which has no marker in violations.txt")

        # WINDOWS
        counts = collections.Counter()
        for rule, box in markers:
            places = touched(box, mine)
            if not places:
                failures.append(f"draw {draw}: marker {rule} at {' '.join(f'{v:.3f}' for v in box)} "
                                "lies in no window that the draw read")
                continue
            for square in places:
                counts[square, rule] += 1
            if rule in judged:
                judged_markers.append((draw, places, rule, box))
        for square in sorted(mine):
            unjudged_by_window[square][draw] = sum(count for (at, rule), count in counts.items()
                                                   if at == square and rule not in judged)
            for (at, rule), count in sorted(counts.items()):
                if at == square:
                    rows.append((draw, square, rule, "yes" if rule in judged else "no", count))
        print(f"draw {draw}: {len(mine)} windows; judged rules {sum(in_judged.values()):,} markers"
              + (f" ({count_text(in_judged)})" if in_judged else "")
              + f"; rules not judged {sum(not_judged.values()):,} markers in {len(not_judged)} ({count_text(not_judged)})")

    # JUDGED MARKERS
    for draw, places, rule, box in judged_markers:
        print(f"FAIL draw {draw}: {' '.join(name(square) for square in places)} holds a marker in judged rule {rule} "
              f"at x {box[0]:.3f} to {box[2]:.3f}, y {box[1]:.3f} to {box[3]:.3f}")

    # WINDOW MAP
    # Each window's markers in the rules not judged, from the draws that read
    # it. Draws that read the same window can differ at its edges, where a
    # neighbour that only one of them read reports markers of its own.
    if unjudged_by_window:
        print("markers in rules not judged per window read (most over the draws that read it), line 0 at the bottom:")
        for j in reversed(range(grid[1])):
            print(f"  l{j} " + " ".join(f"{max(unjudged_by_window[(i, j)].values()):5d}"
                                         if (i, j) in unjudged_by_window else "    -" for i in range(grid[0])))
        differing = sorted(square for square, seen in unjudged_by_window.items() if len(set(seen.values())) > 1)
        several = sum(len(seen) > 1 for seen in unjudged_by_window.values())
        print(f"windows read by several draws: {several}, with differing counts: {len(differing)}"
              + (" (" + " ".join(name(square) for square in differing) + ")" if differing else ""))

    if args.out:
        with open(args.out, "w") as out:
            out.write(f"# DRC markers of each draw by window read and rule, on {args.gds}, written by "
                      "scripts/lp_drc_markers.py.\n# A marker counts in every window of its draw that it touches; "
                      f"column 0 is at the west and line 0 at the south of a grid of {grid[0]} x {grid[1]} windows.\n")
            out.write("draw\tcolumn\tline\trule\tjudged\tmarkers\n")
            out.writelines(f"{draw}\t{square[0]}\t{square[1]}\t{rule}\t{judged}\t{count}\n"
                           for draw, square, rule, judged, count in rows)

    for failure in failures:
        print(f"FAIL {failure}")
    if failures or judged_markers:
        print(f"FAIL DRC markers: {len(judged_markers)} in judged rules, {len(failures)} other failures")
        sys.exit(1)
    print(f"PASS DRC markers: no marker in a judged rule in {len(args.draw)} draws, each on {args.gds} and {args.def_file}")


if __name__ == "__main__":
    main()
