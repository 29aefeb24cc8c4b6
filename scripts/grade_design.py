#!/usr/bin/env python3
"""Write a speed grade's design file: design.json with the core clock's period and target, and the
functional constraints, changed."""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--sdc", required=True)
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

    with open(args.output, "w") as file:
        json.dump(design, file, indent=2)
        file.write("\n")


if __name__ == "__main__":
    main()
