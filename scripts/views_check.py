import argparse
import os
import re
import shutil
import subprocess
import sys

TOP = "murnau_csw"
HERE = os.path.dirname(os.path.abspath(__file__))

# edges and spans of the specification's pin table
SIDES = [
    ("west", "met3", ("rx_", "pt_in_"), (467.5, 913.0)),
    ("east", "met3", ("tx_", "pt_out_"), (467.5, 913.0)),
    ("north", "met2", ("ahb_",), (578.7, 698.8)),
    ("north", "met2", ("",), (1366.8, 1426.9)),
]
SIGNAL_LAYERS = ["met1", "met2", "met3", "met4"]


class Report:
    def __init__(self):
        self.lines = []
        self.misses = []

    def result(self, ok, text):
        self.lines.append(("ok    " if ok else "MISS  ") + text)
        if not ok:
            self.misses.append(text)

    def note(self, text):
        self.lines.append("      " + text)


def interface_ports(path):
    ports = {}
    for line in open(path):
        match = re.match(r"``(\w+)``\s+(in|out)\s+(\d+)\s", line)
        if not match:
            continue
        name, direction, width = match.group(1), match.group(2), int(match.group(3))
        bits = [name] if width == 1 else [f"{name}[{index}]" for index in range(width)]
        for bit in bits:
            ports[bit] = "INPUT" if direction == "in" else "OUTPUT"
    return ports


def run(command, env, log):
    with open(log, "w") as out:
        return subprocess.run(command, env={**os.environ, **env}, stdout=out, stderr=subprocess.STDOUT).returncode


def check_lef(report, args, ports, lef, work):
    dump = os.path.join(work, "lef.txt")
    status = run(["openroad", "-no_splash", "-exit", os.path.join(HERE, "views_lef_dump.tcl")],
                 {"CHECK_TECH_LEF": args.tech_lef, "CHECK_LEF": lef, "CHECK_TOP": TOP, "CHECK_DUMP": dump},
                 os.path.join(work, "lef.log"))
    report.result(status == 0 and os.path.exists(dump), f"the abstract reads back in OpenROAD ({os.path.basename(lef)})")
    if status != 0 or not os.path.exists(dump):
        return

    width = height = None
    pins, shapes, obstructions = {}, {}, []
    for line in open(dump):
        words = line.split()
        if words[0] == "size":
            width, height = float(words[1]), float(words[2])
        elif words[0] == "pin":
            pins[words[1]] = (words[2], words[3])
        elif words[0] == "shape":
            shapes.setdefault(words[1], []).append((words[2], *map(float, words[3:7])))
        elif words[0] == "obstruction":
            obstructions.append((words[1], *map(float, words[2:6])))
        else:
            report.result(False, f"unparsed line of the abstract's dump: {line.strip()}")
    report.note(f"outline {width} x {height} um, {len(pins)} pins, {len(obstructions)} obstructions")

    missing = sorted(name for name in ports if name not in pins)
    wrong = sorted(name for name in ports if name in pins and pins[name] != ("SIGNAL", ports[name]))
    extra = sorted(name for name in pins if name not in ports and name not in ("VDD", "VSS"))
    report.result(not missing and not wrong and not extra,
                  f"every port of the interface is a pin with its direction, and no other signal pin "
                  f"({len(missing)} missing, {len(wrong)} with another use or direction, {len(extra)} extra)"
                  + "".join(f"; {kind} {' '.join(names[:4])}" for kind, names in
                            (("missing", missing), ("wrong", wrong), ("extra", extra)) if names))

    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        layers = {shape[0] for shape in shapes.get(supply, [])}
        count = len(shapes.get(supply, []))
        report.result(pins.get(supply, ("", ""))[0] == use and layers == {"met4"} and count > 0,
                      f"{supply} is a {use.lower()} pin of {count} met4 strap shapes (layers: {' '.join(sorted(layers)) or 'none'})")

    misplaced = []
    for name in ports:
        for layer, x1, y1, x2, y2 in shapes.get(name, []):
            for side, side_layer, prefixes, (low, high) in SIDES:
                if name.startswith(prefixes):
                    break
            at_edge = {"west": x1 <= 0.001, "east": x2 >= width - 0.001, "north": y2 >= height - 0.001}[side]
            along = (y1 + y2) / 2 if side in ("west", "east") else (x1 + x2) / 2
            if layer != side_layer or not at_edge or not low <= along <= high:
                misplaced.append(f"{name} {layer} ({x1}, {y1})")
    unshaped = [name for name in ports if name in pins and not shapes.get(name)]
    report.result(not misplaced and not unshaped,
                  f"signal pins on their edge, layer and span ({len(misplaced)} misplaced, {len(unshaped)} without a shape)"
                  + (f": {', '.join(misplaced[:3])}" if misplaced else ""))

    above = sorted({shape[0] for values in shapes.values() for shape in values} | {box[0] for box in obstructions})
    report.result("met5" not in above, f"nothing on met5 (layers used: {' '.join(above)})")
    covered = {box[0] for box in obstructions
               if box[1] <= 0.001 and box[2] <= 0.001 and box[3] >= width - 0.001 and box[4] >= height - 0.001}
    report.result(all(layer in covered for layer in SIGNAL_LAYERS),
                  f"obstructions cover the outline on met1 to met4 (covered: {' '.join(sorted(covered)) or 'none'})")


