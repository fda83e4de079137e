#!/usr/bin/env python3
"""Relocate a patched copy of the sources: its design description names the copy's files, and its
testbench reads the copy's test inputs, since the bench runs from the repository root."""
import argparse
import json
import pathlib
import sys


def relocate(path, prefix):
    return f"{prefix}/{path}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("copy", help="folder of the patched copy, from the repository root")
    args = parser.parse_args()
    copy = pathlib.Path(args.copy)
    prefix = args.copy.rstrip("/")

    design_file = copy / "design.json"
    design = json.loads(design_file.read_text())
    design["files"] = [relocate(name, prefix) for name in design["files"]]
    design["inc"] = [relocate(name, prefix) for name in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [relocate(name, prefix) for name in bench[key]]
    design["model"] = relocate(design["model"], prefix)
    for name in design["files"] + bench["files"] + [design["model"]]:
        if not pathlib.Path(name).is_file():
            sys.exit(f"eco_copy: {name} is not in the copy")
    design_file.write_text(json.dumps(design, indent=2) + "\n")

    for name in bench["files"]:
        bench_file = pathlib.Path(name)
        text = bench_file.read_text()
        if '"tests/cases/' not in text:
            sys.exit(f"eco_copy: {name} reads no test input from tests/cases")
        bench_file.write_text(text.replace('"tests/cases/', f'"{prefix}/tests/cases/'))
    print(f"eco_copy: {prefix} holds the patched sources, {len(design['files'])} RTL files")


if __name__ == "__main__":
    main()
