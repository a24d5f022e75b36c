#!/usr/bin/env python3
"""Die, macro placement and pin placement of usrx from its synthesized netlist.

A generated file is rewritten only when its content changes, so that the flow
reruns the floorplan only when the floorplan moved.
"""

import argparse
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from cell_report import default_lefs, default_liberty, read_areas, read_netlist  # noqa: E402

UTILIZATION = 0.53
ASPECT = 1.6
SITE_X = 0.48
ROW_Y = 3.78
TRACK_Y = 0.42
MARGIN_X = 10.08
MARGIN_Y = 11.34

HALO_PIN = 20.0
HALO_OTHER = 10.0
CONTEXT_GAP = 40.0
WEST_CHANNEL = 150.0
COUNTER_CHANNEL = 220.0
MIN_LOGIC_HEIGHT = 60.0

ROLES = {
    "RM_IHPSG13_1P_256x32_c2_bm_bist": "delay",
    "RM_IHPSG13_1P_512x64_c2_bm_bist": "context",
    "RM_IHPSG13_1P_256x64_c2_bm_bist": "counter",
}
SCAN_TWIN = re.compile(r"sg13g2_(df\w+)")

# pins by interface: port pattern, die edge and stretch of that edge
PIN_GROUPS = [
    (r"phy0_.*", "west", "port0"),
    (r"phy1_.*", "west", "port1"),
    (r"(clk|rst_n)", "west", "center"),
    (r"(gem0|dba0)_.*", "east", "port0"),
    (r"(gem1|dba1)_.*", "east", "port1"),
    (r"(bwmap_.*|apb_.*|pclk|presetn)", "north", "shared"),
    (r"(scan_.*|test_mode)", "south", "test"),
]
PIN_LAYER = {"west": "Metal3", "east": "Metal3", "north": "Metal2", "south": "Metal2"}
PIN_PITCH = {"Metal3": 2 * TRACK_Y, "Metal2": 2 * SITE_X}
PIN_SIZE = {"Metal3": (0.8, 0.2), "Metal2": (0.2, 0.8)}


def snap(value, grid, mode="floor"):
    steps = value / grid
    steps = math.floor(steps + 1e-6) if mode == "floor" else math.ceil(steps - 1e-6)
    return round(steps * grid, 3)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def flatten(modules, module, path, found):
    for cell_type, name in modules[module]:
        if cell_type in modules:
            flatten(modules, cell_type, f"{path}/{name}" if path else name, found)
        else:
            full = f"{path}/{name}" if path else name
            found.append((cell_type, full.replace(".", "/")))


def top_ports(netlist, top):
    with open(netlist) as handle:
        text = handle.read()
    body = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S).group(1)
    ports = []
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body, re.M):
        if msb:
            step = 1 if int(lsb) <= int(msb) else -1
            ports += [(f"{name}[{bit}]", direction) for bit in range(int(lsb), int(msb) + step, step)]
        else:
            ports.append((name, direction))
    return ports


def classify_macros(cells, sizes):
    """Each macro with its role, port and bank, found by master name and hierarchy."""
    macros = []
    for cell_type, path in cells:
        if cell_type not in ROLES:
            continue
        port = re.search(r"(?:^|/)u_port(\d+)/", path)
        bank = re.search(r"_ram(\d+)(?:/|$)", path)
        if port is None:
            sys.exit(f"error: macro {path} lies outside a port")
        width, height = sizes[cell_type]
        macros.append({
            "name": path,
            "master": cell_type,
            "role": ROLES[cell_type],
            "port": int(port.group(1)),
            "bank": int(bank.group(1)) if bank else 0,
            "width": width,
            "height": height,
        })
    return macros


def standard_cell_area(cells, areas):
    area = 0.0
    scan = 0.0
    flops = 0
    for cell_type, _ in cells:
        if cell_type in ROLES or cell_type.startswith("sg13g2_buf_"):
            continue
        area += areas.get(cell_type, 0.0)
        twin = SCAN_TWIN.fullmatch(cell_type)
        if twin and f"sg13g2_s{twin.group(1)}" in areas:
            flops += 1
            scan += areas[f"sg13g2_s{twin.group(1)}"] - areas[cell_type]
    return area, scan, flops


