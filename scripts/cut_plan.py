#!/usr/bin/env python3
"""Nets between the units and across the band's cuts, planned or measured.

The plan reads the synthesized netlist in the floorplan's DEF: a unit with
macros stands at their middle, every other unit at the middle of its
region, the top's own cells in the logic column, and ports on their edges.
A measured count reads a placed or global-routed DEF and takes each pin
where its cell stands. A net crosses a cut when its pins lie on both sides.
The cuts run through the band under the middle of each macro column and
along both edges of the logic column, where the band is the only way
through, and each is held to a share of the band's horizontal tracks.
"""

import argparse
import re
import sys
import tkinter
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import clean, def_sections, read_lef_cells, read_settings, statements  # noqa: E402

# the interfaces that the plan covers, each as the unit pairs that carry it
INTERFACES = [
    ("pose into the transform", [("u_regs", "u_transform"), ("u_control", "u_transform"),
                                 ("u_solver", "u_transform")]),
    ("transformed point into the search", [("u_transform", "u_voxel_index"), ("u_transform", "u_search")]),
    ("correspondence out of the search", [("u_search", "u_nearest"), ("u_nearest", "u_gate")]),
    ("table write bus to the index and banks", [("u_regs", "u_voxel_index"), ("u_regs", "u_search"),
                                                ("u_bridge", "u_voxel_index"), ("u_bridge", "u_search")]),
    ("index entry to the banks", [("u_voxel_index", "u_search")]),
    ("accumulator into the solver", [("u_accumulator", "u_solver")]),
]
CUT_SHARE = 2.0 / 3.0


class PlanError(Exception):
    pass


def unit_of(name):
    found = re.match(r"(u_[^.\[]+)\.", name)
    return found.group(1) if found else "top"


def tcl_dict(text):
    """A Tcl list of names and values, the values split again where they are lists."""
    interpreter = tkinter.Tcl()
    words = [str(word) for word in interpreter.splitlist(text)]
    result = {}
    for name, value in zip(words[0::2], words[1::2]):
        items = [str(item) for item in interpreter.splitlist(value)]
        result[name] = items if len(items) > 1 else value
    return result


