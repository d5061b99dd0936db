#!/usr/bin/env python3
"""Unconnected-pin warnings of a view read against a metal-only ECO's spare list.

The timer warns once for every output pin on no net (STA-0106, "NULL stands
for nothing") when the SPEF read asks a driver without parasitics for its
loads, and once a session for inputs on no net (STA-9701, with their count).
After the ECO, the only pins on no net are the outputs of the spares that the
list leaves unused, so the log must hold one STA-0106 warning for each of
them and no input on no net. A log whose session did not end with its summary
line fails too.

  check_open_pins.py --log read_spef_mtr_ss_SS.log --list mtr_spares.tsv
"""
import argparse
import re
import sys

OPEN_OUTPUT = re.compile(r"^\[WARNING STA-0106\]")
OPEN_INPUTS = re.compile(r"^\[WARNING STA-9701\] (\d+) instance\(s\) have an input on no net, first (\S+)\.$")
SUMMARY = re.compile(r"^view read \w+ \S+: ")


def open_spares(path):
    """Names of the spares whose row leaves them unused (connections -), and the rows read."""
    header, names, rows = None, [], 0
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if header is None:
            header = fields
            missing = {"name", "cell", "group", "connections"} - set(header)
            if missing:
                sys.exit(f"FAIL {path}: header lacks {' '.join(sorted(missing))}")
            continue
        if len(fields) != len(header):
            sys.exit(f"FAIL {path} line {number}: {len(fields)} fields, the header has {len(header)}")
        row = dict(zip(header, fields))
        rows += 1
        if row["name"].startswith("spare_") and not row["cell"].startswith("TIE") and row["group"] != "-" \
                and row["connections"] == "-":
            names.append(row["name"])
    if header is None or rows == 0:
        sys.exit(f"FAIL {path}: no rows")
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--log", required=True, help="the log of one view read session")
    parser.add_argument("--list", required=True, help="the ECO's spare list")
    args = parser.parse_args()

    spares = open_spares(args.list)
    try:
        lines = open(args.log).read().splitlines()
    except OSError as error:
        print(f"FAIL {args.log}: {error.strerror}")
        return 1
    outputs = sum(bool(OPEN_OUTPUT.match(line)) for line in lines)
    inputs = [OPEN_INPUTS.match(line) for line in lines]
    inputs = [match for match in inputs if match]
    finished = any(SUMMARY.match(line) for line in lines)

    failures = []
    if not finished:
        failures.append(f"{args.log}: the read did not end with its summary line")
    if outputs != len(spares):
        failures.append(f"{args.log}: {outputs} STA-0106 warnings for {len(spares)} open spare outputs")
    for match in inputs:
        failures.append(f"{args.log}: {match.group(1)} instances with an input on no net, first {match.group(2)}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"ok   {args.log}: {outputs} STA-0106 warnings for {len(spares)} open spare outputs, no input on no net")
    return 0


if __name__ == "__main__":
    sys.exit(main())
