#!/usr/bin/env python3
"""Decap count and capacitance by floorplan band."""

import argparse
import csv
import sys
from pathlib import Path

from congestion_bands import band_regions, load


def read_decaps(path, regions):
    counts = {name: [0, 0.0] for name in regions}
    rows = 0
    with load(path).open() as stream:
        for record in csv.DictReader(stream):
            rows += 1
            try:
                x, y, ff = float(record["x"]), float(record["y"]), float(record["ff"])
            except (KeyError, ValueError):
                sys.exit(f"decap_bands: {path}: unreadable row {rows}: {record}")
            for name, inside in regions.items():
                if inside(x, y):
                    counts[name][0] += 1
                    counts[name][1] += ff
                    break
            else:
                sys.exit(f"decap_bands: {path}: {record['name']} at ({x}, {y}) lies in no band")
    if rows == 0:
        sys.exit(f"decap_bands: {path} lists no decap cell")
    return counts


def main():
    parser = argparse.ArgumentParser(description="Count decap cells and their capacitance by floorplan band")
    parser.add_argument("--reports", type=Path, required=True, help="folder with floorplan.json and 2_place_layout.json")
    parser.add_argument("lists", nargs="+", metavar="LABEL=CSV", help="decap lists from write_decap_list")
    args = parser.parse_args()

    _, _, regions = band_regions(args.reports)
    columns = []
    for item in args.lists:
        label, _, path = item.partition("=")
        if not path:
            sys.exit(f"decap_bands: '{item}' is not LABEL=CSV")
        print(f"decap_bands: reading {path}")
        columns.append((label, read_decaps(Path(path), regions)))

    print(f"{'band':26s}" + "".join(f" {label + ' cells':>22s} {'pF':>8s}" for label, _ in columns))
    for name in regions:
        print(f"{name:26s}" + "".join(f" {counts[name][0]:22d} {counts[name][1] / 1000:8.1f}" for _, counts in columns))
    print(f"{'total':26s}" + "".join(
        f" {sum(c[0] for c in counts.values()):22d} {sum(c[1] for c in counts.values()) / 1000:8.1f}"
        for _, counts in columns))


if __name__ == "__main__":
    main()