def write_wrapper(ports, path):
    buses = {}
    for bit, direction in ports.items():
        name, index = (bit.split("[")[0], int(bit.split("[")[1][:-1])) if "[" in bit else (bit, None)
        buses.setdefault(name, [direction, []])[1].append(index)
    with open(path, "w") as out:
        out.write(f"module views_top ({', '.join(buses)});\n")
        for name, (direction, indices) in buses.items():
            width = "" if indices == [None] else f"[{max(indices)}:0] "
            out.write(f"  {direction.lower()} {width}{name};\n")
        connections = ",\n    ".join(f".{name}({name})" for name in buses)
        out.write(f"  {TOP} block (\n    {connections});\nendmodule\n")


def read_figures(path):
    figures = {}
    if os.path.exists(path):
        for line in open(path):
            words = line.split()
            if words[0].endswith("_wns"):
                figures[words[0]] = float(words[1])
    return figures


def test_lib(report, args, ports, lib, sdc, mode, corner, wrapper, work):
    tag = os.path.basename(lib)[:-4]
    result = os.path.join(work, f"{tag}.txt")
    if os.path.exists(result):
        os.remove(result)
    status = run(["sta", "-no_splash", "-exit", os.path.join(HERE, "views_lib_test.tcl")],
                 {"CHECK_LIB": lib, "CHECK_WRAPPER": wrapper, "CHECK_WRAPPER_TOP": "views_top", "CHECK_TOP": TOP,
                  "CHECK_CORNER": corner, "CHECK_SDC": sdc, "CHECK_RESULT": result,
                  "CHECK_RESETS": " ".join(args.resets)},
                 os.path.join(work, f"{tag}.log"))
    if status != 0 or not os.path.exists(result):
        report.result(False, f"{tag}: the test top did not time (exit {status}, see {tag}.log)")
        return None

    figures, outputs, pins = {}, {}, set()
    for line in open(result):
        words = line.split()
        if words[0] == "output":
            outputs[words[1]] = float(words[2])
        elif words[0] == "pin":
            pins.add(words[1])
        elif words[0] == "unconstrained":
            figures[words[0]] = int(words[1])
        elif words[0].endswith("_wns"):
            figures[words[0]] = float(words[1])
        else:
            report.result(False, f"{tag}: unparsed line {line.strip()}")
    buses = {bit.split("[")[0] for bit in ports if "[" in bit}
    bits = pins - buses
    report.result(bits == set(ports),
                  f"{tag}: reads in OpenSTA with the interface's {len(ports)} port bits "
                  f"({len(set(ports) - bits)} missing, {len(bits - set(ports))} others)")
    report.result(figures.get("unconstrained") == 0,
                  f"{tag}: no unconstrained endpoint in a top of the view with {os.path.basename(sdc)} "
                  f"({figures.get('unconstrained')})")

    # the block's own port slack, from the session that wrote the view
    block = read_figures(os.path.join(args.libs, f"{mode}_{corner}.txt"))
    for check in ("setup", "hold"):
        top = figures.get(f"port_{check}_wns")
        own = block.get(f"port_{check}_wns")
        report.result(top is not None and own is not None and top >= 0 and abs(top - own) <= 0.005,
                      f"{tag}: worst {check} slack of the clocked ports {top} ns in the top, {own} ns in the block")
    report.note(f"{tag}: reset pins against their 10 ns bound {figures.get('reset_setup_wns')} ns in the top, "
                f"{block.get('reset_setup_wns')} ns in the block, which ignores the clock latency")
    return outputs


def pin_timing_types(lib, pin):
    text = open(lib).read()
    match = re.search(r"\bpin\s*\(\s*\"?" + re.escape(pin) + r"\"?\s*\)\s*\{", text)
    if not match:
        return None
    depth, end = 1, match.end()
    while depth and end < len(text):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        end += 1
    return set(re.findall(r"timing_type\s*:\s*\"?(\w+)", text[match.end():end]))


# Removal is timed where a reset pin reaches a register without a synchronizer: hresetn in func,
# every reset pin in shift. The view must carry that check as a removal or hold arc.
def check_reset_arcs(report, args, lib, mode):
    tag = os.path.basename(lib)[:-4]
    for pin in (["hresetn"] if mode == "func" else args.resets):
        types = pin_timing_types(lib, pin)
        early = sorted(kind for kind in types or () if kind.startswith(("removal", "hold")))
        report.result(bool(early), f"{tag}: removal arc on {pin} ({', '.join(sorted(types)) if types else 'no timing'})")


