#!/usr/bin/env python3
"""Hold a placed design and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import os
import re
import sys
import tkinter
from collections import defaultdict
from pathlib import Path

SUPPLIES = {"VPWR", "VGND"}
TOP_SIGNAL_LAYER = "met4"
SIGNAL_LAYERS = ["met1", "met2", "met3", "met4"]
GRID_LAYERS = {"met1", "met4", "met5"}
MET5_PER_NET_UM = 50.0
# DEF names of the orientations that the settings give
DEF_ORIENT = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}


class Failures:
    def __init__(self):
        self.items = []

    def check(self, condition, message):
        if not condition:
            self.items.append(message)
        return condition


def read_settings(path, tech):
    interpreter = tkinter.Tcl()
    interpreter.eval(f"source {{{path}}}")
    interpreter.eval(f"source {{{tech}}}")
    value = lambda name: interpreter.getvar(name)
    listed = lambda name: [str(item) for item in interpreter.splitlist(interpreter.getvar(name))]
    settings = {name: value(name) for name in interpreter.eval("info globals").split()
                if interpreter.eval(f"array exists {name}") == "0"}
    settings["macro_patterns"] = [interpreter.splitlist(item) for item in listed("macro_patterns")]
    settings["pin_sides"] = dict(zip(listed("pin_sides")[0::2],
                                     [interpreter.splitlist(item) for item in listed("pin_sides")[1::2]]))
    settings["tech_scan_pairs"] = listed("tech_scan_pairs")
    settings["tech_macro_lefs"] = listed("tech_macro_lefs")
    settings["spare_mix"] = [interpreter.splitlist(item) for item in listed("spare_mix")]
    settings["spare_logic_rows"] = [float(item) for item in listed("spare_logic_rows")]
    orientations = listed("macro_orientations")
    settings["macro_orientations"] = {int(column): dict(zip(*[iter(interpreter.splitlist(rows))] * 2))
                                      for column, rows in zip(orientations[0::2], orientations[1::2])}
    regions = listed("unit_regions")
    settings["unit_regions"] = {name: [str(unit) for unit in interpreter.splitlist(units)]
                                for name, units in zip(regions[0::2], regions[1::2])}
    return settings


def read_lef_cells(paths):
    cells = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                cells[name] = {"size": None, "pins": {}, "block": False}
            elif name and words[0] == "SIZE":
                cells[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS" and words[1] == "BLOCK":
                cells[name]["block"] = True
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                cells[name]["pins"][pin] = words[1]
            elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return cells


def def_sections(path):
    text = open(path).read()
    header = {}
    found = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    header["dbu"] = int(found.group(1))
    found = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    header["die"] = tuple(int(value) for value in found.groups())
    header["rows"] = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    sections = {}
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        sections[name] = found.group(1) if found else ""
    return header, sections


def statements(section):
    return [part.strip() for part in re.split(r";\s*\n", section) if part.strip().startswith("-")]


def clean(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--routed", action="store_true",
                        help="the final routed design, held to the target utilization within a point")
    args = parser.parse_args()

    build = Path(args.build)
    def_file = Path(args.def_file) if args.def_file else build / "3_place.def"
    tech = build / "tech" / "tech.tcl"
    platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "sky130hd" / "lef"
    for path in (def_file, tech, Path(args.settings)):
        if not path.is_file():
            sys.exit(f"check_floorplan: FAIL, missing {path}")

    settings = read_settings(args.settings, tech)
    cells = read_lef_cells([platform / "sky130_fd_sc_hd_merged.lef", *settings["tech_macro_lefs"]])
    header, sections = def_sections(def_file)
    dbu = header["dbu"]
    failures = Failures()
    figures = {}

    # die, core and rows
    die_left, die_bottom, die_right, die_top = header["die"]
    rows = [(int(x), int(y), int(count) * int(step)) for x, y, _, count, _, step, _ in header["rows"]]
    if not failures.check(rows, "the design has no rows"):
        return report(failures, figures)
    site_height = round(cells[settings["tech_tap_cell"]]["size"][1] * dbu)
    core = (min(x for x, _, _ in rows), min(y for _, y, _ in rows),
            max(x + width for x, _, width in rows), max(y for _, y, _ in rows) + site_height)

    components = {}
    for statement in statements(sections["COMPONENTS"]):
        found = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                         statement, re.S)
        if not found:
            failures.check(False, f"unplaced or unread component: {statement.split()[1]}")
            continue
        name, master, status, x, y, orient = found.groups()
        if not failures.check(master in cells, f"{name} has an unknown master {master}"):
            continue
        width, height = (round(size * dbu) for size in cells[master]["size"])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        components[clean(name)] = {"master": master, "status": status, "orient": orient,
                                   "box": (int(x), int(y), int(x) + width, int(y) + height)}

    # macros
    halo = round(float(settings["macro_halo"]) * dbu)
    channel = round(float(settings["macro_channel"]) * dbu)
    macros = {name: item for name, item in components.items() if cells[item["master"]]["block"]}
    failures.check(len(macros) == len(settings["macro_patterns"]),
                   f"{len(macros)} macros placed, {len(settings['macro_patterns'])} planned")
    columns = defaultdict(dict)
    for pattern, row, column in settings["macro_patterns"]:
        matched = [name for name in macros if re.search(pattern, name)]
        if not failures.check(len(matched) == 1, f"macro pattern {pattern} matches {len(matched)} macros"):
            continue
        macro = macros[matched[0]]
        left, bottom, right, top = macro["box"]
        failures.check(macro["status"] in ("FIXED", "FIRM"), f"{matched[0]} is not fixed")
        planned = settings["macro_orientations"].get(int(column), {}).get(row)
        failures.check(planned is not None and macro["orient"] == DEF_ORIENT.get(planned),
                       f"{matched[0]} is {macro['orient']}, column {column} {row} is {planned}")
        if row == "north":
            failures.check(top == core[3], f"{matched[0]} is not flush with the north core edge")
        else:
            failures.check(bottom == core[1], f"{matched[0]} is not flush with the south core edge")
        columns[int(column)][row] = macro["box"]
    order = sorted(columns)
    for column in order:
        boxes = list(columns[column].values())
        failures.check(len({box[0] for box in boxes}) == 1, f"macro column {column} is not aligned")
    after = int(settings["logic_column_after"])
    for first, second in zip(order, order[1:]):
        if first == after - 1:
            continue
        gap = columns[second]["north"][0] - columns[first]["north"][2]
        failures.check(abs(gap - channel) <= round(0.46 * dbu),
                       f"channel between columns {first} and {second} is {gap / dbu:.2f} um")
    if len(order) > after and all(row in columns[column] for column in order for row in ("north", "south")):
        failures.check(columns[order[0]]["north"][0] == core[0], "the west macro column is not flush with the core edge")
        failures.check(columns[order[-1]]["north"][2] == core[2], "the east macro column is not flush with the core edge")
        logic_left = columns[order[after - 1]]["north"][2]
        logic_right = columns[order[after]]["north"][0]
        figures["logic_column_um"] = (logic_right - logic_left) / dbu
        figures["logic_column_x_um"] = f"{logic_left / dbu:.2f} to {logic_right / dbu:.2f}"
        figures["band_um"] = (columns[order[0]]["north"][1] - columns[order[0]]["south"][3]) / dbu
    else:
        logic_left, logic_right = core[0], core[2]
        failures.check(False, f"the macro columns do not leave a logic column after column {after - 1}")

    # keep-outs
    hard, soft = [], []
    for statement in statements(sections["BLOCKAGES"]):
        found = re.search(r"PLACEMENT(.*?)RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                          statement, re.S)
        if found:
            box = tuple(int(value) for value in found.groups()[1:])
            (soft if "SOFT" in found.group(1) else hard).append(box)
    halo_boxes = []
    for name, macro in macros.items():
        left, bottom, right, top = macro["box"]
        grown = (max(left - halo, core[0]), max(bottom - halo, core[1]),
                 min(right + halo, core[2]), min(top + halo, core[3]))
        halo_boxes.append(grown)
        failures.check(any(covers(box, grown) for box in hard), f"{name} has no hard halo of {halo / dbu} um")
    for first, second in zip(order, order[1:]):
        if first == after - 1:
            continue
        for row in ("north", "south"):
            mouth = (columns[first][row][2], columns[first][row][1], columns[second][row][0], columns[first][row][3])
            failures.check(any(overlap(box, mouth) >= 0.9 * area(mouth) for box in soft),
                           f"channel {first}-{second} {row} has no soft blockage")
    intruders = []
    for name, item in components.items():
        if cells[item["master"]]["block"]:
            continue
        center_x = (item["box"][0] + item["box"][2]) / 2
        center_y = (item["box"][1] + item["box"][3]) / 2
        if any(box[0] < center_x < box[2] and box[1] < center_y < box[3] for box in halo_boxes):
            intruders.append(name)
    failures.check(not intruders, f"{len(intruders)} cells inside macro halos, such as {intruders[:3]}")

    # utilization
    excluded = ("fill_", "decap_", "fakediode")
    cell_area = sum((item["box"][2] - item["box"][0]) * (item["box"][3] - item["box"][1])
                    for item in components.values()
                    if not cells[item["master"]]["block"] and not any(word in item["master"] for word in excluded))
    free_area = (core[2] - core[0]) * (core[3] - core[1]) - sum(area(box) for box in halo_boxes)
    figures["cell_area_um2"] = cell_area / dbu ** 2
    figures["utilization_pct"] = 100.0 * cell_area / free_area
    figures["core_um"] = f"{(core[2] - core[0]) / dbu:.1f} x {(core[3] - core[1]) / dbu:.1f}"
    target = float(settings["target_utilization"])
    if args.routed:
        failures.check(abs(figures["utilization_pct"] - 100.0 * target) <= 1.0,
                       f"utilization {figures['utilization_pct']:.1f}% is more than a point off the target")
        figures["outline_at_target"] = outline(settings, cells, cell_area, sum(area(box) for box in halo_boxes),
                                               core, header["die"], dbu)
    else:
        failures.check(figures["utilization_pct"] <= 100.0 * target,
                       f"utilization {figures['utilization_pct']:.1f}% is over the target")
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    failures.check(abs(aspect / float(settings["strip_aspect"]) - 1) < 0.05, f"core aspect is {aspect:.2f}")

    # pins
    pins = {}
    for statement in statements(sections["PINS"]):
        name = clean(statement.split()[1])
        shapes = re.findall(r"LAYER (\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                            r"\s*\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if not failures.check(shapes, f"pin {name} is not placed"):
            continue
        pins.setdefault(name.split(".extra")[0], []).extend(
            (layer, int(x) + int(left), int(y) + int(bottom), int(x) + int(right), int(y) + int(top))
            for layer, left, bottom, right, top, x, y in shapes)
    for name, shapes in pins.items():
        if name in SUPPLIES:
            west = [box for box in shapes if box[0] == "met5" and box[1] == die_left]
            east = [box for box in shapes if box[0] == "met5" and box[3] == die_right]
            failures.check(west and east and len(west) + len(east) == len(shapes),
                           f"{name} pins are not met5 strap ends at the west and east die edges")
            continue
        sides = [side for side, patterns in settings["pin_sides"].items()
                 if any(fnmatch.fnmatchcase(name, pattern) or fnmatch.fnmatchcase(name.split("[")[0], pattern)
                        for pattern in patterns)]
        if not failures.check(len(sides) == 1, f"pin {name} has {len(sides)} sides in the settings"):
            continue
        side = sides[0]
        for layer, left, bottom, right, top in shapes:
            failures.check(layer in SIGNAL_LAYERS, f"pin {name} is on {layer}")
            on_edge = {"north": top == die_top, "south": bottom == die_bottom,
                       "west": left == die_left, "east": right == die_right}
            if not failures.check(on_edge[side], f"pin {name} is not on the {side} edge"):
                continue
            if side in ("north", "south"):
                failures.check(logic_left <= left and right <= logic_right, f"pin {name} lies outside the logic column")

    # routing layers
    failures.check(settings["signal_layers"] == f"met1-{TOP_SIGNAL_LAYER}",
                   f"signal layers are {settings['signal_layers']}")
    failures.check(settings["clock_layers"].split("-")[-1] <= TOP_SIGNAL_LAYER,
                   f"clock layers are {settings['clock_layers']}")
    high = set(re.findall(r"(?:ROUTED|NEW)\s+(met5)\b", sections["NETS"]))
    failures.check(not high, "signal wires on met5")
    grid_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+\d+\s*\+\s*SHAPE\s+(?:STRIPE|FOLLOWPIN)\s*"
                                 r"\(\s*\S+\s+\S+\s*\)\s*\(", sections["SPECIALNETS"]))
    failures.check(grid_layers and grid_layers <= GRID_LAYERS, f"supply straps on {sorted(grid_layers)}")
    for statement in statements(sections["SPECIALNETS"]):
        net = statement.split()[1]
        if net not in SUPPLIES:
            continue
        width = 0
        for found in re.finditer(r"(?:ROUTED|NEW)\s+met5\s+(\d+)\s*\+\s*SHAPE\s+STRIPE\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)",
                                 statement):
            strap_width, x1, _, x2, _ = found.groups()
            if x2 != "*" and abs(int(x2) - int(x1)) >= (core[2] - core[0]):
                width += int(strap_width)
        figures[f"met5_{net}_um"] = width / dbu
        failures.check(width / dbu >= MET5_PER_NET_UM, f"{net} has {width / dbu:.1f} um of met5 across the strip")

    nets, net_of, ports = read_nets(sections)
    if order:
        band = (max(columns[column]["south"][3] for column in order), min(columns[column]["north"][1] for column in order))
        check_regions(settings, components, core, band, logic_left, logic_right, dbu, failures, figures)
        check_spares(settings, cells, components, nets, net_of, core, columns, logic_left, logic_right, dbu, failures,
                     figures)
    check_chains(settings, cells, components, nets, net_of, ports, failures, figures)
    return report(failures, figures)


def read_nets(sections):
    nets = {}
    net_of = {}
    ports = {}
    for statement in statements(sections["NETS"]):
        name = clean(statement.split()[1])
        connections = [(clean(instance), pin) for instance, pin in
                       re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])]
        nets[name] = connections
        for instance, pin in connections:
            if instance == "PIN":
                ports[pin] = name
            else:
                net_of[(instance, pin)] = name
    return nets, net_of, ports


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def region_boxes(settings, core, band, logic_left, logic_right, dbu):
    """The boxes of each unit region, as the floorplan draws them."""
    words = str(settings["logic_band_reach"]).split()
    reach = {side: round(float(value) * dbu) for side, value in zip(words[0::2], words[1::2])}
    margin = round(float(settings["region_port_margin"]) * dbu)
    boxes = {"logic": [(logic_left, core[1] + margin, logic_right, core[3] - margin)],
             "west": [(core[0] + margin, band[0], logic_left - reach["west"], band[1])],
             "east": [(logic_right + reach["east"], band[0], core[2], band[1])]}
    if reach["west"] > 0:
        boxes["logic"].append((logic_left - reach["west"], band[0], logic_left, band[1]))
    if reach["east"] > 0:
        boxes["logic"].append((logic_right, band[0], logic_right + reach["east"], band[1]))
    return boxes


def check_regions(settings, components, core, band, logic_left, logic_right, dbu, failures, figures):
    """Each unit's share of cells inside its region."""
    boxes = region_boxes(settings, core, band, logic_left, logic_right, dbu)
    least = float(settings["region_share_min"])
    judged = set(settings["region_judged_units"].split())
    shares = []
    for region, units in settings["unit_regions"].items():
        if not failures.check(region in boxes, f"unit region {region} has no box"):
            continue
        for unit in units:
            inside = total = 0
            for name, item in components.items():
                if not name.startswith(unit + "."):
                    continue
                total += 1
                x, y = centre(item["box"])
                inside += any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in boxes[region])
            if not failures.check(total, f"unit {unit} has no cells"):
                continue
            share = inside / total
            shares.append(f"{unit} {100 * share:.1f}%")
            if unit in judged:
                failures.check(share >= least, f"{unit} has {100 * share:.1f}% of its {total} cells in region "
                                               f"{region}, under {100 * least:.0f}%")
    failures.check(judged <= {unit for units in settings["unit_regions"].values() for unit in units},
                   f"judged units without a region: {sorted(judged)}")
    figures["region_shares"] = ", ".join(shares)


