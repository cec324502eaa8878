#!/usr/bin/env python3
"""Setup slack lost at every endpoint from stage to stage"""

import argparse
import collections
import csv
import glob
import json
import math
import os
import re
import sys


def fail(message):
    print(f"stage_margins: FAIL: {message}", file=sys.stderr)
    sys.exit(2)


def read_endpoints(path):
    slacks = {}
    try:
        with open(path, newline="") as stream:
            text = stream.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")

    # A last line without its newline is a report cut short
    if not text.endswith("\n"):
        fail(f"{path}: last line has no newline, the report is cut short")

    rows = csv.reader(text.splitlines())
    header = next(rows, None)
    if header != ["endpoint", "slack_ns"]:
        fail(f"{path}: header is {header}, expected endpoint,slack_ns")
    for number, row in enumerate(rows, start=2):
        if len(row) != 2:
            fail(f"{path} line {number}: {len(row)} fields, expected 2: {row}")
        if not row[0].strip() or row[0] != row[0].strip():
            fail(f"{path} line {number}: endpoint name '{row[0]}' is empty or padded")
        try:
            slack = float(row[1])
        except ValueError:
            fail(f"{path} line {number}: slack '{row[1]}' is no number")
        if not math.isfinite(slack):
            fail(f"{path} line {number}: slack {row[1]}")
        if row[0] in slacks:
            fail(f"{path} line {number}: endpoint {row[0]} repeated")
        slacks[row[0]] = slack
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
        try:
            margins[stage] = float(entry["margin_ns"])
        except (TypeError, ValueError):
            fail(f"{path}: margin_ns of stage {stage} is no number")
        if not math.isfinite(margins[stage]) or margins[stage] < 0:
            fail(f"{path}: margin_ns of stage {stage} is {entry['margin_ns']}")
    return margins


def stage_number(name):
    number = name.partition("_")[0]
    if not number.isdigit():
        fail(f"stage {name} does not begin with its number")
    return int(number)


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, math.ceil(share * len(ordered)) - 1)]


def kind(endpoint):
    if "/" not in endpoint:
        return "scan output port" if endpoint.startswith("scan_out") else "output port"
    instance, _, pin = endpoint.rpartition("/")
    if pin in ("SCD", "SCE"):
        return "register scan pin"
    if pin in ("RESET_B", "SET_B"):
        return "register set or reset"
    if pin == "GATE":
        return "clock-gate enable"
    if pin == "DIODE":
        return "antenna diode"
    if ".u_macro" in instance:
        return "SRAM input"
    if pin == "D":
        return "register data"
    return f"cell input {pin}"


# Bus bits and generate indices folded, so a group reads as one name
def pattern(endpoint):
    return re.sub(r"\d+", "*", re.sub(r"\$_[A-Z0-9_]+_", "", endpoint))


def list_names(title, endpoints, limit):
    print(f"  {title}: {len(endpoints)}")
    groups = collections.defaultdict(list)
    for endpoint in endpoints:
        groups[kind(endpoint), pattern(endpoint)].append(endpoint)
    for (group_kind, group_pattern), names in sorted(groups.items()):
        names.sort()
        shown = ", ".join(names if limit <= 0 else names[:limit])
        more = "" if limit <= 0 or len(names) <= limit else f", and {len(names) - limit} more"
        print(f"    {len(names):>5} {group_kind} {group_pattern}: {shown}{more}")


