#!/usr/bin/env python3
"""Picture of the global route's overflow over the die, with the macros in grey."""

import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

ITEM = re.compile(r"violation type: (\w+) congestion\n\tsrcs:[^\n]*\n\tcomment: capacity:(\d+) usage:(\d+) "
                  r"congestion:(\d+)\n\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")


class ParseError(Exception):
    pass


def read_report(path):
    if not path.is_file():
        raise ParseError(f"missing {path}")
    text = path.read_text()
    items = [(kind, int(over), *(float(value) for value in box))
             for kind, _, _, over, *box in ITEM.findall(text)]
    if text.count("violation type:") != len(items):
        raise ParseError(f"{path}: {text.count('violation type:') - len(items)} entries unparsed")
    return items


def read_block_sizes(paths):
    """Width and height in um of each macro of class BLOCK in the LEF files."""
    sizes = {}
    for path in paths:
        if not path.is_file():
            raise ParseError(f"missing {path}")
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END\s+\1\s*$", path.read_text(), re.M | re.S):
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
            if re.search(r"^\s*CLASS BLOCK\b", body, re.M):
                if not size:
                    raise ParseError(f"{path}: macro {name} has no SIZE")
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_macros(path, sizes):
    """Die size and macro boxes in um, from a DEF and each macro's size in um."""
    if not path.is_file():
        raise ParseError(f"missing {path}")
    text = path.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        raise ParseError(f"{path}: no UNITS or DIEAREA")
    scale = int(units.group(1))
    boxes = []
    for name, x, y, orient in re.findall(r"- \S+ (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", text):
        if name not in sizes:
            continue
        width, height = sizes[name]
        across, up = (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)
        boxes.append((int(x) / scale, int(y) / scale, int(x) / scale + across, int(y) / scale + up))
    return (int(die.group(3)) / scale, int(die.group(4)) / scale), boxes


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", type=Path, required=True, help="global route congestion report")
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--lef", action="append", type=Path, default=[], help="LEF of the macros")
    parser.add_argument("--scale", type=float, default=0.4, help="pixels per um")
    parser.add_argument("output", type=Path)
    args = parser.parse_args()

    try:
        items = read_report(args.report)
        (die_x, die_y), macros = read_macros(args.def_file, read_block_sizes(args.lef))
    except ParseError as error:
        print(f"congestion_map: {error}")
        return 1

    width, height = round(die_x * args.scale), round(die_y * args.scale)
    pixels = bytearray([255] * width * height * 3)

    def fill(box, colour):
        x0, y0, x1, y1 = (round(value * args.scale) for value in box)
        for y in range(max(0, y0), min(height, y1)):
            row = (height - 1 - y) * width
            for x in range(max(0, x0), min(width, x1)):
                pixels[(row + x) * 3:(row + x) * 3 + 3] = bytes(colour)

    for box in macros:
        fill(box, (200, 200, 200))

    # overflow per gcell edge in tracks, summed over both directions
    overflow = {}
    for _, over, *box in items:
        key = tuple(round(value, 1) for value in box)
        overflow[key] = overflow.get(key, 0) + over
    for box, over in overflow.items():
        shade = min(1.0, over / 10)
        fill(box, (255, round(220 * (1 - shade)), round(60 * (1 - shade))))
    write_png(args.output, pixels, width, height)
    print(f"congestion_map: {len(items)} edges over capacity, {sum(over for _, over, *_ in items)} tracks, "
          f"{len(macros)} macros, {width} x {height} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
