#!/usr/bin/env python3
import argparse
import csv
import json
import sys
from pathlib import Path

HOLD_CLASSES = [
    ("register-file input", "rf"),
    ("scan hop", "scan"),
    ("functional", "func"),
    ("port", "port"),
]
FIGURES = ["power_mw", "clock_latency_ns", "clock_skew_ns", "port_skew_ns", "setup_slack_ns", "hold_slack_ns"]


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_layout(name, text):
    table, _, signoff = text.partition(":")
    if not signoff:
        fail(f"{name}: expected TABLE:SIGN-OFF FOLDER, got {text}")
    groups = {}
    try:
        with open(table, newline="") as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                if row["part"] == "" and row["group"] not in ("sum", "power_mw"):
                    groups[row["group"]] = (int(row["count"]), float(row["mw"]))
    except (OSError, KeyError, ValueError) as error:
        fail(f"{name}: breakdown {table} unreadable: {error}")
    try:
        figures = json.loads(Path(signoff, "report.json").read_text())["figures"]
    except (OSError, KeyError, ValueError) as error:
        fail(f"{name}: sign-off report in {signoff} unreadable: {error}")
    for figure in FIGURES:
        if figure not in figures:
            fail(f"{name}: sign-off gave no {figure}")
    for group in ["clock buffers and clock gates", "flip-flops"] + [f"hold buffers, {c}" for c, _ in HOLD_CLASSES]:
        if group not in groups:
            fail(f"{name}: breakdown has no group {group}")
    return groups, figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="TABLE:SIGN-OFF FOLDER of release 1.4")
    parser.add_argument("--layout", action="append", default=[], help="NAME=TABLE:SIGN-OFF FOLDER of a release layout")
    parser.add_argument("--against", action="append", required=True, help="layout that a column of deltas counts from")
    parser.add_argument("trials", nargs="+", help="NAME=TABLE:SIGN-OFF FOLDER")
    arguments = parser.parse_args()

    layouts = {"release 1.4": read_layout("release 1.4", arguments.release)}
    for entry in arguments.layout:
        name, _, text = entry.partition("=")
        layouts[name] = read_layout(name, text)
    unfinished = []
    for entry in arguments.trials:
        name, _, text = entry.partition("=")
        if not Path(text.partition(":")[0]).exists():
            unfinished.append(name)
            continue
        layouts[name] = read_layout(name, text)
    for against in arguments.against:
        if against not in layouts:
            fail(f"no layout {against} to count from")

    release_power = layouts["release 1.4"][1]["power_mw"]
    header = (f"{'layout':18} {'mW':>7} {'vs 1.4':>7} "
              + " ".join(f"{'vs ' + against:>14}" for against in arguments.against) + f" {'clock mW':>8} {'cells':>5} "
              f"{'flops mW':>8} {'hold mW':>7} " + " ".join(f"{short:>5}" for _, short in HOLD_CLASSES) +
              f" {'insert':>6} {'skew':>5} {'port':>5} {'setup':>6} {'hold':>5}")
    print(header)
    print(f"{'':18} {'':>7} {'':>7} " + " ".join(f"{'':>14}" for _ in arguments.against) + f" {'':>8} {'':>5} {'':>8} {'':>7} "
          + " ".join(f"{'':>5}" for _ in HOLD_CLASSES) + f" {'ps':>6} {'ps':>5} {'ps':>5} {'ps':>6} {'ps':>5}")
    for name, (groups, figures) in layouts.items():
        power = figures["power_mw"]
        clock = groups["clock buffers and clock gates"]
        hold_counts = [groups[f"hold buffers, {c}"][0] for c, _ in HOLD_CLASSES]
        hold_power = sum(groups[f"hold buffers, {c}"][1] for c, _ in HOLD_CLASSES)
        deltas = " ".join(f"{power - layouts[against][1]['power_mw']:+14.3f}" for against in arguments.against)
        print(f"{name:18} {power:7.3f} {power - release_power:+7.3f} {deltas} "
              f"{clock[1]:8.3f} {clock[0]:5d} {groups['flip-flops'][1]:8.3f} {hold_power:7.3f} "
              + " ".join(f"{count:5d}" for count in hold_counts)
              + f" {figures['clock_latency_ns'] * 1000:6.1f} {figures['clock_skew_ns'] * 1000:5.1f}"
              f" {figures['port_skew_ns'] * 1000:5.1f} {figures['setup_slack_ns'] * 1000:6.1f}"
              f" {figures['hold_slack_ns'] * 1000:5.1f}")
    for name in unfinished:
        print(f"FAIL trial {name} did not finish: no breakdown")
    if unfinished:
        sys.exit(1)


if __name__ == "__main__":
    main()
