#!/usr/bin/env python3
"""Per-layer RC fit of estimated to extracted path delay"""

import argparse
import hashlib
import json
import math
import re
import sys

CORNERS = ("slow", "typical", "fast")


def fail(message):
    print(f"rc_fit: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def load_paths(path):
    try:
        with open(path) as stream:
            data = json.load(stream)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    except json.JSONDecodeError as error:
        fail(f"{path} is not JSON: {error}")
    for key in ("paths", "parameters", "layer_rc", "vias", "step", "estimated", "database"):
        if key not in data:
            fail(f"{path}: no '{key}' field, not written by scripts/rc_paths.tcl")
    if not data["paths"]:
        fail(f"{path}: empty path set")
    # The flow estimates the nets within one gcell from their pins, so a sample timed on the router's wiring
    # alone fits or scores another estimate
    if data["estimated"].startswith("estimate_parasitics -global_routing"):
        fail(f"{path} was timed with '{data['estimated']}', not the flow's estimate_global_route_parasitics")
    for index, item in enumerate(data["paths"]):
        for key in ("endpoint", "estimated_delay_ns", "extracted_delay_ns", "perturbed_delay_ns"):
            if key not in item:
                fail(f"{path}: path {index} has no '{key}'")
        if not item["extracted_delay_ns"] > 0:
            fail(f"{path}: path to {item['endpoint']} has an extracted delay of {item['extracted_delay_ns']} ns")
    return data


# Samples of several runs fit one table only if they were timed alike, with the same layer RC
def merge_paths(samples, names):
    first = samples[0]
    for data, name in zip(samples[1:], names[1:]):
        for key in ("parameters", "vias", "step", "layer_rc"):
            if data[key] != first[key]:
                fail(f"{name} differs from {names[0]} in '{key}': the samples were not timed alike")
        if re.sub(r" with \S+", "", data["estimated"]) != re.sub(r" with \S+", "", first["estimated"]):
            fail(f"{name} was estimated by '{data['estimated']}', {names[0]} by '{first['estimated']}'")
    merged = dict(first)
    merged["paths"] = [item for data in samples for item in data["paths"]]
    return merged


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, math.ceil(share * len(ordered)) - 1)]


def summary(label, errors, tolerance):
    magnitudes = [abs(error) for error in errors]
    worst = max(magnitudes)
    outside = sum(1 for value in magnitudes if value > tolerance)
    mean = sum(errors) / len(errors)
    print(f"rc_fit: {label}: {len(errors)} paths, mean {100 * mean:+.2f}%, worst {100 * worst:.2f}%, "
          f"95th percentile {100 * percentile(magnitudes, 0.95):.2f}%, {outside} beyond {100 * tolerance:.1f}%")
    return worst <= tolerance


def solve(matrix, vector):
    size = len(vector)
    rows = [list(matrix[row]) + [vector[row]] for row in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(rows[row][column]))
        if abs(rows[pivot][column]) < 1e-300:
            fail("singular normal equations")
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for row in range(size):
            if row != column:
                factor = rows[row][column] / rows[column][column]
                rows[row] = [a - factor * b for a, b in zip(rows[row], rows[column])]
    return [rows[row][size] / rows[row][row] for row in range(size)]


