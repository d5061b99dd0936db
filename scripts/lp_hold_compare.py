#!/usr/bin/env python3
import argparse
import csv
import difflib
import re
import statistics
import sys
import tomllib
from pathlib import Path

PATH_COLUMNS = ["name", "mode", "corner", "startpoint", "endpoint", "kind", "launch_gate", "capture_gate",
                "flow_ps", "signoff_ps"]
REPORT_OPTIONS = "-format full_clock_expanded -fields {slew cap fanout input_pin} -digits 6 -no_line_splits"
SLACK_AGREEMENT_PS = 0.05
SUM_AGREEMENT_PS = 0.01


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_tsv(path):
    try:
        with open(path, newline="") as handle:
            return list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def write_tsv(path, columns, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=columns, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


# SIGN-OFF'S TIMING FOLDER
def signoff_modes(config):
    try:
        modes = [mode["name"] for mode in tomllib.loads(Path(config).read_text()).get("mode", [])]
    except (OSError, tomllib.TOMLDecodeError, KeyError) as error:
        fail(f"cannot read the modes of {config}: {error}")
    if not modes:
        fail(f"{config} names no mode")
    return modes


def signoff_facts(signoff, mode, corner):
    """Worst hold in ns, and {endpoint: (slack ps, startpoint)} of the hold checks."""
    path = Path(signoff, "timing", mode, corner, "sta.tsv")
    worst = None
    holds = {}
    ended = False
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read sign-off's timing facts: {error}")
    with handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "worst" and fields[1] == "min":
                worst = float(fields[2])
            elif fields[0] == "slack" and fields[1] == "min" and fields[2] == "hold":
                if len(fields) != 7:
                    fail(f"{path}: unreadable slack line: {line.strip()}")
                holds[fields[5]] = (float(fields[4]) * 1000.0, fields[6])
            elif fields[0] == "end":
                ended = True
    if worst is None or not holds or not ended:
        fail(f"{path}: no worst hold, no hold slacks or no end line")
    return worst, holds


def worst(arguments):
    """Mode and corner of sign-off's worst hold; a tie goes to the mode listed first."""
    found = []
    for order, mode in enumerate(signoff_modes(arguments.config)):
        folder = Path(arguments.signoff, "timing", mode)
        corners = sorted(entry.name for entry in folder.iterdir() if entry.is_dir()) if folder.is_dir() else []
        if not corners:
            fail(f"sign-off timed mode {mode} at no corner in {folder}")
        for corner in corners:
            slack, _ = signoff_facts(arguments.signoff, mode, corner)
            found.append((round(slack * 1000.0, 4), order, mode, corner))
    slack, _, mode, corner = min(found)
    for other in sorted(found):
        print(f"sign-off hold {other[2]} {other[3]}: {other[0]:.4f} ps")
    Path(arguments.out).write_text(f"{mode}\t{corner}\t{slack:.4f}\n")
    print(f"worst hold in sign-off: {mode} at {corner}, {slack:.4f} ps")


# SELECTION
CHOSEN_KINDS = ("input port", "gate to gate")
ALL_KINDS = CHOSEN_KINDS + ("same gate", "other")


def path_kind(row):
    launch, capture = row["launch_gate"], row["capture_gate"]
    if launch == "port":
        return "input port"
    if "-" in (launch, capture):
        return "other"
    return "same gate" if launch == capture else "gate to gate"


def shortfalls(pairs, window):
    """By kind of path, sign-off less the flow at the endpoints that the flow reads within the window above
    its worst hold, where the repair leaves them."""
    floor = min(flow_ps for _, flow_ps, _ in pairs)
    lines = [f"sign-off less the flow by kind, endpoints within {window:g} ps above the flow's worst hold "
             f"({floor:.2f} ps)",
             "kind".ljust(14) + "endpoints".rjust(10) + "worst".rjust(9) + "5th pct".rjust(9) + "median".rjust(9) +
             "  worst at"]
    for kind in ALL_KINDS:
        found = sorted((signoff_ps - flow_ps, endpoint) for signoff_ps, flow_ps, (endpoint, found_kind) in pairs
                       if found_kind == kind and flow_ps < floor + window)
        if not found:
            lines.append(kind.ljust(14) + "0".rjust(10))
            continue
        shifts = [shift for shift, _ in found]
        lines.append(kind.ljust(14) + f"{len(found)}".rjust(10) + f"{shifts[0]:+.2f}".rjust(9) +
                     f"{shifts[len(shifts) // 20]:+.2f}".rjust(9) + f"{statistics.median(shifts):+.2f}".rjust(9) +
                     f"  {found[0][1]}")
    return lines


def select(arguments):
    mode, corner, _ = Path(arguments.worst).read_text().split("\t")
    _, holds = signoff_facts(arguments.signoff, mode, corner)
    flow = {}
    for row in read_tsv(arguments.flow):
        if row["mode"] == mode:
            if row["corner"] != corner:
                fail(f"the flow's table is timed at {row['corner']}, sign-off's worst hold at {corner}")
            flow[row["endpoint"]] = row
    if not flow:
        fail(f"the flow's table {arguments.flow} has no endpoint in mode {mode}")
    candidates = []
    pairs = []
    for endpoint, (signoff_ps, startpoint) in holds.items():
        row = flow.get(endpoint)
        if row is None:
            continue
        flow_ps = float(row["slack_ps"])
        kind = path_kind(row)
        pairs.append((signoff_ps, flow_ps, (endpoint, kind)))
        if kind in CHOSEN_KINDS and signoff_ps < flow_ps:
            candidates.append((signoff_ps, endpoint, startpoint, row, kind, flow_ps))
    candidates.sort()
    chosen = candidates[:arguments.count]
    if len(chosen) < arguments.count:
        fail(f"{len(chosen)} gate-to-gate or input-port paths where sign-off reads less, {arguments.count} wanted")
    bound = chosen[-1][0]
    absent = sorted(endpoint for endpoint, (slack, _) in holds.items() if slack <= bound and endpoint not in flow)
    if absent:
        fail(f"{len(absent)} endpoints at or below {bound:.4f} ps in sign-off are missing in the flow's table, "
             f"first {absent[0]}")
    summary = shortfalls(pairs, arguments.window)
    Path(arguments.shortfalls).write_text("\n".join(summary) + "\n")
    print("\n".join(summary))
    rows = []
    for number, (signoff_ps, endpoint, startpoint, row, kind, flow_ps) in enumerate(chosen, 1):
        if row["startpoint"] != startpoint:
            print(f"path {number}: the flow's worst path to {endpoint} starts at {row['startpoint']}, "
                  f"sign-off's at {startpoint}; both sessions report sign-off's")
        rows.append({"name": str(number), "mode": mode, "corner": corner, "startpoint": startpoint,
                     "endpoint": endpoint, "kind": kind, "launch_gate": row["launch_gate"],
                     "capture_gate": row["capture_gate"], "flow_ps": f"{flow_ps:.4f}",
                     "signoff_ps": f"{signoff_ps:.4f}"})
        print(f"path {number} ({kind}): {startpoint} to {endpoint}, flow {flow_ps:.2f} ps, "
              f"sign-off {signoff_ps:.2f} ps")
    write_tsv(arguments.out, PATH_COLUMNS, rows)


# SIGN-OFF'S SESSION WITH THE PATH REPORTS
def signoff_session(arguments):
    """A run-time copy of sign-off's timing script for the paths' mode and corner, which writes into the
    copy's own folder, with one report command for each path appended."""
    paths = read_tsv(arguments.paths)
    scenes = {(row["mode"], row["corner"]) for row in paths}
    if len(scenes) != 1:
        fail(f"the paths are timed in {len(scenes)} modes or corners, not one")
    mode, corner = scenes.pop()
    script = Path(arguments.signoff, "timing", mode, corner, "sta.tcl")
    try:
        text = script.read_text()
    except OSError as error:
        fail(f"cannot read sign-off's timing script: {error}")
    out = Path(arguments.out).resolve()
    for variable, value in (("here", out), ("facts", out / "sta.tsv")):
        pattern = re.compile(rf'^set ::so::{variable} ".*"$', re.M)
        if len(pattern.findall(text)) != 1:
            fail(f"{script} does not set ::so::{variable} once")
        text = pattern.sub(lambda _: f'set ::so::{variable} "{value}"', text)
    spef = re.findall(r'^set ::so::spef "(.+)"$', text, re.M)
    if len(spef) != 1 or not Path(spef[0]).is_file():
        fail(f"{script} reads no SPEF file that exists")
    if not text.rstrip().endswith('puts "SCRIPT FINISHED"'):
        fail(f"{script} does not end as expected")
    lines = [text.rstrip("\n")]
    for row in paths:
        start = f"-from [get_ports {{{row['startpoint']}}}]" if "/" not in row["startpoint"] \
            else f"-through [get_pins {{{row['startpoint']}}}]"
        lines.append(f"report_checks -path_delay min {start} -to [get_pins {{{row['endpoint']}}}] {REPORT_OPTIONS} "
                     f"> {out / ('path_' + row['name'] + '.rpt')}")
    out.mkdir(parents=True, exist_ok=True)
    (out / "sta.tcl").write_text("\n".join(lines) + "\n")
    (out / "spef.txt").write_text(spef[0] + "\n")
    print(f"{out / 'sta.tcl'}: sign-off's {script} with {len(paths)} report commands appended")


# PATH REPORTS
LABELS = {
    "clock source latency": "source_latency",
    "clock network delay (propagated)": "network_delay",
    "input external delay": "input_delay",
    "data arrival time": "arrival",
    "clock uncertainty": "uncertainty",
    "clock reconvergence pessimism": "crpr",
    "library hold time": "library_hold",
    "data required time": "required",
}
HEADER_WORDS = ["Fanout", "Cap", "Slew", "Delay", "Time"]


def parse_report(path, scale):
    """The terms of one hold path report, in ps and fF. Every line must be understood."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError:
        fail(f"missing path report {path}")
    if not any(line.strip() for line in lines):
        fail(f"missing path: {path} is empty")
    report = {"points": [], "labels": {}, "clocks": [], "slack": None}
    columns = None
    section = "launch"
    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        where = f"{path}:{number}"
        heading = re.match(r"(Startpoint|Endpoint|Path Group|Path Type|Mode|Corner): (\S+)", stripped)
        if not stripped or set(stripped) == {"-"}:
            continue
        if heading:
            report[heading.group(1)] = heading.group(2)
            continue
        if stripped.split() == HEADER_WORDS + ["Description"]:
            columns = [line.index(word) + len(word) for word in HEADER_WORDS]
            continue
        if columns is None:
            fail(f"unparsed line {where}: {stripped}")
        body = re.match(r"^((?:\s+-?\d+(?:\.\d+)?)+)\s+(?:([\^v])\s+)?(.*)$", line)
        if not body:
            fail(f"unparsed line {where}: {stripped}")
        numbers, edge, text = body.groups()
        values = {}
        for match in re.finditer(r"-?\d+(?:\.\d+)?", numbers):
            ends = [index for index, end in enumerate(columns) if end == match.end()]
            if len(ends) != 1:
                fail(f"unparsed line {where}: a number outside the columns: {stripped}")
            values[HEADER_WORDS[ends[0]]] = float(match.group())
        for word in ("Slew", "Delay", "Time"):
            if word in values:
                values[word] *= scale
        clock = re.fullmatch(r"clock (\S+) \((rise|fall) edge\)", text)
        slack = re.fullmatch(r"slack \((MET|VIOLATED)\)", text)
        point = re.fullmatch(r"(\S+) \((.+)\)", text)
        if clock:
            report["clocks"].append(clock.group(1))
            if len(report["clocks"]) == 2:
                section = "capture"
        elif slack and "Time" in values:
            report["slack"] = values["Time"]
        elif text in LABELS and "Time" in values:
            if text in ("data arrival time", "data required time"):
                report["labels"].setdefault(LABELS[text], values["Time"])
            else:
                report["labels"][f"{section}_{LABELS[text]}"] = values.get("Delay", 0.0)
            if text == "input external delay":
                report["launch_clock_points"] = len(report["points"])
        elif point and edge and "Time" in values:
            report["points"].append({"section": section, "pin": point.group(1), "cell": point.group(2),
                                     "edge": edge, "fanout": values.get("Fanout"), "cap": values.get("Cap"),
                                     "slew": values.get("Slew"), "delay": values.get("Delay"),
                                     "time": values["Time"]})
        else:
            fail(f"unparsed line {where}: {stripped}")
    for key in ("Startpoint", "Endpoint", "Path Type"):
        if key not in report:
            fail(f"{path}: no {key} line")
    if report["Path Type"] != "min":
        fail(f"{path}: a {report['Path Type']} path, not a hold path")
    for key in ("arrival", "required", "capture_uncertainty", "capture_crpr", "capture_library_hold"):
        if key not in report["labels"]:
            fail(f"{path}: no {key.replace('_', ' ')} line")
    if report["slack"] is None or len(report["clocks"]) != 2:
        fail(f"{path}: no slack line or not two clock edges")
    return report


def path_terms(report, row):
    """Launch and capture clock arrival, data delay and the required terms of one parsed report."""
    launch = [point for point in report["points"] if point["section"] == "launch"]
    capture = [point for point in report["points"] if point["section"] == "capture"]
    if not launch or not capture:
        fail(f"path {row['name']}: a report without launch or capture points")
    if capture[-1]["pin"].rsplit("/", 1)[0] != row["endpoint"].rsplit("/", 1)[0]:
        fail(f"path {row['name']}: the capture clock ends at {capture[-1]['pin']}, not at the endpoint's cell")
    if "/" in row["startpoint"]:
        starts = [index for index, point in enumerate(launch) if point["pin"] == row["startpoint"]]
        if len(starts) != 1:
            fail(f"path {row['name']}: the report does not pass {row['startpoint']} once")
        clock_points = launch[:starts[0]]
        input_delay = 0.0
    else:
        if "launch_input_delay" not in report["labels"]:
            fail(f"path {row['name']}: an input port path without an input external delay line")
        clock_points = launch[:report["launch_clock_points"]]
        input_delay = report["labels"]["launch_input_delay"]
    if not clock_points:
        fail(f"path {row['name']}: the report does not expand the launch clock")
    reference = clock_points[-1]["pin"]
    launch_clock = clock_points[-1]["time"]
    data_points = launch[len(clock_points):]
    if not data_points or data_points[-1]["pin"] != row["endpoint"]:
        fail(f"path {row['name']}: the report ends at {data_points[-1]['pin'] if data_points else 'nothing'}, "
             f"not {row['endpoint']}")
    labels = report["labels"]
    terms = {
        "launch_clock": launch_clock,
        "reference": reference,
        "input_delay": input_delay,
        "data_delay": labels["arrival"] - launch_clock,
        "arrival": labels["arrival"],
        "capture_clock": capture[-1]["time"],
        "uncertainty": labels["capture_uncertainty"],
        "crpr": labels["capture_crpr"],
        "library_hold": labels["capture_library_hold"],
        "required": labels["required"],
        "slack": report["slack"],
        "points": {(point["section"], point["pin"]): point for point in report["points"]},
        "order": [(point["section"], point["pin"]) for point in report["points"]],
    }
    total = terms["capture_clock"] + terms["uncertainty"] + terms["crpr"] + terms["library_hold"]
    if abs(total - terms["required"]) > SUM_AGREEMENT_PS or \
            abs(terms["arrival"] - terms["required"] - terms["slack"]) > SUM_AGREEMENT_PS:
        fail(f"path {row['name']}: the report's terms do not add up to its required time and slack")
    return terms


def signed(value):
    return f"{round(value, 4) + 0.0:+.4f}"


def merged(sequences):
    """The pins of several reports in one order; a pin that only some reports pass keeps its place."""
    order = list(sequences[0])
    for sequence in sequences[1:]:
        joined = []
        matcher = difflib.SequenceMatcher(a=order, b=sequence, autojunk=False)
        for tag, a_start, a_end, b_start, b_end in matcher.get_opcodes():
            joined.extend(order[a_start:a_end])
            if tag != "equal":
                joined.extend(sequence[b_start:b_end])
        order = joined
    return order


# DERATES
def derates(path):
    try:
        text = Path(path).read_text()
    except OSError:
        fail(f"missing constraints {path}")
    found = set()
    for line in text.splitlines():
        if line.startswith("set_timing_derate"):
            found.add(re.sub(r"-?\d+\.\d+", lambda number: f"{float(number.group()):g}", line.strip()))
    if not found:
        fail(f"{path} holds no set_timing_derate")
    return found


def compare(arguments):
    paths = read_tsv(arguments.paths)
    if not paths:
        fail(f"{arguments.paths} lists no path")
    sides = []
    for text in arguments.side:
        try:
            label, folder, unit, constraints = text.split(":")
            scale = {"ps": 1.0, "ns": 1000.0}[unit]
        except (ValueError, KeyError):
            fail(f"a side is LABEL:FOLDER:ps|ns:CONSTRAINTS, not {text}")
        sides.append((label, folder, scale, constraints))
    out = []
    rows = []

    def emit(line=""):
        out.append(line)

    # Derates as each session holds them
    held = [(label, derates(constraints)) for label, _, _, constraints in sides]
    same = all(found == held[0][1] for _, found in held)
    emit(f"DERATES ({'equal in every session' if same else 'differ between sessions'})")
    for line in sorted(held[0][1]):
        emit(f"  {line}")
    for label, found in held[1:]:
        for line in sorted(found ^ held[0][1]):
            emit(f"  {label} differs: {line}")
    emit()

    labels = [side[0] for side in sides]
    width = max(14, *(len(label) + 2 for label in labels))
    for row in paths:
        terms = []
        for label, folder, scale, _ in sides:
            report = parse_report(Path(folder, f"path_{row['name']}.rpt"), scale)
            terms.append(path_terms(report, row))
        for (label, *_), found, expected in ((sides[0], terms[0], row["flow_ps"]),
                                             (sides[-1], terms[-1], row["signoff_ps"])):
            if abs(found["slack"] - float(expected)) > SLACK_AGREEMENT_PS:
                fail(f"path {row['name']}: {label}'s report reads {found['slack']:.4f} ps, "
                     f"its endpoint table {expected} ps")
        emit(f"PATH {row['name']} ({row['kind']}, {row['mode']} at {row['corner']})")
        emit(f"  from {row['startpoint']} ({row['launch_gate']})")
        emit(f"  to   {row['endpoint']} ({row['capture_gate']})")
        emit("  " + "term".ljust(34) + "".join(label.rjust(width) for label in labels) +
             f"{labels[-1]} - {labels[0]}".rjust(width + 8))
        for key, name in (("launch_clock", "launch clock arrival"), ("input_delay", "input external delay"),
                          ("data_delay", "data delay from launch clock"), ("arrival", "data arrival"),
                          ("capture_clock", "capture clock arrival"), ("crpr", "common path pessimism"),
                          ("uncertainty", "uncertainty"), ("library_hold", "library hold time"),
                          ("required", "data required"), ("slack", "slack")):
            values = [found[key] for found in terms]
            emit("  " + f"{name} (ps)".ljust(34) + "".join(f"{value:.4f}".rjust(width) for value in values) +
                 f"{signed(values[-1] - values[0])}".rjust(width + 8))
        emit("  launch clock ends at: " + ", ".join(f"{label} {found['reference']}"
                                                    for label, found in zip(labels, terms)))
        shift = {key: terms[-1][key] - terms[0][key] for key in
                 ("launch_clock", "data_delay", "capture_clock", "crpr", "uncertainty", "library_hold", "slack")}
        parts = shift["launch_clock"] + shift["data_delay"] - shift["capture_clock"] - shift["crpr"] - \
            shift["uncertainty"] - shift["library_hold"]
        if abs(parts - shift["slack"]) > SUM_AGREEMENT_PS:
            fail(f"path {row['name']}: the terms' shifts add up to {parts:.4f} ps, the slack's to {shift['slack']:.4f}")
        emit(f"  slack, {labels[-1]} less {labels[0]}: launch clock {signed(shift['launch_clock'])}, "
             f"data {signed(shift['data_delay'])}, capture clock {signed(-shift['capture_clock'])}, "
             f"pessimism {signed(-shift['crpr'])}, uncertainty {signed(-shift['uncertainty'])}, "
             f"library hold {signed(-shift['library_hold'])}, sum {signed(shift['slack'])} ps")
        emit("  pins (slew ps / delay ps / load fF in each session)")
        order = merged([found["order"] for found in terms])
        for key in order:
            section, pin = key
            cells = []
            for found in terms:
                point = found["points"].get(key)
                if point is None:
                    cells.append("-")
                    continue
                load = f"{point['cap']:.2f}" if point["cap"] is not None else "-"
                cells.append(f"{point['slew']:.2f}/{point['delay']:.2f}/{load}")
                edge = point["edge"]
            emit(f"    {section[0]} {edge} {pin}".ljust(72) + "".join(cell.rjust(22) for cell in cells))
        emit()
        for label, found in zip(labels, terms):
            rows.append({"path": row["name"], "session": label, **{key: f"{found[key]:.4f}" for key in
                         ("launch_clock", "input_delay", "data_delay", "arrival", "capture_clock", "crpr",
                          "uncertainty", "library_hold", "required", "slack")}, "reference": found["reference"]})
    Path(arguments.table).write_text("\n".join(out) + "\n")
    write_tsv(Path(arguments.table).with_suffix(".tsv"), ["path", "session", "launch_clock", "input_delay",
              "data_delay", "arrival", "capture_clock", "crpr", "uncertainty", "library_hold", "required",
              "slack", "reference"], rows)
    print("\n".join(out))


# PARASITICS OF THE WHOLE LAYOUT
def read_spef(path):
    """{net: [total capacitance pF, resistance ohm, coupling pF]} of a SPEF file."""
    names = {}
    nets = {}
    net = None
    section = None
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "*NAME_MAP":
                section = "names"
            elif fields[0] == "*D_NET":
                net = names.get(fields[1], fields[1]).replace("\\", "")
                nets[net] = [float(fields[2]), 0.0, 0.0]
                section = None
            elif fields[0] in ("*CAP", "*RES"):
                section = fields[0]
            elif fields[0] in ("*CONN", "*END", "*PORTS"):
                section = None
            elif section == "names" and fields[0].startswith("*") and len(fields) == 2:
                names[fields[0]] = fields[1]
            elif section == "*CAP" and len(fields) == 4:
                nets[net][2] += float(fields[3])
            elif section == "*RES" and len(fields) == 4:
                nets[net][1] += float(fields[3])
    if not nets:
        fail(f"{path} holds no net")
    return nets


def parasitics(arguments):
    flow = read_spef(arguments.flow)
    signoff = read_spef(arguments.signoff)
    common = sorted(set(flow) & set(signoff))
    if len(common) < 0.99 * max(len(flow), len(signoff)):
        fail(f"the SPEF files share {len(common)} nets of {len(flow)} and {len(signoff)}")
    capacitance = [signoff[net][0] / flow[net][0] for net in common if flow[net][0] > 0]
    resistance = [signoff[net][1] / flow[net][1] for net in common if flow[net][1] > 0]
    lines = [
        f"nets: flow {len(flow)}, sign-off {len(signoff)}, in both {len(common)}",
        f"wire capacitance: flow {sum(flow[net][0] for net in common):.3f} pF, "
        f"sign-off {sum(signoff[net][0] for net in common):.3f} pF",
        f"capacitance sign-off over flow by net: median {statistics.median(capacitance):.3f}, "
        f"quartiles {statistics.quantiles(capacitance, n=4)[0]:.3f} and {statistics.quantiles(capacitance, n=4)[2]:.3f}",
        f"resistance sign-off over flow by net: median {statistics.median(resistance):.3f}",
        f"coupling share of wire capacitance: flow {sum(flow[net][2] for net in common) / sum(flow[net][0] for net in common):.3f}, "
        f"sign-off {sum(signoff[net][2] for net in common) / sum(signoff[net][0] for net in common):.3f}",
    ]
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("worst")
    command.add_argument("--signoff", required=True)
    command.add_argument("--config", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=worst)
    command = commands.add_parser("select")
    command.add_argument("--signoff", required=True)
    command.add_argument("--worst", required=True)
    command.add_argument("--flow", required=True)
    command.add_argument("--count", type=int, default=3)
    command.add_argument("--window", type=float, default=3.0)
    command.add_argument("--shortfalls", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=select)
    command = commands.add_parser("signoff-session")
    command.add_argument("--signoff", required=True)
    command.add_argument("--paths", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=signoff_session)
    command = commands.add_parser("compare")
    command.add_argument("--paths", required=True)
    command.add_argument("--side", action="append", required=True)
    command.add_argument("--table", required=True)
    command.set_defaults(run=compare)
    command = commands.add_parser("parasitics")
    command.add_argument("--flow", required=True)
    command.add_argument("--signoff", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=parasitics)
    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
