#!/usr/bin/env python3
"""Die, macro placement, pin placement and supply taps of usrx.

A generated file is rewritten only when its content changes, so that the flow
reruns the floorplan only when the floorplan moved.
"""

import argparse
import json
import math
import os
import re
import sys
import tomllib

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(REPO, "scripts"))
from cell_report import default_lefs, default_liberty, read_areas, read_netlist  # noqa: E402

SITE_X = 0.48
ROW_Y = 3.78
TRACK_Y = 0.42

# The outline was fixed at RTL freeze from a starting utilization of 53%, and the
# supply taps and the die area goal of the locked limits were set on it. It no
# longer follows the netlist.
DIE_WIDTH = 2514.72
DIE_HEIGHT = 1583.82
MARGIN_X = 10.08
MARGIN_Y = 11.34

# The tree, repair and tie cells took the frozen netlist from 52.9% to 64.1%
# routed, so a netlist above 58% would route at about 70% or more.
MAX_UTILIZATION = 0.58
TAP_LENGTH = 20.0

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

# pin order at RTL freeze, by stretch of edge: bus name and width
PIN_ORDER = {
    ("west", "center"): "clk rst_n",
    ("north", "shared"): "pclk presetn bwmap_valid bwmap_ready bwmap_port bwmap_onu_id:8 bwmap_alloc_id:12 "
                         "bwmap_start:16 bwmap_length:16 bwmap_flags:5 apb_psel apb_penable apb_pwrite "
                         "apb_paddr:12 apb_pwdata:32 apb_prdata:32 apb_pready apb_pslverr",
    ("west", "port0"): "phy0_data:16 phy0_valid phy0_window",
    ("west", "port1"): "phy1_data:16 phy1_valid phy1_window",
    ("east", "port0"): "gem0_valid:2 gem0_data:16 gem0_port_id:12 gem0_sof gem0_eof gem0_error "
                       "dba0_valid dba0_ready dba0_type dba0_data:96",
    ("east", "port1"): "gem1_valid:2 gem1_data:16 gem1_port_id:12 gem1_sof gem1_eof gem1_error "
                       "dba1_valid dba1_ready dba1_type dba1_data:96",
    ("south", "test"): "scan_en test_mode scan_in:16 scan_out:16",
}

# Ports added since the freeze go next to a pin of their interface. Only the
# frozen pins on that side of it move, by the room the new ones take.
ADDED_PINS = [
    ("phy0_window", "after", ["phy0_frame", "phy0_frame_number"]),
    ("phy1_window", "after", ["phy1_frame", "phy1_frame_number"]),
    ("bwmap_valid", "before", ["bwmap_frame"]),
]

PIN_LAYER = {"west": "Metal3", "east": "Metal3", "north": "Metal2", "south": "Metal2"}
PIN_PITCH = {"Metal3": 2 * TRACK_Y, "Metal2": 2 * SITE_X}
PIN_SIZE = {"Metal3": (0.8, 0.2), "Metal2": (0.2, 0.8)}


# Each tap is a TopMetal2 block pin on its net's edge strap, centered on the
# source point that sign-off feeds, so the point must lie on the strap's center line.
TAPS_TCL = """\
proc usrx_tap {name x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  $bterm setSigType [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
  $bterm setIoType INOUT
  $bterm setSpecial

  set center_x [expr {round($x * $dbu)}]
  set center_y [expr {round($y * $dbu)}]
  set half [expr {round(%(half)s * $dbu)}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} {
        continue
      }
      if {[$box xMin] > $center_x - $half || [$box xMax] < $center_x + $half
          || [$box yMin] >= $center_y || [$box yMax] <= $center_y} {
        continue
      }
      if {abs([$box yMin] + [$box yMax] - 2 * $center_y) > 10} {
        utl::error FLW 902 "$name tap at $x $y is off the center line of its strap"
      }
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin [$box getTechLayer] [expr {$center_x - $half}] [$box yMin] \\
        [expr {$center_x + $half}] [$box yMax]
      $pin setPlacementStatus FIRM
      return
    }
  }
  utl::error FLW 903 "no TopMetal2 strap of $name under the tap at $x $y"
}
"""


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


