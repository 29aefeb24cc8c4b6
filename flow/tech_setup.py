#!/usr/bin/env python3
"""Cell lists, tracks, per-layer RC and macro views for every stage, read from the installed kit."""

import argparse
import fnmatch
import glob
import json
import os
import re
import sys
from pathlib import Path

LIBRARY = "sky130_fd_sc_hd"
PREFIX = LIBRARY + "__"
SLOW_CORNER = "ss_100C_1v60"

# cells barred from every stage, with the reason for each group
DONT_USE = [
    ("probe_p_*", "probe cells carry metal on every layer"),
    ("probec_p_*", "probe cells carry metal on every layer"),
    ("lpflow_*", "power-domain cells, and the block has one domain"),
    ("macro_sparecell", "a spare-cell macro, not a logic cell"),
    ("einv*", "three-state drivers"),
    ("ebufn_*", "three-state drivers"),
    ("edfxtp_*", "enable flops, whose scan twins add 0.39 ns to every path"),
    ("edfxbp_*", "enable flops, whose scan twins add 0.39 ns to every path"),
    ("sedfx*", "scan enable flops, as above"),
    ("and2_0", "its poly contact shape leaves a gap under 0.27 um against the west neighbour (o21ai_0, "
               "a21boi_0, buf_1 and others), which breaks npc.2"),
]

# cells that only the scan step places; synthesis must not use them
SCAN_ONLY = ["sdf*", "dlxtn_*"]

CLOCK_BUFFERS = ["clkbuf_4", "clkbuf_8", "clkbuf_16"]
CLOCK_ROOT = "clkbuf_16"
LOCKUP_LATCH = "dlxtn_1"
STRONG_DRIVER = "buf_16"
PORT_BUFFER = "buf_4"
TAP_CELL = "tapvpwrvgnd_1"
FILL_CELLS = ["fill_1", "fill_2", "fill_4", "fill_8"]
DIODE_CELL = "diode_2"

# macro views by kit folder, and the file names that belong to a macro
MACRO_VIEWS = {
    "lef": ["{}.lef"],
    "lib": ["{}.lib", "{}_*.lib"],
    "gds": ["{}.gds"],
    "verilog": ["{}.v"],
}
# gate area given to each macro input pin, whose LEF states none, so that
# antenna repair protects the nets into the macro
MACRO_GATE_AREA = 0.06
CONTACT_LAYER = (67, 44)

# calibre rules number their layers from li1
RULES_LAYER = {"li1": 1, "met1": 2, "met2": 3, "met3": 4, "met4": 5, "met5": 6}
VIAS = ["mcon", "via", "via2", "via3", "via4"]
SIGNAL_ESTIMATE_LAYERS = ["met2", "met3"]
CLOCK_ESTIMATE_LAYERS = ["met3", "met4"]


def read_contacts(gds, names):
    """Contact (mcon) rectangles in um of each named cell's own layout."""
    try:
        import klayout.db
    except ImportError:
        sys.exit("tech_setup: the klayout module is needed to read the cells' layouts")
    layout = klayout.db.Layout()
    layout.read(str(gds))
    layer = layout.find_layer(*CONTACT_LAYER)
    if layer is None:
        sys.exit(f"tech_setup: no contact layer {CONTACT_LAYER} in {gds}")
    contacts = {}
    for name in names:
        cell = layout.cell(name)
        if cell is None:
            continue
        boxes = []
        shapes = cell.begin_shapes_rec(layer)
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans())
            boxes.append(tuple(round(value * layout.dbu, 3) for value in (box.left, box.bottom, box.right, box.top)))
            shapes.next()
        contacts[name] = boxes
    return contacts


def covered(box, rects):
    corners = [(box[0], box[1]), (box[0], box[3]), (box[2], box[1]), (box[2], box[3])]
    return all(any(r[0] <= x <= r[2] and r[1] <= y <= r[3] for r in rects) for x, y in corners)


