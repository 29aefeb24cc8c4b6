#!/usr/bin/env python3
"""Turn the stitch step's chain report into the scan shift bench's chain lengths."""

import argparse
import sys

CHAINS = 8


def read_chains(path):
    lengths = {}
    lockups = {}
    chain = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if len(words) == 2 and words[0] == "chain" and words[1].isdigit():
            chain = int(words[1])
            if chain in lengths:
                raise ValueError(f"{path}:{number}: chain {chain} listed twice")
            lengths[chain] = 0
            lockups[chain] = 0
        elif chain is not None and line.startswith("  ") and words[0] == "lockup" and len(words) == 3:
            lockups[chain] += 1
        elif chain is not None and line.startswith("  ") and len(words) == 1:
            lengths[chain] += 1
        else:
            raise ValueError(f"{path}:{number}: unparsed line: {line.rstrip()}")
    if sorted(lengths) != list(range(CHAINS)):
        raise ValueError(f"{path}: chains {sorted(lengths)}, expected 0 to {CHAINS - 1}")
    empty = [chain for chain, length in lengths.items() if length == 0]
    if empty:
        raise ValueError(f"{path}: empty chains {empty}")
    return lengths, lockups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    args = parser.parse_args()
    try:
        lengths, lockups = read_chains(args.report)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1
    for chain in range(CHAINS):
        print(f"+chain{chain}={lengths[chain]}")
    print(f"{CHAINS} chains of {'/'.join(str(lengths[chain]) for chain in range(CHAINS))} flops, "
          f"{sum(lockups.values())} lockup latches", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
