#!/usr/bin/env python3
import argparse
import csv
import os
import re
import subprocess
import sys

from lef import LefError, read_lef

HERE = os.path.dirname(os.path.abspath(__file__))
TECH_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lef/sg13g2_tech.lef")
ARC_TYPES = {"setup": ("setup_rising", "setup_falling"), "hold": ("hold_rising", "hold_falling"),
             "output_max": ("rising_edge", "falling_edge"), "output_min": ("rising_edge", "falling_edge")}


def read_liberty_pins(path, cell):
    with open(path) as stream:
        text = stream.read()
    start = text.find(f'cell ("{cell}")')
    if start < 0:
        raise LefError(f"{path}: no cell {cell}")
    pins = {}
    matches = list(re.finditer(r'\bpin\("([^"]+)"\)\s*\{', text[start:]))
    for number, match in enumerate(matches):
        end = matches[number + 1].start() if number + 1 < len(matches) else len(text) - start
        body = text[start + match.end():start + end]
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        arcs = set()
        for timing in re.finditer(r'related_pin\s*:\s*"([^"]+)";\s*timing_type\s*:\s*(\w+)', body):
            arcs.add((timing.group(1), timing.group(2)))
        pins[match.group(1)] = {"direction": direction.group(1) if direction else None, "arcs": arcs}
    return pins


def read_timing(path):
    ports = {}
    values = {}
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            ports[row["port"]] = row["direction"]
            if row["clock"] != "-":
                values[(row["port"], row["clock"], row["check"], row["edge"])] = float(row["ns"])
    return ports, values


