#!/usr/bin/env python3

import argparse
import os
import random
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
MAX_LENGTH = 800
PCLK_CHAIN = 0
# cycles shifted past the longest chain, enough for the marker and the 0011 run
MARGIN = 48
# shortest stretch of matching bits that counts as the pattern seen at scan_out
MIN_MATCH = 24

# capture test: a gated group, the flip-flop that enables its gate, and for each
# gated register its data source and width
CAPTURE_UNIT = "u_port0/u_syndrome"
CAPTURE_ENABLE = "closed"
CAPTURE_REGISTERS = [("syn_values", "accumulator", 128), ("syn_length", "count", 8)]
CAPTURE_SEED = 11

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
UNLOAD_LINE = re.compile(r"^UNLOAD (\d+) ([01]+)$")
CELL_MODULE = re.compile(r"^module (\w+)\s*\(([^)]*)\)", re.MULTILINE)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\S+)\s*\(")
FLOP_SUFFIX = re.compile(r"\$_\w+_$")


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
        if chain["flops"] and chain["flops"][-1].split("/")[-1].startswith("stage1"):
            problems.append(f"chain {number} ends on the synchronizer stage {chain['flops'][-1]}")
    return problems


def flop_name(instance):
    return FLOP_SUFFIX.sub("", instance.replace("\\", "").strip())


def scan_flops(netlist, cells):
    scan_cells = {match.group(1) for match in CELL_MODULE.finditer(cells.read_text())
                  if "SCD" in match.group(2).replace(" ", "").split(",")}
    names = []
    with open(netlist, errors="replace") as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match and match.group(1) in scan_cells:
                names.append(flop_name(match.group(2)))
    return names


def capture_group():
    pairs = [(f"{CAPTURE_UNIT}/{target}[{bit}]", f"{CAPTURE_UNIT}/{source}[{bit}]")
             for target, source, width in CAPTURE_REGISTERS for bit in range(width)]
    return f"{CAPTURE_UNIT}/{CAPTURE_ENABLE}", pairs


# Bit n of a chain's load line enters at shift cycle n, so after a load of the
# line's length the flop next to scan_out holds bit length - flops, and the
# unload shows that flop first.
def load_lines(chains, values, length):
    lines = []
    for number in range(CHAIN_COUNT):
        chain = chains.get(number)
        if number == PCLK_CHAIN or chain is None:
            lines.append("")
            continue
        bits = ["0"] * length
        for position, flop in enumerate(chain["flops"]):
            bits[length - 1 - position] = values.get(flop_name(flop), "0")
        lines.append("".join(bits))
    return lines


def unloaded_values(chains, unload):
    values = {}
    for number, bits in unload.items():
        flops = chains[number]["flops"]
        for position, flop in enumerate(flops):
            index = len(flops) - 1 - position
            if index < len(bits):
                values[flop_name(flop)] = bits[index]
    return values


def delay_of(sent, seen):
    cycles = len(sent)
    for delay in range(cycles - MIN_MATCH + 1):
        if seen[delay:] == sent[:cycles - delay]:
            return delay
    return None


def main():
    parser = argparse.ArgumentParser(description="scan shift through every chain of the stitched usrx netlist and "
                                     "capture of one gated group, in Verilator")
    parser.add_argument("--results", type=Path, default=RESULTS,
                        help="flow results folder with scan_chains.txt and the databases (default the base variant)")
    parser.add_argument("--odb", type=Path,
                        help="database to write the netlist from (default the latest stage in the results folder)")
    parser.add_argument("--netlist", type=Path, help="Verilog netlist to simulate instead of one written from --odb")
    parser.add_argument("--chains", type=Path, help="chain file (default scan_chains.txt in the results folder)")
    parser.add_argument("--chains-only", action="store_true",
                        help="check the chain file alone, without a netlist or shift run")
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
    files = [BENCH, chain_file, netlist if netlist else odb] + liberty
    source = netlist if netlist else odb
    if args.chains_only:
        tools = []
        files = [chain_file]
        source = chain_file
    missing = [tool for tool in tools if shutil.which(tool) is None]
    missing += [str(path) for path in files if not path.is_file()]
    if not count(report(not missing, "inputs", f"{source}" if not missing else "missing: " + ", ".join(missing))):
        return verdict()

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

    # length of each chain, and the clk chains within one flop of each other
    over = [number for number, chain in sorted(chains.items()) if chain["length"] > MAX_LENGTH]
    listing = ", ".join(f"{number}: {chain['length']}" for number, chain in sorted(chains.items()))
    count(report(not over, "lengths", f"at most {MAX_LENGTH} flops a chain; {listing}"
                 + (f"; over on chain {', '.join(map(str, over))}" if over else "")))
    clk_lengths = [chain["length"] for number, chain in chains.items() if number != PCLK_CHAIN]
    if clk_lengths:
        spread = max(clk_lengths) - min(clk_lengths)
        count(report(spread <= 1, "balance", f"clk chains within one flop of each other: "
                     f"{min(clk_lengths)} to {max(clk_lengths)}, {spread} apart"))
    else:
        count(report(False, "balance", "no clk chain"))

    if args.chains_only:
        return verdict()

    out = Path(os.path.abspath(args.out))
    out.mkdir(parents=True, exist_ok=True)
    for name in ("netlist.log", "models.log", "build.log", "run.log", "usrx.v", "cells.v", "sram.v",
                 "capture_hold.txt", "capture_hold.log", "capture_load.txt", "capture_load.log"):
        # a netlist given with --netlist may lie in the output folder
        if (out / name).exists() and not (netlist and (out / name).resolve() == netlist.resolve()):
            (out / name).unlink()
    shutil.rmtree(out / "obj", ignore_errors=True)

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
    names = scan_flops(netlist, cells)
    count(report(len(names) == total, "netlist", f"{len(names)} scan flops in {netlist.name}, {total} on chains"))

    # capture group on the chains and in the netlist
    enable, pairs = capture_group()
    positions = {flop_name(flop): (number, position)
                 for number, chain in chains.items() for position, flop in enumerate(chain["flops"])}
    in_netlist = set(names)
    needed = [enable] + [name for pair in pairs for name in pair]
    absent = [name for name in needed if name not in positions or name not in in_netlist]
    on_pclk = [name for name in needed if name in positions and positions[name][0] == PCLK_CHAIN]
    group_found = not absent and not on_pclk
    registers = ", ".join(target for target, _, _ in CAPTURE_REGISTERS)
    if group_found:
        spread = sorted({positions[name][0] for name in needed})
        text = (f"{CAPTURE_UNIT} {registers}: {len(pairs)} flops, enable {CAPTURE_ENABLE}, "
                f"on chains {', '.join(map(str, spread))}")
    elif absent:
        text = (f"{CAPTURE_UNIT}: {len(absent)} of {len(needed)} flops not on the chains or in the netlist: "
                + ", ".join(absent[:4]))
    else:
        text = f"{CAPTURE_UNIT}: {len(on_pclk)} flops on the pclk chain: " + ", ".join(on_pclk[:4])
    count(report(group_found, "group", text))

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

    # Capture with the enable low, then high. Each gated flop and its source
    # take opposite values, so a hold and a load differ in every bit.
    generator = random.Random(CAPTURE_SEED)
    held = {target: str(generator.randint(0, 1)) for target, _ in pairs}
    length = max(clk_lengths, default=0)
    sources = " and ".join(source for _, source, _ in CAPTURE_REGISTERS)
    for label, level in (("hold", "0"), ("load", "1")):
        if not group_found:
            count(report(False, label, f"not run, {CAPTURE_UNIT} incomplete"))
            continue
        values = {enable: level}
        for target, source in pairs:
            values[target] = held[target]
            values[source] = "1" if held[target] == "0" else "0"
        load_file = out / f"capture_{label}.txt"
        load_file.write_text("\n".join(load_lines(chains, values, length)) + "\n")
        log = out / f"capture_{label}.log"
        code = run_tool([str(binary), f"+capture={load_file}"], log, args.timeout, out)
        lines = log.read_text(errors="replace").splitlines()
        unload = {}
        for line in lines:
            match = UNLOAD_LINE.match(line)
            if match:
                unload[int(match.group(1))] = match.group(2)
        if code != 0 or "END" not in lines or any(len(unload.get(number, "")) != length
                                                 for number in chains if number != PCLK_CHAIN):
            text = "timed out" if code is None else f"exit {code}, no complete unload"
            count(report(False, label, f"{text}, see {log}"))
            continue
        seen = unloaded_values(chains, unload)
        wrong = [target for target, source in pairs if seen.get(target) != values[target if level == "0" else source]]
        if level == "0":
            text = f"{len(pairs) - len(wrong)} of {len(pairs)} flops kept their values with {CAPTURE_ENABLE} at 0"
        else:
            text = f"{len(pairs) - len(wrong)} of {len(pairs)} flops took {sources} with {CAPTURE_ENABLE} at 1"
        if wrong:
            text += "; wrong: " + ", ".join(wrong[:4]) + (", ..." if len(wrong) > 4 else "")
        count(report(not wrong, label, text))
    return verdict()


if __name__ == "__main__":
    sys.exit(main())
