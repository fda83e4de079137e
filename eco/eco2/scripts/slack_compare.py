#!/usr/bin/env python3
"""Endpoints whose slack a change moved, from two endpoint slack reports of scripts/timing_paths.tcl."""
import argparse
import sys


def read(path):
    slacks = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if len(words) != 2:
            sys.exit(f"slack_compare: {path}:{number}: not 'endpoint slack': {line.rstrip()}")
        slacks[words[0]] = float(words[1])
    if not slacks:
        sys.exit(f"slack_compare: {path} holds no endpoint")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--title", required=True)
    parser.add_argument("--threshold", type=float, default=0.005, help="ns")
    args = parser.parse_args()
    before = read(args.before)
    after = read(args.after)
    print(f"{args.title}: {len(before)} endpoints before, {len(after)} after; worst {min(before.values()):.3f} ns "
          f"before, {min(after.values()):.3f} ns after")
    rows = []
    for name in sorted(set(before) | set(after)):
        old = before.get(name)
        new = after.get(name)
        if old is None or new is None or abs(new - old) > args.threshold:
            rows.append((new if new is not None else 1e9, name, old, new))
    rows.sort()
    print(f"{'endpoint':60s} {'before':>9s} {'after':>9s}")
    for _, name, old, new in rows:
        print(f"{name:60s} {'new' if old is None else format(old, '9.3f'):>9s} {'gone' if new is None else format(new, '9.3f'):>9s}")
    print(f"{len(rows)} endpoints moved by more than {args.threshold * 1000:.0f} ps or new")
    return 0


if __name__ == "__main__":
    sys.exit(main())
