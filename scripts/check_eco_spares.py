#!/usr/bin/env python3
"""The spare cells of a metal-only ECO's routed DEF against the ECO's spare list.

The list's cells must stand as in the starting layout (scripts/check_spare_list.py
on the same list and DEF). A used spare must have each signal pin of its cell on
the net that the list gives, and its output must drive a net of its own with a
load. An unused spare must keep every input on a net driven by a TIELO cell and
its output open. Every tie cell of the list must still be there. Rows of group
`-` are functional hold buffers: each must stand in the DEF as listed, with
its pins on the listed nets.

  check_eco_spares.py --list mtr_spares.tsv --def 10_eco.def [--platform build/platform/asap7_m7]
"""
import argparse
import glob
import os
import re
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
from check_spares import Checks, read_def, read_lef  # noqa: E402

LIST_COLUMNS = {"name", "cell", "group", "connections"}


def stop(message):
    print(message)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_eco_list(path):
    rows, header = {}, None
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if header is None:
            header = fields
            if LIST_COLUMNS - set(header):
                stop(f"FAIL {path}: header lacks {' '.join(sorted(LIST_COLUMNS - set(header)))}")
            continue
        if len(fields) != len(header):
            stop(f"FAIL {path} line {number}: {len(fields)} fields, the header has {len(header)}")
        row = dict(zip(header, fields))
        pins = {}
        if row["connections"] != "-":
            for pair in row["connections"].split(" "):
                pin, equals, net = pair.partition("=")
                if not equals or not pin or not net or pin in pins:
                    stop(f"FAIL {path} line {number}: connection '{pair}' is not PIN=NET of a new pin")
                pins[pin] = plain(net)
        row["pins"] = pins
        rows[row["name"]] = row
    if header is None:
        stop(f"FAIL {path}: no header")
    return rows