# Least squares on the relative error, linear in the multipliers. A small weight pulls each multiplier towards 1,
# so that one the paths hardly depend on (met1 R on short nets) stays put.
# Multipliers that leave the bounds are fixed at the bound and the rest are solved again.
# Held multipliers (wire R taken from the extraction rules) are fixed from the start.
# A held multiplier within 0.1% of 1 needs no sensitivity: the paths were timed with that R already,
# so rc_paths.tcl can skip it (PARAMETERS) and save one estimate each.
def fit(data, weight, low, high, held=None):
    step = float(data["step"])
    if step <= 0:
        fail("the JSON has no sensitivities (STEP was 0): run scripts/rc_paths.tcl with STEP > 0")
    parameters = data["parameters"]
    held = held or {}
    rows, targets = [], []
    for item in data["paths"]:
        extracted = item["extracted_delay_ns"]
        base = item["estimated_delay_ns"]
        row = []
        for name in parameters:
            if name in item["perturbed_delay_ns"]:
                row.append((item["perturbed_delay_ns"][name] - base) / step / extracted)
            elif name in held and abs(held[name] - 1) < 1e-3:
                row.append(0.0)
            else:
                fail(f"path to {item['endpoint']} has no sensitivity to {name}")
        rows.append(row)
        targets.append((extracted - base) / extracted)
    fixed = {parameters.index(name): value - 1 for name, value in held.items()}
    while True:
        free = [index for index in range(len(parameters)) if index not in fixed]
        normal = [[sum(row[a] * row[b] for row in rows) + (weight * len(rows) if a == b else 0.0) for b in free]
                  for a in free]
        right = [sum(row[a] * (target - sum(row[index] * value for index, value in fixed.items()))
                     for row, target in zip(rows, targets)) for a in free]
        changes = dict(fixed)
        changes.update(zip(free, solve(normal, right)) if free else [])
        outside = {index: min(max(change, low - 1), high - 1) for index, change in changes.items()
                   if index not in fixed and not low - 1 <= change <= high - 1}
        if not outside:
            break
        fixed.update(outside)
    multipliers = {parameters[index]: 1 + changes[index] for index in range(len(parameters))}
    predicted = [(item["estimated_delay_ns"] + sum(row[index] * changes[index] for index in range(len(parameters)))
                  * item["extracted_delay_ns"] - item["extracted_delay_ns"]) / item["extracted_delay_ns"]
                 for item, row in zip(data["paths"], rows)]
    return multipliers, predicted


# Wire resistance per um of each layer in the extraction rules, at the first width and spacing entry.
# The rules count li1 as metal 1, so met1 is metal 2.
def rules_resistance(path, layers):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    found = {}
    for index, line in enumerate(lines):
        match = re.match(r"^Metal (\d+) RESOVER 0$", line.strip())
        if not match:
            continue
        fields = lines[index + 2].split() if index + 2 < len(lines) else []
        if not lines[index + 1].startswith("DIST") or len(fields) != 4:
            fail(f"{path}: unparsed resistance table after line {index + 1}")
        found[int(match.group(1)) - 1] = float(fields[3])
    resistance = {}
    for name in layers:
        number = re.fullmatch(r"met(\d+)", name)
        if not number or int(number.group(1)) not in found:
            fail(f"{path} has no resistance for {name}")
        resistance[name] = found[int(number.group(1))]
    return resistance


def scaled_rc(data, multipliers):
    table = {}
    for corner in CORNERS:
        if corner not in data["layer_rc"]:
            fail(f"the JSON has no layer RC for the {corner} corner")
        for layer, values in data["layer_rc"][corner].items():
            if layer in data["vias"]:
                table[corner, layer] = (values[0] * multipliers["via.r"], None)
            else:
                table[corner, layer] = (values[0] * multipliers[f"{layer}.r"], values[1] * multipliers[f"{layer}.c"])
    return table


def write_table(path, data, multipliers, runs, fitted, rules=None):
    table = scaled_rc(data, multipliers)
    layers = [name for name in data["layer_rc"]["slow"] if name not in data["vias"]]
    label = f"run {runs[0]}" if len(runs) == 1 else "runs " + ", ".join(runs)
    lines = [f"# Generated by scripts/rc_fit.py from {label}; do not edit.",
             "# Multipliers on the layer RC the paths were timed with: " +
             ", ".join(f"{name} {value:.4f}" for name, value in multipliers.items())]
    if fitted:
        lines.append(f"# Fitted to the data path delay of {len(data['paths'])} setup paths: {', '.join(fitted)}")
    else:
        lines.append("# Nothing fitted, the paths carry no sensitivities")
    if rules:
        lines.append(f"# Wire R of {', '.join(layers)} held at the extraction rules {rules.split('/')[-1]}")
    lines.append("")
    for corner in CORNERS:
        lines.append(f"# {corner}")
        for layer in layers:
            resistance, capacitance = table[corner, layer]
            lines.append(f"set_layer_rc -corner {corner} -layer {layer} -resistance {resistance:.4e} "
                         f"-capacitance {capacitance:.4e}")
        for via in data["vias"]:
            lines.append(f"set_layer_rc -corner {corner} -via {via} -resistance {table[corner, via][0]:.4e}")
        for kind, horizontal, vertical in (("signal", "met1", "met2"), ("clock", "met3", "met4")):
            if (corner, horizontal) not in table or (corner, vertical) not in table:
                fail(f"no RC for {horizontal} or {vertical} to set the {kind} wire RC")
            h_resistance, h_capacitance = table[corner, horizontal]
            v_resistance, v_capacitance = table[corner, vertical]
            lines.append(f"set_wire_rc -corner {corner} -{kind} -h_resistance {h_resistance:.4e} "
                         f"-h_capacitance {h_capacitance:.4e} -v_resistance {v_resistance:.4e} "
                         f"-v_capacitance {v_capacitance:.4e}")
        lines.append("")
    try:
        with open(path, "w") as stream:
            stream.write("\n".join(lines))
    except OSError as error:
        fail(f"cannot write {path}: {error}")
    print(f"rc_fit: wrote {path}")


