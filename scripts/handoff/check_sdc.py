#!/usr/bin/env python3
import argparse
import difflib
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))


def body(text):
    return [line for line in text.splitlines() if not line.startswith("#")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc", nargs="+")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--openroad", default="openroad")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    failed = False

    for path in args.sdc:
        problems = []
        with open(path) as stream:
            text = stream.read()
        commands = re.sub(r"\\\n\s*", " ", text).splitlines()
        for number, line in enumerate(commands, 1):
            words = line.split()
            if words and words[0] in ("source", "read_sdc", "include"):
                problems.append(f"command {number} reads another file: {line.strip()}")
        for name in ("at_mean_arrival", "mean_clock_arrival", "clock_tree_built", "/opt/signoff"):
            if name in text:
                problems.append(f"names {name}")
        if not any(line.startswith("create_clock") for line in commands):
            problems.append("creates no clock")

        # read back alone, and written again unchanged
        name = os.path.splitext(os.path.basename(path))[0]
        again = os.path.join(args.work, name + ".readback.sdc")
        log = os.path.join(args.work, name + ".readback.log")
        if os.path.exists(again):
            os.remove(again)
        environment = dict(os.environ, HANDOFF_LIBS=" ".join(args.libs), HANDOFF_ODB=args.odb,
                           HANDOFF_SDC=os.path.abspath(path), HANDOFF_SDC_OUT=again)
        with open(log, "w") as stream:
            result = subprocess.run([args.openroad, "-no_init", "-no_splash", "-threads", "1", "-exit",
                                     os.path.join(HERE, "readback.tcl")], env=environment, stdout=stream,
                                    stderr=subprocess.STDOUT, timeout=1200)
        with open(log) as stream:
            messages = [line.strip() for line in stream if re.search(r"\[(WARNING|ERROR)|^Error", line)]
        if result.returncode != 0 or not os.path.exists(again):
            problems.append(f"openroad failed reading it back, see {log}")
        else:
            problems.extend(f"read back: {message}" for message in messages)
            with open(again) as stream:
                written = body(stream.read())
            original = body(text)
            changed = [line for line in difflib.unified_diff(original, written, lineterm="", n=0)
                       if line[:1] in "+-" and line[:3] not in ("+++", "---")]
            if changed:
                problems.append(f"written again it differs in {len(changed)} lines ({again}), first: {changed[0]}")
        status = "pass" if not problems else "FAIL"
        print(f"check_sdc: {path}: {len(commands)} lines, {status}")
        for problem in problems:
            print(f"  {problem}")
        failed = failed or bool(problems)
    sys.exit(1 if failed else 0)


main()
