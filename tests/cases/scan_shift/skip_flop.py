#!/usr/bin/env python3
"""Write a copy of a stitched netlist in which one chain link jumps over a flop."""

import argparse
import re
import sys


def chain_flops(path, wanted):
    flops = []
    chain = None
    for line in open(path):
        words = line.split()
        if len(words) == 2 and words[0] == "chain":
            chain = int(words[1])
        elif chain == wanted and len(words) == 1:
            flops.append(words[0].replace("\\", ""))
    return flops


def instance(text, name):
    identifier = name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "
    found = re.search(r"^ \S+ " + re.escape(identifier) + r"\s*\(.*?\);$", text, re.M | re.S)
    if not found:
        sys.exit(f"no instance {name}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--position", type=int, required=True, help="the flop left out, counted from scan_in")
    args = parser.parse_args()

    flops = chain_flops(args.chains, args.chain)
    if not 0 <= args.position < len(flops) - 1:
        sys.exit(f"chain {args.chain} has {len(flops)} flops")
    text = open(args.netlist).read()

    skipped = instance(text, flops[args.position])
    data = re.search(r"\.SCD\([^()]*\)", skipped.group(0))
    if not data:
        sys.exit(f"no scan data pin on {flops[args.position]}")
    following = instance(text, flops[args.position + 1])
    rewired, count = re.subn(r"\.SCD\([^()]*\)", lambda found: data.group(0), following.group(0))
    if count != 1:
        sys.exit(f"no scan data pin on {flops[args.position + 1]}")
    sys.stdout.write(text[:following.start()] + rewired + text[following.end():])


if __name__ == "__main__":
    main()
