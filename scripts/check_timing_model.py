#!/usr/bin/env python3
"""A block's Liberty timing model against the block's own port timing at the same corner."""

import argparse
import bisect
import re
import sys
from pathlib import Path

# The model is written by the same timer from the same netlist, SPEF and
# constraints as the port figures, so the two differ only where the model's
# tables are read between their points. 10 ps is a fifth of the block's
# 0.05 ns hold uncertainty: a model within it takes no more than that from
# the top's hold margin, and well under a percent of any setup budget.
TOLERANCE_PS = 10.0
TOLERANCE_REASON = ("the same timer, netlist, SPEF and constraints wrote the model, so only its table "
                    "interpolation may differ; 10 ps is a fifth of the 0.05 ns hold uncertainty")
# Pin capacitance is the port's net as extracted, which the model copies.
# 0.5 fF is under 3% of either clock pin's load, a picosecond at the top's
# clock driver.
TOLERANCE_FF = 0.5

CHECK_TYPES = {("setup", "rise"): "setup_rising", ("setup", "fall"): "setup_falling",
               ("hold", "rise"): "hold_rising", ("hold", "fall"): "hold_falling",
               ("late", "rise"): "rising_edge", ("late", "fall"): "falling_edge",
               ("early", "rise"): "rising_edge", ("early", "fall"): "falling_edge"}
COLUMNS = ["port", "direction", "clock", "edge", "check", "transition", "value", "macro", "bound", "end"]
# An asynchronous port is released through a reset synchronizer inside and
# has no timing relation to the top's clocks, so its model pin must carry no
# arc. Any other port needs a port delay: a maximum delay alone, which
# ignores clock latency, cannot be stated by a model arc.
ASYNCHRONOUS_RULE = ("asynchronous ports are released through a reset synchronizer inside, so the model "
                     "must carry no arc for them")
NO_PORT_DELAY = "no port delay, only a maximum delay, which no model arc can state"
# the other kinds of arc that a model carries, at its clock pins
OTHER_TYPES = {"min_pulse_width", "minimum_period", "max_clock_tree_path", "min_clock_tree_path"}


class ModelError(Exception):
    pass


class Group:
    def __init__(self, kind, args, line):
        self.kind, self.args, self.line = kind, args, line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def named(self, kind):
        return [group for group in self.groups if group.kind == kind]


def logical_lines(path):
    """Lines with their continuations joined, numbered by their first line."""
    pending, start = "", None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if start is None:
            start = number
        if line.rstrip().endswith("\\"):
            pending += line.rstrip()[:-1]
            continue
        yield start, pending + line
        pending, start = "", None
    if pending:
        raise ModelError(f"{path}:{start}: unparsed line: {pending.strip()}")


def strip_comments(text):
    return re.sub(r"/\*.*?\*/", "", text)


def parse_liberty(path):
    root = Group("file", "", 0)
    stack = [root]
    in_comment = False
    for number, line in logical_lines(path):
        if in_comment:
            if "*/" not in line:
                continue
            line, in_comment = line.split("*/", 1)[1], False
        line = strip_comments(line)
        if "/*" in line:
            line, in_comment = line.split("/*", 1)[0], True
        text = line.strip()
        if not text:
            continue
        found = re.fullmatch(r"(\w+)\s*\(([^()]*)\)\s*\{", text)
        if found:
            group = Group(found.group(1), found.group(2).strip().strip('"'), number)
            stack[-1].groups.append(group)
            stack.append(group)
            continue
        if text == "}":
            if len(stack) == 1:
                raise ModelError(f"{path}:{number}: unparsed line: {text}")
            stack.pop()
            continue
        found = re.fullmatch(r"(\w+)\s*:\s*(.*?)\s*;", text)
        if found:
            stack[-1].attributes[found.group(1)] = found.group(2).strip('"')
            continue
        found = re.fullmatch(r"(\w+)\s*\((.*)\)\s*;", text)
        if found:
            stack[-1].complex.setdefault(found.group(1), []).append(found.group(2))
            continue
        raise ModelError(f"{path}:{number}: unparsed line: {text}")
    if len(stack) != 1:
        raise ModelError(f"{path}: group {stack[-1].kind} at line {stack[-1].line} is not closed")
    return root


