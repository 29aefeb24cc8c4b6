#!/usr/bin/env python3
"""Wire delay and setup slack estimated after global routing, against extraction."""

import argparse
import math
import re
import sys
from pathlib import Path

# the specification's limits
LONG_NET_UM = 200.0
MEDIAN_LIMIT = 0.10
TAIL_LIMIT = 0.25
TAIL_PERCENTILE = 95
WNS_LIMIT_NS = 0.3


class ParseError(Exception):
    pass


def delay(field):
    return None if field == "untimed" else float(field)


def read_table(path, columns):
    """Rows of a tab-separated dump whose header is exactly the given columns."""
    if not path.is_file():
        raise ParseError(f"missing {path}")
    rows = []
    with open(path) as text:
        header = text.readline().rstrip("\n").split("\t")
        if header != [name for name, _ in columns]:
            raise ParseError(f"{path}:1: header {header} is not {[name for name, _ in columns]}")
        for number, line in enumerate(text, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns):
                raise ParseError(f"{path}:{number}: unparsed line: {line.rstrip()}")
            try:
                rows.append({name: kind(field) for (name, kind), field in zip(columns, fields)})
            except ValueError:
                raise ParseError(f"{path}:{number}: unparsed line: {line.rstrip()}") from None
    if not rows:
        raise ParseError(f"{path}: no rows")
    return rows


def read_lengths(path):
    """Total length in um of each net, from the router's per-layer length report."""
    if not path.is_file():
        raise ParseError(f"missing {path}")
    lengths = {}
    layer_lengths = {}
    with open(path) as text:
        header = text.readline().split()
        if header[:3] != ["tool", "net", "total_wl"]:
            raise ParseError(f"{path}:1: unexpected header {header}")
        for number, line in enumerate(text, start=2):
            found = re.match(r"^(grt|drt): (\S+) ([0-9.eE+-]+) (\d+) (\d+)((?: [0-9.eE+-]+)+)$", line.rstrip())
            if not found:
                raise ParseError(f"{path}:{number}: unparsed line: {line.rstrip()}")
            layers = [float(value) for value in found.group(6).split()]
            if len(layers) != len(header) - 5:
                raise ParseError(f"{path}:{number}: {len(layers)} layer lengths for {len(header) - 5} layers")
            lengths[found.group(2).replace("\\", "")] = float(found.group(3))
            layer_lengths[found.group(2).replace("\\", "")] = dict(zip((name.removesuffix("_wl") for name in header[5:]), layers))
    if not lengths:
        raise ParseError(f"{path}: no nets")
    return lengths, layer_lengths


NET_COLUMNS = [("net", str), ("type", str), ("loads", int), ("delay_ns", delay), ("capacitance_pf", float),
               ("load", str)]
SLACK_COLUMNS = [("endpoint", str), ("slack_ns", float)]


def read_dump(prefix):
    nets = {row["net"]: row for row in read_table(Path(f"{prefix}_nets.tsv"), NET_COLUMNS)}
    slacks = {row["endpoint"]: row["slack_ns"] for row in read_table(Path(f"{prefix}_slack.tsv"), SLACK_COLUMNS)}
    lengths, layer_lengths = read_lengths(Path(f"{prefix}_lengths.txt"))
    return nets, slacks, lengths, layer_lengths


