#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

# DEF orientation: (x, y) of a port shape to its offset from the pin's location.
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (-y, -x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
}


def read_def(path):
    """Die box and {pin: {"direction", "use", "shapes": {(layer, x1, y1, x2, y2)}}} in database units."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = tuple(int(value) for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"FAIL {path} has no PINS section")
    pins = {}
    for entry in re.split(r"\n\s*- ", "\n" + section.group(2))[1:]:
        entry = entry.split(";")[0]
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        shapes = set()
        for port in re.split(r"\+ PORT", entry)[1:] or [entry]:
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place:
                raise SystemExit(f"FAIL DEF pin {name} has a port without a location")
            origin_x, origin_y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
            turn = ORIENTATIONS[orientation]
            for layer, x1, y1, x2, y2 in re.findall(
                    r"\+ LAYER (\w+)(?: MASK \d+)?(?: SPACING \d+| DESIGNRULEWIDTH \d+)? "
                    r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                corners = [turn(int(x1), int(y1)), turn(int(x2), int(y2))]
                xs = sorted(origin_x + x for x, _ in corners)
                ys = sorted(origin_y + y for _, y in corners)
                shapes.add((layer, xs[0], ys[0], xs[1], ys[1]))
        pins[name] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes,
        }
    if len(pins) != int(section.group(1)):
        raise SystemExit(f"FAIL {path} declares {section.group(1)} pins and lists {len(pins)}")
    return units, die, pins


def read_lef(path, macro, units):
    """Size and pins of one macro, and its obstructions by layer, in database units."""
    text = open(path).read()
    block = re.search(rf"^MACRO {re.escape(macro)}\s*$(.*?)^END {re.escape(macro)}\s*$", text, re.S | re.M)
    if not block:
        raise SystemExit(f"FAIL {path} has no macro {macro}")
    body = block.group(1)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body)
    width, height = (round(float(value) * units) for value in size.groups())
    pins = {}
    for name, pin in re.findall(r"^  PIN (\S+)\s*$(.*?)^  END \1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION (\w+)", pin)
        use = re.search(r"USE (\w+)", pin)
        pins[name] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes_of(pin, units),
        }
    obstructions = defaultdict(set)
    for part in re.findall(r"^  OBS\s*$(.*?)^  END\s*$", body, re.S | re.M):
        for layer, x1, y1, x2, y2 in shapes_of(part, units):
            obstructions[layer].add((x1, y1, x2, y2))
    return (width, height), pins, obstructions


def shapes_of(text, units):
    shapes = set()
    layer = None
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            numbers = [word for word in words[1:] if word not in (";", "MASK")]
            if words[1] == "MASK":
                numbers = numbers[1:]
            x1, y1, x2, y2 = (round(float(value) * units) for value in numbers[:4])
            shapes.add((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    return shapes


def routing_layers(path):
    text = open(path).read()
    return [name for name, body in re.findall(r"^LAYER (\S+)\s*$(.*?)^END \1", text, re.S | re.M)
            if re.search(r"TYPE ROUTING", body)]


def sides(shapes, die):
    found = set()
    for _, x1, y1, x2, y2 in shapes:
        if y1 == die[1]:
            found.add("S")
        if y2 == die[3]:
            found.add("N")
        if x1 == die[0]:
            found.add("W")
        if x2 == die[2]:
            found.add("E")
    return "".join(sorted(found)) or "inside"


def describe(shapes, units):
    return ", ".join(f"{layer} ({x1 / units:g} {y1 / units:g} {x2 / units:g} {y2 / units:g})"
                     for layer, x1, y1, x2, y2 in sorted(shapes))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout")
    parser.add_argument("--lef", required=True, help="abstract of the block")
    parser.add_argument("--tech-lef", required=True, help="technology LEF, for the routing layers")
    parser.add_argument("--macro", default="mtr")
    parser.add_argument("--top-layer", default="M7", help="highest layer the abstract must block")
    arguments = parser.parse_args()

    units, die, def_pins = read_def(arguments.def_file)
    size, lef_pins, obstructions = read_lef(arguments.lef, arguments.macro, units)
    failures = []

    if die[:2] != (0, 0) or size != (die[2], die[3]):
        failures.append(f"LEF size {size[0] / units:g} x {size[1] / units:g} differs from the DEF's die "
                        f"{(die[2] - die[0]) / units:g} x {(die[3] - die[1]) / units:g}")
    for name in sorted(set(def_pins) - set(lef_pins)):
        failures.append(f"pin {name} is in the DEF only")
    for name in sorted(set(lef_pins) - set(def_pins)):
        failures.append(f"pin {name} is in the LEF only")
    for name in sorted(set(def_pins) & set(lef_pins)):
        ours, theirs = lef_pins[name], def_pins[name]
        if ours["direction"] != theirs["direction"] or ours["use"] != theirs["use"]:
            failures.append(f"pin {name}: LEF {ours['direction']} {ours['use']}, "
                            f"DEF {theirs['direction']} {theirs['use']}")
        if ours["shapes"] != theirs["shapes"]:
            failures.append(f"pin {name}: LEF {sides(ours['shapes'], die)} {describe(ours['shapes'], units)}; "
                            f"DEF {sides(theirs['shapes'], die)} {describe(theirs['shapes'], units)}")

    # The chip meets every signal pin on the south edge.
    for name, pin in sorted(lef_pins.items()):
        if pin["use"] not in ("POWER", "GROUND") and sides(pin["shapes"], die) != "S":
            failures.append(f"signal pin {name} is not on the south edge alone ({sides(pin['shapes'], die)})")

    layers = routing_layers(arguments.tech_lef)
    if arguments.top_layer not in layers:
        raise SystemExit(f"FAIL {arguments.top_layer} is no routing layer of {arguments.tech_lef}")
    for layer in layers[:layers.index(arguments.top_layer) + 1]:
        if (die[0], die[1], die[2], die[3]) not in obstructions.get(layer, set()):
            failures.append(f"obstruction on {layer} does not cover the die")
    for layer in layers[layers.index(arguments.top_layer) + 1:]:
        if layer in obstructions:
            failures.append(f"obstruction on {layer}, above {arguments.top_layer}")

    signal = {name: pin for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    counts = Counter(layer for pin in signal.values() for layer, *_ in pin["shapes"])
    supplies = {name: len(pin["shapes"]) for name, pin in lef_pins.items() if name not in signal}
    print(f"LEF {size[0] / units:g} x {size[1] / units:g} um, {len(signal)} signal pins "
          f"({', '.join(f'{layer} {count}' for layer, count in sorted(counts.items()))}), "
          f"supplies {', '.join(f'{name} {count} shapes' for name, count in sorted(supplies.items()))}, "
          f"obstructions on {' '.join(sorted(obstructions))}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"the LEF's {len(lef_pins)} pins equal the DEF's in name, direction, side, layer and position")
    return 0


if __name__ == "__main__":
    sys.exit(main())
