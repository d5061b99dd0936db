#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="log of a session that read one view")
    parser.add_argument("--kind", required=True)
    parser.add_argument("--view", required=True)
    parser.add_argument("--allow", nargs="*", default=[],
                        help="message codes that may stand, such as ORD-2011 for cells without Liberty")
    arguments = parser.parse_args()

    problems = []
    allowed = []
    summary = None
    with open(arguments.log) as handle:
        for line in handle:
            line = line.rstrip("\n")
            message = re.match(r"\[(WARNING|ERROR) (\S+)\]", line)
            if message and message.group(2) in arguments.allow and message.group(1) == "WARNING":
                allowed.append(line)
            elif message or re.match(r"Error\b", line):
                problems.append(line)
            if line.startswith(f"view read {arguments.kind} "):
                summary = line

    name = f"view read {arguments.kind} {arguments.view}"
    if summary is None:
        problems.append("the session did not reach its summary")
    for line in allowed:
        print(f"note: {name}: {line}")
    if problems:
        for line in problems[:10]:
            print(f"FAIL {name}: {line}")
        if len(problems) > 10:
            print(f"FAIL {name}: {len(problems) - 10} more")
        return 1
    print(summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())
