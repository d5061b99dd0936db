#!/usr/bin/env python3
"""The layers on which two GDS files of one top cell differ, flattened and
compared by XOR, layer by layer: the masks that an ECO must cut again.

A metal-only ECO may change the router's layers alone, M2 to M7 and V1 to V6.
Any other layer that differs fails the check (exit 1), as does a text label
that differs on any layer, or a file that cannot be read or lacks the top cell.

Run with KLayout's Python module ($PYTHON_EXE):
  gds_layer_xor.py --start GDS --eco GDS --top mtr [--table OUT.tsv] [--jobs 4]
"""
import argparse
import collections
import math
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

MAX_JOBS = 4
MAX_LABELS_SHOWN = 20
GDS_HEADER = b"\x00\x06\x00\x02"
GDS_END = b"\x00\x04\x04"
KIT_MAP = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "KLayout")

# LAYER CLASSES
# The router's stack is M2 to M7 with V1 to V6 (signal_layers M2-M7), and
# every datatype of those layers counts as interconnect. The kit's cells draw
# the front end (well, fin, Gate, Dummy, GCut, Active, the selects, LIG and
# LISD), V0 and M1, and they carry the threshold and boundary markers. Every
# other layer that the map names is therefore a base layer, M1 with the rows'
# rails among them. M8, V7 and the layers above are upper layers, over the cut
# stack. Upper layers and layers that the map does not name fail as base
# layers do.
INTERCONNECT = re.compile(r"^(M[2-7]|V[1-6])$")
UPPER = re.compile(r"^(M([89]|\d\d)|V([7-9]|\d\d)|Pad)$")


def stop(message):
    print(message)
    sys.exit(1)