def main():
    parser = argparse.ArgumentParser(description="Compare each endpoint's setup slack loss between stages with the margins")
    parser.add_argument("stages", nargs="+", help="stages in flow order; each reads REPORTS/STAGE_endpoints_MODE.csv")
    parser.add_argument("--reports", default="build/ctm/reports")
    parser.add_argument("--margins", default="flow/margins.json")
    parser.add_argument("--modes", default="func,shift", help="modes, comma separated; every mode reported must be here")
    parser.add_argument("--scan-mode", default="shift", help="the one mode that judges the scan pins")
    parser.add_argument("--scan-pins", default="SCD,SCE", help="cell pins of the scan path, comma separated")
    parser.add_argument("--stitched", default="2_place", help="first stage with stitched scan chains")
    parser.add_argument("--relevant", action="store_true",
                        help="judge only endpoints that end a stage pair below the margins still to come after it")
    parser.add_argument("--min-matched", type=float, default=0.95, help="share of endpoints found in both stages")
    parser.add_argument("--show", type=int, default=5, help="worst endpoints listed for each stage pair")
    parser.add_argument("--list", type=int, default=0,
                        help="names listed per group of endpoints that appear or disappear, 0 for all")
    parser.add_argument("--by-kind", action="store_true", help="print the losses of each stage pair by endpoint kind")
    args = parser.parse_args()
    if len(args.stages) < 2:
        fail("give at least two stages")
    names = args.stages
    args.modes = [mode for mode in args.modes.split(",") if mode]
    if not args.modes:
        fail("no mode given")
    if args.scan_mode not in args.modes:
        fail(f"scan mode {args.scan_mode} is not among the modes {','.join(args.modes)}")
    scan_pins = set(args.scan_pins.split(","))
    stitched = {name for name in names if stage_number(name) >= stage_number(args.stitched)}
    margins = read_margins(args.margins, names[:-1])

    # Refuse a mode that a stage reported but the check would skip
    for name in names:
        for path in glob.glob(os.path.join(args.reports, f"{name}_endpoints_*.csv")):
            mode = os.path.basename(path)[len(f"{name}_endpoints_"):-len(".csv")]
            if mode not in args.modes:
                fail(f"{path}: mode {mode} is reported but not checked (--modes {','.join(args.modes)})")

    # Read every stage and mode
    reports = {}
    for name in names:
        for mode in args.modes:
            path = os.path.join(args.reports, f"{name}_endpoints_{mode}.csv")
            if not os.path.exists(path):
                fail(f"{path}: no report for stage {name} in mode {mode}")
            reports[name, mode] = read_endpoints(path)
            print(f"stage_margins: {name} {mode}: {len(reports[name, mode])} endpoints, "
                  f"worst slack {min(reports[name, mode].values()):.3f} ns")

    # Stages at which each endpoint is judged. Scan pins count in the scan mode only, and only once the chains are
    # stitched, because the paths that reach them before are not the chain's.
    def judged(mode, endpoint, name):
        if endpoint.rpartition("/")[2] in scan_pins and (mode != args.scan_mode or name not in stitched):
            return False
        return endpoint in reports[name, mode]

    endpoints = {(mode, endpoint) for (name, mode), slacks in reports.items() for endpoint in slacks}
    present = {key: [index for index, name in enumerate(names) if judged(*key, name)] for key in endpoints}

    # Each endpoint's loss from one stage where it is judged to the next one where it is. An endpoint that appears
    # at a later stage is held from there on, and one missing in between is held to the sum of the margins.
    losses = collections.defaultdict(dict)
    gaps = []
    for key, indices in present.items():
        for first, second in zip(indices, indices[1:]):
            loss = reports[names[first], key[0]][key[1]] - reports[names[second], key[0]][key[1]]
            if second == first + 1:
                losses[first][key] = loss
            else:
                gaps.append((key, first, second, loss, sum(margins[name] for name in names[first:second])))

    # Endpoints that appear or disappear between stages
    print("endpoints that appear or disappear:")
    changes = 0
    for index in range(len(names) - 1):
        first, second = names[index], names[index + 1]
        for mode in args.modes:
            before, after = set(reports[first, mode]), set(reports[second, mode])
            matched = before & after
            share = len(matched) / min(len(before), len(after))
            if share < args.min_matched:
                fail(f"{first} to {second}, mode {mode}: only {len(matched)} endpoints of "
                     f"{min(len(before), len(after))} match ({100 * share:.1f}%), {100 * args.min_matched:.0f}% needed")
            appear, disappear = sorted(after - before), sorted(before - after)
            if appear or disappear:
                print(f" {first} to {second}, mode {mode}:")
            if appear:
                list_names(f"appear at {second}, held to the margins from {second} on", appear, args.list)
            if disappear:
                list_names(f"disappear after {first}, no longer timed", disappear, args.list)
            changes += len(appear) + len(disappear)
        entering = sorted({key for key, indices in present.items()
                           if indices and indices[0] == index + 1 and key[1] in reports[first, key[0]]})
        if entering:
            print(f" {first} to {second}: {len(entering)} endpoints timed at {first} are judged from {second} on "
                  f"(scan pins once the chains are stitched)")
    if not changes:
        print("  none")

    # Judge each stage pair against the earlier stage's margin
    failed = False
    print(f"{'stage':<14}{'next':<14}{'endpoints':>10}{'median':>8}{'p95':>8}{'p99':>8}{'p99.9':>8}{'worst':>8}"
          f"{'margin':>8}{'over':>6}{'below':>7}  result")
    for index in range(len(names) - 1):
        first, second = names[index], names[index + 1]
        pair = losses[index]
        if not pair:
            fail(f"{first} to {second}: no endpoint to compare")
        margin = margins[first]
        values = list(pair.values())
        over = sorted((key for key, loss in pair.items() if loss > margin), key=lambda key: -pair[key])
        after = sum(margins[later] for later in names[index + 1:-1])
        relevant = [key for key in over if reports[second, key[0]][key[1]] < after]
        passed = not (relevant if args.relevant else over)
        failed |= not passed
        print(f"{first:<14}{second:<14}{len(values):>10}{percentile(values, 0.5):>8.3f}{percentile(values, 0.95):>8.3f}"
              f"{percentile(values, 0.99):>8.3f}{percentile(values, 0.999):>8.3f}{max(values):>8.3f}{margin:>8.3f}"
              f"{len(over):>6}{len(relevant):>7}  {'PASS' if passed else 'FAIL'}")
        for mode, endpoint in sorted(pair, key=lambda key: -pair[key])[:args.show]:
            print(f"  {mode:<6}{endpoint} lost {pair[mode, endpoint]:.3f} ns "
                  f"({reports[first, mode][endpoint]:.3f} to {reports[second, mode][endpoint]:.3f})"
                  f"{'  OVER' if pair[mode, endpoint] > margin else ''}")
        for mode, endpoint in over[args.show:]:
            print(f"  {mode:<6}{endpoint} lost {pair[mode, endpoint]:.3f} ns  OVER")
        if args.by_kind:
            groups = collections.defaultdict(list)
            for (mode, endpoint), loss in pair.items():
                groups[kind(endpoint), mode].append(loss)
            for (group_kind, mode), group in sorted(groups.items(), key=lambda item: -max(item[1])):
                print(f"    {group_kind + ', ' + mode:<34}{len(group):>7}{percentile(group, 0.5):>8.3f}"
                      f"{percentile(group, 0.99):>8.3f}{max(group):>8.3f}  over 1 ns: {sum(v > 1 for v in group)}")

    # Endpoints missing at a stage in between
    for (mode, endpoint), first, second, loss, allowed in sorted(gaps, key=lambda gap: -gap[3]):
        result = "OVER" if loss > allowed else "within"
        failed |= loss > allowed
        missing = names[first + 1] if second == first + 2 else f"{names[first + 1]} to {names[second - 1]}"
        print(f"  {mode:<6}{endpoint} missing at {missing}: lost {loss:.3f} ns "
              f"from {names[first]} to {names[second]} against {allowed:.3f} ns, {result}")

    print("over: endpoints that lost more than the margin; below: those of them that end the pair below the margins "
          "still to come after it" + (" (judged)" if args.relevant else ""))

    # Loss from each stage to the last against the margins still to come
    print(f"loss from each stage to {names[-1]}:")
    for index, name in enumerate(names[:-1]):
        span = [reports[name, mode][endpoint] - reports[names[-1], mode][endpoint]
                for (mode, endpoint), indices in present.items()
                if index in indices and len(names) - 1 in indices]
        remaining = sum(margins[later] for later in names[index:-1])
        print(f"  {name:<14}worst {max(span):.3f} ns, p99 {percentile(span, 0.99):.3f} ns, "
              f"margins still to come {remaining:.3f} ns")

    # Endpoints a stage's repair would take on if it kept the full sum of the margins still to come
    print("endpoints below the margins still to come, at the end of each stage:")
    for index, name in enumerate(names[:-1]):
        remaining = sum(margins[later] for later in names[index:-1])
        for mode in args.modes:
            short = [remaining - slack for slack in reports[name, mode].values() if slack < remaining]
            worst = f", worst {max(short):.3f} ns short, total {sum(short):.1f} ns" if short else ""
            print(f"  {name:<14}{mode:<7}{len(short):>6} below {remaining:.3f} ns{worst}")

    print(f"stage_margins: {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
