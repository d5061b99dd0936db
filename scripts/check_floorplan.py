#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

# TARGETS
# The floorplan rule and ratio come from the settings (utilization_rule,
# aspect_rule). Release 1.0's settings predate those names and were sized by
# the same rule, so it stands in where they are missing.
UTILIZATION_RULE = 0.52
UTILIZATION_TOLERANCE = 0.005   # absolute, of cells and macros at synthesis over the core
ASPECT_RULE = 1.5
ASPECT_TOLERANCE = 0.01         # relative, core width over height
PIN_LAYERS = {"M5", "M7"}
SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
SCAN_CHAINS = 8
STATE_ORIENT = "FN"             # MY
CONFIG_ORIENT = "N"             # R0
SUPPLY_NETS = {"VDD", "VSS"}


class Checks:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, label, detail=""):
        status = "ok  " if condition else "FAIL"
        print(f"{status} {label}" + (f": {detail}" if detail else ""))
        if not condition:
            self.failures += 1
        return condition


# SETTINGS
def tcl_words(text):
    words, depth, current = [], 0, ""
    for char in text:
        if char == "{":
            if depth > 0:
                current += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth > 0:
                current += char
        elif char.isspace() and depth == 0:
            if current:
                words.append(current)
            current = ""
        else:
            current += char
    if current:
        words.append(current)
    return words


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            line = line.split(";#")[0].strip()
            match = re.match(r"set\s+(\w+)\s+(.*)$", line)
            if match and not match.group(2).startswith("["):
                value = match.group(2).strip()
                settings[match.group(1)] = value[1:-1] if value.startswith("{") and value.endswith("}") else value
    return settings


# LEF
def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": None, "pins": {}, "class": ""}
                elif name and words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = words[1]
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


# NETLIST
def synthesized_masters(path):
    keywords = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}
    counts = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
            if match and match.group(1) not in keywords:
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


# DEF
def def_statements(path):
    section = None
    with open(path) as handle:
        text = handle.read()
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "END" and len(words) > 1:
            section = None
            words = words[2:]
            if not words:
                continue
        if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            section = words[0]
            continue
        yield section, words


