#!/usr/bin/env python3
"""Nets of a layout netlist that a metal-only change joins, found by simulation and proved.

A change describes the signals that its spare cells take as functions of the layout's registers
and ports (a module with a function signals(), see eco/eco2/signals.py). The layout netlist is
simulated on random values of its registers, macro outputs and ports, biased towards each
signal's rare values, and every net whose values equal a signal's, or their complement, is a
candidate. A solver then proves each candidate with the registers and ports free. Of the proved
copies of a signal, the one whose driver lies nearest the signal's spare group is taken.

A joining point is an input pin of a gate in a register's data cone, at which the change inserts
a term: forced to a given value there, the pin must set the register's data input to 1 whenever
the term's condition holds, so that the data input becomes the old one OR the term. Each listed
joining point is proved so, and the candidates of each cone are listed with their forced value.

The report lists every signal and joining point with its proof; the Tcl file gives the chosen
nets to the change's edits. A signal or joining point that is not proved fails the script.
"""
import argparse
import importlib.util
import random
import re
import sys

from pysat.solvers import Cadical153

PATTERNS = 8192
MASK = (1 << PATTERNS) - 1
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "COUT", "SUM", "HI", "LO"}
BUFFERS = {"buf", "clkbuf", "bufbuf", "dlygate4sd1", "dlygate4sd2", "dlygate4sd3", "dlymetal6s2s",
           "dlymetal6s4s", "dlymetal6s6s", "clkdlybuf4s15", "clkdlybuf4s18", "clkdlybuf4s25",
           "clkdlybuf4s50", "dlybuf4s15", "dlybuf4s18", "dlybuf4s25", "dlybuf4s50"}
# the cone of a joining point is searched this many gates deep
CONE_DEPTH = 6


def base_name(master):
    return re.sub(r"_\d+$", "", master.split("__")[-1])


def is_register(master):
    return bool(re.match(r"s?(df|edf|dlx|dlr)", base_name(master))) or master.startswith("sky130_sram")


def is_clock_gate(master):
    return base_name(master) in {"dlclkp", "sdlclkp"}


def is_macro(master):
    return master.startswith("sky130_sram")


def is_output(master, pin):
    return pin in OUTPUT_PINS or (is_macro(master) and pin.startswith("dout"))


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        body = text[text.index(";") + 1:]
        self.ports = {}
        for direction, width, name in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s*)?(\\?\S+?)\s*;", body, re.M):
            name = name.lstrip("\\")
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                for index in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name}[{index}]"] = direction
            else:
                self.ports[name] = direction
        self.cells = {}
        for master, name, pins in re.findall(r"^\s*(sky130\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", body, re.M | re.S):
            connections = {}
            for pin, value in re.findall(r"\.(\w+)\(((?:[^()]|\{[^}]*\})*)\)", pins):
                value = value.strip()
                if value.startswith("{"):
                    nets = [self.net_name(item) for item in value[1:-1].split(",")]
                    for bit, net in enumerate(reversed(nets)):
                        connections[f"{pin}[{bit}]"] = net
                elif value:
                    connections[pin] = self.net_name(value)
            self.cells[name.lstrip("\\")] = (master, connections)
        self.driver = {}
        self.loads = {}
        for name, (master, connections) in self.cells.items():
            for pin, net in connections.items():
                if is_output(master, pin.split("[")[0]):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    @staticmethod
    def net_name(value):
        value = value.strip()
        return value[1:].strip() if value.startswith("\\") else value


def liberty_functions(paths):
    functions = {}
    for path in paths:
        text = open(path).read()
        for cell_match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
            cell = cell_match.group(1)
            end = text.find("\n    cell (", cell_match.end())
            chunk = text[cell_match.end():end if end > 0 else len(text)]
            for pin, function in re.findall(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?function\s*:\s*"([^"]+)"', chunk):
                functions.setdefault(cell, {})[pin] = function
    return functions


def compile_function(function):
    expression = function.replace("!", "~").replace("+", "|").replace("*", "&")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    code = compile(f"lambda {', '.join(names) or '_'}: ({expression}) & MASK", "<liberty>", "eval")
    return names, eval(code, {"MASK": MASK})


