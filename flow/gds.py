#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the cells' own layouts merged in."""

import argparse
import sys
from pathlib import Path

import klayout.db as db

# LEF layer, GDS layer, and the datatypes of its drawing, pin and label shapes
ROUTING_LAYERS = {
    "li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72,
}
CUT_LAYERS = {"mcon": 67, "via": 68, "via2": 69, "via3": 70, "via4": 71}
DRAWING, PIN, LABEL, CUT = 20, 16, 5, 44


def layer_map_text():
    lines = []
    for name, number in ROUTING_LAYERS.items():
        lines.append(f"{name} NET,SPNET,VIA,FILL,LEFOBS {number} {DRAWING}")
        lines.append(f"{name} PIN,LEFPIN {number} {PIN}")
        lines.append(f"NAME {name}/PIN {number} {LABEL}")
    for name, number in CUT_LAYERS.items():
        lines.append(f"{name} NET,SPNET,VIA,FILL,LEFOBS {number} {CUT}")
    lines.append("DIEAREA ALL 235 4")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--lef", action="append", required=True, type=Path)
    parser.add_argument("--gds", action="append", required=True, type=Path, help="cell layouts")
    parser.add_argument("--top", required=True)
    parser.add_argument("--map", required=True, type=Path, help="layer map written for the reader")
    parser.add_argument("out", type=Path)
    args = parser.parse_args()

    for path in [args.def_file, *args.lef, *args.gds]:
        if not path.is_file():
            sys.exit(f"gds: missing {path}")

    # the DEF with every LEF named here and none found beside it, so that no
    # via or macro is taken from elsewhere
    args.map.write_text(layer_map_text())
    config = db.LEFDEFReaderConfiguration()
    config.map_file = str(args.map.resolve())
    config.read_lef_with_def = False
    config.lef_files = [str(path.resolve()) for path in args.lef]
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_net_names = False
    config.produce_inst_names = False
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(str(args.def_file), options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # cells
    # The reader draws each cell from its LEF abstract. Those shapes are
    # cleared and the cell's own layout is read over it, so every placed
    # cell must have one.
    placed = {layout.cell(index).name for index in top.each_child_cell()}
    vias = {name for name in placed if name.startswith("VIA_") or layout.cell(name).is_proxy()}
    abstracts = placed - vias
    for name in abstracts:
        layout.cell(name).clear()
    cell_options = db.LoadLayoutOptions()
    cell_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in args.gds:
        layout.read(str(path), cell_options)
    empty = sorted(name for name in abstracts if layout.cell(name).is_empty()
                   and layout.cell(name).child_cells() == 0)
    if empty:
        sys.exit(f"gds: {len(empty)} placed cells have no layout, such as {empty[0]}")

    # pins
    # The block's pin shapes come on the pin datatype alone. They are copied
    # to the drawing datatype, so that the metal of a pin is drawn too.
    copied = 0
    for number in ROUTING_LAYERS.values():
        pins = layout.find_layer(number, PIN)
        if pins is None:
            continue
        drawing = layout.layer(number, DRAWING)
        for shape in top.shapes(pins).each():
            top.shapes(drawing).insert(shape)
            copied += 1
    if not copied:
        sys.exit("gds: the block has no pin shapes")

    # only the block and what it places
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)
    layout.write(str(args.out))
    print(f"gds: {args.out}, {len(abstracts)} cell layouts merged, {copied} pin shapes drawn")


if __name__ == "__main__":
    main()
