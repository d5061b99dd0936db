#!/usr/bin/env python3
"""The DRC windows that hold wiring changed between two routed DEFs of one die.

Each net's wiring in the NETS and SPECIALNETS sections is taken apart into
segments (two points on one layer), vias and patches, in DEF units. What one
DEF has and the other lacks has changed. A window is listed when a changed
segment, via or patch, grown by the reach, touches it.

  changed_windows.py --start DEF --eco DEF --table OUT.tsv [--reach 0.3]
"""
import argparse
import math
import os
import re
import sys

# The window grid repeats the arithmetic of squares() in scripts/drc_windows.py,
# which cannot be imported without KLayout. It is laid on the DEF's die area,
# which the GDS that drc_windows.py reads spans as well (125.064 x 85.320 um
# on the derivative, 13 x 9 windows).
WINDOW_UM = 10.0

# A changed segment is taken as its centre line and a via as its point, grown
# on every side by the reach. The default covers half the widest via array of
# the stack (the 4 x 7 cut array from M6 to M7 reaches 0.272 um), so that no
# window that changed metal reaches is left out.
REACH_UM = 0.3

WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}
MODIFIERS = {"SHAPE", "MASK", "STYLE"}
KINDS = {"segment": "segments", "via": "vias", "patch": "patches", "shape": "patches"}
ATTRIBUTES = {"USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "NONDEFAULTRULE", "PROPERTY",
              "FIXEDBUMP", "FREQUENCY", "VOLTAGE", "SHIELDNET"}


def stop(message):
    print(message)
    sys.exit(1)


def squares(die):
    """(columns, lines, width, height) of the window grid over DIE (left, bottom, right, top in um)."""
    columns = math.ceil((die[2] - die[0]) / WINDOW_UM - 1e-9)
    lines = math.ceil((die[3] - die[1]) / WINDOW_UM - 1e-9)
    return columns, lines, (die[2] - die[0]) / columns, (die[3] - die[1]) / lines


def windows_touched(box, die, grid):
    """The (column, line) of every window whose closed square meets BOX (um)."""
    columns, lines, width, height = grid
    first_column = max(0, math.ceil((box[0] - die[0]) / width - 1 - 1e-9))
    last_column = min(columns - 1, math.floor((box[2] - die[0]) / width + 1e-9))
    first_line = max(0, math.ceil((box[1] - die[1]) / height - 1 - 1e-9))
    last_line = min(lines - 1, math.floor((box[3] - die[1]) / height + 1e-9))
    return [(column, line) for column in range(first_column, last_column + 1)
            for line in range(first_line, last_line + 1)]


def statements(text, section, path):
    """The net statements of one section, as (name, tokens)."""
    block = re.search(rf"^{section} \d+ ;(.*?)^END {section}\b", text, re.M | re.S)
    if block is None:
        return None
    nets = []
    for number, statement in enumerate(re.split(r";\s*(?=-|\Z)", block.group(1).strip())):
        tokens = statement.split()
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 2:
            stop(f"FAIL {path}: {section} statement {number + 1} does not begin with '- name': {statement[:80]}")
        nets.append((tokens[1], tokens[2:]))
    return nets


def wiring(tokens, net, path):
    """The net's wiring as a set of keys: ('segment', layer, rule, (x, y, ext), (x, y, ext)),
    ('via', layer, via, rule, (x, y)), ('patch', layer, (x, y), rect) and ('shape', layer, points)."""
    items = set()
    index = skip_connections(tokens, 0)
    while index < len(tokens):
        keyword = tokens[index + 1] if tokens[index] == "+" and index + 1 < len(tokens) else None
        if keyword in WIRING:
            index += 3 if keyword == "SHIELD" else 2
            while True:
                index = path_items(tokens, index, items, net, path)
                if index < len(tokens) and tokens[index] == "NEW":
                    index += 1
                    continue
                break
        elif keyword in ("RECT", "POLYGON"):
            layer, index = tokens[index + 2], index + 3
            if tokens[index:index + 2] == ["+", "MASK"]:
                index += 3
            points = []
            while index < len(tokens) and tokens[index] == "(":
                close = tokens.index(")", index)
                points.append(tuple(int(value) for value in tokens[index + 1:close]))
                index = close + 1
            if len(points) < 2 or any(len(point) != 2 for point in points):
                stop(f"FAIL {path}: net {net}: {keyword} on {layer} without its points")
            items.add(("shape", layer, tuple(points)))
        elif keyword in ATTRIBUTES:
            index += 2
            while index < len(tokens) and tokens[index] != "+":
                index += 1
        else:
            stop(f"FAIL {path}: net {net}: unparsed '{' '.join(tokens[index:index + 2])}'")
    return items