def add_port_contacts(text, contacts):
    """The cell LEF with the contacts that the cells' layouts have on li1-only ports, as obstructions.

    The platform's LEF opens some pins on li1 without the contact that joins
    that li1 to the pin's met1 in the cell (SET_B of the set flops). The
    router, not knowing it, laid its own contact half over it, which merged
    into one contact over 0.17 um long (ct.1_b). As an obstruction the contact
    is spaced from every other one, as the PDK's rules space contacts
    whatever their net.
    """
    found = {}
    macro = pin = port = None
    for line in text.split("\n"):
        words = line.replace(";", " ").split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["PORT"]:
            port = []
        elif port is not None and words[:1] == ["END"]:
            layers = {layer for layer, _ in port}
            rects = [rect for layer, rect in port if layer == "li1"]
            if rects and "mcon" not in layers:
                for box in contacts.get(macro, []):
                    if covered(box, rects) and box not in [entry for _, entry in found.get(macro, [])]:
                        found.setdefault(macro, []).append((pin, box))
            port = None
        elif port is not None and words[:1] == ["LAYER"]:
            layer = words[1]
        elif port is not None and words[:1] == ["RECT"]:
            port.append((layer, tuple(float(value) for value in words[1:5])))

    lines = []
    macro = None
    in_obstructions = placed = False
    for line in text.split("\n"):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro, placed = words[1], False
        rects = [f"        RECT {a:.3f} {b:.3f} {c:.3f} {d:.3f} ;" for _, (a, b, c, d) in found.get(macro, [])]
        if words == ["OBS"]:
            in_obstructions = True
        elif in_obstructions and words == ["END"]:
            lines.extend(["      LAYER mcon ;"] + rects if rects else [])
            in_obstructions, placed = False, True
        elif words == ["END", macro] and rects and not placed:
            lines.extend(["    OBS", "      LAYER mcon ;"] + rects + ["    END"])
        lines.append(line)
    added = [(cell, pin, box) for cell, entries in found.items() for pin, box in entries]
    return "\n".join(lines), added


def read_liberty_cells(path):
    names = []
    with open(path) as text:
        for line in text:
            found = re.match(r'\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', line)
            if found:
                names.append(found.group(1))
    if not names:
        sys.exit(f"tech_setup: no cells in {path}")
    return names


def read_lef_macros(path):
    with open(path) as text:
        return re.findall(r"^MACRO\s+(\S+)", text.read(), re.M)


def read_tech_lef(path):
    layers = {}
    current = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and current is None:
                current = {"name": words[1]}
                continue
            if current is None:
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == current["name"]:
                layers[current["name"]] = current
                current = None
            elif words[0] in ("TYPE", "DIRECTION"):
                current[words[0].lower()] = words[1]
            elif words[0] in ("PITCH", "OFFSET"):
                values = [float(word) for word in words[1:] if word != ";"]
                current[words[0].lower()] = values if len(values) == 2 else values * 2
            elif words[0] == "WIDTH" and "width" not in current:
                current["width"] = float(words[1])
            elif words[0] == "RESISTANCE" and len(words) >= 2 and words[1] != "RPERSQ":
                current["via_ohms"] = float(words[1])
    return layers


def read_rules(path):
    """Tables of the OpenRCX rules, keyed by their heading ('3 OVER 2 UNDER 4')."""
    tables = {}
    heading = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "Metal" and "WIDTH" not in line:
                heading = " ".join(words[1:])
                tables[heading] = []
            elif heading and len(words) == 4 and re.match(r"^[0-9.eE+-]+$", words[0]):
                tables[heading].append(tuple(float(word) for word in words))
    if not tables:
        sys.exit(f"tech_setup: no tables in {path}")
    return tables


def interpolate(rows, distance):
    rows = [row for row in rows if row[1] > 0]
    if not rows:
        raise ValueError("empty table")
    if distance <= rows[0][0]:
        return rows[0]
    for low, high in zip(rows, rows[1:]):
        if low[0] <= distance <= high[0]:
            share = (distance - low[0]) / (high[0] - low[0])
            return tuple(a + share * (b - a) for a, b in zip(low, high))
    return rows[-1]