def numbers(text, where):
    values = []
    for item in re.findall(r'"([^"]*)"', text):
        for field in item.split(","):
            try:
                values.append(float(field))
            except ValueError:
                raise ModelError(f"{where}: unparsed number {field!r}") from None
    return values


class Table:
    def __init__(self, group, templates, where):
        template = templates.get(group.args)
        if template is None and group.args != "scalar":
            raise ModelError(f"{where}: no template {group.args}")
        self.variables = []
        self.indices = []
        for axis in (1, 2):
            variable = template.attributes.get(f"variable_{axis}") if template else None
            if variable is None:
                break
            index = group.complex.get(f"index_{axis}") or template.complex.get(f"index_{axis}")
            if not index:
                raise ModelError(f"{where}: no index_{axis}")
            self.variables.append(variable)
            self.indices.append(numbers(index[0], where))
        if "values" not in group.complex:
            raise ModelError(f"{where}: no values")
        self.values = numbers(group.complex["values"][0], where)
        expected = 1
        for index in self.indices:
            expected *= len(index)
        if len(self.values) != expected:
            raise ModelError(f"{where}: {len(self.values)} values for a table of {expected}")

    def at(self, point):
        """The table read at point (variable: value), linearly between and beyond its points."""
        weights = [([0], [1.0])]
        for variable, index in zip(self.variables, self.indices):
            if variable not in point:
                raise ModelError(f"table on {variable}, which the port figures do not give")
            x = point[variable]
            if len(index) == 1:
                weights.append(([0], [1.0]))
                continue
            upper = min(max(bisect.bisect_right(index, x), 1), len(index) - 1)
            lower = upper - 1
            share = (x - index[lower]) / (index[upper] - index[lower])
            weights.append(([lower, upper], [1.0 - share, share]))
        total = 0.0
        if len(weights) == 1:
            return self.values[0]
        if len(weights) == 2:
            for position, weight in zip(*weights[1]):
                total += weight * self.values[position]
            return total
        width = len(self.indices[1])
        for row, row_weight in zip(*weights[1]):
            for column, column_weight in zip(*weights[2]):
                total += row_weight * column_weight * self.values[row * width + column]
        return total


def read_model(path, top):
    root = parse_liberty(path)
    libraries = root.named("library")
    if len(libraries) != 1:
        raise ModelError(f"{path}: {len(libraries)} libraries")
    library = libraries[0]
    time_unit = library.attributes.get("time_unit")
    cap_unit = library.complex.get("capacitive_load_unit", [""])[0].replace(" ", "")
    if time_unit != "1ns" or cap_unit != "1,pF":
        raise ModelError(f"{path}: units {time_unit} and {cap_unit}, not 1ns and 1 pF")
    templates = {group.args: group for group in library.named("lu_table_template")}
    cells = [cell for cell in library.named("cell") if cell.args == top]
    if len(cells) != 1:
        raise ModelError(f"{path}: {len(cells)} cells {top}")
    pins = {}
    members = [pin for bus in cells[0].named("bus") for pin in bus.named("pin")]
    for pin in cells[0].named("pin") + members:
        arcs = []
        for timing in pin.named("timing"):
            where = f"{path}:{timing.line}"
            tables = {table.kind: Table(table, templates, f"{path}:{table.line}") for table in timing.groups}
            arcs.append({"related": timing.attributes.get("related_pin"),
                         "type": timing.attributes.get("timing_type", "combinational"),
                         "early": "sdf_cond" in timing.attributes, "tables": tables, "where": where})
        pins[pin.args] = {"attributes": pin.attributes, "arcs": arcs, "line": pin.line}
    if not pins:
        raise ModelError(f"{path}: cell {top} has no pins")
    return pins


