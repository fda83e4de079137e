#!/usr/bin/env python3
"""New and changed logic of a functional ECO, from the synthesis of the patched RTL.

Flat synthesis of the patched RTL builds most cones anew, so its nets are paired with those of the
frozen layout's netlist by function: both netlists are simulated on the same random values of
their registers (paired by name), macro outputs and ports, and a net of the patched synthesis is
taken from the layout where a layout net has the same values, or their complement. Nets that
depend on a new register are never paired, and neither are nets that are nearly constant over
the patterns (a decoder's output), whose values tell little. The new registers and each changed
register's data input are then built from the patched synthesis's cells down to paired nets,
registers and ports.

The result is a JSON description that flow/eco_apply.tcl applies to the frozen database.
"""
import argparse
import json
import random
import re
import sys

from pysat.solvers import Cadical153

PATTERNS = 16384
MASK = (1 << PATTERNS) - 1
# nets whose ones or zeros fall below this share of the patterns are not paired
INFORMATIVE = 0.001
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "COUT", "SUM", "HI", "LO"}
BUFFERS = {"buf", "clkbuf", "bufbuf", "dlygate4sd1", "dlygate4sd2", "dlygate4sd3", "dlymetal6s2s",
           "dlymetal6s4s", "dlymetal6s6s", "clkdlybuf4s15", "clkdlybuf4s18", "clkdlybuf4s25",
           "clkdlybuf4s50", "dlybuf4s15", "dlybuf4s18", "dlybuf4s25", "dlybuf4s50"}
INVERTERS = {"inv", "clkinv", "clkinvlp"}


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
        for name, (master, connections) in self.cells.items():
            for pin, net in connections.items():
                if is_output(master, pin.split("[")[0]):
                    self.driver[net] = (name, pin)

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


class Simulation:
    """Signatures of every net of a netlist from anchored values."""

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

    def value(self, net):
        if net in self.values:
            return self.values[net]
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
        base = base_name(master)
        if base == "conb":
            return (MASK if pin == "HI" else 0), []
        function = self.functions.get(master, {}).get(pin)
        if function is None:
            raise SystemExit(f"eco_logic: no function for {master} pin {pin} ({cell})")
        key = (master, pin)
        if key not in self.compiled:
            self.compiled[key] = compile_function(function)
        names, evaluate = self.compiled[key]
        inputs = []
        missing = []
        for name in names:
            source = connections.get(name)
            if source is None:
                raise SystemExit(f"eco_logic: {cell} ({master}) has no net on {name}")
            if source in self.values:
                inputs.append(self.values[source])
            else:
                missing.append(source)
        if missing:
            return None, missing
        return evaluate(*inputs), []