def layer_rc(tables, layer, pitch, width):
    """Capacitance (pF/um) and resistance (kohm/um) of a minimum-width wire.

    The wire lies between the layers below and above it, with a neighbour on
    the next track on either side. Resistance comes from the rules' own
    resistance table; the one in each capacitance table holds half of it.
    """
    number = RULES_LAYER[layer]
    candidates = [
        f"{number} OVER {number - 1} UNDER {number + 1}",
        f"{number} OVER {number - 1}",
        f"{number} OVER 0",
    ]
    heading = next((name for name in candidates if tables.get(name)), None)
    resistance_rows = tables.get(f"{number} RESOVER 0")
    if heading is None or not resistance_rows:
        sys.exit(f"tech_setup: no rules table for {layer}")
    spacing = pitch - width
    _, coupling, fringe, _ = interpolate(tables[heading], spacing)
    return 2 * coupling + fringe, resistance_rows[0][3], heading, spacing


def expand(patterns, cells, what):
    chosen = []
    for pattern in patterns:
        matched = [cell for cell in cells if fnmatch.fnmatchcase(cell, pattern)]
        if not matched:
            sys.exit(f"tech_setup: {what} pattern {pattern} matches no cell of the kit")
        chosen.extend(cell for cell in matched if cell not in chosen)
    return chosen


def scan_pairs(cells, barred):
    pairs = []
    for cell in cells:
        if re.match(r"^df[a-z]+_\d+$", cell) and cell not in barred:
            twin = "s" + cell
            if twin not in cells:
                sys.exit(f"tech_setup: flop {cell} has no scan twin")
            pairs.append((cell, twin))
    if not pairs:
        sys.exit("tech_setup: no scan flops found")
    return pairs


def read_scale(path):
    """Resistance and capacitance factors by layer or cut, from rc_fit's scale file."""
    factors = {}
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        if line.startswith("#") or line == "layer\tresistance\tcapacitance":
            continue
        found = re.match(r"^(\w+)\t([0-9.]+)\t([0-9.]+|-)$", line)
        if not found or found.group(1) not in list(RULES_LAYER) + list(VIAS):
            sys.exit(f"tech_setup: {path}:{number}: unparsed line: {line}")
        resistance, capacitance = found.group(2), found.group(3)
        factors[found.group(1)] = (float(resistance), 1.0 if capacitance == "-" else float(capacitance))
    return factors


def scale_rules(text, factors):
    """Rules text with each metal's capacitance and resistance columns scaled by its (R, C) factors."""
    numbers = {RULES_LAYER[name]: value for name, value in factors.items() if name in RULES_LAYER}
    lines = []
    metal = table = None
    for line in text.split("\n"):
        words = line.split()
        if words and words[0] == "Metal":
            metal, table = int(words[1]), words[2] if len(words) > 2 else ""
        elif metal in numbers and len(words) == 4 and all(re.match(r"^[0-9.eE+-]+$", word) for word in words):
            resistance, capacitance = numbers[metal]
            values = [float(word) for word in words]
            if table != "RESOVER":
                values[1] *= capacitance
                values[2] *= capacitance
            values[3] *= resistance
            line = " ".join(f"{value:g}" for value in values)
        lines.append(line)
    return "\n".join(lines)