def place_macros(macros, width, height):
    """Core-relative lower-left corners, orientations and halos (west, south, east, north)."""
    center = snap(height / 2, ROW_Y)
    placed = []
    for macro in macros:
        w, h = macro["width"], macro["height"]
        south = macro["port"] == 0
        if macro["role"] == "context":
            others = sorted(m["bank"] for m in macros if m["role"] == "context" and m["port"] == macro["port"])
            from_east = len(others) - 1 - others.index(macro["bank"])
            x = snap(width - w - from_east * (w + CONTEXT_GAP), SITE_X)
            y = 0.0 if south else snap(height - h, ROW_Y)
            # pins on the long edge that faces the core
            orient = "MX" if south else "R0"
            halo = (HALO_OTHER, HALO_OTHER, HALO_OTHER, HALO_PIN) if south else \
                   (HALO_OTHER, HALO_PIN, HALO_OTHER, HALO_OTHER)
        else:
            if macro["role"] == "delay":
                x = snap(WEST_CHANNEL + macro["bank"] * (w + 2 * HALO_OTHER), SITE_X, "ceil")
            else:
                x = snap(width - w, SITE_X)
            if south:
                y = snap(center - HALO_OTHER - h, ROW_Y)
                orient = "R0"
                halo = (HALO_OTHER, HALO_PIN, HALO_OTHER, HALO_OTHER)
            else:
                y = snap(center + HALO_OTHER, ROW_Y, "ceil")
                orient = "MX"
                halo = (HALO_OTHER, HALO_OTHER, HALO_OTHER, HALO_PIN)
        placed.append(dict(macro, x=x, y=y, orient=orient, halo=halo))
    return placed, center


def blocked_area(placed, width, height):
    """Area of the macros and halos inside the core; halos do not overlap here."""
    total = 0.0
    for macro in placed:
        west, south, east, north = macro["halo"]
        x1 = max(0.0, macro["x"] - west)
        y1 = max(0.0, macro["y"] - south)
        x2 = min(width, macro["x"] + macro["width"] + east)
        y2 = min(height, macro["y"] + macro["height"] + north)
        total += (x2 - x1) * (y2 - y1)
    return total


def minimum_core(macros):
    def size(role):
        found = [m for m in macros if m["role"] == role]
        return (found[0]["width"], found[0]["height"]) if found else (0.0, 0.0)

    delay_w, delay_h = size("delay")
    context_w, context_h = size("context")
    counter_w, counter_h = size("counter")
    delay_banks = len([m for m in macros if m["role"] == "delay" and m["port"] == 0])
    strip = WEST_CHANNEL + delay_banks * (delay_w + 2 * HALO_OTHER) + COUNTER_CHANNEL + counter_w
    half = context_h + HALO_PIN + MIN_LOGIC_HEIGHT + HALO_PIN + max(delay_h, counter_h) + HALO_OTHER
    return strip, 2 * half


def derive_core(std_area, macros):
    min_width, min_height = minimum_core(macros)
    blocked = 0.0
    for _ in range(4):
        core_area = blocked + std_area / UTILIZATION
        height = math.sqrt(core_area / ASPECT)
        width = ASPECT * height
        if width < min_width or height < min_height:
            scale = max(min_width / width, min_height / height)
            width, height = width * scale, height * scale
        width = snap(width, SITE_X, "ceil")
        height = snap(height, ROW_Y, "ceil")
        placed, center = place_macros(macros, width, height)
        new_blocked = blocked_area(placed, width, height)
        if abs(new_blocked - blocked) < 1.0:
            break
        blocked = new_blocked
    return width, height, placed, center, blocked


