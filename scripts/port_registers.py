#!/usr/bin/env python3
import argparse
import json
import os
import statistics
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULTS = os.path.join(ROOT, "build/flow/results/ihp-sg13g2/usrx/base")
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
MAX_UTILIZATION = 0.530
SRAMS = ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]

# corner: standard cells, SRAM macros (the macros have no -40 C view)
CORNERS = {
    "slow": ("sg13g2_stdcell_slow_1p08V_125C.lib", "slow_1p08V_125C.lib"),
    "fast": ("sg13g2_stdcell_fast_1p32V_m40C.lib", "fast_1p32V_m55C.lib"),
}

INTERFACES = [
    ("PHY", ("phy0_", "phy1_")),
    ("bandwidth map", ("bwmap_",)),
    ("GEM", ("gem0_", "gem1_")),
    ("DBA", ("dba0_", "dba1_")),
    ("APB", ("apb_",)),
]

DUMP_TCL = r"""
set output [open $::env(PORTS_DUMP) w]
set corners [split $::env(PORTS_CORNERS)]
define_corners {*}$corners
foreach corner $corners {
  foreach lib [split $::env(PORTS_LIBS_$corner)] { read_liberty -corner $corner $lib }
}
read_db $::env(PORTS_ODB)

# One SPEF serves both corners, since the flow's extraction rules for IHP have a single corner.
set divider [lindex [exec grep -m1 DIVIDER $::env(PORTS_SPEF)] 1]
sta::set_path_divider $divider
foreach corner $corners { read_spef -corner $corner $::env(PORTS_SPEF) }
sta::set_path_divider /

set ::clock_tree_built 1
read_sdc $::env(PORTS_SDC)
if {[info commands ::clock_arrival::measure] eq ""} { error "the SDC does not source the sign-off clock arrival helper" }

# registers one stage from each port
set data_pins {}
foreach pin [all_registers -data_pins -edge_triggered] { dict set data_pins [get_full_name $pin] 1 }
set clock_pins {}
set clock_pin_of {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  dict set clock_pins [get_full_name $pin] 1
  dict set clock_pin_of [get_full_name [$pin instance]] [get_full_name $pin]
}
set at_ports {}
foreach port [get_ports -quiet $::env(PORTS_PATTERNS)] {
  set name [get_full_name $port]
  set found {}
  if {[get_property $port direction] eq "input"} {
    foreach pin [get_fanout -from $port -endpoints_only -flat -trace_arcs enabled] {
      if {[dict exists $data_pins [get_full_name $pin]]} {
        lappend found [dict get $clock_pin_of [get_full_name [$pin instance]]]
      }
    }
  } else {
    foreach pin [get_fanin -to $port -startpoints_only -flat -trace_arcs enabled] {
      if {[dict exists $clock_pins [get_full_name $pin]]} { lappend found [get_full_name $pin] }
    }
  }
  set found [lsort -unique $found]
  foreach pin $found { dict set at_ports $pin 1 }
  puts $output "port $name [get_property $port direction] [join $found]"
}

# clock arrivals, midway between early and late as sign-off takes them
foreach clock [all_clocks] {
  lassign [::clock_arrival::measure [get_name $clock]] name pins means
  puts $output "clock $name [expr {[get_property $clock period]}] [dict size $pins]"
  dict for {corner seconds} $means { puts $output "mean $name $corner $seconds" }
  dict for {pin times} $pins {
    set label [get_full_name $pin]
    if {![dict exists $at_ports $label]} continue
    dict for {corner seconds} $times { puts $output "arrival $name $label $corner $seconds" }
  }
}

# areas for utilization
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc box {b} {
  global dbu
  return "[expr {[$b xMin] / $dbu}] [expr {[$b yMin] / $dbu}] [expr {[$b xMax] / $dbu}] [expr {[$b yMax] / $dbu}]"
}
puts $output "core [box [$block getCoreArea]]"
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} { puts $output "blocked [box [$blockage getBBox]]" }
}
set cell_count 0
set areas {cells 0.0 buffers 0.0 ties 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $output "blocked [box [$inst getBBox]]"
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP} || [string match sg13g2_decap* [$master getName]]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  dict set areas cells [expr {[dict get $areas cells] + $area}]
  if {[regexp {^sg13g2_(buf|dlygate|dlyb)} [$master getName]]} {
    dict set areas buffers [expr {[dict get $areas buffers] + $area}]
  } elseif {[string match sg13g2_tie* [$master getName]]} {
    dict set areas ties [expr {[dict get $areas ties] + $area}]
  }
  incr cell_count
}
puts $output "cells $cell_count [dict get $areas cells] [dict get $areas buffers] [dict get $areas ties]"
puts $output "end"
close $output
"""


