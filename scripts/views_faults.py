#!/usr/bin/env python3
import argparse
import re
import sys


def move_pin(text, pin, step):
    """Moves the first shape of a LEF pin east by step microns."""
    block = re.search(rf"^  PIN {re.escape(pin)}\s*$(.*?)^  END {re.escape(pin)}\s*$", text, re.S | re.M)
    if not block:
        raise SystemExit(f"the LEF has no pin {pin}")
    rect = re.search(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", block.group(1))
    x1, y1, x2, y2 = (float(value) for value in rect.groups())
    moved = f"RECT  {x1 + step:g} {y1:g} {x2 + step:g} {y2:g}"
    start = block.start(1) + rect.start()
    return text[:start] + moved + text[block.start(1) + rect.end():]


def liberty_pin(text, pin):
    start = text.find(f'pin("{pin}")')
    if start < 0:
        raise SystemExit(f"the Liberty model has no pin {pin}")
    end = text.find("\n    pin(", start + 1)
    return start, end if end > 0 else len(text)


def flip_direction(text, pin):
    start, end = liberty_pin(text, pin)
    body = text[start:end]
    flipped = re.sub(r"direction : (input|output);",
                     lambda match: "direction : " + ("input" if match.group(1) == "output" else "output") + ";",
                     body, count=1)
    return text[:start] + flipped + text[end:]


def shift_setup(text, pin, step):
    """Adds step ps to every value of a pin's first setup table group."""
    start, end = liberty_pin(text, pin)
    body = text[start:end]
    timing = re.search(r"timing_type : setup_\w+;(.*?)\n      \}", body, re.S)
    if not timing:
        raise SystemExit(f"pin {pin} has no setup check")
    shifted = re.sub(r"values\((.*?)\);",
                     lambda values: "values(" + re.sub(r"-?\d+(?:\.\d+)?(?:e-?\d+)?",
                                                       lambda number: f"{float(number.group(0)) + step:g}",
                                                       values.group(1)) + ");",
                     timing.group(1), flags=re.S)
    return text[:start] + body[:timing.start(1)] + shifted + body[timing.end(1):] + text[end:]


def rename_port(text, port, other):
    pattern = rf"\[get_ports \{{{re.escape(port)}\}}\]"
    if not re.search(pattern, text):
        raise SystemExit(f"the constraints name no port {port}")
    return re.sub(pattern, f"[get_ports {{{other}}}]", text, count=1)


def rename_net(text, net, other):
    pattern = rf"^(\*\d+ ){re.escape(net)}$"
    if not re.search(pattern, text, re.M):
        raise SystemExit(f"the SPEF maps no net {net}")
    return re.sub(pattern, rf"\g<1>{other}", text, count=1, flags=re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["move-pin", "flip-direction", "shift-setup", "rename-port", "rename-net"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--name", required=True, help="pin, port or net to change")
    parser.add_argument("--other", help="new name")
    parser.add_argument("--step", type=float, help="microns for a pin, ps for a setup table")
    arguments = parser.parse_args()

    text = open(arguments.source).read()
    if arguments.fault == "move-pin":
        faulty = move_pin(text, arguments.name, arguments.step)
    elif arguments.fault == "flip-direction":
        faulty = flip_direction(text, arguments.name)
    elif arguments.fault == "shift-setup":
        faulty = shift_setup(text, arguments.name, arguments.step)
    elif arguments.fault == "rename-port":
        faulty = rename_port(text, arguments.name, arguments.other)
    else:
        faulty = rename_net(text, arguments.name, arguments.other)
    if faulty == text:
        raise SystemExit(f"{arguments.fault} changed nothing in {arguments.source}")
    with open(arguments.target, "w") as handle:
        handle.write(faulty)
    return 0


if __name__ == "__main__":
    sys.exit(main())
