#!/usr/bin/env python3
"""Track share that the detailed route spends inside single gcells, by layer, as the global route's adjustments."""

import argparse
import math
import re
import sys
from pathlib import Path

LAYERS = ("met1", "met2", "met3", "met4")
POINT = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)"


class ParseError(Exception):
    pass


def read_def(path):
    """Tracks, gcell grid, die and the routed segments and vias of signal nets."""
    if not path.is_file():
        raise ParseError(f"missing {path}")
    pitches = {}
    grid = {}
    die = None
    units = None
    segments = []
    vias = []
    in_nets = False
    current = None
    with open(path) as text:
        for number, line in enumerate(text, start=1):
            words = line.split()
            if not words:
                continue
            if not in_nets:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    values = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = (values[0], values[1], values[2], values[3])
                elif words[0] == "TRACKS" and words[-2] in LAYERS:
                    axis = words[1]
                    pitch = int(words[6])
                    pitches.setdefault(words[-2], {})[axis] = pitch
                elif words[0] == "GCELLGRID":
                    grid[words[1]] = int(words[6])
                elif words[0] == "NETS":
                    in_nets = True
                continue
            if words[0] == "END" and words[1:2] == ["NETS"]:
                break
            if words[0] == "-":
                current = "SIGNAL"
                continue
            if "USE" in words:
                current = words[words.index("USE") + 1]
            if current not in ("SIGNAL", "CLOCK"):
                continue
            found = re.search(r"(?:ROUTED|NEW)\s+(\w+)\s+(.*)$", line)
            if not found or found.group(1) not in LAYERS:
                continue
            layer, rest = found.groups()
            points = re.findall(POINT, rest)
            if "RECT" in rest:
                continue
            if len(points) == 2:
                (x1, y1), (x2, y2) = points
                x1, y1 = int(x1), int(y1)
                x2 = x1 if x2 == "*" else int(x2)
                y2 = y1 if y2 == "*" else int(y2)
                segments.append((layer, x1, y1, x2, y2))
            elif len(points) == 1 and re.search(r"\)\s+\w+\s*;?\s*$", rest):
                x, y = (int(value) for value in points[0])
                vias.append((layer, x, y))
            else:
                raise ParseError(f"{path}:{number}: unparsed route: {line.strip()}")
    for name, value in (("UNITS", units), ("DIEAREA", die)):
        if value is None:
            raise ParseError(f"{path}: no {name}")
    if set(grid) != {"X", "Y"}:
        raise ParseError(f"{path}: no GCELLGRID in both axes")
    for layer in LAYERS:
        if layer not in pitches:
            raise ParseError(f"{path}: no TRACKS for {layer}")
    if not segments:
        raise ParseError(f"{path}: no routed signal wires")
    return units, die, grid, pitches, segments, vias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="routed DEF")
    parser.add_argument("--directions", default="met1:X met2:Y met3:X met4:Y",
                        help="preferred direction of each layer, X for horizontal wires")
    parser.add_argument("--percentile", type=float, default=90.0)
    parser.add_argument("--region", default="",
                        help="x0,y0,x1,y1 in um: only gcells inside it count, such as the band between the macros")
    args = parser.parse_args()

    directions = dict(item.split(":") for item in args.directions.split())
    try:
        units, die, grid, pitches, segments, vias = read_def(args.def_file)
    except ParseError as error:
        print(f"route_demand: {error}")
        print("ROUTE DEMAND FAIL (input)")
        return 1

    step_x, step_y = grid["X"], grid["Y"]
    region = None
    if args.region:
        region = [round(float(value) * units) for value in args.region.split(",")]

    # Wire that starts and ends in one gcell uses tracks that the global
    # route never sees, since it counts only wires across gcell edges. Each
    # via takes a pad of one pitch on both of its layers.
    local = {layer: {} for layer in LAYERS}
    crossing = {layer: 0 for layer in LAYERS}
    for layer, x1, y1, x2, y2 in segments:
        cell = (x1 // step_x, y1 // step_y)
        if cell == (x2 // step_x, y2 // step_y):
            local[layer][cell] = local[layer].get(cell, 0) + abs(x2 - x1) + abs(y2 - y1)
        else:
            crossing[layer] += abs(x2 - x1) + abs(y2 - y1)
    above = {"met1": "met2", "met2": "met3", "met3": "met4"}
    for layer, x, y in vias:
        cell = (x // step_x, y // step_y)
        for pad_layer in (layer, above.get(layer)):
            if pad_layer in local:
                pitch = pitches[pad_layer]["Y" if directions[pad_layer] == "X" else "X"]
                local[pad_layer][cell] = local[pad_layer].get(cell, 0) + pitch

    def inside(cell):
        if region is None:
            return True
        x, y = cell[0] * step_x, cell[1] * step_y
        return region[0] <= x and x + step_x <= region[2] and region[1] <= y and y + step_y <= region[3]

    print(f"track share used inside single gcells of {step_x / units:.1f} x {step_y / units:.1f} um, "
          f"from {args.def_file.name}" + (f", region {args.region} um" if region else ""))
    print(f"{'layer':<6} {'gcells':>7} {'mean':>6} {'median':>7} {'p' + format(args.percentile, 'g'):>6} "
          f"{'local um':>10} {'across um':>10}  adjustment")
    adjustments = []
    for layer in LAYERS:
        # tracks along the preferred direction, each as long as the gcell
        along_x = directions[layer] == "X"
        pitch = pitches[layer]["Y" if along_x else "X"]
        capacity = (step_y // pitch) * step_x if along_x else (step_x // pitch) * step_y
        shares = sorted(length / capacity for cell, length in local[layer].items() if inside(cell))
        if not shares:
            print(f"{layer:<6} no local wire")
            print("ROUTE DEMAND FAIL")
            return 1
        position = (len(shares) - 1) * args.percentile / 100
        tail = shares[min(len(shares) - 1, math.ceil(position))]
        adjustment = math.ceil(tail * 20) / 20
        adjustments.append(f"{layer} {adjustment:.2f}")
        print(f"{layer:<6} {len(shares):7d} {sum(shares) / len(shares):6.3f} {shares[len(shares) // 2]:7.3f} "
              f"{tail:6.3f} {sum(local[layer].values()) / units:10.0f} {crossing[layer] / units:10.0f}  "
              f"{adjustment:.2f}")
    print(f"route_adjustments {{{' '.join(adjustments)}}}")
    print("ROUTE DEMAND DONE")
    return 0


if __name__ == "__main__":
    sys.exit(main())
