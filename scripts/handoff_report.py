import argparse
import json
import os
import re
import sys
import textwrap

CLOCKS = ["clk_core", "clk_rx", "clk_tx", "hclk", "clk_pt"]
CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
MODES = ["func", "shift"]


def fail(text):
    sys.exit(f"handoff_report: {text}")


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def endpoint_slacks(path):
    if not os.path.exists(path):
        fail(f"{path} is missing")
    slacks = {"max": [], "min": []}
    for line in open(path):
        words = line.rstrip("\n").split("\t")
        if words[0] == "slack":
            slacks[words[1]].append(float(words[4]))
    if not slacks["max"] or not slacks["min"]:
        fail(f"no endpoint slacks in {path}")
    return slacks


def view_figures(path):
    if not os.path.exists(path):
        fail(f"{path} is missing")
    figures = {"latency": {}}
    for line in open(path):
        words = line.split()
        if words[0] == "latency":
            figures["latency"][words[1]] = float(words[2])
        elif words[0] in ("setup_wns", "hold_wns"):
            figures[words[0]] = float(words[1])
    if set(figures["latency"]) != set(CLOCKS) or "setup_wns" not in figures:
        fail(f"{path} lacks a figure")
    return figures


def liberty_insertion(path):
    # the clock-tree paths of each clock pin at the first index, an ideal edge at the pin
    text = open(path).read()
    found = {}
    for clock in CLOCKS:
        pin = re.search(rf'pin\("{clock}"\) \{{(.*?)\n    \}}', text, re.S)
        times = {}
        for side in ("min", "max"):
            arc = pin and re.search(rf'{side}_clock_tree_path;\s*cell_rise\([^)]*\) \{{\s*values\("([0-9.]+)', pin.group(1))
            if not arc:
                fail(f"no {side}_clock_tree_path for {clock} in {path}")
            times[side] = float(arc.group(1))
        found[clock] = times
    return found


def clock_tree(path):
    if not os.path.exists(path):
        fail(f"{path} is missing")
    text = open(path).read()
    corner = re.search(r"clock tree check at (\S+):", text)
    misses = re.search(r"misses: (\d+) of (\d+)", text)
    if not corner or not misses:
        fail(f"{path} has no corner or summary line")
    rows = {}
    for clock in CLOCKS:
        row = re.search(rf"^\s+{clock}\s+(\d+)\s+(\d+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)", text, re.M)
        if not row:
            fail(f"no row for {clock} in {path}")
        rows[clock] = [float(value) for value in row.groups()[2:]]
    return corner.group(1), int(misses.group(1)), int(misses.group(2)), rows