def compare_corners(report, mode, slow, fast):
    if not slow or not fast:
        report.result(False, f"{mode}: clock-to-output not compared, a corner gave no outputs")
        return
    common = sorted(set(slow) & set(fast))
    later = [port for port in common if fast[port] >= slow[port]]
    worst_slow = max(slow.values())
    worst_fast = max(fast.values())
    report.result(common and not later,
                  f"{mode}: fast clock-to-output below the slow one at all {len(common)} outputs "
                  f"(latest {worst_fast:.3f} ns fast, {worst_slow:.3f} ns slow; {len(later)} not below)")


def check(args, lef, libs, work):
    os.makedirs(work, exist_ok=True)
    report = Report()
    ports = interface_ports(args.interface)
    report.result(len(ports) > 300, f"{len(ports)} port bits read from the interface description")
    check_lef(report, args, ports, lef, work)

    wrapper = os.path.join(work, "views_top.v")
    write_wrapper(ports, wrapper)
    for mode, corners in (("func", args.corners), ("shift", args.shift_corners)):
        sdc = os.path.join(args.sdc_dir, f"{TOP}_{mode}.sdc")
        outputs = {}
        for corner in corners:
            lib = libs[(mode, corner)]
            if not os.path.exists(lib):
                report.result(False, f"{os.path.basename(lib)} is missing")
                continue
            outputs[corner] = test_lib(report, args, ports, lib, sdc, mode, corner, wrapper, work)
            check_reset_arcs(report, args, lib, mode)
        slow = next((corner for corner in corners if corner.startswith("ss")), None)
        fast = next((corner for corner in corners if corner.startswith("ff")), None)
        compare_corners(report, mode, outputs.get(slow), outputs.get(fast))
    return report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--interface", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--libs", required=True)
    parser.add_argument("--sdc-dir", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--shift-corners", nargs="+", required=True)
    parser.add_argument("--resets", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--report")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()

    libs = {(mode, corner): os.path.join(args.libs, f"{TOP}_{mode}_{corner}.lib")
            for mode, corners in (("func", args.corners), ("shift", args.shift_corners)) for corner in corners}

    if not args.selftest:
        report = check(args, args.lef, libs, args.work)
        text = "\n".join(report.lines + [f"misses: {len(report.misses)}"])
        print(text)
        if args.report:
            with open(args.report, "w") as out:
                out.write(text + "\n")
        sys.exit(1 if report.misses else 0)

    # A pin left out and VDD moved onto met5 in the abstract, the slow and fast func views swapped,
    # and the removal arcs taken out of the slow shift view: the check must refuse each.
    os.makedirs(args.work, exist_ok=True)
    bad_lef = os.path.join(args.work, "bad.lef")
    text = open(args.lef).read()
    text = re.sub(r"\n  PIN scan_out\[7\]\n.*?\n  END scan_out\[7\]", "", text, count=1, flags=re.S)
    vdd = re.search(r"\n  PIN VDD\n.*?\n  END VDD", text, flags=re.S)
    text = text[:vdd.start()] + vdd.group(0).replace("LAYER met4", "LAYER met5") + text[vdd.end():]
    open(bad_lef, "w").write(text)
    swapped = dict(libs)
    slow = next(corner for corner in args.corners if corner.startswith("ss"))
    fast = next(corner for corner in args.corners if corner.startswith("ff"))
    for corner, other in ((slow, fast), (fast, slow)):
        copy = os.path.join(args.work, f"{TOP}_func_{corner}.lib")
        shutil.copy(libs[("func", other)], copy)
        swapped[("func", corner)] = copy
    shift_slow = next(corner for corner in args.shift_corners if corner.startswith("ss"))
    stripped = os.path.join(args.work, f"{TOP}_shift_{shift_slow}.lib")
    text = open(libs[("shift", shift_slow)]).read()
    open(stripped, "w").write(re.sub(r"timing_type\s*:\s*\"?(removal|hold)_\w+\"?", "timing_type : setup_rising", text))
    swapped[("shift", shift_slow)] = stripped
    report = check(args, bad_lef, swapped, args.work)
    expected = ["every port of the interface", "VDD is a power pin", "nothing on met5", "func: fast clock-to-output",
                f"{TOP}_shift_{shift_slow}: removal arc on rst_core_n"]
    caught = [text for text in expected if any(miss.startswith(text) for miss in report.misses)]
    for miss in report.misses:
        print("MISS  " + miss)
    if len(caught) != len(expected):
        print(f"views check passed a bad input: caught {caught} of {expected}")
        sys.exit(1)
    print("views check refused the bad abstract, the swapped corners and the view without removal arcs, as it must")


if __name__ == "__main__":
    main()
