#!/usr/bin/env python3
"""Write a speed grade's design file: design.json with the core clock's period and target, and the
functional constraints, changed. For the ECO, the sources and bench files are taken from a patched copy
of the tree, and the bench runs from the ECO's own list."""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--source-root", help="folder holding the patched copy of the sources")
    parser.add_argument("--bench-runs", help="JSON file whose plusargs replace the bench runs")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.design) as file:
        design = json.load(file)
    clocks = [clock for clock in design["clocks"] if clock["port"] == args.clock]
    if len(clocks) != 1:
        sys.exit(f"grade_design: {len(clocks)} clocks on port {args.clock} in {args.design}")
    clocks[0]["period_ns"] = args.period
    clocks[0]["target_ns"] = args.period
    design["flow"]["sdc"] = [args.sdc]
    if args.source_root:
        design["files"] = [f"{args.source_root}/{path}" for path in design["files"]]
        design["bench"]["files"] = [f"{args.source_root}/{path}" for path in design["bench"]["files"]]
    if args.bench_runs:
        with open(args.bench_runs) as file:
            runs = json.load(file)["plusargs"]
        if not runs or len(runs) > 12:
            sys.exit(f"grade_design: {len(runs)} bench runs in {args.bench_runs}, 1 to 12 allowed")
        design["bench"]["plusargs"] = runs

    with open(args.output, "w") as file:
        json.dump(design, file, indent=2)
        file.write("\n")


if __name__ == "__main__":
    main()
