#!/usr/bin/env python3
"""Floorplan and scan check of the placed CTM block."""

import argparse
import json
import re
import sys
from pathlib import Path

UTILIZATION_TOLERANCE = 0.0025
SOUTH_GROUPS = ("ring_", "scan_", "test_mode")
MIN_ROW_SEGMENT = 14.0


class CheckError(Exception):
    pass


def load_json(path):
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    try:
        return json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise CheckError(f"{path} is not valid JSON: {error}")


def expected_edge(name):
    if name in ("clk", "rst_n") or name.startswith("cell_"):
        return "west"
    if name.startswith(("trk_",) + SOUTH_GROUPS):
        return "south"
    if name.startswith("cand_"):
        return "east"
    return None


def check_outline(floorplan, layout, faults):
    die = layout["die"]
    width_nm = round((die[2] - die[0]) * 1000)
    height_nm = round((die[3] - die[1]) * 1000)
    if width_nm * 2 != height_nm * 3:
        faults.append(f"die {width_nm / 1000} x {height_nm / 1000} um is not exactly 3:2")
    if width_nm % 5 or height_nm % 5:
        faults.append("die corner is off the 0.005 um manufacturing grid")
    core = layout["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = floorplan["instance_area_um2"] / core_area
    target = floorplan["utilization_target"]
    if abs(utilization - target) > UTILIZATION_TOLERANCE:
        faults.append(f"utilization {utilization:.4f} at floorplan, target {target} within {UTILIZATION_TOLERANCE}")
    print(f"outline: die {width_nm / 1000} x {height_nm / 1000} um, core {core[2] - core[0]:.2f} x "
          f"{core[3] - core[1]:.2f} um, utilization {100 * utilization:.2f}% of the scan-inserted netlist")


def check_macros(floorplan, layout, faults):
    macros = {macro["name"]: macro for macro in layout["macros"]}
    nslot = floorplan["nslot"]
    rows = floorplan["rows"]
    expected = {"A": (min(nslot, 4), "R0"), "T": (2, "R0"), "B": (nslot - 4, "MX")}
    for row, (count, orientation) in expected.items():
        members = rows.get(row, [])
        if len(members) != count:
            faults.append(f"row {row} holds {len(members)} macros, expected {count}")
        for name in members:
            macro = macros.get(name)
            if macro is None:
                faults.append(f"row {row} macro {name} is not in the placed layout")
                continue
            if macro["orient"] != orientation:
                faults.append(f"row {row} macro {name} is {macro['orient']}, expected {orientation}")
            if macro["status"] != "FIRM":
                faults.append(f"macro {name} is {macro['status']}, not FIRM")
            if row != "T":
                match = re.search(r"slot[^0-9/]*([0-9]+)", name)
                if not match or (int(match.group(1)) < 4) != (row == "A"):
                    faults.append(f"macro {name} does not hold a slot of row {row}")
    if len(macros) != nslot + 2:
        faults.append(f"{len(macros)} macros placed, expected {nslot + 2}")

    core = layout["core"]
    for name, macro in macros.items():
        box = macro["box"]
        for side, gap in (("west", box[0] - core[0]), ("south", box[1] - core[1]),
                          ("east", core[2] - box[2]), ("north", core[3] - box[3])):
            if 0.001 < gap < MIN_ROW_SEGMENT:
                faults.append(f"macro {name} stands {gap:.2f} um from the {side} core edge: flush it or leave "
                              f"{MIN_ROW_SEGMENT} um for tapped rows")
    print(f"macros: {len(macros)} placed, rows A {len(rows.get('A', []))}, T {len(rows.get('T', []))}, "
          f"B {len(rows.get('B', []))}")
    return macros


def check_blockages(floorplan, layout, macros, faults):
    soft = [blockage["box"] for blockage in layout["blockages"] if blockage["soft"]]
    gaps = 0
    for row, members in floorplan["rows"].items():
        boxes = sorted((macros[name]["box"] for name in members if name in macros), key=lambda box: box[0])
        for left, right in zip(boxes, boxes[1:]):
            gaps += 1
            middle = ((left[2] + right[0]) / 2, (max(left[1], right[1]) + min(left[3], right[3])) / 2)
            if not any(box[0] <= middle[0] <= box[2] and box[1] <= middle[1] <= box[3] for box in soft):
                faults.append(f"row {row}: no soft blockage in the gap at x {left[2]:.1f} to {right[0]:.1f} um")
    print(f"blockages: {len(soft)} soft, {gaps} macro gaps covered")


def check_pins(layout, faults):
    signal_pins = [pin for pin in layout["pins"] if pin["use"] == "SIGNAL"]
    if not signal_pins:
        faults.append("the layout has no signal pins")
        return
    counts = {}
    for pin in signal_pins:
        name = pin["name"]
        counts[pin["edge"]] = counts.get(pin["edge"], 0) + 1
        expected = expected_edge(name)
        if expected is None:
            faults.append(f"pin {name} belongs to no known port group")
        elif pin["edge"] != expected:
            faults.append(f"pin {name} is on the {pin['edge']} edge, expected {expected}")
    if counts.get("north"):
        faults.append(f"{counts['north']} pins on the north edge, expected none")

    west = sorted((pin for pin in signal_pins if pin["edge"] == "west"), key=lambda pin: pin["box"][1])
    if [pin["name"] for pin in west[:2]] != ["clk", "rst_n"]:
        faults.append(f"lowest west pins are {[pin['name'] for pin in west[:2]]}, expected clk then rst_n")
    south = [pin for pin in signal_pins if pin["edge"] == "south"]
    west_end = [pin["box"][2] for pin in south if pin["name"].startswith(SOUTH_GROUPS)]
    tracks = [pin["box"][0] for pin in south if pin["name"].startswith("trk_")]
    if west_end and tracks and max(west_end) >= min(tracks):
        faults.append("ring and scan pins do not all lie west of the track pins on the south edge")
    print("pins: " + ", ".join(f"{edge} {count}" for edge, count in sorted(counts.items())))


def check_layers(layout, faults):
    if layout["signal_layers"] != ["met1", "met4"]:
        faults.append(f"signal layers {layout['signal_layers']}, expected met1 to met4")
    if layout["tech_grid_layers"] != ["met4", "met5"]:
        faults.append(f"grid layers set to {layout['tech_grid_layers']}, expected met4 and met5")
    used = set(layout["grid_layers"])
    if not {"met4", "met5"} <= used or not used <= {"met1", "met4", "met5"}:
        faults.append(f"supply wires on {sorted(used)}, expected met1 rails and met4, met5 straps")
    print(f"layers: signals {layout['signal_layers'][0]} to {layout['signal_layers'][1]}, grid {sorted(used)}")


def check_scan(path, faults):
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    chains = {}
    pattern = re.compile(r"(\d+)\s+(\S+)\s+(\d+)\s+(\S+)\s+(\S+)")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#") or line.split()[:3] == ["chain", "clock", "length"]:
            continue
        match = pattern.fullmatch(line.strip())
        if not match:
            raise CheckError(f"{path}:{number}: cannot parse '{line.strip()}'")
        index, clocks, length = int(match.group(1)), match.group(2).split(","), int(match.group(3))
        if index in chains:
            faults.append(f"scan chain {index} is listed twice")
        chains[index] = (clocks, length)
    if sorted(chains) != list(range(8)):
        faults.append(f"scan chains {sorted(chains)}, expected 0 to 7")
    for index, (clocks, length) in sorted(chains.items()):
        expected = "ring_clk" if index == 7 else "clk"
        if len(clocks) != 1:
            faults.append(f"scan chain {index} crosses clocks {','.join(clocks)}")
        elif clocks[0] != expected:
            faults.append(f"scan chain {index} is on {clocks[0]}, expected {expected}")
        if length == 0:
            faults.append(f"scan chain {index} is empty")
    print("scan: " + ", ".join(f"{index}:{clocks[0]}/{length}" for index, (clocks, length) in sorted(chains.items())))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", type=Path, required=True, help="the block's report folder")
    parser.add_argument("--layout", default="2_place_layout.json", help="layout report of the placed stage")
    arguments = parser.parse_args()

    faults = []
    try:
        floorplan = load_json(arguments.reports / "floorplan.json")
        layout = load_json(arguments.reports / arguments.layout)
        check_outline(floorplan, layout, faults)
        macros = check_macros(floorplan, layout, faults)
        check_blockages(floorplan, layout, macros, faults)
        check_pins(layout, faults)
        check_layers(layout, faults)
        check_scan(arguments.reports / "scan_chains.txt", faults)
    except (CheckError, KeyError, TypeError, IndexError) as error:
        print(f"check_floorplan: cannot check: {error!r}")
        return 2
    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        print(f"check_floorplan: {len(faults)} faults")
        return 1
    print("check_floorplan: floorplan, pins, layers and scan chains hold")
    return 0


if __name__ == "__main__":
    sys.exit(main())
