#!/usr/bin/env python3
"""The hand-off views declare exactly the netlist's ports, with the same directions."""

import argparse
import re
import sys
from pathlib import Path

DIRECTIONS = ("input", "output", "inout")


class ViewError(Exception):
    pass


def netlist_ports(path, top):
    text = Path(path).read_text()
    found = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not found:
        raise ViewError(f"{path}: no module {top}")
    header, body = found.groups()
    names = [name.strip() for name in header.split(",")]
    declared = {}
    for line in body.splitlines():
        words = line.split(";")[0].split()
        if not words or words[0] not in DIRECTIONS:
            continue
        match = re.fullmatch(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)", " ".join(words))
        if not match:
            raise ViewError(f"{path}: unparsed line: {line.strip()}")
        direction, high, low, name = match.groups()
        if high is None:
            declared[name] = {name: direction}
        else:
            step = 1 if int(low) <= int(high) else -1
            declared[name] = {f"{name}[{bit}]": direction for bit in range(int(low), int(high) + step, step)}
    ports = {}
    for name in names:
        if name not in declared:
            raise ViewError(f"{path}: port {name} has no direction")
        ports.update(declared[name])
    if not ports:
        raise ViewError(f"{path}: module {top} has no ports")
    return ports


def lef_pins(path, top):
    pins = {}
    macro = None
    pin = None
    direction = None
    use = None
    closed = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "MACRO" and len(words) == 2:
            macro = words[1]
        elif macro == top and words[0] == "PIN" and len(words) == 2:
            pin, direction, use = words[1], None, "SIGNAL"
        elif pin and words[0] == "DIRECTION":
            direction = words[1].lower()
        elif pin and words[0] == "USE":
            use = words[1]
        elif pin and words[0] == "END" and len(words) == 2 and words[1] == pin:
            if use in ("POWER", "GROUND"):
                pin = None
                continue
            if direction not in DIRECTIONS:
                raise ViewError(f"{path}:{number}: pin {pin} has no direction")
            pins[pin] = direction
            pin = None
        elif words[0] == "END" and len(words) == 2 and words[1] == macro:
            closed = closed or macro == top
            macro = None
    if not closed:
        raise ViewError(f"{path}: macro {top} is not closed")
    if not pins:
        raise ViewError(f"{path}: no signal pins of macro {top}")
    return pins


def liberty_pins(path, top):
    pins = {}
    cell = None
    depth = 0
    cell_depth = None
    pin = None
    pin_depth = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        stripped = line.strip()
        if cell is None:
            found = re.match(r'cell\s*\(\s*"?([^")]+)"?\s*\)\s*\{', stripped)
            if found and found.group(1) == top:
                cell, cell_depth = top, depth
        elif pin is None:
            found = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', stripped)
            if found:
                pin, pin_depth, pins[found.group(1)] = found.group(1), depth, None
        else:
            found = re.match(r"direction\s*:\s*(\w+)\s*;", stripped)
            if found and depth == pin_depth + 1:
                if found.group(1) not in DIRECTIONS:
                    raise ViewError(f"{path}:{number}: pin {pin} has direction {found.group(1)}")
                pins[pin] = found.group(1)
        depth += line.count("{") - line.count("}")
        if pin is not None and depth <= pin_depth:
            if pins[pin] is None:
                raise ViewError(f"{path}:{number}: pin {pin} has no direction")
            pin = None
        if cell is not None and depth <= cell_depth:
            break
    else:
        if cell is not None:
            raise ViewError(f"{path}: cell {top} is not closed")
    if cell is None:
        raise ViewError(f"{path}: no cell {top}")
    if not pins:
        raise ViewError(f"{path}: cell {top} has no pins")
    return pins


def compare(ports, pins, view):
    faults = []
    for name in sorted(ports.keys() - pins.keys()):
        faults.append(f"{view}: netlist port {name} is missing")
    for name in sorted(pins.keys() - ports.keys()):
        faults.append(f"{view}: pin {name} is no netlist port")
    for name in sorted(ports.keys() & pins.keys()):
        if ports[name] != pins[name]:
            faults.append(f"{view}: pin {name} is {pins[name]}, the netlist port is {ports[name]}")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", action="append", default=[])
    args = parser.parse_args()

    try:
        ports = netlist_ports(args.netlist, args.top)
        faults = compare(ports, lef_pins(args.lef, args.top), args.lef)
        for path in args.liberty:
            faults += compare(ports, liberty_pins(path, args.top), path)
    except (OSError, ViewError) as error:
        print(f"check_views: {error}")
        return 1
    for fault in faults:
        print(fault)
    if faults:
        print(f"check_views: {len(faults)} faults")
        return 1
    print(f"check_views: {len(ports)} ports, the LEF and {len(args.liberty)} Liberty files agree with the netlist")
    return 0


if __name__ == "__main__":
    sys.exit(main())
