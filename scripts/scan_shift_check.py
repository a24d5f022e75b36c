#!/usr/bin/env python3

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "scan_shift_tb.sv"
TOP = "scan_shift_tb"
RESULTS = ROOT / "build" / "flow" / "results" / "ihp-sg13g2" / "usrx" / "base"
STAGES = ["6_final.odb", "5_route.odb", "4_cts.odb", "3_place.odb", "3_3_place_gp.odb"]

CHAIN_COUNT = 16
MAX_LENGTH = 760
PCLK_CHAIN = 0
# cycles shifted past the longest chain, enough for the marker and the 0011 run
MARGIN = 48
# shortest stretch of matching bits that counts as the pattern seen at scan_out
MIN_MATCH = 24

CELL_LIBERTY = "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_LIBERTY = [
    "sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib",
    "sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib",
    "sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib",
]

# Liberty describes the clock gate by a statetable, which Yosys leaves out.
CLOCK_GATE_MODEL = """
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE, CLK, SCE;
  reg enable;
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""

CHAIN_HEADER = re.compile(r"^chain (\d+) clock (\S+) flops (\d+)")
CHAIN_LINE = re.compile(r"^CHAIN (\d+) (SENT|SEEN) ([01]+)$")
CELL_MODULE = re.compile(r"^module (\w+)\s*\(([^)]*)\)", re.MULTILINE)
INSTANCE = re.compile(r"^\s*(\w+)\s+\S+\s*\(")


def report(ok, name, text):
    print(f"{'PASS' if ok else 'FAIL'}  {name:<10} {text}")
    return ok


def run_tool(command, log, timeout, cwd):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        return None
    return result.returncode


def read_chains(path):
    chains = {}
    current = None
    for line in path.read_text().splitlines():
        match = CHAIN_HEADER.match(line)
        if match:
            current = int(match.group(1))
            chains[current] = {"clock": match.group(2), "length": int(match.group(3)), "flops": []}
        elif line.startswith("  ") and current is not None:
            chains[current]["flops"].append(line.strip())
    return chains


def chain_problems(chains):
    problems = []
    if sorted(chains) != list(range(CHAIN_COUNT)):
        problems.append(f"chains {sorted(chains)} where 0 to {CHAIN_COUNT - 1} are expected")
    for number, chain in sorted(chains.items()):
        expected = "pclk" if number == PCLK_CHAIN else "clk"
        if chain["clock"] != expected:
            problems.append(f"chain {number} on {chain['clock']}, not {expected}")
        if chain["length"] != len(chain["flops"]):
            problems.append(f"chain {number} lists {len(chain['flops'])} flops against {chain['length']} in its header")
        if chain["length"] > MAX_LENGTH:
            problems.append(f"chain {number} holds {chain['length']} flops, over {MAX_LENGTH}")
        if chain["flops"] and chain["flops"][-1].split("/")[-1].startswith("stage1"):
            problems.append(f"chain {number} ends on the synchronizer stage {chain['flops'][-1]}")
    return problems


def scan_flop_count(netlist, cells):
    scan_cells = {match.group(1) for match in CELL_MODULE.finditer(cells.read_text())
                  if "SCD" in match.group(2).replace(" ", "").split(",")}
    count = 0
    with open(netlist, errors="replace") as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match and match.group(1) in scan_cells:
                count += 1
    return count


def delay_of(sent, seen):
    cycles = len(sent)
    for delay in range(cycles - MIN_MATCH + 1):
        if seen[delay:] == sent[:cycles - delay]:
            return delay
    return None


def main():
    parser = argparse.ArgumentParser(description="scan shift through every chain of the stitched usrx netlist in "
                                     "Verilator")
    parser.add_argument("--results", type=Path, default=RESULTS,
                        help="flow results folder with scan_chains.txt and the databases (default the base variant)")
    parser.add_argument("--odb", type=Path,
                        help="database to write the netlist from (default the latest stage in the results folder)")
    parser.add_argument("--netlist", type=Path, help="Verilog netlist to simulate instead of one written from --odb")
    parser.add_argument("--chains", type=Path, help="chain file (default scan_chains.txt in the results folder)")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "scan_shift",
                        help="build and log folder (default build/scan_shift)")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds allowed for each tool")
    args = parser.parse_args()

    passed = 0
    failed = 0

    def count(ok):
        nonlocal passed, failed
        if ok:
            passed += 1
        else:
            failed += 1
        return ok

    def verdict():
        total = passed + failed
        print(f"scan shift check {'PASS' if failed == 0 else 'FAIL'}: {passed} of {total} checks passed")
        return 0 if failed == 0 else 1

    # tools and inputs
    results = Path(os.path.abspath(args.results))
    chain_file = Path(os.path.abspath(args.chains)) if args.chains else results / "scan_chains.txt"
    netlist = Path(os.path.abspath(args.netlist)) if args.netlist else None
    odb = None
    if netlist is None:
        if args.odb:
            odb = Path(os.path.abspath(args.odb))
        else:
            odb = next((results / stage for stage in STAGES if (results / stage).is_file()), results / STAGES[-1])
    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    liberty = [pdk / CELL_LIBERTY] + [pdk / name for name in SRAM_LIBERTY]
    tools = ["verilator", "yosys"] + (["openroad"] if netlist is None else [])
    missing = [tool for tool in tools if shutil.which(tool) is None]
    files = [BENCH, chain_file, netlist if netlist else odb] + liberty
    missing += [str(path) for path in files if not path.is_file()]
    source = netlist if netlist else odb
    if not count(report(not missing, "inputs", f"{source}" if not missing else "missing: " + ", ".join(missing))):
        return verdict()

    out = Path(os.path.abspath(args.out))
    out.mkdir(parents=True, exist_ok=True)
    for name in ("netlist.log", "models.log", "build.log", "run.log", "usrx.v", "cells.v", "sram.v"):
        if (out / name).exists():
            (out / name).unlink()
    shutil.rmtree(out / "obj", ignore_errors=True)

    # chain file
    chains = read_chains(chain_file)
    problems = chain_problems(chains)
    lengths = [chain["length"] for chain in chains.values()]
    total = sum(lengths)
    text = (f"{len(chains)} chains, {total} flops, lengths {min(lengths, default=0)} to {max(lengths, default=0)}"
            if not problems else problems[0])
    count(report(not problems, "chains", text))
    for problem in problems[1:8]:
        print(f"      {problem}")
    if not chains:
        return verdict()

    # netlist
    if netlist is None:
        netlist = out / "usrx.v"
        script = out / "write_netlist.tcl"
        script.write_text(f"read_db {odb}\nwrite_verilog {netlist}\n")
        code = run_tool(["openroad", "-no_init", "-exit", str(script)], out / "netlist.log", args.timeout, out)
        if code != 0 or not netlist.is_file():
            count(report(False, "netlist", f"openroad exit {code}, see {out / 'netlist.log'}"))
            return verdict()

    # cell models
    cells = out / "cells.v"
    srams = out / "sram.v"
    script = (f"read_liberty -ignore_miss_func {liberty[0]}; write_verilog -noattr {cells}; design -reset; "
              f"read_liberty -lib {' '.join(str(path) for path in liberty[1:])}; "
              f"write_verilog -noattr -blackboxes {srams}")
    code = run_tool(["yosys", "-q", "-p", script], out / "models.log", args.timeout, out)
    if code != 0 or not cells.is_file() or not srams.is_file():
        count(report(False, "models", f"yosys exit {code}, see {out / 'models.log'}"))
        return verdict()
    with open(cells, "a") as handle:
        handle.write(CLOCK_GATE_MODEL)
    flops = scan_flop_count(netlist, cells)
    count(report(flops == total, "netlist", f"{flops} scan flops in {netlist.name}, {total} on chains"))

    # The model is compiled without optimization, which saves minutes against a
    # shift run of well under a second.
    start = time.monotonic()
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", TOP,
               "-j", "4", "--Mdir", str(out / "obj"), "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               str(BENCH), str(netlist), str(cells), str(srams)]
    code = run_tool(command, out / "build.log", args.timeout, out)
    binary = out / "obj" / f"V{TOP}"
    if code != 0 or not binary.is_file():
        text = "timed out" if code is None else f"verilator exit {code}"
        count(report(False, "build", f"{text}, see {out / 'build.log'}"))
        return verdict()
    count(report(True, "build", f"Verilator, {time.monotonic() - start:.0f} s"))

    # shift
    cycles = max(lengths) + MARGIN
    code = run_tool([str(binary), f"+cycles={cycles}"], out / "run.log", args.timeout, out)
    lines = (out / "run.log").read_text(errors="replace").splitlines()
    ended = "END" in lines
    if code != 0 or not ended:
        text = "timed out" if code is None else f"exit {code}, {'ended' if ended else 'no END line'}"
        count(report(False, "run", f"{text}, see {out / 'run.log'}"))
        return verdict()
    count(report(True, "run", f"{cycles} shift cycles on both clocks"))

    # each scan_out against its own scan_in, delayed by the chain length
    bits = {}
    for line in lines:
        match = CHAIN_LINE.match(line)
        if match:
            bits[(int(match.group(1)), match.group(2))] = match.group(3)
    for number, chain in sorted(chains.items()):
        name = f"chain {number}"
        sent = bits.get((number, "SENT"))
        seen = bits.get((number, "SEEN"))
        if sent is None or seen is None or len(sent) != cycles or len(seen) != cycles:
            count(report(False, name, "no shift record"))
            continue
        length = chain["length"]
        delay = delay_of(sent, seen)
        text = f"{chain['clock']:<4} {length:>3} flops, "
        if delay == length:
            count(report(True, name, text + f"pattern out after {delay} cycles"))
        elif delay is None:
            count(report(False, name, text + "pattern never seen at scan_out"))
        else:
            count(report(False, name, text + f"pattern out after {delay} cycles"))
    return verdict()


if __name__ == "__main__":
    sys.exit(main())
