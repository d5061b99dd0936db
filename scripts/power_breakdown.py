#!/usr/bin/env python3
import argparse
import hashlib
import json
import math
import os
import sys
import tomllib

GROUPS = [
    "register files",
    "clock buffers and clock gates",
    "flip-flops",
    "hold buffers, register-file input",
    "hold buffers, scan hop",
    "hold buffers, functional",
    "hold buffers, port",
    "spare and tie cells",
    "other logic",
]

OTHER_PARTS = [
    ("port buffer", "port buffers"),
    ("test-enable tree", "test-enable tree"),
    ("physical", "physical cells (tap, filler, edge)"),
    ("rest", "the rest"),
]

FIGURES = [
    "power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
    "leakage_power_mw", "workload_ns", "clock_latency_ns", "clock_skew_ns", "port_skew_ns",
    "setup_slack_ns", "hold_slack_ns",
]
NEEDED_FIGURES = ["power_mw", "workload_ns", "clock_latency_ns"]
TOLERANCE = 0.01


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_table(path, needed):
    if not os.path.isfile(path):
        fail(f"{path}: no such file")
    rows, header = [], None
    with open(path) as table:
        for line_number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if header is None:
                header = fields
                missing = [column for column in needed if column not in header]
                if missing:
                    fail(f"{path}: no column {', '.join(missing)}")
                continue
            if len(fields) != len(header):
                fail(f"{path} line {line_number}: {len(fields)} fields, the header has {len(header)}")
            rows.append((line_number, dict(zip(header, fields))))
    if header is None:
        fail(f"{path}: empty")
    return rows


def parse_number(path, line, text):
    try:
        value = float(text)
    except ValueError:
        fail(f"{path} line {line}: {text!r} is no number")
    if not math.isfinite(value):
        fail(f"{path} line {line}: {text!r} is no finite number")
    return value


def read_classes(path):
    classes = {}
    for line, row in read_table(path, ["instance", "master", "group", "area_um2", "part"]):
        if row["group"] not in GROUPS:
            fail(f"{path} line {line}: unknown group {row['group']!r}")
        if row["instance"] in classes:
            fail(f"{path} line {line}: {row['instance']} classed twice")
        classes[row["instance"]] = (row["master"], row["group"], parse_number(path, line, row["area_um2"]), row["part"])
    if not classes:
        fail(f"{path}: no instance")
    return classes


def read_power(path):
    power = {}
    for line, row in read_table(path, ["instance", "cell", "total_w"]):
        if row["instance"] in power:
            fail(f"{path} line {line}: {row['instance']} listed twice")
        power[row["instance"]] = (row["cell"], parse_number(path, line, row["total_w"]) * 1e3)
    if not power:
        fail(f"{path}: no instance")
    return power


def read_config(path):
    """The configuration's tables, its includes first and its own keys over them."""
    if not os.path.isfile(path):
        fail(f"{path}: no such file")
    try:
        with open(path, "rb") as config:
            data = tomllib.load(config)
    except tomllib.TOMLDecodeError as error:
        fail(f"{path}: {error}")
    merged = {}
    for include in data.get("include", []):
        merge(merged, read_config(include))
    merge(merged, data)
    return merged


