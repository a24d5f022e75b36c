#!/usr/bin/env python3
"""Checks the floorplan of usrx on a placed database and the flow settings.

Prints one line per check and exits non-zero on any failure, on a missing
input or on a settings line that cannot be read.
"""

import argparse
import collections
import json
import os
import re
import subprocess
import sys
import tempfile
import tomllib
from pathlib import Path

from port_registers import MAX_UTILIZATION
from scan_shift_check import CHAIN_COUNT, MAX_LENGTH, PCLK_CHAIN, chain_problems, read_chains

SITE_X = 0.48
ROW_Y = 3.78
HALO_PIN = 20.0
HALO_OTHER = 10.0
TOLERANCE = 0.005

ROLES = {
    "RM_IHPSG13_1P_256x32_c2_bm_bist": "delay",
    "RM_IHPSG13_1P_512x64_c2_bm_bist": "context",
    "RM_IHPSG13_1P_256x64_c2_bm_bist": "counter",
}

# interface: port pattern, die edge, half of the edge (None for either)
PIN_SIDES = [
    ("PHY port 0", r"phy0_.*", "west", "south"),
    ("PHY port 1", r"phy1_.*", "west", "north"),
    ("clock and reset", r"clk|rst_n", "west", None),
    ("GEM and DBA port 0", r"(gem0|dba0)_.*", "east", "south"),
    ("GEM and DBA port 1", r"(gem1|dba1)_.*", "east", "north"),
    ("bandwidth map and APB", r"bwmap_.*|apb_.*|pclk|presetn", "north", "west"),
    ("scan", r"scan_.*|test_mode", "south", "west"),
]
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]

DUMP_TCL = r"""
set output [open $::env(CHECK_DUMP) w]
if {[info exists ::env(CHECK_ODB)]} {
  read_db $::env(CHECK_ODB)
} else {
  foreach lef $::env(CHECK_LEFS) { read_lef $lef }
  read_def $::env(CHECK_DEF)
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} { global dbu; return [format %.3f [expr {$value / $dbu}]] }
proc box {b} { return "[um [$b xMin]] [um [$b yMin]] [um [$b xMax]] [um [$b yMax]]" }
puts $output "die [box [$block getDieArea]]"
puts $output "core [box [$block getCoreArea]]"
# the port behind a net, through the buffers that repair inserts
proc root {net} {
  global roots
  set start $net
  while {![info exists roots($net)]} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set roots($net) [[lindex $bterms 0] getName]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      set roots($net) -
      break
    }
    set input [[$driver getInst] findITerm A]
    if {[$input getNet] eq "NULL"} {
      set roots($net) -
      break
    }
    set net [$input getNet]
  }
  set roots($start) $roots($net)
  return $roots($net)
}
# the clock port behind a net, through buffers, inverters and clock gates
proc clock_root {net} {
  global clock_roots
  set start $net
  while {![info exists clock_roots($net)]} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set clock_roots($net) [[lindex $bterms 0] getName]
      break
    }
    set driver [$net getFirstOutput]
    set input NULL
    if {$driver ne "NULL"} {
      set master [[$driver getInst] getMaster]
      if {[string match sg13g2_*gcp_* [$master getName]]} {
        set input [[$driver getInst] findITerm CLK]
      } elseif {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_inv_* [$master getName]]} {
        set input [[$driver getInst] findITerm A]
      }
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      set clock_roots($net) -
      break
    }
    set net [$input getNet]
  }
  set clock_roots($start) $clock_roots($net)
  return $clock_roots($net)
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set enable [$inst findITerm SCE]
  set enable_net [expr {$enable eq "NULL" || [$enable getNet] eq "NULL" ? "-" : [root [$enable getNet]]}]
  set clock [$inst findITerm CLK]
  set clock_net [expr {$clock eq "NULL" || [$clock getNet] eq "NULL" ? "-" : [clock_root [$clock getNet]]}]
  puts $output "inst [$inst getName] [$master getName] [$master getType] [$inst getOrient] [$inst getPlacementStatus] [box [$inst getBBox]] $enable_net $clock_net"
}
foreach blockage [$block getBlockages] {
  puts $output "blockage [box [$blockage getBBox]] [$blockage isSoft]"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach b [$bpin getBoxes] {
      puts $output "pin [$bterm getName] [$bterm getSigType] [[$b getTechLayer] getName] [box $b]"
    }
  }
}
close $output
"""


