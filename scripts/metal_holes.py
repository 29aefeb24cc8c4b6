#!/usr/bin/env python3
"""Find the holes in the routed metal that the PDK's minimum hole area rules
(m1.7 to m4.7) forbid, and write a patch of each hole's net over it."""

import argparse
import sys
from pathlib import Path

import klayout.db as db

# the PDK's minimum hole area of each routing layer, um2
MIN_HOLE_AREA = {"met1": 0.14, "met2": 0.14, "met3": 0.2, "met4": 0.2}
NET_KEY = 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--lef", action="append", required=True, type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--map", required=True, type=Path, help="layer map written for the reader")
    parser.add_argument("out", type=Path, help="Tcl list of patches: net, layer and box in um")
    args = parser.parse_args()

    for path in [args.def_file, *args.lef]:
        if not path.is_file():
            sys.exit(f"metal_holes: missing {path}")

    args.map.write_text("".join(f"{name} NET,SPNET,VIA {number} 0\n"
                                for number, name in enumerate(MIN_HOLE_AREA, start=1)))
    config = db.LEFDEFReaderConfiguration()
    config.map_file = str(args.map.resolve())
    config.read_lef_with_def = False
    config.lef_files = [str(path.resolve()) for path in args.lef]
    config.produce_net_names = True
    config.net_property_name = NET_KEY
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_pins = False
    config.produce_lef_pins = False
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(str(args.def_file), options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"metal_holes: no cell {args.top} in {args.def_file}")
    dbu = layout.dbu

    # Holes are read from the block's own wiring, which is where the router
    # closes a loop; the cells' metal lies inside their own outlines.
    patches = []
    failures = []
    for number, name in enumerate(MIN_HOLE_AREA, start=1):
        index = layout.find_layer(number, 0)
        if index is None:
            failures.append(f"no {name} shapes in {args.def_file}")
            continue
        shapes = top.shapes(index)
        metal = db.Region(top.begin_shapes_rec(index))
        limit = MIN_HOLE_AREA[name] / dbu ** 2
        holes = [hole for hole in metal.merged().holes().each() if hole.area() < limit]
        for hole in holes:
            around = hole.bbox().enlarged(1, 1)
            nets = set()
            for shape in shapes.each_overlapping(around):
                net = shape.property(NET_KEY)
                if net is not None:
                    nets.add(str(net))
            where = f"{name} hole of {hole.area() * dbu ** 2:.3f} um2 at {hole.bbox().center().to_dtype(dbu)}"
            if len(nets) != 1:
                failures.append(f"{where} lies between nets {sorted(nets)}")
                continue
            net = nets.pop()
            for box in db.Region(hole).decompose_trapezoids_to_region().each():
                rect = box.bbox()
                corners = " ".join(f"{value * dbu:.3f}" for value in (rect.left, rect.bottom, rect.right, rect.top))
                patches.append(f"{{{net} {name} {corners}}}")
            print(f"metal_holes: {where} in net {net}")

    for failure in failures:
        print(f"metal_holes: {failure}")
    if failures:
        return 1
    args.out.write_text("set metal_hole_patches {\n" + "".join(f"    {patch}\n" for patch in patches) + "}\n")
    print(f"metal_holes: {len(patches)} patches written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
