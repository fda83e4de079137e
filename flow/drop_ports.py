#!/usr/bin/env python3
"""Copy a flat structural netlist with some output ports turned into plain wires."""
import re
import sys


def main():
    source, target, *ports = sys.argv[1:]
    text = open(source).read()
    header_end = text.index(");")
    header, body = text[:header_end], text[header_end:]
    for port in ports:
        header, count = re.subn(r"\n\s*" + re.escape(port) + r",?(?=\n)", "", header)
        body, declared = re.subn(r"\boutput(\s*\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;", r"wire\1 " + port + ";", body)
        if count != 1 or declared != 1:
            sys.exit(f"{source}: output {port} not found once in the port list and declarations")
    header = re.sub(r",(\s*)$", r"\1", header)
    open(target, "w").write(header + body)


if __name__ == "__main__":
    main()
