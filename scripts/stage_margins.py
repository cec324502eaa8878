#!/usr/bin/env python3
"""Setup slack lost at every endpoint from stage to stage"""

import argparse
import csv
import json
import math
import os
import sys


def fail(message):
    print(f"stage_margins: FAIL: {message}", file=sys.stderr)
    sys.exit(2)


def read_endpoints(path):
    slacks = {}
    try:
        with open(path, newline="") as stream:
            rows = csv.reader(stream)
            header = next(rows, None)
            if header != ["endpoint", "slack_ns"]:
                fail(f"{path}: header is {header}, expected endpoint,slack_ns")
            for number, row in enumerate(rows, start=2):
                if len(row) != 2:
                    fail(f"{path} line {number}: {len(row)} fields")
                try:
                    slack = float(row[1])
                except ValueError:
                    fail(f"{path} line {number}: slack '{row[1]}' is no number")
                if not math.isfinite(slack):
                    fail(f"{path} line {number}: slack {row[1]}")
                if row[0] in slacks:
                    fail(f"{path} line {number}: endpoint {row[0]} repeated")
                slacks[row[0]] = slack
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not slacks:
        fail(f"{path}: no endpoint")
    return slacks


def read_margins(path, stages):
    try:
        with open(path) as stream:
            data = json.load(stream)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    except json.JSONDecodeError as error:
        fail(f"{path} is not JSON: {error}")
    margins = {}
    for stage in stages:
        entry = data.get("stages", {}).get(stage)
        if not isinstance(entry, dict) or "margin_ns" not in entry:
            fail(f"{path}: no margin_ns for stage {stage}")
        if not str(entry.get("comment", "")).strip():
            fail(f"{path}: the margin of stage {stage} has no comment on where it comes from")
        margins[stage] = float(entry["margin_ns"])
    return margins


def stage_number(name):
    number = name.partition("_")[0]
    if not number.isdigit():
        fail(f"stage {name} does not begin with its number")
    return int(number)


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, math.ceil(share * len(ordered)) - 1)]


# Losses of one stage pair over every mode, keyed by mode and endpoint. Scan pins count in the scan mode only, and
# only once the chains are stitched: before that their paths are not the chain's.
def compare(reports, first, second, modes, min_share, scan_mode, scan_pins, stitched):
    losses, unmatched = {}, 0
    for mode in modes:
        before, after = reports[first, mode], reports[second, mode]
        matched = set(before) & set(after)
        share = len(matched) / min(len(before), len(after))
        if share < min_share:
            fail(f"{first} to {second}, mode {mode}: only {len(matched)} endpoints of {min(len(before), len(after))} "
                 f"match ({100 * share:.1f}%), {100 * min_share:.0f}% needed")
        unmatched += len(before) + len(after) - 2 * len(matched)
        if mode != scan_mode or first not in stitched:
            matched = {endpoint for endpoint in matched if endpoint.rpartition("/")[2] not in scan_pins}
        for endpoint in matched:
            losses[mode, endpoint] = before[endpoint] - after[endpoint]
    if not losses:
        fail(f"{first} to {second}: no endpoint to compare")
    return losses, unmatched


