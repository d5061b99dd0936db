#!/usr/bin/env python3
import argparse
import csv
import math
import sys

COLUMNS = ["corner", "direction", "kind", "check", "slack_ps", "startpoint", "endpoint"]
DIRECTIONS = ("clk->axi_clk", "axi_clk->clk")
KINDS = ("flop", "latch")
CHECKS = ("setup", "hold")


class TableError(Exception):
    pass


def read_table(path, corners):
    """{(direction, kind, check, corner): slack in ps, or None where no path exists}"""
    rows = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != COLUMNS:
            raise TableError(f"{path}: header {header}, not {COLUMNS}")
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(COLUMNS):
                raise TableError(f"{path} line {number}: {len(fields)} fields, not {len(COLUMNS)}")
            corner, direction, kind, check, slack = fields[:5]
            if direction not in DIRECTIONS or kind not in KINDS or check not in CHECKS:
                raise TableError(f"{path} line {number}: unknown row {direction} {kind} {check}")
            key = (direction, kind, check, corner)
            if corner not in corners:
                corners.append(corner)
            if key in rows:
                raise TableError(f"{path} line {number}: second row for {' '.join(key)}")
            if slack == "none":
                rows[key] = None
                continue
            try:
                value = float(slack)
            except ValueError:
                value = math.nan
            if not math.isfinite(value):
                raise TableError(f"{path} line {number}: slack {slack!r}")
            rows[key] = value
    if not rows:
        raise TableError(f"{path}: no rows")
    return rows


def read_tables(paths, corners, failures):
    rows = {}
    for path in paths:
        try:
            table = read_table(path, corners)
        except (OSError, TableError) as error:
            failures.append(f"table not read: {error}")
            continue

        # Every combination at each corner of a table, with or without a path
        for corner in sorted({key[3] for key in table}):
            for direction in DIRECTIONS:
                for kind in KINDS:
                    for check in CHECKS:
                        if (direction, kind, check, corner) not in table:
                            failures.append(f"{path}: no row for {direction} {kind} {check} at {corner}")
        for key in sorted(table.keys() & rows.keys()):
            failures.append(f"{path}: second row for {' '.join(key)}")
        rows.update(table)
    return rows


def text(value, signed=False):
    if value is None:
        return "none"
    return f"{value:+.1f}" if signed else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", nargs="+", required=True, help="crossing tables of release 1.0's routed layout")
    parser.add_argument("--grade", nargs="+", required=True, help="crossing tables of the compared routed layout")
    parser.add_argument("--name", default="grade", help="what the compared layout is called in the report")
    parser.add_argument("--full-reduction", type=float, required=True,
                        help="ps of period that a full-period path loses, taken off its release setup slack")
    parser.add_argument("--latch-reduction", type=float, required=True,
                        help="ps that a lockup-latch path loses, taken off its release setup and hold slack")
    arguments = parser.parse_args()

    failures = []
    corners = []
    release = read_tables(arguments.release, corners, failures)
    grade = read_tables(arguments.grade, corners, failures)
    if not release and not failures:
        failures.append("no release rows to compare")
    # A lockup latch opens at the falling clk edge, so half a period comes off its hold slack as well.
    reductions = {("flop", "setup"): arguments.full_reduction, ("latch", "setup"): arguments.latch_reduction,
                  ("latch", "hold"): arguments.latch_reduction}

    # TABLE
    print(f"{'direction':13} {'kind':6} {'check':6} {'corner':6} {'release':>8} {'start':>8} "
          f"{arguments.name:>8} {arguments.name + '-start':>11}  (ps)")

    def order(key):
        return DIRECTIONS.index(key[0]), KINDS.index(key[1]), CHECKS.index(key[2]), corners.index(key[3])

    rows = 0
    for key in sorted(release.keys() | grade.keys(), key=order):
        direction, kind, check, corner = key
        name = f"{direction} {kind} {check} at {corner}"
        old = release.get(key)
        new = grade.get(key)
        start = None if old is None else old - reductions.get((kind, check), 0.0)
        change = None if start is None or new is None else new - start
        shown_old = text(old) if key in release else "-"
        shown_new = text(new) if key in grade else "-"
        print(f"{direction:13} {kind:6} {check:6} {corner:6} {shown_old:>8} {text(start):>8} {shown_new:>8} "
              f"{text(change, signed=True):>11}")
        rows += 1
        if key not in grade:
            failures.append(f"{name}: a row of release 1.0 with none in the {arguments.name}'s tables")
        elif new is None and old is not None:
            failures.append(f"{name}: no path in the {arguments.name}, release 1.0 has one at {old:.1f} ps")
        elif new is not None and new < 0:
            failures.append(f"{name}: {arguments.name} slack {new:.1f} ps")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    worst = {check: min((slack for key, slack in grade.items() if key[2] == check and slack is not None),
                        default=None) for check in CHECKS}
    print(f"PASS crossings: {rows} rows at {', '.join(corners)}, no negative slack in the {arguments.name} "
          f"(worst setup {text(worst['setup'])} ps, hold {text(worst['hold'])} ps)")


if __name__ == "__main__":
    main()
