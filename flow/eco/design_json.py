#!/usr/bin/env python3
"""Writes a design description for the ECO revision: its files from the patched copy."""
import argparse
import json
from pathlib import Path

PATCHED = ("rtl/", "tb/", "model/")


def moved(path, source):
    return str(Path(source) / path) if path.startswith(PATCHED) else path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="the base revision's description")
    parser.add_argument("--source", required=True, help="the patched copy, from the project's root")
    parser.add_argument("--runs", help="file of the bench runs, one plusargs string a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.load(open(args.design))
    design["files"] = [moved(path, args.source) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [moved(path, args.source) for path in bench["files"]]
    design["model"] = moved(design["model"], args.source)
    if args.runs:
        runs = [line.strip() for line in open(args.runs)]
        bench["plusargs"] = [line for line in runs if line and not line.startswith("#")]

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    with open(args.out, "w") as out:
        json.dump(design, out, indent=1)
        out.write("\n")


if __name__ == "__main__":
    main()