def pin_bands(placed, width, height, center):
    """Free stretches of each edge, core-relative, for each pin band."""
    def macro_extent(role, port, axis):
        found = [m for m in placed if m["role"] == role and m["port"] == port]
        if axis == "x":
            return min(m["x"] - m["halo"][0] for m in found)
        if port == 0:
            return max(m["y"] + m["height"] + m["halo"][3] for m in found)
        return min(m["y"] - m["halo"][1] for m in found)

    context_top = macro_extent("context", 0, "y")
    context_bottom = macro_extent("context", 1, "y")
    strip = [m for m in placed if m["role"] in ("delay", "counter")]
    strip_bottom = min(m["y"] - m["halo"][1] for m in strip)
    strip_top = max(m["y"] + m["height"] + m["halo"][3] for m in strip)
    west_free = min(macro_extent("context", 0, "x"), macro_extent("context", 1, "x"))
    return {
        ("west", "port0"): (20.0, center - 60.0),
        ("west", "port1"): (center + 60.0, height - 20.0),
        ("west", "center"): (center - 30.0, center + 30.0),
        ("east", "port0"): (context_top, strip_bottom),
        ("east", "port1"): (strip_top, context_bottom),
        ("north", "shared"): (30.0, west_free - 10.0),
        ("south", "test"): (30.0, west_free - 10.0),
    }


def place_pins(ports, bands, width, height):
    groups = {}
    for name, direction in ports:
        base = name.split("[")[0]
        for pattern, edge, band in PIN_GROUPS:
            if re.fullmatch(pattern, base):
                groups.setdefault((edge, band), []).append(name)
                break
        else:
            sys.exit(f"error: port {name} belongs to no pin group")

    pins = []
    for (edge, band), names in groups.items():
        layer = PIN_LAYER[edge]
        pitch = PIN_PITCH[layer]
        low, high = bands[(edge, band)]
        span = pitch * (len(names) - 1)
        if span > high - low:
            sys.exit(f"error: {len(names)} pins do not fit the {edge} {band} band ({high - low:.0f} um)")
        start = (low + high - span) / 2
        # pins run west to east and south to north in port order
        for index, name in enumerate(names):
            along = start + index * pitch
            if edge in ("west", "east"):
                y = snap(MARGIN_Y + along, TRACK_Y)
                x = 0.0 if edge == "west" else width + 2 * MARGIN_X
            else:
                x = snap(MARGIN_X + along, SITE_X)
                y = 0.0 if edge == "south" else height + 2 * MARGIN_Y
            pins.append({"name": name, "edge": edge, "layer": layer, "x": round(x, 3), "y": round(y, 3)})
    return pins