def main():
    parser = argparse.ArgumentParser(description="Compare each endpoint's setup slack loss between stages with the margins")
    parser.add_argument("stages", nargs="+", help="stages in flow order; each reads REPORTS/STAGE_endpoints_MODE.csv")
    parser.add_argument("--reports", default="build/ctm/reports")
    parser.add_argument("--margins", default="flow/margins.json")
    parser.add_argument("--modes", default="func,shift", help="modes, comma separated")
    parser.add_argument("--scan-mode", default="shift", help="the one mode that judges the scan pins")
    parser.add_argument("--scan-pins", default="SCD,SCE", help="cell pins of the scan path, comma separated")
    parser.add_argument("--stitched", default="2_place", help="first stage with stitched scan chains")
    parser.add_argument("--relevant", action="store_true",
                        help="judge only endpoints that end a stage pair below the margins still to come after it")
    parser.add_argument("--min-matched", type=float, default=0.95, help="share of endpoints found in both stages")
    parser.add_argument("--show", type=int, default=5, help="worst endpoints listed for each stage pair")
    parser.add_argument("--propose", action="store_true", help="print margins from this run's worst losses")
    args = parser.parse_args()
    if len(args.stages) < 2:
        fail("give at least two stages")
    names = args.stages
    args.modes = [mode for mode in args.modes.split(",") if mode]
    if not args.modes:
        fail("no mode given")
    scan_pins = set(args.scan_pins.split(","))
    stitched = {name for name in names if stage_number(name) >= stage_number(args.stitched)}
    margins = read_margins(args.margins, names[:-1])

    # Read every stage and mode
    reports = {}
    for name in names:
        for mode in args.modes:
            path = os.path.join(args.reports, f"{name}_endpoints_{mode}.csv")
            reports[name, mode] = read_endpoints(path)
            print(f"stage_margins: {name} {mode}: {len(reports[name, mode])} endpoints, "
                  f"worst slack {min(reports[name, mode].values()):.3f} ns")

    # Judge each stage pair against the earlier stage's margin
    failed = False
    proposed = {}
    print(f"{'stage':<14}{'next':<14}{'endpoints':>10}{'unmatched':>10}{'worst':>9}{'p99':>9}{'margin':>9}"
          f"{'over':>7}{'below':>7}  result")
    for index in range(len(names) - 1):
        first, second = names[index], names[index + 1]
        losses, unmatched = compare(reports, first, second, args.modes, args.min_matched, args.scan_mode,
                                    scan_pins, stitched)
        margin = margins[first]
        values = list(losses.values())
        over = sorted((key for key, loss in losses.items() if loss > margin), key=lambda key: -losses[key])
        after = sum(margins[later] for later in names[index + 1:-1])
        relevant = [key for key in over if reports[second, key[0]][key[1]] < after]
        worst = max(values)
        passed = not (relevant if args.relevant else over)
        failed |= not passed
        proposed[first] = (worst, percentile(values, 0.99))
        print(f"{first:<14}{second:<14}{len(values):>10}{unmatched:>10}{worst:>9.3f}{percentile(values, 0.99):>9.3f}"
              f"{margin:>9.3f}{len(over):>7}{len(relevant):>7}  {'PASS' if passed else 'FAIL'}")
        for mode, endpoint in sorted(losses, key=lambda key: -losses[key])[:args.show]:
            print(f"  {mode:<6}{endpoint} lost {losses[mode, endpoint]:.3f} ns "
                  f"({reports[first, mode][endpoint]:.3f} to {reports[second, mode][endpoint]:.3f})")

    print("over: endpoints that lost more than the margin; below: those of them that end the pair below the margins "
          "still to come after it" + (" (judged)" if args.relevant else ""))

    # Loss from each stage to the last against the margins still to come
    print(f"loss from each stage to {names[-1]}:")
    for index, name in enumerate(names[:-1]):
        losses, _ = compare(reports, name, names[-1], args.modes, args.min_matched, args.scan_mode, scan_pins,
                            stitched)
        remaining = sum(margins[later] for later in names[index:-1])
        worst = max(losses.values())
        print(f"  {name:<14}worst {worst:.3f} ns, p99 {percentile(list(losses.values()), 0.99):.3f} ns, "
              f"margins still to come {remaining:.3f} ns")

    if args.propose:
        print("proposed margins (worst loss plus 10%, rounded up to 0.05 ns):")
        for name, (worst, p99) in proposed.items():
            print(f"  {name:<14}{math.ceil(max(worst, 0.0) * 1.1 * 20) / 20:.2f} ns (worst {worst:.3f}, p99 {p99:.3f})")

    print(f"stage_margins: {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