def layer_names(lyp, lyt):
    """{(layer, datatype): name} from the layer properties, with the LEF/DEF map of the technology file for
    layers that the properties leave unnamed."""
    names = {}
    for entry in ElementTree.parse(lyt).getroot().findtext("reader-options/lefdef/layer-map", "").split(";"):
        match = re.search(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", entry)
        if match:
            names[(int(match.group(2)), int(match.group(3)))] = match.group(1).replace(".", " ")
    for properties in ElementTree.parse(lyp).getroot().iter("properties"):
        source = re.match(r"^(\d+)/(\d+)@", properties.findtext("source", "").strip())
        name = re.sub(r"^\d+\s*/\s*\d+\s+", "", (properties.findtext("name") or "").strip())
        if source and name:
            names[(int(source.group(1)), int(source.group(2)))] = name
    return names


def layer_class(name):
    if name is None:
        return "unknown"
    family = name.split()[0]
    if INTERCONNECT.match(family):
        return "interconnect"
    return "upper" if UPPER.match(family) else "base"


def read_gds(path, top_name):
    """(layout, top cell), or exit 1 with the reason the file cannot be used."""
    try:
        with open(path, "rb") as handle:
            head = handle.read(len(GDS_HEADER))
            handle.seek(0, os.SEEK_END)
            handle.seek(max(0, handle.tell() - 4096))
            tail = handle.read().rstrip(b"\x00")
    except OSError as error:
        stop(f"FAIL {path} cannot be read: {error.strerror}")
    if head != GDS_HEADER:
        stop(f"FAIL {path} is not a GDS file: it does not begin with a HEADER record")
    if not tail.endswith(GDS_END):
        stop(f"FAIL {path} is not a whole GDS file: it does not end with an ENDLIB record (truncated?)")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        stop(f"FAIL {path} cannot be read as GDS: {str(error).splitlines()[0]}")
    top = layout.cell(top_name)
    if top is None:
        stop(f"FAIL {path} has no cell {top_name} (top cells: "
             f"{' '.join(cell.name for cell in layout.top_cells()) or 'none'})")
    return layout, top


def drawn(layout, top):
    """{(layer, datatype): layer index} of the layers with shapes under TOP."""
    layers = {}
    for index in layout.layer_indexes():
        if not top.begin_shapes_rec(index).at_end():
            info = layout.get_info(index)
            layers[(info.layer, info.datatype)] = index
    return layers


def labels(layout, top, layers):
    """{(layer, datatype): Counter of the labels under TOP}, flattened.

    KLayout's text form holds the string, orientation, position in database
    units, size, font and alignment, so two labels count as one only when all
    of these agree."""
    cells = [top] + [layout.cell(index) for index in top.called_cells()]
    counts = {}
    for key, index in layers.items():
        if all(next(cell.shapes(index).each(db.Shapes.STexts), None) is None for cell in cells):
            continue
        counts[key] = collections.Counter(str(text) for text in db.Texts(top.begin_shapes_rec(index)).each())
    return counts


def describe(form, dbu):
    text = db.Text.from_s(form)
    where = text.trans.disp.to_dtype(dbu)
    size = f" size {text.size * dbu:.3f}" if text.size > 0 else ""
    return f"{text.string} at ({where.x:.3f} {where.y:.3f}) {text.trans.to_s().split()[0]}{size}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--start", required=True, help="the GDS before the ECO")
    parser.add_argument("--eco", required=True, help="the ECO's GDS")
    parser.add_argument("--top", default="mtr")
    parser.add_argument("--table", help="write every layer with its class and difference as TSV")
    parser.add_argument("--jobs", type=int, default=1, help=f"tiles compared side by side, at most {MAX_JOBS}")
    parser.add_argument("--tile", type=float, default=20.0, help="tile edge in um")
    parser.add_argument("--lyp", default=os.path.join(KIT_MAP, "asap7.lyp"), help="the kit's layer properties")
    parser.add_argument("--lyt", default=os.path.join(KIT_MAP, "asap7.lyt"), help="the kit's technology file")
    args = parser.parse_args()
    if not 1 <= args.jobs <= MAX_JOBS:
        stop(f"FAIL --jobs {args.jobs}: from 1 to {MAX_JOBS}")
    for path in (args.lyp, args.lyt):
        if not os.path.isfile(path):
            stop(f"FAIL missing layer map {path}")
    names = layer_names(args.lyp, args.lyt)

    started = time.time()
    start, start_top = read_gds(args.start, args.top)
    eco, eco_top = read_gds(args.eco, args.top)
    if abs(start.dbu - eco.dbu) > 1e-12:
        stop(f"FAIL database units differ: {start.dbu} um in {args.start}, {eco.dbu} um in {args.eco}")
    start_layers, eco_layers = drawn(start, start_top), drawn(eco, eco_top)
    layers = sorted(set(start_layers) | set(eco_layers))
    read_time = time.time() - started
    print(f"read {args.start} and {args.eco} in {read_time:.1f} s: top {args.top}, "
          f"{len(start_layers)} and {len(eco_layers)} layers with shapes")

    # LABELS
    started = time.time()
    start_labels, eco_labels = labels(start, start_top, start_layers), labels(eco, eco_top, eco_layers)
    label_time = time.time() - started
    for side, counts in (("start", start_labels), ("ECO", eco_labels)):
        total = sum(sum(found.values()) for found in counts.values())
        spread = ", ".join(f"{key[0]}/{key[1]} ({names.get(key, 'not in the map')}) {sum(found.values())}"
                           for key, found in sorted(counts.items()))
        print(f"labels in the {side}: {total} on {len(counts)} layers" + (f", {spread}" if spread else ""))
    print(f"labels flattened and counted in {label_time:.1f} s")

    # XOR
    # Each tile flattens its part of both files. The differences are clipped
    # to their tile and merged once all tiles are done.
    processor = db.TilingProcessor()
    processor.dbu = start.dbu
    processor.threads = args.jobs
    processor.tile_size(args.tile, args.tile)
    frame = start_top.dbbox() + eco_top.dbbox()
    processor.frame = frame
    differences = {}
    for number, key in enumerate(layers):
        sides = []
        for side, layer_map, top in (("a", start_layers, start_top), ("b", eco_layers, eco_top)):
            if key in layer_map:
                processor.input(f"{side}{number}", top.begin_shapes_rec(layer_map[key]))
                sides.append(f"{side}{number}")
        differences[key] = db.Region()
        processor.output(f"x{number}", differences[key])
        expression = " ^ ".join(sides) if len(sides) == 2 else sides[0]
        processor.queue(f"_output(x{number}, {expression}, true)")
    started = time.time()
    processor.execute("gds_layer_xor")
    xor_time = time.time() - started
    tiles = math.ceil(frame.width() / args.tile) * math.ceil(frame.height() / args.tile)
    print(f"XOR of {len(layers)} layers in {xor_time:.1f} s, {tiles} tiles of {args.tile:g} um, {args.jobs} jobs")

    # VERDICT
    # A label that differs fails on every layer, the router's included. The
    # ECO leaves the ports and pins as they were, so a changed pin label is a
    # fault even where the mask beneath it may change.
    rows, differ, failures, label_failures, label_lines = [], [], [], [], []
    for key in layers:
        region = differences[key]
        region.merge()
        name = names.get(key)
        kind = layer_class(name)
        label = f"{key[0]}/{key[1]} ({name or 'not in the map'})"
        area = region.area() * start.dbu ** 2
        box = region.bbox().to_dtype(start.dbu)
        before, after = start_labels.get(key, collections.Counter()), eco_labels.get(key, collections.Counter())
        only_start, only_eco = before - after, after - before
        rows.append((key, name or "", kind, region.count(), area, box if not region.is_empty() else None,
                     sum(before.values()), sum(after.values()), sum(only_start.values()), sum(only_eco.values())))
        if only_start or only_eco:
            note = f"{sum(only_start.values())} only in the start, {sum(only_eco.values())} only in the ECO"
            if kind == "interconnect":
                print(f"differs {label}: interconnect, labels differ, {note}")
            label_failures.append(f"FAIL {kind} layer {label} labels differ: {note}")
            for side, only in (("start", only_start), ("ECO", only_eco)):
                for form in sorted(only):
                    label_lines.append(f"FAIL label {describe(form, start.dbu)} on {label}, "
                                       f"{only[form]} only in the {side}")
        if region.is_empty():
            continue
        detail = f"{region.count()} shapes, {area:.4f} um2, within ({box.left:.3f} {box.bottom:.3f}) " \
                 f"({box.right:.3f} {box.top:.3f})"
        if kind == "interconnect":
            differ.append(label)
            print(f"differs {label}: interconnect, {detail}")
        else:
            failures.append(f"FAIL {kind} layer {label} differs: {detail}")
    if args.table:
        with open(args.table, "w") as out:
            out.write(f"# Layers of {args.start} and {args.eco} under {args.top}, XOR after flattening, "
                      "written by scripts/gds_layer_xor.py.\n")
            out.write("layer\tdatatype\tname\tclass\tshapes\tarea_um2\tleft_um\tbottom_um\tright_um\ttop_um"
                      "\tlabels_start\tlabels_eco\tlabels_only_start\tlabels_only_eco\n")
            for (layer, datatype), name, kind, count, area, box, *label_counts in rows:
                extent = [f"{value:.3f}" for value in (box.left, box.bottom, box.right, box.top)] if box else ["-"] * 4
                out.write("\t".join([str(layer), str(datatype), name, kind, str(count), f"{area:.4f}"] + extent
                                    + [str(value) for value in label_counts]) + "\n")
    for failure in failures + label_failures + label_lines[:MAX_LABELS_SHOWN]:
        print(failure)
    if len(label_lines) > MAX_LABELS_SHOWN:
        print(f"differing labels not shown: {len(label_lines) - MAX_LABELS_SHOWN} more")
    print(f"masks to re-cut: {len(differ)}" + (": " + ", ".join(differ) if differ else ""))
    print(f"time: {read_time:.1f} s to read, {label_time:.1f} s to count labels, {xor_time:.1f} s to compare")
    if failures or label_failures:
        reasons = [f"{len(failures)} layers outside the router's stack differ"] if failures else []
        reasons += [f"labels differ on {len(label_failures)} layers"] if label_failures else []
        print(f"FAIL: {', '.join(reasons)}")
        sys.exit(1)
    label_count = sum(sum(found.values()) for found in start_labels.values())
    if differ:
        print(f"PASS: {len(differ)} of {len(layers)} layers differ, all in the router's stack, "
              f"and all {label_count} labels match")
    else:
        print(f"PASS: no layer differs, {len(layers)} compared, and all {label_count} labels match")


if __name__ == "__main__":
    main()