def skip_connections(tokens, index):
    """The index of the net's first attribute, after its connections."""
    while index < len(tokens) and tokens[index] != "+":
        index = tokens.index(")", index) + 1 if tokens[index] == "(" else index + 1
    return index


def path_items(tokens, index, items, net, path):
    """Reads one path from its layer up to NEW, the next attribute or the end, into ITEMS."""
    layer = tokens[index]
    index += 1
    rule = []
    points = []
    while index < len(tokens) and tokens[index] not in ("NEW", "+") or \
            (index + 1 < len(tokens) and tokens[index] == "+" and tokens[index + 1] in MODIFIERS):
        token = tokens[index]
        if token == "+":
            rule += tokens[index + 1:index + 3]
            index += 3
        elif token in ("MASK", "TAPERRULE"):
            rule += tokens[index:index + 2]
            index += 2
        elif token == "TAPER":
            rule.append(token)
            index += 1
        elif re.fullmatch(r"\d+", token) and not points:
            rule.append(token)
            index += 1
        elif token in ("(", "VIRTUAL"):
            virtual = token == "VIRTUAL"
            start = index + 1 if virtual else index
            close = tokens.index(")", start)
            values = tokens[start + 1:close]
            if len(values) not in (2, 3):
                stop(f"FAIL {path}: net {net}: point ( {' '.join(values)} ) on {layer}")
            last = points[-1][:2] if points else (None, None)
            try:
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
            except ValueError:
                stop(f"FAIL {path}: net {net}: point ( {' '.join(values)} ) on {layer}")
            if x is None or y is None:
                stop(f"FAIL {path}: net {net}: '*' without a point before it on {layer}")
            points.append((x, y, values[2] if len(values) == 3 else None, virtual))
            index = close + 1
        elif token == "RECT":
            if not points or tokens[index + 1] != "(" or tokens[index + 6] != ")":
                stop(f"FAIL {path}: net {net}: RECT on {layer} without a point or four values")
            rect = tuple(int(value) for value in tokens[index + 2:index + 6])
            items.add(("patch", layer, points[-1][:2], rect))
            index += 7
        elif token == "DO":
            rule += tokens[index:index + 7]
            index += 7
        elif re.fullmatch(r"[A-Za-z_][\w.\-\[\]]*", token) and points:
            items.add(("via", layer, token, tuple(rule), points[-1][:2]))
            index += 1
            if index < len(tokens) and tokens[index] == "(":
                stop(f"FAIL {path}: net {net}: the path on {layer} goes on past via {token}, on a layer not read here")
        else:
            stop(f"FAIL {path}: net {net}: unparsed '{token}' on {layer}")
    if not points:
        stop(f"FAIL {path}: net {net}: a path on {layer} without a point")
    for one, two in zip(points, points[1:]):
        if not one[3] and not two[3]:
            ends = sorted([one[:3], two[:3]], key=lambda point: (point[0], point[1], point[2] or ""))
            items.add(("segment", layer, tuple(rule), ends[0], ends[1]))
    return index


def read_def(path):
    if not os.path.isfile(path):
        stop(f"FAIL {path} cannot be read: no such file")
    try:
        text = open(path).read()
    except (OSError, UnicodeDecodeError) as error:
        stop(f"FAIL {path} cannot be read: {error}")
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^\s*DIEAREA ((?:\( -?\d+ -?\d+ \) ?)+);", text, re.M)
    if not units or not die:
        stop(f"FAIL {path} is not a DEF with UNITS and DIEAREA")
    scale = int(units.group(1))
    corners = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", die.group(1))]
    box = (min(x for x, _ in corners) / scale, min(y for _, y in corners) / scale,
           max(x for x, _ in corners) / scale, max(y for _, y in corners) / scale)
    nets = {}
    for section in ("NETS", "SPECIALNETS"):
        found = statements(text, section, path)
        if found is None:
            if section == "NETS":
                stop(f"FAIL {path} has no NETS section (or none that ends)")
            continue
        for name, tokens in found:
            nets[(section, name)] = wiring(tokens, name, path)
    return scale, box, nets