def placements(path):
    """Placed cells of a DEF, in um."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    found = {}
    for name, x, y in re.findall(r"^\s*-\s+(\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", section, re.M):
        found[name.replace("\\", "")] = (int(x) / units, int(y) / units)
    return found


class Signal:
    """A function of the layout's registers and ports, for simulation and for the solver."""

    def __init__(self, operation, *arguments):
        self.operation = operation
        self.arguments = arguments

    def __and__(self, other):
        return Signal("and", self, other)

    def __or__(self, other):
        return Signal("or", self, other)

    def __xor__(self, other):
        return Signal("xor", self, other)

    def __invert__(self):
        return Signal("not", self)

    def keys(self):
        if self.operation == "anchor":
            return {self.arguments[0]}
        found = set()
        for argument in self.arguments:
            if isinstance(argument, Signal):
                found |= argument.keys()
        return found


def register(cell):
    return Signal("anchor", ("register", cell))


def port(name):
    return Signal("anchor", ("port", name))


def constant(value):
    return Signal("constant", bool(value))


def select(choice, one, zero):
    return (choice & one) | (~choice & zero)


def equals(bits, value):
    """bits (least significant first) equal value"""
    result = constant(1)
    for index, bit in enumerate(bits):
        result = result & (bit if value >> index & 1 else ~bit)
    return result


def all_of(signals):
    result = constant(1)
    for item in signals:
        result = result & item
    return result


class Simulation:
    """Values of every net of a netlist from shared anchors, one bit a pattern."""

    def __init__(self, netlist, functions, anchors, constants):
        self.netlist = netlist
        self.functions = functions
        self.anchors = anchors
        self.constants = constants
        self.values = {}
        self.compiled = {}

    def anchor(self, key):
        if key not in self.anchors:
            self.anchors[key] = random.getrandbits(PATTERNS)
        return self.anchors[key]

    def signal(self, signal):
        if signal.operation == "anchor":
            key = signal.arguments[0]
            if key[0] == "port" and key[1] in self.constants:
                return self.constants[key[1]]
            return self.anchor(key)
        if signal.operation == "constant":
            return MASK if signal.arguments[0] else 0
        values = [self.signal(argument) for argument in signal.arguments]
        if signal.operation == "not":
            return MASK ^ values[0]
        if signal.operation == "and":
            return values[0] & values[1]
        if signal.operation == "or":
            return values[0] | values[1]
        return values[0] ^ values[1]

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            result, missing = self.evaluate(current)
            if missing:
                stack.extend(missing)
            else:
                self.values[current] = result
                stack.pop()
        return self.values[net]

    def evaluate(self, net):
        netlist = self.netlist
        if net in self.constants:
            return self.constants[net], []
        if net in ("1'b0", "1'h0"):
            return 0, []
        if net in ("1'b1", "1'h1"):
            return MASK, []
        if net not in netlist.driver:
            return self.anchor(("port", net)), []
        cell, pin = netlist.driver[net]
        master, connections = netlist.cells[cell]
        if is_macro(master):
            return self.anchor(("macro", cell, pin)), []
        if is_register(master):
            value = self.anchor(("register", cell))
            return (MASK ^ value if pin == "Q_N" else value), []
        if is_clock_gate(master):
            return self.anchor(("clock", cell)), []
        if base_name(master) == "conb":
            return (MASK if pin == "HI" else 0), []
        function = self.functions.get(master, {}).get(pin)
        if function is None:
            raise SystemExit(f"metal_nets: no function for {master} pin {pin} ({cell})")
        key = (master, pin)
        if key not in self.compiled:
            self.compiled[key] = compile_function(function)
        names, evaluate = self.compiled[key]
        inputs = []
        missing = []
        for name in names:
            source = connections.get(name)
            if source is None:
                raise SystemExit(f"metal_nets: {cell} ({master}) has no net on {name}")
            if source in self.values:
                inputs.append(self.values[source])
            else:
                missing.append(source)
        if missing:
            return None, missing
        return evaluate(*inputs), []


