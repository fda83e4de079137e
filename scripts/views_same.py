#!/usr/bin/env python3
"""Compare rebuilt hand-off views (abstract, Liberty and spare-cell map) with the committed ones, byte for byte."""
import argparse
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("built", type=pathlib.Path)
    parser.add_argument("committed", type=pathlib.Path)
    parser.add_argument("--label", default="views")
    args = parser.parse_args()

    committed = sorted(p for p in args.committed.iterdir() if p.suffix in (".lef", ".lib", ".csv"))
    if not committed:
        sys.exit(f"views_same: no abstract, Liberty or spare map in {args.committed}")
    status = 0
    for view in committed:
        built = args.built / view.name
        if not built.is_file():
            print(f"MISS  {view.name}: not built")
            status = 1
        elif built.read_bytes() != view.read_bytes():
            print(f"DIFF  {view.name}")
            status = 1
        else:
            print(f"SAME  {view.name}")
    verdict = "identical" if status == 0 else "not identical"
    print(f"{args.label}: {len(committed)} committed views, rebuilt views {verdict}")
    return status


if __name__ == "__main__":
    sys.exit(main())
