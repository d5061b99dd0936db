#!/usr/bin/env python3
"""Setup and hold at an ECO's edited endpoints, before and after the edit,
from the tables that the endpoint sessions write (mode, corner, check, pin,
slack_ps; one file for each mode and corner). Every pin must be timed in
both layouts at every corner and mode, and hold after the edit must leave
the margin. Exit 1 on a missing or unreadable table, a row in one layout
only, or a hold slack under the margin.
"""
import argparse
import csv
import sys

COLUMNS = ["mode", "corner", "check", "pin", "slack_ps"]


def read_tables(paths, failures):
    rows = {}
    for path in paths:
        try:
            with open(path, newline="") as handle:
                reader = csv.reader(handle, delimiter="\t")
                header = next(reader, None)
                if header != COLUMNS:
                    failures.append(f"{path}: header {header}, expected {COLUMNS}")
                    continue
                count = 0
                for line in reader:
                    if len(line) != len(COLUMNS):
                        failures.append(f"{path}: unreadable line {line}")
                        continue
                    mode, corner, check, pin, slack = line
                    try:
                        rows[(mode, corner, check, pin)] = float(slack)
                    except ValueError:
                        failures.append(f"{path}: slack {slack!r} is not a number")
                        continue
                    count += 1
                if count == 0:
                    failures.append(f"{path}: no rows")
        except OSError as error:
            failures.append(f"{path}: {error.strerror}")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", nargs="+", required=True)
    parser.add_argument("--after", nargs="+", required=True)
    parser.add_argument("--hold-margin", type=float, required=True, help="ps")
    parser.add_argument("--table", required=True)
    arguments = parser.parse_args()

    failures = []
    before = read_tables(arguments.before, failures)
    after = read_tables(arguments.after, failures)
    for key in sorted(set(before) ^ set(after)):
        failures.append(f"{' '.join(key)} is timed in {'the start' if key in before else 'the ECO'} only")

    keys = sorted(set(before) & set(after), key=lambda key: (key[2], key[0], key[1], key[3]))
    with open(arguments.table, "w") as out:
        out.write("mode\tcorner\tcheck\tpin\tbefore_ps\tafter_ps\tchange_ps\n")
        for key in keys:
            out.write("\t".join(key) + f"\t{before[key]:.1f}\t{after[key]:.1f}\t{after[key] - before[key]:+.1f}\n")

    for check in ("setup", "hold"):
        for mode in sorted({key[0] for key in keys}):
            for corner in sorted({key[1] for key in keys}):
                slacks = [(after[key], before[key], key[3]) for key in keys
                          if key[0] == mode and key[1] == corner and key[2] == check]
                if not slacks:
                    failures.append(f"no {check} rows in {mode} at {corner}")
                    continue
                worst, start, pin = min(slacks)
                print(f"{check} {mode} {corner}: worst {worst:.1f} ps after the edit ({start:.1f} before) at {pin}")
    for key in keys:
        if key[2] == "hold" and after[key] < arguments.hold_margin:
            failures.append(f"hold {key[0]} {key[1]} at {key[3]}: {after[key]:.1f} ps, under {arguments.hold_margin:g}")
        if key[2] == "setup" and after[key] < 0:
            failures.append(f"setup {key[0]} {key[1]} at {key[3]}: {after[key]:.1f} ps")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{'FAIL' if failures else 'PASS'}: {len(keys)} endpoint checks in {arguments.table}, {len(failures)} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
