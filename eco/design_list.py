#!/usr/bin/env python3
"""Design list of the patched copy"""

import argparse
import json
import os
import sys


def lines_of(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip() and not line.startswith("#")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True, help="patched copy, relative to the project's root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    source = args.source.rstrip("/")
    with open(os.path.join(source, "design.json")) as handle:
        design = json.load(handle)

    # Point a path at the patched copy where the copy holds it
    def moved(path):
        copy = os.path.join(source, path)
        return copy if os.path.exists(copy) else path

    def moved_list(paths):
        missing = [path for path in paths if not os.path.exists(os.path.join(source, path))]
        if missing:
            sys.exit(f"design_list: not in {source}: {' '.join(missing)}")
        return [moved(path) for path in paths]

    design["files"] = moved_list(design["files"])
    design["inc"] = moved_list(design["inc"])
    if design.get("model"):
        design["model"] = moved(design["model"])

    # Take the bench's files and runs from the patched bench lists, as the
    # project's own design-list update does
    bench = design["bench"]
    bench_files = [path for path in lines_of(os.path.join(source, "tb/bench.f")) if path.startswith("tb/")]
    bench["files"] = moved_list(bench_files)
    bench["inc"] = moved_list(bench["inc"])
    bench["data"] = moved_list(bench["data"])
    bench["plusargs"] = lines_of(os.path.join(source, "tb/runs.txt"))

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"design_list: {args.out} with {len(design['files'])} RTL files, "
          f"{len(bench['files'])} bench files and {len(bench['plusargs'])} runs from {source}")


if __name__ == "__main__":
    main()
