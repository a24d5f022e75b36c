#!/usr/bin/env python3
import argparse
import re
import sys

# write_timing_model reads the port environment into every arc (a driving cell on
# the clock port adds its delay to each one), and ignores derates and clock
# uncertainty, so the view constraints keep only clocks, case analysis and the
# exceptions between the clocks. The resets' own exceptions go too, which leaves
# their recovery and removal checks in the models.
DROPPED = {"set_driving_cell", "set_load", "set_input_delay", "set_output_delay",
           "set_input_transition", "set_timing_derate", "set_clock_uncertainty"}


def commands(text):
    joined = re.sub(r"\\\n\s*", " ", text)
    return [line for line in joined.splitlines() if line.strip() and not line.startswith("#")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc")
    parser.add_argument("--view", required=True)
    parser.add_argument("--ports", required=True)
    args = parser.parse_args()

    with open(args.sdc) as stream:
        lines = commands(stream.read())
    if any(line.split()[0] == "source" for line in lines):
        sys.exit(f"view_sdc: {args.sdc} sources another file")
    if not any(line.startswith("create_clock") for line in lines):
        sys.exit(f"view_sdc: {args.sdc} creates no clock")

    view = []
    loads = []
    for line in lines:
        command = line.split()[0]
        if command == "set_load":
            loads.append(line)
        elif command in DROPPED:
            continue
        elif command in ("set_max_delay", "set_false_path") and re.search(r"-from \[(list \[)?get_ports", line):
            continue
        else:
            view.append(line)
    for line in view:
        if line.split()[0] in DROPPED:
            sys.exit(f"view_sdc: {line} left in the view constraints")

    header = f"# written by scripts/handoff/view_sdc.py from {args.sdc}\n"
    with open(args.view, "w") as stream:
        stream.write(header + "\n".join(view) + "\n")
    with open(args.ports, "w") as stream:
        stream.write(header + "\n".join(loads) + "\n")
    print(f"view_sdc: {len(view)} commands kept, {len(lines) - len(view) - len(loads)} dropped, {len(loads)} loads")


main()