def fixed_core(macros):
    width = round(DIE_WIDTH - 2 * MARGIN_X, 3)
    height = round(DIE_HEIGHT - 2 * MARGIN_Y, 3)
    min_width, min_height = minimum_core(macros)
    if width < min_width or height < min_height:
        sys.exit(f"error: the macros need a core of {min_width:.0f} x {min_height:.0f} um, "
                 f"and the outline leaves {width:.2f} x {height:.2f} um")
    placed, center = place_macros(macros, width, height)
    return width, height, placed, center, blocked_area(placed, width, height)


def read_limits(path, die_area):
    """The die area goal and the supply taps of the locked limits."""
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"error: cannot read {path}: {error}")

    goals = [goal.get("max") for goal in limits.get("goal", []) if goal.get("figure") == "die_area_um2"]
    if len(goals) != 1 or goals[0] is None:
        sys.exit(f"error: {path} has no single die_area_um2 goal with a max")
    if die_area > goals[0]:
        sys.exit(f"error: the die of {die_area:,.0f} um2 is over the goal of {goals[0]:,.0f} um2 in {path}")

    sources = limits.get("power", {}).get("sources", {})
    taps = []
    for net in ("VDD", "VSS"):
        if not sources.get(net):
            sys.exit(f"error: {path} gives no [power] sources for {net}")
        for point in sources[net]:
            layer, x, y = point
            # taps sit on the TopMetal2 edge straps, which lie within 60 um of the north and south edges
            if layer != "TopMetal2" or not TAP_LENGTH / 2 <= x <= DIE_WIDTH - TAP_LENGTH / 2 \
                    or 60.0 < y < DIE_HEIGHT - 60.0:
                sys.exit(f"error: {net} source {point} in {path} is not on a TopMetal2 edge strap of the die")
            taps.append((net, x, y))
    unknown = sorted(set(sources) - {"VDD", "VSS"})
    if unknown:
        sys.exit(f"error: {path} gives sources for {', '.join(unknown)}, which the grid does not have")
    return goals[0], taps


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


def bus_bits(name, width):
    return [f"{name}[{bit}]" for bit in range(width)] if width > 1 else [name]


