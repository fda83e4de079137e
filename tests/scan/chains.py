#!/usr/bin/env python3
"""Scan chains of a stitched netlist, traced from each scan_out back to its scan_in."""

import argparse
import json
import os
import re
import sys

# spare cells that a metal change has joined to the logic (names, separated by blanks)
SPARES_USED = set(os.environ.get("SPARES_USED", "").split())

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "HI", "LO", "COUT", "SUM", "dout0", "dout1"}
BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|bufbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
INVERTER = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$")
CLOCK_GATE = re.compile(r"^sky130_fd_sc_hd__(s?dlclkp)_\d+$")
SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__s[a-z]*df[a-z]*_\d+$")
FLOP = re.compile(r"^sky130_fd_sc_hd__s?[a-z]*df[a-z]*_\d+$")
TIE = re.compile(r"^sky130_fd_sc_hd__conb_\d+$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}

NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"
STATEMENT = re.compile(r"\s*(" + NAME + r")\s+(" + NAME + r")\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"\s*assign\s+(\\\S+|[^=\s]+)\s*=\s*(\\\S+|[^;\s]+)\s*$", re.S)


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        self.cells = []
        self.driver = {}
        self.by_name = {}
        start = self.text.find(";", self.text.find("module ")) + 1
        for match in re.finditer(r"[^;]*;", self.text[start:]):
            statement = match.group(0)[:-1]
            words = statement.split()
            if not words or words[0] in KEYWORDS:
                if words and words[0] == "assign":
                    assign = ASSIGN.match(statement)
                    if assign:
                        self._add("assign", "assign " + assign.group(1), {"A": assign.group(2), "X": assign.group(1)},
                                  (start + match.start(), start + match.end()))
                continue
            parsed = STATEMENT.match(statement)
            if not parsed:
                continue
            connections = {pin: net for pin, net in CONNECTION.findall(parsed.group(3)) if net}
            self._add(parsed.group(1), parsed.group(2), connections, (start + match.start(), start + match.end()))

    def _add(self, cell, name, connections, span):
        index = len(self.cells)
        self.cells.append({"cell": cell, "name": name, "pins": connections, "span": span})
        self.by_name[name] = index
        for pin, net in connections.items():
            if pin in OUTPUT_PINS or (cell == "assign" and pin == "X"):
                self.driver[net] = (index, pin)

    def kind(self, index):
        cell = self.cells[index]["cell"]
        if cell == "assign" or BUFFER.match(cell):
            return "buffer"
        if INVERTER.match(cell):
            return "inverter"
        if CLOCK_GATE.match(cell):
            return "clock_gate"
        if SCAN_FLOP.match(cell) and "SCD" in self.cells[index]["pins"]:
            return "scan_flop"
        return "other"

    def scan_flops(self):
        return [index for index in range(len(self.cells)) if self.kind(index) == "scan_flop" and not self.spare(index)]

    def spare(self, index):
        name = plain(self.cells[index]["name"])
        return name.startswith("spare_") and name not in SPARES_USED

    def spare_flops(self):
        return [index for index in range(len(self.cells)) if self.spare(index) and FLOP.match(self.cells[index]["cell"])]

    def tied(self, net):
        if net not in self.driver:
            return False
        source, pin = self.driver[net]
        return bool(TIE.match(self.cells[source]["cell"])) and pin in ("HI", "LO")

    def clock_root(self, index):
        net = self.cells[index]["pins"].get("CLK")
        inverted = False
        for _ in range(64):
            if net is None:
                return None, inverted
            if net not in self.driver:
                return net, inverted
            source, _pin = self.driver[net]
            kind = self.kind(source)
            pins = self.cells[source]["pins"]
            if kind == "buffer":
                net = pins.get("A")
            elif kind == "inverter":
                net = pins.get("A")
                inverted = not inverted
            elif kind == "clock_gate":
                net = pins.get("CLK")
            else:
                return "driven by " + self.cells[source]["cell"], inverted
        return None, inverted

    def trace(self, chain):
        """Flops from scan_in to scan_out, the number of inversions and the first fault."""
        net = "scan_out[%d]" % chain
        flops = []
        inversions = 0
        seen = set()
        while True:
            if net == "scan_in[%d]" % chain:
                flops.reverse()
                return flops, inversions, None
            if net not in self.driver:
                flops.reverse()
                return flops, inversions, "net %s has no driver and is not scan_in[%d]" % (net, chain)
            source, pin = self.driver[net]
            kind = self.kind(source)
            pins = self.cells[source]["pins"]
            if kind == "buffer":
                net = pins.get("A")
            elif kind == "inverter":
                net = pins.get("A")
                inversions += 1
            elif kind == "scan_flop" and pin in ("Q", "Q_N"):
                if source in seen:
                    flops.reverse()
                    return flops, inversions, "loop at %s" % self.cells[source]["name"]
                seen.add(source)
                flops.append(source)
                inversions += pin == "Q_N"
                net = pins.get("SCD")
            else:
                flops.reverse()
                return flops, inversions, "net %s is driven by %s %s" % (net, self.cells[source]["cell"],
                                                                          self.cells[source]["name"])
            if net is None:
                flops.reverse()
                return flops, inversions, "an unconnected pin"


def chain_clocks(path):
    with open(path) as handle:
        match = re.search(r"set\s+scan_chain_clocks\s+\{([^}]*)\}", handle.read())
    if not match:
        raise SystemExit("no scan_chain_clocks in %s" % path)
    return match.group(1).split()


def flow_report(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"scan chain (\d+): (\w+), (\d+) flops, (\S+) to (\S+)\s*$", line)
            if match:
                ends = tuple(name.replace("\\", "") for name in match.group(4, 5))
                lengths[int(match.group(1))] = (match.group(2), int(match.group(3))) + ends
    return lengths


def plain(name):
    return name[1:] if name.startswith("\\") else name


def command_trace(arguments):
    netlist = Netlist(arguments.netlist)
    clocks = chain_clocks(arguments.clocks)
    report = flow_report(arguments.report) if arguments.report else {}
    if arguments.report and len(report) != len(clocks):
        print("FAIL  the flow's report %s lists %d chains, not %d" % (arguments.report, len(report), len(clocks)))
        return 1
    flops = netlist.scan_flops()
    on_chain = {}
    chains = []
    failures = 0
    for chain, clock in enumerate(clocks):
        members, inversions, fault = netlist.trace(chain)
        faults = [fault] if fault else []
        for index in members:
            if index in on_chain:
                faults.append("%s is also on chain %d" % (plain(netlist.cells[index]["name"]), on_chain[index]))
            on_chain[index] = chain
        domains = {}
        for index in members:
            root, inverted = netlist.clock_root(index)
            key = ("~" if inverted else "") + str(root)
            domains.setdefault(key, []).append(index)
        for key, indices in sorted(domains.items()):
            if key != clock:
                faults.append("%d flops on %s, not %s (first %s)" % (len(indices), key, clock,
                                                                   plain(netlist.cells[indices[0]]["name"])))
        if chain in report:
            reported_clock, reported_length, reported_first, reported_last = report[chain]
            if reported_length != len(members) or reported_clock != clock:
                faults.append("the flow reported %d flops on %s" % (reported_length, reported_clock))
            ends = [plain(netlist.cells[index]["name"]).replace("\\", "") for index in (members[0], members[-1])] if members else []
            if ends != [reported_first, reported_last]:
                faults.append("the flow reported the chain from %s to %s" % (reported_first, reported_last))
        failures += bool(faults)
        chains.append({
            "chain": chain,
            "clock": clock,
            "length": len(members),
            "invert": inversions % 2,
            "first": plain(netlist.cells[members[0]]["name"]) if members else "",
            "last": plain(netlist.cells[members[-1]]["name"]) if members else "",
            "faults": faults,
        })
    stray = [index for index in flops if index not in on_chain]
    # spare flops stand apart until a metal change connects them
    spares = netlist.spare_flops()
    spare_faults = []
    for index in spares:
        name = plain(netlist.cells[index]["name"])
        if index in on_chain:
            spare_faults.append("%s is on chain %d" % (name, on_chain[index]))
        for pin in ("SCD", "D", "CLK"):
            net = netlist.cells[index]["pins"].get(pin)
            if not netlist.tied(net):
                spare_faults.append("%s/%s is on %s, not a tie" % (name, pin, net or "no net"))
    for chain in chains:
        state = "FAIL" if chain["faults"] else "ok  "
        print("%s  chain %d  %-8s %5d flops  %s  %s to %s" % (state, chain["chain"], chain["clock"], chain["length"],
                                                            "inverting" if chain["invert"] else "in phase",
                                                            chain["first"], chain["last"]))
        for fault in chain["faults"]:
            print("      " + fault)
    if stray:
        failures += 1
        print("FAIL  %d of %d scan flops on no chain, first %s" % (len(stray), len(flops),
                                                                plain(netlist.cells[stray[0]]["name"])))
    else:
        print("ok    %d of %d scan flops on a chain" % (len(flops) - len(stray), len(flops)))
    if spare_faults:
        failures += 1
        print("FAIL  %d spare flops, %d faults" % (len(spares), len(spare_faults)))
        for fault in spare_faults[:10]:
            print("      " + fault)
    else:
        print("ok    %d spare flops, on no chain as they must be, with SCD, D and CLK on a tie" % len(spares))
    if arguments.json:
        with open(arguments.json, "w") as handle:
            json.dump({"netlist": arguments.netlist, "chains": chains, "scan_flops": len(flops),
                       "stray": len(stray), "spare_flops": len(spares), "spare_faults": spare_faults},
                      handle, indent=1)
    return 1 if failures else 0


def command_break(arguments):
    netlist = Netlist(arguments.netlist)
    members, _inversions, fault = netlist.trace(arguments.chain)
    if fault or len(members) < 4:
        raise SystemExit("chain %d cannot be traced in %s: %s" % (arguments.chain, arguments.netlist, fault))
    position = arguments.position if arguments.position is not None else len(members) // 2
    first, second = members[position], members[position + 1]
    nets = [netlist.cells[first]["pins"]["SCD"], netlist.cells[second]["pins"]["SCD"]]
    text = netlist.text
    edits = []
    for index, net in ((first, nets[1]), (second, nets[0])):
        begin, end = netlist.cells[index]["span"]
        statement = text[begin:end]
        changed, count = re.subn(r"\.SCD\s*\(\s*" + re.escape(netlist.cells[index]["pins"]["SCD"]) + r"\s*\)",
                                 lambda _match, net=net: ".SCD(" + net + (" " if net.startswith("\\") else "") + ")", statement)
        if count != 1:
            raise SystemExit("SCD of %s not found once" % netlist.cells[index]["name"])
        edits.append((begin, end, changed))
    for begin, end, changed in sorted(edits, reverse=True):
        text = text[:begin] + changed + text[end:]
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print("chain %d: scan inputs of flops %d and %d swapped (%s, %s)" % (
        arguments.chain, position + 1, position + 2, plain(netlist.cells[first]["name"]),
        plain(netlist.cells[second]["name"])))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("trace", help="trace and check every chain")
    trace.add_argument("netlist")
    trace.add_argument("--clocks", required=True, help="the flow's chain clocks (scan_chains.tcl)")
    trace.add_argument("--report", help="the flow's stitch log, whose chain lengths must agree")
    trace.add_argument("--json", help="chains as JSON")
    trace.set_defaults(run=command_trace)
    swap = commands.add_parser("break", help="a copy with the scan inputs of two neighbours swapped")
    swap.add_argument("netlist")
    swap.add_argument("output")
    swap.add_argument("--chain", type=int, default=0)
    swap.add_argument("--position", type=int)
    swap.set_defaults(run=command_break)
    arguments = parser.parse_args()
    return arguments.run(arguments)


if __name__ == "__main__":
    sys.exit(main())
