#!/usr/bin/env python3
"""The hand-off list of spare and tie cells against the routed DEF.

Every spare_* component of the DEF must have one row in the list and every row
a component: the same cell, the same placement point (within half a database
unit), orientation and placement status, and a group and area that its name
gives (spare_l<lane>g<index>_* in lane <lane>, spare_s<index>_* in the shared
area). Prints one line a check, FAIL lines first; exit 1 on any failure.

  check_spare_list.py --list mtr_spares.tsv --def mtr.def
"""
import argparse
import re
import sys

NAME = re.compile(r"^spare_((l(\d+)g\d+)|(s\d+))_")


def read_def(path):
    """{name: (cell, x_um, y_um, orient, status)} of the spare_* components, and the DEF's units."""
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    block = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not block:
        sys.exit(f"FAIL {path}: no UNITS or COMPONENTS section")
    scale = int(units.group(1))
    cells = {}
    for entry in block.group(1).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-" or not words[1].startswith("spare_"):
            continue
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not place:
            sys.exit(f"FAIL {path}: spare component {words[1]} is not placed")
        status, x, y, orient = place.groups()
        cells[words[1]] = (words[2], int(x) / scale, int(y) / scale, orient, status)
    return cells, scale


def read_list(path):
    rows, header = {}, None
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if header is None:
            header = fields
            continue
        if len(fields) != len(header):
            sys.exit(f"FAIL {path} line {number}: {len(fields)} fields, the header has {len(header)}")
        row = dict(zip(header, fields))
        if row["name"] in rows:
            sys.exit(f"FAIL {path} line {number}: {row['name']} listed twice")
        rows[row["name"]] = row
    needed = {"name", "cell", "x_um", "y_um", "orient", "status", "group", "area"}
    if header is None or needed - set(header):
        sys.exit(f"FAIL {path}: header lacks {sorted(needed - set(header or []))}")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--list", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    cells, scale = read_def(args.def_file)
    rows = read_list(args.list)
    failures, lines = [], []

    def expect(condition, label, detail):
        (lines if condition else failures).append(f"{'ok  ' if condition else 'FAIL'} {label}: {detail}")

    missing = sorted(set(cells) - set(rows))
    extra = sorted(set(rows) - set(cells))
    expect(bool(cells), "the DEF has spare cells", f"{len(cells)} spare_* components")
    expect(not missing, "every spare_* component of the DEF is listed",
           f"{len(missing)} missing" + (f": {' '.join(missing[:5])}" if missing else ""))
    expect(not extra, "every listed cell is a spare_* component of the DEF",
           f"{len(extra)} not in the DEF" + (f": {' '.join(extra[:5])}" if extra else ""))

    wrong = []
    for name in sorted(set(cells) & set(rows)):
        cell, x, y, orient, status = cells[name]
        row = rows[name]
        match = NAME.match(name)
        group = match.group(1) if match else None
        area = (f"lane {match.group(3)}" if match.group(2) else "shared") if match else None
        problems = []
        if row["cell"] != cell:
            problems.append(f"cell {row['cell']}, DEF {cell}")
        if abs(float(row["x_um"]) - x) > 0.5 / scale or abs(float(row["y_um"]) - y) > 0.5 / scale:
            problems.append(f"at {row['x_um']} {row['y_um']}, DEF {x:.3f} {y:.3f}")
        if row["orient"] != orient:
            problems.append(f"orient {row['orient']}, DEF {orient}")
        if row["status"] != status:
            problems.append(f"status {row['status']}, DEF {status}")
        if row["group"] != group or row["area"] != area:
            problems.append(f"group {row['group']} in {row['area']}, name gives {group} in {area}")
        if problems:
            wrong.append(f"{name} " + "; ".join(problems))
    expect(not wrong, "cell, place, orientation, status and group of every listed cell as in the DEF",
           f"{len(wrong)} differ" + (f": {' | '.join(wrong[:3])}" if wrong else ""))

    ties = sum(row["cell"].startswith("TIE") for row in rows.values())
    groups = sorted({row["group"] for row in rows.values()})
    areas = sorted({row["area"] for row in rows.values()})
    print("\n".join(failures + lines))
    print(f"spare list: {len(rows)} cells, {len(rows) - ties} spares and {ties} tie cells, "
          f"{len(groups)} groups in {', '.join(areas)}")
    if failures:
        print(f"FAIL: {len(failures)} of the spare list checks failed")
        sys.exit(1)
    print("PASS: the spare list agrees with the DEF")


if __name__ == "__main__":
    main()