def place_pins(ports, bands, width, height):
    present = {}
    for name, _ in ports:
        present.setdefault(name.split("[")[0], []).append(name)

    frozen = {}
    for key, buses in PIN_ORDER.items():
        for bus in buses.split():
            name, _, bits = bus.partition(":")
            frozen[name] = (key, int(bits or 1))
    added = {name for _, _, names in ADDED_PINS for name in names}
    unknown = sorted(set(present) - set(frozen) - added)
    if unknown:
        sys.exit(f"error: ports {' '.join(unknown)} have no place in the pin order")
    changed = [name for name, (_, bits) in frozen.items()
               if present.get(name) != bus_bits(name, bits)]
    if changed:
        sys.exit(f"error: ports {' '.join(changed)} differ from the pin order in name or width")

    pins = []
    for (edge, band), buses in PIN_ORDER.items():
        order = []
        for bus in buses.split():
            name = bus.partition(":")[0]
            order += bus_bits(name, frozen[name][1])
        count = len(order)
        shift = 0
        for anchor, side, names in ADDED_PINS:
            if anchor not in frozen or frozen[anchor][0] != (edge, band):
                continue
            new = [bit for name in names for bit in present.get(name, [])]
            at = [index for index, bit in enumerate(order) if bit.split("[")[0] == anchor]
            position = at[-1] + 1 if side == "after" else at[0]
            order[position:position] = new
            if side == "before":
                shift += len(new)

        layer = PIN_LAYER[edge]
        pitch = PIN_PITCH[layer]
        low, high = bands[(edge, band)]
        # the frozen pins stay centered as at the freeze
        start = (low + high - pitch * (count - 1)) / 2 - shift * pitch
        if start < low or start + pitch * (len(order) - 1) > high:
            sys.exit(f"error: {len(order)} pins do not fit the {edge} {band} stretch ({high - low:.0f} um)")
        # pins run west to east and south to north in this order
        for index, name in enumerate(order):
            along = start + index * pitch
            if edge in ("west", "east"):
                y = snap(MARGIN_Y + along, TRACK_Y)
                x = 0.0 if edge == "west" else width + 2 * MARGIN_X
            else:
                x = snap(MARGIN_X + along, SITE_X)
                y = 0.0 if edge == "south" else height + 2 * MARGIN_Y
            pins.append({"name": name, "edge": edge, "layer": layer, "x": round(x, 3), "y": round(y, 3)})

    unplaced = sorted(set(name for name, _ in ports) - set(pin["name"] for pin in pins))
    if unplaced:
        sys.exit(f"error: ports {' '.join(unplaced)} are not placed")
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
    parser.add_argument("--limits", default=os.path.join(REPO, "signoff", "usrx.limits.toml"))
    args = parser.parse_args()
    goal, taps = read_limits(args.limits, DIE_WIDTH * DIE_HEIGHT)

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
    width, height, placed, center, blocked = fixed_core(macros)
    utilization = std_area / (width * height - blocked)
    if utilization > MAX_UTILIZATION:
        sys.exit(f"error: the netlist needs a utilization of {100 * utilization:.1f}% in the frozen outline, "
                 f"over the limit of {100 * MAX_UTILIZATION:.0f}%")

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
    generated = "# generated by flow/floorplan.py\n"
    make = (generated + f"export DIE_AREA = {' '.join(f'{v:g}' for v in die)}\n"
            f"export CORE_AREA = {' '.join(f'{v:g}' for v in core)}\n")

    macro_lines = [generated.rstrip()]
    halo_lines = [generated.rstrip(), "set block [ord::get_db_block]", "set dbu [$block getDbUnitsPerMicron]"]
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

    pin_lines = [generated.rstrip()]
    for pin in pins:
        size = PIN_SIZE[pin["layer"]]
        pin_lines.append(f"place_pin -pin_name {{{pin['name']}}} -layer {pin['layer']} "
                         f"-location {{{pin['x']} {pin['y']}}} -pin_size {{{size[0]} {size[1]}}} -force_to_die_boundary")
    pins_tcl = "\n".join(pin_lines) + "\n"

    limits_name = os.path.relpath(os.path.abspath(args.limits), REPO)
    taps_tcl = (f"# generated by flow/floorplan.py from the [power] sources of {limits_name}\n"
                + TAPS_TCL % {"half": f"{TAP_LENGTH / 2:g}"} + "\n"
                + "".join(f"usrx_tap {net} {x:.3f} {y:.3f}\n" for net, x, y in taps))

    report = {
        "die": die,
        "core": core,
        "standard_cell_area": round(logic_area, 1),
        "scan_allowance": round(scan_area, 1),
        "flops": flops,
        "macro_and_halo_area": round(blocked, 1),
        "utilization": round(utilization, 4),
        "die_area": round(DIE_WIDTH * DIE_HEIGHT, 1),
        "die_area_goal": goal,
        "aspect": round(width / height, 3),
        "channels": {key: round(value, 2) for key, value in channels.items()},
        "macros": [{key: macro[key] for key in ("name", "master", "role", "port", "bank", "orient", "halo")}
                   | {"x": round(MARGIN_X + macro["x"], 3), "y": round(MARGIN_Y + macro["y"], 3)} for macro in placed],
        "pins": pins,
        "taps": [{"net": net, "x": x, "y": y} for net, x, y in taps],
    }

    changed = False
    changed |= write_if_changed(os.path.join(args.out, "usrx.mk"), make)
    changed |= write_if_changed(os.path.join(args.out, "macros.tcl"), macros_tcl)
    changed |= write_if_changed(os.path.join(args.out, "halos.tcl"), halos_tcl)
    changed |= write_if_changed(os.path.join(args.out, "pins.tcl"), pins_tcl)
    changed |= write_if_changed(os.path.join(args.out, "taps.tcl"), taps_tcl)
    changed |= write_if_changed(os.path.join(args.out, "floorplan.json"), json.dumps(report, indent=1) + "\n")

    print(f"floorplan: die {die[2]:.2f} x {die[3]:.2f} um ({die[2] * die[3]:,.0f} um2, goal {goal:,.0f}), "
          f"core {width:.2f} x {height:.2f} um")
    print(f"floorplan: standard cells {logic_area:.0f} um2 + scan {scan_area:.0f} um2 ({flops} flops), "
          f"macros and halos {blocked:.0f} um2, utilization {100 * utilization:.1f}%")
    print(f"floorplan: west channel {channels['west']:.1f} um, counter channel {channels['counter']:.1f} um"
          + ("" if changed else ", unchanged"))


if __name__ == "__main__":
    main()
