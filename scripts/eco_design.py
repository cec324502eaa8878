#!/usr/bin/env python3
"""Design description of a patched source copy"""

import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="released design description")
    parser.add_argument("source", help="patched copy, relative to the project's root")
    parser.add_argument("out", help="design description to write")
    args = parser.parse_args()

    with open(args.design) as stream:
        design = json.load(stream)
    source = args.source.rstrip("/")
    moved = lambda path: os.path.join(source, path)

    # Point the design, the bench, its cases and the model at the copy
    for key in ("files", "inc"):
        design[key] = [moved(path) for path in design.get(key) or []]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path) for path in bench.get(key) or []]
    cases = moved("tests/cases")
    bench["plusargs"] = ["%s +cases=%s" % (entry, cases) for entry in bench["plusargs"]]
    design["model"] = moved(design["model"])
    for path in design["files"] + bench["files"] + bench["data"] + [design["model"]]:
        if not os.path.exists(path):
            raise SystemExit("eco design: %s is missing from the copy" % path)

    with open(args.out + ".tmp", "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")
    os.replace(args.out + ".tmp", args.out)
    print("eco design: wrote %s, %d RTL files, %d bench runs" % (args.out, len(design["files"]), len(bench["plusargs"])))


if __name__ == "__main__":
    main()
