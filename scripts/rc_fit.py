#!/usr/bin/env python3
"""Per-layer resistance and capacitance factors of the rules that the global-route estimate foretells
extraction from, fitted to extraction."""

import argparse
import math
import re
import sys
from pathlib import Path

import numpy as np

from rc_correlation import LONG_NET_UM, MEDIAN_LIMIT, TAIL_LIMIT, TAIL_PERCENTILE, WNS_LIMIT_NS, ParseError, read_dump
from stage_margins import NEAR_CRITICAL_NS

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from tech_setup import scale_rules  # noqa: E402

LAYERS = ["met1", "met2", "met3", "met4"]
CUTS = ["mcon", "via", "via2", "via3", "via4"]
# one factor for every cut, since the global route tells no cut from another
PARAMETERS = [f"c_{layer}" for layer in LAYERS] + [f"r_{layer}" for layer in LAYERS] + ["r_cut"]
STEP = 1.5
BOUND = math.log(3.0)
RIDGE = 0.3
CORNERS = ["max", "min"]


def read_scale(path):
    """Factors from a scale file: layer, resistance factor, capacitance factor."""
    factors = {name: 1.0 for name in PARAMETERS}
    if path is None:
        return factors
    if not path.is_file():
        raise ParseError(f"missing {path}")
    cut_factors = set()
    with open(path) as text:
        lines = [(number, line) for number, line in enumerate(text, start=1) if not line.startswith("#")]
    if not lines or lines[0][1].split() != ["layer", "resistance", "capacitance"]:
        raise ParseError(f"{path}:{lines[0][0] if lines else 1}: no header 'layer resistance capacitance'")
    for number, line in lines[1:]:
        found = re.match(r"^(\S+)\t([0-9.]+)\t([0-9.]+|-)$", line.rstrip("\n"))
        if not found or found.group(1) not in LAYERS + CUTS:
            raise ParseError(f"{path}:{number}: unparsed line: {line.rstrip()}")
        layer, resistance, capacitance = found.groups()
        if layer in CUTS:
            cut_factors.add(float(resistance))
            continue
        factors[f"r_{layer}"] = float(resistance)
        factors[f"c_{layer}"] = float(capacitance)
    if len(cut_factors) > 1:
        raise ParseError(f"{path}: cuts have different factors")
    factors["r_cut"] = cut_factors.pop() if cut_factors else 1.0
    return factors


def write_scale(path, factors, note=None):
    lines = [f"# {note}"] if note else []
    lines += ["layer\tresistance\tcapacitance"]
    lines += [f"{layer}\t{factors[f'r_{layer}']:.4f}\t{factors[f'c_{layer}']:.4f}" for layer in LAYERS]
    lines += [f"{cut}\t{factors['r_cut']:.4f}\t-" for cut in CUTS]
    path.write_text("\n".join(lines) + "\n")


def write_layers(tech, out, factors):
    """The technology's RC commands and rules of each corner, with the factors applied.

    The layers' factors scale the rules, from which estimates after global
    routing foretell extraction; the cut factor scales the cuts' resistance,
    which the forecast takes from the per-layer values.
    """
    out.mkdir(parents=True, exist_ok=True)
    for corner in CORNERS:
        source = tech / f"rc_{corner}.tcl"
        rules = tech / f"rules_{corner}.calibre"
        for path in (source, rules):
            if not path.is_file():
                raise ParseError(f"missing {path}")
        lines = []
        for number, line in enumerate(source.read_text().splitlines(), start=1):
            layer = re.match(r"^set_layer_rc -layer (\S+) -capacitance (\S+) -resistance (\S+)$", line)
            cut = re.match(r"^set_layer_rc -via (\S+) -resistance (\S+)$", line)
            if layer or line.startswith("#") or line.startswith("set_wire_rc "):
                lines.append(line)
            elif cut:
                lines.append(f"set_layer_rc -via {cut.group(1)} -resistance "
                             f"{float(cut.group(2)) * factors['r_cut']:.5e}")
            else:
                raise ParseError(f"{source}:{number}: unparsed line: {line}")
        (out / f"rc_{corner}.tcl").write_text("\n".join(lines) + "\n")
        scale = {layer: (factors[f"r_{layer}"], factors[f"c_{layer}"]) for layer in LAYERS}
        (out / f"rules_{corner}.calibre").write_text(scale_rules(rules.read_text(), scale))


