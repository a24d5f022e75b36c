#!/usr/bin/env python3
"""Writes bad copies of the flow's scan chain report, one a fault."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
from scan_shift_check import MAX_LENGTH  # noqa: E402

HEADER = re.compile(r"^chain (\d+) clock (\S+) flops (\d+)(.*)$")


def read(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            match = HEADER.match(line)
            if match:
                chains.append({"number": int(match.group(1)), "clock": match.group(2), "rest": match.group(4),
                               "flops": []})
            elif line.startswith("  ") and chains:
                chains[-1]["flops"].append(line.strip())
    return chains


def write(path, chains):
    with open(path, "w") as handle:
        for chain in chains:
            handle.write(f"chain {chain['number']} clock {chain['clock']} flops {len(chain['flops'])}{chain['rest']}\n")
            for flop in chain["flops"]:
                handle.write(f"  {flop}\n")


def copy(chains):
    return [dict(chain, flops=list(chain["flops"])) for chain in chains]


def long(chains):
    # the same number of flops more in every clk chain, so that the longest
    # holds one more than the bound and the chains stay balanced
    chains = copy(chains)
    longest = max(len(chain["flops"]) for chain in chains if chain["clock"] == "clk")
    extra = max(1, MAX_LENGTH + 1 - longest)
    for chain in chains:
        if chain["clock"] == "clk":
            chain["flops"] += [f"extra_{chain['number']}_{index}" for index in range(extra)]
    return chains


def unbalanced(chains):
    chains = copy(chains)
    chains[1]["flops"] += chains[2]["flops"][-2:]
    del chains[2]["flops"][-2:]
    return chains


def mixed(chains):
    chains = copy(chains)
    chains[0]["flops"][0], chains[1]["flops"][0] = chains[1]["flops"][0], chains[0]["flops"][0]
    return chains


def missing(chains):
    return copy(chains)[:-1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="scan_chains.txt of a placed run")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    chains = read(args.report)
    if len(chains) < 3 or chains[0]["clock"] != "pclk":
        raise SystemExit(f"error: {args.report} holds no pclk chain 0 and clk chains after it")
    os.makedirs(args.out, exist_ok=True)
    for fault in (long, unbalanced, mixed, missing):
        write(os.path.join(args.out, f"{fault.__name__}.txt"), fault(chains))


if __name__ == "__main__":
    main()