def extent(item, scale, reach):
    """The item's box in um, grown by the reach (a patch or shape is taken as drawn)."""
    if item[0] == "shape":
        xs, ys = [x for x, _ in item[2]], [y for _, y in item[2]]
        return (min(xs) / scale, min(ys) / scale, max(xs) / scale, max(ys) / scale)
    if item[0] == "patch":
        (x, y), (left, bottom, right, top) = item[2], item[3]
        return ((x + left) / scale, (y + bottom) / scale, (x + right) / scale, (y + top) / scale)
    if item[0] == "via":
        x, y = item[4]
        return (x / scale - reach, y / scale - reach, x / scale + reach, y / scale + reach)
    (x1, y1, _), (x2, y2, _) = item[3], item[4]
    return (min(x1, x2) / scale - reach, min(y1, y2) / scale - reach,
            max(x1, x2) / scale + reach, max(y1, y2) / scale + reach)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--start", required=True, help="the routed DEF before the ECO")
    parser.add_argument("--eco", required=True, help="the ECO's routed DEF")
    parser.add_argument("--table", required=True, help="write each window with changed wiring as TSV")
    parser.add_argument("--reach", type=float, default=REACH_UM, help="um around a segment's line or a via's point")
    args = parser.parse_args()

    start_scale, die, start_nets = read_def(args.start)
    eco_scale, eco_die, eco_nets = read_def(args.eco)
    if start_scale != eco_scale or any(abs(one - two) > 1e-9 for one, two in zip(die, eco_die)):
        stop(f"FAIL the DEFs differ in units or die area: {start_scale} {die} and {eco_scale} {eco_die}")
    grid = squares(die)
    print(f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um: {grid[0]} x {grid[1]} windows; "
          f"{len(start_nets)} nets in {args.start}, {len(eco_nets)} in {args.eco}")

    # CHANGES
    windows, rerouted, layers = {}, [], {}
    for key in sorted(set(start_nets) | set(eco_nets)):
        before, after = start_nets.get(key, set()), eco_nets.get(key, set())
        changed = before ^ after
        if not changed:
            continue
        section, net = key
        note = ", new" if key not in start_nets else ", gone" if key not in eco_nets else ""
        rerouted.append(f"{net} ({section}{note}): {len(before - after)} items only in the start, "
                        f"{len(after - before)} only in the ECO")
        for item in changed:
            kind = KINDS[item[0]]
            layer = item[2] if item[0] == "via" else item[1]
            layers[(kind, layer)] = layers.get((kind, layer), 0) + 1
            for window in windows_touched(extent(item, start_scale, args.reach), die, grid):
                entry = windows.setdefault(window, {"segments": 0, "vias": 0, "patches": 0, "nets": set()})
                entry[kind] += 1
                entry["nets"].add(net)

    # REPORT
    print(f"nets rerouted: {len(rerouted)}")
    for line in rerouted:
        print(f"  {line}")
    for kind, label in (("segments", "layers with changed segments"), ("vias", "vias changed"),
                        ("patches", "layers with changed patches")):
        found = [f"{layer} {count}" for (which, layer), count in sorted(layers.items()) if which == kind]
        print(f"{label}: {', '.join(found) or 'none'}")
    columns, lines, width, height = grid
    with open(args.table, "w") as out:
        out.write(f"# Windows with wiring changed from {args.start} to {args.eco}, written by scripts/changed_windows.py.\n"
                  f"# column 0 is at the west and line 0 at the south of a grid of {columns} x {lines} windows; "
                  f"segments and vias grown by {args.reach:g} um.\n")
        out.write("column\tline\tleft_um\tbottom_um\tright_um\ttop_um\tsegments\tvias\tpatches\tnets\n")
        for (column, line), entry in sorted(windows.items()):
            left, bottom = die[0] + column * width, die[1] + line * height
            out.write(f"{column}\t{line}\t{left:.3f}\t{bottom:.3f}\t{left + width:.3f}\t{bottom + height:.3f}\t"
                      f"{entry['segments']}\t{entry['vias']}\t{entry['patches']}\t{' '.join(sorted(entry['nets']))}\n")
    print(f"windows with changed wiring: {len(windows)} of {columns * lines}" +
          (": " + " ".join(f"c{column}l{line}" for column, line in sorted(windows)) if windows else ""))
    for (column, line), entry in sorted(windows.items()):
        print(f"  c{column}l{line}: {entry['segments']} segments, {entry['vias']} vias, {entry['patches']} patches, "
              f"{len(entry['nets'])} nets")


if __name__ == "__main__":
    main()