def read_ports(path):
    """{port: direction} from the DEF's PINS section."""
    text = open(path).read()
    block = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not block:
        stop(f"FAIL {path}: no PINS section")
    return {plain(name): direction for name, direction in
            re.findall(r"^\s*- (\S+) \+ NET \S+[^;]*?\+ DIRECTION (\w+)", block.group(1), re.M)}


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--list", required=True, help="the ECO's spare list, with its connections column")
    parser.add_argument("--def", dest="def_file", required=True, help="the ECO's routed DEF")
    parser.add_argument("--platform", default="build/platform/asap7_m7")
    args = parser.parse_args()

    lefs = sorted(glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    for path in [args.list, args.def_file] + (lefs or [f"{args.platform}/lef/asap7sc7p5t_28_*_1x_220121a.lef"]):
        if not os.path.isfile(path):
            print(f"FAIL missing input {path}")
            return 1
    checks = Checks()

    # PLACES
    # The list's own check runs on the spare and tie rows, and its item lines
    # count as ours.
    with open(args.list) as handle, tempfile.NamedTemporaryFile("w", suffix=".tsv", delete=False) as spares_only:
        for line in handle:
            if line.startswith("#") or len(line.split("\t")) < 7 or line.split("\t")[6] != "-":
                spares_only.write(line)
    placed = subprocess.run([sys.executable, os.path.join(HERE, "check_spare_list.py"), "--list", spares_only.name,
                             "--def", args.def_file], capture_output=True, text=True)
    os.unlink(spares_only.name)
    items = [line for line in placed.stdout.splitlines() if re.match(r"^(ok  |FAIL) .+: ", line)]
    for line in items:
        checks.expect(line.startswith("ok"), line[5:])
    if placed.returncode and not any(line.startswith("FAIL") for line in items):
        said = (placed.stderr or placed.stdout).strip().splitlines()
        checks.expect(False, "the spare list against the DEF", said[-1] if said else f"exit {placed.returncode}")

    rows = read_eco_list(args.list)
    masters = read_lef(lefs)
    layout = read_def(args.def_file)
    ports = read_ports(args.def_file)
    components = {plain(name): component for name, component in layout["components"].items()}
    nets = {plain(net): [(plain(instance), pin) for instance, pin in connections]
            for net, connections in layout["nets"].items()}
    pin_nets = {}
    for net, connections in nets.items():
        for connection in connections:
            pin_nets.setdefault(connection, []).append(net)

    def direction(instance, pin):
        if instance == "PIN":
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(ports.get(pin), ports.get(pin))
        master = masters.get(components.get(instance, {}).get("master"), {"pins": {}})
        return master["pins"].get(pin, {}).get("direction")

    def signal_pins(cell):
        return {pin: info["direction"] for pin, info in masters[cell]["pins"].items()
                if info["use"] not in ("POWER", "GROUND")}

    buffers = {name: row for name, row in rows.items() if row["group"] == "-"}
    ties = {name for name, row in rows.items() if row["cell"].startswith("TIE") and name not in buffers}
    spares = {name: row for name, row in rows.items() if name not in ties and name not in buffers}
    used = {name: row for name, row in spares.items() if row["pins"]}
    unknown = sorted({row["cell"] for row in rows.values()} - set(masters))
    checks.expect(not unknown, "every listed cell in the LEF", " ".join(unknown))
    if unknown:
        print(f"FAIL: {checks.failures} of the ECO spare checks failed")
        return 1
    tied_on = sorted(name for name in ties if rows[name]["pins"])
    checks.expect(not tied_on, "no connection given for a tie cell", " ".join(tied_on[:5]))
    checks.expect(bool(used), "the list names used spares", f"{len(used)} of {len(spares)}")

    # USED SPARES
    wrong, unloaded, shared = [], [], []
    for name, row in sorted(used.items()):
        pins = signal_pins(row["cell"])
        for pin in sorted(set(pins) | set(row["pins"])):
            listed = row["pins"].get(pin)
            found = pin_nets.get((name, pin), [])
            if pin not in pins:
                wrong.append(f"{name} has no pin {pin}")
            elif listed is None:
                wrong.append(f"{name}/{pin} not in the list, on {' '.join(found) or 'no net'}")
            elif found != [listed]:
                wrong.append(f"{name}/{pin} on {' '.join(found) or 'no net'}, the list gives {listed}")
        for pin in (pin for pin, way in pins.items() if way == "OUTPUT"):
            net = row["pins"].get(pin)
            if net is None or pin_nets.get((name, pin), []) != [net]:
                continue
            others = [connection for connection in nets[net] if connection != (name, pin)]
            drivers = [f"{instance}/{other}" for instance, other in others if direction(instance, other) == "OUTPUT"]
            if len(others) == len(drivers):
                unloaded.append(f"{name}/{pin} on {net}")
            if drivers:
                shared.append(f"{name}/{pin} on {net} with {' '.join(drivers[:3])}")
    checks.expect(not wrong, "every used spare's signal pins on the nets of the list",
                  f"{len(wrong)} differ: " + " | ".join(wrong[:5]) if wrong else
                  f"{sum(len(row['pins']) for row in used.values())} pins of {len(used)} spares")
    checks.expect(not unloaded, "every used spare's output net has a load other than the spare",
                  f"{len(unloaded)} without: " + ", ".join(unloaded[:5]) if unloaded else "")
    checks.expect(not shared, "every used spare drives its output net alone",
                  f"{len(shared)} with another driver: " + ", ".join(shared[:5]) if shared else "")

    # UNUSED SPARES
    untied, joined = [], []
    for name, row in sorted(spares.items()):
        if name in used:
            continue
        for pin, way in sorted(signal_pins(row["cell"]).items()):
            found = pin_nets.get((name, pin), [])
            if way == "INPUT":
                drivers = [(instance, other) for net in found for instance, other in nets[net]
                           if direction(instance, other) == "OUTPUT"]
                if len(found) != 1 or len(drivers) != 1 or \
                        not components.get(drivers[0][0], {}).get("master", "").startswith("TIELO"):
                    untied.append(f"{name}/{pin} on {' '.join(found) or 'no net'}")
            elif way == "OUTPUT":
                for net in found:
                    others = [connection for connection in nets[net] if connection != (name, pin)]
                    if others:
                        joined.append(f"{name}/{pin} on {net} with {len(others)} pins")
    unused = len(spares) - len(used)
    checks.expect(not untied, "every unused spare input on a net driven by a TIELO cell",
                  f"{len(untied)} not: " + ", ".join(untied[:5]) if untied else f"{unused} spares")
    checks.expect(not joined, "every unused spare output open",
                  f"{len(joined)} joined: " + ", ".join(joined[:5]) if joined else f"{unused} spares")

    # TIE CELLS
    lost = sorted(f"{name} ({rows[name]['cell']})" for name in ties
                  if components.get(name, {}).get("master") != rows[name]["cell"])
    checks.expect(not lost, "every tie cell of the list in the DEF with its cell",
                  f"{len(lost)} missing: " + ", ".join(lost[:5]) if lost else f"{len(ties)} tie cells")

    # FUNCTIONAL HOLD BUFFERS
    units = layout["units"]
    moved = []
    for name, row in sorted(buffers.items()):
        component = components.get(name)
        if component is None:
            moved.append(f"{name} not in the DEF")
            continue
        x, y = component["location"] or (None, None)
        if component["master"] != row["cell"] or component["orient"] != row["orient"] or x is None or \
                component["status"] != row["status"] or \
                abs(x / units - float(row["x_um"])) > 0.5 / units or abs(y / units - float(row["y_um"])) > 0.5 / units:
            where = f"{x / units:.3f} {y / units:.3f}" if x is not None else "no place"
            moved.append(f"{name} is {component['master']} {component['status']} at {where} {component['orient']}, "
                         f"the list gives {row['cell']} {row['status']} at {row['x_um']} {row['y_um']} {row['orient']}")
            continue
        for pin, net in sorted(row["pins"].items()):
            found = pin_nets.get((name, pin), [])
            if found != [net]:
                moved.append(f"{name}/{pin} on {' '.join(found) or 'no net'}, the list gives {net}")
    if buffers:
        checks.expect(not moved, "every functional hold buffer of the list in the DEF as listed",
                      f"{len(moved)} differ: " + " | ".join(moved[:5]) if moved else f"{len(buffers)} buffers")

    print(f"ECO spare list: {len(spares)} spares, {len(used)} used with "
          f"{sum(len(row['pins']) for row in used.values())} pins, {unused} unused, {len(ties)} tie cells, {len(buffers)} functional hold buffers")
    if checks.failures:
        print(f"FAIL: {checks.failures} of the ECO spare checks failed")
        return 1
    print("PASS: the ECO's spare cells agree with its list")
    return 0


if __name__ == "__main__":
    sys.exit(main())
