#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

# Keys whose paths name the design's own sources and bench, which the copy holds.
SOURCE_LISTS = ["files", "inc"]
BENCH_LISTS = ["files", "inc", "data"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", type=Path)
    parser.add_argument("--root", required=True)
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    design = json.loads(arguments.design.read_text())
    root = arguments.root.rstrip("/")

    def moved(path):
        target = f"{root}/{path}"
        if not Path(target).exists():
            sys.exit(f"FAIL the copy has no {target}")
        return target

    for key in SOURCE_LISTS:
        design[key] = [moved(path) for path in design[key]]
    for key in BENCH_LISTS:
        design["bench"][key] = [moved(path) for path in design["bench"][key]]
    design["model"] = moved(design["model"])

    arguments.out.write_text(json.dumps(design, indent=2) + "\n")
    print(f"wrote {arguments.out}: {len(design['files'])} RTL files and {len(design['bench']['files'])} bench files under {root}")


if __name__ == "__main__":
    main()
