#!/usr/bin/env python3
"""Fails on errors, constraint warnings and grid warnings in the flow's OpenROAD logs."""

import collections
import glob
import os
import re
import sys

# timer warnings name constraints that match nothing; grid warnings name unconnected supplies
FAILING = re.compile(r"\[(ERROR [A-Z]+|WARNING (STA|PDN|PSM))-\d+\]")
MESSAGE = re.compile(r"\[(ERROR|WARNING) [A-Z]+-\d+\]")


def main():
    folders = sys.argv[1:]
    logs = sorted(path for folder in folders for pattern in ("[2-9]_*.log", "ci_*.log")
                  for path in glob.glob(os.path.join(folder, pattern)) if not path.endswith(".tmp.log"))
    if not logs:
        print("ci: FAIL no OpenROAD logs in " + " ".join(folders))
        return 1
    failing = collections.Counter()
    other = collections.Counter()
    examples = {}
    for path in logs:
        with open(path, errors="replace") as handle:
            for line in handle:
                match = MESSAGE.search(line)
                if not match:
                    continue
                key = (os.path.basename(path), line[match.start():match.end()])
                if FAILING.search(line):
                    failing[key] += 1
                    examples.setdefault(key, line.strip())
                else:
                    other[key] += 1
    for (log, message), count in sorted(other.items()):
        print(f"ci: note {log}: {message} x{count}")
    for key, count in sorted(failing.items()):
        print(f"ci:   {key[0]}: {examples[key]} (x{count})")
    print(f"ci: {'FAIL' if failing else 'pass'} flow logs ({len(logs)} read)")
    return 1 if failing else 0


if __name__ == "__main__":
    sys.exit(main())