def read_tech_pitches(path):
    pitches, directions = {}, {}
    layer = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif layer and words[:1] == ["PITCH"]:
            pitches[layer] = float(words[1])
        elif layer and words[:1] == ["DIRECTION"]:
            directions[layer] = words[1]
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
            layer = None
    return pitches, directions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--tech", required=True, help="the flow's technology set-up (tech.tcl)")
    parser.add_argument("--tlef", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--measured", action="store_true", help="count from the cells' places in the DEF")
    parser.add_argument("--check", action="store_true", help="fail where a cut's count is over its share")
    args = parser.parse_args()
    for path in [args.def_file, args.settings, args.tech, args.tlef, *args.lef]:
        if not Path(path).is_file():
            raise PlanError(f"missing {path}")

    settings = read_settings(args.settings, args.tech)
    cells = read_lef_cells(args.lef)
    pitches, directions = read_tech_pitches(args.tlef)
    header, sections = def_sections(args.def_file)
    dbu = header["dbu"]
    rows = [(int(x), int(y), int(count) * int(step)) for x, y, _, count, _, step, _ in header["rows"]]
    if not rows:
        raise PlanError("the DEF has no rows")
    site_height = round(cells[settings["tech_tap_cell"]]["size"][1] * dbu)
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] for r in rows), max(r[1] for r in rows) + site_height)
    halo = float(settings["macro_halo"]) * dbu

    # components and macros
    components = {}
    for statement in statements(sections["COMPONENTS"]):
        found = re.match(r"-\s+(\S+)\s+(\S+)(?:.*?\+\s+(PLACED|FIXED|FIRM|COVER|UNPLACED)\s*"
                         r"(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?)?", statement, re.S)
        if not found:
            raise PlanError(f"unread component: {statement[:80]}")
        name, master, status, x, y, orient = found.groups()
        if master not in cells:
            raise PlanError(f"{name} has an unknown master {master}")
        width, height = cells[master]["size"]
        components[clean(name)] = {"master": master, "status": status,
                                   "x": None if x is None else int(x) + width * dbu / 2,
                                   "y": None if y is None else int(y) + height * dbu / 2,
                                   "area": width * height, "block": cells[master]["block"],
                                   "box": None if x is None else (int(x), int(y), int(x) + round(width * dbu),
                                                                   int(y) + round(height * dbu))}
    macros = {name: item for name, item in components.items() if item["block"]}
    if len(macros) != len(settings["macro_patterns"]):
        raise PlanError(f"{len(macros)} macros in the DEF, {len(settings['macro_patterns'])} planned")
    columns = defaultdict(list)
    for name, item in macros.items():
        if item["box"] is None:
            raise PlanError(f"macro {name} has no place")
        columns[(item["box"][0], item["box"][2])].append(name)
    spans = sorted(columns)
    after = int(settings["logic_column_after"])
    logic = (spans[after - 1][1], spans[after][0])
    band = (max(item["box"][3] for item in macros.values() if item["box"][1] == core[1]),
            min(item["box"][1] for item in macros.values() if item["box"][1] != core[1]))

    # regions of the units
    regions = {}
    region_x = {"logic": (logic[0] + logic[1]) / 2, "west": (core[0] + logic[0]) / 2,
                "east": (logic[1] + core[2]) / 2}
    unit_regions = settings["unit_regions"]
    for region, units in unit_regions.items():
        for unit in units:
            regions[unit] = region

    # planned x of a unit with macros: the middle of its macros
    macro_x = defaultdict(list)
    for name, item in macros.items():
        macro_x[unit_of(name)].append(item["x"])

    def planned_x(name, item):
        unit = unit_of(name)
        if item["block"]:
            return item["x"]
        if unit in macro_x:
            return sum(macro_x[unit]) / len(macro_x[unit])
        if unit in regions:
            return region_x[regions[unit]]
        return region_x["logic"]

    # ports
    ports = {}
    for statement in statements(sections["PINS"]):
        name = clean(statement.split()[1])
        found = re.search(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        ports[name] = int(found.group(1)) if found else None
    pin_sides = settings["pin_sides"]

    def port_x(name):
        if args.measured:
            if ports.get(name) is None:
                raise PlanError(f"port {name} has no place")
            return ports[name]
        base = name.split("[")[0]
        for side, patterns in pin_sides.items():
            if any(re.fullmatch(pattern.replace("*", ".*"), base) for pattern in patterns):
                return core[0] if side == "west" else core[2] if side == "east" else region_x["logic"]
        raise PlanError(f"port {name} has no side")

    # nets
    unit_pairs = defaultdict(int)
    net_units = []
    cuts = []
    for index, (left, right) in enumerate(spans):
        cuts.append((f"under macro column {index}", (left + right) / 2))
        if index == after - 1:
            cuts.append(("logic column, west edge", logic[0]))
        if index == after:
            cuts.insert(len(cuts) - 1, ("logic column, east edge", logic[1]))
    crossing = defaultdict(int)
    crossing_pairs = defaultdict(lambda: defaultdict(int))
    supplies = {"VPWR", "VGND"}
    for statement in statements(sections["NETS"]):
        name = clean(statement.split()[1])
        if name in supplies:
            continue
        connections = [(clean(instance), pin) for instance, pin in
                       re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])]
        xs, units = [], set()
        for instance, pin in connections:
            if instance == "PIN":
                xs.append(port_x(pin))
                units.add("port")
                continue
            item = components.get(instance)
            if item is None:
                raise PlanError(f"net {name} names an unknown cell {instance}")
            units.add(unit_of(instance))
            if args.measured:
                if item["x"] is None:
                    raise PlanError(f"cell {instance} has no place")
                xs.append(item["x"])
            else:
                xs.append(planned_x(instance, item))
        if len(connections) < 2:
            continue
        named = sorted(unit for unit in units if unit not in ("top", "port"))
        net_units.append(set(named))
        for first in range(len(named)):
            for second in range(first + 1, len(named)):
                unit_pairs[(named[first], named[second])] += 1
        low, high = min(xs), max(xs)
        for label, x in cuts:
            if low < x < high:
                crossing[label] += 1
                key = "+".join(named) if 0 < len(named) <= 4 else f"{len(named)} units" if named else "top"
                crossing_pairs[label][key] += 1

    # units
    print(f"cut plan: {'measured from places in' if args.measured else 'planned on'} {args.def_file}")
    print(f"logic column x {logic[0] / dbu:.2f} to {logic[1] / dbu:.2f} um, band y {band[0] / dbu:.2f} to "
          f"{band[1] / dbu:.2f} um")
    areas = defaultdict(float)
    counts = defaultdict(int)
    for name, item in components.items():
        if item["block"] or "TAP" in name.upper() and "tapvpwrvgnd" in item["master"]:
            continue
        areas[unit_of(name)] += item["area"]
        counts[unit_of(name)] += 1
    halo_boxes = [(max(item["box"][0] - halo, core[0]), max(item["box"][1] - halo, core[1]),
                   min(item["box"][2] + halo, core[2]), min(item["box"][3] + halo, core[3]))
                  for item in macros.values()]
    boxes = {"logic": (logic[0], core[1], logic[1], core[3]), "west": (core[0], band[0], logic[0], band[1]),
             "east": (logic[1], band[0], core[2], band[1])}

    def free(box):
        total = (box[2] - box[0]) * (box[3] - box[1])
        for other in halo_boxes:
            width = min(box[2], other[2]) - max(box[0], other[0])
            height = min(box[3], other[3]) - max(box[1], other[1])
            total -= max(width, 0) * max(height, 0)
        return total / dbu ** 2

    print("\nunit            cells     area_um2  region")
    for unit in sorted(areas, key=lambda unit: -areas[unit]):
        print(f"{unit:<15} {counts[unit]:>6} {areas[unit]:>12.0f}  {regions.get(unit, '-')}")
    print("\nregion  rows_um2  synthesized_um2  share")
    for region, box in boxes.items():
        held = sum(areas[unit] for unit, where in regions.items() if where == region)
        print(f"{region:<7} {free(box):>9.0f} {held:>16.0f}  {100 * held / free(box):5.1f}%")

    # interfaces
    print("\ninterface                                 nets  pairs (a net may join several)")
    for label, pairs in INTERFACES:
        total = sum(1 for units in net_units if any(a in units and b in units for a, b in pairs))
        parts = ", ".join(f"{a}-{b} {unit_pairs.get(tuple(sorted((a, b))), 0)}" for a, b in pairs)
        print(f"{label:<41} {total:>4}  {parts}")
    print("\nunit pairs (nets)")
    for (first, second), count in sorted(unit_pairs.items(), key=lambda entry: -entry[1]):
        print(f"  {first}-{second} {count}")

    # cuts
    free_height = (band[1] - band[0] - 2 * halo) / dbu
    adjustments = {layer: float(value) for layer, value in tcl_dict(settings["route_adjustments"]).items()}
    tracks = 0
    for layer in ("met1", "met2", "met3", "met4"):
        if directions.get(layer) == "HORIZONTAL":
            tracks += int(free_height / pitches[layer] * (1 - float(adjustments.get(layer, 0))))
    limit = int(CUT_SHARE * tracks)
    print(f"\nband tracks across a cut: {tracks} (met1 and met3 over {free_height:.2f} um, less the router's "
          f"adjustments); plan limit {limit}")
    print("cut                          x_um    nets  within")
    over = []
    for label, x in cuts:
        count = crossing[label]
        within = count <= limit
        if not within:
            over.append(label)
        top = ", ".join(f"{key} {value}" for key, value in
                        sorted(crossing_pairs[label].items(), key=lambda entry: -entry[1])[:5])
        print(f"{label:<28} {x / dbu:>7.1f} {count:>6}  {'yes' if within else 'NO'}   {top}")
    if args.check and over:
        print(f"cut_plan: FAIL, over the limit at {', '.join(over)}")
        return 1
    print("cut_plan:", "PASS" if not over else "OVER")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except PlanError as error:
        sys.exit(f"cut_plan: FAIL, {error}")