def write_rc(out, rules, layers, cuts, scale, source):
    """Per-layer values and the rules that estimates from the global route foretell extraction from.

    The factors of the fit scale the rules' tables of each metal and the
    cuts' resistance, which the forecast takes from the per-layer values.
    The layers' own values stay the kit's, since the forecast ends them.
    """
    out.mkdir(parents=True, exist_ok=True)
    for corner, rules_path in rules.items():
        text = rules_path.read_text()
        tables = read_rules(rules_path)
        (out / f"rules_{corner}.calibre").write_text(scale_rules(text, scale))
        lines = [f"# {corner} corner, from {rules_path.name} and {source}"]
        kit = {}
        for name in RULES_LAYER:
            layer = layers[name]
            pitch = min(layer["pitch"]) if name == "li1" else layer["pitch"][0]
            capacitance, resistance, heading, spacing = layer_rc(tables, name, pitch, layer["width"])
            kit[name] = (capacitance, resistance)
            lines.append(f"# {name}: table '{heading}' at {spacing:.3f} um spacing")
            lines.append(f"set_layer_rc -layer {name} -capacitance {capacitance:.5e} -resistance {resistance:.5e}")
        for via, ohms in cuts.items():
            lines.append(f"set_layer_rc -via {via} -resistance {ohms * scale.get(via, (1.0, 1.0))[0] / 1000:.5e}")
        lines.append(wire_rc("signal", SIGNAL_ESTIMATE_LAYERS, kit, layers))
        lines.append(wire_rc("clock", CLOCK_ESTIMATE_LAYERS, kit, layers))
        (out / f"rc_{corner}.tcl").write_text("\n".join(lines) + "\n")


def wire_rc(kind, names, values, layers):
    options = []
    for name in names:
        axis = "h" if layers[name]["direction"] == "HORIZONTAL" else "v"
        capacitance, resistance = values[name]
        options.append(f"-{axis}_resistance {resistance:.5e} -{axis}_capacitance {capacitance:.5e}")
    return f"set_wire_rc -{kind} " + " ".join(options)


def tcl_list(names):
    return "{" + " ".join(str(name) for name in names) + "}"


def find_view(kit, macro, folder):
    """The one file of a macro's view in the kit's libraries."""
    found = sorted({path for pattern in MACRO_VIEWS[folder]
                    for path in kit.glob(f"*/{folder}/{pattern.format(glob.escape(macro))}")})
    if len(found) != 1:
        names = ", ".join(str(path) for path in found) or "none"
        sys.exit(f"tech_setup: macro {macro} needs exactly one {folder} view in {kit}, "
                 f"found {len(found)}: {names}")
    return found[0]


def read_macros(path):
    design = json.loads(path.read_text())
    macros = design.get("macros")
    if not isinstance(macros, list) or not all(isinstance(name, str) and name for name in macros):
        sys.exit(f"tech_setup: {path} has no list of macro names under 'macros'")
    return macros


