#!/usr/bin/env python3
"""Unconnected-pin warnings of a view read against a metal-only ECO's spare list.

The timer warns once for every output pin on no net when the SPEF read asks a
driver without parasitics for its loads, and once a session for inputs on no
net, with their count and the first pin. The two warnings are given as
regular expressions, the second with the count and the pin as its groups.
After the ECO, the only pins on no net are the outputs of the spares that the
list leaves unused, so the log must hold one warning for each of them and no
input on no net. A log whose session did not end with its summary line fails
too.

  check_open_pins.py --log read_spef_mtr_ss_SS.log --list mtr_spares.tsv
      --output-warning REGEX --inputs-warning REGEX
"""
import argparse
import re
import sys

SUMMARY = re.compile(r"^view read \w+ \S+: ")


def open_spares(path):
    """Names of the spares whose row leaves them unused (connections -)."""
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
    parser.add_argument("--output-warning", required=True, help="the warning line of an output pin on no net")
    parser.add_argument("--inputs-warning", required=True,
                        help="the warning line of inputs on no net, with the count and the first pin as groups")
    args = parser.parse_args()
    try:
        open_output = re.compile(args.output_warning)
        open_inputs = re.compile(args.inputs_warning)
    except re.error as error:
        print(f"FAIL a warning pattern cannot be read: {error}")
        return 1
    if open_inputs.groups != 2:
        print(f"FAIL the inputs warning has {open_inputs.groups} groups, not the count and the pin")
        return 1

    spares = open_spares(args.list)
    try:
        lines = open(args.log).read().splitlines()
    except OSError as error:
        print(f"FAIL {args.log}: {error.strerror}")
        return 1
    outputs = sum(bool(open_output.match(line)) for line in lines)
    inputs = [open_inputs.match(line) for line in lines]
    inputs = [match for match in inputs if match]
    finished = any(SUMMARY.match(line) for line in lines)

    failures = []
    if not finished:
        failures.append(f"{args.log}: the read did not end with its summary line")
    if outputs != len(spares):
        failures.append(f"{args.log}: {outputs} warnings of an output on no net for {len(spares)} open spare outputs")
    for match in inputs:
        failures.append(f"{args.log}: {match.group(1)} instances with an input on no net, first {match.group(2)}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"ok   {args.log}: {outputs} warnings of an output on no net for {len(spares)} open spare outputs, "
          "no input on no net")
    return 0


if __name__ == "__main__":
    sys.exit(main())
