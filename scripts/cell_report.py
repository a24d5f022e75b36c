#!/usr/bin/env python3
"""Cell count and area by module of a synthesized netlist.

Reads the Yosys netlist of the flow (hierarchical or flat) and the
standard-cell and SRAM Liberty files for areas.  Buffers are counted
apart, since the flow removes the ones ABC inserts at the floorplan.
"""

import argparse
import collections
import glob
import os
import re
import sys

KEYWORDS = {
    "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
    "parameter", "localparam", "defparam", "specify", "endspecify",
}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\S")


def default_liberty():
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    ref = os.path.join(pdk, "ihp-sg13g2", "libs.ref")
    files = [os.path.join(ref, "sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")]
    files += sorted(glob.glob(os.path.join(ref, "sg13g2_sram", "lib", "*_slow_1p08V_125C.lib")))
    return files


def default_lefs():
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    return sorted(glob.glob(os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef", "*.lef")))


def read_areas(liberty_files, lef_files=()):
    areas = {}
    for path in liberty_files:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*{(.*?)\barea\s*:\s*([0-9.eE+-]+)', text, re.S):
            name, body, area = match.groups()
            if re.search(r"\bcell\s*\(", body):
                continue
            areas.setdefault(name, float(area))
    # macro Liberty files carry no area: take the LEF outline
    for path in lef_files:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text, re.S):
            areas.setdefault(name, float(width) * float(height))
    return areas


def clean(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Returns {module: [(cell_type, instance_name)]} and the top module."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    top = None
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, re.S):
        name = clean(match.group(1))
        body = match.group(2)
        instances = []
        depth = 0
        statement = []
        header = True
        for token in TOKEN.findall(body):
            if token == "(":
                depth += 1
            elif token == ")":
                depth -= 1
            if token == ";" and depth == 0:
                if header:
                    header = False
                elif len(statement) >= 3 and statement[0] not in KEYWORDS:
                    cell_type = clean(statement[0])
                    index = 1
                    if statement[1] == "#":
                        level = 0
                        for index in range(2, len(statement)):
                            level += {"(": 1, ")": -1}.get(statement[index], 0)
                            if level == 0:
                                break
                        index += 1
                    if index < len(statement):
                        instances.append((cell_type, clean(statement[index])))
                statement = []
            else:
                statement.append(token)
        modules[name] = instances
        top = name if top is None else top
    return modules, top


def module_label(name):
    return name.split("$", 1)[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--top", default="usrx")
    parser.add_argument("--liberty", nargs="*", default=None)
    parser.add_argument("--depth", type=int, default=3, help="hierarchy levels listed")
    args = parser.parse_args()

    areas = read_areas(args.liberty or default_liberty(), default_lefs())
    modules, _ = read_netlist(args.netlist)
    if args.top not in modules:
        sys.exit(f"error: no module {args.top} in {args.netlist}")

    # flat netlists keep the hierarchy in the names (u_port0.u_kes.x)
    totals = collections.OrderedDict()
    kinds = {}
    owned = {}
    missing = set()

    def add(path, cell_type):
        area = areas.get(cell_type)
        if area is None:
            missing.add(cell_type)
            area = 0.0
        buffer = cell_type.startswith("sg13g2_buf_")
        macro = cell_type.startswith("RM_")
        flop = re.match(r"sg13g2_s?df", cell_type) is not None
        own = owned.setdefault(path, collections.Counter())
        own["logic"] += not (buffer or macro)
        own["logic_area"] += 0.0 if buffer or macro else area
        parts = path.split("/")
        for level in range(len(parts)):
            key = "/".join(parts[:level + 1])
            entry = totals.setdefault(key, collections.Counter())
            entry["cells"] += 1
            entry["area"] += area
            entry["buffers"] += buffer
            entry["buffer_area"] += area if buffer else 0.0
            entry["macros"] += macro
            entry["macro_area"] += area if macro else 0.0
            entry["flops"] += flop

    def walk(module, path):
        kinds.setdefault(path, module_label(module))
        for cell_type, name in modules[module]:
            if cell_type in modules:
                walk(cell_type, f"{path}/{name}")
            else:
                scope = name.rsplit(".", 1)[0].replace(".", "/") if "." in name else ""
                walk_path = f"{path}/{scope}" if scope else path
                add(walk_path, cell_type)

    walk(args.top, args.top)
    if missing:
        print(f"warning: no area for {' '.join(sorted(missing))}", file=sys.stderr)

    print(f"{'instance':<40} {'module':<18} {'cells':>8} {'area um2':>12} "
          f"{'buffers':>8} {'logic':>8} {'logic um2':>12} {'flops':>7}")
    for path, entry in sorted(totals.items()):
        if path.count("/") >= args.depth:
            continue
        logic = entry["cells"] - entry["buffers"] - entry["macros"]
        logic_area = entry["area"] - entry["buffer_area"] - entry["macro_area"]
        print(f"{path:<40} {kinds.get(path, '-'):<18} {entry['cells']:>8} {entry['area']:>12.0f} "
              f"{entry['buffers']:>8} {logic:>8} {logic_area:>12.0f} {entry['flops']:>7}")

    by_module = collections.OrderedDict()
    for path, own in owned.items():
        summary = by_module.setdefault(kinds.get(path, path), collections.Counter())
        summary["logic"] += own["logic"]
        summary["logic_area"] += own["logic_area"]
    for path, kind in kinds.items():
        by_module.setdefault(kind, collections.Counter())["instances"] += 1
    print()
    print(f"{'module (own cells)':<24} {'instances':>9} {'logic cells':>12} {'logic um2':>12}")
    for name, summary in sorted(by_module.items(), key=lambda item: -item[1]["logic_area"]):
        print(f"{name:<24} {summary['instances']:>9} {summary['logic']:>12} {summary['logic_area']:>12.0f}")


if __name__ == "__main__":
    main()
