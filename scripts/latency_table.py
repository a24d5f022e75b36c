import argparse
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
STARTS = ["seed1", "seed2", "seed3", "ones"]
FIGURE = re.compile(r"^FIGURE latency_cycles (\d+)\s*$")


def run_names():
    with open(os.path.join(ROOT, "design.json")) as stream:
        plusargs = json.load(stream)["bench"]["plusargs"]
    return [",".join(word.lstrip("+") for word in entry.split()) for entry in plusargs]


def read_log(path):
    figures = []
    verdict = None
    with open(path, errors="replace") as stream:
        for line in stream:
            match = FIGURE.match(line)
            if match:
                figures.append(int(match.group(1)))
            elif line.startswith("BENCH "):
                verdict = line.split()[1]
    return figures, verdict


def main():
    parser = argparse.ArgumentParser(description="Latency figure of every gate-level bench run of a sign-off run")
    parser.add_argument("run", help="sign-off run folder")
    parser.add_argument("--netlist", default="final", choices=("final", "synth"))
    parser.add_argument("--latency", type=int, default=237, help="the latency every run must print")
    parser.add_argument("--rst", action="store_true", help="print a list-table for a run record")
    arguments = parser.parse_args()

    folder = os.path.join(arguments.run, "gatesim", arguments.netlist)
    try:
        names = run_names()
    except (OSError, KeyError, ValueError) as error:
        print(f"latency table: error: design.json: {error}")
        return 2
    if not os.path.isdir(folder):
        print(f"latency table: error: {folder}: no such folder")
        return 2

    rows = []
    problems = []
    for name in names:
        cells = []
        for start in STARTS:
            path = os.path.join(folder, f"run.{name}.{start}.log")
            if not os.path.isfile(path):
                cells.append("no log")
                problems.append(f"{name} from {start}: no log")
                continue
            figures, verdict = read_log(path)
            if len(figures) != 1:
                cells.append("no figure" if not figures else "several")
                problems.append(f"{name} from {start}: {len(figures)} latency figures")
            elif verdict != "PASS":
                cells.append(f"{figures[0]} ({verdict or 'no verdict'})")
                problems.append(f"{name} from {start}: bench {verdict or 'gave no verdict'}")
            else:
                cells.append(str(figures[0]))
                if figures[0] != arguments.latency:
                    problems.append(f"{name} from {start}: {figures[0]} cycles")
        rows.append((name, cells))

    if arguments.rst:
        print(".. list-table::\n   :header-rows: 1\n")
        for row in [("Run", STARTS)] + rows:
            print(f"   * - {row[0]}")
            for cell in row[1]:
                print(f"     - {cell}")
        print()
    else:
        width = max(len(name) for name in names)
        print(f"{'run':<{width}}  " + "  ".join(f"{start:>10}" for start in STARTS))
        for name, cells in rows:
            print(f"{name:<{width}}  " + "  ".join(f"{cell:>10}" for cell in cells))

    count = len(names) * len(STARTS)
    if problems:
        for problem in problems:
            print(f"  error: {problem}")
        print(f"latency table: FAIL, {len(problems)} of {count} runs on the {arguments.netlist} netlist")
        return 1
    print(f"latency table: pass, {arguments.latency} cycles in all {count} runs on the {arguments.netlist} netlist "
          f"of {arguments.run}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
