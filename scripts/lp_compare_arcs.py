#!/usr/bin/env python3
"""Port timing arcs of a block's timing models against an earlier release's."""
import argparse
import bisect
import re
import sys

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)

CHECKS = {"setup_rising": "setup", "hold_rising": "hold", "setup_falling": "setup falling",
          "hold_falling": "hold falling"}
DELAYS = {"rising_edge": "clock-to-output", "falling_edge": "clock-to-output falling"}
CLOCK_GROUPS = {"min_clock_tree_path": "insertion min", "max_clock_tree_path": "insertion max",
                "min_pulse_width": "pulse width", "minimum_period": "period"}
CONSTRAINT_TABLES = {"rise_constraint": "rise", "fall_constraint": "fall"}
DELAY_TABLES = {"cell_rise": "rise", "cell_fall": "fall"}
TRANSITION_TABLES = {"rise_transition", "fall_transition"}
TIMING_ATTRIBUTES = {"related_pin", "timing_type", "timing_sense", "sdf_cond"}
VARIABLES = {"related_pin_transition": "clock", "input_net_transition": "clock",
             "constrained_pin_transition": "data", "total_output_net_capacitance": "load"}
UNITS = {"clock": ("clock slew", "ps"), "data": ("data slew", "ps"), "load": ("load", "fF")}


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind, self.args = kind, args
        self.attributes, self.complex, self.groups = {}, [], []


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        yield token[1:-1] if token.startswith('"') else token


def parse(path):
    """The file's library group, as a tree of groups with their attributes."""
    try:
        text = open(path).read()
    except OSError as error:
        raise LibertyError(f"{path}: {error.strerror}")
    stream = list(tokens(text))
    position = 0

    def take(expected=None):
        nonlocal position
        token = stream[position]
        if expected and token != expected:
            raise LibertyError(f"{path}: '{expected}' expected at token {position}, found '{token}'")
        position += 1
        return token

    def statement(parent):
        name = take()
        following = take()
        if following == ":":
            parent.attributes[name] = take()
            if position < len(stream) and stream[position] == ";":
                take()
        elif following == "(":
            args = []
            while stream[position] != ")":
                token = take()
                if token != ",":
                    args.append(token)
            take(")")
            if position < len(stream) and stream[position] == "{":
                take("{")
                group = Group(name, args)
                while stream[position] != "}":
                    statement(group)
                take("}")
                parent.groups.append(group)
            else:
                if position < len(stream) and stream[position] == ";":
                    take()
                parent.complex.append((name, args))
        else:
            raise LibertyError(f"{path}: statement {name} followed by '{following}'")

    root = Group("file", [])
    try:
        while position < len(stream):
            statement(root)
    except IndexError:
        raise LibertyError(f"{path}: ends inside a statement")
    libraries = [group for group in root.groups if group.kind == "library"]
    if len(libraries) != 1 or root.attributes or root.complex:
        raise LibertyError(f"{path}: {len(libraries)} library groups and statements outside them")
    return libraries[0]


def numbers(text, where):
    try:
        return [float(value) for value in text.split(",")]
    except ValueError:
        raise LibertyError(f"{where}: unread numbers '{text}'")


class Table:
    def __init__(self, group, templates, where):
        template = group.args[0] if group.args else ""
        attributes = dict(group.complex)
        if "values" not in attributes:
            raise LibertyError(f"{where}: table without values")
        unknown = [name for name in attributes if name not in ("values", "index_1", "index_2")]
        if unknown or group.attributes or group.groups:
            raise LibertyError(f"{where}: unread table attribute {' '.join(unknown + list(group.attributes))}")
        rows = [numbers(row, where) for row in attributes["values"]]
        if template == "scalar":
            variables, self.indices = [], []
        elif template in templates:
            variables, indices = templates[template]
            self.indices = [numbers(attributes[f"index_{n + 1}"][0], where) if f"index_{n + 1}" in attributes
                            else indices[n] for n in range(len(variables))]
        else:
            raise LibertyError(f"{where}: unknown template '{template}'")
        for variable in variables:
            if variable not in VARIABLES:
                raise LibertyError(f"{where}: unknown table variable {variable}")
        self.roles = [VARIABLES[variable] for variable in variables]
        shape = [len(index) for index in self.indices]
        found = [len(row) for row in rows]
        wanted = [shape[1]] * shape[0] if len(shape) == 2 else shape or [1]
        if found != wanted:
            raise LibertyError(f"{where}: values in rows of {found}, the index gives {shape or 'a scalar'}")
        self.values = rows

    def at(self, point):
        """Linear inter- and extrapolation at {role: value}."""
        coordinates = [point[role] for role in self.roles]
        if not coordinates:
            return self.values[0][0]
        if len(coordinates) == 1:
            return interpolate(self.indices[0], self.values[0], coordinates[0])
        column = [interpolate(self.indices[1], row, coordinates[1]) for row in self.values]
        return interpolate(self.indices[0], column, coordinates[0])

    def grid(self):
        return dict(zip(self.roles, self.indices))