def percentile(values, share):
    ordered = sorted(values)
    position = (len(ordered) - 1) * share / 100
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def print_layer_agreement(names, guide_layers, routed_layers, worst):
    """Share of each long net's length per layer in the guides against the routed wires."""
    layers = sorted({layer for name in names for layer in routed_layers.get(name, {})})
    agreements = []
    moved = {}
    for name in names:
        guide = guide_layers.get(name)
        routed = routed_layers.get(name)
        if not guide or not routed or sum(guide.values()) <= 0 or sum(routed.values()) <= 0:
            continue
        guide_share = {layer: guide.get(layer, 0.0) / sum(guide.values()) for layer in layers}
        routed_share = {layer: routed.get(layer, 0.0) / sum(routed.values()) for layer in layers}
        agreements.append((sum(min(guide_share[layer], routed_share[layer]) for layer in layers), name,
                           guide_share, routed_share))
        for layer in layers:
            moved[layer] = moved.get(layer, 0.0) + routed.get(layer, 0.0) - guide.get(layer, 0.0)
    if not agreements:
        print("layer agreement: no long net has lengths in both dumps")
        return
    shares = [share for share, *_ in agreements]
    print(f"layer agreement of long nets (share of length on the same layer): median {percentile(shares, 50):.2f}, "
          f"10th percentile {percentile(shares, 10):.2f}")
    totals = {layer: sum(guide_layers[name].get(layer, 0.0) for _, name, _, _ in agreements) for layer in layers}
    routed_totals = {layer: sum(routed_layers[name].get(layer, 0.0) for _, name, _, _ in agreements)
                     for layer in layers}
    print("  length by layer, guides against routed (um): " +
          ", ".join(f"{layer} {totals[layer]:.0f}/{routed_totals[layer]:.0f}" for layer in layers
                    if totals[layer] or routed_totals[layer]))
    print("least agreement (net, agreement, guide shares, routed shares):")
    for share, name, guide_share, routed_share in sorted(agreements)[:worst]:
        described = " ".join(f"{layer}:{guide_share[layer]:.2f}/{routed_share[layer]:.2f}" for layer in layers
                             if guide_share[layer] or routed_share[layer])
        print(f"  {name}  {share:.2f}  {described}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--estimate", required=True, help="dump prefix of the global-route estimate")
    parser.add_argument("--extracted", required=True, help="dump prefix of the extracted routed design")
    parser.add_argument("--label", default="estimate")
    parser.add_argument("--worst", type=int, default=10, help="nets listed with the largest errors")
    args = parser.parse_args()

    try:
        estimate_nets, estimate_slacks, _, guide_layers = read_dump(args.estimate)
        extracted_nets, extracted_slacks, routed_lengths, routed_layers = read_dump(args.extracted)
    except ParseError as error:
        print(f"rc_correlation: {error}")
        print("RC CORRELATION FAIL (input)")
        return 1

    # long nets by their routed length
    long_nets = sorted(name for name, length in routed_lengths.items() if length > LONG_NET_UM)
    missing = []
    untimed = 0
    errors = []
    for name in long_nets:
        if name not in estimate_nets or name not in extracted_nets:
            missing.append(name)
            continue
        extracted = extracted_nets[name]["delay_ns"]
        estimated = estimate_nets[name]["delay_ns"]
        if extracted is None and estimated is None:
            untimed += 1
        elif extracted is None or estimated is None or extracted <= 0:
            missing.append(name)
        else:
            errors.append(((estimated - extracted) / extracted, name, estimated, extracted))

    print(f"{args.label}: {args.estimate} against {args.extracted}")
    if missing:
        print(f"{len(missing)} long nets lack a wire delay in one dump, first {missing[0]}")
    if not errors:
        print("no long nets to compare")
        print("RC CORRELATION FAIL")
        return 1
    relative = [abs(error) for error, *_ in errors]
    median = percentile(relative, 50)
    tail = percentile(relative, TAIL_PERCENTILE)
    bias = percentile([error for error, *_ in errors], 50)
    ratio_delay = (sum(estimated for _, _, estimated, _ in errors) /
                   sum(extracted for _, _, _, extracted in errors))

    common = sorted(set(estimate_slacks) & set(extracted_slacks))
    lost = len(set(estimate_slacks) ^ set(extracted_slacks))
    if not common:
        print("no setup endpoint in both dumps")
        print("RC CORRELATION FAIL")
        return 1
    estimate_wns = min(estimate_slacks[name] for name in common)
    extracted_wns = min(extracted_slacks[name] for name in common)
    wns_gap = estimate_wns - extracted_wns

    checks = [
        ("wire delay error, median of |error|", f"{100 * median:.1f} %", f"{100 * MEDIAN_LIMIT:.0f} %",
         median <= MEDIAN_LIMIT),
        (f"wire delay error, {TAIL_PERCENTILE}th percentile of |error|", f"{100 * tail:.1f} %",
         f"{100 * TAIL_LIMIT:.0f} %", tail <= TAIL_LIMIT),
        ("setup WNS, estimate minus extracted", f"{wns_gap:+.3f} ns", f"{WNS_LIMIT_NS} ns",
         abs(wns_gap) <= WNS_LIMIT_NS),
    ]
    print(f"nets over {LONG_NET_UM:.0f} um: {len(errors)} timed, {untimed} untimed; "
          f"median signed error {100 * bias:+.1f} %, summed delay ratio {ratio_delay:.3f}")
    print(f"setup endpoints: {len(common)} in both ({lost} in one only); WNS estimate {estimate_wns:.3f} ns, "
          f"extracted {extracted_wns:.3f} ns")
    for name, figure, limit, passed in checks:
        print(f"{name:<48} {figure:>10}  limit {limit:>6}  {'PASS' if passed else 'FAIL'}")
    print("largest errors (net, routed um, estimate ns, extracted ns):")
    for error, name, estimated, extracted in sorted(errors, key=lambda item: -abs(item[0]))[:args.worst]:
        print(f"  {100 * error:+8.1f} %  {name}  {routed_lengths[name]:.0f}  {estimated:.4f}  {extracted:.4f}")

    print_layer_agreement([name for _, name, _, _ in errors], guide_layers, routed_layers, args.worst)

    passed = all(passed for *_, passed in checks) and not missing and lost == 0
    print(f"RC CORRELATION {'PASS' if passed else 'FAIL'} ({args.label})")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
