#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import math
import os
import re
import sys

# TARGETS
KINDS = ("INV", "BUF", "NAND", "NOR", "AOI", "OAI")   # combinational only
FLAVOUR = "L"                                        # LVT, suffix _ASAP7_75t_L
TIE_CELLS = ("TIELO", "TIEHI")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|LAT)")
COUNT_TOLERANCE = 0.05   # relative, spares against spare_share of the logic cells at synthesis
SPARE_SETTINGS = ("spare_share", "spare_mix", "spare_tie_cell", "spare_tie_fanout", "spare_lane_groups",
                  "spare_shared_groups", "spare_shared_area", "spare_search")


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
                    masters[name]["class"] = " ".join(word for word in words[1:] if word != ";")
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin]["direction"] = words[1]
                elif name and pin and words[0] == "USE":
                    masters[name]["pins"][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


# LOGIC CELLS AT SYNTHESIS
# As sign-off counts them: all cells without buffers, ties and macros.
def logic_cells(counts_path, netlist_path, macro_master):
    if counts_path and os.path.isfile(counts_path):
        with open(counts_path) as handle:
            for line in handle:
                words = line.split()
                if len(words) == 2 and words[0] == "logic_cells":
                    return int(words[1]), counts_path
        return None, counts_path
    keywords = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}
    count = 0
    with open(netlist_path) as handle:
        for line in handle:
            match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
            if match and match.group(1) not in keywords and match.group(1) != macro_master and \
                    not match.group(1).startswith(("BUF", "TIE")):
                count += 1
    return count, netlist_path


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
    layout = {"components": {}, "nets": {}, "rows": [], "units": 1000}
    for section, words in def_statements(path):
        if section is None:
            if words[0] == "UNITS":
                layout["units"] = int(words[3])
            elif words[0] == "ROW":
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                layout["rows"].append({"x0": x, "y": y, "x1": x + count * step, "step": step, "orient": words[5]})
        elif section == "COMPONENTS" and words[0] == "-":
            component = {"master": words[2], "location": None, "orient": None, "status": "UNPLACED"}
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    component["status"] = word
                    component["location"] = (int(words[index + 2]), int(words[index + 3]))
                    component["orient"] = words[index + 5]
            layout["components"][words[1]] = component
        elif section == "NETS" and words[0] == "-":
            connections = []
            index = 2
            while index + 3 < len(words) and words[index] == "(" and words[index + 3] == ")":
                connections.append((words[index + 1], words[index + 2]))
                index += 4
            layout["nets"][words[1]] = connections
    return layout


def plain(name):
    return name.replace("\\", "")


def micron(value, units):
    return f"{value / units:.3f}"


# PLACES
# The lane columns run from each state macro's west edge to its configuration
# macro's east edge; the shared area is centred on the column boundary east of
# the western lanes, on the core's south edge.
def lane_columns(layout, masters, settings, checks):
    macro_master = settings.get("macro_master", "")
    lanes = {}
    for name, component in layout["components"].items():
        if component["master"] != macro_master or component["location"] is None:
            continue
        lane = re.search(settings.get("lane_regexp", "$^"), name)
        role = "state" if re.search(settings.get("state_regexp", "$^"), name) else "config"
        if lane:
            lanes.setdefault(int(lane.group(1)), {})[role] = component
    ok = checks.expect(sorted(lanes) == list(range(len(lanes))) and len(lanes) > 0 and
                       all(len(roles) == 2 for roles in lanes.values()),
                       "lane columns from the macros", f"{len(lanes)} lanes")
    if not ok:
        return [], []
    units = layout["units"]
    width, height = (round(value * units) for value in masters[macro_master]["size"])
    columns = []
    macros = []
    for lane in sorted(lanes):
        state_x = lanes[lane]["state"]["location"][0]
        config_x = lanes[lane]["config"]["location"][0]
        columns.append((state_x, config_x + width))
        for component in lanes[lane].values():
            x, y = component["location"]
            macros.append((x, y, x + width, y + height))
    return columns, macros


def place_of(x, y, columns, shared_box):
    if shared_box[0] <= x <= shared_box[2] and shared_box[1] <= y <= shared_box[3]:
        return "shared"
    for lane, (west, east) in enumerate(columns):
        if west <= x < east or (lane == len(columns) - 1 and x == east):
            return f"lane {lane}"
    return "outside"