class Encoder:
    """Cones of both netlists as clauses, with the anchors of the simulation shared."""

    def __init__(self, functions, constants):
        self.functions = functions
        self.constants = constants
        self.count = 0
        self.variables = {}
        self.clauses = []
        self.anchor_variables = {}
        self.truth = {}

    def variable(self, key):
        if key not in self.variables:
            self.count += 1
            self.variables[key] = self.count
        return self.variables[key]

    def constant(self, value):
        literal = self.variable(("constant",))
        if ("constant",) not in self.anchor_variables:
            self.anchor_variables[("constant",)] = literal
            self.clauses.append([literal])
        return literal if value else -literal

    def anchor(self, key):
        literal = self.variable(("anchor", key))
        self.anchor_variables[key] = literal
        return literal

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

    def net(self, netlist, tag, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if (tag, current) in self.variables:
                stack.pop()
                continue
            literal, missing = self.encode(netlist, tag, current)
            if missing:
                stack.extend(missing)
                continue
            self.variables[(tag, current)] = literal
            stack.pop()
        return self.variables[(tag, net)]

    def encode(self, netlist, tag, net):
        if net in self.constants:
            return self.constant(self.constants[net]), []
        if net in ("1'b0", "1'h0", "1'b1", "1'h1"):
            return self.constant(net.endswith("1")), []
        if net not in netlist.driver:
            return self.anchor(("port", net)), []
        cell, pin = netlist.driver[net]
        master, connections = netlist.cells[cell]
        if is_macro(master):
            return self.anchor(("macro", cell, pin)), []
        if is_register(master):
            literal = self.anchor(("register", cell))
            return (-literal if pin == "Q_N" else literal), []
        if is_clock_gate(master):
            return self.anchor(("clock", cell)), []
        if base_name(master) == "conb":
            return self.constant(pin == "HI"), []
        names, _ = compile_function(self.functions[master][pin])
        missing = [connections[name] for name in names if (tag, connections[name]) not in self.variables]
        if missing:
            return None, missing
        inputs = [self.variables[(tag, connections[name])] for name in names]
        self.count += 1
        output = self.count
        for row, value in enumerate(self.table(master, pin, names)):
            clause = [-literal if row >> index & 1 else literal for index, literal in enumerate(inputs)]
            clause.append(output if value else -output)
            self.clauses.append(clause)
        return output, []

    def xor(self, first, second):
        self.count += 1
        output = self.count
        self.clauses += [[-output, first, second], [-output, -first, -second],
                         [output, -first, second], [output, first, -second]]
        return output

    def gate_and(self, first, second):
        self.count += 1
        output = self.count
        self.clauses += [[-output, first], [-output, second], [output, -first, -second]]
        return output

    def gate_or(self, first, second):
        self.count += 1
        output = self.count
        self.clauses += [[output, -first], [output, -second], [-output, first, second]]
        return output

    def mux(self, select, one, zero):
        self.count += 1
        output = self.count
        self.clauses += [[-select, -one, output], [-select, one, -output],
                         [select, -zero, output], [select, zero, -output]]
        return output


def solutions(encoder, goal, count):
    """Up to count assignments of the anchors that make goal true."""
    found = []
    with Cadical153(bootstrap_with=encoder.clauses) as solver:
        solver.add_clause([goal])
        anchors = sorted(set(encoder.anchor_variables.items()), key=lambda item: item[1])
        while len(found) < count and solver.solve():
            model = set(literal for literal in solver.get_model() if literal > 0)
            assignment = {key: (literal in model) for key, literal in anchors}
            found.append(assignment)
            solver.add_clause([-literal if literal in model else literal for _, literal in anchors])
    return found


def tcl_value(value):
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl_value(str(key))} {tcl_value(item)}" for key, item in sorted(value.items())) + "}"
    if isinstance(value, bool):
        return "1" if value else "0"
    text = str(value)
    if re.search(r"[{}\\\s]", text):
        raise SystemExit(f"eco_logic: {text!r} cannot stand in a Tcl list")
    return "{" + text + "}"