# The JSON must have been timed with the table under check, at the table's slow-corner values
def check_table(path, data):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if path not in data["estimated"] and path.split("/")[-1] not in data["estimated"]:
        fail(f"the JSON was estimated with '{data['estimated']}', not with {path}")
    pattern = re.compile(r"^set_layer_rc -corner slow -(layer|via) (\S+) -resistance (\S+)(?: -capacitance (\S+))?$")
    found = 0
    for line in text.splitlines():
        if not line.startswith("set_layer_rc -corner slow"):
            continue
        match = pattern.match(line)
        if not match:
            fail(f"{path}: unparsed line '{line}'")
        kind, layer, resistance, capacitance = match.groups()
        values = data["layer_rc"]["slow"].get(layer)
        if values is None:
            fail(f"{path} sets {layer}, which the JSON does not list")
        expected = [float(resistance)] + ([float(capacitance)] if capacitance else [])
        if any(abs(a - b) > 1e-3 * abs(b) for a, b in zip(values, expected)):
            fail(f"{path} sets {layer} to {expected}, the JSON was timed with {values}")
        found += 1
    if found != len(data["layer_rc"]["slow"]):
        fail(f"{path} sets {found} slow-corner layers, the JSON has {len(data['layer_rc']['slow'])}")

    # The placement estimate reads the wire RC, which the table sets as the mean of its two directions
    if "-placement" not in data["estimated"]:
        return
    if "wire_rc" not in data:
        fail("the JSON has a placement estimate but no 'wire_rc' field")
    pattern = re.compile(r"^set_wire_rc -corner slow -(signal|clock) -h_resistance (\S+) -h_capacitance (\S+) "
                         r"-v_resistance (\S+) -v_capacitance (\S+)$")
    kinds = set()
    for line in text.splitlines():
        if not line.startswith("set_wire_rc -corner slow"):
            continue
        match = pattern.match(line)
        if not match:
            fail(f"{path}: unparsed line '{line}'")
        kind, *values = match.groups()
        h_resistance, h_capacitance, v_resistance, v_capacitance = map(float, values)
        expected = [(h_resistance + v_resistance) / 2, (h_capacitance + v_capacitance) / 2]
        timed = data["wire_rc"].get(kind)
        if timed is None or any(abs(a - b) > 1e-3 * abs(b) for a, b in zip(timed, expected)):
            fail(f"{path} sets the {kind} wire RC to {expected}, the JSON was timed with {timed}")
        kinds.add(kind)
    if kinds != {"signal", "clock"}:
        fail(f"{path} sets the slow-corner wire RC for {sorted(kinds) or 'no kind'}, expected signal and clock")


# The run's stage stamps must list the table with its present content, or the run was not made with it
def check_stamps(table, stamps):
    try:
        with open(table, "rb") as stream:
            digest = hashlib.sha256(stream.read()).hexdigest()
    except OSError as error:
        fail(f"cannot read {table}: {error}")
    for stamp in stamps:
        try:
            with open(stamp) as stream:
                lines = [line.split() for line in stream if line.strip()]
        except OSError as error:
            fail(f"cannot read the stage stamp {stamp}: {error}")
        listed = [fields[0] for fields in lines if len(fields) == 2 and fields[1].endswith(table)]
        if not listed:
            fail(f"{stamp} does not list {table}: the stage ran without the table")
        if listed[0] != digest:
            fail(f"{stamp} lists {table} with another content: the stage ran with an older table")
        print(f"rc_fit: {stamp} ran with {table} as it is now")