def trials(args):
    start = read_scale(args.start)
    write_layers(args.tech, args.out / "base", start)
    for name in PARAMETERS:
        factors = dict(start)
        factors[name] *= STEP
        write_layers(args.tech, args.out / name, factors)
    write_scale(args.out / "start.tsv", start)
    print(f"rc_fit: {len(PARAMETERS) + 1} trial sets in {args.out}")


def timing(prefix, names, endpoints):
    """Wire delays of the given nets and setup slacks of the given endpoints in one dump."""
    nets, slacks, _, _ = read_dump(prefix)
    for name in names:
        if name not in nets:
            raise ParseError(f"{prefix}: no wire delay of net {name}")
    for name in endpoints:
        if name not in slacks:
            raise ParseError(f"{prefix}: no setup slack at {name}")
    return [nets[name]["delay_ns"] for name in names], np.array([slacks[name] for name in endpoints])


def figures(delay_log_error, wns_gap):
    errors = np.expm1(delay_log_error)
    return np.median(errors), np.median(np.abs(errors)), np.percentile(np.abs(errors), TAIL_PERCENTILE), wns_gap


def cost(delay_log_error, wns_gap, worst_loss, change):
    bias, median, tail, gap = figures(delay_log_error, wns_gap)
    return ((bias / MEDIAN_LIMIT) ** 2 + (median / MEDIAN_LIMIT) ** 2 + (tail / TAIL_LIMIT) ** 2
            + (gap / WNS_LIMIT_NS) ** 2 + (max(worst_loss, 0.0) / WNS_LIMIT_NS) ** 2
            + RIDGE * float(change @ change))