def read_def(path):
    layout = {"components": {}, "pins": {}, "nets": {}, "rows": [], "wire_layers": set(),
              "supply_layers": set(), "site_width": 0}
    for section, words in def_statements(path):
        if section is None:
            if words[0] == "UNITS":
                layout["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                layout["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "TRACKS" and words[1] == "X" and words[-1] == "M5":
                layout["m5_tracks"] = (int(words[2]), int(words[6]))
            elif words[0] == "ROW":
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                layout["rows"].append((x, y, x + count * step, y))
                layout["site_width"] = step
        elif section == "COMPONENTS" and words[0] == "-":
            component = {"master": words[2], "location": None, "orient": None}
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    component["location"] = (int(words[index + 2]), int(words[index + 3]))
                    component["orient"] = words[index + 5]
            layout["components"][words[1]] = component
        elif section == "PINS" and words[0] == "-":
            pin = {"net": words[words.index("NET") + 1] if "NET" in words else None,
                   "layers": [], "rects": [], "location": None}
            for index, word in enumerate(words):
                if word == "LAYER":
                    pin["layers"].append(words[index + 1])
                    pin["rects"].append(tuple(int(words[index + offset]) for offset in (3, 4, 7, 8)))
                elif word in ("PLACED", "FIXED"):
                    pin["location"] = (int(words[index + 2]), int(words[index + 3]))
                    pin["orient"] = words[index + 5]
            layout["pins"][words[1]] = pin
        elif section == "NETS" and words[0] == "-":
            connections = []
            index = 2
            while index < len(words) and words[index] == "(":
                connections.append((words[index + 1], words[index + 2]))
                index += 4
            layout["nets"][words[1]] = connections
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED") and index + 1 < len(words):
                    layout["wire_layers"].add(words[index + 1])
        elif section == "SPECIALNETS" and words[0] == "-":
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED") and index + 1 < len(words):
                    layout["supply_layers"].add(words[index + 1])
    return layout


def plain(name):
    return name.replace("\\", "")


# CHECKS
def check_settings(settings, checks):
    die_box = settings.get("die_box", "").split()
    checks.expect(len(die_box) == 4 and die_box[:2] == ["0", "0"], "settings: die box from the origin",
                  settings.get("die_box", "missing"))
    checks.expect(len(settings.get("core_box", "").split()) == 4, "settings: core box",
                  settings.get("core_box", "missing"))
    checks.expect(set(settings.get("pin_layers", "").split()) <= PIN_LAYERS and settings.get("pin_layers"),
                  "settings: pin layers", settings.get("pin_layers", "missing"))
    checks.expect(settings.get("signal_layers") == f"{SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[-1]}",
                  "settings: signal layers", settings.get("signal_layers", "missing"))
    low, _, high = settings.get("clock_layers", "-").partition("-")
    checks.expect(low in SIGNAL_LAYERS and high in SIGNAL_LAYERS, "settings: clock layers",
                  settings.get("clock_layers", "missing"))
    halo = [float(value) for value in settings.get("macro_halo", "0 0").split()]
    checks.expect(len(halo) == 2 and min(halo) > 0, "settings: macro halo", settings.get("macro_halo", "missing"))
    checks.expect(settings.get("scan_chains") == str(SCAN_CHAINS), "settings: scan chains",
                  settings.get("scan_chains", "missing"))
    checks.expect(settings.get("state_orient") == "MY" and settings.get("config_orient") == "R0",
                  "settings: macro orientations",
                  f"{settings.get('state_orient')} {settings.get('config_orient')}")


def check_floorplan(layout, masters, synthesized, settings, checks):
    units = layout["units"]
    rows = layout["rows"]
    row_height = None
    for master in masters.values():
        if master["class"] == "CORE" and master["size"]:
            row_height = master["size"][1]
            break
    row_height = round(row_height * units)
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[3] for row in rows) + row_height, row_height)
    die_box = tuple(round(float(value) * units) for value in settings.get("die_box", "0 0 0 0").split())
    die = layout["die"]
    checks.expect(die == die_box, "die outline",
                  f"{(die[2] - die[0]) / units:.3f} x {(die[3] - die[1]) / units:.3f} um at "
                  f"{die[0] / units:.3f} {die[1] / units:.3f}")
    core_box = tuple(round(float(value) * units) for value in settings.get("core_box", "0 0 0 0").split())
    checks.expect(core[:4] == core_box, "core box of the rows",
                  " ".join(f"{value / units:.3f}" for value in core[:4]))

    # The tracks start at the die origin, so die and core corners on the site
    # grid keep every row and track where the platform expects it.
    site_width = layout["site_width"]
    off_grid = [f"{value / units:.3f}" for value in (die[0], die[2], core[0], core[2]) if value % site_width] + \
        [f"{value / units:.3f}" for value in (die[1], die[3], core[1], core[3]) if value % row_height]
    checks.expect(site_width > 0 and not off_grid, "die and core on the site grid",
                  f"site {site_width / units:.3f} x {row_height / units:.3f} um"
                  + (f", off the grid: {' '.join(off_grid)}" if off_grid else ""))
    core_width = (core[2] - core[0]) / units
    core_height = (core[3] - core[1]) / units

    unknown = sorted(name for name in synthesized if name not in masters)
    checks.expect(not unknown, "synthesized cells have LEF sizes", ", ".join(unknown[:5]))
    area = sum(count * masters[name]["size"][0] * masters[name]["size"][1]
               for name, count in synthesized.items() if name in masters)
    utilization = area / (core_width * core_height)
    detail = f"{100 * utilization:.2f}% of a {core_width:.3f} x {core_height:.3f} um core"
    ceiling = settings.get("utilization_ceiling")
    if ceiling is None:
        # The rule that sized the outline.
        rule = float(settings.get("utilization_rule", UTILIZATION_RULE))
        checks.expect(abs(utilization - rule) <= UTILIZATION_TOLERANCE,
                      f"utilization at synthesis at the rule of {100 * rule:.1f}%", detail)
    else:
        # A later level in the frozen outline states its own ceiling in its settings.
        checks.expect(utilization <= float(ceiling), f"utilization at synthesis within the ceiling of "
                      f"{100 * float(ceiling):.1f}%", detail)
    aspect = core_width / core_height
    ratio = float(settings.get("aspect_rule", ASPECT_RULE))
    checks.expect(abs(aspect / ratio - 1) <= ASPECT_TOLERANCE and core_width > core_height,
                  f"aspect {ratio:g}:1, long side south", f"{aspect:.4f}")
    return core


