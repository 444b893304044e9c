#!/usr/bin/env python3
"""Streams a routed DEF to GDS with KLayout and merges the kit's cell layouts.

usage: stream_gds.py TECH_JSON DEF GDS [PARTITION.lef PARTITION.gds ...]
"""

import json
import sys

import klayout.db as kdb


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    tech_json, def_path, gds_path = sys.argv[1:4]
    partition_lefs = [path for path in sys.argv[4:] if path.endswith(".lef")]
    partition_gds = [path for path in sys.argv[4:] if path.endswith(".gds")]
    with open(tech_json) as handle:
        setup = json.load(handle)

    technology = kdb.Technology()
    technology.load(setup["klayout_tech"])
    options = technology.load_layout_options
    # The technology file names its LEF relative to the DEF's folder, where
    # it isn't, and the vias would then be lost with only a warning.
    options.lefdef_config.lef_files = [setup["tech_lef"], *setup["cell_lefs"], *setup["macro_lefs"], *partition_lefs]
    options.lefdef_config.read_lef_with_def = False

    layout = kdb.Layout()
    layout.read(def_path, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"stream_gds: {len(tops)} top cells in {def_path}")
    top = tops[0]

    # cell views from the LEF give way to the kit's layouts
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in setup["gds"]:
        layout.read(gds)

    # A partition's stream brings its own copies of the kit's cells, which
    # are the same layouts, so each of its cells replaces the one of its name.
    partition_options = kdb.LoadLayoutOptions()
    partition_options.cell_conflict_resolution = kdb.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for gds in partition_gds:
        layout.read(gds, partition_options)

    streamed = kdb.Layout()
    streamed.dbu = layout.dbu
    streamed.create_cell(top.name).copy_tree(top)

    # The fake SRAMs ship no layout, so they stay empty cells, as the
    # platform's own flow leaves them. Any other empty cell is an error.
    errors = 0
    for cell in streamed.each_cell():
        if cell.is_empty():
            if cell.name in setup["macros"]:
                print(f"stream_gds: {cell.name} has no layout and stays an empty cell")
            else:
                print(f"stream_gds: error: {cell.name} has no layout")
                errors += 1
        elif cell.name != top.name and cell.parent_cells() == 0:
            print(f"stream_gds: error: {cell.name} is not placed in {top.name}")
            errors += 1
    if errors:
        sys.exit(f"stream_gds: {errors} errors, no GDS written")

    streamed.write(gds_path)
    print(f"stream_gds: {gds_path} written, top cell {top.name}, {streamed.cells()} cells")


if __name__ == "__main__":
    main()