def check_spares(settings, cells, components, nets, net_of, core, columns, logic_left, logic_right, dbu, failures,
                 figures):
    scan = set(settings["tech_scan_pairs"][1::2])
    tie = settings["tech_tie_cell"]
    mix = {master: int(count) for master, count, _ in settings["spare_mix"]}
    clusters = defaultdict(dict)
    for name, item in components.items():
        found = re.fullmatch(r"spare_(\d+)_[a-z0-9]+_\d+", name)
        if found:
            clusters[int(found.group(1))][name] = item
    order = sorted(columns)
    band_bottom = max(columns[column]["south"][3] for column in order)
    band_top = min(columns[column]["north"][1] for column in order)
    planned = len(settings["spare_logic_rows"]) + len(order)
    if not failures.check(clusters, "the design has no spare cells"):
        return

    # count, mix and area
    spares = [item for cluster in clusters.values() for item in cluster.values()]
    flops = [item for item in spares if item["master"] in scan]
    gates = {name: item for cluster in clusters.values() for name, item in cluster.items()
             if item["master"] not in scan and item["master"] != tie}
    figures["spare_clusters"] = len(clusters)
    figures["spare_flops"] = len(flops)
    figures["spare_gates"] = len(gates)
    figures["spare_area_um2"] = sum(area(item["box"]) for item in spares) / dbu ** 2
    failures.check(len(clusters) == planned, f"{len(clusters)} spare clusters, {planned} planned")
    for number, cluster in sorted(clusters.items()):
        held = defaultdict(int)
        for item in cluster.values():
            held[item["master"]] += 1
        failures.check(held == mix, f"spare cluster {number} holds {dict(held)}, not the mix")

    # tied gate inputs
    for name, item in sorted(gates.items()):
        loose = []
        for pin, direction in cells[item["master"]]["pins"].items():
            if direction != "INPUT":
                continue
            net = net_of.get((name, pin))
            driven = net is not None and any(
                instance == "PIN" or cells[components[instance]["master"]]["pins"].get(other) == "OUTPUT"
                for instance, other in nets[net] if instance == "PIN" or instance in components)
            if not driven:
                loose.append(pin)
        failures.check(not loose, f"spare gate {name} has unconnected inputs {', '.join(loose)}")

    # anchors
    logic_x = (logic_left + logic_right) / 2
    anchors = [(logic_x, core[1] + fraction * (core[3] - core[1])) for fraction in settings["spare_logic_rows"]]
    for column in order:
        left, right = columns[column]["north"][0], columns[column]["north"][2]
        points = [centre(item["box"]) for item in components.values() if item["master"] in scan and
                  left <= centre(item["box"])[0] < right and band_bottom < centre(item["box"])[1] < band_top]
        if points:
            anchors.append((sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)))
        else:
            anchors.append(((left + right) / 2, (band_bottom + band_top) / 2))
    centres = {}
    offsets = []
    for number, cluster in sorted(clusters.items()):
        boxes = [item["box"] for item in cluster.values()]
        centres[number] = centre((min(box[0] for box in boxes), min(box[1] for box in boxes),
                                  max(box[2] for box in boxes), max(box[3] for box in boxes)))
        if number < len(anchors):
            offsets.append(abs(centres[number][0] - anchors[number][0]) + abs(centres[number][1] - anchors[number][1]))
    if offsets:
        figures["spare_anchor_offset_um"] = max(offsets) / dbu

    # reach, Manhattan from a cluster centre to a register group's centroid
    groups = defaultdict(list)
    for name, item in components.items():
        if item["master"] not in scan:
            continue
        found = re.match(r"(u_[^.]+)\.", name)
        x, y = centre(item["box"])
        if found:
            groups[found.group(1)].append((x, y))
        if band_bottom < y < band_top:
            for column in order:
                if columns[column]["north"][0] <= x < columns[column]["north"][2]:
                    groups[f"column {column}"].append((x, y))
    # a band segment without flip-flops is measured from its middle
    for column in order:
        if f"column {column}" not in groups:
            groups[f"column {column}"].append(anchors[len(settings["spare_logic_rows"]) + order.index(column)])
    reach = float(settings["spare_reach"])
    distances = {}
    for group, points in sorted(groups.items()):
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        distances[group] = min(abs(x - cx) + abs(y - cy) for cx, cy in centres.values()) / dbu
        failures.check(distances[group] <= reach,
                       f"{group} has no spare cluster within {reach:.0f} um, the nearest is {distances[group]:.0f} um away")
    figures["spare_reach_um"] = ", ".join(f"{group} {distance:.0f}" for group, distance in distances.items())


