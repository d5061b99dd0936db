#!/usr/bin/env python3
import argparse
import bisect
import csv
import re
import sys
from collections import defaultdict

LIMIT_PS = 5.0
CHECKS = ("setup", "hold", "delay_max", "delay_min")


def read_table(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def read_log(path, corner):
    """Problems of the compare session, which must warn of nothing and finish, and its latency lines."""
    problems = []
    latencies = []
    finished = False
    with open(path) as handle:
        for line in handle:
            if re.match(r"\[(WARNING|ERROR)", line) or line.startswith("Error"):
                problems.append(line.strip())
            latency = re.match(r"compare latency (\S+) (\S+): model pin slew ([\d.]+) ps, flat early ([-\d.]+) "
                               r"mean ([-\d.]+) late ([-\d.]+) ps over (\d+) flops", line)
            if latency:
                clock, port, slew, early, mean, late, count = latency.groups()
                latencies.append({"clock": clock, "port": port, "slew": float(slew), "early": float(early),
                                  "mean": float(mean), "late": float(late), "count": int(count)})
            if line.startswith(f"compare {corner}:"):
                finished = True
    if not finished:
        problems.append("the session did not finish")
    if not latencies:
        problems.append("no clock latency reported")
    return problems, latencies


def clock_tree_paths(path):
    """{(clock pin, min|max): (slews, rise delays)} from the model's clock_tree_path groups."""
    text = open(path).read()
    templates = {}
    for name, body in re.findall(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", text, re.S):
        index = re.search(r'index_1\s*\(\s*"([^"]*)"', body)
        if index:
            templates[name] = [float(value) for value in index.group(1).split(",")]
    tables = {}
    for pin, body in re.findall(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n    \}', text, re.S):
        for group in re.findall(r"timing\s*\(\s*\)\s*\{(.*?)\n      \}", body, re.S):
            kind = re.search(r"timing_type\s*:\s*(min|max)_clock_tree_path", group)
            rise = re.search(r'cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*"([^"]*)"', group)
            if kind and rise:
                values = [float(value) for value in rise.group(2).split(",")]
                tables[(pin, kind.group(1))] = (templates[rise.group(1)], values)
    return tables


def interpolate(points, values, x):
    if x <= points[0]:
        return values[0]
    if x >= points[-1]:
        return values[-1]
    high = bisect.bisect_right(points, x)
    low = high - 1
    share = (x - points[low]) / (points[high] - points[low])
    return values[low] + share * (values[high] - values[low])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("TABLE", "LOG", "LIB"),
                        help="table and log of one compare session, and the model it read")
    parser.add_argument("--limit", type=float, default=LIMIT_PS, help="largest difference allowed, ps")
    arguments = parser.parse_args()

    failures = []
    for table, log, model_lib in arguments.corner:
        arcs = read_table(table)
        if not arcs:
            failures.append(f"{table}: no arcs")
            continue
        corner = arcs[0]["corner"]
        problems, latencies = read_log(log, corner)
        for problem in problems:
            failures.append(f"{corner} session: {problem}")

        worst = defaultdict(lambda: (0.0, None))
        compared = 0
        untimed = 0
        for arc in arcs:
            name = f"{corner} {arc['port']} {arc['check']} {arc['edge']}"
            model, flat = arc["model_ps"], arc["flat_ps"]
            if model == "-" and flat == "-":
                untimed += 1
                continue
            if model == "-" or flat == "-":
                failures.append(f"{name}: timed in one copy only (model {model}, flat {flat})")
                continue
            compared += 1
            difference = float(model) - float(flat)
            if abs(difference) > abs(worst[arc["check"]][0]):
                worst[arc["check"]] = (difference, arc)
            if abs(difference) > arguments.limit:
                failures.append(f"{name}: model slack {float(model):.2f} ps, flat {float(flat):.2f} ps, "
                                f"differs by {difference:+.2f} ps")
        print(f"{corner}: {compared} arcs compared, {untimed} untimed in both copies")
        for check in CHECKS:
            difference, arc = worst[check]
            if arc is not None:
                print(f"{corner}: worst {check} difference {difference:+.2f} ps at {arc['port']} {arc['edge']} "
                      f"(model {float(arc['model_ps']):.2f}, flat {float(arc['flat_ps']):.2f})")

        trees = clock_tree_paths(model_lib)
        for latency in latencies:
            line = (f"{corner}: {latency['clock']} latency at {latency['count']} flops of the routed copy "
                    f"early {latency['early']:.1f}, mean {latency['mean']:.1f}, late {latency['late']:.1f} ps")
            port = latency["port"]
            if (port, "min") in trees and (port, "max") in trees:
                low = interpolate(*trees[(port, "min")], latency["slew"])
                high = interpolate(*trees[(port, "max")], latency["slew"])
                line += f"; model clock tree {low:.1f} to {high:.1f} ps at a {latency['slew']:.1f} ps slew"
            else:
                failures.append(f"{corner}: the model has no clock tree path for {port}")
            print(line)

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"FAIL {len(failures)} arcs or sessions outside {arguments.limit:g} ps or not compared")
        return 1
    print(f"every arc of the models within {arguments.limit:g} ps of flat timing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
