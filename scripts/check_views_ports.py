#!/usr/bin/env python3
import argparse
import re
import sys

DIRECTIONS = {"input": "input", "output": "output", "inout": "inout",
              "INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}


def liberty_ports(path, cell):
    """Signal pins {name: direction} and supply pins of one cell."""
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    text = text.replace("\\\n", " ")
    start = re.search(rf'\bcell\s*\(\s*"?{re.escape(cell)}"?\s*\)\s*\{{', text)
    if not start:
        raise SystemExit(f"FAIL {path} has no cell {cell}")
    token = re.compile(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{|\}|(\w+)\s*:\s*"?([^";]*)"?\s*;')
    pins = {}
    supplies = set()
    groups = [{"kind": "cell", "name": cell, "direction": None}]
    position = start.end()
    while groups:
        match = token.search(text, position)
        if not match:
            raise SystemExit(f"FAIL {path}: cell {cell} does not end")
        position = match.end()
        if match.group(1):
            groups.append({"kind": match.group(1), "name": match.group(2).strip(), "direction": None})
        elif match.group(3):
            if match.group(3) == "direction":
                groups[-1]["direction"] = match.group(4).strip()
        else:
            group = groups.pop()
            if group["kind"] == "pg_pin":
                supplies.add(group["name"])
            elif group["kind"] == "pin":
                # A pin inside a bus takes the bus's direction unless it gives its own.
                direction = group["direction"]
                if direction is None and groups and groups[-1]["kind"] == "bus":
                    direction = groups[-1]["direction"]
                pins[group["name"]] = direction
    return pins, supplies


def verilog_ports(path, module):
    """{name: direction} of one module's ports, buses split into bits."""
    ports = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if re.match(rf"\s*module\s+{re.escape(module)}\b", line):
                inside = True
                continue
            if not inside:
                continue
            if re.match(r"\s*endmodule\b", line):
                break
            match = re.match(r"\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.*);", line)
            if not match:
                continue
            direction, msb, lsb, names = match.groups()
            for name in (word.strip().lstrip("\\") for word in names.split(",")):
                if msb is None:
                    ports[name] = direction
                else:
                    low, high = sorted((int(msb), int(lsb)))
                    for bit in range(low, high + 1):
                        ports[f"{name}[{bit}]"] = direction
    if not inside:
        raise SystemExit(f"FAIL {path} has no module {module}")
    return ports


def lef_ports(path, macro):
    text = open(path).read()
    block = re.search(rf"^MACRO {re.escape(macro)}\s*$(.*?)^END {re.escape(macro)}\s*$", text, re.S | re.M)
    if not block:
        raise SystemExit(f"FAIL {path} has no macro {macro}")
    pins = {}
    supplies = set()
    for name, body in re.findall(r"^  PIN (\S+)\s*$(.*?)^  END \1\s*$", block.group(1), re.S | re.M):
        use = re.search(r"USE (\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies.add(name)
        else:
            pins[name] = DIRECTIONS[re.search(r"DIRECTION (\w+)", body).group(1)]
    return pins, supplies


def differences(reference_name, reference, name, ports):
    found = []
    for port in sorted(set(reference) | set(ports)):
        if port not in ports:
            found.append(f"{name} lacks {port} ({reference[port]} in {reference_name})")
        elif port not in reference:
            found.append(f"{name} has {port} ({ports[port]}), which {reference_name} lacks")
        elif reference[port] != ports[port]:
            found.append(f"{name}: {port} is {ports[port]}, {reference_name} has {reference[port]}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--verilog", required=True, help="netlist without supplies")
    parser.add_argument("--physical", required=True, help="netlist with physical cells and supplies")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--cell", default="mtr")
    arguments = parser.parse_args()

    reference_name = arguments.verilog
    reference = verilog_ports(arguments.verilog, arguments.cell)
    failures = []
    supply_sets = {}

    physical = verilog_ports(arguments.physical, arguments.cell)
    lef, supply_sets[arguments.lef] = lef_ports(arguments.lef, arguments.cell)
    supply_sets[arguments.physical] = {name for name, direction in physical.items()
                                       if name in supply_sets[arguments.lef] and direction == "inout"}
    physical = {name: direction for name, direction in physical.items()
                if name not in supply_sets[arguments.physical]}
    failures += differences(reference_name, reference, arguments.physical, physical)
    failures += differences(reference_name, reference, arguments.lef, lef)
    for lib in arguments.lib:
        pins, supply_sets[lib] = liberty_ports(lib, arguments.cell)
        failures += differences(reference_name, reference, lib, pins)

    supplies = supply_sets[arguments.lef]
    for name, found in supply_sets.items():
        if found != supplies:
            failures.append(f"{name} has supplies {' '.join(sorted(found)) or 'none'}, "
                            f"{arguments.lef} has {' '.join(sorted(supplies))}")

    inputs = sum(1 for direction in reference.values() if direction == "input")
    print(f"{reference_name}: {len(reference)} ports, {inputs} inputs and {len(reference) - inputs} outputs; "
          f"supplies {' '.join(sorted(supplies))}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"{len(arguments.lib)} Liberty models, the LEF and both netlists have the same ports and directions")
    return 0


if __name__ == "__main__":
    sys.exit(main())