def check_chains(settings, cells, components, nets, net_of, ports, failures, figures):
    pairs = settings["tech_scan_pairs"]
    plain = set(pairs[0::2])
    scan = set(pairs[1::2])
    lockup = settings["tech_lockup_latch"].rsplit("_", 1)[0]
    unscanned = [name for name, item in components.items() if item["master"] in plain]
    failures.check(not unscanned, f"{len(unscanned)} flops are not scan flops, such as {unscanned[:3]}")

    def direction(instance, pin):
        return cells[components[instance]["master"]]["pins"].get(pin, "INPUT")

    def driver(net):
        for instance, pin in nets.get(net, []):
            if instance != "PIN" and direction(instance, pin) == "OUTPUT":
                return instance
        return None

    def clock_of(instance):
        pin = "CLK" if (instance, "CLK") in net_of else "CLK_N"
        net = net_of.get((instance, pin))
        for _ in range(32):
            if net is None:
                return None
            port = [pin for inst, pin in nets[net] if inst == "PIN"]
            if port:
                return port[0]
            source = driver(net)
            if source is None:
                return None
            net = net_of.get((source, "CLK")) or net_of.get((source, "A"))
        return None

    def next_element(net):
        """The scan input, lockup latch or port that a scan net reaches through buffers."""
        seen = set()
        todo = [net]
        found = []
        while todo:
            current = todo.pop()
            if current in seen or current not in nets:
                continue
            seen.add(current)
            for instance, pin in nets[current]:
                if instance == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("port", pin))
                    continue
                master = components[instance]["master"]
                if pin == "SCD":
                    found.append(("flop", instance))
                elif master.rsplit("_", 1)[0] == lockup and pin == "D":
                    found.append(("lockup", instance))
                elif re.search(r"__(buf|clkbuf|inv|clkinv|bufbuf|bufinv|dlygate\w+|dlymetal\w+|clkdlybuf\w+)_\d+$", master) and pin == "A":
                    output = "X" if (instance, "X") in net_of else "Y"
                    if (instance, output) in net_of:
                        todo.append(net_of[(instance, output)])
        return found

    sync_pattern = re.compile(settings["sync_stage_pattern"])
    stages = {(found.group(1), int(found.group(2))) for found in map(sync_pattern.match, components) if found}
    chain_count = int(settings["scan_chains"])
    lengths = []
    stitched = set()
    lockups = 0
    for chain in range(chain_count):
        port = f"scan_in[{chain}]"
        if not failures.check(port in ports, f"no net on {port}"):
            continue
        net = ports[port]
        length = 0
        previous_clock = None
        previous_sync = None
        ended = False
        for _ in range(len(components) + 1):
            found = next_element(net)
            if not failures.check(len(found) == 1, f"chain {chain} forks or breaks after {length} flops: {found[:3]}"):
                break
            kind, name = found[0]
            if kind == "port":
                failures.check(name == f"scan_out[{chain}]", f"chain {chain} ends at {name}")
                failures.check(previous_sync is None, f"chain {chain} ends inside a synchronizer")
                ended = True
                break
            if kind == "lockup":
                failures.check(previous_sync is None, f"chain {chain} changes clock inside a synchronizer")
                lockups += 1
                net = net_of.get((name, "Q"))
                previous_clock = "lockup"
                continue
            clock = clock_of(name)
            failures.check(clock is not None, f"{name} has no clock port")
            if previous_clock not in (None, "lockup", clock):
                failures.check(False, f"chain {chain} changes clock at {name} without a lockup latch")
            match = sync_pattern.match(name)
            if previous_sync is not None:
                failures.check(match is not None and (match.group(1), int(match.group(2))) == previous_sync,
                               f"chain {chain} leaves synchronizer {previous_sync[0]} before stage {previous_sync[1]}")
            previous_sync = None
            if match and (match.group(1), int(match.group(2)) + 1) in stages:
                previous_sync = (match.group(1), int(match.group(2)) + 1)
            failures.check(name not in stitched, f"{name} is on two chains")
            stitched.add(name)
            previous_clock = clock
            length += 1
            net = net_of.get((name, "Q"))
        failures.check(ended, f"chain {chain} does not reach scan_out[{chain}]")
        lengths.append(length)
    scan_flops = {name for name, item in components.items() if item["master"] in scan}
    missing = scan_flops - stitched
    failures.check(not missing, f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[:3]}")
    if lengths:
        figures["chains"] = "/".join(str(length) for length in lengths)
        figures["lockup_latches"] = lockups
        failures.check(max(lengths) - min(lengths) <= 2, f"chain lengths {figures['chains']} are unbalanced")
    failures.check(len(lengths) == chain_count, f"{len(lengths)} chains of {chain_count} traced")


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return max(width, 0) * max(height, 0)


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


# The core that holds this cell area at the target utilization, in the
# strip's aspect, on whole rows and sites, with the present die margins.
def outline(settings, cells, cell_area, halo_area, core, die, dbu):
    site_width, row_height = cells[settings["tech_tap_cell"]]["size"]
    core_area = (cell_area / float(settings["target_utilization"]) + halo_area) / dbu ** 2
    height = row_height * round((core_area / float(settings["strip_aspect"])) ** 0.5 / row_height)
    width = site_width * round(core_area / height / site_width)
    margin_x = (core[0] - die[0]) / dbu
    margin_y = (core[1] - die[1]) / dbu
    die_width = width + 2 * margin_x
    die_height = height + 2 * margin_y
    return (f"core {width:.2f} x {height:.2f} um, die {die_width:.2f} x {die_height:.2f} um, "
            f"die area {die_width * die_height:.0f} um2")


def report(failures, figures):
    for name, value in figures.items():
        print(f"{name}: {value:.2f}" if isinstance(value, float) else f"{name}: {value}")
    for item in failures.items:
        print(f"FAIL: {item}")
    print("check_floorplan:", "FAIL" if failures.items else "PASS")
    return 1 if failures.items else 0


if __name__ == "__main__":
    sys.exit(main())