def interpolate(points, values, x):
    if len(points) == 1:
        return values[0]
    high = min(max(bisect.bisect_right(points, x), 1), len(points) - 1)
    low = high - 1
    share = (x - points[low]) / (points[high] - points[low])
    return values[low] + share * (values[high] - values[low])


def templates_of(library, where):
    templates = {}
    for group in library.groups:
        if group.kind == "lu_table_template":
            attributes = dict(group.complex)
            variables = [group.attributes[f"variable_{n}"] for n in (1, 2, 3) if f"variable_{n}" in group.attributes]
            if any(f"index_{n + 1}" not in attributes for n in range(len(variables))):
                raise LibertyError(f"{where}: template {group.args[0]} lacks an index")
            templates[group.args[0]] = (variables, [numbers(attributes[f"index_{n + 1}"][0], where)
                                                    for n in range(len(variables))])
    return templates


def pins_of(cell):
    for group in cell.groups:
        if group.kind == "pin":
            yield group
        elif group.kind == "bus":
            yield from (pin for pin in group.groups if pin.kind == "pin")


def read_model(path, cell_name):
    """{pin: direction} and {(pin, arc, related pin, edge): Table} of one model."""
    library = parse(path)
    templates = templates_of(library, path)
    cells = [group for group in library.groups if group.kind == "cell" and group.args == [cell_name]]
    if len(cells) != 1:
        raise LibertyError(f"{path}: {len(cells)} cells {cell_name}")
    pins, arcs = {}, {}
    for pin in pins_of(cells[0]):
        name = pin.args[0]
        where = f"{path} pin {name}"
        if name in pins:
            raise LibertyError(f"{where}: given twice")
        pins[name] = pin.attributes.get("direction", "?")
        for timing in pin.groups:
            if timing.kind != "timing":
                raise LibertyError(f"{where}: unknown group {timing.kind}")
            unknown = set(timing.attributes) - TIMING_ATTRIBUTES
            if unknown or timing.complex:
                raise LibertyError(f"{where}: unread timing attribute {' '.join(sorted(unknown))}")
            kind = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin", name)
            if kind in CHECKS:
                arc, tables = CHECKS[kind], CONSTRAINT_TABLES
            elif kind in DELAYS:
                # The model gives the early end of an arc in the group with an sdf_cond.
                arc = DELAYS[kind] + (" min" if "sdf_cond" in timing.attributes else " max")
                tables = DELAY_TABLES
            elif kind in CLOCK_GROUPS:
                arc = CLOCK_GROUPS[kind]
                tables = DELAY_TABLES if kind.endswith("clock_tree_path") else CONSTRAINT_TABLES
            else:
                raise LibertyError(f"{where}: unread arc of type {kind} from {related}")
            read = 0
            for table in timing.groups:
                # Output transitions are read, not compared.
                if table.kind in TRANSITION_TABLES and arc.startswith("clock-to-output"):
                    continue
                if table.kind not in tables:
                    raise LibertyError(f"{where}: unread table {table.kind} in a {kind} arc")
                key = (name, arc, related, tables[table.kind])
                if key in arcs:
                    raise LibertyError(f"{where}: arc {arc} {tables[table.kind]} from {related} given twice")
                arcs[key] = Table(table, templates, f"{where} {kind} {table.kind}")
                read += 1
            if not read:
                raise LibertyError(f"{where}: a {kind} arc without tables")
    if not pins:
        raise LibertyError(f"{path}: cell {cell_name} has no pins")
    return pins, arcs


def common_points(old, new):
    """The index points of both tables that lie in the range both cover, or None for other variables."""
    old_grid, new_grid = old.grid(), new.grid()
    if set(old_grid) != set(new_grid):
        return None
    points = [{}]
    for role in old_grid:
        low = max(old_grid[role][0], new_grid[role][0])
        high = min(old_grid[role][-1], new_grid[role][-1])
        values = sorted({value for value in old_grid[role] + new_grid[role] if low <= value <= high})
        points = [dict(point, **{role: value}) for point in points for value in values]
    return points


