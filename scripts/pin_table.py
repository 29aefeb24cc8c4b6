#!/usr/bin/env python3
"""The integration notes' table of signal pins, written from a routed DEF.

Each port or bus gets its direction, edge, layer and pin centres (x on the
north and south edges, y on the west and east ones, in um), bits from 0
upwards. The output is the list-table that the notes hold between their
markers; ``--check`` fails where the notes' table differs from it.
"""

import argparse
import re
import sys
from pathlib import Path

BEGIN = ".. pin table begin (written by scripts/pin_table.py from the routed DEF; do not edit)"
END = ".. pin table end"
SUPPLIES = {"VPWR", "VGND"}
ORDER = ["core_clk", "core_rst_n", "fabric_clk", "fabric_rst_n", "ahb_", "irq_", "depth_", "scan_"]


def read_pins(path):
    text = Path(path).read_text()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in
           re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise SystemExit("pin_table: FAIL, the DEF has no PINS section")
    pins = {}
    for statement in re.split(r";\s*\n", section.group(1)):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        name = statement.split()[1].replace("\\", "")
        if name in SUPPLIES:
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not (direction and shape and place):
            raise SystemExit(f"pin_table: FAIL, pin {name} is not read: {statement[:80]}")
        layer = shape.group(1)
        x, y = int(place.group(1)), int(place.group(2))
        x0, y0, x1, y1 = (int(value) for value in shape.groups()[1:])
        centre_x, centre_y = (x + (x0 + x1) / 2) / dbu, (y + (y0 + y1) / 2) / dbu
        # the nearest die edge
        distances = {"west": centre_x - die[0] / dbu, "east": die[2] / dbu - centre_x,
                     "south": centre_y - die[1] / dbu, "north": die[3] / dbu - centre_y}
        edge = min(distances, key=distances.get)
        pins[name] = (direction.group(1).lower(), edge, layer, centre_x, centre_y)
    return pins


def table(pins):
    groups = {}
    for name, item in pins.items():
        found = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, bit = (found.group(1), int(found.group(2))) if found else (name, None)
        groups.setdefault(base, []).append((bit, item))
    def order(base):
        for index, prefix in enumerate(ORDER):
            if base.startswith(prefix):
                return (index, base)
        return (len(ORDER), base)
    lines = [BEGIN, "", ".. list-table::", "   :header-rows: 1", "   :widths: 16 7 8 8 61", "",
             "   * - Port", "     - Dir", "     - Edge", "     - Layer",
             "     - Position (x on north and south, y on west), um"]
    for base in sorted(groups, key=order):
        bits = sorted(groups[base], key=lambda entry: -1 if entry[0] is None else entry[0])
        kinds = {(item[0], item[1], item[2]) for _, item in bits}
        if len(kinds) != 1:
            raise SystemExit(f"pin_table: FAIL, the bits of {base} differ in direction, edge or layer")
        direction, edge, layer = kinds.pop()
        label = base if bits[0][0] is None else f"{base}[{bits[-1][0]}:{bits[0][0]}]"
        places = ", ".join(f"{(item[3] if edge in ('north', 'south') else item[4]):.2f}" for _, item in bits)
        wrapped = []
        line = ""
        for word in places.split(" "):
            if len(line) + len(word) + 1 > 100:
                wrapped.append(line)
                line = word
            else:
                line = f"{line} {word}".strip()
        wrapped.append(line)
        lines += [f"   * - ``{label}``", f"     - {direction}", f"     - {edge}", f"     - {layer}",
                  f"     - {wrapped[0]}"] + [f"       {part}" for part in wrapped[1:]]
    lines += ["", END]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--notes", required=True, help="the integration notes, whose table is written or checked")
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()
    notes = Path(args.notes).read_text()
    if BEGIN not in notes or END not in notes:
        raise SystemExit(f"pin_table: FAIL, {args.notes} has no pin table markers")
    start = notes.index(BEGIN)
    end = notes.index(END) + len(END)
    written = table(read_pins(args.def_file))
    if args.check:
        if notes[start:end] != written:
            print("pin_table: FAIL, the notes' pin table differs from the DEF")
            return 1
        print("pin_table: PASS")
        return 0
    Path(args.notes).write_text(notes[:start] + written + notes[end:])
    print(f"pin_table: wrote {written.count('   * - ``')} ports and buses into {args.notes}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