def read_figures(path):
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("# "):
        raise ModelError(f"{path}:1: unparsed line: {lines[0] if lines else ''}")
    words = lines[0][2:].split()
    try:
        settings = {words[i]: float(words[i + 1]) for i in range(0, len(words), 2)}
    except (ValueError, IndexError):
        raise ModelError(f"{path}:1: unparsed line: {lines[0]}") from None
    if set(settings) != {"slew_ns", "load_pf"}:
        raise ModelError(f"{path}:1: unparsed line: {lines[0]}")
    if len(lines) < 2 or lines[1].split("\t") != COLUMNS:
        raise ModelError(f"{path}:2: unparsed line: {lines[1] if len(lines) > 1 else ''}")
    rows = []
    for number, line in enumerate(lines[2:], 3):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise ModelError(f"{path}:{number}: unparsed line: {line}")
        row = dict(zip(COLUMNS, fields))
        try:
            row["value"] = float(row["value"])
        except ValueError:
            raise ModelError(f"{path}:{number}: unparsed line: {line}") from None
        known = {"setup", "hold", "late", "early", "capacitance", "asynchronous", "none"}
        if row["check"] not in known or row["macro"] not in ("0", "1") or row["bound"] not in ("0", "1") \
                or row["direction"] not in ("input", "output"):
            raise ModelError(f"{path}:{number}: unparsed line: {line}")
        row["line"] = number
        rows.append(row)
    if not rows:
        raise ModelError(f"{path}: no port figures")
    return settings, rows