def check_macros(layout, masters, settings, core, checks):
    units = layout["units"]
    row_height = core[4]
    macro_master = settings["macro_master"]
    width, height = (round(value * units) for value in masters[macro_master]["size"])
    lanes = {}
    for name, component in layout["components"].items():
        if component["master"] != macro_master:
            continue
        lane = re.search(settings["lane_regexp"], name)
        role = "state" if re.search(settings["state_regexp"], name) else \
            "config" if re.search(settings["config_regexp"], name) else None
        if not checks.expect(lane is not None and role is not None, f"macro {plain(name)} has a lane and role"):
            continue
        lanes.setdefault(int(lane.group(1)), {})[role] = (name, component)
    checks.expect(sorted(lanes) == list(range(len(lanes))) and len(lanes) > 0 and
                  all(len(roles) == 2 for roles in lanes.values()),
                  "two macros in every lane", f"{len(lanes)} lanes")

    halo_x = round(float(settings["macro_halo"].split()[0]) * units)
    halo_y = round(float(settings["macro_halo"].split()[1]) * units)
    pin_clearance = round(float(settings["macro_pin_clearance"]) * units)
    tracks = layout.get("m5_tracks")
    checks.expect(tracks is not None, "M5 track grid in the layout")
    columns = []
    previous_right = None
    for lane in sorted(lanes):
        roles = lanes[lane]
        if len(roles) != 2:
            continue
        for role, orient in (("state", STATE_ORIENT), ("config", CONFIG_ORIENT)):
            name, component = roles[role]
            x, y = component["location"]
            checks.expect(component["orient"] == orient, f"lane {lane} {role} macro orientation",
                          f"{component['orient']}, wanted {orient}")
            checks.expect(y + height == core[3], f"lane {lane} {role} macro flush with the core top",
                          f"top at {(y + height) / units:.3f}, core top {core[3] / units:.3f}")
            keep_out = (x - (halo_x if role == "config" else 0), y - halo_y,
                        x + width + (halo_x if role == "state" else 0), y + height)
            crossing = [row for row in layout["rows"] if row[0] < keep_out[2] and row[2] > keep_out[0]
                        and row[1] < keep_out[3] and row[1] + row_height > keep_out[1]]
            checks.expect(not crossing, f"lane {lane} {role} macro halo free of rows",
                          f"{len(crossing)} rows inside")
            if tracks:
                pin_edge = x + (width if component["orient"] == "FN" else 0)
                offset = (pin_edge - tracks[0]) % tracks[1]
                clearance = min(offset, tracks[1] - offset)
                checks.expect(clearance >= pin_clearance, f"lane {lane} {role} macro pin edge clear of M5 tracks",
                              f"{clearance / units:.3f} um")
        state_x = roles["state"][1]["location"][0]
        config_x = roles["config"][1]["location"][0]
        checks.expect(state_x < config_x, f"lane {lane} state macro west of its configuration macro")
        if previous_right is not None:
            checks.expect(state_x == previous_right, f"lane {lane} back to back with lane {lane - 1}",
                          f"gap {(state_x - previous_right) / units:.3f} um")
        else:
            checks.expect(state_x == core[0], "lane 0 at the west edge of the core")
        previous_right = config_x + width
        columns.append((state_x, config_x + width))
    return columns


