#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import defaultdict

CORNERS = ["ss", "tt", "ff"]


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def number(text):
    return None if text in ("", "-") else float(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="arcs.tsv of scripts/lp_compare_arcs.py")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # For each port group, the move that costs the top most: a later setup or
    # hold requirement at an input, a later or an earlier output.
    worst = defaultdict(dict)
    moved = defaultdict(int)
    compared = defaultdict(int)
    one_side = []
    try:
        with open(arguments.table, newline="") as handle:
            rows = list(csv.DictReader((line for line in handle if not line.startswith("#")), delimiter="\t"))
    except OSError as error:
        fail(f"{arguments.table}: {error.strerror}")
    if not rows:
        fail(f"{arguments.table}: no arcs")
    for row in rows:
        try:
            mode, corner, pin, arc, delta = row["mode"], row["corner"], row["pin"], row["arc"], number(row["delta_ps"])
            old, new = number(row["old_ps"]), number(row["new_ps"])
        except (KeyError, ValueError) as error:
            fail(f"{arguments.table}: unreadable row {row}: {error}")
        if mode != arguments.mode or corner not in CORNERS:
            continue
        if old is None or new is None:
            if old is not None or new is not None:
                one_side.append(f"{corner} {pin} {arc} {row['edge']} from {row['related_pin']} ({'old' if old is not None else 'new'} only)")
            continue
        compared[corner] += 1
        if abs(delta) > 1.0:
            moved[corner] += 1
        if arc.startswith(("setup", "hold")):
            kind, cost = arc.split()[0], delta
        elif arc.startswith("clock-to-output max"):
            kind, cost = "output max", delta
        elif arc.startswith("clock-to-output min"):
            kind, cost = "output min", -delta
        else:
            continue
        group = re.sub(r"\[\d+\]", "[*]", pin)
        key = (group, kind)
        if corner not in worst[key] or cost > worst[key][corner][0]:
            worst[key][corner] = (cost, pin, row["edge"])

    with open(arguments.out, "w") as out:
        out.write(f"# Cost to the top of each port group's arcs, {arguments.mode} mode, release 1.5's models against "
                  "release 1.4's; written by scripts/lp_arcs_summary.py from the table of scripts/lp_compare_arcs.py.\n")
        out.write("# A positive cost is a later setup or hold requirement, a later latest output or an earlier "
                  "earliest output, in ps.\n")
        out.write("group\tarc\t" + "\t".join(f"{corner}_ps\t{corner}_at" for corner in CORNERS) + "\n")
        for (group, kind), corners in sorted(worst.items()):
            cells = []
            for corner in CORNERS:
                if corner not in corners:
                    fail(f"{group} {kind}: no arc at {corner}")
                cost, pin, edge = corners[corner]
                cells += [f"{cost:+.2f}", f"{pin} {edge}"]
            out.write(f"{group}\t{kind}\t" + "\t".join(cells) + "\n")
    for corner in CORNERS:
        print(f"{arguments.mode} {corner}: {moved[corner]} of {compared[corner]} arcs moved by more than 1 ps")
    for line in one_side:
        print(f"in one release only: {line}")
    print(f"summary of {len(worst)} port groups and arcs in {arguments.out}")


if __name__ == "__main__":
    main()