class Encoder:
    """Cones of the netlist and the signals as clauses over shared anchors."""

    def __init__(self, netlist, functions, constants):
        self.netlist = netlist
        self.functions = functions
        self.constants = constants
        self.count = 0
        self.variables = {}
        self.clauses = []
        self.truth = {}
        self.solver = Cadical153()
        self.loaded = 0

    def satisfiable(self, assumptions):
        for clause in self.clauses[self.loaded:]:
            self.solver.add_clause(clause)
        self.loaded = len(self.clauses)
        return self.solver.solve(assumptions=assumptions)

    def variable(self, key):
        if key not in self.variables:
            self.count += 1
            self.variables[key] = self.count
        return self.variables[key]

    def constant(self, value):
        if ("constant",) not in self.variables:
            self.clauses.append([self.variable(("constant",))])
        literal = self.variables[("constant",)]
        return literal if value else -literal

    def table(self, master, pin, names):
        key = (master, pin)
        if key not in self.truth:
            _, evaluate = compile_function(self.functions[master][pin])
            rows = []
            for row in range(1 << len(names)):
                inputs = [MASK if row >> index & 1 else 0 for index in range(len(names))]
                rows.append(1 if evaluate(*inputs) else 0)
            self.truth[key] = rows
        return self.truth[key]

    def gate(self, master, pin, inputs):
        names, _ = compile_function(self.functions[master][pin])
        self.count += 1
        output = self.count
        for row, value in enumerate(self.table(master, pin, names)):
            clause = [-literal if row >> index & 1 else literal for index, literal in enumerate(inputs)]
            clause.append(output if value else -output)
            self.clauses.append(clause)
        return output

    def source(self, net):
        """literal of a net that is a cone's source, or None for a gate's output"""
        if net in self.constants:
            return self.constant(self.constants[net])
        if net in ("1'b0", "1'h0", "1'b1", "1'h1"):
            return self.constant(net.endswith("1"))
        if net not in self.netlist.driver:
            return self.variable(("anchor", ("port", net)))
        cell, pin = self.netlist.driver[net]
        master, _ = self.netlist.cells[cell]
        if is_macro(master):
            return self.variable(("anchor", ("macro", cell, pin)))
        if is_register(master):
            literal = self.variable(("anchor", ("register", cell)))
            return -literal if pin == "Q_N" else literal
        if is_clock_gate(master):
            return self.variable(("anchor", ("clock", cell)))
        if base_name(master) == "conb":
            return self.constant(pin == "HI")
        return None

    def net(self, net, forced=None, tag="net", affected=()):
        """literal of a net; forced = ((cell, pin), literal) replaces one gate input, and only the
        nets in affected, which the forced gate drives, are encoded anew"""
        stack = [net]
        while stack:
            current = stack[-1]
            if (tag, current) in self.variables:
                stack.pop()
                continue
            if forced is not None and current not in affected:
                self.variables[(tag, current)] = self.net(current)
                stack.pop()
                continue
            literal = self.source(current)
            if literal is not None:
                self.variables[(tag, current)] = literal
                stack.pop()
                continue
            cell, pin = self.netlist.driver[current]
            master, connections = self.netlist.cells[cell]
            names, _ = compile_function(self.functions[master][pin])
            inputs = []
            missing = []
            for name in names:
                if forced is not None and (cell, name) == forced[0]:
                    inputs.append(forced[1])
                elif (tag, connections[name]) in self.variables:
                    inputs.append(self.variables[(tag, connections[name])])
                else:
                    missing.append(connections[name])
            if missing:
                stack.extend(missing)
                continue
            self.variables[(tag, current)] = self.gate(master, pin, inputs)
            stack.pop()
        return self.variables[(tag, net)]

    def signal(self, signal):
        if signal.operation == "anchor":
            key = signal.arguments[0]
            if key[0] == "port" and key[1] in self.constants:
                return self.constant(self.constants[key[1]])
            return self.variable(("anchor", key))
        if signal.operation == "constant":
            return self.constant(signal.arguments[0])
        inputs = [self.signal(argument) for argument in signal.arguments]
        if signal.operation == "not":
            return -inputs[0]
        self.count += 1
        output = self.count
        first, second = inputs
        if signal.operation == "and":
            self.clauses += [[-output, first], [-output, second], [output, -first, -second]]
        elif signal.operation == "or":
            self.clauses += [[output, -first], [output, -second], [-output, first, second]]
        else:
            self.clauses += [[-output, first, second], [-output, -first, -second],
                             [output, -first, second], [output, first, -second]]
        return output

    def xor(self, first, second):
        self.count += 1
        output = self.count
        self.clauses += [[-output, first, second], [-output, -first, -second],
                         [output, -first, second], [output, first, -second]]
        return output


