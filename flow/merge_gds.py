"""GDS merge of a routed level"""

import argparse
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description="Stream a routed DEF and merge the cell layouts into it.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the level")
    parser.add_argument("--top", required=True, help="name of the top cell")
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and block LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="GDS files of the standard cells")
    parser.add_argument("--blocks", nargs="*", default=[], help="GDS files of hardened blocks")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout (regular expression)")
    parser.add_argument("--out", required=True, help="GDS file to write")
    return parser.parse_args()


def shape_count(layout, cell):
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())


def main():
    arguments = parse_arguments()
    errors = 0

    # Read the DEF with every LEF named by its full path
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = arguments.lef
    layout = db.Layout()
    print(f"Reading {arguments.def_file}")
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"no cell {arguments.top} in {arguments.def_file}")

    # Clear the LEF views of cells, keeping the vias that the DEF made
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    vias = {cell.name: (cell.bbox(), shape_count(layout, cell))
            for cell in layout.each_cell() if cell.name.startswith("VIA")}

    # Read the hardened blocks, then the standard cells over their copies
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in arguments.blocks + arguments.gds:
        print(f"Merging {path}")
        layout.read(path, merge)

    # A block's via of the same name must have the same shapes as the level's own
    for name, (box, count) in vias.items():
        cell = layout.cell(name)
        if cell.bbox() != box or shape_count(layout, cell) != count:
            print(f"Error: via {name} differs between this level and a block")
            errors += 1

    # Copy the top cell and what it uses into a clean layout
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(arguments.top).copy_tree(top)

    # Check that every cell has a layout
    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    for cell in result.each_cell():
        if cell.is_empty() and cell.name != arguments.top:
            if allowed and allowed.fullmatch(cell.name):
                print(f"Cell {cell.name} has no layout and stays a black box")
            else:
                print(f"Error: cell {cell.name} has no layout")
                errors += 1

    if errors:
        sys.exit(f"{errors} errors, no GDS written")
    # Leave the dates out of the header, so that the same layout gives the same file
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    result.write(arguments.out, options)
    print(f"Wrote {arguments.out}")


if __name__ == "__main__":
    main()