def main():
    parser = argparse.ArgumentParser(description="Fit per-layer R and C so that estimated path delay meets extraction")
    parser.add_argument("paths", nargs="+", help="JSON from scripts/rc_paths.tcl, one a run; a table is fitted on all")
    parser.add_argument("--table", default="flow/tech/rc_fitted.tcl", help="fitted table to write")
    parser.add_argument("--check", metavar="TABLE", help="only judge the JSON, timed with this table")
    parser.add_argument("--stamps", nargs="*", default=[], help="stage stamps of the run, which must list the table")
    parser.add_argument("--run", nargs="+", help="runs named in the table's header, one a JSON (default: the databases)")
    parser.add_argument("--tolerance", type=float, default=0.05)
    parser.add_argument("--weight", type=float, default=1e-4, help="pull of each multiplier towards 1, per path")
    parser.add_argument("--bounds", type=float, nargs=2, default=(0.5, 2.0))
    parser.add_argument("--report", help="also write this summary as JSON")
    parser.add_argument("--resistance-rules", metavar="RULES",
                        help="hold each layer's wire R at the R of these extraction rules (slow corner), fit the rest")
    args = parser.parse_args()

    samples = [load_paths(path) for path in args.paths]
    runs = args.run or [data["database"] for data in samples]
    if len(runs) != len(samples):
        fail(f"{len(runs)} runs named for {len(samples)} JSON files")
    for path, data in zip(args.paths, samples):
        print(f"rc_fit: {len(data['paths'])} paths from {path}, estimated by {data['estimated']}")
    data = merge_paths(samples, args.paths)
    print(f"rc_fit: delay is {data.get('delay', 'the data path delay')}")
    before = [(item["estimated_delay_ns"] - item["extracted_delay_ns"]) / item["extracted_delay_ns"]
              for item in data["paths"]]

    # Each run is judged on its own paths
    def judge(label, errors):
        passed = True
        start = 0
        for run, sample in zip(runs, samples):
            count = len(sample["paths"])
            name = label if len(samples) == 1 else f"{label}, {run}"
            passed = summary(name, errors[start:start + count], args.tolerance) and passed
            start += count
        return passed

    passed = judge("estimate against extraction", before)
    result = {"paths": len(before), "runs": runs, "tolerance": args.tolerance, "before": before}

    predicted = None
    if args.check:
        for sample in samples:
            check_table(args.check, sample)
        check_stamps(args.check, args.stamps)
        result["table"] = args.check
    else:
        held = {}
        if args.resistance_rules:
            layers = [name for name in data["layer_rc"]["slow"] if name not in data["vias"]]
            for name, value in rules_resistance(args.resistance_rules, layers).items():
                held[f"{name}.r"] = value / data["layer_rc"]["slow"][name][0]
            print("rc_fit: wire R held at the extraction rules: " +
                  ", ".join(f"{name} x {value:.4f}" for name, value in held.items()))
        if float(data["step"]) <= 0 and held:
            # Without sensitivities only the held R changes; the table is scored by rc-check alone
            multipliers = {name: held.get(name, 1.0) for name in data["parameters"]}
            fitted = []
            predicted = None
            passed = True
            print("rc_fit: no sensitivities (STEP was 0), so only the wire R changes and nothing is predicted")
        else:
            multipliers, predicted = fit(data, args.weight, *args.bounds, held)
            fitted = [name for name in data["parameters"] if name not in held]
            passed = judge("after fit, predicted to first order", predicted)
        print("rc_fit: multipliers " + ", ".join(f"{name} {value:.4f}" for name, value in multipliers.items()))
        write_table(args.table, data, multipliers, runs, fitted, args.resistance_rules)
        result.update(multipliers=multipliers, predicted=predicted, table=args.table)
        print("rc_fit: confirm with rc_paths.tcl (RC_TABLE set to the table) and rc_fit.py --check")

    worst = max(range(len(before)), key=lambda index: abs(before[index]))
    print(f"rc_fit: worst path as timed ends at {data['paths'][worst]['endpoint']}: "
          f"{data['paths'][worst]['estimated_delay_ns']:.3f} against {data['paths'][worst]['extracted_delay_ns']:.3f} ns")
    result["passed"] = passed
    if args.report:
        with open(args.report, "w") as stream:
            json.dump(result, stream, indent=1)
    if args.check or predicted is not None:
        print(f"rc_fit: {'PASS' if passed else 'FAIL'} at {100 * args.tolerance:.1f}%"
              + ("" if args.check else " (predicted)"))
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