def macro_views(kit, macro, out):
    """The kit's views of one macro, and the run-time copies of its LEF and Liberty."""
    views = {folder: find_view(kit, macro, folder) for folder in MACRO_VIEWS}

    text = views["lef"].read_text()
    if macro not in re.findall(r"^MACRO\s+(\S+)", text, re.M):
        sys.exit(f"tech_setup: {views['lef']} has no macro {macro}")
    text, count = re.subn(r"^(\s*)DIRECTION INPUT ;\n", rf"\g<0>\1ANTENNAGATEAREA {MACRO_GATE_AREA} ;\n",
                          text, flags=re.M)
    if not count:
        sys.exit(f"tech_setup: no input pin in {views['lef']}")
    views["lef_copy"] = out / f"{macro}.lef"
    views["lef_copy"].write_text(text)

    # The macro has a typical view only, which every corner reads. The
    # timer refuses a second library of the same name, so the fast corner
    # reads a copy under its own.
    if macro not in read_liberty_cells(views["lib"]):
        sys.exit(f"tech_setup: {views['lib']} has no cell {macro}")
    text = views["lib"].read_text()
    found = re.search(r"^library\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)
    if not found:
        sys.exit(f"tech_setup: no library name in {views['lib']}")
    name = found.group(1)
    fast_name = name[:-len("_lib")] + "_fast_lib" if name.endswith("_lib") else name + "_fast"
    views["lib_fast"] = out / f"{views['lib'].stem}_fast.lib"
    views["lib_fast"].write_text(text[:found.start()] + f"library ({fast_name})" + text[found.end():])
    return views


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=Path)
    parser.add_argument("--scale", type=Path, required=True, help="fitted RC factors of each layer and cut")
    parser.add_argument("--design", type=Path, required=True, help="the block's description, for its macros")
    args = parser.parse_args()

    pdk = Path(os.environ["PDK_ROOT"]) / "sky130A"
    platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "sky130hd"
    library = pdk / "libs.ref" / LIBRARY
    slow_lib = library / "lib" / f"{LIBRARY}__{SLOW_CORNER}.lib"
    tech_lef = platform / "lef" / "sky130_fd_sc_hd.tlef"
    cell_lef = platform / "lef" / "sky130_fd_sc_hd_merged.lef"
    rules = {corner: pdk / "libs.tech" / "openlane" / f"rules.openrcx.sky130A.{corner}.calibre"
             for corner in ("min", "nom", "max")}
    via_lef = library / "techlef" / f"{LIBRARY}__nom.tlef"
    for path in [slow_lib, tech_lef, cell_lef, *rules.values(), via_lef, args.scale, args.design]:
        if not path.is_file():
            sys.exit(f"tech_setup: missing {path}")

    liberty_cells = [name[len(PREFIX):] for name in read_liberty_cells(slow_lib) if name.startswith(PREFIX)]
    lef_cells = {name[len(PREFIX):] for name in read_lef_macros(cell_lef) if name.startswith(PREFIX)}
    cells = [cell for cell in liberty_cells if cell in lef_cells]
    for cell in [TAP_CELL] + FILL_CELLS:
        if cell not in lef_cells:
            sys.exit(f"tech_setup: physical cell {cell} is missing from {cell_lef}")

    dont_use = expand([pattern for pattern, _ in DONT_USE], cells, "don't-use")
    scan_only = expand(SCAN_ONLY, cells, "scan-only")
    usable = [cell for cell in cells if cell not in dont_use]
    for cell in CLOCK_BUFFERS + [CLOCK_ROOT, LOCKUP_LATCH, STRONG_DRIVER, PORT_BUFFER, DIODE_CELL]:
        if cell not in cells or cell in dont_use:
            sys.exit(f"tech_setup: {cell} is missing from the kit or barred")
    pairs = scan_pairs(usable, dont_use)

    layers = read_tech_lef(tech_lef)
    routing = [name for name, layer in layers.items() if layer.get("type") == "ROUTING"]
    for name in RULES_LAYER:
        if name not in routing or "pitch" not in layers[name] or "direction" not in layers[name]:
            sys.exit(f"tech_setup: layer {name} incomplete in {tech_lef}")

    # The platform's technology LEF gives cuts no resistance. Every corner
    # takes the kit's nominal values, as the sign-off extraction does.
    via_layers = read_tech_lef(via_lef)
    cuts = {}
    for via in VIAS:
        if "via_ohms" not in via_layers.get(via, {}):
            sys.exit(f"tech_setup: no resistance for {via} in {via_lef}")
        cuts[via] = via_layers[via]["via_ohms"]

    args.out.mkdir(parents=True, exist_ok=True)
    macros = read_macros(args.design)
    views = [macro_views(pdk / "libs.ref", macro, args.out) for macro in macros]

    full = lambda names: [PREFIX + name for name in names]
    (args.out / "dont_use.txt").write_text("\n".join(full(dont_use)) + "\n")
    (args.out / "scan_only.txt").write_text("\n".join(full(scan_only)) + "\n")
    (args.out / "clock_cells.txt").write_text("\n".join(full(CLOCK_BUFFERS)) + "\n")

    lines = [
        f"set tech_site unithd",
        f"set tech_dont_use {tcl_list(full(dont_use))}",
        f"set tech_scan_only {tcl_list(full(scan_only))}",
        f"set tech_clock_buffers {tcl_list(full(CLOCK_BUFFERS))}",
        f"set tech_clock_root {PREFIX}{CLOCK_ROOT}",
        f"set tech_lockup_latch {PREFIX}{LOCKUP_LATCH}",
        f"set tech_strong_driver {PREFIX}{STRONG_DRIVER}",
        f"set tech_port_buffer {PREFIX}{PORT_BUFFER}",
        f"set tech_tap_cell {PREFIX}{TAP_CELL}",
        f"set tech_fill_cells {tcl_list(full(FILL_CELLS))}",
        f"set tech_tie_cell {PREFIX}conb_1",
        f"set tech_diode_cell {PREFIX}{DIODE_CELL}",
        f"set tech_cell_lef {args.out / 'cells.lef'}",
        f"set tech_macro_lefs {tcl_list(view['lef_copy'] for view in views)}",
        f"set tech_macro_kit_lefs {tcl_list(view['lef'] for view in views)}",
        f"set tech_macro_liberty {tcl_list(view['lib'] for view in views)}",
        f"set tech_macro_liberty_fast {tcl_list(view['lib_fast'] for view in views)}",
        "set tech_scan_pairs {" + " ".join(f"{PREFIX}{a} {PREFIX}{b}" for a, b in pairs) + "}",
        "set tech_horizontal_layers " + tcl_list(
            [name for name in RULES_LAYER if layers[name]["direction"] == "HORIZONTAL"]),
        "set tech_vertical_layers " + tcl_list(
            [name for name in RULES_LAYER if layers[name]["direction"] == "VERTICAL"]),
        "",
        "proc tech_make_tracks {} {",
    ]
    for name in RULES_LAYER:
        (x_pitch, y_pitch), (x_offset, y_offset) = layers[name]["pitch"], layers[name]["offset"]
        lines.append(f"    make_tracks {name} -x_offset {x_offset} -x_pitch {x_pitch}"
                     f" -y_offset {y_offset} -y_pitch {y_pitch}")
    lines.append("}")
    (args.out / "tech.tcl").write_text("\n".join(lines) + "\n")

    # cell LEF with the contacts of the cells' own layouts in their li1 ports
    cell_gds = library / "gds" / f"{LIBRARY}.gds"
    if not cell_gds.is_file():
        sys.exit(f"tech_setup: missing {cell_gds}")
    cell_names = [name for name in read_lef_macros(cell_lef) if name.startswith(PREFIX)]
    text, added = add_port_contacts(cell_lef.read_text(), read_contacts(cell_gds, cell_names))
    (args.out / "cells.lef").write_text(text)
    (args.out / "cell_contacts.tsv").write_text(
        "cell\tpin\tcontact_um\n" + "".join(f"{cell}\t{pin}\t{' '.join(f'{value:.3f}' for value in box)}\n"
                                           for cell, pin, box in added))

    # the kit's values for the fit, and the fitted ones for the flow
    (args.out / "cuts.tcl").write_text(
        "set tech_cut_resistance {" + " ".join(f"{via} {ohms}" for via, ohms in cuts.items()) + "}\n")
    scale = read_scale(args.scale)
    write_rc(args.out / "kit", rules, layers, cuts, {}, via_lef.name)
    write_rc(args.out, rules, layers, cuts, scale, f"{via_lef.name}, factors of {args.scale.name}")

    # macro views for the Makefile
    make_list = lambda key: " ".join(str(view[key]) for view in views)
    (args.out / "macros.mk").write_text(
        f"MACRO_LEFS = {make_list('lef_copy')}\n"
        f"MACRO_GDS = {make_list('gds')}\n"
        f"MACRO_MODELS = {make_list('verilog')}\n"
        f"MACRO_LIBERTY = {make_list('lib')}\n")

    print(f"tech_setup: {len(added)} contacts under li1 pins added to the cell LEF as obstructions")
    print(f"tech_setup: {len(cells)} cells, {len(dont_use)} barred, {len(pairs)} scan pairs, "
          f"{len(routing)} routing layers, {len(macros)} macros, written to {args.out}")


if __name__ == "__main__":
    main()
