#!/usr/bin/env python3
"""Writes the design description of an ECO's patched copy.

Generated file: the output is written by this script from design.json, with the RTL,
testbench and model paths moved into the patched copy. Nothing else changes.
"""
import glob
import json
import sys


def moved(path, source):
    return f"{source}/{path}"


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: eco_design.py DESIGN_JSON SOURCE_DIR OUTPUT")
    design_path, source, output = sys.argv[1:]
    with open(design_path) as handle:
        design = json.load(handle)

    design["files"] = [moved(path, source) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [moved(path, source) for path in bench["files"]]
    bench["inc"] = [moved(path, source) for path in bench["inc"]]
    design["model"] = moved(design["model"], source)

    # every named file must exist in the copy
    for pattern in design["files"] + bench["files"] + [design["model"]]:
        if not glob.glob(pattern):
            sys.exit(f"eco_design.py: {pattern} matches nothing in the patched copy")

    with open(output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
