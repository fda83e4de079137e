#!/usr/bin/env python3
"""Copy a DEF with one macro mirrored top to bottom, as a bad input for the placed-design check."""
import re
import sys

FLIP = {"N": "FS", "FS": "N", "S": "FN", "FN": "S"}


def main():
    source, target, instance = sys.argv[1:4]
    text = open(source).read()
    escaped = re.escape(instance.replace(".", "\\."))
    pattern = re.compile(r"(- (?:" + escaped + "|" + re.escape(instance) + r") \S+ \+ (?:FIXED|PLACED|FIRM) \( -?\d+ -?\d+ \) )(\w+)")
    found = pattern.search(text)
    if not found:
        sys.exit(f"{instance} not found in {source}")
    flipped = text[:found.start(2)] + FLIP[found.group(2)] + text[found.end(2):]
    open(target, "w").write(flipped)
    print(f"{instance}: {found.group(2)} -> {FLIP[found.group(2)]}")


if __name__ == "__main__":
    main()
