#!/usr/bin/env python3
"""Routing congestion by floorplan band."""

import argparse
import csv
import json
import sys
from pathlib import Path


def load(path):
    if not path.is_file():
        sys.exit(f"congestion_bands: {path} is missing")
    return path


def band_regions(reports):
    """Return the core box, the macro boxes and the floorplan regions by name, each a test on a point."""
    floorplan = json.loads(load(reports / "floorplan.json").read_text())
    layout = json.loads(load(reports / "2_place_layout.json").read_text())
    macros = {macro["name"]: macro["box"] for macro in layout["macros"]}
    x0, y0, x1, y1 = floorplan["core"]
    west = x0 + floorplan["west_column_um"]

    # Band edges, south to north, from the macro rows
    def row_span(row):
        boxes = [macros[name] for name in floorplan["rows"][row]]
        return (min(box[0] for box in boxes), min(box[1] for box in boxes), max(box[2] for box in boxes),
                max(box[3] for box in boxes))
    row_a, row_t, row_b = row_span("A"), row_span("T"), row_span("B")
    regions = {
        "west column": lambda x, y: x < west,
        "C0": lambda x, y: x >= west and y < row_a[1],
        "row A gaps and east": lambda x, y: x >= west and row_a[1] <= y < row_a[3],
        "CA": lambda x, y: x >= west and row_a[3] <= y < row_t[1],
        "row T east of the tables": lambda x, y: x >= row_t[2] and row_t[1] <= y < row_t[3],
        "row T gaps": lambda x, y: x >= west and row_t[1] <= y < row_t[3],
        "CB": lambda x, y: x >= west and row_t[3] <= y < row_b[1],
        "row B gaps and east": lambda x, y: x >= west and row_b[1] <= y < row_b[3],
        "C3": lambda x, y: x >= west and y >= row_b[3],
    }
    return (x0, y0, x1, y1), macros, regions


def main():
    parser = argparse.ArgumentParser(description="Summarize a global-route congestion map by floorplan band")
    parser.add_argument("--reports", type=Path, required=True, help="folder with floorplan.json and 2_place_layout.json")
    parser.add_argument("--map", type=Path, required=True, help="congestion map CSV from flow/scripts/congestion.tcl")
    args = parser.parse_args()

    (x0, y0, x1, y1), macros, regions = band_regions(args.reports)

    # Skip the grid cells over macros, where signals have no tracks
    def over_macro(x, y):
        return any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in macros.values())

    values = {name: [] for name in regions}
    rows = 0
    with load(args.map).open() as stream:
        for record in csv.DictReader(stream):
            rows += 1
            x = (float(record["x0"]) + float(record["x1"])) / 2
            y = (float(record["y0"]) + float(record["y1"])) / 2
            if not (x0 <= x <= x1 and y0 <= y <= y1) or over_macro(x, y):
                continue
            value = float(record["value (%)"])
            for name, inside in regions.items():
                if inside(x, y):
                    values[name].append(value)
                    break
    if rows == 0:
        sys.exit(f"congestion_bands: {args.map} holds no grid cells")

    print(f"congestion_bands: {rows} grid cells read from {args.map}")
    print(f"{'region':26s} {'cells':>6s} {'mean %':>7s} {'p95 %':>7s} {'max %':>7s} {'over 90%':>9s} {'over 100%':>9s}")
    for name, found in values.items():
        if not found:
            sys.exit(f"congestion_bands: region {name} holds no grid cell")
        found.sort()
        p95 = found[min(len(found) - 1, int(0.95 * len(found)))]
        print(f"{name:26s} {len(found):6d} {sum(found) / len(found):7.1f} {p95:7.1f} {found[-1]:7.1f} "
              f"{sum(value > 90 for value in found):9d} {sum(value > 100 for value in found):9d}")


if __name__ == "__main__":
    main()