def biased_anchors(signals, seed):
    """Random anchors in which each signal's rare value comes up often: a quarter of the patterns
    take a signal's bias exactly and another quarter with one of its bits flipped."""
    generator = random.Random(seed)
    anchors = {}
    for entry in signals.values():
        for key in entry.get("bias", {}):
            anchors.setdefault(key, generator.getrandbits(PATTERNS))
    for entry in signals.values():
        bias = entry.get("bias", {})
        if not bias:
            continue
        keys = sorted(bias)
        for pattern in range(PATTERNS):
            choice = generator.random()
            if choice >= 0.5 / len(signals):
                continue
            flipped = keys[generator.randrange(len(keys))] if choice >= 0.25 / len(signals) else None
            for key in keys:
                value = bias[key] ^ (key == flipped)
                anchors[key] = anchors[key] & ~(1 << pattern) | (int(value) << pattern)
    return anchors


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("layout", help="netlist of the layout")
    parser.add_argument("--def", dest="def_file", required=True, help="placed layout, for the distances")
    parser.add_argument("--lib", action="append", required=True, help="Liberty of the cells")
    parser.add_argument("--signals", required=True, help="the change's signals and joining points (Python)")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held throughout")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--report", required=True)
    parser.add_argument("--tcl", required=True, help="the chosen nets, as the Tcl dict metal_nets")
    args = parser.parse_args()
    random.seed(args.seed)

    spec = importlib.util.spec_from_file_location("change_signals", args.signals)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    helpers = {"register": register, "port": port, "constant": constant, "select": select,
               "equals": equals, "all_of": all_of}
    signals, joins = module.signals(helpers)

    functions = liberty_functions(args.lib)
    layout = Netlist(args.layout)
    places = placements(args.def_file)
    constants = {}
    for item in args.hold:
        name, value = item.split("=")
        constants[name] = MASK if value == "1" else 0

    for name, entry in signals.items():
        for key in entry["function"].keys():
            if key[0] == "register" and key[1] not in layout.cells:
                raise SystemExit(f"metal_nets: signal {name} names register {key[1]}, which the layout lacks")
            if key[0] == "port" and key[1] not in layout.ports:
                raise SystemExit(f"metal_nets: signal {name} names port {key[1]}, which the layout lacks")

    anchors = biased_anchors(signals, args.seed)
    simulation = Simulation(layout, functions, anchors, constants)
    encoder = Encoder(layout, functions, constants)

    # every driven net and input port, with its values
    nets = [net for net in layout.driver] + [net for net, direction in layout.ports.items() if direction == "input"]
    values = {}
    for net in nets:
        values[net] = simulation.value(net)

    lines = [f"# written by scripts/metal_nets.py from {args.layout}",
             f"# {PATTERNS} patterns, seed {args.seed}, held: {' '.join(args.hold) or 'nothing'}", ""]
    chosen = {}
    failed = []
    for name, entry in signals.items():
        target = simulation.signal(entry["function"])
        ones = bin(target).count("1")
        lines.append(f"signal {name}: {ones} of {PATTERNS} patterns are 1")
        if ones in (0, PATTERNS):
            lines.append("  constant over the patterns, so no net can be told apart")
            failed.append(name)
            continue
        near = entry["near"]
        candidates = []
        for net in nets:
            if values[net] == target:
                candidates.append((net, False))
            elif values[net] == MASK ^ target:
                candidates.append((net, True))
        proved = []
        function = encoder.signal(entry["function"])
        for net, inverted in candidates:
            literal = encoder.net(net)
            difference = encoder.xor(function, -literal if inverted else literal)
            if encoder.satisfiable([difference]):
                lines.append(f"  refused {net}{' (complement)' if inverted else ''}: a pattern tells them apart")
                continue
            if net in layout.driver:
                cell, pin = layout.driver[net]
                master = layout.cells[cell][0].split("__")[-1]
                x, y = places.get(cell, (float("nan"), float("nan")))
            else:
                cell, pin, master, (x, y) = net, "", "port", places.get(net, (float("nan"), float("nan")))
            distance = abs(x - near[0]) + abs(y - near[1])
            loads = len(layout.loads.get(net, []))
            proved.append((distance, net, inverted, cell, master, x, y, loads))
        proved.sort()
        polarity = entry.get("polarity")
        wanted = [item for item in proved if polarity is None or item[2] == (polarity == "complement")]
        for distance, net, inverted, cell, master, x, y, loads in proved[:12]:
            lines.append(f"  proved {'complement' if inverted else 'equal':10s} {net:28s} {cell:24s} {master:14s} "
                         f"({x:7.1f} {y:7.1f}) {distance:6.1f} um from ({near[0]:.0f} {near[1]:.0f}), {loads} loads")
        if len(proved) > 12:
            lines.append(f"  and {len(proved) - 12} more proved copies")
        if not wanted:
            lines.append(f"  no proved net{' of the ' + polarity + ' polarity' if polarity else ''}")
            failed.append(name)
            continue
        chosen[name] = wanted[0][1]
        lines.append(f"  taken: {wanted[0][1]}{' (complement)' if wanted[0][2] else ''}")
        lines.append("")

    # joining points
    for name, entry in joins.items():
        cell = entry["register"]
        if cell not in layout.cells:
            raise SystemExit(f"metal_nets: joining point {name} names register {cell}, which the layout lacks")
        data = layout.cells[cell][1]["D"]
        condition = encoder.signal(entry["condition"])
        lines.append(f"join {name}: data input of {cell} (net {data})")

        def forcing_holds(gate, pin, value):
            """the condition with the pin forced leaves the data input 0 in no assignment"""
            affected = drives(gate)
            forced_data = encoder.net(data, ((gate, pin), encoder.constant(value)), tag=("forced", gate, pin, value),
                                      affected=affected)
            return not encoder.satisfiable([condition, -forced_data])

        def drives(gate):
            """nets of the cone's top that the gate drives, up to the data input"""
            found = set()

            def visit(net, depth):
                if net not in layout.driver or depth > CONE_DEPTH:
                    return False
                driver, _ = layout.driver[net]
                if driver == gate:
                    found.add(net)
                    return True
                master, connections = layout.cells[driver]
                if is_register(master) or is_clock_gate(master) or is_macro(master):
                    return False
                hit = False
                for pin, source in connections.items():
                    if not is_output(master, pin.split("[")[0]) and visit(source, depth + 1):
                        hit = True
                if hit:
                    found.add(net)
                return hit

            visit(data, 0)
            return found

        # gates of the cone, nearest the register first
        cone = []
        frontier = [(data, 0)]
        seen = set()
        while frontier:
            net, depth = frontier.pop(0)
            if net in seen or net not in layout.driver or depth >= CONE_DEPTH:
                continue
            seen.add(net)
            gate, _ = layout.driver[net]
            master, connections = layout.cells[gate]
            if is_register(master) or is_clock_gate(master) or is_macro(master) or base_name(master) == "conb":
                continue
            for pin, source in sorted(connections.items()):
                if is_output(master, pin.split("[")[0]):
                    continue
                cone.append((depth, gate, pin, source))
                frontier.append((source, depth + 1))
        listed = entry["pin"]
        found = False
        for depth, gate, pin, source in cone:
            master = layout.cells[gate][0].split("__")[-1]
            x, y = places.get(gate, (float("nan"), float("nan")))
            for value in (0, 1):
                if not forcing_holds(gate, pin, value):
                    continue
                mark = ""
                if (gate, pin) == (listed[0], listed[1]) and value == listed[2]:
                    mark = "  <- taken"
                    found = True
                lines.append(f"  depth {depth} {gate}/{pin} ({master}, {x:.1f} {y:.1f}) from {source}: "
                             f"forced to {value} sets the data input{mark}")
        if not found:
            lines.append(f"  the listed point {listed[0]}/{listed[1]} forced to {listed[2]} is not proved")
            failed.append(name)
        else:
            old = layout.cells[listed[0]][1][listed[1]]
            chosen[f"{name}_gate"] = listed[0]
            chosen[f"{name}_pin"] = listed[1]
            chosen[f"{name}_old"] = old
        lines.append("")

    if failed:
        lines.append(f"FAIL: not proved: {' '.join(failed)}")
    else:
        lines.append(f"proved: {len(signals)} signals and {len(joins)} joining points")
    open(args.report, "w").write("\n".join(lines) + "\n")
    with open(args.tcl, "w") as handle:
        handle.write(f"# written by scripts/metal_nets.py from {args.layout}\n")
        for name, net in sorted(chosen.items()):
            handle.write(f"dict set metal_nets {name} {{{net}}}\n")
    print("\n".join(lines[-1:]))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
