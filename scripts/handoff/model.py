#!/usr/bin/env python3
import argparse
import re
import sys

from lef import LefError, read_lef


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lib", help="Liberty from write_timing_model")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        macro = read_lef(args.lef)
    except (OSError, LefError) as error:
        sys.exit(f"model: {error}")
    width, height = macro["size"]
    supplies = {name: pin["use"] for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    with open(args.lib) as stream:
        text = stream.read()
    problems = []

    # write_timing_model gives the cell area of the instances, and the top wants the outline's
    text, count = re.subn(r"(\n\s*area\s*:\s*)[\d.]+", lambda match: f"{match.group(1)}{width * height:.3f}", text, count=1)
    if count != 1:
        problems.append("no cell area")

    # write_timing_model lists the supply pins as inputs without arcs
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+);", text)
    if voltage is None:
        problems.append("no nominal voltage")
    else:
        maps = "".join(f"  voltage_map ({name}, {voltage.group(1) if use == 'POWER' else '0.0'});\n"
                       for name, use in sorted(supplies.items()))
        text = text.replace(voltage.group(0), voltage.group(0) + "\n" + maps.rstrip("\n"), 1)
    for name, use in sorted(supplies.items()):
        kind = "primary_power" if use == "POWER" else "primary_ground"
        text, count = re.subn(r'pin\("%s"\)\s*\{\s*direction\s*:\s*input;\s*capacitance\s*:\s*[\d.]+;\s*\}' % name,
                              f'pg_pin("{name}") {{\n      pg_type : {kind};\n      voltage_name : {name};\n    }}',
                              text)
        if count != 1:
            problems.append(f"supply pin {name} found {count} times")
    if problems:
        sys.exit(f"model: {args.lib}: " + ", ".join(problems))

    with open(args.out, "w") as stream:
        stream.write(f"/* written by scripts/handoff/model.py from {args.lib} of write_timing_model */\n" + text)
    print(f"model: area {width * height:.3f} um2, supply pins {' '.join(sorted(supplies))}")


main()