def model_figure(pin, row, settings):
    """The model's figure for one row, or the reason that it has none."""
    if row["check"] == "capacitance":
        values = []
        for key in ("rise_capacitance", "fall_capacitance"):
            if key not in pin["attributes"]:
                return None, f"no {key}"
            values.append(float(pin["attributes"][key]))
        return (min(values) if row["transition"] == "min" else max(values)), None
    timing_type = CHECK_TYPES[(row["check"], row["edge"])]
    arcs = [arc for arc in pin["arcs"] if arc["related"] == row["clock"] and arc["type"] == timing_type]
    if row["check"] in ("late", "early"):
        late = [arc for arc in arcs if not arc["early"]]
        early = [arc for arc in arcs if arc["early"]] or late
        arcs = early if row["check"] == "early" else late
        table_name = f"cell_{row['transition']}"
    else:
        table_name = f"{row['transition']}_constraint"
    if len(arcs) != 1:
        return None, f"{len(arcs)} {timing_type} arcs from {row['clock']}"
    table = arcs[0]["tables"].get(table_name)
    if table is None:
        return None, f"no {table_name} in the {timing_type} arc from {row['clock']}"
    # the net at an output carries the model pin's own capacitance beside the load
    load = settings["load_pf"]
    if row["check"] in ("late", "early"):
        own = pin["attributes"].get(f"{row['transition']}_capacitance")
        if own is None:
            return None, f"no {row['transition']}_capacitance"
        load += float(own)
    point = {"related_pin_transition": settings["slew_ns"], "constrained_pin_transition": settings["slew_ns"],
             "input_net_transition": settings["slew_ns"], "total_output_net_capacitance": load}
    return table.at(point), None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--ports", required=True, help="the block's own figures, from flow/views_ports.tcl")
    parser.add_argument("--tolerance-ps", type=float, default=TOLERANCE_PS)
    parser.add_argument("--tolerance-ff", type=float, default=TOLERANCE_FF)
    args = parser.parse_args()

    try:
        pins = read_model(args.liberty, args.top)
        settings, rows = read_figures(args.ports)
    except (OSError, ModelError) as error:
        print(f"check_timing_model: {error}")
        return 1

    print(f"{args.liberty} against {args.ports}")
    print(f"tolerance {args.tolerance_ps:g} ps on times and {args.tolerance_ff:g} fF on capacitance: "
          f"{TOLERANCE_REASON}")
    print(f"figures at {settings['slew_ns']:g} ns slew and {settings['load_pf']:g} pF output load; "
          f"'estimate' marks a path through an SRAM, whose typical view stands in at every corner")
    print()
    print(f"{'port':<16} {'clock':<10} {'edge':<4} {'check':<11} {'tr':<4} {'block':>9} {'model':>9} "
          f"{'diff':>8}  {'':<8} result")
    faults = 0
    worst = {}
    used = set()
    ports = set()
    asynchronous = set()
    for row in rows:
        ports.add(row["port"])
        pin = pins.get(row["port"])
        if pin is None:
            continue
        if row["check"] == "none":
            continue
        if row["check"] == "asynchronous":
            asynchronous.add(row["port"])
            label = f"{row['port']:<16} {'-':<10} {'-':<4} {'asynchronous':<11} {'-':<4}"
            for arc in pin["arcs"]:
                faults += 1
                print(f"{label} {'-':>9} {'-':>9} {'-':>8}  asynchronous port {row['port']} has a {arc['type']} arc "
                      f"from {arc['related']} ({arc['where']}) FAIL")
            if not pin["arcs"]:
                print(f"{label} {'-':>9} {'-':>9} {'-':>8}  {'no arc':<8} ok")
            continue
        if row["bound"] == "1":
            faults += 1
            label = f"{row['port']:<16} {row['clock']:<10} {row['edge']:<4} {row['check']:<11} {row['transition']:<4}"
            print(f"{label} {row['value']:9.4f} {'-':>9} {'-':>8}  {NO_PORT_DELAY} FAIL")
            continue
        value, missing = model_figure(pin, row, settings)
        if row["check"] == "capacitance":
            scale, tolerance, unit = 1000.0, args.tolerance_ff, "fF"
        else:
            scale, tolerance, unit = 1000.0, args.tolerance_ps, "ps"
            used.add((row["port"], row["clock"], CHECK_TYPES[(row["check"], row["edge"])]))
        label = f"{row['port']:<16} {row['clock']:<10} {row['edge']:<4} {row['check']:<11} {row['transition']:<4}"
        if missing:
            faults += 1
            print(f"{label} {row['value']:9.4f} {'-':>9} {'-':>8}  missing arc, {missing} FAIL")
            continue
        difference = (value - row["value"]) * scale
        result = "FAIL" if abs(difference) > tolerance else "ok"
        faults += result == "FAIL"
        note = "estimate" if row["macro"] == "1" else ""
        print(f"{label} {row['value']:9.4f} {value:9.4f} {difference:7.2f}{unit[0]}  {note:<8} {result}")
        kind = (row["check"], row["macro"] == "1")
        if kind not in worst or abs(difference) > abs(worst[kind][0]):
            worst[kind] = (difference, row["port"], unit)

    print()
    for name in sorted(ports - pins.keys()):
        faults += 1
        print(f"port {name} is missing from the model FAIL")
    for name in sorted(pins.keys() - ports):
        faults += 1
        print(f"model pin {name} is no port of the block FAIL")
    compared = set(CHECK_TYPES.values())
    others = 0
    for name, pin in sorted(pins.items()):
        if name in asynchronous:
            continue
        for arc in pin["arcs"]:
            if arc["type"] in OTHER_TYPES:
                others += 1
            elif arc["type"] not in compared:
                faults += 1
                print(f"model arc {arc['type']} from {arc['related']} to {name} is of a kind the check does not "
                      f"compare FAIL")
            elif (name, arc["related"], arc["type"]) not in used:
                faults += 1
                print(f"model arc {arc['type']} from {arc['related']} to {name} has no path in the block FAIL")
    if asynchronous:
        print(f"{', '.join(sorted(asynchronous))}: {ASYNCHRONOUS_RULE}")
    for (check, estimate), (difference, port, unit) in sorted(worst.items()):
        kind = f"{check} (estimates)" if estimate else check
        print(f"worst {kind:<22} {difference:+8.2f} {unit} at {port}")
    print(f"{others} other arcs (pulse width, period, clock latency) not compared")
    if faults:
        print(f"check_timing_model: {faults} faults")
        return 1
    print(f"check_timing_model: {len(rows)} figures of {len(ports)} ports agree, "
          f"{len(asynchronous)} of the ports asynchronous and without arcs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