def expected_pin_order(pins, settings, lane_count):
    buses = {}
    order = []
    for name in pins:
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, 0)
        if base not in buses:
            order.append(base)
        buses.setdefault(base, []).append((bit, name))
    for base in buses:
        buses[base] = [name for _, name in sorted(buses[base])]

    lane_pins = {lane: [] for lane in range(lane_count)}
    for base in settings["pin_lane_order"].split():
        bits = buses.pop(base, [])
        width = len(bits) // lane_count
        for lane in range(lane_count):
            lane_pins[lane] += bits[lane * width:(lane + 1) * width]
    shared = []
    for pattern in settings["pin_shared_order"].split():
        regex = re.compile(pattern.replace("*", ".*") + "$")
        for base in [base for base in order if base in buses and regex.match(base)]:
            shared += buses.pop(base)
    west = int(settings["pin_lanes_west"])
    groups = [lane_pins[lane] for lane in range(min(west, lane_count))] + [shared] + \
             [lane_pins[lane] for lane in range(west, lane_count)]
    return [name for group in groups for name in group], lane_pins, sorted(buses)


def check_pins(layout, settings, columns, checks):
    die = layout["die"]
    pins = {name: pin for name, pin in layout["pins"].items() if pin["net"] not in SUPPLY_NETS}
    wrong_layer, off_south = [], []
    positions = {}
    for name, pin in pins.items():
        if not pin["location"] or not pin["rects"]:
            off_south.append(name)
            continue
        if any(layer not in PIN_LAYERS or layer not in settings["pin_layers"].split() for layer in pin["layers"]):
            wrong_layer.append(name)
        x, y = pin["location"]
        low_y = y + min(min(rect[1], rect[3]) for rect in pin["rects"])
        if low_y != die[1] or pin.get("orient") not in ("N", "S", "FN", "FS"):
            off_south.append(name)
        positions[name] = x
    checks.expect(not off_south, "every pin on the south edge", ", ".join(off_south[:5]))
    checks.expect(not wrong_layer, "every pin on M5 or M7", ", ".join(wrong_layer[:5]))

    if not checks.expect(bool(columns), "lane columns known from the macros"):
        return
    order, lane_pins, unplaced = expected_pin_order(list(pins), settings, len(columns))
    checks.expect(not unplaced, "every port in the pin order", ", ".join(unplaced[:5]))
    placed = sorted((name for name in pins if name in positions), key=lambda name: positions[name])
    mismatch = next((index for index, (have, want) in enumerate(zip(placed, order)) if have != want), None)
    checks.expect(mismatch is None and len(placed) == len(order), "pins in lane-major order west to east",
                  "" if mismatch is None else f"position {mismatch}: {placed[mismatch]} where {order[mismatch]} belongs")
    outside = [name for lane, names in lane_pins.items() for name in names
               if name in positions and not columns[lane][0] <= positions[name] <= columns[lane][1]]
    checks.expect(not outside, "lane pins under their own lane column", ", ".join(outside[:5]))


def check_layers(layout, checks):
    checks.expect(layout["wire_layers"] <= set(SIGNAL_LAYERS), "signal wires on M2 to M7",
                  ", ".join(sorted(layout["wire_layers"] - set(SIGNAL_LAYERS))) or
                  ("no signal wires yet" if not layout["wire_layers"] else ""))
    allowed = {"M1"} | set(SIGNAL_LAYERS)
    checks.expect(layout["supply_layers"] <= allowed and bool(layout["supply_layers"]),
                  "supply wires on M1 to M7", ", ".join(sorted(layout["supply_layers"] - allowed)))


