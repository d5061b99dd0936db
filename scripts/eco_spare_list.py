#!/usr/bin/env python3
"""The spare list of a metal-only ECO: the starting layout's list of spare and
tie cells, row for row, with the connections that the edit's record gives to
each spare it used.

The record has a header `name cell group pin net` and one row for every
signal pin of every used spare, with the net of that pin after the edit. The
new column `connections` holds those pins as PIN=NET pairs, in the record's
order, and `-` for an unused spare or a tie cell. A record that names a cell
the list lacks, a tie cell or a cell of another kind or group than the list
gives is an error, and nothing is written.

With --buffers, the hold buffers of the scan path through which the edit's
register taps run follow the spares, with group `-` and their input and output
as connections: they carry function after the edit and must stay as they are.

  eco_spare_list.py --list mtr_spares.tsv --record eco2_spares.tsv [--buffers eco2_buffers.tsv] --out mtr_spares.tsv
"""
import argparse
import os
import sys

RECORD_HEADER = ["name", "cell", "group", "pin", "net"]
BUFFER_HEADER = ["name", "cell", "x_um", "y_um", "orient", "status", "area", "input", "output", "register", "tap"]
LIST_HEADER = ["name", "cell", "x_um", "y_um", "orient", "status", "group", "area"]


def stop(message):
    print(message)
    sys.exit(1)


def read_table(path, header):
    """The rows of a tab-separated table as lists, after its comment lines and a header equal to HEADER."""
    if not os.path.isfile(path):
        stop(f"FAIL missing input {path}")
    rows, found = [], None
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if found is None:
            found = fields
            if found != header:
                stop(f"FAIL {path} line {number}: header {' '.join(found)}, expected {' '.join(header)}")
            continue
        if len(fields) != len(header) or not all(fields):
            stop(f"FAIL {path} line {number}: {len(fields)} fields, expected {len(header)} filled")
        rows.append(fields)
    if found is None:
        stop(f"FAIL {path}: no header")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--list", required=True, help="the starting layout's spare list")
    parser.add_argument("--record", required=True, help="the edit's record of the spares' pins and nets")
    parser.add_argument("--buffers", help="the functional hold buffers that the ECO's route stage lists")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = read_table(args.list, LIST_HEADER)
    record = read_table(args.record, RECORD_HEADER)
    listed = {row[0]: row for row in cells}
    if len(listed) != len(cells):
        stop(f"FAIL {args.list}: a cell is listed twice")

    errors, pins = [], {}
    for name, cell, group, pin, net in record:
        if name not in listed:
            errors.append(f"{name} is not in the spare list")
            continue
        row = listed[name]
        if row[1].startswith("TIE"):
            errors.append(f"{name} is a tie cell ({row[1]}), not a spare")
            continue
        if (cell, group) != (row[1], row[6]):
            errors.append(f"{name} is {cell} in group {group} in the record, {row[1]} in group {row[6]} in the list")
            continue
        if "=" in pin or " " in net:
            errors.append(f"{name} pin {pin} net {net} cannot be written as PIN=NET")
            continue
        if pin in pins.setdefault(name, {}):
            errors.append(f"{name} pin {pin} recorded twice")
            continue
        pins[name][pin] = net
    if not record:
        errors.append(f"{args.record} names no spare")
    buffers = []
    if args.buffers:
        for name, cell, x, y, orient, status, area, input_net, output_net, register, tap in \
                read_table(args.buffers, BUFFER_HEADER):
            if name in listed or name in (row[0] for row in buffers):
                errors.append(f"{name} in {args.buffers} is listed already")
                continue
            if not cell.startswith("BUF"):
                errors.append(f"{name} in {args.buffers} is {cell}, not a buffer")
                continue
            buffers.append([name, cell, x, y, orient, status, "-", area, f"A={input_net} Y={output_net}"])
        if not buffers:
            errors.append(f"{args.buffers} names no buffer")
    for error in errors:
        print(f"FAIL {error}")
    if errors:
        print(f"FAIL: {args.record} does not fit {args.list}, and {args.out} is not written")
        sys.exit(1)

    partial = args.out + ".partial"
    with open(partial, "w") as out:
        out.write(f"# Spare and tie cells of {args.list} with the connections of {args.record}, "
                  "written by scripts/eco_spare_list.py.\n"
                  "# x_um and y_um are the placement point (lower left corner of the placed cell).\n"
                  "# connections are the used spares' signal pins as PIN=NET after the edit, - for a cell left as it was.\n")
        if args.buffers:
            out.write(f"# Rows of group - are the hold buffers of {args.buffers}: a register tap of the edit runs "
                      "through them, so they carry function and must not be removed, resized or bypassed.\n")
        out.write("\t".join(LIST_HEADER + ["connections"]) + "\n")
        for row in cells:
            used = pins.get(row[0])
            connections = " ".join(f"{pin}={net}" for pin, net in used.items()) if used else "-"
            out.write("\t".join(row + [connections]) + "\n")
        for row in buffers:
            out.write("\t".join(row) + "\n")
    os.replace(partial, args.out)
    ties = sum(row[1].startswith("TIE") for row in cells)
    print(f"ECO spare list: {len(cells)} cells, {len(cells) - ties} spares of which {len(pins)} used "
          f"({len(record)} pins), {ties} tie cells, {len(buffers)} functional hold buffers, in {args.out}")


if __name__ == "__main__":
    main()
