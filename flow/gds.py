#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db

PIN_DATATYPE = 16
DRAWING_DATATYPE = 20
METALS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the layouts of its cells and macros.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the kit's layer map")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True, help="layouts of the cells and macros")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology file names its LEFs relative to the DEF's folder, so
    # they are given here by their full paths instead.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = True
    config.produce_regions = False
    config.produce_placement_blockages = False
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"error: no cell {args.top} in {args.def_file}")

    # The cells of the DEF hold only their LEF abstracts. Each is filled from
    # its own layout with copy_tree, which keeps the cells that the two SRAMs
    # share by name apart instead of merging them.
    sources = []
    for path in args.gds:
        source = db.Layout()
        source.read(path)
        sources.append(source)
    abstracts = [cell for cell in layout.each_cell()
                 if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_")]
    missing = []
    for cell in abstracts:
        found = next((source.cell(cell.name) for source in sources if source.has_cell(cell.name)), None)
        if found is None:
            missing.append(cell.name)
            continue
        cell.clear()
        cell.copy_tree(found)
    if missing:
        sys.exit(f"error: no layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")

    # Port shapes are read as pins alone, so each is drawn as metal too, and
    # wires from the level above end on real metal.
    for name, number in METALS.items():
        pins = layout.find_layer(number, PIN_DATATYPE)
        if pins is None:
            continue
        drawing = layout.layer(number, DRAWING_DATATYPE)
        top.shapes(drawing).insert(top.shapes(pins))

    final = db.Layout()
    final.dbu = layout.dbu
    final.create_cell(args.top).copy_tree(top)
    final.write(args.out)
    print(f"gds: {args.out}, {len(abstracts)} cells and macros from {len(args.gds)} layouts")


if __name__ == "__main__":
    main()