# CHECKS
def check_spares(layout, masters, settings, logic, checks):
    units = layout["units"]
    components = layout["components"]
    spares = {name: component for name, component in components.items() if plain(name).startswith("spare_")}
    if not checks.expect(bool(spares), "spare cells in the layout", f"{len(spares)} named spare_*"):
        return

    def size(name):
        width, height = masters.get(components[name]["master"], {"size": (0, 0)})["size"] or (0, 0)
        return round(width * units), round(height * units)

    def box(name):
        x, y = components[name]["location"]
        width, height = size(name)
        return (x, y, x + width, y + height)

    def centre(name):
        x0, y0, x1, y1 = box(name)
        return ((x0 + x1) / 2, (y0 + y1) / 2)

    tie_cell = settings.get("spare_tie_cell", "")
    ties = {name for name, component in spares.items() if component["master"].startswith(TIE_CELLS)}
    gates = {name: component for name, component in spares.items() if name not in ties}
    unknown = sorted(plain(name) for name, component in spares.items() if component["master"] not in masters)
    checks.expect(not unknown, "spare masters in the LEF", ", ".join(unknown[:5]))
    if unknown:
        return

    # MIX
    kind_regexp = re.compile(rf"^({'|'.join(KINDS)})\d*x\d+_ASAP7_75t_{FLAVOUR}$")
    barred = settings.get("dont_use", "").split()
    wrong_kind = sorted(f"{plain(name)} ({component['master']})" for name, component in gates.items()
                        if not kind_regexp.match(component["master"]) or
                        any(fnmatch.fnmatchcase(component["master"], pattern) for pattern in barred))
    checks.expect(not wrong_kind, f"every spare an LVT {', '.join(KINDS)} cell, none barred by dont_use",
                  ", ".join(wrong_kind[:5]))
    sequential = sorted(f"{plain(name)} ({component['master']})" for name, component in spares.items()
                        if SEQUENTIAL.match(component["master"]) or
                        any(pin in ("CLK", "CK", "GCLK") for pin in masters[component["master"]]["pins"]))
    checks.expect(not sequential, "no sequential spare", ", ".join(sequential[:5]))
    mix = settings.get("spare_mix", "").split()
    off_mix = sorted({component["master"] for component in gates.values()} -
                     {f"{kind}_ASAP7_75t_{settings.get('spare_flavour', FLAVOUR)}" for kind in mix})
    checks.expect(bool(mix) and not off_mix, "spares of the settings' mix", ", ".join(off_mix[:5]) or " ".join(mix))
    wrong_tie = sorted(f"{plain(name)} ({components[name]['master']})" for name in ties
                       if components[name]["master"] != tie_cell)
    checks.expect(not wrong_tie, f"spare ties are {tie_cell}", ", ".join(wrong_tie[:5]))

    # COUNT
    share = float(settings.get("spare_share", "0"))
    target = round(share * logic)
    checks.expect(target > 0 and abs(len(gates) - target) <= COUNT_TOLERANCE * target,
                  f"spare count within {100 * COUNT_TOLERANCE:.0f}% of {share} of the logic cells",
                  f"{len(gates)} spares for {target} ({logic} logic cells), {len(ties)} ties")

    # NAMES AND GROUPS
    groups = {}
    badly_named = []
    for name in spares:
        match = re.fullmatch(r"spare_([A-Za-z0-9]+)_\w+", plain(name))
        if match:
            groups.setdefault(match.group(1), []).append(name)
        else:
            badly_named.append(plain(name))
    checks.expect(not badly_named, "spare names spare_<group>_...", ", ".join(badly_named[:5]))

    # FIXED AND LEGAL
    unfixed = sorted(f"{plain(name)} {component['status']}" for name, component in spares.items()
                     if component["status"] != "FIXED" or component["location"] is None)
    checks.expect(not unfixed, "every spare FIXED", ", ".join(unfixed[:5]))
    if unfixed:
        return
    core = tuple(round(float(value) * units) for value in settings.get("core_box", "0 0 0 0").split())
    rows = {}
    for row in layout["rows"]:
        rows.setdefault(row["y"], []).append(row)
    off_row = []
    for name, component in spares.items():
        x0, y0, x1, y1 = box(name)
        fits = [row for row in rows.get(y0, []) if row["x0"] <= x0 and x1 <= row["x1"] and
                (x0 - row["x0"]) % row["step"] == 0 and component["orient"] == row["orient"]]
        inside = core[0] <= x0 and x1 <= core[2] and core[1] <= y0 and y1 <= core[3]
        if not fits or not inside:
            off_row.append(plain(name))
    checks.expect(not off_row, "every spare on the sites of a row, in its orientation, inside the core",
                  ", ".join(sorted(off_row)[:5]))

    columns, macros = lane_columns(layout, masters, settings, checks)
    halo_x, halo_y = (round(float(value) * units) for value in settings.get("macro_halo", "0 0").split())
    keep_outs = [(x0 - halo_x, y0 - halo_y, x1 + halo_x, y1) for x0, y0, x1, y1 in macros]
    by_row = {}
    for name, component in components.items():
        if component["location"] is None or component["master"] == settings.get("macro_master"):
            continue
        by_row.setdefault(component["location"][1], []).append(name)
    overlaps = []
    for name in sorted(spares):
        spare_box = box(name)
        for other in by_row.get(spare_box[1], []):
            other_box = box(other)
            if other != name and spare_box[0] < other_box[2] and other_box[0] < spare_box[2]:
                overlaps.append(f"{plain(name)} on {plain(other)}")
        for keep_out in keep_outs:
            if spare_box[0] < keep_out[2] and keep_out[0] < spare_box[2] and \
                    spare_box[1] < keep_out[3] and keep_out[1] < spare_box[3]:
                overlaps.append(f"{plain(name)} in a macro keep-out")
    checks.expect(not overlaps, "no spare overlaps a cell, a macro or its halo", ", ".join(overlaps[:5]))

    # CONNECTIONS
    pins_of = {}
    for net, connections in layout["nets"].items():
        for instance, pin in connections:
            pins_of.setdefault((instance, pin), []).append(net)

    def direction(instance, pin):
        return masters[components[instance]["master"]]["pins"].get(pin, {}).get("direction") \
            if instance in components else None

    def signal_pins(name, wanted):
        pins = masters[components[name]["master"]]["pins"]
        return [pin for pin, info in pins.items() if info["use"] not in ("POWER", "GROUND") and
                info["direction"] == wanted]

    fanout_limit = int(settings.get("spare_tie_fanout", "0"))
    untied, open_ties, crowded, stray = [], [], [], []
    for name in sorted(gates):
        for pin in signal_pins(name, "INPUT"):
            nets = pins_of.get((name, pin), [])
            drivers = [(instance, driver_pin) for net in nets for instance, driver_pin in layout["nets"][net]
                       if instance != "PIN" and direction(instance, driver_pin) == "OUTPUT"]
            if len(nets) != 1 or len(drivers) != 1 or drivers[0][0] not in ties:
                untied.append(f"{plain(name)}/{pin}")
    for tie in sorted(ties):
        outputs = signal_pins(tie, "OUTPUT")
        nets = [net for pin in outputs for net in pins_of.get((tie, pin), [])]
        loads = [(instance, pin) for net in nets for instance, pin in layout["nets"][net] if instance != tie]
        if not loads:
            open_ties.append(plain(tie))
        if len(loads) > fanout_limit:
            crowded.append(f"{plain(tie)} {len(loads)}")
        group = plain(tie).split("_")[1]
        stray += [f"{plain(tie)} to {plain(instance)}/{pin}" for instance, pin in loads
                  if instance == "PIN" or instance not in gates or plain(instance).split("_")[1] != group]
    checks.expect(not untied, "every spare input on a net driven by a spare tie cell",
                  f"{len(untied)} not: " + ", ".join(untied[:5]) if untied else "")
    checks.expect(not open_ties, "every spare tie drives spare inputs", ", ".join(open_ties[:5]))
    checks.expect(not crowded, f"every spare tie at most {fanout_limit} inputs", ", ".join(crowded[:5]))
    checks.expect(not stray, "spare ties drive only their own group's spare inputs", ", ".join(stray[:5]))
    joined = []
    for name in sorted(spares):
        if name in ties:
            continue
        for pin in signal_pins(name, "OUTPUT"):
            for net in pins_of.get((name, pin), []):
                others = [connection for connection in layout["nets"][net] if connection != (name, pin)]
                if others:
                    joined.append(f"{plain(name)}/{pin} on {plain(net)} with {len(others)} pins")
    checks.expect(not joined, "every spare output open", f"{len(joined)} joined: " + ", ".join(joined[:5])
                  if joined else "")

    # PLACES
    if not columns:
        return
    width, height = (float(value) for value in settings.get("spare_shared_area", "0 0").split())
    boundary = columns[int(settings.get("pin_lanes_west", "0"))][0]
    shared_box = (boundary - round(width * units) / 2, core[1], boundary + round(width * units) / 2,
                  core[1] + round(height * units))
    reach = float(settings.get("spare_search", "0")) * units
    places = [f"lane {lane}" for lane in range(len(columns))] + ["shared"]
    group_places = {place: [] for place in places + ["outside"]}
    scattered, loose_ties = [], []
    for group, names in sorted(groups.items()):
        points = [centre(name) for name in names]
        middle = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        group_places[place_of(*middle, columns, shared_box)].append(group)
        far = [plain(name) for name, (x, y) in zip(names, points) if math.hypot(x - middle[0], y - middle[1]) > reach]
        if far:
            scattered.append(f"{group}: {', '.join(far[:3])}")
        gate_boxes = [box(name) for name in names if name in gates]
        for name in names:
            if name in ties and gate_boxes:
                x, y = centre(name)
                if not (min(b[0] for b in gate_boxes) <= x <= max(b[2] for b in gate_boxes) and
                        min(b[1] for b in gate_boxes) <= y <= max(b[3] for b in gate_boxes)):
                    loose_ties.append(plain(name))
    checks.expect(not scattered, f"every group within {reach / units:g} um of its centre", "; ".join(scattered[:5]))
    checks.expect(not loose_ties, "every spare tie inside its group", ", ".join(loose_ties[:5]))
    checks.expect(not group_places["outside"], "every group in a lane column or the shared area",
                  ", ".join(group_places["outside"][:5]))
    lane_groups = int(settings.get("spare_lane_groups", "0"))
    shared_groups = int(settings.get("spare_shared_groups", "0"))
    for place in places:
        wanted = shared_groups if place == "shared" else lane_groups
        label = "shared area" if place == "shared" else f"{place} column"
        count = len(group_places[place])
        checks.expect(count >= wanted and count > 0, f"{label} has at least {wanted} spare groups",
                      f"{count}: {' '.join(group_places[place])}")

    # TABLE
    table = {}
    for name, component in gates.items():
        kind = component["master"].split("_")[0]
        table.setdefault(kind, {}).setdefault(place_of(*centre(name), columns, shared_box), 0)
        table[kind][place_of(*centre(name), columns, shared_box)] += 1
    shown = places + (["outside"] if any("outside" in row for row in table.values()) else [])
    print()
    print(f"spares by kind and place (shared area {micron(shared_box[0], units)} {micron(shared_box[1], units)} "
          f"{micron(shared_box[2], units)} {micron(shared_box[3], units)} um)")
    print(f"{'kind':<10}" + "".join(f"{place:>8}" for place in shown) + f"{'all':>8}")
    for kind in sorted(table):
        row = table[kind]
        print(f"{kind:<10}" + "".join(f"{row.get(place, 0):>8}" for place in shown) + f"{sum(row.values()):>8}")
    totals = [sum(row.get(place, 0) for row in table.values()) for place in shown]
    print(f"{'all':<10}" + "".join(f"{total:>8}" for total in totals) + f"{sum(totals):>8}")
    tie_places = {}
    for tie in ties:
        place = place_of(*centre(tie), columns, shared_box)
        tie_places[place] = tie_places.get(place, 0) + 1
    print(f"{'ties':<10}" + "".join(f"{tie_places.get(place, 0):>8}" for place in shown) + f"{len(ties):>8}")
    print(f"{'groups':<10}" + "".join(f"{len(group_places[place]):>8}" for place in shown) + f"{len(groups):>8}")
    print()