def solve(args):
    start = read_scale(args.trials / "start.tsv")
    extracted_nets, extracted_slacks, routed, _ = read_dump(args.extracted)
    # nets that repair added after global routing have no estimate
    estimated, _, _, _ = read_dump(f"{args.trials_dump}base")
    names = sorted(name for name, length in routed.items() if length > LONG_NET_UM and name in estimated)
    endpoints = sorted(extracted_slacks)
    extracted = [extracted_nets[name]["delay_ns"] if name in extracted_nets else None for name in names]
    base, base_slacks = timing(f"{args.trials_dump}base", names, endpoints)
    current_factors = read_scale(args.current_scale) if args.current_scale else start
    current, current_slacks = timing(args.current, names, endpoints) if args.current else (base, base_slacks)
    trial = {name: timing(f"{args.trials_dump}{name}", names, endpoints) for name in PARAMETERS}

    # nets timed in every dump, with a delay above the printed resolution
    keep = [index for index, _ in enumerate(names)
            if all(values[index] is not None and values[index] > 1e-4
                   for values in [extracted, base, current, *(delays for delays, _ in trial.values())])]
    if len(keep) < 10 * len(PARAMETERS):
        raise ParseError(f"only {len(keep)} long nets are timed in every dump")
    pick = lambda values: np.log(np.array([values[index] for index in keep]))
    delay_slope = np.column_stack([(pick(trial[name][0]) - pick(base)) / math.log(STEP) for name in PARAMETERS])
    slack_slope = np.column_stack([(trial[name][1] - base_slacks) / math.log(STEP) for name in PARAMETERS])
    delay_error = pick(current) - pick(extracted)
    extracted_end_slacks = np.array([extracted_slacks[name] for name in endpoints])
    extracted_wns = float(np.min(extracted_end_slacks))
    near = (current_slacks < NEAR_CRITICAL_NS) | (extracted_end_slacks < NEAR_CRITICAL_NS)
    offset = np.array([math.log(current_factors[name] / start[name]) for name in PARAMETERS])

    # Each net's log wire delay and each endpoint's slack are taken as linear
    # in the log factors, with slopes from the trials. The check's figures,
    # each over its limit, are then brought down together by a pattern search
    # within a bounded step. The slack that a near-critical endpoint loses to
    # extraction counts as well, since the stage after global routing keeps
    # a margin for it. The ridge keeps factors that the nets barely tell
    # apart near where they were.
    def slack_figures(change):
        slacks = current_slacks + slack_slope @ change
        # with no endpoint near critical there is no loss to count
        losses = (slacks - extracted_end_slacks)[near]
        return float(np.min(slacks)) - extracted_wns, float(np.max(losses)) if losses.size else 0.0

    def evaluate(change):
        gap, loss = slack_figures(change)
        return cost(delay_error + delay_slope @ change, gap, loss, offset + change)

    change = np.zeros(len(PARAMETERS))
    best = evaluate(change)
    for size in [0.4, 0.2, 0.1, 0.05, 0.02, 0.01]:
        improved = True
        while improved:
            improved = False
            for index in range(len(PARAMETERS)):
                for sign in (1, -1):
                    trial_change = change.copy()
                    trial_change[index] = np.clip(trial_change[index] + sign * size, -BOUND, BOUND)
                    value = evaluate(trial_change)
                    if value < best - 1e-9:
                        change, best, improved = trial_change, value, True
    fitted = {name: round(current_factors[name] * math.exp(step), 4) for name, step in zip(PARAMETERS, change)}

    for label, step in [("now", np.zeros(len(PARAMETERS))), ("foretold", change)]:
        gap, loss = slack_figures(step)
        bias, median, tail, gap = figures(delay_error + delay_slope @ step, gap)
        print(f"rc_fit: {label:<8} error median {100 * bias:+6.1f} %, |error| median {100 * median:5.1f} %, "
              f"{TAIL_PERCENTILE}th percentile {100 * tail:6.1f} %, WNS gap {gap:+.3f} ns over {len(keep)} long nets, "
              f"worst near-critical loss {loss:.3f} ns")
    for name in PARAMETERS:
        print(f"  {name:<8} {current_factors[name]:.3f} -> {fitted[name]:.3f}")
    args.out.mkdir(parents=True, exist_ok=True)
    write_scale(args.out / "scale.tsv", fitted,
                f"written by scripts/rc_fit.py solve, fitted to {Path(args.extracted).name} on {len(keep)} long nets")
    write_layers(args.tech, args.out, fitted)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    plan = commands.add_parser("trials", help="write the RC sets to time")
    plan.add_argument("--tech", type=Path, required=True)
    plan.add_argument("--start", type=Path, help="scale file to start from; default all 1")
    plan.add_argument("--out", type=Path, required=True)
    fit = commands.add_parser("solve", help="fit the factors from the timed sets")
    fit.add_argument("--tech", type=Path, required=True)
    fit.add_argument("--trials", type=Path, required=True, help="folder of the trial sets")
    fit.add_argument("--trials-dump", required=True, help="dump prefix of the trials, before their names")
    fit.add_argument("--extracted", required=True, help="dump prefix of the extracted design")
    fit.add_argument("--current", help="dump prefix timed at --current-scale, to refine a fit")
    fit.add_argument("--current-scale", type=Path)
    fit.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    if (args.command == "solve") and (args.current is None) != (args.current_scale is None):
        parser.error("--current and --current-scale go together")
    try:
        trials(args) if args.command == "trials" else solve(args)
    except ParseError as error:
        print(f"rc_fit: {error}")
        print("RC FIT FAIL")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
