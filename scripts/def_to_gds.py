# ==============================================================================
# def_to_gds.py
# Stream a routed DEF with its cell layouts to GDS
# ==============================================================================

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file")
    parser.add_argument("--map", required=True, help="LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="^$")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    technology = db.Technology()
    technology.load(options.tech)
    load_options = technology.load_layout_options
    config = load_options.lefdef_config
    config.map_file = options.map
    config.lef_files = options.lef
    config.read_lef_with_def = True

    layout = db.Layout()
    layout.read(options.def_file, load_options)
    top = layout.cell(options.top)
    if top is None:
        sys.exit(f"error: no cell {options.top} in {options.def_file}")

    # Cells of the DEF are only outlines: their layouts come from the kit's
    # streams. Vias made while reading stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for stream in options.gds:
        layout.read(stream)

    allowed = re.compile(options.allow_empty)
    empty = [cell.name for cell in layout.each_cell()
             if cell.is_empty() and cell.cell_index() != top.cell_index()
             and not allowed.match(cell.name)]
    if empty:
        sys.exit("error: cells without a layout: " + " ".join(sorted(empty)[:20]))

    orphans = [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
    for cell in orphans:
        cell.prune_cell()
    layout.write(options.out)
    print(f"wrote {options.out}: {layout.cells()} cells")


if __name__ == "__main__":
    main()
