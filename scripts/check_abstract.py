#!/usr/bin/env python3
"""A block's LEF abstract against its GDS: outline, pins, their layers and sides, and obstructions."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

import klayout.db as db

LAYERS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
DRAWING, PIN, LABEL, OUTLINE = 20, 16, 5, (235, 4)
# Every wire of the block on met1 to met4 must lie under an obstruction or
# a pin of the same layer, and those layers must be closed over the whole
# outline but for the pins' own access. On met5 only the straps are covered.
CLOSED_LAYERS = ("met1", "met2", "met3", "met4")
# Open met1 to met4 area left beside each pin for its access, in um2: a pin
# of 0.14 x 0.49 um with the abstract's clearance round it is well under 5.
ACCESS_AREA_UM2 = 5.0


class AbstractError(Exception):
    pass


def read_lef(path, top):
    units = None
    size = None
    pins = {}
    obstructions = {}
    macro = pin = layer = None
    section = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#")[0].replace(";", " ; ").split()
        if not words:
            continue
        key = words[0]
        if key == "DATABASE" and words[1:3] == ["MICRONS"]:
            continue
        if key == "DATABASE" and len(words) >= 3 and words[1] == "MICRONS":
            units = int(words[2])
        elif key == "MACRO" and len(words) == 2:
            macro = words[1]
        elif macro != top:
            continue
        elif key == "SIZE":
            if len(words) != 5 or words[2] != "BY":
                raise AbstractError(f"{path}:{number}: unparsed line: {line.strip()}")
            size = (float(words[1]), float(words[3]))
        elif key == "ORIGIN":
            if [float(word) for word in words[1:3]] != [0.0, 0.0]:
                raise AbstractError(f"{path}:{number}: origin is not 0 0")
        elif key == "PIN" and len(words) == 2:
            pin, section = words[1], "pin"
            pins[pin] = {"use": "SIGNAL", "shapes": []}
        elif key == "USE" and section == "pin":
            pins[pin]["use"] = words[1]
        elif key == "OBS":
            section, layer = "obs", None
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            try:
                box = tuple(float(word) for word in words[1:5])
            except ValueError:
                raise AbstractError(f"{path}:{number}: unparsed line: {line.strip()}") from None
            if len(words) != 6 or layer is None:
                raise AbstractError(f"{path}:{number}: unparsed line: {line.strip()}")
            if section == "pin":
                pins[pin]["shapes"].append((layer, box))
            elif section == "obs":
                obstructions.setdefault(layer, []).append(box)
            else:
                raise AbstractError(f"{path}:{number}: shape outside a pin or obstruction")
        elif key in ("POLYGON", "PATH", "VIA"):
            raise AbstractError(f"{path}:{number}: unparsed line: {line.strip()}")
        elif key == "END" and len(words) == 2 and words[1] == pin:
            pin, section = None, None
        elif key == "END" and len(words) == 2 and words[1] == top:
            macro = None
    if units is None or size is None:
        raise AbstractError(f"{path}: no units or no size of macro {top}")
    if not pins:
        raise AbstractError(f"{path}: macro {top} has no pins")
    return units, size, pins, obstructions


def side(box, width, height):
    left, bottom, right, top = box
    sides = [name for name, touches in (("west", left <= 0), ("east", right >= width),
                                        ("south", bottom <= 0), ("north", top >= height)) if touches]
    return "+".join(sides) or "inside"


def pin_sides(path):
    """Each side's port patterns, from the block's settings."""
    text = Path(path).read_text()
    found = re.search(r"^set pin_sides \{(.*?)^\}", text, re.S | re.M)
    if not found:
        raise AbstractError(f"{path}: no pin_sides")
    sides = {}
    for number, line in enumerate(found.group(1).splitlines(), 1):
        if not line.strip():
            continue
        entry = re.fullmatch(r"\s*(north|south|east|west)\s+\{([^{}]*)\}\s*", line)
        if not entry:
            raise AbstractError(f"{path}: unparsed line in pin_sides: {line.strip()}")
        sides[entry.group(1)] = entry.group(2).split()
    return sides


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--settings", required=True, help="the block's settings, for pin_sides")
    args = parser.parse_args()

    faults = []
    try:
        units, size, pins, obstructions = read_lef(args.lef, args.top)
        planned = pin_sides(args.settings)
        layout = db.Layout()
        layout.read(args.gds)
    except (OSError, RuntimeError, AbstractError) as error:
        print(f"check_abstract: {error}")
        return 1
    top = layout.cell(args.top)
    if top is None:
        print(f"check_abstract: no cell {args.top} in {args.gds}")
        return 1
    scale = 1.0 / layout.dbu
    if abs(scale - units) > 1e-6:
        print(f"check_abstract: the GDS has {scale:g} units a micron, the abstract {units}")
        return 1

    def box_of(rect):
        return db.Box(*(round(value * units) for value in rect))

    # outline
    outline_layer = layout.find_layer(*OUTLINE)
    outlines = [] if outline_layer is None else [shape.bbox() for shape in top.shapes(outline_layer).each()]
    if len(outlines) != 1:
        print(f"check_abstract: {len(outlines)} outlines on {OUTLINE[0]}/{OUTLINE[1]} in {args.gds}")
        return 1
    die = outlines[0]
    width, height = box_of((0, 0, *size)).right, box_of((0, 0, *size)).top
    if (die.left, die.bottom, die.right, die.top) != (0, 0, width, height):
        faults.append(f"outline: {size[0]:g} x {size[1]:g} um in the abstract, {die.width() / units:g} x "
                      f"{die.height() / units:g} um at ({die.left / units:g}, {die.bottom / units:g}) in the layout")
    if not top.bbox().inside(die):
        faults.append(f"outline: the layout's shapes reach {top.bbox()}, beyond its outline")

    # pins in the layout: each label on the pin shape that holds it
    layout_pins = {}
    for name, number in LAYERS.items():
        shapes_layer = layout.find_layer(number, PIN)
        labels_layer = layout.find_layer(number, LABEL)
        if labels_layer is None:
            continue
        boxes = [] if shapes_layer is None else [shape.bbox() for shape in top.shapes(shapes_layer).each()]
        labelled = set()
        for label in top.shapes(labels_layer).each():
            if not label.is_text():
                continue
            point = label.text.trans.disp
            held = [index for index, box in enumerate(boxes) if box.contains(db.Point(point.x, point.y))]
            if not held:
                faults.append(f"pin {label.text.string}: label on {name} outside any pin shape")
            for index in held:
                labelled.add(index)
                layout_pins.setdefault(label.text.string, set()).add((name, boxes[index]))
        for index, box in enumerate(boxes):
            if index not in labelled:
                faults.append(f"{name} pin shape {box} has no label")

    # pins: names, layers, sides and shapes
    for name in sorted(pins.keys() - layout_pins.keys()):
        faults.append(f"pin {name} of the abstract is not in the layout")
    for name in sorted(layout_pins.keys() - pins.keys()):
        faults.append(f"pin {name} of the layout is not in the abstract")
    for name in sorted(pins.keys() & layout_pins.keys()):
        abstract = {(layer, box_of(rect)) for layer, rect in pins[name]["shapes"]}
        drawn = layout_pins[name]

        def placement(shapes):
            return ", ".join(sorted(f"{layer} on the {side((box.left, box.bottom, box.right, box.top), width, height)} side"
                                    for layer, box in set(shapes)))

        if abstract != drawn:
            if placement(abstract) != placement(drawn):
                faults.append(f"pin {name}: {placement(abstract)} in the abstract, {placement(drawn)} in the layout")
            else:
                faults.append(f"pin {name}: shapes differ, {sorted(map(str, abstract))} against "
                              f"{sorted(map(str, drawn))}")
        if pins[name]["use"] in ("POWER", "GROUND"):
            continue
        expected = [where for where, patterns in planned.items()
                    if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        found = {side((box.left, box.bottom, box.right, box.top), width, height) for _, box in abstract}
        if len(expected) != 1:
            faults.append(f"pin {name}: {len(expected)} sides planned in the settings")
        elif found != set(expected):
            faults.append(f"pin {name}: on the {', '.join(sorted(found))} side, planned {expected[0]}")

    # obstructions
    print(f"{args.lef} against {args.gds}")
    print(f"outline {size[0]:g} x {size[1]:g} um, {len(pins)} pins")
    outline = db.Region(die)
    for name, number in LAYERS.items():
        covered = db.Region([box_of(rect) for rect in obstructions.get(name, [])])
        pin_region = db.Region([box_of(rect) for pin in pins.values() for layer, rect in pin["shapes"]
                                if layer == name])
        covered = (covered + pin_region).merged()
        open_region = outline - covered
        open_area = open_region.area() / units ** 2
        drawing = layout.find_layer(number, DRAWING)

        # every shape lies inside the outline, so only the open part is searched
        uncovered = db.Region()
        if drawing is not None and not open_region.is_empty():
            uncovered = db.Region(top.begin_shapes_rec(drawing)) & open_region
        if not uncovered.is_empty():
            box = uncovered.bbox()
            faults.append(f"{name}: {uncovered.area() / units ** 2:.3f} um2 of the layout's metal outside the "
                          f"abstract's obstructions and pins, within {box.left / units:g} {box.bottom / units:g} "
                          f"{box.right / units:g} {box.top / units:g}")
        line = f"{name}: {len(obstructions.get(name, []))} obstructions, {open_area:.1f} um2 of the outline open"
        if name in CLOSED_LAYERS:
            limit = ACCESS_AREA_UM2 * len(pins)
            line += f" (at most {limit:g} um2 for pin access)"
            if open_area > limit:
                faults.append(f"{name}: {open_area:.1f} um2 of the outline is open, more than {limit:g} um2")
        else:
            # nothing beyond the straps' own extent is closed to the top
            metal = db.Region() if drawing is None else db.Region(top.begin_shapes_rec(drawing))
            extent = db.Region(metal.bbox())
            beyond = (covered - pin_region) - extent
            line += f", {(covered - metal).area() / units ** 2:.0f} um2 closed between straps"
            if not beyond.is_empty():
                faults.append(f"{name}: {beyond.area() / units ** 2:.1f} um2 of obstruction beyond the straps, "
                              f"within {beyond.bbox()}")
        print(line)

    for fault in faults:
        print(fault)
    if faults:
        print(f"check_abstract: {len(faults)} faults")
        return 1
    print("check_abstract: the abstract agrees with the layout")
    return 0


if __name__ == "__main__":
    sys.exit(main())
