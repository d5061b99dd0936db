#!/usr/bin/env python3
"""A block's standalone constraints against an earlier release's, line for line."""
import argparse
import difflib
import re
import sys
from collections import defaultdict

REFERENCE = re.compile(r"-reference_pin \[get_pins \{([^}]*)\}\]")
CLOCK = re.compile(r"-clock \[get_clocks \{([^}]*)\}\]")
LOG_LINE = re.compile(r"^reference (\S+) (\S+) (\S+): (.*)$")
LOG_CORNER = re.compile(r"^(\w+) mean (-?[\d.]+) pin (-?[\d.]+)$")


def read_lines(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise SystemExit(f"FAIL {path}: {error.strerror}")
    if not any(line.strip() for line in lines):
        raise SystemExit(f"FAIL {path}: empty")
    return lines


# The view stage names, for each clock, the register nearest the mean clock
# arrival of the layout at hand, so a new layout names a register of its own.
# That name alone may differ, where the stage's log puts the register within
# the tolerance of the mean at every corner.
def masked(line):
    return REFERENCE.sub("-reference_pin [get_pins {REFERENCE}]", line)


def references(lines):
    """{clock: {register pin: lines}} of the port budgets with a reference pin."""
    found = defaultdict(lambda: defaultdict(int))
    for line in lines:
        pin = REFERENCE.search(line)
        if pin:
            clock = CLOCK.search(line)
            found[clock.group(1) if clock else "?"][pin.group(1)] += 1
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--release", required=True, help="the earlier release's constraints")
    parser.add_argument("--sdc", required=True, help="the constraints to check")
    parser.add_argument("--reference-log", help="the log of the view stage that wrote --sdc")
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps between the reference register and the mean")
    args = parser.parse_args()

    old, new = read_lines(args.release), read_lines(args.sdc)
    failures = []
    if old == new:
        print(f"same {args.sdc}: equal to {args.release}, {len(new)} lines")
        return 0

    old_masked, new_masked = [masked(line) for line in old], [masked(line) for line in new]
    if old_masked != new_masked:
        changes = [line for line in difflib.unified_diff(old_masked, new_masked, lineterm="", n=0)
                   if line[:1] in "+-" and not line.startswith(("+++", "---"))]
        removed = sum(line.startswith("-") for line in changes)
        failures.append(f"{args.sdc}: {removed} lines of {args.release} and {len(changes) - removed} here differ "
                        "beyond the reference register")
        for line in changes[:10]:
            print(f"     {'release' if line[0] == '-' else 'here   '} {line[1:]}")

    old_references, new_references = references(old), references(new)
    changed = sum(1 for a, b in zip(old, new) if a != b and masked(a) == masked(b))
    for clock in sorted(set(old_references) | set(new_references)):
        before = ", ".join(f"{pin} ({count} lines)" for pin, count in sorted(old_references[clock].items()))
        after = ", ".join(f"{pin} ({count} lines)" for pin, count in sorted(new_references[clock].items()))
        label = "same" if before == after else "diff"
        print(f"{label} reference register of {clock}: {before or 'none'} in the release; {after or 'none'} here")
        if len(new_references[clock]) != 1:
            failures.append(f"{args.sdc}: {len(new_references[clock])} reference registers for {clock}")

    if changed and not args.reference_log:
        failures.append(f"{args.sdc}: {changed} lines name another reference register, and no log tells where it lies")
    if args.reference_log:
        try:
            log = open(args.reference_log).read().splitlines()
        except OSError as error:
            raise SystemExit(f"FAIL {args.reference_log}: {error.strerror}")
        logged = {}
        for line in log:
            match = LOG_LINE.match(line)
            if match:
                logged[match.group(2)] = (match.group(3), match.group(4))
        for clock, pins in sorted(new_references.items()):
            if clock not in logged:
                failures.append(f"{args.reference_log}: no reference line for {clock}")
                continue
            pin, corners = logged[clock]
            if set(pins) != {pin}:
                failures.append(f"{args.reference_log}: {clock} reference {pin}, the constraints name {' '.join(pins)}")
            gaps = []
            for part in corners.split(", "):
                corner = LOG_CORNER.match(part.strip())
                if not corner:
                    failures.append(f"{args.reference_log}: unread reference figure '{part}' of {clock}")
                    continue
                gap = float(corner.group(3)) - float(corner.group(2))
                gaps.append(f"{corner.group(1)} {gap:+.1f}")
                if abs(gap) > args.tolerance:
                    failures.append(f"{clock} reference {pin} lies {gap:+.1f} ps from the mean arrival at {corner.group(1)}")
            if not gaps:
                failures.append(f"{args.reference_log}: no corner figures for {clock}")
            print(f"     {clock} reference {pin} from the mean arrival: {', '.join(gaps)} ps")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"equal {args.sdc}: as {args.release} but for the reference register in {changed} lines")
    return 0


if __name__ == "__main__":
    sys.exit(main())