def merge(into, data):
    for key, value in data.items():
        if isinstance(value, dict) and isinstance(into.get(key), dict):
            merge(into[key], value)
        else:
            into[key] = value


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for chunk in iter(lambda: data.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Sign-off's power of a layout by instance class")
    parser.add_argument("--classes", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    report_path = os.path.join(args.signoff, "report.json")
    power_path = os.path.join(args.signoff, "power", "instances.tsv")
    if not os.path.isfile(report_path):
        fail(f"{report_path}: no such file")
    try:
        report = json.load(open(report_path))
    except json.JSONDecodeError as error:
        fail(f"{report_path}: {error}")
    check = report.get("checks", {}).get("power")
    if not isinstance(check, dict) or "status" not in check:
        fail(f"{report_path}: no power check")
    figures = report.get("figures", {})
    missing = [name for name in NEEDED_FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"{report_path}: no figure {', '.join(missing)}")

    classes = read_classes(args.classes)
    power = read_power(power_path)
    config = read_config(args.config)
    macro_mw = config.get("power", {}).get("macro_mw", {})
    failures = []

    if check["status"] != "pass":
        failures.append(f"sign-off's power check is {check['status']}, not pass")
    if args.def_file:
        recorded = report.get("inputs", {}).get(args.def_file)
        if recorded is None:
            failures.append(f"{report_path} does not record {args.def_file} among its inputs")
        elif not os.path.isfile(args.def_file) or sha256(args.def_file) != recorded:
            failures.append(f"{args.def_file} is not the DEF that sign-off read (sum {recorded[:8]}...)")

    unclassed = sorted(set(power) - set(classes))
    if unclassed:
        failures.append(f"instances of the power table without a class: {len(unclassed)} ({' '.join(unclassed[:5])})")
    unpowered = sorted(set(classes) - set(power))
    if unpowered:
        failures.append(f"classed instances not in the power table: {len(unpowered)} ({' '.join(unpowered[:5])})")
    other_master = sorted(name for name in set(power) & set(classes) if power[name][0] != classes[name][0])
    if other_master:
        failures.append(f"instances with another master in the power table: {len(other_master)} "
                        f"({' '.join(other_master[:5])})")

    # GROUPS
    rows = {}

    def add(key, mw, area):
        count, total_area, total_mw = rows.get(key, (0, 0.0, 0.0))
        rows[key] = (count + 1, total_area + area, total_mw + mw)

    mixed = {}
    for name, (cell, mw) in power.items():
        if name not in classes:
            continue
        master, group, area, part = classes[name]
        add((group, ""), mw, area)
        if group == "other logic":
            add((group, part), mw, area)
        if group.startswith("hold buffers") and "+" in part:
            mixed[part] = mixed.get(part, 0) + 1
    unknown_parts = {key[1] for key in rows if key[0] == "other logic" and key[1]} - {part for part, _ in OTHER_PARTS}
    if unknown_parts:
        failures.append(f"other logic has unknown parts: {', '.join(sorted(unknown_parts))}")

    # STATED MACRO POWER
    # Sign-off adds power.macro_mw to each instance of the macro on top of its
    # Liberty power, and the power table has only the Liberty part. The stated
    # part is added here as a row of its own.
    stated = []
    for master, mw in sorted(macro_mw.items()):
        names = [name for name in power if power[name][0] == master and name in classes]
        if not names:
            continue
        listed = [power[name][1] for name in names]
        groups = {classes[name][1] for name in names}
        if len(groups) != 1:
            failures.append(f"the instances of {master} fall in {len(groups)} groups")
        elif all(value < mw for value in listed):
            stated.append((master, mw, len(names), groups.pop()))
        elif any(value < mw for value in listed):
            failures.append(f"some rows of {master} carry its stated {mw} mW and some do not")

    group_sum = sum(mw for (group, part), (_, _, mw) in rows.items() if not part)
    stated_sum = sum(mw * count for _, mw, count, _ in stated)
    total = group_sum + stated_sum
    power_mw = figures["power_mw"]
    difference = total - power_mw
    if abs(difference) > TOLERANCE * power_mw:
        failures.append(f"groups sum to {total:.4f} mW, sign-off's power_mw is {power_mw:.4f} mW: "
                        f"{100 * difference / power_mw:+.2f}%, more than {100 * TOLERANCE:.0f}%")

    # TABLE
    lines = [f"power of {report.get('name', '?')} by class, sign-off {args.signoff} "
             f"(power check {check['status']}), classes {args.classes}",
             f"{'group':<48}{'count':>8}{'area_um2':>12}{'mW':>10}{'share':>8}"]
    table = [["group", "part", "count", "area_um2", "mw"]]

    def line(label, count, area, mw, group, part):
        count_text = "" if count is None else f"{count:d}"
        area_text = "" if area is None else f"{area:.2f}"
        lines.append(f"{label:<48}{count_text:>8}{area_text:>12}{mw:>10.4f}{100 * mw / power_mw:>7.1f}%")
        table.append([group, part, count_text, area_text, f"{mw:.6f}"])

    for group in GROUPS:
        count, area, mw = rows.get((group, ""), (0, 0.0, 0.0))
        own = [(master, mw_each, instances) for master, mw_each, instances, where in stated if where == group]
        stated_mw = sum(mw_each * instances for _, mw_each, instances in own)
        line(group, count, area, mw + stated_mw, group, "")
        if own:
            line("  in the power table", count, area, mw, group, "power table")
            for master, mw_each, instances in own:
                line(f"  stated, {mw_each:g} mW x {instances} {master}", None, None,
                     mw_each * instances, group, "stated power.macro_mw")
        if group == "other logic":
            for part, label in OTHER_PARTS:
                count, area, mw = rows.get((group, part), (0, 0.0, 0.0))
                line(f"  {label}", count, area, mw, group, part)
    count = sum(rows.get((group, ""), (0,))[0] for group in GROUPS)
    area = sum(rows.get((group, ""), (0, 0.0))[1] for group in GROUPS)
    line("sum of groups", count, area, total, "sum", "")
    line("sign-off power_mw", None, None, power_mw, "power_mw", "")
    lines.append(f"difference {difference:+.6f} mW ({100 * difference / power_mw:+.4f}%, "
                 f"at most {100 * TOLERANCE:.0f}%)")
    for master, mw_each, instances, _ in stated:
        liberty = sum(mw for cell, mw in power.values() if cell == master)
        lines.append(f"note: the power table holds only the Liberty power of {master} ({liberty:.4f} mW for "
                     f"{instances}); sign-off adds power.macro_mw, {mw_each:g} mW, to each instance on top, "
                     f"so the stated {mw_each * instances:.4f} mW is a row of its own")
    if isinstance(figures.get("macro_power_mw"), (int, float)) and stated:
        lines.append(f"note: sign-off's macro_power_mw {figures['macro_power_mw']:.4f} = "
                     f"{rows.get(('register files', ''), (0, 0.0, 0.0))[2]:.4f} in the power table + "
                     f"{stated_sum:.4f} stated")
    mixed_count = sum(mixed.values())
    lines.append(f"hold buffers with loads of more than one class: {mixed_count}"
                 + (f" ({', '.join(f'{part} {count}' for part, count in sorted(mixed.items()))})" if mixed else ""))
    for name in FIGURES:
        if isinstance(figures.get(name), (int, float)):
            lines.append(f"figure {name} {figures[name]:.6g}")

    with open(args.table, "w") as out:
        out.write("".join("\t".join(row) + "\n" for row in table))
    print("\n".join(lines))
    for message in failures:
        print(f"FAIL {message}")
    if failures:
        sys.exit(1)
    print(f"PASS power breakdown: {count} instances in {len(GROUPS)} groups, "
          f"{total:.4f} mW against sign-off's {power_mw:.4f} mW")


if __name__ == "__main__":
    main()
