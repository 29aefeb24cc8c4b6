#!/usr/bin/env python3
"""Power of a sign-off run by cell class, SRAM macro and block, from its instance table and activity."""

import argparse
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
POWER_COLUMNS = COLUMNS[2:]
LIBRARY = "sky130_fd_sc_hd__"

CLASSES = (
    ("sram", "SRAM macros"),
    ("flop", "flip-flops"),
    ("latch", "latches"),
    ("gate", "clock gates"),
    ("clock", "clock buffers and inverters"),
    ("other", "other cells"),
)

ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


class ParseError(Exception):
    pass


def cell_class(cell):
    if "sky130_sram" in cell:
        return "sram"
    if not cell.startswith(LIBRARY):
        return "other"
    name = cell[len(LIBRARY):]
    if name.startswith(("dlclkp", "sdlclkp")):
        return "gate"
    if name.startswith(("clkbuf", "clkinv", "clkdlybuf")):
        return "clock"
    if name.startswith(("df", "sdf", "edf", "sedf")):
        return "flop"
    if name.startswith(("dlx", "dlr")):
        return "latch"
    return "other"


def number(field):
    value = float(field)
    if not math.isfinite(value):
        raise ValueError(field)
    return value


def read_instances(path):
    if not path.is_file():
        raise ParseError(f"missing {path}")
    rows = []
    seen = set()
    with open(path) as text:
        header = text.readline().rstrip("\n").split("\t")
        for name in COLUMNS:
            if name not in header:
                raise ParseError(f"{path}:1: no column {name}")
        index = {name: header.index(name) for name in COLUMNS}
        for line_number, line in enumerate(text, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise ParseError(f"{path}:{line_number}: {len(fields)} fields, the header has {len(header)}")
            try:
                power = {name: number(fields[index[name]]) for name in POWER_COLUMNS}
            except ValueError:
                raise ParseError(f"{path}:{line_number}: unparsed line: {line.rstrip()}") from None
            instance = fields[index["instance"]]
            if not instance or instance in seen:
                raise ParseError(f"{path}:{line_number}: empty or repeated instance {instance!r}")
            seen.add(instance)

            # the three parts must add up to the total, or the columns are not what their names say
            parts = power["internal_w"] + power["switching_w"] + power["leakage_w"]
            if abs(parts - power["total_w"]) > 1e-12 + 1e-5 * abs(power["total_w"]):
                raise ParseError(f"{path}:{line_number}: total_w {power['total_w']:g} is not the sum "
                                 f"of its parts {parts:g}")
            rows.append({"instance": instance, "cell": fields[index["cell"]], "line": line_number, **power})
    if not rows:
        raise ParseError(f"{path}: no rows")
    return rows


def read_activity(path):
    """Toggle rate and duty of each pin or net, by its unescaped name."""
    if not path.is_file():
        raise ParseError(f"missing {path}")
    entries = {}
    with open(path) as text:
        for line_number, line in enumerate(text, start=1):
            if not line.startswith('set "::so::activity('):
                continue
            found = ACTIVITY.match(line.rstrip("\n"))
            try:
                if not found:
                    raise ValueError(line)
                rate, duty = number(found.group(2)), number(found.group(3))
            except ValueError:
                raise ParseError(f"{path}:{line_number}: unparsed line: {line.rstrip()}") from None
            if rate < 0 or not 0 <= duty <= 1:
                raise ParseError(f"{path}:{line_number}: rate {rate:g} or duty {duty:g} out of range")
            entries[re.sub(r"\\(.)", r"\1", found.group(1))] = (rate, duty)
    if not entries:
        raise ParseError(f"{path}: no activity entries")
    return entries


def read_report(path):
    if not path.is_file():
        raise ParseError(f"missing {path}")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise ParseError(f"{path}:{error.lineno}: {error.msg}") from None
    try:
        power = report["checks"]["power"]
        value = power["figures"]["power_mw"]["value"]
    except (KeyError, TypeError):
        raise ParseError(f"{path}: no checks.power.figures.power_mw.value") from None
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise ParseError(f"{path}: checks.power.figures.power_mw.value is not a number: {value!r}")
    totals = [item.get("text") for item in power.get("items", []) if isinstance(item, dict)
              and item.get("name") == "total"]
    return value, totals[0] if totals else None


def empty():
    return {"count": 0, "dynamic": 0.0, "leakage": 0.0, "total": 0.0}


def add(sums, row):
    sums["count"] += 1
    sums["dynamic"] += (row["internal_w"] + row["switching_w"]) * 1e3
    sums["leakage"] += row["leakage_w"] * 1e3
    sums["total"] += row["total_w"] * 1e3


def power_fields(sums):
    if not sums["count"]:
        return f"{0:>10} {'-':>10} {'-':>11} {'-':>10}"
    return f"{sums['count']:>10,d} {sums['dynamic']:10.3f} {sums['leakage']:11.3g} {sums['total']:10.3f}"


def toggles(activity, pin):
    if pin not in activity:
        return "no activity entry"
    return f"{activity[pin][0] / 1e6:.2f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=Path, help="sign-off run folder, such as build/signoff/kearney_icp-80")
    parser.add_argument("--tsv", type=Path, help="also write the class table here")
    args = parser.parse_args()

    tsv_path = args.run / "power" / "instances.tsv"
    activity_path = args.run / "activity" / "activity.tcl"
    report_path = args.run / "report.json"
    try:
        rows = read_instances(tsv_path)
        activity = read_activity(activity_path)
        power_mw, total_text = read_report(report_path)
        macros = [row for row in rows if cell_class(row["cell"]) == "sram"]
        for row in macros:
            if row["instance"] + ".csb0" not in activity:
                raise ParseError(f"{activity_path}: no entry for {row['instance']}.csb0, "
                                 f"the macro of {tsv_path}:{row['line']}")
    except ParseError as error:
        print(f"power_breakdown: {error}")
        return 1

    # totals by class and by block
    classes = {key: empty() for key, _ in CLASSES}
    blocks = defaultdict(empty)
    table = empty()
    for row in rows:
        key = cell_class(row["cell"])
        add(classes[key], row)
        add(table, row)
        if key == "flop":
            add(blocks[row["instance"].split(".")[0] if "." in row["instance"] else "(top)"], row)

    print(f"power of {args.run.name} by cell class, from {tsv_path}")
    if total_text:
        print(f"report.json total: {total_text}")
    print(f"{'class':<28} {'instances':>10} {'int+sw mW':>10} {'leakage mW':>11} {'total mW':>10}")
    for key, title in CLASSES:
        print(f"{title:<28} {power_fields(classes[key])}")
    print(f"{'instance table':<28} {power_fields(table)}")
    print(f"{'report.json power_mw':<28} {'':>10} {'':>10} {'':>11} {power_mw:10.3f}")
    missing = power_mw - table["total"]
    print(f"{'not in the instance table':<28} {'':>10} {'':>10} {'':>11} {missing:10.3f}")
    if macros:
        print(f"that is {missing / len(macros):.3f} mW for each of the {len(macros)} SRAM macros")

    print()
    print("SRAM macros, port 0 selected while csb0 is low, clock toggle rates in millions per second")
    width = max([len("instance")] + [len(row["instance"]) for row in macros])
    print(f"{'instance':<{width}} {'mW':>8} {'selected':>9}  {'clk0 M/s':>17}  {'clk1 M/s':>17}")
    for row in sorted(macros, key=lambda row: row["instance"]):
        name = row["instance"]
        selected = 1.0 - activity[name + ".csb0"][1]
        print(f"{name:<{width}} {row['total_w'] * 1e3:8.3f} {selected * 100:8.1f}%  "
              f"{toggles(activity, name + '.clk0'):>17}  {toggles(activity, name + '.clk1'):>17}")
    if not macros:
        print("no SRAM macro in the instance table")

    print()
    print("flip-flops by block")
    print(f"{'block':<28} {'flops':>10} {'int+sw mW':>10} {'leakage mW':>11} {'total mW':>10}")
    for block, sums in sorted(blocks.items(), key=lambda item: -item[1]["total"]):
        print(f"{block:<28} {power_fields(sums)}")

    if args.tsv:
        lines = ["class\tinstances\tinternal_switching_mw\tleakage_mw\ttotal_mw"]
        for key, title in CLASSES:
            sums = classes[key]
            if sums["count"]:
                lines.append(f"{title}\t{sums['count']}\t{sums['dynamic']:.6g}\t{sums['leakage']:.6g}\t{sums['total']:.6g}")
            else:
                lines.append(f"{title}\t0\t\t\t")
        lines.append(f"instance table\t{table['count']}\t{table['dynamic']:.6g}\t{table['leakage']:.6g}\t"
                     f"{table['total']:.6g}")
        lines.append(f"report.json power_mw\t\t\t\t{power_mw:.6g}")
        lines.append(f"not in the instance table\t\t\t\t{missing:.6g}")
        args.tsv.write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