def write_if_changed(path, text):
    if os.path.exists(path):
        with open(path) as handle:
            if handle.read() == text:
                return False
    with open(path, "w") as handle:
        handle.write(text)
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="usrx")
    args = parser.parse_args()

    areas = read_areas(default_liberty(), default_lefs())
    sizes = read_lef_sizes(default_lefs())
    modules, _ = read_netlist(args.netlist)
    cells = []
    flatten(modules, args.top, "", cells)

    macros = classify_macros(cells, sizes)
    if len(macros) != 10:
        sys.exit(f"error: expected ten SRAM macros, found {len(macros)}")
    logic_area, scan_area, flops = standard_cell_area(cells, areas)
    std_area = logic_area + scan_area
    width, height, placed, center, blocked = derive_core(std_area, macros)
    utilization = std_area / (width * height - blocked)

    bands = pin_bands(placed, width, height, center)
    pins = place_pins(top_ports(args.netlist, args.top), bands, width, height)

    die = (0.0, 0.0, round(width + 2 * MARGIN_X, 3), round(height + 2 * MARGIN_Y, 3))
    core = (MARGIN_X, MARGIN_Y, round(MARGIN_X + width, 3), round(MARGIN_Y + height, 3))
    channels = {
        "west": min(m["x"] for m in placed if m["role"] == "delay"),
        "counter": min(m["x"] for m in placed if m["role"] == "counter")
        - max(m["x"] + m["width"] for m in placed if m["role"] == "delay" and m["port"] == 0),
    }

    os.makedirs(args.out, exist_ok=True)
    make = (f"export DIE_AREA = {' '.join(f'{v:g}' for v in die)}\n"
            f"export CORE_AREA = {' '.join(f'{v:g}' for v in core)}\n")

    macro_lines = []
    halo_lines = ["set block [ord::get_db_block]", "set dbu [$block getDbUnitsPerMicron]"]
    for macro in sorted(placed, key=lambda m: m["name"]):
        x = MARGIN_X + macro["x"]
        y = MARGIN_Y + macro["y"]
        west, south, east, north = macro["halo"]
        # halos stop at the core edge, and the double strip's halos meet at the center line
        x1 = max(MARGIN_X, x - west)
        y1 = max(MARGIN_Y, y - south)
        x2 = min(MARGIN_X + width, x + macro["width"] + east)
        y2 = min(MARGIN_Y + height, y + macro["height"] + north)
        if macro["role"] != "context":
            if macro["port"] == 0:
                y2 = max(y2, MARGIN_Y + center)
            else:
                y1 = min(y1, MARGIN_Y + center)
        label = f"# {macro['role']} bank {macro['bank']} of port {macro['port']}"
        macro_lines += [label, f"place_macro -macro_name {{{macro['name']}}} -location {{{x:.3f} {y:.3f}}} "
                        f"-orientation {macro['orient']} -exact"]
        halo_lines += ["", label, "odb::dbBlockage_create $block "
                       + " ".join(f"[expr {{round({v:.3f} * $dbu)}}]" for v in (x1, y1, x2, y2))]
    macros_tcl = "\n".join(macro_lines) + "\n"
    halos_tcl = "\n".join(halo_lines) + "\n"

    pin_lines = []
    for pin in pins:
        size = PIN_SIZE[pin["layer"]]
        pin_lines.append(f"place_pin -pin_name {{{pin['name']}}} -layer {pin['layer']} "
                         f"-location {{{pin['x']} {pin['y']}}} -pin_size {{{size[0]} {size[1]}}} -force_to_die_boundary")
    pins_tcl = "\n".join(pin_lines) + "\n"

    report = {
        "die": die,
        "core": core,
        "standard_cell_area": round(logic_area, 1),
        "scan_allowance": round(scan_area, 1),
        "flops": flops,
        "macro_and_halo_area": round(blocked, 1),
        "utilization": round(utilization, 4),
        "aspect": round(width / height, 3),
        "channels": {key: round(value, 2) for key, value in channels.items()},
        "macros": [{key: macro[key] for key in ("name", "master", "role", "port", "bank", "orient", "halo")}
                   | {"x": round(MARGIN_X + macro["x"], 3), "y": round(MARGIN_Y + macro["y"], 3)} for macro in placed],
        "pins": pins,
    }

    changed = False
    changed |= write_if_changed(os.path.join(args.out, "usrx.mk"), make)
    changed |= write_if_changed(os.path.join(args.out, "macros.tcl"), macros_tcl)
    changed |= write_if_changed(os.path.join(args.out, "halos.tcl"), halos_tcl)
    changed |= write_if_changed(os.path.join(args.out, "pins.tcl"), pins_tcl)
    changed |= write_if_changed(os.path.join(args.out, "floorplan.json"), json.dumps(report, indent=1) + "\n")

    print(f"floorplan: die {die[2]:.2f} x {die[3]:.2f} um, core {width:.2f} x {height:.2f} um")
    print(f"floorplan: standard cells {logic_area:.0f} um2 + scan {scan_area:.0f} um2 ({flops} flops), "
          f"macros and halos {blocked:.0f} um2, utilization {100 * utilization:.1f}%")
    print(f"floorplan: west channel {channels['west']:.1f} um, counter channel {channels['counter']:.1f} um"
          + ("" if changed else ", unchanged"))


if __name__ == "__main__":
    main()
