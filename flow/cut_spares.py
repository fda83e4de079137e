#!/usr/bin/env python3
"""A copy of a placed DEF with one spare group removed, or one spare input taken off its tie."""
import argparse
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--drop-group", help="group number, such as 00")
    parser.add_argument("--cut-input", help="INSTANCE/PIN of a spare cell, taken off its tie net")
    arguments = parser.parse_args()
    text = open(arguments.source).read()
    if arguments.drop_group:
        prefix = "spare_%s_" % arguments.drop_group
        component = re.compile(r"^    - %s\S* [^;]*;\n" % re.escape(prefix), re.M)
        net = re.compile(r"^    - %stie_\w+ .*?;\n" % re.escape(prefix), re.M | re.S)
        start = text.index("\nCOMPONENTS ")
        end = text.index("\nEND COMPONENTS")
        part, components = component.subn("", text[start:end])
        text = text[:start] + part + text[end:]
        start = text.index("\nNETS ")
        end = text.index("\nEND NETS")
        part, nets = net.subn("", text[start:end])
        text = text[:start] + part + text[end:]
        if not components:
            raise SystemExit("no components %s*" % prefix)
        for section, removed in (("COMPONENTS", components), ("NETS", nets)):
            count = int(re.search(r"^%s (\d+) ;" % section, text, re.M).group(1))
            text = re.sub(r"^%s \d+ ;" % section, "%s %d ;" % (section, count - removed), text, count=1, flags=re.M)
        if "\nGROUPS " in text:
            start = text.index("\nGROUPS ")
            end = text.index("\nEND GROUPS")
            part = re.sub(r" %s\S*" % re.escape(prefix), "", text[start:end])
            text = text[:start] + part + text[end:]
        print("removed %d components and %d nets of %s*" % (components, nets, prefix))
    if arguments.cut_input:
        instance, pin = arguments.cut_input.split("/")
        connection = "( %s %s )" % (instance, pin)
        if text.count(connection) != 1:
            raise SystemExit("%s is not found once" % connection)
        text = text.replace(connection + " ", "", 1) if connection + " " in text else text.replace(connection, "", 1)
        print("took %s off its net" % arguments.cut_input)
    with open(arguments.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
