#!/usr/bin/env python3
"""Setup slack lost from stage to stage against the written margins"""

import argparse
import json
import math
import os
import sys


def fail(message):
    print(f"stage_margins: FAIL: {message}", file=sys.stderr)
    sys.exit(2)


# Worst slack in ns by path group and endpoint, so that a path is compared with the same kind of check
def read_report(path):
    try:
        with open(path) as stream:
            data = json.load(stream)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    except json.JSONDecodeError as error:
        fail(f"{path} is not OpenSTA's JSON path report: {error}")
    if not isinstance(data, dict) or not isinstance(data.get("checks"), list):
        fail(f"{path}: no 'checks' list")
    if not data["checks"]:
        fail(f"{path}: empty path set")
    slacks, groups, repeated = {}, {}, 0
    for index, check in enumerate(data["checks"]):
        try:
            endpoint, group, slack = check["endpoint"], check["path_group"], float(check["slack"]) * 1e9
        except (KeyError, TypeError, ValueError):
            fail(f"{path}: path {index} has no endpoint, path group or slack")
        groups.setdefault(group, []).append(slack)
        key = f"{group}:{endpoint}"
        if key in slacks:
            repeated += 1
            if slack >= slacks[key][0]:
                continue
        slacks[key] = (slack, group)
    return slacks, groups, repeated


# A group that fills its report bounds the slack of the endpoints left out of it by its best slack
def floors(groups, count):
    return {group: max(values) for group, values in groups.items() if len(values) >= count}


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


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, math.ceil(share * len(ordered)) - 1)]


def main():
    parser = argparse.ArgumentParser(description="Compare setup slack loss between consecutive stages with the margins")
    parser.add_argument("stages", nargs="+", help="stages in flow order, as NAME (REPORTS/NAME_setup.rpt) or NAME=FILE")
    parser.add_argument("--reports", default="build/ctm/reports")
    parser.add_argument("--margins", default="flow/margins.json")
    parser.add_argument("--min-matched", type=int, default=150)
    parser.add_argument("--group-count", type=int, default=200, help="paths a group in the report (-group_path_count)")
    args = parser.parse_args()
    if len(args.stages) < 2:
        fail("give at least two stages")

    names, files = [], []
    for item in args.stages:
        name, _, path = item.partition("=")
        names.append(name)
        files.append(path or os.path.join(args.reports, f"{name}_setup.rpt"))
    margins = read_margins(args.margins, names[:-1])

    reports = []
    for name, path in zip(names, files):
        slacks, groups, repeated = read_report(path)
        print(f"stage_margins: {name}: {len(slacks)} endpoints in {len(groups)} path groups from {path}"
              + (f", {repeated} repeated in a group (worst kept)" if repeated else ""))
        reports.append((slacks, floors(groups, args.group_count)))

    # A path that leaves a full group has at least that group's best slack in the next stage, and one that enters
    # it had at least that in the stage before, so each gets a bound on its loss. A path that leaves or enters a
    # group that is not full has none: it has no setup check in that stage, and is only counted.
    failed = False
    print(f"{'stage':<14}{'next':<14}{'matched':>8}{'worst':>9}{'p99':>9}{'margin':>9}{'left':>6}{'left>m':>7}"
          f"{'entered':>8}{'entered>m':>10}{'unbounded':>10}  result")
    for index in range(len(names) - 1):
        (before, floor_before), (after, floor_after) = reports[index], reports[index + 1]
        margin = margins[names[index]]
        matched = sorted(set(before) & set(after))
        losses = {endpoint: before[endpoint][0] - after[endpoint][0] for endpoint in matched}
        left, entered, unbounded = {}, {}, []
        for endpoint, (slack, group) in before.items():
            if endpoint not in after:
                if group in floor_after:
                    left[endpoint] = slack - floor_after[group]
                else:
                    unbounded.append(endpoint)
        for endpoint, (slack, group) in after.items():
            if endpoint not in before:
                if group in floor_before:
                    entered[endpoint] = floor_before[group] - slack
                else:
                    unbounded.append(endpoint)
        over = sorted((endpoint for endpoint, loss in losses.items() if loss > margin), key=lambda e: -losses[e])
        entered_over = [endpoint for endpoint, bound in entered.items() if bound > margin]
        left_open = [endpoint for endpoint, bound in left.items() if bound > margin]
        worst = max(losses.values()) if losses else float("nan")
        p99 = percentile(list(losses.values()), 0.99) if losses else float("nan")
        passed = not over and not entered_over and len(matched) >= args.min_matched
        failed |= not passed
        print(f"{names[index]:<14}{names[index + 1]:<14}{len(matched):>8}{worst:>9.3f}{p99:>9.3f}{margin:>9.3f}"
              f"{len(left):>6}{len(left_open):>7}{len(entered):>8}{len(entered_over):>10}  {'PASS' if passed else 'FAIL'}")
        if len(matched) < args.min_matched:
            print(f"  only {len(matched)} paths matched, {args.min_matched} needed")
        for endpoint in over[:5]:
            print(f"  {endpoint} lost {losses[endpoint]:.3f} ns ({before[endpoint][0]:.3f} to {after[endpoint][0]:.3f})")
        for endpoint in entered_over[:5]:
            print(f"  {endpoint} entered at {after[endpoint][0]:.3f} ns, so lost at least {entered[endpoint]:.3f} ns")
        if unbounded:
            print(f"  {len(unbounded)} endpoints are timed in one stage only, for example {unbounded[0]}")
        if left_open:
            print(f"  {len(left_open)} paths left the report with their loss bounded only by "
                  f"{max(left[e] for e in left_open):.3f} ns (report a longer list to judge them)")

    print("slack needed at each stage to end non-negative at " + names[-1] + ":")
    for index, name in enumerate(names[:-1]):
        print(f"  {name:<14}{sum(margins[later] for later in names[index:-1]):.3f} ns")
    print(f"stage_margins: {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