def union_area(boxes, bound):
    clipped = [(max(b[0], bound[0]), max(b[1], bound[1]), min(b[2], bound[2]), min(b[3], bound[3])) for b in boxes]
    clipped = [b for b in clipped if b[2] > b[0] and b[3] > b[1]]
    edges = sorted({x for b in clipped for x in (b[0], b[2])})
    total = 0.0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((b[1], b[3]) for b in clipped if b[0] <= left and b[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        total += covered * (right - left)
    return total


def run_openroad(args, libraries, dump):
    patterns = " ".join(prefix + "*" for _, prefixes in INTERFACES for prefix in prefixes)
    env = dict(os.environ, PORTS_DUMP=dump, PORTS_ODB=args.odb, PORTS_SPEF=args.spef, PORTS_SDC=args.sdc,
               PORTS_CORNERS=" ".join(CORNERS), PORTS_PATTERNS=patterns)
    for corner, files in libraries.items():
        env[f"PORTS_LIBS_{corner}"] = " ".join(files)
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(DUMP_TCL)
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", script.name],
                                env=env, cwd=ROOT, capture_output=True, text=True)
    finally:
        os.unlink(script.name)
    if result.returncode != 0 or not os.path.isfile(dump):
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "Error" in line or "ERROR" in line]
        return None, errors[-3:] or [f"openroad exited with {result.returncode}"]
    with open(dump) as stream:
        lines = stream.read().splitlines()
    if not lines or lines[-1] != "end":
        return None, ["the timing session stopped early"]
    return lines, []


def parse_dump(lines):
    design = {"ports": {}, "clocks": {}, "means": {}, "arrivals": {}, "blocked": [], "core": None, "cells": None}
    for line in lines:
        words = line.split()
        if not words:
            continue
        kind = words[0]
        if kind == "port":
            design["ports"][words[1]] = (words[2], words[3:])
        elif kind == "clock":
            design["clocks"][words[1]] = (float(words[2]), int(words[3]))
        elif kind == "mean":
            design["means"][(words[1], words[2])] = float(words[3]) * 1e9
        elif kind == "arrival":
            design["arrivals"].setdefault((words[1], words[3]), {})[words[2]] = float(words[4]) * 1e9
        elif kind == "core":
            design["core"] = tuple(map(float, words[1:5]))
        elif kind == "blocked":
            design["blocked"].append(tuple(map(float, words[1:5])))
        elif kind == "cells":
            design["cells"] = (int(words[1]), *map(float, words[2:5]))
        elif kind != "end":
            raise ValueError(f"cannot read the dump line: {line}")
    if design["core"] is None or design["cells"] is None:
        raise ValueError("the dump holds no core or cell area")
    return design


class Report:
    def __init__(self):
        self.failed = 0

    def line(self, name, ok, detail=""):
        self.failed += not ok
        print(f"{'pass' if ok else 'FAIL'}  {name}{': ' + detail if detail else ''}")