class Report:
    def __init__(self, listed=()):
        self.failed = 0
        self.listed = listed

    def line(self, name, ok, detail=""):
        # a miss listed in the pending file is printed as such and not counted
        listed = not ok and any(name.startswith(item) for item in self.listed)
        self.failed += not ok and not listed
        status = "pass" if ok else ("MISS (listed in the pending file)" if listed else "FAIL")
        print(f"{status}  {name}{': ' + detail if detail else ''}")


# pending rows that name the start of an item that misses
PENDING_ITEMS = {"project:starting-utilization": "starting utilization at most"}


def read_pending(path):
    if path is None:
        return ()
    keys = {line.split()[0] for line in open(path) if line.strip()}
    return tuple(item for key, item in PENDING_ITEMS.items() if key in keys)


def read_settings(path, report):
    """Variables of an ORFS config.mk; any line not understood fails."""
    settings = {}
    with open(path) as handle:
        lines = handle.read().split("\n")
    pending = ""
    unreadable = []
    for number, raw in enumerate(lines, 1):
        line = pending + raw.strip()
        if line.endswith("\\"):
            pending = line[:-1] + " "
            continue
        pending = ""
        if not line or line.startswith("#"):
            continue
        match = re.fullmatch(r"(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(\?=|:=|\+=|=)\s*(.*)", line)
        if match:
            name, operator, value = match.groups()
            settings[name] = (settings.get(name, "") + " " + value).strip() if operator == "+=" else value.strip()
        elif not re.fullmatch(r"-?include\s+\S+|export\s+[A-Za-z_][A-Za-z0-9_]*", line):
            unreadable.append(f"line {number}: {raw.strip()}")
    report.line("settings readable", not unreadable, "; ".join(unreadable))
    return settings