def main():
    parser = argparse.ArgumentParser(description="Holds a placed layout's spare cells to the plan.")
    parser.add_argument("--def", dest="def_file", default="build/l4/layout/6_place_repair.def")
    parser.add_argument("--settings", default="build/l4/root/flow/settings.tcl")
    parser.add_argument("--counts", default="build/l4/synth/counts.txt",
                        help="synthesis counts with a logic_cells line")
    parser.add_argument("--netlist", default=None, help="synthesized netlist, counted where --counts is missing")
    parser.add_argument("--platform", default="build/platform/asap7_m7")
    arguments = parser.parse_args()

    checks = Checks()
    lefs = sorted(glob.glob(os.path.join(arguments.platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    inputs = [arguments.def_file, arguments.settings] + lefs
    if not lefs:
        print(f"FAIL missing input {arguments.platform}/lef/asap7sc7p5t_28_*_1x_220121a.lef")
        return 1
    if not os.path.isfile(arguments.counts):
        if arguments.netlist is None:
            print(f"FAIL missing input {arguments.counts}")
            return 1
        inputs.append(arguments.netlist)
    for path in inputs:
        if not os.path.isfile(path):
            print(f"FAIL missing input {path}")
            return 1
    settings = read_settings(arguments.settings)
    lefs.append(os.path.join(arguments.platform, "lef", settings.get("macro_master", "") + ".lef"))
    if not os.path.isfile(lefs[-1]):
        print(f"FAIL missing input {lefs[-1]}")
        return 1
    masters = read_lef(lefs)
    layout = read_def(arguments.def_file)

    missing = [name for name in SPARE_SETTINGS if name not in settings]
    checks.expect(not missing, "spare settings", ", ".join(missing) if missing else
                  f"share {settings['spare_share']}, {settings['spare_lane_groups']} groups per lane column, "
                  f"{settings['spare_shared_groups']} shared, tie {settings['spare_tie_cell']}")
    logic, source = logic_cells(arguments.counts, arguments.netlist, settings.get("macro_master"))
    checks.expect(logic is not None and logic > 0, "logic cells at synthesis", f"{logic} from {source}")
    if not missing and logic:
        check_spares(layout, masters, settings, logic, checks)

    print(f"{'FAIL' if checks.failures else 'PASS'}: {checks.failures} of the spare cell checks failed")
    return 1 if checks.failures else 0


if __name__ == "__main__":
    sys.exit(main())