def check_interfaces(design, window, report):
    for interface, prefixes in INTERFACES:
        ports = {name: entry for name, entry in design["ports"].items() if name.startswith(prefixes)}
        registers = sorted({pin for _, pins in ports.values() for pin in pins})
        bare = sorted(name for name, (_, pins) in ports.items() if not pins)
        report.line(f"{interface}: ports found", bool(ports) and bool(registers),
                    f"{len(ports)} ports, {len(registers)} port registers"
                    + (f"; no register behind {', '.join(bare)}" if bare else ""))
        for corner in CORNERS:
            for clock in sorted(design["clocks"]):
                times = design["arrivals"].get((clock, corner), {})
                latencies = {pin: times[pin] for pin in registers if pin in times}
                if not latencies:
                    continue
                mean = design["means"][(clock, corner)]
                values = list(latencies.values())
                worst = max(latencies, key=lambda pin: abs(latencies[pin] - mean))
                spread = abs(latencies[worst] - mean)
                over = sum(abs(value - mean) > window for value in values)
                report.line(f"{interface} {corner} {clock}: port registers within {1000 * window:.0f} ps of the clock's mean arrival",
                            spread <= window,
                            f"{len(values)} registers, {over} over, arrival mean {statistics.mean(values):.3f} ns, "
                            f"min {min(values):.3f}, max {max(values):.3f}, skew {1000 * (max(values) - min(values)):.0f} ps; "
                            f"clock mean {mean:.3f} ns, spread {1000 * spread:.0f} ps at {worst}")
            unclocked = [pin for pin in registers
                         if not any(pin in design["arrivals"].get((clock, corner), {}) for clock in design["clocks"])]
            if unclocked:
                report.line(f"{interface} {corner}: every port register has a clock arrival", False,
                            f"{len(unclocked)} without, first {unclocked[0]}")


def check_utilization(design, floorplan, report):
    # the specification bounds the starting figure, which the floorplan derives
    # before any buffer or tie is added, and the routed figure is information only
    try:
        with open(floorplan) as stream:
            starting = json.load(stream)["utilization"]
    except (OSError, ValueError, KeyError) as error:
        report.line("starting utilization readable", False, f"{floorplan}: {error}")
        return
    core = design["core"]
    count, cells, buffers, ties = design["cells"]
    blocked = union_area(design["blocked"], core)
    free = (core[2] - core[0]) * (core[3] - core[1]) - blocked
    utilization = cells / free
    report.line(f"starting standard-cell utilization at most {100 * MAX_UTILIZATION:.1f}%",
                starting <= MAX_UTILIZATION,
                f"{100 * starting:.1f}% at the floorplan; routed {100 * utilization:.1f}% ({count} cells, "
                f"{cells:.0f} um2 over {free:.0f} um2 of core less {blocked:.0f} um2 of macros and halos), "
                f"of which buffers and delay cells {100 * buffers / free:.1f} points and tie cells {100 * ties / free:.1f}")


def main():
    parser = argparse.ArgumentParser(description="Clock arrival at the port registers, and utilization, of the routed usrx")
    parser.add_argument("--odb", default=os.path.join(RESULTS, "6_final.odb"))
    parser.add_argument("--spef", default=os.path.join(RESULTS, "6_final.spef"))
    parser.add_argument("--sdc", default=os.path.join(ROOT, "flow/constraints/usrx_func.sdc"))
    parser.add_argument("--stdcell-lib", default=os.path.join(PDK_ROOT, "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib"))
    parser.add_argument("--sram-lib", default=os.path.join(PDK_ROOT, "ihp-sg13g2/libs.ref/sg13g2_sram/lib"))
    parser.add_argument("--window", type=float, default=0.300, help="ns from the clock's mean arrival")
    parser.add_argument("--floorplan", default=os.path.join(ROOT, "build/flow/floorplan/base/floorplan.json"))
    parser.add_argument("--dump", help="keep the timing session's dump here")
    args = parser.parse_args()

    libraries = {corner: [os.path.join(args.stdcell_lib, cells)] + [os.path.join(args.sram_lib, f"{sram}_{macros}") for sram in SRAMS]
                 for corner, (cells, macros) in CORNERS.items()}
    report = Report()
    missing = [path for path in [args.odb, args.spef, args.sdc] + sum(libraries.values(), []) if not os.path.isfile(path)]
    report.line("inputs present", not missing, " ".join(missing))
    if missing:
        return 1

    with tempfile.TemporaryDirectory() as folder:
        dump = args.dump or os.path.join(folder, "ports.txt")
        lines, errors = run_openroad(args, libraries, dump)
    report.line("timing session", lines is not None, "; ".join(errors))
    if lines is None:
        return 1
    try:
        design = parse_dump(lines)
    except ValueError as error:
        report.line("timing session readable", False, str(error))
        return 1

    check_interfaces(design, args.window, report)
    check_utilization(design, args.floorplan, report)
    print(f"{'FAIL' if report.failed else 'pass'}  port registers and utilization: {report.failed} checks failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
