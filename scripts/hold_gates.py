#!/usr/bin/env python3
"""Hold gates of a synthesized netlist, counted per module.

A hold gate is a 2-input multiplexer (sg13g2_mux2_*) that feeds a
flip-flop's D and takes that flip-flop's own Q on one data input, so the
flip-flop keeps its value while the select holds.  A flip-flop whose D is
driven by another cell that reads its own Q is counted as "other feedback"
(a gate pair that holds, or a counter).  Hold multiplexers are grouped by
module instance, clock net and select (net and polarity); a group of at
least --min-group flip-flops is a clock-gate candidate, and its saving is
the area of its multiplexers less one clock gate.

Reads the hierarchical Yosys netlist of the flow (1_2_yosys.v) and the
slow standard-cell Liberty file for areas.  Exits with an error when the
netlist holds no flip-flop or an instance line cannot be parsed.
"""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_report  # noqa: E402

FLOP = re.compile(r"sg13g2_s?df")
MUX = re.compile(r"sg13g2_mux2_")
GATE_CELL = "sg13g2_slgcp_1"


def parse_modules(path):
    """Returns {module: [(type, name, {pin: net})]}."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, re.S):
        name = cell_report.clean(match.group(1))
        body = match.group(2)
        cells = []
        for statement in body.split(";")[1:]:
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split(None, 1)[0]
            if head in cell_report.KEYWORDS:
                continue
            found = re.match(r"(\\\S+|[\w$]+)\s+(\\\S+|[\w$.\[\]]+)\s*\((.*)\)\s*$", statement, re.S)
            if not found:
                sys.exit(f"error: cannot parse in {name}: {statement[:120]}")
            cell_type, inst, pins = found.groups()
            conns = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)?[^()]*?)\s*\)", pins):
                conns[pin] = " ".join(net.split())
            cells.append((cell_report.clean(cell_type), cell_report.clean(inst), conns))
        modules[name] = cells
    return modules


def analyse(modules, top, areas, min_group):
    rows = collections.OrderedDict()
    # flip-flops clocked straight from each gate's output, by the gate's path
    per_gate = collections.OrderedDict()

    def walk(module, path, gated_ports=None):
        cells = modules[module]
        row = rows.setdefault(path, collections.Counter())
        row["module"] = module
        gated = dict(gated_ports or {})
        for cell_type, name, conns in cells:
            if cell_type == GATE_CELL:
                row["gates"] += 1
                gated.setdefault(conns.get("GCLK"), f"{path}/{name}")
            elif cell_type in modules and cell_report.module_label(cell_type) == "usrx_clock_gate":
                gated[conns.get("gated_clk")] = f"{path}/{name}"
        driver = {}
        for cell_type, name, conns in cells:
            if cell_type in modules:
                continue
            for pin, net in conns.items():
                if pin in ("X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"):
                    driver[net] = (cell_type, name, conns)
        groups = collections.Counter()
        for cell_type, name, conns in cells:
            if cell_type in modules:
                walk(cell_type, f"{path}/{name}",
                     {pin: gated[net] for pin, net in conns.items() if net in gated})
                continue
            if not FLOP.match(cell_type):
                continue
            row["flops"] += 1
            row["gated"] += conns.get("CLK") in gated
            if conns.get("CLK") in gated:
                gate = gated[conns["CLK"]]
                per_gate[gate] = per_gate.get(gate, 0) + 1
            d, q = conns.get("D"), conns.get("Q")
            if d is None or q is None:
                sys.exit(f"error: flip-flop {path}/{name} without D or Q")
            source = driver.get(d)
            if source is None:
                continue
            s_type, _, s_conns = source
            if MUX.match(s_type) and q in (s_conns.get("A0"), s_conns.get("A1")):
                row["hold"] += 1
                polarity = "!" if s_conns.get("A1") == q else ""
                groups[(conns.get("CLK"), polarity + s_conns.get("S", "?"))] += 1
            elif q in s_conns.values():
                row["other"] += 1
        for (clock, select), size in groups.items():
            if size >= min_group:
                row["groups"] += 1
                row["grouped"] += size
        row["mux_area"] = row["hold"] * areas["sg13g2_mux2_1"]
        row["saving"] = row["grouped"] * areas["sg13g2_mux2_1"] - row["groups"] * areas[GATE_CELL]

    walk(top, top)
    return rows, per_gate


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--top", default="usrx")
    parser.add_argument("--min-group", type=int, default=8)
    parser.add_argument("--depth", type=int, default=3)
    parser.add_argument("--gates", action="store_true",
                        help="list each clock gate with the flip-flops clocked from its output")
    args = parser.parse_args()

    areas = cell_report.read_areas(cell_report.default_liberty())
    for cell in ("sg13g2_mux2_1", GATE_CELL):
        if cell not in areas:
            sys.exit(f"error: no area for {cell}")
    modules = parse_modules(args.netlist)
    if args.top not in modules:
        sys.exit(f"error: no module {args.top} in {args.netlist}")
    rows, per_gate = analyse(modules, args.top, areas, args.min_group)

    totals = collections.OrderedDict()
    for path, row in rows.items():
        parts = path.split("/")
        for level in range(len(parts)):
            key = "/".join(parts[:level + 1])
            total = totals.setdefault(key, collections.Counter())
            for field in ("flops", "gated", "gates", "hold", "other", "groups", "grouped", "mux_area", "saving"):
                total[field] += row[field]
    if totals[args.top]["flops"] == 0:
        sys.exit("error: no flip-flop in the netlist")
    print(f"{'instance':<26} {'module':<16} {'flops':>6} {'gated':>6} {'gates':>5} {'hold mux':>8} "
          f"{'other fb':>8} {'groups':>6} {'in groups':>9} {'saving um2':>10}")
    for path, total in totals.items():
        if path.count("/") >= args.depth:
            continue
        print(f"{path:<26} {cell_report.module_label(rows[path]['module']):<16} {total['flops']:>6} "
              f"{total['gated']:>6} {total['gates']:>5} {total['hold']:>8} {total['other']:>8} "
              f"{total['groups']:>6} {total['grouped']:>9} {total['saving']:>10.0f}")
    if args.gates:
        print()
        print(f"{'clock gate':<56} {'flops':>6}")
        for gate, flops in per_gate.items():
            print(f"{gate:<56} {flops:>6}")
        print(f"{len(per_gate)} gates with flip-flops, {sum(per_gate.values())} flip-flops")


if __name__ == "__main__":
    main()
