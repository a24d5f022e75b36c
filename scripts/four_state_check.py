#!/usr/bin/env python3

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "four_state_tb.sv"
TOP = "four_state_tb"

SRAM_MODELS = [
    "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]
CELL_MODELS = ["sg13g2_stdcell.v", "sg13g2_udp.v"]

# simulator lines that are expected besides the bench's results
HARMLESS = [
    re.compile(r"^WARNING: .*\$readmemh\(.*\): Not enough words in the file for the requested range"),
    re.compile(r"^\S+:\d+: \$finish called at \d+"),
]

RESULT_LINE = re.compile(r"^RESULT (\w+)((?: \w+=\S*)*)(?: note=(.*))?$")


def unknown_rule(fields):
    checked = int(fields["checked"])
    unknown = int(fields["unknown"])
    if checked == 0:
        return False, "no cycle checked"
    if unknown != 0:
        return False, (f"{unknown} of {checked} cycles with unknown outputs, first in cycle {fields['first']}: "
                       f"{fields['signals']}")
    return True, f"{checked} cycles, no unknown output"


def ready_rule(fields):
    if fields["ready"] != "1":
        return False, f"bwmap_ready not high {fields['cycles']} cycles after the release"
    return True, f"bwmap_ready high {fields['cycles']} cycles after the release"


def traffic_rule(fields):
    parts = []
    complete = True
    total = 0
    for name in ("gem0", "gem1", "dba0", "dba1"):
        seen, expected = (int(value) for value in fields[name].split("/"))
        complete = complete and seen == expected
        total += expected
        parts.append(f"{name} {seen}/{expected}")
    text = ", ".join(parts) + f", {fields['mismatched']} mismatched"
    if total == 0:
        return False, text + ", nothing expected"
    taken, offered = fields["descriptors"].split("/")
    if not complete or fields["mismatched"] != "0" or taken != offered:
        text += f", {taken} of {offered} descriptors taken"
        if fields["note"] != "-":
            text += f", first difference: {fields['note']}"
        return False, text
    return True, text


def case_rule(fields):
    if fields["missing"] != "0":
        return False, f"{fields['missing']} case files missing"
    return True, "all case files read"


def burst_rule(fields):
    text = (f"case cycles {fields['start']} to {fields['end']}, frame pulses at {fields['pulse0']} and "
            f"{fields['pulse1']}, GEM words {fields['gem0']} and {fields['gem1']}, "
            f"DBA messages {fields['dba0']} and {fields['dba1']}")
    if fields["unframed"] != "0":
        return False, text + f", no frame pulse ahead of the first window on {fields['unframed']} of the ports"
    if fields["descriptors"] == "0" or int(fields["gem0"]) + int(fields["gem1"]) == 0:
        return False, text + ", no first burst found"
    return True, text


def pulse_rule(fields):
    before = int(fields["gem_words_before"])
    if before == 0:
        return False, "rst_n pulsed before any GEM word had left"
    return True, f"rst_n pulsed after {before} GEM words"


def apb_rule(fields):
    text = f"{fields['reads']} reads of ID and STATUS"
    if int(fields["reads"]) == 0:
        return False, "no APB read completed"
    if fields["pslverr"] != "0" or fields["id_wrong"] != "0" or fields["timeouts"] != "0":
        return False, (text + f", {fields['pslverr']} with pslverr, {fields['id_wrong']} wrong ID, "
                       f"{fields['timeouts']} timed out")
    return True, text + ", all complete and correct"


CHECKS = [
    ("case_files", ["missing"], case_rule),
    ("first_burst", ["descriptors", "unframed", "start", "end", "pulse0", "pulse1", "gem0", "gem1", "dba0", "dba1"],
     burst_rule),
    ("ready_after_reset", ["ready", "cycles"], ready_rule),
    ("x_clk_after_reset", ["checked", "unknown", "first", "signals"], unknown_rule),
    ("traffic_after_reset", ["gem0", "gem1", "dba0", "dba1", "mismatched", "descriptors", "note"], traffic_rule),
    ("x_clk_traffic", ["checked", "unknown", "first", "signals"], unknown_rule),
    ("pulse", ["gem_words_before"], pulse_rule),
    ("x_clk_pulse", ["checked", "unknown", "first", "signals"], unknown_rule),
    ("ready_after_pulse", ["ready", "cycles"], ready_rule),
    ("traffic_after_pulse", ["gem0", "gem1", "dba0", "dba1", "mismatched", "descriptors", "note"], traffic_rule),
    ("x_clk_after_pulse", ["checked", "unknown", "first", "signals"], unknown_rule),
    ("x_pclk", ["checked", "unknown", "first", "signals"], unknown_rule),
    ("apb_reads", ["reads", "pslverr", "id_wrong", "timeouts"], apb_rule),
]


def rtl_files(rtl):
    files = sorted(rtl.glob("*.sv"))
    package = rtl / "usrx_gf_pkg.sv"
    if package in files:
        files.remove(package)
    return [package] + files


def model_files(pdk_root):
    sram = pdk_root / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
    cells = pdk_root / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell" / "verilog"
    return [sram / name for name in SRAM_MODELS] + [cells / name for name in CELL_MODELS]


def report(ok, name, text):
    print(f"{'PASS' if ok else 'FAIL'}  {name:<20} {text}")
    return ok


def run_tool(command, log, timeout):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        return None
    return result.returncode


def parse_results(lines):
    results = {}
    problems = []
    for line in lines:
        if not line.strip():
            continue
        if line.startswith("RESULT "):
            match = RESULT_LINE.match(line)
            if not match:
                problems.append(f"unparsed line: {line}")
                continue
            fields = dict(token.split("=", 1) for token in match.group(2).split())
            if match.group(3) is not None:
                fields["note"] = match.group(3)
            if match.group(1) in results:
                problems.append(f"repeated result {match.group(1)}")
            results[match.group(1)] = fields
        elif line.startswith("MISSING ") or line == "END":
            continue
        elif not any(pattern.match(line) for pattern in HARMLESS):
            problems.append(f"unexpected output: {line}")
    return results, problems


def main():
    parser = argparse.ArgumentParser(description="four-state reset and traffic check of usrx in Icarus Verilog")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="folder of the RTL files (default rtl)")
    parser.add_argument("--case", type=Path, default=ROOT / "tests" / "cases" / "short_bursts",
                        help="case whose first burst of each port is replayed with the registers at their reset "
                        "values (default tests/cases/short_bursts)")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "four_state",
                        help="build and log folder (default build/four_state)")
    parser.add_argument("--timeout", type=int, default=900, help="seconds allowed for the build and for the run")
    args = parser.parse_args()

    passed = 0
    failed = 0

    def count(ok):
        nonlocal passed, failed
        if ok:
            passed += 1
        else:
            failed += 1

    def verdict():
        total = passed + failed
        print(f"four-state check {'PASS' if failed == 0 else 'FAIL'}: {passed} of {total} checks passed")
        return 0 if failed == 0 else 1

    # tools and inputs
    missing = [tool for tool in ("iverilog", "vvp") if shutil.which(tool) is None]
    if "PDK_ROOT" not in os.environ:
        missing.append("PDK_ROOT")
    rtl = Path(os.path.abspath(args.rtl))
    case = Path(os.path.abspath(args.case))
    if not missing and not rtl.is_dir():
        missing.append(str(rtl))
    if not missing:
        design = rtl_files(rtl)
        files = [BENCH] + design + model_files(Path(os.environ["PDK_ROOT"]))
        missing += [str(path) for path in files if not path.is_file()]
        if not case.is_dir():
            missing.append(str(case))
    count(report(not missing, "inputs", "tools, RTL, models and case found" if not missing
                 else "missing: " + ", ".join(missing)))
    if missing:
        return verdict()

    out = Path(os.path.abspath(args.out))
    out.mkdir(parents=True, exist_ok=True)
    image = out / "four_state.vvp"
    build_log = out / "build.log"
    run_log = out / "run.log"
    for path in (image, build_log, run_log):
        if path.exists():
            path.unlink()

    # build
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", TOP, "-o", str(image)] + [str(path) for path in files]
    code = run_tool(command, build_log, args.timeout)
    if code != 0 or not image.is_file():
        errors = [line.strip() for line in build_log.read_text(errors="replace").splitlines()
                  if "error" in line.lower()]
        text = "timed out" if code is None else f"iverilog exit {code}"
        count(report(False, "build", f"{text}, {len(errors)} error lines, see {build_log}"))
        for line in errors[:8]:
            print(f"      {line}")
        return verdict()
    count(report(True, "build", f"{len(design)} RTL files from {rtl}"))

    # run
    code = run_tool(["vvp", "-n", str(image), f"+case={case}"], run_log, args.timeout)
    lines = run_log.read_text(errors="replace").splitlines()
    ended = "END" in lines
    if code is None:
        count(report(False, "run", f"timed out after {args.timeout} s, see {run_log}"))
    elif code != 0 or not ended:
        count(report(False, "run", f"vvp exit {code}, {'ended' if ended else 'no END line'}, see {run_log}"))
    else:
        count(report(True, "run", f"completed, log {run_log}"))

    # results
    results, problems = parse_results(lines)
    count(report(not problems, "log", "every line read" if not problems else problems[0]))
    for problem in problems[1:8]:
        print(f"      {problem}")
    for name, keys, rule in CHECKS:
        fields = results.get(name)
        if fields is None:
            count(report(False, name, "result line missing"))
            continue
        absent = [key for key in keys if key not in fields]
        if absent:
            count(report(False, name, "fields missing: " + ", ".join(absent)))
            continue
        try:
            ok, text = rule(fields)
        except ValueError:
            ok, text = False, "unreadable values: " + " ".join(f"{key}={fields[key]}" for key in keys)
        count(report(ok, name, text))
    return verdict()


if __name__ == "__main__":
    sys.exit(main())
