#!/usr/bin/env python3
"""Setup slack lost from each layout stage to extraction of the detailed route, against the stage's own margin."""

import argparse
import re
import sys
from pathlib import Path

from rc_correlation import SLACK_COLUMNS, ParseError, read_table

# the specification's threshold
NEAR_CRITICAL_NS = 1.0

MARGINS = {
    "3_place": "place_setup_margin",
    "4_detail": "detail_setup_margin",
    "5_cts": "clock_setup_margin",
    "6_groute": "route_setup_margin",
}


def read_margins(path):
    if not path.is_file():
        raise ParseError(f"missing {path}")
    values = {}
    for line in path.read_text().splitlines():
        found = re.match(r"^set\s+(\w+_setup_margin)\s+(\S+)\s*$", line)
        if found:
            try:
                values[found.group(1)] = float(found.group(2))
            except ValueError:
                raise ParseError(f"{path}: {found.group(1)} is not a number: {found.group(2)}") from None
    return values


def read_slacks(path):
    return {row["endpoint"]: row["slack_ns"] for row in read_table(path, SLACK_COLUMNS)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", type=Path, required=True)
    parser.add_argument("--final", type=Path, required=True, help="slack dump of the extracted detailed route")
    parser.add_argument("stages", type=Path, nargs="+", help="slack dumps named STAGE_..._slack.tsv")
    args = parser.parse_args()

    try:
        margins = read_margins(args.settings)
        final = read_slacks(args.final)
        stages = []
        for path in args.stages:
            found = re.match(r"^(\d_[a-z]+)_", path.name)
            if not found or found.group(1) not in MARGINS:
                raise ParseError(f"{path}: no layout stage in the name")
            stages.append((found.group(1), read_slacks(path)))
    except ParseError as error:
        print(f"stage_margins: {error}")
        print("STAGE MARGINS FAIL (input)")
        return 1

    print(f"setup slack at each stage against {args.final.name}, endpoints under {NEAR_CRITICAL_NS:.1f} ns")
    print("synthesis is not timed here: it leaves no placed database")
    print("the detailed route makes no repair, so it has no margin of its own: its extraction is the reference")
    print(f"{'stage':<10} {'under':>6} {'missing':>7} {'over':>5} {'worst loss':>10} {'margin':>7}  verdict  endpoint")
    passed = True
    for stage, slacks in stages:
        variable = MARGINS[stage]
        margin = margins.get(variable)
        near = [name for name, slack in slacks.items() if slack < NEAR_CRITICAL_NS]
        missing = [name for name in near if name not in final]
        losses = sorted(((slacks[name] - final[name], name) for name in near if name in final), reverse=True)
        worst, endpoint = losses[0] if losses else (0.0, "-")
        over = sum(1 for loss, _ in losses if margin is not None and loss > margin + 1e-9)
        verdict = margin is not None and not missing and over == 0
        passed = passed and verdict
        shown = f"{margin:7.3f}" if margin is not None else f"{'none':>7}"
        print(f"{stage:<10} {len(near):6d} {len(missing):7d} {over:5d} {worst:10.3f} {shown}  "
              f"{'PASS' if verdict else 'FAIL':<7}  {endpoint}")
        if margin is None:
            print(f"  no {variable} in {args.settings}")
        if missing:
            print(f"  {len(missing)} endpoints are not in the final design, first {missing[0]}")
    print(f"STAGE MARGINS {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
