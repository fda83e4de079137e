#!/usr/bin/env python3
"""Write the design description of a speed grade: design.json with one clock's period changed."""
import argparse
import json
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--clock", required=True)
    parser.add_argument("--period", type=float, required=True)
    args = parser.parse_args()

    design = json.loads(args.design.read_text())
    clocks = [clock for clock in design["clocks"] if clock["port"] == args.clock]
    if len(clocks) != 1:
        sys.exit(f"design_grade: {args.clock} is not one clock of {args.design}")
    clocks[0]["period_ns"] = args.period
    clocks[0]["target_ns"] = args.period

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(json.dumps(design, indent=2) + "\n")
    print(f"{args.output}: {args.clock} at {args.period} ns")


if __name__ == "__main__":
    main()