def harness_netlist(pins, path):
    buses = {}
    for name, pin in pins.items():
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = buses.setdefault(base, {"direction": pin["direction"], "bits": []})
        if bit is not None:
            entry["bits"].append(bit)
    lines = [f"// written by scripts/handoff/harness.py", "module usrx_harness ("]
    declarations = []
    for base in sorted(buses):
        bits = buses[base]["bits"]
        kind = {"INPUT": "input", "OUTPUT": "output"}.get(buses[base]["direction"], "inout")
        width = f"[{max(bits)}:{min(bits)}] " if bits else ""
        declarations.append(f"  {kind} {width}{base}")
    lines.append(",\n".join(declarations))
    lines.append(");")
    connections = ",\n".join(f"    .{base}({base})" for base in sorted(buses))
    lines.append(f"  usrx u_usrx (\n{connections}\n  );")
    lines.append("endmodule")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--reference", required=True, help="port timing of the routed netlist")
    parser.add_argument("--view-sdc", required=True)
    parser.add_argument("--ports-sdc", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--openroad", default="openroad")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    problems = []

    try:
        macro = read_lef(args.lef)
        liberty = read_liberty_pins(args.lib, "usrx")
    except (OSError, LefError) as error:
        sys.exit(f"harness {args.corner}: {error}")
    reference_ports, reference = read_timing(args.reference)
    lef_pins = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}

    # the same ports in the layout, the abstract and the model
    for port, direction in sorted(reference_ports.items()):
        if port not in lef_pins:
            problems.append(f"{port} is missing from {os.path.basename(args.lef)}")
        elif lef_pins[port]["direction"].lower() != direction:
            problems.append(f"{port} is {lef_pins[port]['direction']} in the LEF, {direction} in the layout")
        if port not in liberty:
            problems.append(f"{port} is missing from {os.path.basename(args.lib)}")
        elif liberty[port]["direction"] != direction:
            problems.append(f"{port} is {liberty[port]['direction']} in the Liberty, {direction} in the layout")
    for name in sorted(set(lef_pins) - set(reference_ports)):
        problems.append(f"{name} is in the LEF but not in the layout")
    for name in sorted(set(liberty) - set(reference_ports)):
        problems.append(f"{name} is in the Liberty but not in the layout")

    # an arc for every check of the routed netlist, and no other
    expected = {}
    for port, clock, check, edge in reference:
        expected.setdefault(port, set()).add((clock, check))
    for port, pin in sorted(liberty.items()):
        wanted = expected.get(port, set())
        for clock, check in sorted(wanted):
            if not any((clock, kind) in pin["arcs"] for kind in ARC_TYPES[check]):
                problems.append(f"{port} has no {check} arc to {clock} in the Liberty")
        for clock, kind in sorted(pin["arcs"]):
            if kind.endswith("clock_tree_path"):
                continue
            if not any(clock == want_clock and kind in ARC_TYPES[check] for want_clock, check in wanted):
                problems.append(f"{port} has a {kind} arc to {clock} that the routed netlist does not time")

    # timing of the harness
    netlist = os.path.join(args.work, "harness.v")
    harness_netlist(lef_pins, netlist)
    harness_sdc = os.path.join(args.work, "harness.sdc")
    with open(args.view_sdc) as stream:
        kept = [line for line in stream if not line.startswith("current_design")]
    with open(harness_sdc, "w") as stream:
        stream.writelines(kept)
    clocks_tcl = os.path.join(args.work, "port_clocks.tcl")
    with open(clocks_tcl, "w") as stream:
        port_clocks = {port: set() for port in reference_ports}
        for port, clock, check, edge in reference:
            port_clocks[port].add(clock)
        pairs = " ".join("{%s} {%s}" % (port, " ".join(sorted(clocks))) for port, clocks in sorted(port_clocks.items()))
        stream.write(f"set port_clocks [dict create {pairs}]\n")
    measured = os.path.join(args.work, "harness_timing.tsv")
    if os.path.exists(measured):
        os.remove(measured)
    environment = dict(os.environ, HANDOFF_TECH_LEF=TECH_LEF, HANDOFF_LEF=args.lef, HANDOFF_LIB=args.lib,
                       HANDOFF_HARNESS=netlist, HANDOFF_HARNESS_SDC=harness_sdc, HANDOFF_PORTS_SDC=args.ports_sdc,
                       HANDOFF_PORT_CLOCKS=clocks_tcl, HANDOFF_TIMING_OUT=measured)
    log = os.path.join(args.work, "harness.log")
    with open(log, "w") as stream:
        result = subprocess.run([args.openroad, "-no_init", "-no_splash", "-threads", "1", "-exit",
                                 os.path.join(HERE, "harness.tcl")], env=environment, stdout=stream,
                                stderr=subprocess.STDOUT, timeout=1200)
    if result.returncode != 0 or not os.path.exists(measured):
        sys.exit(f"harness {args.corner}: openroad failed, see {log}\n  " + "\n  ".join(problems))
    _, harness = read_timing(measured)

    # the harness against the routed netlist
    worst = {}
    for key, value in sorted(reference.items()):
        if key not in harness:
            problems.append(f"{'/'.join(key)}: {value:.4f} ns in the routed netlist, untimed in the harness")
            continue
        difference = harness[key] - value
        check = key[2]
        if check not in worst or abs(difference) > abs(worst[check][0]):
            worst[check] = (difference, key)
        if abs(difference) * 1000 > args.tolerance_ps:
            problems.append(f"{'/'.join(key)}: {harness[key]:.4f} ns in the harness, {value:.4f} in the routed netlist")
    for key in sorted(set(harness) - set(reference)):
        problems.append(f"{'/'.join(key)}: timed in the harness only")

    for check in ("setup", "hold", "output_max", "output_min"):
        if check in worst:
            difference, key = worst[check]
            print(f"harness {args.corner}: {check:10s} worst difference {difference * 1000:+.1f} ps "
                  f"({key[0]}, {key[3]})")
    print(f"harness {args.corner}: {len(reference)} values compared, tolerance {args.tolerance_ps:g} ps")
    if problems:
        print(f"harness {args.corner}: FAIL, {len(problems)} problems")
        for problem in problems[:40]:
            print(f"  {problem}")
        if len(problems) > 40:
            print(f"  and {len(problems) - 40} more")
        sys.exit(1)
    print(f"harness {args.corner}: pass")


main()