def dump_database(args):
    with tempfile.TemporaryDirectory() as folder:
        script = os.path.join(folder, "dump.tcl")
        dump = os.path.join(folder, "dump.txt")
        with open(script, "w") as handle:
            handle.write(DUMP_TCL)
        env = dict(os.environ, CHECK_DUMP=dump)
        if args.odb:
            env["CHECK_ODB"] = args.odb
        else:
            platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
            sram = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
            lefs = [os.path.join(platform, "sg13g2_tech.lef"), os.path.join(platform, "sg13g2_stdcell.lef")]
            lefs += [os.path.join(sram, f"{master}.lef") for master in ROLES]
            env["CHECK_LEFS"] = " ".join(lefs)
            env["CHECK_DEF"] = args.def_file
        result = subprocess.run(["openroad", "-no_init", "-exit", script], env=env,
                                capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(dump):
            sys.stdout.write(result.stdout[-2000:] + result.stderr[-2000:])
            return None
        with open(dump) as handle:
            return handle.read().splitlines()


def parse_dump(lines):
    design = {"insts": [], "blockages": [], "pins": []}
    for line in lines:
        fields = line.split()
        kind = fields[0]
        if kind in ("die", "core"):
            design[kind] = tuple(map(float, fields[1:5]))
        elif kind == "inst":
            name, master, mtype, orient, status = fields[1:6]
            box = tuple(map(float, fields[6:10]))
            design["insts"].append({"name": name, "master": master, "type": mtype, "orient": orient,
                                    "status": status, "box": box, "enable": fields[10], "clock": fields[11]})
        elif kind == "blockage":
            design["blockages"].append({"box": tuple(map(float, fields[1:5])), "soft": fields[5] == "1"})
        elif kind == "pin":
            design["pins"].append({"name": fields[1], "type": fields[2], "layer": fields[3],
                                   "box": tuple(map(float, fields[4:8]))})
        else:
            raise ValueError(f"unreadable database line: {line}")
    return design


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def intersect(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


def on_grid(value, origin, pitch):
    steps = (value - origin) / pitch
    return abs(steps - round(steps)) * pitch < TOLERANCE


def halo_box(macro, core):
    """Pins face south in R0 and north in MX; the pin edge has the wider halo."""
    west = east = HALO_OTHER
    south = HALO_PIN if macro["orient"] == "R0" else HALO_OTHER
    north = HALO_PIN if macro["orient"] == "MX" else HALO_OTHER
    x1, y1, x2, y2 = macro["box"]
    return intersect((x1 - west, y1 - south, x2 + east, y2 + north), core)


def check_macros(design, report):
    core = design["core"]
    center = (core[1] + core[3]) / 2
    macros = [inst for inst in design["insts"] if inst["type"] == "BLOCK"]
    report.line("macros found by master", len(macros) == 10 and all(m["master"] in ROLES for m in macros),
                f"{len(macros)} macros")

    wrong = []
    off_grid = []
    for macro in macros:
        role = ROLES.get(macro["master"], "unknown")
        port = re.search(r"(?:^|/)u_port(\d+)/", macro["name"])
        port = int(port.group(1)) if port else -1
        x1, y1, x2, y2 = macro["box"]
        if role == "context":
            want = "MX" if port == 0 else "R0"
            placed = abs(y1 - core[1]) < TOLERANCE if port == 0 else core[3] - y2 < ROW_Y
        else:
            want = "R0" if port == 0 else "MX"
            placed = y2 <= center + TOLERANCE if port == 0 else y1 >= center - TOLERANCE
        if macro["orient"] != want or not placed or macro["status"] not in ("FIRM", "LOCKED", "COVER"):
            wrong.append(f"{macro['name']} {macro['orient']} {macro['status']}")
        if not (on_grid(x1, design["die"][0], SITE_X) and on_grid(y1, core[1], ROW_Y)):
            off_grid.append(macro["name"])
        if x1 < core[0] - TOLERANCE or y1 < core[1] - TOLERANCE or x2 > core[2] + TOLERANCE or y2 > core[3] + TOLERANCE:
            wrong.append(f"{macro['name']} outside the core")
    report.line("macro orientation and place (pins face the logic)", not wrong, "; ".join(wrong[:4]))
    report.line("macros on the placement grid", not off_grid, " ".join(off_grid[:4]))

    for port in (0, 1):
        banks = sorted((m for m in macros if ROLES.get(m["master"]) == "context"
                        and re.search(rf"(?:^|/)u_port{port}/", m["name"])), key=lambda m: m["box"][0])
        if len(banks) == 2:
            gap = banks[1]["box"][0] - banks[0]["box"][2]
            justified = core[2] - banks[1]["box"][2] < SITE_X + TOLERANCE
            report.line(f"context banks of port {port} east-justified, 40 um apart",
                        justified and abs(gap - 40.0) < SITE_X, f"gap {gap:.2f} um")
        else:
            report.line(f"context banks of port {port} east-justified, 40 um apart", False, f"{len(banks)} banks")

    overlaps = []
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            if area(intersect(halo_box(first, core), second["box"])) > 0:
                overlaps.append(f"{first['name']} {second['name']}")
    report.line("macros clear of each other's halos", not overlaps, "; ".join(overlaps[:3]))
    return macros


def check_keepouts(design, macros, report, unlegalized):
    core = design["core"]
    hard = [b["box"] for b in design["blockages"] if not b["soft"]]
    uncovered = []
    for macro in macros:
        halo = halo_box(macro, core)
        covered = sum(area(intersect(halo, b)) for b in hard)
        if covered < area(halo) - 1.0:
            uncovered.append(macro["name"])
    report.line("macro halos held by placement blockages", not uncovered, " ".join(uncovered[:4]))

    inside = []
    halos = [(macro["name"], halo_box(macro, core)) for macro in macros]
    for inst in design["insts"]:
        if inst["type"] == "BLOCK" or inst["status"] == "NONE":
            continue
        for name, halo in halos:
            overlap = intersect(inst["box"], halo)
            hit = overlap[2] - overlap[0] > TOLERANCE and overlap[3] - overlap[1] > TOLERANCE
            if hit:
                inside.append(f"{inst['name']} in the halo of {name}")
                break
    detail = f"{len(inside)} cells, first {inside[0]}" if inside else ""
    if unlegalized:
        print(f"note  cells over a macro halo before legalization: {len(inside)}")
    else:
        report.line("no cell inside a macro halo", not inside, detail)


def check_utilization(design, macros, record, report):
    core = design["core"]
    halos = sum(area(halo_box(macro, core)) for macro in macros)
    free = area(core) - halos
    cells = [inst for inst in design["insts"]
             if inst["type"] != "BLOCK" and not inst["master"].startswith(("sg13g2_fill", "sg13g2_decap"))]
    placed = sum(area(inst["box"]) for inst in cells)
    ties = sum(area(inst["box"]) for inst in cells if inst["master"].startswith("sg13g2_tie"))
    buffers = sum(area(inst["box"]) for inst in cells if inst["master"].startswith("sg13g2_buf_"))

    # The starting figure takes the generator's cell area, from the netlist with
    # scan flops, over the free core of the database. The placed area is no
    # measure of it, because every tied pin has a tie cell of its own until
    # detailed placement.
    try:
        with open(record) as handle:
            floorplan = json.load(handle)
        standard = floorplan["standard_cell_area"] + floorplan["scan_allowance"]
        recorded = floorplan["utilization"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        report.line("floorplan record readable", False, f"{record}: {error}")
        return
    starting = standard / free if free > 0 else 1.0
    report.line(f"starting utilization at most {100 * MAX_UTILIZATION:.1f}% of the core less macros and halos",
                starting <= MAX_UTILIZATION and abs(starting - recorded) < 0.001,
                f"{100 * starting:.1f}%, {standard:,.0f} um2 of cells over {free:,.0f} um2"
                + ("" if abs(starting - recorded) < 0.001 else f", against {100 * recorded:.1f}% in the record"))
    print(f"note  placed cells {100 * placed / free:.1f}% of the core less macros and halos, "
          f"of which tie cells {100 * ties / free:.1f} points and buffers {100 * buffers / free:.1f}")


def check_pins(design, macros, report):
    die = design["die"]
    middle_y = (die[1] + die[3]) / 2
    signal = [p for p in design["pins"] if p["type"] not in ("POWER", "GROUND")]

    def edge_of(box):
        if abs(box[0] - die[0]) < TOLERANCE:
            return "west"
        if abs(box[2] - die[2]) < TOLERANCE:
            return "east"
        if abs(box[1] - die[1]) < TOLERANCE:
            return "south"
        if abs(box[3] - die[3]) < TOLERANCE:
            return "north"
        return "inside"

    def west_limit(edge):
        core = design["core"]
        touching = [m["box"][0] for m in macros
                    if (edge == "south" and abs(m["box"][1] - core[1]) < TOLERANCE)
                    or (edge == "north" and core[3] - m["box"][3] < ROW_Y)]
        return min(touching) if touching else (die[0] + die[2]) / 2

    unplaced = [p["name"] for p in signal if p["box"][2] - p["box"][0] <= 0]
    grouped = set()
    for label, pattern, edge, half in PIN_SIDES:
        members = [p for p in signal if re.fullmatch(pattern, p["name"].split("[")[0])]
        grouped.update(p["name"] for p in members)
        wrong = []
        for pin in members:
            box = pin["box"]
            side = edge_of(box)
            x = (box[0] + box[2]) / 2
            y = (box[1] + box[3]) / 2
            if side != edge:
                wrong.append(f"{pin['name']} on {side}")
            elif half == "south" and y > middle_y or half == "north" and y < middle_y:
                wrong.append(f"{pin['name']} in the wrong half")
            elif half == "west" and x > west_limit(edge):
                wrong.append(f"{pin['name']} east of the shared logic")
        report.line(f"pins of {label} on the {edge} edge", members and not wrong,
                    "; ".join(wrong[:3]) if members else "no pins")
    strays = sorted(set(p["name"] for p in signal) - grouped)
    report.line("every signal pin belongs to an interface", not strays and not unplaced, " ".join((strays + unplaced)[:5]))

    layers = sorted({p["layer"] for p in signal} - set(SIGNAL_LAYERS))
    return layers


def read_limits(path, report):
    """The die area goal and the [power] sources of the locked limits."""
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        report.line("limits readable", False, f"{path}: {error}")
        return None, []
    goals = [goal.get("max") for goal in limits.get("goal", []) if goal.get("figure") == "die_area_um2"]
    sources = limits.get("power", {}).get("sources", {})
    taps = [(net, point[0], float(point[1]), float(point[2])) for net, points in sorted(sources.items())
            for point in points]
    report.line("limits give a die area goal and supply taps", len(goals) == 1 and goals[0] is not None and taps,
                f"{len(goals)} die area goals, {len(taps)} taps")
    return (goals[0] if len(goals) == 1 else None), taps


def check_die(design, goal, report):
    die = design["die"]
    die_area = area(die)
    report.line("die area within the goal", goal is not None and die_area <= goal,
                f"{die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, {die_area:,.0f} um2"
                + (f" against {goal:,.0f}" if goal is not None else ", no goal"))


def check_taps(design, taps, report):
    """Every supply pin is a tap of the limits, at its center and on its layer, and every tap has a pin."""
    found = [(p["name"], p["layer"], (p["box"][0] + p["box"][2]) / 2, (p["box"][1] + p["box"][3]) / 2)
             for p in design["pins"] if p["type"] in ("POWER", "GROUND")]
    missing = [tap for tap in taps if not any(pin[:2] == tap[:2] and abs(pin[2] - tap[2]) < TOLERANCE
                                              and abs(pin[3] - tap[3]) < TOLERANCE for pin in found)]
    extra = [pin for pin in found if not any(pin[:2] == tap[:2] and abs(pin[2] - tap[2]) < TOLERANCE
                                             and abs(pin[3] - tap[3]) < TOLERANCE for tap in taps)]
    detail = "; ".join([f"no {net} pin at {x:.3f} {y:.3f} on {layer}" for net, layer, x, y in missing[:3]]
                       + [f"{net} pin at {x:.3f} {y:.3f} on {layer} is no tap" for net, layer, x, y in extra[:3]])
    report.line(f"supply pins are the {len(taps)} taps of the limits", taps and not missing and not extra,
                detail or f"{len(found)} pins")


def check_scan(design, report):
    flops = [i for i in design["insts"] if re.match(r"sg13g2_s?df", i["master"])]
    scan = [i for i in flops if i["master"].startswith("sg13g2_sdf")]
    enabled = [i for i in scan if i["enable"] == "scan_en"]
    report.line("every flip-flop is a scan flop", flops and len(scan) == len(flops),
                f"{len(scan)} of {len(flops)}")
    report.line("scan enables on scan_en", len(enabled) == len(scan), f"{len(enabled)} of {len(scan)}")


def check_chains(design, path, report):
    try:
        chains = read_chains(Path(path))
    except OSError as error:
        report.line("scan chain report readable", False, str(error))
        return
    problems = chain_problems(chains)
    report.line(f"chains 0 to {CHAIN_COUNT - 1}, chain {PCLK_CHAIN} on pclk and the others on clk", not problems,
                "; ".join(problems[:3]))

    lengths = {number: len(chain["flops"]) for number, chain in chains.items()}
    longest = max(lengths, key=lengths.get, default=None)
    report.line(f"chains at most {MAX_LENGTH} flip-flops", longest is not None and lengths[longest] <= MAX_LENGTH,
                f"chain {longest} holds {lengths[longest]}" if longest is not None else "no chains")
    clk = [length for number, length in lengths.items() if number != PCLK_CHAIN]
    report.line("clk chains within one flip-flop of each other", clk and max(clk) - min(clk) <= 1,
                f"{min(clk)} to {max(clk)} flip-flops" if clk else "no clk chains")

    # flops unknown to the database are left to the membership item below
    clock_of = {inst["name"]: inst["clock"] for inst in design["insts"]}
    mixed = []
    for number, chain in sorted(chains.items()):
        roots = collections.Counter(clock_of[flop] for flop in chain["flops"] if flop in clock_of)
        strays = {root: count for root, count in roots.items() if root != chain["clock"]}
        if strays:
            mixed.append(f"chain {number} on {chain['clock']} holds "
                         + ", ".join(f"{count} on {root}" for root, count in sorted(strays.items())))
    report.line("every chain on its own clock alone", not mixed, "; ".join(mixed[:3]))

    listed = collections.Counter(flop for chain in chains.values() for flop in chain["flops"])
    scan = {inst["name"] for inst in design["insts"] if inst["master"].startswith("sg13g2_sdf")}
    twice = [flop for flop, count in listed.items() if count > 1]
    unknown = [flop for flop in listed if flop not in scan]
    left_out = scan - set(listed)
    report.line("every scan flip-flop in exactly one chain", scan and not (twice or unknown or left_out),
                f"{len(scan)} scan flip-flops, {len(left_out)} in no chain, {len(twice)} in two, "
                f"{len(unknown)} listed but no scan flip-flop of the database"
                + (f", first {unknown[0]}" if unknown else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb")
    source.add_argument("--def", dest="def_file")
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--limits", required=True, help="the locked limits, with the die area goal and the taps")
    parser.add_argument("--pending", help="the project's pending file, whose rows list known misses")
    parser.add_argument("--chains", help="the flow's scan chain report, by default scan_chains.txt beside the database")
    parser.add_argument("--floorplan", help="the floorplan generator's record, by default that of the database's variant")
    parser.add_argument("--global-placement", action="store_true",
                        help="cells are not legalized yet: cells in halos are counted, not judged")
    args = parser.parse_args()

    report = Report(read_pending(args.pending))
    database = args.odb or args.def_file
    results = os.path.dirname(os.path.abspath(database))
    chains = args.chains or os.path.join(results, "scan_chains.txt")
    # results/<platform>/<design>/<variant> and floorplan/<variant> share the flow's work folder
    work = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(results))))
    record = args.floorplan or os.path.join(work, "floorplan", os.path.basename(results), "floorplan.json")
    missing = [path for path in (database, args.config, args.limits, chains, record) if not os.path.isfile(path)]
    report.line("inputs present", not missing, " ".join(missing))
    if missing:
        return 1

    settings = read_settings(args.config, report)
    goal, taps = read_limits(args.limits, report)
    top = settings.get("MAX_ROUTING_LAYER", "missing")
    report.line("MAX_ROUTING_LAYER is Metal5", top == "Metal5", top)

    lines = dump_database(args)
    if lines is None:
        report.line("database readable", False, args.odb or args.def_file)
        return 1
    try:
        design = parse_dump(lines)
    except ValueError as error:
        report.line("database readable", False, str(error))
        return 1

    check_die(design, goal, report)
    macros = check_macros(design, report)
    check_keepouts(design, macros, report, args.global_placement)
    check_utilization(design, macros, record, report)
    layers = check_pins(design, macros, report)
    report.line("signal pins on Metal1 to Metal5", not layers, " ".join(layers))
    check_taps(design, taps, report)
    check_scan(design, report)
    check_chains(design, chains, report)

    print(f"{'FAIL' if report.failed else 'pass'}  floorplan: {report.failed} checks failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
