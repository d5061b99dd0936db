#!/usr/bin/env python3
"""A block's LEF abstract against an earlier release's."""
import argparse
import sys
from collections import Counter, defaultdict


class LefError(Exception):
    pass


def to_dbu(value, units):
    return round(float(value) * units)


def read_macro(path, name):
    """The macro's header, pins and obstructions, all in database units."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise LefError(f"{path}: {error.strerror}")
    units = 1000
    macro = None
    pin = None
    section = None
    layer = None
    for number, raw in enumerate(lines, 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        where = f"{path} line {number}"
        if macro is None:
            if words[:2] == ["DATABASE", "MICRONS"]:
                units = int(words[2])
            elif words[:2] == ["MACRO", name]:
                macro = {"header": {}, "pins": {}, "obstructions": defaultdict(list), "units": units}
            continue
        if words == ["END", name]:
            return macro
        if pin is not None:
            if words == ["END", pin["name"]]:
                macro["pins"][pin["name"]] = pin
                pin, section, layer = None, None, None
            elif words[0] in ("DIRECTION", "USE", "SHAPE") and len(words) == 2:
                pin[words[0].lower()] = words[1]
            elif words == ["PORT"]:
                section, layer = "port", None
            elif words == ["END"] and section == "port":
                section, layer = None, None
            elif words[0] == "LAYER" and section == "port" and len(words) == 2:
                layer = words[1]
            elif words[0] == "RECT" and section == "port" and layer and len(words) == 5:
                pin["shapes"].append((layer,) + tuple(to_dbu(value, units) for value in words[1:]))
            else:
                raise LefError(f"{where}: unread pin statement: {raw.strip()}")
            continue
        if section == "obs":
            if words == ["END"]:
                section, layer = None, None
            elif words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
            elif words[0] == "RECT" and layer and len(words) == 5:
                macro["obstructions"][layer].append(tuple(to_dbu(value, units) for value in words[1:]))
            else:
                raise LefError(f"{where}: unread obstruction statement: {raw.strip()}")
            continue
        if words[0] == "PIN" and len(words) == 2:
            if words[1] in macro["pins"]:
                raise LefError(f"{where}: pin {words[1]} given twice")
            pin = {"name": words[1], "shapes": []}
        elif words == ["OBS"]:
            section = "obs"
        elif words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
            macro["header"]["size"] = (to_dbu(words[1], units), to_dbu(words[3], units))
        elif words[0] in ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE"):
            macro["header"][words[0].lower()] = " ".join(words[1:])
        else:
            raise LefError(f"{where}: unread macro statement: {raw.strip()}")
    if macro is None:
        raise LefError(f"{path}: no macro {name}")
    raise LefError(f"{path}: macro {name} has no END")


def covered_area(rects):
    """Area covered by the union of rectangles, in database units squared."""
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered, top = 0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def describe(shapes, units):
    return ", ".join(f"{layer} ({x1 / units:g} {y1 / units:g}) ({x2 / units:g} {y2 / units:g})"
                     for layer, x1, y1, x2, y2 in shapes) or "nothing more"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--release", required=True, help="the earlier release's LEF")
    parser.add_argument("--lef", required=True, help="the LEF to check")
    parser.add_argument("--macro", default="mtr")
    args = parser.parse_args()
    try:
        old = read_macro(args.release, args.macro)
        new = read_macro(args.lef, args.macro)
    except LefError as error:
        print(f"FAIL {error}")
        return 1
    if old["units"] != new["units"]:
        print(f"FAIL database units {old['units']} and {new['units']}")
        return 1
    units = old["units"]
    failures = []

    def report(good, label, detail):
        print(f"{'ok  ' if good else 'FAIL'} {label}: {detail}")
        if not good:
            failures.append(label)

    for key in sorted(set(old["header"]) | set(new["header"])):
        before, after = old["header"].get(key), new["header"].get(key)
        if key == "size":
            shown = [f"{value[0] / units:g} x {value[1] / units:g} um" if value else "none" for value in (before, after)]
        else:
            shown = [value or "none" for value in (before, after)]
        report(before == after, f"macro {key}", f"{shown[1]}" if before == after else f"{shown[0]} in the release, {shown[1]} here")
    if "size" not in old["header"] and "size" not in new["header"]:
        report(False, "macro size", "neither file gives one")

    missing = sorted(set(old["pins"]) - set(new["pins"]))
    extra = sorted(set(new["pins"]) - set(old["pins"]))
    report(not missing and not extra, "pin names", f"{len(new['pins'])} pins" if not missing and not extra else
           f"{len(missing)} missing ({' '.join(missing[:5])}), {len(extra)} extra ({' '.join(extra[:5])})")
    common = sorted(set(old["pins"]) & set(new["pins"]))
    kinds = [name for name in common if any(old["pins"][name].get(key) != new["pins"][name].get(key)
                                            for key in ("direction", "use", "shape"))]
    report(not kinds, "pin direction, use and shape", f"{len(common) - len(kinds)} of {len(common)} equal"
           + (f", differ: {' '.join(kinds[:5])}" if kinds else ""))
    moved = [name for name in common if Counter(old["pins"][name]["shapes"]) != Counter(new["pins"][name]["shapes"])]
    shapes = sum(len(new["pins"][name]["shapes"]) for name in common)
    unshaped = [name for name in common if not new["pins"][name]["shapes"]]
    report(not moved, "pin shapes", f"{shapes} shapes of {len(common)} pins equal" if not moved else
           f"{len(moved)} pins differ: {' '.join(moved[:5])}")
    for name in moved[:5]:
        gone = Counter(old["pins"][name]["shapes"]) - Counter(new["pins"][name]["shapes"])
        added = Counter(new["pins"][name]["shapes"]) - Counter(old["pins"][name]["shapes"])
        print(f"     pin {name}: release {describe(gone, units)}; here {describe(added, units)}")
    report(not unshaped, "every pin has a shape", f"{len(unshaped)} without: {' '.join(unshaped[:5])}" if unshaped
           else f"{len(common)} pins")

    # Obstructions follow the layout and may differ, so they are listed and not failed.
    differing = 0
    for layer in sorted(set(old["obstructions"]) | set(new["obstructions"])):
        before, after = old["obstructions"].get(layer, []), new["obstructions"].get(layer, [])
        same = Counter(before) == Counter(after)
        differing += not same
        areas = [covered_area(rects) / units ** 2 for rects in (before, after)]
        if same:
            print(f"same obstruction {layer}: {len(after)} rectangles, {areas[1]:.3f} um2")
        else:
            print(f"diff obstruction {layer}: {len(before)} rectangles, {areas[0]:.3f} um2 in the release; "
                  f"{len(after)} rectangles, {areas[1]:.3f} um2 here ({areas[1] - areas[0]:+.3f} um2)")
    print(f"obstructions: {differing} of {len(set(old['obstructions']) | set(new['obstructions']))} layers differ")

    if failures:
        print(f"FAIL {args.lef} against {args.release}: {len(failures)} checks failed")
        return 1
    print(f"PASS {args.lef}: size, pins and pin shapes equal to {args.release}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
