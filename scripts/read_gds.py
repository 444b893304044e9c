#!/usr/bin/env python3
"""Reads each level's hand-off GDS back and compares its outline with the abstract's SIZE.

usage: read_gds.py TECH_JSON BUILD_DIR LEVEL...
"""

import json
import re
import sys
from pathlib import Path

import klayout.db as kdb


def abstract_size(lef_path, level):
    text = lef_path.read_text()
    macro = re.search(rf"^MACRO {level}\n(.*?)^END {level}", text, re.MULTILINE | re.DOTALL)
    size = macro and re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", macro.group(1), re.MULTILINE)
    if not size:
        sys.exit(f"read_gds: {lef_path} has no SIZE for {level}")
    return float(size.group(1)), float(size.group(2))


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    tech_json, build = sys.argv[1], Path(sys.argv[2])
    with open(tech_json) as handle:
        kit_macros = set(json.load(handle)["macros"])

    errors = 0
    for level in sys.argv[3:]:
        handoff = build / level / "handoff"
        width, height = abstract_size(handoff / f"{level}.lef", level)
        layout = kdb.Layout()
        try:
            layout.read(str(handoff / f"{level}.gds"))
        except RuntimeError as error:
            print(f"read_gds: error: {error}")
            errors += 1
            continue
        tops = [cell.name for cell in layout.top_cells()]
        if tops != [level]:
            print(f"read_gds: error: {level}.gds has top cells {tops}")
            errors += 1
            continue
        box = layout.top_cell().dbbox()
        # one database unit of slack for the rounding of the abstract's SIZE
        tolerance = layout.dbu
        if abs(box.left) > tolerance or abs(box.bottom) > tolerance or \
                abs(box.right - width) > tolerance or abs(box.top - height) > tolerance:
            print(f"read_gds: error: {level}.gds spans {box}, its abstract 0 0 {width} {height}")
            errors += 1
        empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
        unknown = [name for name in empty if name not in kit_macros]
        if unknown:
            print(f"read_gds: error: {level}.gds has empty cells {' '.join(unknown)}")
            errors += 1
        print(f"read_gds: {level}.gds top cell {level}, {box.width():.3f} x {box.height():.3f} um, "
              f"{layout.cells()} cells, kit macros without layout: {' '.join(empty) or 'none'}")
    if errors:
        sys.exit(f"read_gds: {errors} errors")


if __name__ == "__main__":
    main()
