#!/usr/bin/env python3
"""Hold inside the block with its hand-off views' constraints.

Reads the log of each session that timed the views (the routed netlist, the
SPEF of a corner and the standalone constraints of a mode), one per --log
MODE CORNER LOG. Each log must hold its line
  views hold MODE CORNER: hold WNS X ps, setup WNS Y ps, N endpoints
with at least one endpoint, and no hold slack may be below --min-ps (0).
A missing log or line fails. Exit 1 on any failure.
"""
import argparse
import re
import sys

LINE = re.compile(r"^views hold (\S+) (\S+): hold WNS (-?[0-9.]+) ps, setup WNS (-?[0-9.]+) ps, (\d+) endpoints$")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--log", nargs=3, action="append", metavar=("MODE", "CORNER", "LOG"), required=True)
    parser.add_argument("--min-ps", type=float, default=0.0)
    args = parser.parse_args()

    failures, rows = 0, []
    for mode, corner, path in args.log:
        try:
            text = open(path).read().splitlines()
        except OSError as error:
            print(f"FAIL {mode} {corner}: {error}")
            failures += 1
            continue
        found = [match for line in text if (match := LINE.match(line))
                 and match.group(1) == mode and match.group(2) == corner]
        if len(found) != 1:
            print(f"FAIL {mode} {corner}: {len(found)} result lines in {path}")
            failures += 1
            continue
        hold, setup, ends = float(found[0].group(3)), float(found[0].group(4)), int(found[0].group(5))
        good = hold >= args.min_ps and ends > 0
        print(f"{'ok  ' if good else 'FAIL'} {mode} {corner}: hold WNS {hold:.1f} ps, setup WNS {setup:.1f} ps, "
              f"{ends} endpoints")
        failures += not good
        rows.append((hold, mode, corner))
    if rows:
        hold, mode, corner = min(rows)
        print(f"worst hold with the views' constraints: {hold:.1f} ps ({mode}, {corner})")
    if failures:
        print(f"FAIL: {failures} of {len(args.log)} sessions short of {args.min_ps:.1f} ps hold or unread")
        sys.exit(1)
    print(f"PASS: hold at or above {args.min_ps:.1f} ps in all {len(args.log)} sessions")


if __name__ == "__main__":
    main()