def check_scan(layout, masters, settings, checks):
    components = layout["components"]
    scan_cell = re.compile(settings["scan_cells"])
    lockup_master = settings["lockup_cell"]
    loads, drivers = {}, {}
    for net, connections in layout["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                continue
            direction = masters[components[instance]["master"]]["pins"].get(pin, "INPUT")
            (drivers if direction == "OUTPUT" else loads).setdefault(net, []).append((instance, pin))
    net_of = {}
    for net, connections in layout["nets"].items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net
    port_net = {pin: net for net, connections in layout["nets"].items()
                for instance, pin in connections if instance == "PIN"}

    def clock_port(instance):
        net = net_of.get((instance, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            ports = [pin for pin, port in port_net.items() if port == net]
            if ports:
                return ports[0]
            driver = drivers.get(net, [None])[0]
            if driver is None:
                return None
            net = net_of.get((driver[0], "CLK")) or net_of.get((driver[0], "A"))
        return None

    flops = {name for name, component in components.items() if scan_cell.search(component["master"])}
    seen = set()
    lengths = []
    for chain in range(SCAN_CHAINS):
        net = port_net.get(f"scan_in[{chain}]")
        length, previous_clock, latch_pending, problem = 0, None, False, "no path to scan_out"
        for _ in range(len(flops) + 16):
            if net is None:
                problem = "broken"
                break
            steps, reaches_port, frontier, visited = [], False, [net], set()
            while frontier:
                current = frontier.pop()
                if current in visited:
                    continue
                visited.add(current)
                reaches_port |= port_net.get(f"scan_out[{chain}]") == current
                for instance, pin in loads.get(current, []):
                    master = components[instance]["master"]
                    if (pin == "SI" and instance in flops) or (pin == "D" and master == lockup_master):
                        steps.append((instance, pin))
                    elif master.startswith(("BUF", "INV")):
                        frontier.append(net_of.get((instance, "Y")))
            if reaches_port and not steps:
                problem = None
                break
            if len(steps) != 1:
                problem = f"{len(steps)} scan loads behind net {plain(net)}"
                break
            instance, pin = steps[0]
            if pin == "SI":
                clock = clock_port(instance)
                if previous_clock is not None and clock != previous_clock and not latch_pending:
                    problem = f"clock changes at {plain(instance)} without a lockup latch"
                    break
                if instance in seen:
                    problem = f"{plain(instance)} in two chains"
                    break
                seen.add(instance)
                length += 1
                previous_clock, latch_pending = clock, False
                net = net_of.get((instance, "QN"))
            else:
                if clock_port(instance) != previous_clock:
                    problem = f"lockup latch {plain(instance)} not on the clock of the flop before it"
                    break
                latch_pending = True
                net = net_of.get((instance, "Q"))
        checks.expect(problem is None and length > 0, f"chain {chain} from scan_in to scan_out",
                      problem or f"{length} flops")
        lengths.append(length)
    checks.expect(seen == flops, "every scan flop in a chain", f"{len(seen)} of {len(flops)}")
    checks.expect(max(lengths) - min(lengths) <= 1, "chains balanced within one flop",
                  f"{min(lengths)} to {max(lengths)}")


def main():
    parser = argparse.ArgumentParser(description="Holds a placed layout and the flow settings to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", default="build/layout/6_place_repair.def")
    parser.add_argument("--netlist", default="build/synth/mtr.v")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--platform", default="build/platform/asap7_m7")
    arguments = parser.parse_args()

    checks = Checks()
    settings = read_settings(arguments.settings)
    lefs = sorted(glob.glob(os.path.join(arguments.platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs.append(os.path.join(arguments.platform, "lef", settings.get("macro_master", "") + ".lef"))
    for path in [arguments.def_file, arguments.netlist] + lefs:
        if not os.path.isfile(path):
            print(f"FAIL missing input {path}")
            return 1
    masters = read_lef(lefs)
    layout = read_def(arguments.def_file)
    synthesized = synthesized_masters(arguments.netlist)

    check_settings(settings, checks)
    core = check_floorplan(layout, masters, synthesized, settings, checks)
    columns = check_macros(layout, masters, settings, core, checks)
    check_pins(layout, settings, columns, checks)
    check_layers(layout, checks)
    check_scan(layout, masters, settings, checks)

    print(f"{'FAIL' if checks.failures else 'PASS'}: {checks.failures} of the floorplan and scan checks failed")
    return 1 if checks.failures else 0


if __name__ == "__main__":
    sys.exit(main())
