import argparse
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
SRAM_MODELS = os.path.join(PDK_ROOT, "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
LIBERTY = os.path.join(PDK_ROOT, "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
CORE_MODEL = "RM_IHPSG13_1P_core_behavioral_bm_bist.v"
CASE = "mbist"
RESULT_ADDRESS = "018"

# MBIST_RESULT bit order of the interface document
MEMORIES = [
    "u_port0/u_delay/u_delay_ram0",
    "u_port0/u_delay/u_delay_ram1",
    "u_port0/u_gem/u_context_ram0",
    "u_port0/u_gem/u_context_ram1",
    "u_port0/u_counters/u_counter_ram",
    "u_port1/u_delay/u_delay_ram0",
    "u_port1/u_delay/u_delay_ram1",
    "u_port1/u_gem/u_context_ram0",
    "u_port1/u_gem/u_context_ram1",
    "u_port1/u_counters/u_counter_ram",
]

# The Liberty statetable of the clock gate has no Yosys model, so the cell is written out here.
CLOCK_GATE = """\
// written by scripts/mbist_fault.py from the statetable of the kit's Liberty
module sg13g2_slgcp_1 (output wire GCLK, input wire CLK, input wire GATE, input wire SCE);
  logic enable_latch;
  always_latch if (!CLK) enable_latch = GATE | SCE;
  assign GCLK = CLK & enable_latch;
endmodule
"""

FAULT_LOGIC = """\
// stuck-at cell, added by scripts/mbist_fault.py
string fault_memory = "";
bit    fault_armed = 1'b0;
int    fault_address = 0;
int    fault_bit = 0;
int    fault_value = 0;
real   fault_from_ns = 0.0;

function automatic bit fault_contains(string text, string part);
  for (int index = 0; index + part.len() <= text.len(); index++)
    if (text.substr(index, index + part.len() - 1) == part)
      return 1'b1;
  return 1'b0;
endfunction

initial begin
  if ($value$plusargs("fault_memory=%s", fault_memory) && fault_contains($sformatf("%m"), fault_memory)) begin
    void'($value$plusargs("fault_address=%d", fault_address));
    void'($value$plusargs("fault_bit=%d", fault_bit));
    void'($value$plusargs("fault_value=%d", fault_value));
    void'($value$plusargs("fault_from_ns=%f", fault_from_ns));
    fault_armed = fault_address < 2 ** P_ADDR_WIDTH && fault_bit < P_DATA_WIDTH;
    if (fault_armed)
      $display("FAULT armed %m address %0d bit %0d stuck at %0d from %.1f ns", fault_address, fault_bit,
               fault_value, fault_from_ns);
    else
      $display("FAULT out of range %m address %0d bit %0d", fault_address, fault_bit);
  end
end

function automatic [P_DATA_WIDTH-1:0] fault_word(input [P_ADDR_WIDTH-1:0] address, input [P_DATA_WIDTH-1:0] word);
  fault_word = word;
  if (fault_armed && address == fault_address && $realtime >= fault_from_ns)
    fault_word[fault_bit] = fault_value[0];
endfunction

"""

PATCHES = [
    ("always @(posedge CLK_MUX) begin", FAULT_LOGIC + "always @(posedge CLK_MUX) begin"),
    ("memory[ADDR_MUX] <= (memory[ADDR_MUX] & ~BM_MUX) | (DIN_MUX & BM_MUX);",
     "memory[ADDR_MUX] <= fault_word(ADDR_MUX, (memory[ADDR_MUX] & ~BM_MUX) | (DIN_MUX & BM_MUX));"),
    ("dr_r<= (memory[ADDR_MUX] & ~BM_MUX) | (DIN_MUX & BM_MUX);",
     "dr_r<= fault_word(ADDR_MUX, (memory[ADDR_MUX] & ~BM_MUX) | (DIN_MUX & BM_MUX));"),
    ("dr_r<=memory[ADDR_MUX];", "dr_r<=fault_word(ADDR_MUX, memory[ADDR_MUX]);"),
]


class Failure(Exception):
    pass


def run(command, log, cwd=ROOT, timeout=3600):
    with open(log, "w") as stream:
        stream.write(" ".join(command) + "\n")
        stream.flush()
        try:
            result = subprocess.run(command, cwd=cwd, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise Failure(f"{command[0]} timed out after {timeout} s, see {log}")
        except OSError as error:
            raise Failure(f"{command[0]}: {error.strerror}")
    if result.returncode != 0:
        raise Failure(f"{command[0]} exited with {result.returncode}, see {log}")


def require_file(path):
    if not os.path.isfile(path):
        raise Failure(f"{path}: no such file")
    return path


def write_if_changed(path, text):
    if os.path.isfile(path):
        with open(path) as stream:
            if stream.read() == text:
                return
    with open(path, "w") as stream:
        stream.write(text)


def patch_model(source, target):
    with open(source) as stream:
        text = stream.read()
    for old, new in PATCHES:
        if text.count(old) != 1:
            raise Failure(f"{source}: expected one '{old}', found {text.count(old)}; the kit's model has changed")
        text = text.replace(old, new)
    write_if_changed(target, text)


def build(name, folder, netlist, models, tree, bench, jobs):
    objects = os.path.join(folder, f"obj_{name}")
    binary = os.path.join(objects, "bench")
    command = ["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
               "-DUNIT_DELAY=", "--Mdir", objects, "--cc", "--main", "--exe", "--prefix", "Vbench",
               "--top-module", bench["top"], "-o", "bench", "--x-initial", "unique", "--x-assign", "unique",
               "--output-groups", str(jobs), "--output-split-cfuncs", "1000", f"-I{os.path.join(tree, 'tb')}",
               netlist] + models + [os.path.join(tree, path) for path in bench["files"]]

    # a build is reused only while its command and the times of all its inputs are unchanged
    inputs = [netlist] + models + [os.path.join(tree, path) for path in bench["files"]]
    stamp = json.dumps([command, [(path, os.path.getmtime(path)) for path in inputs]])
    stamp_path = os.path.join(folder, f"build_{name}.stamp")
    if os.path.isfile(binary) and os.path.isfile(stamp_path):
        with open(stamp_path) as stream:
            if stream.read() == stamp:
                return binary
    shutil.rmtree(objects, ignore_errors=True)
    if os.path.isfile(stamp_path):
        os.remove(stamp_path)
    run(command, os.path.join(folder, f"verilate_{name}.log"))
    run(["make", "-s", "-C", objects, "-f", "Vbench.mk", f"-j{jobs}", "OPT_FAST=-O1", "OPT_GLOBAL=-O1"],
        os.path.join(folder, f"compile_{name}.log"))
    with open(stamp_path, "w") as stream:
        stream.write(stamp)
    return binary


def simulate(binary, log, period, extra, tree):
    command = [binary, "+verilator+seed+1", f"+test={CASE}", "+verilator+rand+reset+2", f"+period_ns={period}"]
    # a failing run may exit non-zero, and its log is judged like any other
    try:
        run(command + extra, log, cwd=tree, timeout=600)
    except Failure as failure:
        if "timed out" in str(failure) or "No such file" in str(failure):
            raise
    with open(log) as stream:
        return stream.read().splitlines()


def result_reads(lines):
    pattern = re.compile(rf"read of {RESULT_ADDRESS} expected (\w+) under mask (\w+), seen prdata (\w+)")
    return [int(match.group(3), 16) for match in map(pattern.search, lines) if match]


def main():
    parser = argparse.ArgumentParser(description="MBIST bench run on the final netlist, clean and with a stuck-at cell")
    parser.add_argument("--variant", default="base_eco2")
    parser.add_argument("--netlist", help="default: the final netlist of the variant")
    parser.add_argument("--out", default=os.path.join(ROOT, "build/verification"))
    parser.add_argument("--memories", nargs="+", default=MEMORIES, help="instance paths, in MBIST_RESULT order")
    parser.add_argument("--address", type=int, default=90)
    parser.add_argument("--bit", type=int, default=7)
    parser.add_argument("--value", type=int, choices=(0, 1), default=0)
    parser.add_argument("--from-ns", type=float, default=0.0, help="time at which the cell sticks")
    parser.add_argument("--tree", default=ROOT, help="copy of the repository whose design.json, bench and cases "
                        "match the netlist (default: this one)")
    parser.add_argument("--jobs", type=int, default=2)
    arguments = parser.parse_args()

    netlist = arguments.netlist or os.path.join(
        ROOT, "build/flow/results/ihp-sg13g2/usrx", arguments.variant, "6_final.v")
    folder = os.path.abspath(os.path.join(arguments.out, f"mbist_fault_{arguments.variant}"))
    tree = os.path.abspath(arguments.tree)
    failures = []
    try:
        for tool in ("yosys", "verilator", "make"):
            if shutil.which(tool) is None:
                raise Failure(f"{tool} is not on the PATH")
        with open(os.path.join(tree, "design.json")) as stream:
            design = json.load(stream)
        bench = design["bench"]
        period = design["clocks"][0]["period_ns"]
        require_file(netlist)
        require_file(LIBERTY)
        require_file(os.path.join(tree, "tests/cases", CASE, "apb.hex"))
        macros = [require_file(os.path.join(SRAM_MODELS, f"{macro}.v")) for macro in design["macros"]]
        core_model = require_file(os.path.join(SRAM_MODELS, CORE_MODEL))
        unknown = [memory for memory in arguments.memories if memory not in MEMORIES]
        if unknown:
            raise Failure(f"no MBIST_RESULT bit for {', '.join(unknown)}")
        os.makedirs(folder, exist_ok=True)

        # cell models from Liberty, no delays
        cells = os.path.join(folder, "cells.v")
        written = os.path.join(folder, "cells.new.v")
        run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {LIBERTY}; proc; write_verilog -noattr {written}"],
            os.path.join(folder, "cells.log"))
        with open(written) as stream:
            write_if_changed(cells, "// written by yosys from the kit's Liberty for scripts/mbist_fault.py\n"
                             + stream.read())
        os.remove(written)
        clock_gate = os.path.join(folder, "clock_gate.sv")
        write_if_changed(clock_gate, CLOCK_GATE)
        faulty_model = os.path.join(folder, "core_behavioral_fault.v")
        patch_model(core_model, faulty_model)

        # clean build with the kit's models, fault build with the patched copy
        models = [cells, clock_gate] + macros
        clean = build("clean", folder, netlist, models + [core_model], tree, bench, arguments.jobs)
        faulty = build("fault", folder, netlist, models + [faulty_model], tree, bench, arguments.jobs)

        lines = simulate(clean, os.path.join(folder, "clean.log"), period, [], tree)
        clean_pass = bool(lines) and "BENCH PASS" in lines and not any("BENCH FAIL" in line for line in lines)
        reads = result_reads(lines)
        print(f"{'run':<42} {'bench':<6} {'MBIST_RESULT':>12}  verdict")
        verdict = "pass" if clean_pass and not reads else "FAIL"
        print(f"{'clean':<42} {'pass' if clean_pass else 'fail':<6} {'0x000':>12}  {verdict}")
        if verdict != "pass":
            failures.append("clean run")

        for memory in arguments.memories:
            bit = MEMORIES.index(memory)
            name = memory.replace("/", ".")
            plusargs = [f"+fault_memory={memory}/", f"+fault_address={arguments.address}",
                        f"+fault_bit={arguments.bit}", f"+fault_value={arguments.value}",
                        f"+fault_from_ns={arguments.from_ns}"]
            lines = simulate(faulty, os.path.join(folder, f"fault_{name}.log"), period, plusargs, tree)
            armed = [line for line in lines if line.startswith("FAULT armed")]
            bench_pass = "BENCH PASS" in lines
            reads = result_reads(lines)
            seen = reads[0] & 0x3FF if reads else 0
            if len(armed) != 1:
                verdict = f"FAIL: armed in {len(armed)} memories"
            elif bench_pass or not reads:
                verdict = "FAIL: not detected"
            elif seen != 1 << bit:
                verdict = f"FAIL: expected bit {bit}"
            else:
                verdict = "pass"
            print(f"{memory + ' (bit ' + str(bit) + ')':<42} {'pass' if bench_pass else 'fail':<6} "
                  f"{'0x%03x' % seen:>12}  {verdict}")
            if verdict != "pass":
                failures.append(memory)
    except (Failure, OSError, KeyError, ValueError) as error:
        print(f"mbist fault: error: {error}")
        return 2

    if failures:
        print(f"mbist fault: FAIL ({', '.join(failures)})")
        return 1
    print(f"mbist fault: pass; {len(arguments.memories)} stuck-at faults named in MBIST_RESULT, clean run passes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