def check_items(report, name):
    check = report["checks"].get(name)
    if check is None:
        fail(f"the sign-off report has no check {name}")
    return check


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--clock-tree", required=True)
    parser.add_argument("--layout-run", required=True)
    parser.add_argument("--signoff-run", required=True)
    parser.add_argument("--shift-corners", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    report_path = os.path.join(args.signoff, "report.json")
    if not os.path.exists(report_path):
        fail(f"{report_path} is missing")
    report = json.load(open(report_path))
    figures = report["figures"]
    layout, signoff = args.layout_run, args.signoff_run
    out = []

    out.append("Hand-off figures")
    out.append("================")
    out.append("")
    out.append(f"Written by ``make handoff-report`` (``scripts/handoff_report.py``) from the views of the "
               f"routed design {layout} (``make views``), its clock-tree check and the report of sign-off "
               f"run {signoff}. The sign-off verdict was {report['verdict']}.")
    out.append("")

    out.append("Timing")
    out.append("------")
    out.append("")
    out.append(f"Sign-off run {signoff}, every endpoint with the sign-off constraints (``buf_2`` on every "
               f"input). The views' sessions read the same layout without the port drivers, as the "
               f"Liberty views are written; their worst slacks are given beside.")
    out.append("")
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            slacks = endpoint_slacks(os.path.join(args.signoff, "timing", mode, corner, "sta.tsv"))
            cells = [mode, corner]
            for side in ("max", "min"):
                negative = [value for value in slacks[side] if value < 0]
                cells += [f"{min(slacks[side]):+.3f}", f"{sum(negative):.3f}", len(negative)]
            view = os.path.join(args.views, f"{mode}_{corner}.txt")
            if mode == "shift" and corner not in args.shift_corners:
                cells += ["not written", ""]
            else:
                numbers = view_figures(view)
                cells += [f"{numbers['setup_wns']:+.3f}", f"{numbers['hold_wns']:+.3f}"]
            rows.append(cells)
    out.append(table(["mode", "corner", "setup WNS", "setup TNS", "failing", "hold WNS", "hold TNS", "failing",
                      "views setup", "views hold"], rows))
    out.append("")
    out.append("Slacks are in ns. Hold includes removal and setup includes recovery, as sign-off groups them.")
    out.append("")

    out.append("Clock insertion")
    out.append("---------------")
    out.append("")
    out.append("Mean arrival at each clock's registers, from the clock pin, in ns. The sign-off figures have a "
               "``buf_2`` at the pin; the views' figures have none, as the chip top's own driver takes its "
               "place. The Liberty tree is the func view's earliest and latest clock-tree path for an ideal "
               "edge at the pin, rising.")
    out.append("")
    rows = []
    for clock in CLOCKS:
        cells = [clock]
        for corner in CORNERS:
            key = f"clock_arrival_{clock}_func_{corner}_ns"
            if key not in figures:
                fail(f"{key} is not among the sign-off figures")
            views = view_figures(os.path.join(args.views, f"func_{corner}.txt"))["latency"][clock]
            liberty = liberty_insertion(os.path.join(args.views, f"murnau_csw_func_{corner}.lib"))[clock]
            cells += [f"{figures[key]:.3f}", f"{views:.3f}", f"{liberty['min']:.3f} to {liberty['max']:.3f}"]
        rows.append(cells)
    header = ["clock"]
    for corner in CORNERS:
        short = corner.split("_")[0]
        header += [f"{short} sign-off", f"{short} views", f"{short} Liberty tree"]
    out.append(table(header, rows))
    out.append("")

    corner, misses, checks, tree = clock_tree(args.clock_tree)
    out.append(f"The clock-tree check at {corner} with the sign-off run's parasitics ({misses} misses of "
               f"{checks} checks), from the clock pin with ``buf_2`` at it, in ns:")
    out.append("")
    targets = {"clk_core": "3.5", "clk_pt": "3.0"}
    rows = [[clock, f"{tree[clock][0]:.3f}", f"{tree[clock][1]:.3f}", f"{tree[clock][3]:.3f}",
             targets.get(clock, "none")] for clock in CLOCKS]
    out.append(table(["clock", "earliest", "latest", "skew", "insertion target"], rows))
    out.append("")

    out.append("Power, IR drop, DRC and LVS")
    out.append("---------------------------")
    out.append("")
    power = check_items(report, "power")
    total = next((item["text"] for item in power["items"] if item["name"] == "total"), None)
    if total is None:
        fail("the power check has no total")
    rows = [[name, f"{figures[key]:.2f}"] for name, key in (
        ("total", "power_mw"), ("internal", "internal_power_mw"), ("switching", "switching_power_mw"),
        ("leakage", "leakage_power_mw"), ("clock network", "clock_power_mw"), ("registers", "sequential_power_mw"),
        ("logic", "combinational_power_mw"), ("macros", "macro_power_mw"))]
    out.append(f"Power ({power['status']}): {total}.")
    out.append("")
    out.append(table(["part", "mW"], rows))
    out.append("")
    # the run's folder as the project names it, not where the build folder lies on this machine
    folders = sorted({os.path.realpath(args.signoff), os.path.abspath(args.signoff)}, key=len, reverse=True)

    def local(text):
        for folder in folders:
            text = text.replace(folder, args.signoff)
        return text

    for name in ("ir", "drc", "lvs"):
        check = check_items(report, name)
        out.append(f"{name.upper()} ({check['status']}):")
        out.append("")
        for item in check["items"]:
            out.append(f"* {item['name']}: {local(item['text'])}")
        for note in check.get("notes", []):
            out.append(f"* note: {local(note)}")
        out.append("")

    wrapped = []
    for entry in out:
        if "\n" in entry or len(entry) <= 79:
            wrapped.append(entry)
        else:
            indent = "  " if entry.startswith("* ") else ""
            wrapped.append(textwrap.fill(entry, 79, subsequent_indent=indent, break_on_hyphens=False))
    text = "\n".join(wrapped).rstrip() + "\n"
    with open(args.out, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
