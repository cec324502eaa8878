#!/usr/bin/env python3
"""Routing congestion inside boxes of the die"""

import argparse
import csv
import sys


def main():
    parser = argparse.ArgumentParser(description="Summarize a global-route congestion map inside named boxes")
    parser.add_argument("--map", required=True, help="congestion map CSV from flow/scripts/congestion.tcl")
    parser.add_argument("boxes", nargs="+", help="NAME=X0,Y0,X1,Y1 in um")
    args = parser.parse_args()

    # Read the map
    try:
        with open(args.map) as stream:
            cells = [(float(row["x0"]), float(row["y0"]), float(row["x1"]), float(row["y1"]), float(row["value (%)"]))
                     for row in csv.DictReader(stream)]
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f"congestion_boxes: cannot read {args.map}: {error}")
    if not cells:
        sys.exit(f"congestion_boxes: {args.map} holds no grid cells")

    # Summarize each box
    for item in args.boxes:
        name, _, numbers = item.partition("=")
        try:
            x0, y0, x1, y1 = (float(value) for value in numbers.split(","))
        except ValueError:
            sys.exit(f"congestion_boxes: box '{item}' is not NAME=X0,Y0,X1,Y1")
        inside = [cell[4] for cell in cells
                  if cell[0] >= x0 - 0.1 and cell[2] <= x1 + 0.1 and cell[1] >= y0 - 0.1 and cell[3] <= y1 + 0.1]
        if not inside:
            sys.exit(f"congestion_boxes: no grid cell inside {name}")
        print(f"{name}: {len(inside)} grid cells, mean {sum(inside) / len(inside):.1f}%, "
              f"{sum(value >= 90 for value in inside)} at 90% or more, {sum(value >= 100 for value in inside)} at 100%")


if __name__ == "__main__":
    main()