def informative(value):
    ones = bin(value).count("1")
    return INFORMATIVE * PATTERNS <= ones <= (1 - INFORMATIVE) * PATTERNS


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("patched", help="netlist of the patched RTL's synthesis")
    parser.add_argument("layout", help="netlist of the frozen layout")
    parser.add_argument("--lib", action="append", required=True, help="Liberty of the cells")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in both netlists")
    parser.add_argument("--prefix", default="eco1_", help="start of the new cells' and nets' names")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True, help="JSON description of the ECO")
    parser.add_argument("--tcl", help="the same as Tcl dictionaries, for the layout script")
    args = parser.parse_args()
    random.seed(args.seed)

    functions = liberty_functions(args.lib)
    patched = Netlist(args.patched)
    layout = Netlist(args.layout)
    constants = {}
    for item in args.hold:
        port, value = item.split("=")
        constants[port] = MASK if value == "1" else 0

    anchors = {}
    patched_sim = Simulation(patched, functions, anchors, constants)
    layout_sim = Simulation(layout, functions, anchors, constants)

    layout_registers = {name for name, (master, _) in layout.cells.items() if is_register(master)}
    new_registers = sorted(name for name, (master, _) in patched.cells.items()
                           if is_register(master) and not is_macro(master) and name not in layout_registers)
    for name in patched.cells:
        if is_macro(patched.cells[name][0]) and name not in layout.cells:
            raise SystemExit(f"eco_logic: macro {name} is new, which this script does not place")

    # nets of the patched synthesis that depend on a new register
    depends = {}

    def depends_on_new(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in depends:
                stack.pop()
                continue
            driver = patched.driver.get(current)
            if driver is None:
                depends[current] = False
                stack.pop()
                continue
            cell, pin = driver
            master, connections = patched.cells[cell]
            if is_register(master) or is_clock_gate(master):
                depends[current] = cell in new_registers
                stack.pop()
                continue
            inputs = [source for input_pin, source in connections.items() if not is_output(master, input_pin)]
            pending = [source for source in inputs if source not in depends]
            if pending:
                stack.extend(pending)
                continue
            depends[current] = any(depends[source] for source in inputs)
            stack.pop()
        return depends[net]

    # next state of a register from its data input and the clock gates on its clock
    def next_state(netlist, simulation, cell):
        master, connections = netlist.cells[cell]
        data = simulation.value(connections["D"])
        enable = MASK
        net = connections.get("CLK")
        while net in netlist.driver:
            gate, _ = netlist.driver[net]
            gate_master, gate_connections = netlist.cells[gate]
            base = base_name(gate_master)
            if is_clock_gate(gate_master):
                gate_enable = simulation.value(gate_connections["GATE"])
                if "SCE" in gate_connections:
                    gate_enable |= simulation.value(gate_connections["SCE"])
                enable &= gate_enable
                net = gate_connections["CLK"]
            elif base in BUFFERS or base in INVERTERS:
                net = gate_connections["A"]
            else:
                break
        held = simulation.value(connections["Q"]) if "Q" in connections else simulation.anchor(("register", cell))
        return (data & enable) | (held & ~enable & MASK)

    changed = []
    for name, (master, connections) in sorted(patched.cells.items()):
        if not is_register(master) or is_macro(master) or name in new_registers or "D" not in connections:
            continue
        if name not in layout.cells:
            continue
        if depends_on_new(connections["D"]) or next_state(patched, patched_sim, name) != next_state(layout, layout_sim, name):
            changed.append(name)

    # Patterns in which a changed register's two inputs differ are rare where a decoder selects
    # the change, so a solver finds up to 64 of them for each register and they replace the low
    # bits of the random values, before the nets are paired.
    encoder = Encoder(functions, constants)
    examples = []
    for cell in changed:
        patched_data = encoder.net(patched, "patched", patched.cells[cell][1]["D"])
        layout_data = encoder.net(layout, "layout", layout.cells[cell][1]["D"])
        found = solutions(encoder, encoder.xor(patched_data, layout_data), 64)
        print(f"eco_logic: {cell}: {len(found)} patterns in which its inputs differ")
        examples += found
    for position, assignment in enumerate(examples[:PATTERNS]):
        for key, value in assignment.items():
            if key == ("constant",):
                continue
            anchors.setdefault(key, random.getrandbits(PATTERNS))
            anchors[key] = anchors[key] & ~(1 << position) | (int(value) << position)
    patched_sim = Simulation(patched, functions, anchors, constants)
    layout_sim = Simulation(layout, functions, anchors, constants)

    # layout nets by their values; buffered copies of a net share its values, and the net that
    # a logic cell drives is preferred to its buffered copies
    by_value = {}
    for net in list(layout.driver) + list(layout.ports):
        value = layout_sim.value(net)
        if not informative(value):
            continue
        cell, _ = layout.driver.get(net, (None, None))
        master = layout.cells[cell][0] if cell else ""
        rank = 1 if cell and base_name(master) in BUFFERS else 0
        if is_register(master) or is_clock_gate(master):
            continue
        if value not in by_value or rank < by_value[value][0]:
            by_value[value] = (rank, net)

    # cones down to paired nets, registers and ports
    new_cells = {}
    new_nets = {}
    sources = {}
    counter = {"cell": 0, "net": 0}

    def new_net(hint):
        counter["net"] += 1
        return f"{args.prefix}n{counter['net']}"

    # each pairing that the ECO uses is proved by the solver, the registers and ports taken as free
    proofs = {"proved": 0, "refused": 0}

    def proved_equal(patched_net, layout_net, inverted):
        first = encoder.net(patched, "patched", patched_net)
        second = encoder.net(layout, "layout", layout_net)
        if solutions(encoder, encoder.xor(first, -second if inverted else second), 1):
            proofs["refused"] += 1
            return False
        proofs["proved"] += 1
        return True

    def realize(net):
        """A reference to a layout net, a layout register's output, or a new net."""
        if net in sources:
            return sources[net]
        driver = patched.driver.get(net)
        if driver is None:
            if net in patched.ports:
                if net in constants:
                    reference = {"kind": "constant", "value": 1 if constants[net] else 0}
                else:
                    reference = {"kind": "port", "name": net}
            elif net in ("1'b0", "1'b1", "1'h0", "1'h1"):
                reference = {"kind": "constant", "value": 1 if net.endswith("1") else 0}
            else:
                raise SystemExit(f"eco_logic: net {net} of the patched synthesis has no driver")
            sources[net] = reference
            return reference
        cell, pin = driver
        master, connections = patched.cells[cell]
        if is_register(master) and not is_macro(master):
            if cell in new_registers:
                reference = {"kind": "new", "name": new_register_net(cell, pin)}
            else:
                reference = {"kind": "pin", "cell": cell, "pin": pin}
            sources[net] = reference
            return reference
        if is_macro(master):
            port_pin, bit = re.match(r"(\w+)\[(\d+)\]", pin).groups()
            reference = {"kind": "pin", "cell": cell, "pin": f"{port_pin}[{bit}]"}
            sources[net] = reference
            return reference
        if base_name(master) == "conb":
            reference = {"kind": "constant", "value": 1 if pin == "HI" else 0}
            sources[net] = reference
            return reference
        if not depends_on_new(net) and not is_clock_gate(master):
            value = patched_sim.value(net)
            if value in by_value and proved_equal(net, by_value[value][1], False):
                reference = {"kind": "net", "name": by_value[value][1]}
                sources[net] = reference
                return reference
            if (MASK ^ value) in by_value and proved_equal(net, by_value[MASK ^ value][1], True):
                name = new_net(net)
                counter["cell"] += 1
                inverter = f"{args.prefix}g{counter['cell']}"
                new_cells[inverter] = {"master": "sky130_fd_sc_hd__inv_1", "pins": {
                    "A": {"kind": "net", "name": by_value[MASK ^ value][1]}, "Y": {"kind": "new", "name": name}}}
                reference = {"kind": "new", "name": name}
                sources[net] = reference
                return reference
        if is_clock_gate(master):
            raise SystemExit(f"eco_logic: clock gate {cell} of the patched synthesis has no partner in the layout")
        name = new_net(net)
        reference = {"kind": "new", "name": name}
        sources[net] = reference
        counter["cell"] += 1
        instance = f"{args.prefix}g{counter['cell']}"
        pins = {}
        new_cells[instance] = {"master": master, "pins": pins, "from": cell}
        for input_pin, source in connections.items():
            if is_output(master, input_pin):
                if source == net:
                    pins[input_pin] = reference
                elif source not in sources:
                    pins[input_pin] = {"kind": "new", "name": realize_output(source)}
            else:
                pins[input_pin] = None
        for input_pin, source in connections.items():
            if not is_output(master, input_pin):
                pins[input_pin] = realize(source)
        pins = {pin: value for pin, value in pins.items() if value is not None}
        new_cells[instance]["pins"] = pins
        return reference

    def realize_output(net):
        name = new_net(net)
        sources[net] = {"kind": "new", "name": name}
        return name

    register_nets = {}

    def new_register_net(cell, pin):
        key = (cell, pin)
        if key not in register_nets:
            register_nets[key] = new_net(cell)
        return register_nets[key]

    registers = {}
    for cell in new_registers:
        master, connections = patched.cells[cell]
        pins = {}
        for pin, net in connections.items():
            if is_output(master, pin):
                pins[pin] = {"kind": "new", "name": new_register_net(cell, pin)}
                sources.setdefault(net, pins[pin])
        registers[cell] = {"master": master, "pins": pins}
    for cell in new_registers:
        master, connections = patched.cells[cell]
        pins = registers[cell]["pins"]
        for pin, net in connections.items():
            if is_output(master, pin):
                continue
            if pin in ("CLK", "RESET_B", "SET_B"):
                # the tree of this pin: a register of the layout whose same pin has the same values
                target = patched_sim.value(net)
                siblings = [other for other in layout_registers
                            if pin in layout.cells[other][1] and layout_sim.value(layout.cells[other][1][pin]) == target]
                if not siblings:
                    raise SystemExit(f"eco_logic: no register of the layout shares {cell}/{pin}")
                pins[pin] = {"kind": "tree", "cell": sorted(siblings)[0], "pin": pin}
            else:
                pins[pin] = realize(net)

    # A changed register keeps its data input and takes the patched value through a multiplexer
    # where the patched function differs. Its select is the rarest net of the patched cone, not
    # depending on new registers, that covers every pattern where the two differ; its other input
    # is a net of the patched synthesis that equals the patched value wherever the select is 1.
    def fan_in(net):
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = patched.driver.get(current)
            if driver is None:
                continue
            master, connections = patched.cells[driver[0]]
            if is_register(master) or is_clock_gate(master):
                continue
            stack.extend(source for pin, source in connections.items() if not is_output(master, pin))
        return seen

    sizes = {}

    def cone_size(net):
        if net not in sizes:
            sizes[net] = len(fan_in(net))
        return sizes[net]

    new_logic = set()
    for cell in new_registers:
        new_logic |= fan_in(patched.cells[cell][1]["D"])

    # selects may come from the cone of any changed register, since their changes share conditions
    changed_cones = set()
    for cell in changed:
        changed_cones |= fan_in(patched.cells[cell][1]["D"])

    changes = {}
    for cell in changed:
        master, connections = patched.cells[cell]
        patched_data = patched_sim.value(connections["D"])
        layout_data = layout_sim.value(layout.cells[cell][1]["D"])
        difference = patched_data ^ layout_data
        cone = fan_in(connections["D"])
        if difference == 0:
            changes[cell] = {"D": realize(connections["D"])}
            continue
        selects = []
        for net in changed_cones:
            if net not in patched.driver or depends_on_new(net):
                continue
            value = patched_sim.value(net)
            for inverted, select in ((False, value), (True, MASK ^ value)):
                if select and not difference & ~select & MASK:
                    selects.append((net, inverted, select))
        datas = [net for net in sorted(cone | new_logic) if net in patched.driver and depends_on_new(net)]
        # the cheapest pairs first, each tried by the solver until one is proved
        pairs = []
        for select_net, inverted, select in selects:
            for net in datas:
                if (patched_sim.value(net) ^ patched_data) & select:
                    continue
                pairs.append((cone_size(net) + cone_size(select_net), bin(select).count("1"), net, select_net, inverted))
        pairs.sort()
        layout_literal = encoder.net(layout, "layout", layout.cells[cell][1]["D"])
        patched_literal = encoder.net(patched, "patched", connections["D"])
        form = None
        for _, _, data_net, select_net, inverted in pairs[:40]:
            select_literal = encoder.net(patched, "patched", select_net)
            select_literal = -select_literal if inverted else select_literal
            data_literal = encoder.net(patched, "patched", data_net)
            # an OR of the old input with the selected data where that holds, else a multiplexer
            combined = encoder.gate_or(layout_literal, encoder.gate_and(select_literal, data_literal))
            if not solutions(encoder, encoder.xor(combined, patched_literal), 1):
                form = "or"
                break
            if not solutions(encoder, encoder.xor(encoder.mux(select_literal, data_literal, layout_literal), patched_literal), 1):
                form = "mux"
                break
        if form is None:
            print(f"eco_logic: {cell}: none of {min(len(pairs), 40)} patches was proved; the cone is taken whole")
            changes[cell] = {"D": realize(connections["D"])}
            continue
        print(f"eco_logic: {cell}: proved as {form}, select {select_net}{' inverted' if inverted else ''} "
              f"({cone_size(select_net)} nets), data {data_net} ({cone_size(data_net)} nets)")
        changes[cell] = {"D": {"kind": form, "select": realize(select_net), "inverted": inverted,
                               "one": realize(data_net), "zero": {"kind": "pin", "cell": cell, "pin": "D"}}}

    # outputs of new registers that nothing reads stay unconnected
    report = {
        "patched": args.patched,
        "layout": args.layout,
        "patterns": PATTERNS,
        "registers": registers,
        "cells": new_cells,
        "changed": changes,
    }
    with open(args.out, "w") as handle:
        json.dump(report, handle, indent=1, sort_keys=True)
    if args.tcl:
        with open(args.tcl, "w") as handle:
            handle.write(f"# written by flow/eco_logic.py from {args.patched} and {args.layout}\n")
            for name in ("registers", "cells", "changed"):
                handle.write(f"set eco_{name} {tcl_value(report[name])}\n")

    kinds = {}
    for cell in new_cells.values():
        kinds[cell["master"]] = kinds.get(cell["master"], 0) + 1
    print(f"eco_logic: {len(registers)} new registers, {len(new_cells)} new gates, {len(changes)} changed registers")
    print(f"eco_logic: {proofs['proved']} pairings of nets proved, {proofs['refused']} refused by the solver")
    print(f"eco_logic: changed {', '.join(changed)}")
    for cell, change in changes.items():
        form = {"mux": "a multiplexer", "or": "an OR with the selected data"}.get(change["D"]["kind"], "the patched cone")
        print(f"eco_logic: {cell} takes {form}")
    print("eco_logic: gates " + ", ".join(f"{count} {master.split('__')[-1]}" for master, count in sorted(kinds.items())))


if __name__ == "__main__":
    sys.setrecursionlimit(10000)
    main()