def describe(point):
    return ", ".join(f"{UNITS[role][0]} {value:g} {UNITS[role][1]}" for role, value in sorted(point.items())) or "scalar"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--pair", nargs=4, action="append", required=True, metavar=("MODE", "CORNER", "OLD", "NEW"))
    parser.add_argument("--cell", default="mtr")
    parser.add_argument("--clock-slew", type=float, default=20.0, help="ps at the clock pin, reference point")
    parser.add_argument("--data-slew", type=float, default=20.0, help="ps at a data input, reference point")
    parser.add_argument("--load", type=float, default=5.0, help="fF on an output, reference point")
    parser.add_argument("--limit", type=float, default=1.0, help="ps an arc may move before it is listed")
    parser.add_argument("--table", required=True, help="the table of every arc, tab separated")
    args = parser.parse_args()
    reference = {"clock": args.clock_slew, "data": args.data_slew, "load": args.load}

    failures, moved, only, insertions, summaries, rows = [], [], [], [], [], []
    for mode, corner, old_path, new_path in args.pair:
        try:
            old_pins, old_arcs = read_model(old_path, args.cell)
            new_pins, new_arcs = read_model(new_path, args.cell)
        except LibertyError as error:
            failures.append(str(error))
            continue
        for name in sorted(set(old_pins) ^ set(new_pins)):
            failures.append(f"{mode} {corner}: pin {name} only in {old_path if name in old_pins else new_path}")
        for name in sorted(set(old_pins) & set(new_pins)):
            if old_pins[name] != new_pins[name]:
                failures.append(f"{mode} {corner}: pin {name} is {old_pins[name]} in {old_path}, "
                                f"{new_pins[name]} in {new_path}")

        # An arc in one model alone, such as an output launched by another clock, is listed and not failed.
        alone = 0
        for key in sorted(set(old_arcs) ^ set(new_arcs)):
            pin, arc, related, edge = key
            if pin not in old_pins or pin not in new_pins:
                continue
            value = f"{(old_arcs.get(key) or new_arcs.get(key)).at(reference):.2f}"
            alone += 1
            rows.append([mode, corner, pin, new_pins[pin], arc, related, edge, value if key in old_arcs else "-",
                         "-" if key in old_arcs else value] + ["-"] * 5)
            only.append(f"only {mode} {corner} {pin} {arc} {edge} from {related}: in the "
                        f"{'earlier' if key in old_arcs else 'new'} model alone, {value} ps")

        count, anywhere, largest = 0, 0, None
        kinds = {}
        for key in sorted(set(old_arcs) & set(new_arcs)):
            pin, arc, related, edge = key
            old, new = old_arcs[key], new_arcs[key]
            points = common_points(old, new)
            if not points:
                failures.append(f"{mode} {corner}: arc {' '.join(key)} has tables of other variables in the two models")
                continue
            # An arc has moved when it changes at the reference point by more than the limit. The
            # table also gives its largest change over the index points that both tables cover.
            before, after = old.at(reference), new.at(reference)
            worst = max(points, key=lambda point: abs(new.at(point) - old.at(point)))
            count += 1
            anywhere += abs(new.at(worst) - old.at(worst)) > args.limit
            rows.append([mode, corner, pin, new_pins[pin], arc, related, edge, f"{before:.2f}", f"{after:.2f}",
                         f"{after - before:+.2f}", f"{old.at(worst):.2f}", f"{new.at(worst):.2f}",
                         f"{new.at(worst) - old.at(worst):+.2f}", describe(worst)])
            if largest is None or abs(after - before) > abs(largest[0]):
                largest = (after - before, key)
            kind = kinds.setdefault(arc, [0, 0, None, None])
            kind[0] += 1
            if abs(after - before) > args.limit:
                kind[1] += 1
                kind[2] = min(after - before, kind[2] if kind[2] is not None else after - before)
                kind[3] = max(after - before, kind[3] if kind[3] is not None else after - before)
                moved.append(f"moved {mode} {corner} {pin} {arc} {edge} from {related}: old {before:.2f}, "
                             f"new {after:.2f}, delta {after - before:+.2f} ps")
            if arc.startswith("insertion"):
                point = {role: reference[role] for role in new.roles}
                insertions.append(f"insertion {mode} {corner} {pin} {arc.split()[1]} {edge}: old {before:.2f}, "
                                  f"new {after:.2f}, delta {after - before:+.2f} ps at {describe(point)}")
        if count == 0:
            failures.append(f"{mode} {corner}: no arc compared")
        for arc, (total, changed, low, high) in sorted(kinds.items()):
            summaries.append(f"{mode} {corner} {arc}: {changed} of {total} moved by more than {args.limit:g} ps"
                             + (f", from {low:+.2f} to {high:+.2f} ps" if changed else ""))
        moved_here = sum(line.startswith(f"moved {mode} {corner} ") for line in moved)
        summaries.append(f"{mode} {corner}: {count} arcs compared, {moved_here} moved by more than {args.limit:g} ps "
                         f"at the reference point ({anywhere} somewhere in their tables), {alone} in one model alone"
                         + (f", largest {largest[0]:+.2f} ps at {' '.join(largest[1])}" if largest else ""))

    with open(args.table, "w") as handle:
        handle.write("\t".join(["mode", "corner", "pin", "direction", "arc", "related_pin", "edge", "old_ps", "new_ps",
                                "delta_ps", "old_at_largest_ps", "new_at_largest_ps", "largest_delta_ps",
                                "largest_at"]) + "\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    print(f"reference point: {describe(reference)}; every arc in {args.table}")
    for line in moved + only + insertions + summaries:
        print(line)
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"FAIL {len(failures)} models, pins or arcs unread, or pins in one model only")
        return 1
    print(f"PASS every pin and arc read in {len(args.pair)} pairs of models, "
          f"{len(moved)} arcs moved by more than {args.limit:g} ps, {len(only)} in one model alone")
    return 0


if __name__ == "__main__":
    sys.exit(main())
